# Command lines of the hierarchy, clock and power checks; flow/common/checks.mk sets their inputs.

CHECK_PNR_CMD = laypnr -exit

# the layout tool replays each bench run's port dump through the netlist for its activity
CHECK_ACTIVITY_HOOK := tools/power_activity.tcl

# $(call check_bench_dump,TEST,VCD,PERIOD): one run of the top-level bench on the RTL at a sample period in ns,
# dumping the block's ports
CHECK_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog
CHECK_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog
check_bench_dump = poppy sim --threads $(CHECK_THREADS) --seed 1 -timescale 1ns/1ps \
	-top burgas_ddc_tb -top power_ports \
	-v $(CHECK_CELL_MODELS)/sg13g2_stdcell.v -v $(CHECK_CELL_MODELS)/sg13g2_udp.v \
	$(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(CHECK_BENCH_FILES) scripts/power_ports.sv +test=$(1) +period_ns=$(3) +power_vcd=$(2)
