# flat timing, clock tree, clock trunks, idle power and clock gating across the hierarchy
CHECKS := build/checks
CHECK_THREADS := 4
CHECK_TOP_DB ?= $(TOP_ROUTED).odb
CHECK_PARTITION_DB ?= build/ddc_channel/route/ddc_channel.odb
# the released RTL and the locked bench (flow/burgas_ddc/release.mk)
CHECK_BENCH_FILES = $(TOP_RELEASE_RTL) $(TOP_BENCH_FILES)

include tools/checks.mk

.PHONY: checks checks-flat-timing checks-clock checks-power checks-utilization checks-reset checks-reset-cases checks-cases
.PHONY: checks-133mhz checks-flat-timing-133mhz checks-clock-133mhz checks-power-133mhz

# the checks at the long-life grade with those that no period enters, and the checks at the faster grade
checks: checks-flat-timing checks-clock checks-power checks-utilization checks-reset checks-crossing
checks-133mhz: checks-flat-timing-133mhz checks-clock-133mhz checks-power-133mhz

# Each grade's checks write to a folder of their own and pass the grade's sample period to the constraints,
# which would otherwise take the layout's 7.5 ns.
CHECK_GRADE :=
checks-flat-timing-133mhz checks-clock-133mhz checks-power-133mhz: CHECK_GRADE := _133mhz
CHECK_OUT = $(CHECKS)$(CHECK_GRADE)
CHECK_PERIOD = SMP_PERIOD_NS=$(call grade_period,$(CHECK_GRADE))

# each level's routed netlist and extracted parasitics
CHECK_LEVELS := $(foreach level,ddc_channel burgas_ddc,$(CHECKS)/parasitics/$(level).v $(CHECKS)/parasitics/$(level).spef)

$(CHECKS)/parasitics/ddc_channel.v $(CHECKS)/parasitics/ddc_channel.spef &: $(CHECK_PARTITION_DB) scripts/level_parasitics.tcl
	mkdir -p $(@D)
	CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$< CHECK_OUT=$(@D)/ddc_channel \
	$(CHECK_PNR_CMD) scripts/level_parasitics.tcl > $(@D)/ddc_channel.log 2>&1

$(CHECKS)/parasitics/burgas_ddc.v $(CHECKS)/parasitics/burgas_ddc.spef &: $(CHECK_TOP_DB) scripts/level_parasitics.tcl
	mkdir -p $(@D)
	CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$< CHECK_OUT=$(@D)/burgas_ddc \
	$(CHECK_PNR_CMD) scripts/level_parasitics.tcl > $(@D)/burgas_ddc.log 2>&1

CHECK_FLAT = CHECK_THREADS=$(CHECK_THREADS) \
	CHECK_TOP_NETLIST=$(CHECKS)/parasitics/burgas_ddc.v CHECK_TOP_SPEF=$(CHECKS)/parasitics/burgas_ddc.spef \
	CHECK_PARTITION_NETLIST=$(CHECKS)/parasitics/ddc_channel.v CHECK_PARTITION_SPEF=$(CHECKS)/parasitics/ddc_channel.spef
check_sdc = $(if $(filter shift,$(1)),constraints/burgas_ddc_shift.sdc,$(TOP_ROUTED_SDC))

# flat setup and hold in every mode at the slow and fast corners; every session runs before the verdict
checks-flat-timing checks-flat-timing-133mhz: $(CHECK_LEVELS) $(TOP_ROUTED_SDC)
	rm -rf $(CHECK_OUT)/flat
	mkdir -p $(CHECK_OUT)/flat
	status=0; \
	$(foreach mode,func func_bol shift,$(foreach corner,slow fast, \
	$(CHECK_FLAT) $(CHECK_PERIOD) CHECK_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_SDC=$(call check_sdc,$(mode)) \
	CHECK_REPORTS=$(CHECK_OUT)/flat $(CHECK_PNR_CMD) scripts/flat_timing.tcl > $(CHECK_OUT)/flat/$(mode)_$(corner).log 2>&1 || status=1; \
	grep "^flat: [a-zA-Z]* $(mode) " $(CHECK_OUT)/flat/$(mode)_$(corner).log || { echo "flat: FAIL $(mode) $(corner) did not finish"; status=1; };)) \
	exit $$status

