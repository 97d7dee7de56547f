# the hand-off views checked against the layouts that they came from
VIEWS_CHECK := build/views-check
PYTHON_EXE ?= python3
VIEW_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
VIEW_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# port groups of each level, the first that matches a port taking it
VIEW_GROUPS_burgas_ddc := reset {*_rst_n} adc {adc*} readout {rd_*} axi {s_axi_* irq} scan {scan_in* scan_out*}
VIEW_GROUPS_ddc_channel := reset {rst_n} samples {adc* trig_*} write {out_*} configuration {chan_id* cfg_*} scan {scan_in* scan_out*}
VIEW_MACROS_burgas_ddc := $(VIEW_MACROS)
VIEW_PARTITIONS_burgas_ddc := build/ddc_channel/views/ddc_channel

# each mode's constraints at the faster grade, written from that grade's configuration of each level
VIEW_SDC_133MHZ := $(foreach level,ddc_channel burgas_ddc,$(foreach mode,func func_bol shift,\
	build/$(level)/views/$(level)_133mhz_$(mode).sdc))
$(foreach level,ddc_channel burgas_ddc,$(foreach mode,func func_bol shift,$(eval build/$(level)/views/$(level)_133mhz_$(mode).sdc: \
	signoff/$(level)_133mhz.toml $(wildcard constraints/$(level)*.sdc) scripts/mode_sdc.py)))
$(VIEW_SDC_133MHZ):
	mkdir -p $(@D)
	python3 scripts/mode_sdc.py signoff/$(word 2,$(subst /, ,$@))_133mhz.toml \
		$(lastword $(subst _133mhz_, ,$(basename $(@F)))) $@

# $(call view_timing,LEVEL,CORNER,ROLE,REPORTS)
view_timing = VIEW_ROLE=$(3) VIEW_DESIGN=$(1) VIEW_CORNER=$(2) VIEW_DIR=build/$(1)/views VIEW_REPORTS=$(4) \
	SMP_PERIOD_NS=$(VIEW_PERIOD) VIEW_THREADS=4 VIEW_SDC=build/$(1)/views/$(1)_$(2).sdc VIEW_GROUPS="$(VIEW_GROUPS_$(1))" \
	VIEW_MACROS="$(VIEW_MACROS_$(1))" VIEW_PARTITIONS="$(VIEW_PARTITIONS_$(1))" \
	$(OPENROAD) scripts/view_timing.tcl > $(4)/$(3)_$(2).log 2>&1

# $(call view_pins,LEVEL,LEF,REPORT)
view_pins = $(PYTHON_EXE) scripts/view_pins.py --lef $(2) --gds build/$(1)/views/$(1).gds --map $(VIEW_MAP) \
	--cell $(1) --report $(3)

.PHONY: views-check views-check-133mhz views-check-cases

# Port timing through each level's model against its netlist at both corners, and the abstract's pins against
# the GDS. Each grade's check writes to a folder of its own and gives the views' constraints its sample period.
VIEW_GRADE :=
views-check-133mhz: VIEW_GRADE := _133mhz
VIEW_OUT = $(VIEWS_CHECK)$(VIEW_GRADE)
VIEW_PERIOD = $(call grade_period,$(VIEW_GRADE))

views-check views-check-133mhz: views
	rm -rf $(VIEW_OUT)
	mkdir -p $(VIEW_OUT)/pins
	status=0; \
	$(foreach level,ddc_channel burgas_ddc,$(foreach corner,slow fast, \
	mkdir -p $(VIEW_OUT)/timing/$(level); \
	$(call view_timing,$(level),$(corner),netlist,$(VIEW_OUT)/timing/$(level)) || status=1; \
	$(call view_timing,$(level),$(corner),model,$(VIEW_OUT)/timing/$(level)) || status=1; \
	grep "^view: $(corner) \|^view: FAIL\|^view: pass" $(VIEW_OUT)/timing/$(level)/model_$(corner).log \
		|| { echo "view: FAIL $(level) $(corner) did not finish"; status=1; };) \
	$(call view_pins,$(level),build/$(level)/views/$(level).lef,$(VIEW_OUT)/pins/$(level).txt) || status=1;) \
	exit $$status

# each check must reject a view that its layout does not bear out, and a constraints file of the other grade
views-check-cases: views
	rm -rf $(VIEWS_CHECK)-cases
	VIEW_PNR_CMD="$(OPENROAD)" VIEW_MAP=$(VIEW_MAP) WORK=$(VIEWS_CHECK)-cases VIEW_GROUPS="$(VIEW_GROUPS_burgas_ddc)" \
	VIEW_MACROS="$(VIEW_MACROS_burgas_ddc)" VIEW_PARTITIONS="$(VIEW_PARTITIONS_burgas_ddc)" PYTHON_EXE=$(PYTHON_EXE) \
	SMP_PERIOD_NS=$(call grade_period,) VIEW_OTHER_PERIOD=$(call grade_period,_133mhz) tests/cases/views_misses.sh

# Derated timing reports of each level at each grade, from its hand-off netlist and sign-off's parasitics, in the
# sign-off modes, with that grade's constraints of each mode. The long-life grade's go to build/reports and the
# faster grade's to build/reports_133mhz.
REPORTS := build/reports
REPORT_CASES := func/slow/setup func/fast/hold func_bol/fast/hold shift/slow/setup shift/fast/hold
report_views_burgas_ddc = build/ddc_channel/views/ddc_channel.lef build/ddc_channel/views/ddc_channel_$(1).lib
# the configuration whose port budgets each level's reports count against
report_config_ddc_channel := signoff/ddc_channel.toml
report_config_burgas_ddc := $(TOP_ROUTED_CONFIG)
report_config_ddc_channel_133mhz := signoff/ddc_channel_133mhz.toml
report_config_burgas_ddc_133mhz := $(TOP_ROUTED_CONFIG_133MHZ)

