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

include tools/tools.mk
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

.PHONY: all views ci ci-list ci-burgas_ddc-design ci-burgas_ddc-early signoff FORCE
all: ddc_channel burgas_ddc views

# hand-off views of both levels: GDS, abstract, timing models, netlists, parasitics and each mode's constraints
views: ddc_channel-views burgas_ddc-views

# every level rebuilt and signed off, with the project's own checks, the views, their checks and the reports, outside CI
signoff: ddc_channel-signoff burgas_ddc-signoff burgas_ddc-trunk-cases reports-apply-race reports-apply-race-cases scan xcheck \
	checks checks-cases views-check \
	views-check-cases trigger-latency trigger-latency-cases reports

# checks on every landing: the stages that several checks share come first
CI_STAGES := ddc_channel-place build/burgas_ddc/synth/burgas_ddc.v
CI_CHECKS := ddc_channel-signoff-design ci-burgas_ddc-design ddc_channel-equiv ddc_channel-check ddc_channel-check-cases \
	ddc_channel-flow-cases ddc_channel-early ci-burgas_ddc-early checks-reset checks-reset-cases poppy-reset poppy-reset-cases \
	proof-apply proof-apply-cases
ci: $(CI_STAGES) $(CI_CHECKS)

.PHONY: ci-list
ci-list:
	@echo $(CI_STAGES)
	@echo $(CI_CHECKS)

# the top is judged on its synthesized netlist, which CI does not place
ci-burgas_ddc-design: THREADS := 4
ci-burgas_ddc-design:
	signoff run signoff/burgas_ddc.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/burgas_ddc/signoff-design

ci-burgas_ddc-early: THREADS := 4
ci-burgas_ddc-early: build/burgas_ddc/synth/burgas_ddc.v
	signoff run signoff/burgas_ddc.toml -j $(THREADS) --early $< --out build/burgas_ddc/signoff-early