# skew and insertion delay through the hierarchy at both corners, and the trunks of the routed top
checks-clock checks-clock-133mhz: $(CHECK_LEVELS) $(TOP_ROUTED_SDC)
	rm -rf $(CHECK_OUT)/clock
	mkdir -p $(CHECK_OUT)/clock
	status=0; \
	$(foreach corner,slow fast, \
	$(CHECK_FLAT) $(CHECK_PERIOD) CHECK_STEP=tree CHECK_MODE=func CHECK_CORNER=$(corner) CHECK_SDC=$(call check_sdc,func) \
	CHECK_REPORTS=$(CHECK_OUT)/clock $(CHECK_PNR_CMD) scripts/clock_check.tcl > $(CHECK_OUT)/clock/tree_$(corner).log 2>&1 || status=1; \
	grep "^clock: [a-zA-Z]* smp_clk $(corner) " $(CHECK_OUT)/clock/tree_$(corner).log || { echo "clock: FAIL $(corner) did not finish"; status=1; }; \
	grep "^clock: info" $(CHECK_OUT)/clock/tree_$(corner).log || true;) \
	CHECK_THREADS=$(CHECK_THREADS) CHECK_STEP=trunks CHECK_TOP_DB=$(CHECK_TOP_DB) CHECK_REPORTS=$(CHECK_OUT)/clock \
	$(CHECK_PNR_CMD) scripts/clock_check.tcl > $(CHECK_OUT)/clock/trunks.log 2>&1 || status=1; \
	grep "^trunks: [a-zA-Z]* trunk" $(CHECK_OUT)/clock/trunks.log || { echo "trunks: FAIL did not finish"; status=1; }; \
	exit $$status

# port dumps of the bench's idle and sustained runs at each grade's sample period; the power check reads each
# run's verdict from its log
$(CHECKS)/power/%_ports.vcd: $(CHECK_BENCH_FILES) scripts/power_ports.sv
	mkdir -p $(@D)
	rm -f $@
	$(call check_bench_dump,$*,$@,$(call grade_period,)) > $(@D)/$*_bench.log 2>&1 || true

$(CHECKS)_133mhz/power/%_ports.vcd: $(CHECK_BENCH_FILES) scripts/power_ports.sv
	mkdir -p $(@D)
	rm -f $@
	$(call check_bench_dump,$*,$@,$(call grade_period,_133mhz)) > $(@D)/$*_bench.log 2>&1 || true

# $(call check_power_runs,GRADE)
check_power_runs = idle $(CHECKS)$(1)/power/idle_ports.vcd $(CHECKS)$(1)/power/idle_bench.log \
	workload $(CHECKS)$(1)/power/workload_ports.vcd $(CHECKS)$(1)/power/workload_bench.log
CHECK_POWER_RUNS = $(call check_power_runs,)

# idle against sustained power at the typical corner, as sign-off's power, and the gated share of flops
checks-power: $(CHECKS)/power/idle_ports.vcd $(CHECKS)/power/workload_ports.vcd
checks-power-133mhz: $(CHECKS)_133mhz/power/idle_ports.vcd $(CHECKS)_133mhz/power/workload_ports.vcd
checks-power checks-power-133mhz: $(CHECK_LEVELS) $(TOP_ROUTED_SDC)
	$(CHECK_FLAT) $(CHECK_PERIOD) CHECK_MODE=func CHECK_CORNER=typ CHECK_SDC=$(call check_sdc,func) CHECK_REPORTS=$(CHECK_OUT)/power \
	CHECK_ACTIVITY_HOOK=$(CHECK_ACTIVITY_HOOK) CHECK_VCD_SCOPE=burgas_ddc_tb/dut CHECK_RUNS="$(call check_power_runs,$(CHECK_GRADE))" \
	$(CHECK_PNR_CMD) scripts/power_check.tcl > $(CHECK_OUT)/power/power.log 2>&1 || { cat $(CHECK_OUT)/power/power_summary.txt; exit 1; }
	cat $(CHECK_OUT)/power/power_summary.txt

# starting utilization of each level on its netlist with scan flops, and the routed figure beside it
CHECK_START_DBS := build/ddc_channel/scan/ddc_channel.odb build/burgas_ddc/scan/burgas_ddc.odb

# $(call check_utilization,NAME,DATABASE,STAGE,TARGET)
check_utilization = CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$(2) CHECK_STAGE=$(3) CHECK_TARGET=$(4) \
	$(CHECK_PNR_CMD) scripts/utilization.tcl > $(CHECKS)/utilization/$(1).log 2>&1 || status=1; \
	grep "^utilization: " $(CHECKS)/utilization/$(1).log || { echo "utilization: FAIL $(1) did not finish"; status=1; };