# $(call timing_report,LEVEL,MODE,CORNER,SIDE,GRADE)
define timing_report
$(REPORTS)$(5)/timing/$(1)_$(2)_$(3)_$(4).rpt: build/$(1)/views/$(1).v build/$(1)/views/$(1)_$(3).spef build/$(1)/views/$(1)$(5)_$(2).sdc \
		$(call report_views_$(1),$(3)) scripts/timing_report.tcl scripts/level_design.tcl scripts/port_budgets.py $(report_config_$(1)$(5))
	mkdir -p $$(@D)
	VIEW_DESIGN=$(1) VIEW_CORNER=$(3) VIEW_DIR=build/$(1)/views VIEW_THREADS=4 VIEW_MACROS="$(VIEW_MACROS_$(1))" \
	VIEW_PARTITIONS="$(VIEW_PARTITIONS_$(1))" REPORT_MODE=$(2) REPORT_SIDE=$(4) REPORT_DIR=$$(@D) \
	SMP_PERIOD_NS=$$(call grade_period,$(5)) REPORT_SDC=build/$(1)/views/$(1)$(5)_$(2).sdc REPORT_BUDGETS="$$$$(python3 scripts/port_budgets.py $(report_config_$(1)$(5)) $(2))" \
	$(OPENROAD) scripts/timing_report.tcl > $$(@D)/$(1)_$(2)_$(3)_$(4).log 2>&1
endef
report_case = $(word $(2),$(subst /, ,$(1)))
# $(call report_rule,LEVEL,CASE,GRADE)
report_rule = $(eval $(call timing_report,$(1),$(call report_case,$(2),1),$(call report_case,$(2),2),$(call report_case,$(2),3),$(3)))
$(foreach level,ddc_channel burgas_ddc,$(foreach case,$(REPORT_CASES),$(call report_rule,$(level),$(case),)$(call report_rule,$(level),$(case),_133mhz)))
# $(call report_timing,GRADE)
report_timing = $(foreach level,ddc_channel burgas_ddc,$(foreach case,$(REPORT_CASES),$(REPORTS)$(1)/timing/$(level)_$(subst /,_,$(case)).rpt))

.PHONY: reports reports-timing reports-power reports-133mhz reports-timing-133mhz reports-power-133mhz
reports: reports-timing reports-power
reports-133mhz: reports-timing-133mhz reports-power-133mhz
reports-timing: $(REPORTS)/timing_summary.txt
reports-timing-133mhz: $(REPORTS)_133mhz/timing_summary.txt

REPORT_GRADE :=
$(REPORTS)_133mhz/timing_summary.txt $(REPORTS)_133mhz/power.txt: REPORT_GRADE := _133mhz
$(REPORTS)/timing_summary.txt: $(call report_timing,)
$(REPORTS)_133mhz/timing_summary.txt: $(call report_timing,_133mhz)
$(REPORTS)/timing_summary.txt $(REPORTS)_133mhz/timing_summary.txt:
	{ echo "written at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow constraints scripts || echo ', with changes to the flow')"; \
	  echo "sample period $(call grade_period,$(REPORT_GRADE)) ns, constraints and port budgets of signoff/*$(REPORT_GRADE).toml"; \
	  for level in ddc_channel burgas_ddc; do \
	    echo "$$level views of $$(date -r build/$$level/views/$$level.v '+%Y-%m-%d %H:%M')"; \
	  done; \
	  echo; \
	  cat $(^:.rpt=.txt); } > $@
	cat $@

# idle against sustained-capture power by level and by clock, from the power check's replay of the bench's runs
reports-power: $(REPORTS)/power.txt
reports-power-133mhz: $(REPORTS)_133mhz/power.txt

$(REPORTS)/power.txt: $(CHECKS)/power/idle_ports.vcd $(CHECKS)/power/workload_ports.vcd
$(REPORTS)_133mhz/power.txt: $(CHECKS)_133mhz/power/idle_ports.vcd $(CHECKS)_133mhz/power/workload_ports.vcd
$(REPORTS)/power.txt $(REPORTS)_133mhz/power.txt: $(CHECK_LEVELS) scripts/power_check.tcl
	rm -rf $(@D)/power
	mkdir -p $(@D)/power
	$(CHECK_FLAT) SMP_PERIOD_NS=$(call grade_period,$(REPORT_GRADE)) CHECK_MODE=func CHECK_CORNER=typ CHECK_SDC=$(call check_sdc,func) \
	CHECK_REPORTS=$(@D)/power CHECK_ACTIVITY_HOOK=$(CHECK_ACTIVITY_HOOK) CHECK_VCD_SCOPE=burgas_ddc_tb/dut \
	CHECK_RUNS="$(call check_power_runs,$(REPORT_GRADE))" CHECK_POWER_REPORT=$(@D)/power/report.txt \
	$(CHECK_PNR_CMD) scripts/power_check.tcl > $(@D)/power/power.log 2>&1 || true
	test -s $(@D)/power/report.txt || { tail -5 $(@D)/power/power.log; exit 1; }
	grep "^power: " $(@D)/power/power.log
	cp $(@D)/power/report.txt $@
