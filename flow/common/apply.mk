# apply crossing between the staging registers and the shadow copy
APPLY := build/apply
PROOF_CMD ?= sby
PROOF_FILES = $(shell sed -n '/^\[files\]/,$$p' formal/apply_write.sby | tail -n +2)
PROOF_CASES := $(wildcard tests/cases/apply_write_*.patch)

.PHONY: proof-apply proof-apply-cases reports-apply-race reports-apply-race-cases

# k-induction, and covers of an apply, of a staging write and of an apply at an axi_clk edge
proof-apply: formal/apply_write.sby $(PROOF_FILES)
	rm -rf $(APPLY)/proof
	mkdir -p $(APPLY)/proof
	$(PROOF_CMD) -f -d $(APPLY)/proof/prove formal/apply_write.sby prove > $(APPLY)/proof/prove.log 2>&1 || true
	$(PROOF_CMD) -f -d $(APPLY)/proof/cover formal/apply_write.sby cover > $(APPLY)/proof/cover.log 2>&1 || true
	grep -h "summary\|DONE" $(APPLY)/proof/prove.log $(APPLY)/proof/cover.log
	grep -q "successful proof by k-induction" $(APPLY)/proof/prove.log
	grep -q "DONE (PASS, rc=0)" $(APPLY)/proof/prove.log
	grep -q "DONE (PASS, rc=0)" $(APPLY)/proof/cover.log

# each patch moves a write onto an apply's edge in a copy of the RTL, and the proof must find the counterexample
proof-apply-cases: formal/apply_write.sby $(PROOF_FILES) $(PROOF_CASES)
	rm -rf $(APPLY)/proof_cases
	status=0; \
	for patch in $(PROOF_CASES); do \
		name=$$(basename $$patch .patch); \
		copy=$(APPLY)/proof_cases/$$name; \
		mkdir -p $$copy; \
		tar -cf - formal/apply_write.sby $(PROOF_FILES) | tar -xf - -C $$copy; \
		if ! patch -s -p1 -d $$copy < $$patch; then echo "$$name: patch does not apply"; status=1; continue; fi; \
		(cd $$copy && $(PROOF_CMD) -f -d prove formal/apply_write.sby prove > prove.log 2>&1) || true; \
		if grep -q "DONE (FAIL, rc=2)" $$copy/prove.log && grep -q "failed assertion" $$copy/prove.log; then \
			echo "$$name: fails as it must: $$(grep -m1 'failed assertion' $$copy/prove.log | sed 's/.*summary: *//')"; \
		else \
			echo "$$name: MISSED, the proof did not fail: $$(grep 'DONE' $$copy/prove.log)"; status=1; \
		fi; \
	done; \
	test -n "$(PROOF_CASES)" && exit $$status

# The race at the routed top, one corner and one mode in each session. APPLY_BUILD and APPLY_STAGE point it at
# another build, for example APPLY_BUILD=/var/cache/burgas/release3/build APPLY_STAGE=eco2 for release 1.2, and
# APPLY_SPEF at sign-off's own extraction.
APPLY_BUILD ?= build
APPLY_STAGE ?= eco3
APPLY_DB = $(APPLY_BUILD)/burgas_ddc/$(APPLY_STAGE)/burgas_ddc.odb
APPLY_SPEF ?= $(APPLY_BUILD)/burgas_ddc/$(APPLY_STAGE)/burgas_ddc.spef
APPLY_SDC ?= constraints/burgas_ddc.sdc
APPLY_CORNERS ?= fast
APPLY_MODES ?= func func_bol
APPLY_RACE ?= $(APPLY)/race_$(APPLY_STAGE)
APPLY_FLOW_ENV = FLOW_PARTITION_VIEWS=$(APPLY_BUILD)/ddc_channel/views FLOW_MACRO_VIEWS=$(APPLY_BUILD)/burgas_ddc/views

# The race at each grade, its report in a folder of its own and the grade's sample period given to the
# constraints; the failing cases run at the long-life grade.
# $(call apply_race,DB,SPEF,MODE,CORNER,REPORT)
APPLY_GRADE :=
apply_race = FLOW_CORNER=$(4) SIGNOFF_MODE=$(3) FLOW_IN=$(1) FLOW_SPEF=$(2) FLOW_SDC="$(APPLY_SDC)" REPORT_OUT=$(5) \
	SMP_PERIOD_NS=$(call grade_period,$(APPLY_GRADE)) $(APPLY_FLOW_ENV) $(PNR_CMD) scripts/apply_race.tcl

.PHONY: reports-apply-race-133mhz
reports-apply-race reports-apply-race-133mhz: THREADS := 4
reports-apply-race-133mhz: APPLY_GRADE := _133mhz
reports-apply-race reports-apply-race-133mhz: scripts/apply_race.tcl $(APPLY_DB)
	rm -rf $(APPLY_RACE)$(APPLY_GRADE)
	mkdir -p $(APPLY_RACE)$(APPLY_GRADE)
	status=0; \
	for mode in $(APPLY_MODES); do for corner in $(APPLY_CORNERS); do \
		report=$(APPLY_RACE)$(APPLY_GRADE)/$${mode}_$$corner; \
		$(call apply_race,$(APPLY_DB),$(APPLY_SPEF),$$mode,$$corner,$$report.txt) > $$report.log 2>&1 || status=1; \
		grep -h "apply race:" $$report.log || echo "$$report.log: no report"; \
	done; done; \
	exit $$status

# Each case must fail: a top whose shadow flops take the staging flops' outputs with no delay between them, and
# the report without the parasitics of its paths or without its parasitics file.
# $(call apply_race_case,NAME,DB,SPEF,EXPECTED)
apply_race_case = if $(call apply_race,$(2),$(3),func,fast,$(APPLY)/race_cases/$(1)/func_fast.txt) \
		> $(APPLY)/race_cases/$(1)/race.log 2>&1; then \
		echo "$(1): MISSED, the report passed"; status=1; \
	elif line=$$(grep -o "apply race: .*$(4).*" $(APPLY)/race_cases/$(1)/race.log); then \
		echo "$(1): fails as it must: $$line"; \
	else \
		echo "$(1): MISSED, the report stopped for another reason"; status=1; \
	fi

reports-apply-race-cases: THREADS := 4
reports-apply-race-cases: scripts/apply_race.tcl tests/cases/apply_race_no_delay.tcl $(APPLY_DB)
	rm -rf $(APPLY)/race_cases
	mkdir -p $(addprefix $(APPLY)/race_cases/,no_delay no_parasitics no_spef)
	FLOW_CORNER=fast FLOW_IN=$(APPLY_DB) CASE_OUT=$(APPLY)/race_cases/no_delay $(APPLY_FLOW_ENV) \
	$(PNR_CMD) tests/cases/apply_race_no_delay.tcl > $(APPLY)/race_cases/no_delay/case.log 2>&1
	sed -n '1,/^\*END/p' $(APPLY_SPEF) > $(APPLY)/race_cases/no_parasitics/burgas_ddc.spef
	status=0; \
	$(call apply_race_case,no_delay,$(APPLY)/race_cases/no_delay/burgas_ddc.odb,$(APPLY)/race_cases/no_delay/burgas_ddc.spef,FAIL); \
	$(call apply_race_case,no_parasitics,$(APPLY_DB),$(APPLY)/race_cases/no_parasitics/burgas_ddc.spef,without parasitics); \
	$(call apply_race_case,no_spef,$(APPLY_DB),$(APPLY)/race_cases/no_spef/burgas_ddc.spef,missing); \
	exit $$status