checks-utilization: $(CHECK_START_DBS) $(CHECK_PARTITION_DB) $(CHECK_TOP_DB)
	mkdir -p $(CHECKS)/utilization
	status=0; \
	$(call check_utilization,ddc_channel_start,build/ddc_channel/scan/ddc_channel.odb,start,58) \
	$(call check_utilization,burgas_ddc_start,build/burgas_ddc/scan/burgas_ddc.odb,start,52) \
	$(call check_utilization,ddc_channel_routed,$(CHECK_PARTITION_DB),routed,) \
	$(call check_utilization,burgas_ddc_routed,$(CHECK_TOP_DB),routed,) \
	exit $$status

# asynchronous resets and sets of the top's flops and partitions driven only by flops of their own clock
RESET_CHECK := build/reset_check
CHECK_RESET_NETLIST ?= build/burgas_ddc/eco3_synth/burgas_ddc.v
CHECK_RESET_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
CHECK_RESET_CMD := python3 scripts/reset_check.py $(foreach lib,$(CHECK_RESET_LIBS),--liberty $(lib)) \
	--clocks smp_clk axi_clk rd_clk --constant test_mode=0 --box ddc_channel:rst_n:smp_clk

checks-reset: $(CHECK_RESET_NETLIST) scripts/reset_check.py
	mkdir -p $(RESET_CHECK)
	$(CHECK_RESET_CMD) --top burgas_ddc --netlist $< > $(RESET_CHECK)/reset.log 2>&1 \
		|| { grep -v "^reset: pass" $(RESET_CHECK)/reset.log; exit 1; }
	cat $(RESET_CHECK)/reset.log

checks-reset-cases: scripts/reset_check.py
	tests/cases/reset_check/run_cases.sh $(RESET_CHECK)/cases $(CHECK_RESET_CMD)

# reset clears into logic that keeps running, on the top's synthesized netlist. Every flop, clock gate, partition
# and memory of the top is a receiver; the block's output ports are not. Declared facts, each a property of the
# design that the check takes as given:
# - a synchronizer's first stage takes a changing input by design;
# - the partitions' scan_in is not sampled in function, with scan_en at 0;
# - the memories hold only segments that the directory lists, and the sample reset empties the directory, so
#   their content belongs to the sample reset;
# - the fifo's write side is cleared only once the read side has answered the hold (hold_ack), with path_hold
#   high since the hold began; the request stays until the edge after write_clear rises, so hold_seen is high
#   while that clear spreads.
CROSSING_CHECK := build/reset_crossing
CHECK_CROSSING_CMD := python3 scripts/reset_crossing.py $(foreach lib,$(CHECK_RESET_LIBS),--liberty $(lib)) \
	--constant test_mode=0 --constant scan_en=0 --box ddc_channel:rst_n:smp_clk \
	--box-output ddc_channel:out_data,out_valid,out_mark,out_mark_pos,scan_out --box-unused ddc_channel:scan_in \
	--synchronizer '*.meta$$*' --state 'u_seg_store.*u_macro=u_reset_control.u_smp_rst_sync.synced:0' \
	--hold 'u_seg_store.write_clear=1:u_seg_store.u_hold_sync.q=1,u_seg_store.path_hold=1'
