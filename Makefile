SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIGNOFF_DIR := /opt/signoff
STAMP := flow/common/stamp.sh
EMPTY :=
SPACE := $(EMPTY) $(EMPTY)
COMMA := ,
OPENROAD := openroad -no_init -no_splash -exit
PICTURE_CMD := $(OPENROAD)
FINAL_CMD := klayout -zz -r
THREADS ?= 4
# options of the whole sign-off runs, such as --record, which renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=

# Speed grades: the one layout of each level is signed off and checked at two. The long-life grade's
# configurations and outputs carry no suffix, the faster grade's carry _133mhz (-133mhz in target names).
# $(call grade_period,SUFFIX) is the sample period that every mode of the grade's configurations gives the
# constraints, which take it from SMP_PERIOD_NS.
grade_period = $(or $(shell python3 scripts/grade_period.py signoff/ddc_channel$(1).toml signoff/burgas_ddc$(1).toml),\
	$(error no single sample period in the configurations of the grade '$(1)'))

include tools/tools.mk
include flow/burgas_ddc/release.mk
-include tools/sim.mk
include flow/ddc_channel/level.mk
-include flow/burgas_ddc/level.mk
include flow/common/scan.mk
include flow/common/checks.mk
include flow/common/views.mk
include flow/common/apply.mk
include flow/common/causes.mk
include flow/common/grade_table.mk
include flow/common/pictures.mk
include flow/common/bank_lead.mk

.PHONY: all views ci ci-list ci-burgas_ddc-design ci-burgas_ddc-lock ci-burgas_ddc-early signoff FORCE
all: ddc_channel burgas_ddc views

# hand-off views of both levels: GDS, abstract, timing models, netlists, parasitics and each mode's constraints
# at each grade
views: ddc_channel-views burgas_ddc-views $(VIEW_SDC_133MHZ)

# every level rebuilt and signed off at both grades, with the project's own checks, the views, their checks and the
# reports, outside CI
signoff: signoff-runs burgas_ddc-trunk-cases reports-apply-race reports-apply-race-133mhz reports-apply-race-cases \
	scan xcheck checks checks-133mhz checks-cases views-check views-check-133mhz views-check-cases \
	trigger-latency trigger-latency-133mhz trigger-latency-cases reports reports-133mhz

# The sign-off runs go two at a time, both grades of the partition and then both grades of the released top (the
# ECO's database), each top after its own grade's partition, at 6 threads each. Release 2.1's own database is signed
# off by burgas_ddc-signoff and burgas_ddc-signoff-133mhz.
.PHONY: signoff-runs
signoff-runs: ddc_channel-signoff ddc_channel-signoff-133mhz .WAIT burgas_ddc_eco3-signoff burgas_ddc_eco3-signoff-133mhz

# checks on every landing: the stages that several checks share come first
CI_STAGES := ddc_channel-place build/burgas_ddc/eco3_synth/burgas_ddc.v
CI_CHECKS := ddc_channel-signoff-design ci-burgas_ddc-design ddc_channel-signoff-lock ci-burgas_ddc-lock \
	ddc_channel-equiv ddc_channel-check ddc_channel-check-cases \
	ddc_channel-flow-cases ddc_channel-early ci-burgas_ddc-early checks-reset checks-reset-cases \
	checks-crossing checks-crossing-cases poppy-reset poppy-reset-cases bench-rules bench-rules-cases proof-apply \
	proof-apply-cases
ci: $(CI_STAGES) $(CI_CHECKS)

.PHONY: ci-list
ci-list:
	@echo $(CI_STAGES)
	@echo $(CI_CHECKS)

# The released top is judged on its synthesized netlist, which CI does not place. Its benches, coverage, mutants
# and early run take the faster grade's configuration, whose benches run at the shorter sample period, and the
# long-life grade's configuration is held to its locked limits.
ci-burgas_ddc-design: THREADS := 4
ci-burgas_ddc-design: $(TOP_RELEASE_FILES)
	signoff run $(TOP_ROUTED_CONFIG_133MHZ) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/burgas_ddc/signoff-design

ci-burgas_ddc-lock: $(TOP_RELEASE_FILES)
	signoff run $(TOP_ROUTED_CONFIG) --only lock,design --out build/burgas_ddc/signoff-lock

ci-burgas_ddc-early: THREADS := 4
ci-burgas_ddc-early: build/burgas_ddc/eco3_synth/burgas_ddc.v $(TOP_RELEASE_FILES)
	signoff run $(TOP_ROUTED_CONFIG_133MHZ) -j $(THREADS) --early $< --out build/burgas_ddc/signoff-early
