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

# $(call view_timing,LEVEL,CORNER,ROLE,REPORTS)
view_timing = VIEW_ROLE=$(3) VIEW_DESIGN=$(1) VIEW_CORNER=$(2) VIEW_DIR=build/$(1)/views VIEW_REPORTS=$(4) \
	VIEW_THREADS=4 VIEW_SDC=build/$(1)/views/$(1)_$(2).sdc VIEW_GROUPS="$(VIEW_GROUPS_$(1))" \
	VIEW_MACROS="$(VIEW_MACROS_$(1))" VIEW_PARTITIONS="$(VIEW_PARTITIONS_$(1))" \
	$(OPENROAD) scripts/view_timing.tcl > $(4)/$(3)_$(2).log 2>&1

# $(call view_pins,LEVEL,LEF,REPORT)
view_pins = $(PYTHON_EXE) scripts/view_pins.py --lef $(2) --gds build/$(1)/views/$(1).gds --map $(VIEW_MAP) \
	--cell $(1) --report $(3)

.PHONY: views-check views-check-cases

# port timing through each level's model against its netlist at both corners, and the abstract's pins against the GDS
views-check: views
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)/pins
	status=0; \
	$(foreach level,ddc_channel burgas_ddc,$(foreach corner,slow fast, \
	mkdir -p $(VIEWS_CHECK)/timing/$(level); \
	$(call view_timing,$(level),$(corner),netlist,$(VIEWS_CHECK)/timing/$(level)) || status=1; \
	$(call view_timing,$(level),$(corner),model,$(VIEWS_CHECK)/timing/$(level)) || status=1; \
	grep "^view: $(corner) \|^view: FAIL\|^view: pass" $(VIEWS_CHECK)/timing/$(level)/model_$(corner).log \
		|| { echo "view: FAIL $(level) $(corner) did not finish"; status=1; };) \
	$(call view_pins,$(level),build/$(level)/views/$(level).lef,$(VIEWS_CHECK)/pins/$(level).txt) || status=1;) \
	exit $$status

# each check must reject a view that its layout does not bear out
views-check-cases: views
	rm -rf $(VIEWS_CHECK)-cases
	VIEW_PNR_CMD="$(OPENROAD)" VIEW_MAP=$(VIEW_MAP) WORK=$(VIEWS_CHECK)-cases VIEW_GROUPS="$(VIEW_GROUPS_burgas_ddc)" \
	VIEW_MACROS="$(VIEW_MACROS_burgas_ddc)" VIEW_PARTITIONS="$(VIEW_PARTITIONS_burgas_ddc)" PYTHON_EXE=$(PYTHON_EXE) \
	tests/cases/views_misses.sh

# derated timing reports of each level, from its hand-off netlist and sign-off's parasitics, in the sign-off modes
REPORTS := build/reports
REPORT_CASES := func/slow/setup func/fast/hold func_bol/fast/hold shift/slow/setup shift/fast/hold
report_views_burgas_ddc = build/ddc_channel/views/ddc_channel.lef build/ddc_channel/views/ddc_channel_$(1).lib
# the configuration whose port budgets each level's reports count against
report_config_ddc_channel := signoff/ddc_channel.toml
report_config_burgas_ddc := $(TOP_ROUTED_CONFIG)

# $(call timing_report,LEVEL,MODE,CORNER,SIDE)
define timing_report
$(REPORTS)/timing/$(1)_$(2)_$(3)_$(4).rpt: build/$(1)/views/$(1).v build/$(1)/views/$(1)_$(3).spef build/$(1)/views/$(1)_$(2).sdc \
		$(call report_views_$(1),$(3)) scripts/timing_report.tcl scripts/level_design.tcl scripts/port_budgets.py $(report_config_$(1))
	mkdir -p $$(@D)
	VIEW_DESIGN=$(1) VIEW_CORNER=$(3) VIEW_DIR=build/$(1)/views VIEW_THREADS=4 VIEW_MACROS="$(VIEW_MACROS_$(1))" \
	VIEW_PARTITIONS="$(VIEW_PARTITIONS_$(1))" REPORT_MODE=$(2) REPORT_SIDE=$(4) REPORT_DIR=$$(@D) \
	REPORT_SDC=build/$(1)/views/$(1)_$(2).sdc REPORT_BUDGETS="$$$$(python3 scripts/port_budgets.py $(report_config_$(1)) $(2))" \
	$(OPENROAD) scripts/timing_report.tcl > $$(@D)/$(1)_$(2)_$(3)_$(4).log 2>&1
endef
REPORT_TIMING := $(foreach level,ddc_channel burgas_ddc,$(foreach case,$(REPORT_CASES),$(REPORTS)/timing/$(level)_$(subst /,_,$(case)).rpt))
report_case = $(word $(2),$(subst /, ,$(1)))
$(foreach level,ddc_channel burgas_ddc,$(foreach case,$(REPORT_CASES),$(eval $(call timing_report,$(level),$(call report_case,$(case),1),$(call report_case,$(case),2),$(call report_case,$(case),3)))))

.PHONY: reports reports-timing reports-power
reports: reports-timing reports-power
reports-timing: $(REPORTS)/timing_summary.txt

$(REPORTS)/timing_summary.txt: $(REPORT_TIMING)
	{ echo "written at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow constraints scripts || echo ', with changes to the flow')"; \
	  for level in ddc_channel burgas_ddc; do \
	    echo "$$level views of $$(date -r build/$$level/views/$$level.v '+%Y-%m-%d %H:%M')"; \
	  done; \
	  echo; \
	  cat $(REPORT_TIMING:.rpt=.txt); } > $@
	cat $@

# idle against sustained-capture power by level and by clock, from the power check's replay of the bench's runs
reports-power: $(REPORTS)/power.txt

$(REPORTS)/power.txt: $(CHECK_LEVELS) $(CHECKS)/power/idle_ports.vcd $(CHECKS)/power/workload_ports.vcd scripts/power_check.tcl
	rm -rf $(REPORTS)/power
	mkdir -p $(REPORTS)/power
	$(CHECK_FLAT) CHECK_MODE=func CHECK_CORNER=typ CHECK_SDC=$(call check_sdc,func) CHECK_REPORTS=$(REPORTS)/power \
	CHECK_ACTIVITY_HOOK=$(CHECK_ACTIVITY_HOOK) CHECK_VCD_SCOPE=burgas_ddc_tb/dut CHECK_RUNS="$(CHECK_POWER_RUNS)" \
	CHECK_POWER_REPORT=$(REPORTS)/power/report.txt $(CHECK_PNR_CMD) scripts/power_check.tcl > $(REPORTS)/power/power.log 2>&1 || true
	test -s $(REPORTS)/power/report.txt || { tail -5 $(REPORTS)/power/power.log; exit 1; }
	grep "^power: " $(REPORTS)/power/power.log
	cp $(REPORTS)/power/report.txt $@
