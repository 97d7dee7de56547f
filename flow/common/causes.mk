# the top's own cells, area and power by cause; for release 1.2, CAUSES_BUILD=/var/cache/burgas/release3/build
# CAUSES_STAGES="pins place cts route eco eco1 eco2" CAUSES_NAME=release-1.2
CAUSES_BUILD ?= build
CAUSES_STAGES ?= pins place cts route eco
CAUSES_NAME ?= burgas_ddc
CAUSES_OUT = build/reports/causes/$(CAUSES_NAME)
CAUSES_TOP = $(CAUSES_BUILD)/burgas_ddc
CAUSES_DB = $(CAUSES_TOP)/$(lastword $(CAUSES_STAGES))/burgas_ddc.odb
CAUSES_DEFS = $(foreach stage,$(CAUSES_STAGES),$(CAUSES_TOP)/$(stage)/burgas_ddc.def)
# release 1.2's top was routed and signed off under the reset-timing change's constraints
CAUSES_SDC ?= $(if $(filter eco2,$(lastword $(CAUSES_STAGES))),$(CAUSES_TOP)/eco2_src/constraints/burgas_ddc.sdc,$(TOP_SDC))
CAUSES_POWER = $(CAUSES_BUILD)/checks/power
CAUSES_PARTITION = $(CAUSES_BUILD)/checks/parasitics/ddc_channel
CAUSES_RUNS = idle $(CAUSES_POWER)/idle_ports.vcd $(CAUSES_POWER)/idle_bench.log \
	workload $(CAUSES_POWER)/workload_ports.vcd $(CAUSES_POWER)/workload_bench.log

.PHONY: reports-causes
reports-causes: THREADS := 4
reports-causes: $(CAUSES_DB) $(CAUSES_DEFS) $(CAUSES_PARTITION).v $(CAUSES_PARTITION).spef \
		$(CAUSES_POWER)/idle_ports.vcd $(CAUSES_POWER)/workload_ports.vcd scripts/cause_table.tcl scripts/cause_table.py
	rm -rf $(CAUSES_OUT)
	mkdir -p $(CAUSES_OUT)
	CHECK_THREADS=$(THREADS) CHECK_DB=$(CAUSES_DB) CHECK_OUT=$(CAUSES_OUT)/parasitics/burgas_ddc \
	$(PNR_CMD) scripts/level_parasitics.tcl > $(CAUSES_OUT)/parasitics.log 2>&1
	CAUSES_STEP=cells CAUSES_OUT=$(CAUSES_OUT) CAUSES_THREADS=$(THREADS) CAUSES_DB=$(CAUSES_DB) \
	CAUSES_NETLIST=$(CAUSES_TOP)/synth/burgas_ddc.v CAUSES_STAGES="$(CAUSES_DEFS)" \
	$(PNR_CMD) scripts/cause_table.tcl > $(CAUSES_OUT)/cells.log 2>&1 || { tail -3 $(CAUSES_OUT)/cells.log; exit 1; }
	CAUSES_STEP=power CAUSES_OUT=$(CAUSES_OUT) CHECK_THREADS=$(THREADS) CHECK_MODE=func CHECK_CORNER=typ \
	SMP_PERIOD_NS=$(call grade_period,) \
	CHECK_TOP_NETLIST=$(CAUSES_OUT)/parasitics/burgas_ddc.v CHECK_TOP_SPEF=$(CAUSES_OUT)/parasitics/burgas_ddc.spef \
	CHECK_PARTITION_NETLIST=$(CAUSES_PARTITION).v CHECK_PARTITION_SPEF=$(CAUSES_PARTITION).spef CHECK_SDC=$(CAUSES_SDC) \
	CHECK_ACTIVITY_HOOK=$(CHECK_ACTIVITY_HOOK) CHECK_VCD_SCOPE=burgas_ddc_tb/dut CAUSES_RUNS="$(CAUSES_RUNS)" \
	$(PNR_CMD) scripts/cause_table.tcl > $(CAUSES_OUT)/power.log 2>&1 || { tail -3 $(CAUSES_OUT)/power.log; exit 1; }
	python3 scripts/cause_table.py $(CAUSES_OUT) --name $(CAUSES_NAME)
