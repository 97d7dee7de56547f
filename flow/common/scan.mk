include tools/scan.mk

SCAN := build/scan
SCAN_CHAN_DB := build/ddc_channel/route/ddc_channel.odb
SCAN_CHAN_NETLIST := build/ddc_channel/route/ddc_channel.v
SCAN_TOP_DB ?= $(TOP_ROUTED).odb
SCAN_TOP_RTL = $(TOP_RELEASE_RTL)
SCAN_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_MEMORIES := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(KIT)/sg13g2_sram/verilog/$(macro).v)
SCAN_MODELS := $(SCAN_CELLS) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_MEMORIES) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_TRACE = python3 scripts/scan_shift/chains.py --cells $(SCAN_CELLS) $(foreach file,$(SCAN_MEMORIES),--cells $(file))

$(SCAN)/%: THREADS := 2
scan-%: THREADS := 2
xcheck-%: THREADS := 2

.PHONY: scan scan-ddc_channel scan-burgas_ddc scan-cases xcheck xcheck-rtl xcheck-netlist xcheck-cases
scan: scan-ddc_channel scan-burgas_ddc scan-cases
xcheck: xcheck-rtl xcheck-netlist xcheck-cases
scan-ddc_channel: $(SCAN)/ddc_channel/shift.log
scan-burgas_ddc: $(SCAN)/burgas_ddc/shift.log
xcheck-rtl: $(SCAN)/xcheck/rtl.log
xcheck-netlist: $(SCAN)/xcheck/netlist.log

# the top's routed netlist, linked below with the routed partition's
$(SCAN)/burgas_ddc/netlist.v: $(SCAN_TOP_DB) scripts/scan_shift/netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(PNR_CMD) scripts/scan_shift/netlist.tcl > $(@D)/netlist.log 2>&1

# chains traced through each level's routed netlist
$(SCAN)/ddc_channel/chains.txt: $(SCAN_CHAN_DB) scripts/scan_shift/chains.py
	mkdir -p $(@D)
	$(SCAN_TRACE) --top ddc_channel --chains 4 --netlist $(SCAN_CHAN_NETLIST) \
		--report $@ --plusargs $(@D)/chains.args --order $(@D)/chains.order

$(SCAN)/burgas_ddc/chains.txt: $(SCAN)/burgas_ddc/netlist.v $(SCAN_CHAN_DB) scripts/scan_shift/chains.py
	$(SCAN_TRACE) --top burgas_ddc --chains 8 --netlist $< --netlist $(SCAN_CHAN_NETLIST) \
		--report $@ --plusargs $(@D)/chains.args --order $(@D)/chains.order

# shift through every chain, capture once, shift out
$(SCAN)/ddc_channel/shift.log: $(SCAN)/ddc_channel/chains.txt scripts/scan_shift/scan_shift_tb.sv
	start=$$(date +%s%N); \
	$(call scan_sim,scan_shift_tb) scripts/scan_shift/scan_shift_tb.sv $(SCAN_CHAN_NETLIST) $(SCAN_MODELS) \
		$$(cat $(@D)/chains.args) > $@.run 2>&1 || { tail -30 $@.run; exit 1; }; \
	echo "simulation took $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $@.run
	grep -q "^SCAN PASS" $@.run
	mv $@.run $@
	tail -9 $@

$(SCAN)/burgas_ddc/shift.log: $(SCAN)/burgas_ddc/chains.txt scripts/scan_shift/scan_shift_tb.sv
	start=$$(date +%s%N); \
	$(call scan_sim,scan_shift_tb,SCAN_TOP) scripts/scan_shift/scan_shift_tb.sv $(SCAN)/burgas_ddc/netlist.v \
		$(SCAN_CHAN_NETLIST) $(SCAN_MODELS) $$(cat $(@D)/chains.args) > $@.run 2>&1 || { tail -30 $@.run; exit 1; }; \
	echo "simulation took $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $@.run
	grep -q "^SCAN PASS" $@.run
	mv $@.run $@
	tail -13 $@

# the trace and the shift simulation must reject each faulty copy of the partition's netlist
scan-cases: $(SCAN)/ddc_channel/chains.txt
	WORK=$(SCAN)/cases NETLIST=$(SCAN_CHAN_NETLIST) ORDER=$(SCAN)/ddc_channel/chains.order \
	TRACE_OPTIONS="--top ddc_channel --chains 4 --cells $(SCAN_CELLS)" \
	SCAN_SHIFT="$(call scan_sim,scan_shift_tb) scripts/scan_shift/scan_shift_tb.sv $(SCAN_MODELS)" \
		tests/cases/scan_shift_misses.sh

# four-state reset simulation of the top, RTL and routed netlist
$(SCAN)/xcheck/rtl.log: $(SCAN_TOP_RTL) scripts/xcheck/xcheck_tb.sv
	mkdir -p $(@D)
	$(call scan_sim,xcheck_tb) scripts/xcheck/xcheck_tb.sv $(SCAN_TOP_RTL) $(SCAN_MODELS) > $@.run 2>&1 \
		|| { tail -30 $@.run; exit 1; }
	grep -q "^XCHECK PASS" $@.run
	mv $@.run $@
	tail -16 $@

$(SCAN)/xcheck/netlist.log: $(SCAN)/burgas_ddc/netlist.v $(SCAN_CHAN_DB) scripts/xcheck/xcheck_tb.sv
	mkdir -p $(@D)
	$(call scan_sim,xcheck_tb) scripts/xcheck/xcheck_tb.sv $< $(SCAN_CHAN_NETLIST) $(SCAN_MODELS) > $@.run 2>&1 \
		|| { tail -30 $@.run; exit 1; }
	grep -q "^XCHECK PASS" $@.run
	mv $@.run $@
	tail -16 $@

# the reset simulation must reject RTL with a control output left without reset
xcheck-cases:
	WORK=$(SCAN)/xcheck/cases RTL="$(TOP_FROZEN_RTL)" \
	XCHECK_SIM="$(call scan_sim,xcheck_tb) scripts/xcheck/xcheck_tb.sv $(SCAN_MODELS)" \
		tests/cases/xcheck_misses.sh