CROSSING_CASES := $(wildcard tests/cases/reset_crossing/*.patch)

.PHONY: checks-crossing checks-crossing-cases

checks-crossing: $(CHECK_RESET_NETLIST) scripts/reset_crossing.py scripts/reset_check.py
	mkdir -p $(CROSSING_CHECK)
	$(CHECK_CROSSING_CMD) --top burgas_ddc --netlist $< > $(CROSSING_CHECK)/crossing.log 2>&1 \
		|| { grep -v "^crossing: held" $(CROSSING_CHECK)/crossing.log; exit 1; }
	tail -1 $(CROSSING_CHECK)/crossing.log

# each patch takes one hold away in a copy of the RTL, whose synthesized netlist the check must reject
checks-crossing-cases: scripts/reset_crossing.py scripts/reset_check.py $(TOP_SDC) tools/synth.tcl $(CROSSING_CASES)
	rm -rf $(CROSSING_CHECK)/cases
	status=0; \
	for patch in $(CROSSING_CASES); do \
		name=$$(basename $$patch .patch); \
		copy=$(CROSSING_CHECK)/cases/$$name; \
		mkdir -p $$copy/synth; \
		tar -cf - $(TOP_RTL) | tar -xf - -C $$copy; \
		if ! patch -s -p1 -d $$copy < $$patch; then echo "$$name: patch does not apply"; status=1; continue; fi; \
		SYNTH_TOP=burgas_ddc SYNTH_FILES="$(addprefix $$copy/,$(TOP_RTL))" SYNTH_SDC="$(TOP_SDC)" SYNTH_OUT=$$copy/synth \
		SYNTH_BLACKBOX=ddc_channel SYNTH_LIBS="$(CHECK_RESET_LIBS)" \
		SYNTH_LEFS="$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(TOP_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)" \
		$(SYNTH_CMD) > $$copy/synth.log 2>&1 || { echo "$$name: synthesis failed"; status=1; continue; }; \
		if $(CHECK_CROSSING_CMD) --top burgas_ddc --netlist $$copy/synth/burgas_ddc.v > $$copy/crossing.log 2>&1; then \
			echo "$$name: MISSED, the check passed"; status=1; \
		elif grep -q "^crossing: OPEN" $$copy/crossing.log && ! grep -q "FAIL unparsed\|FAIL crashed" $$copy/crossing.log; then \
			echo "$$name: fails as it must: $$(grep -m1 '^crossing: OPEN' $$copy/crossing.log | cut -c1-160)"; \
		else \
			echo "$$name: MISSED: $$(tail -1 $$copy/crossing.log)"; status=1; \
		fi; \
	done; \
	test -n "$(CROSSING_CASES)" && exit $$status

# each check must reject a bad input; the cases run at the long-life grade, and two of them check the grade
checks-cases: checks-reset-cases checks-crossing-cases $(CHECK_LEVELS) $(CHECKS)/power/idle_ports.vcd $(CHECKS)/power/workload_ports.vcd \
		$(TOP)/views/burgas_ddc_func.sdc
	$(CHECK_FLAT) SMP_PERIOD_NS=$(call grade_period,) CHECK_OTHER_PERIOD=$(call grade_period,_133mhz) \
	CHECK_OTHER_SDC=$(TOP)/views/burgas_ddc_func.sdc CHECK_TOP_DB=$(CHECK_TOP_DB) CHECK_START_DB=build/ddc_channel/scan/ddc_channel.odb \
	CHECK_PNR_CMD="$(CHECK_PNR_CMD)" CHECK_ACTIVITY_HOOK=$(CHECK_ACTIVITY_HOOK) CHECK_POWER_RUNS="$(CHECK_POWER_RUNS)" \
	WORK=$(CHECKS)/cases tests/cases/checks_misses.sh

# reports for the run records, not checks, at the long-life grade: hold delay on the clock crossings, and the
# slack through every partition pin timed through the partitions' views against flat
.PHONY: reports-crossings reports-boundary
reports-crossings: $(CHECK_LEVELS) $(TOP_ROUTED_SDC)
	rm -rf $(CHECKS)/crossings
	mkdir -p $(CHECKS)/crossings
	$(foreach corner,slow fast, \
	$(CHECK_FLAT) $(CHECK_PERIOD) CHECK_MODE=func CHECK_CORNER=$(corner) CHECK_SDC=$(TOP_ROUTED_SDC) \
	$(CHECK_PNR_CMD) scripts/crossing_hold.tcl > $(CHECKS)/crossings/$(corner).log 2>&1;)
	grep -h "^crossing:" $(CHECKS)/crossings/slow.log $(CHECKS)/crossings/fast.log

reports-boundary: $(CHECK_LEVELS) $(TOP_ROUTED_SDC)
	rm -rf $(CHECKS)/boundary
	mkdir -p $(CHECKS)/boundary
	$(foreach design,flat view,$(foreach kind,setup hold, \
	$(CHECK_FLAT) $(CHECK_PERIOD) CHECK_DESIGN=$(design)_design CHECK_KIND=$(kind) CHECK_MODE=func \
	CHECK_CORNER=$(if $(filter setup,$(kind)),slow,fast) CHECK_SDC=$(TOP_ROUTED_SDC) \
	CHECK_PARTITION_VIEWS=build/ddc_channel/views CHECK_OUT=$(CHECKS)/boundary/$(design)_$(kind).txt \
	$(CHECK_PNR_CMD) scripts/boundary_slack.tcl > $(CHECKS)/boundary/$(design)_$(kind).log 2>&1;))
	python3 scripts/boundary_compare.py $(CHECKS)/boundary | tee $(CHECKS)/boundary/compare.txt
