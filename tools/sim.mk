# testbench runs in Verilator and in the four-state simulator (poppy)
SIM_DIR := build/tb
SIM_RUNS := workload idle regs trigger reset_smp reset_axi reset_rd ring r64 wait chain release
SIM_PERIOD := +period_ns=8.333
# the released RTL (flow/burgas_ddc/release.mk)
SIM_SOURCES = $(TOP_RELEASE_RTL) $(TOP_BENCH_FILES)
SIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := tb/model/clock_gate_cell.v $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIM_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SIM_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v
SIM_THREADS ?= 4

# the last line that the simulator itself did not print must be BENCH PASS
SIM_VERDICT = grep -v '^- ' $(1) | grep -v '^poppy:' | tail -1 | grep -qx 'BENCH PASS'

.PHONY: sim poppy $(addprefix sim-,$(SIM_RUNS)) $(addprefix poppy-,$(SIM_RUNS))

$(SIM_DIR)/verilator/Vburgas_ddc_tb: $(SIM_SOURCES) $(SIM_MODELS) $(TOP_RELEASE_FILES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module burgas_ddc_tb -Mdir $(SIM_DIR)/verilator $(SIM_MODELS) $(SIM_SOURCES) > $(SIM_DIR)/verilator_build.log 2>&1

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_DIR)/verilator/Vburgas_ddc_tb
	$< +test=$* $(SIM_PERIOD) > $(SIM_DIR)/sim_$*.log 2>&1 || true
	grep -E '^(BENCH|FIGURE)' $(SIM_DIR)/sim_$*.log | tail -8
	$(call SIM_VERDICT,$(SIM_DIR)/sim_$*.log)

sim: $(addprefix sim-,$(SIM_RUNS)) $(addprefix sim-chan-,$(CHAN_RUNS)) $(addprefix sim-rules-,$(RULES_RUNS))

$(addprefix poppy-,$(SIM_RUNS)): poppy-%: $(TOP_RELEASE_FILES)
	mkdir -p $(SIM_DIR)
	poppy sim -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --top burgas_ddc_tb $(SIM_MODELS) $(SIM_SOURCES) \
		+test=$* $(SIM_PERIOD) > $(SIM_DIR)/poppy_$*.log 2>&1 || true
	grep -E '^(BENCH|FIGURE)' $(SIM_DIR)/poppy_$*.log | tail -8
	$(call SIM_VERDICT,$(SIM_DIR)/poppy_$*.log)

poppy: $(addprefix poppy-,$(SIM_RUNS)) $(addprefix poppy-chan-,$(CHAN_RUNS)) $(addprefix poppy-rules-,$(RULES_RUNS))

# partition bench; a run named test.N passes +seed=N
CHAN_RUNS := workload decim shift clamp marks stream pattern reenable reset random.1 random.2
CHAN_SOURCES = $(shell python3 -c "import json; d = json.load(open('designs/ddc_channel.json')); print(' '.join(d['files'] + d['bench']['files']))")
CHAN_PLUSARGS = +test=$(word 1,$(subst ., ,$(1))) $(addprefix +seed=,$(word 2,$(subst ., ,$(1)))) $(SIM_PERIOD)

.PHONY: $(addprefix sim-chan-,$(CHAN_RUNS)) $(addprefix poppy-chan-,$(CHAN_RUNS))

$(SIM_DIR)/verilator_chan/Vddc_channel_tb: $(CHAN_SOURCES) designs/ddc_channel.json
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module ddc_channel_tb -Mdir $(SIM_DIR)/verilator_chan $(CHAN_SOURCES) > $(SIM_DIR)/verilator_chan_build.log 2>&1

$(addprefix sim-chan-,$(CHAN_RUNS)): sim-chan-%: $(SIM_DIR)/verilator_chan/Vddc_channel_tb
	$< $(call CHAN_PLUSARGS,$*) > $(SIM_DIR)/sim_chan_$*.log 2>&1 || true
	grep -E '^(BENCH|FIGURE)' $(SIM_DIR)/sim_chan_$*.log | tail -8
	$(call SIM_VERDICT,$(SIM_DIR)/sim_chan_$*.log)

$(addprefix poppy-chan-,$(CHAN_RUNS)): poppy-chan-%:
	mkdir -p $(SIM_DIR)
	poppy sim -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --top ddc_channel_tb $(CHAN_SOURCES) \
		$(call CHAN_PLUSARGS,$*) > $(SIM_DIR)/poppy_chan_$*.log 2>&1 || true
	grep -E '^(BENCH|FIGURE)' $(SIM_DIR)/poppy_chan_$*.log | tail -8
	$(call SIM_VERDICT,$(SIM_DIR)/poppy_chan_$*.log)

# bench of the trigger's rearm and mode rules, the directory's close order and the end of a readout program
RULES_RUNS := rearm_idle rearm_apply mode_change close_order readout_latency stop_last_abort stop_last_discard
RULES_SOURCES = $(TOP_RELEASE_RTL) $(TOP_RULES_BENCH)

.PHONY: bench-rules $(addprefix sim-rules-,$(RULES_RUNS)) $(addprefix poppy-rules-,$(RULES_RUNS))

# every run in the four-state simulator, as CI runs them
bench-rules: $(addprefix poppy-rules-,$(RULES_RUNS))

$(SIM_DIR)/verilator_rules/Vburgas_ddc_rules_tb: $(RULES_SOURCES) $(SIM_MODELS) $(TOP_RELEASE_FILES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module burgas_ddc_rules_tb -Mdir $(SIM_DIR)/verilator_rules $(SIM_MODELS) $(RULES_SOURCES) \
		> $(SIM_DIR)/verilator_rules_build.log 2>&1

$(addprefix sim-rules-,$(RULES_RUNS)): sim-rules-%: $(SIM_DIR)/verilator_rules/Vburgas_ddc_rules_tb
	$< +test=$* $(SIM_PERIOD) > $(SIM_DIR)/sim_rules_$*.log 2>&1 || true
	grep -E '^(BENCH|FIGURE)' $(SIM_DIR)/sim_rules_$*.log | tail -8
	$(call SIM_VERDICT,$(SIM_DIR)/sim_rules_$*.log)

$(addprefix poppy-rules-,$(RULES_RUNS)): poppy-rules-%: $(TOP_RELEASE_FILES)
	mkdir -p $(SIM_DIR)
	poppy sim -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --top burgas_ddc_rules_tb $(SIM_MODELS) $(RULES_SOURCES) \
		+test=$* $(SIM_PERIOD) > $(SIM_DIR)/poppy_rules_$*.log 2>&1 || true
	grep -E '^(BENCH|FIGURE)' $(SIM_DIR)/poppy_rules_$*.log | tail -8
	$(call SIM_VERDICT,$(SIM_DIR)/poppy_rules_$*.log)

# The readout stop runs on release 2.1's frozen RTL, which must fail them on the last flag of a program stopped in
# its last read's cycle.
RULES_STOP_RUNS := stop_last_abort stop_last_discard

.PHONY: bench-rules-cases
bench-rules-cases: $(TOP_RELEASE_FILES)
	mkdir -p $(SIM_DIR)
	$(foreach run,$(RULES_STOP_RUNS), \
	poppy sim -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --top burgas_ddc_rules_tb $(SIM_MODELS) $(TOP_FROZEN_RTL) \
		$(TOP_RULES_BENCH) +test=$(run) $(SIM_PERIOD) > $(SIM_DIR)/poppy_rules_$(run)_frozen.log 2>&1 || true; \
	grep -m1 'rd_last on word' $(SIM_DIR)/poppy_rules_$(run)_frozen.log || { echo "$(run) found no last flag on release 2.1"; exit 1; }; \
	if $(call SIM_VERDICT,$(SIM_DIR)/poppy_rules_$(run)_frozen.log); then echo "$(run) passed release 2.1"; exit 1; fi;)

# trigger latency bench at each grade's sample period, and the same bench held to 3 cycles, which must fail
LATENCY_DIR := build/latency
LATENCY_SOURCES = $(TOP_RELEASE_RTL) tb/trigger_latency_tb.sv
LATENCY_SIM = poppy sim -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --top trigger_latency_tb $(SIM_MODELS) $(LATENCY_SOURCES)
LATENCY_LINES = grep -E '^(LATENCY|ERROR|FIGURE|BENCH)' $(1) | tail -20

.PHONY: trigger-latency trigger-latency-133mhz trigger-latency-cases trigger-latency-verilator

trigger-latency: LATENCY_GRADE :=
trigger-latency-133mhz: LATENCY_GRADE := _133mhz
trigger-latency trigger-latency-133mhz: LATENCY_LOG = $(LATENCY_DIR)/trigger_latency$(LATENCY_GRADE).log
trigger-latency trigger-latency-133mhz: $(TOP_RELEASE_FILES)
	mkdir -p $(LATENCY_DIR)
	$(LATENCY_SIM) +period_ns=$(call grade_period,$(LATENCY_GRADE)) > $(LATENCY_LOG) 2>&1 || { $(call LATENCY_LINES,$(LATENCY_LOG)); false; }
	$(call LATENCY_LINES,$(LATENCY_LOG))
	$(call SIM_VERDICT,$(LATENCY_LOG))

trigger-latency-cases: $(TOP_RELEASE_FILES)
	mkdir -p $(LATENCY_DIR)
	! $(LATENCY_SIM) $(SIM_PERIOD) +latency_limit=3 > $(LATENCY_DIR)/limit_3.log 2>&1
	$(call LATENCY_LINES,$(LATENCY_DIR)/limit_3.log)
	grep -q 'cycles, limit 3$$' $(LATENCY_DIR)/limit_3.log
	grep -q '^BENCH FAIL' $(LATENCY_DIR)/limit_3.log

$(LATENCY_DIR)/verilator/Vtrigger_latency_tb: $(LATENCY_SOURCES) $(SIM_MODELS) $(TOP_RELEASE_FILES)
	mkdir -p $(LATENCY_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module trigger_latency_tb -Mdir $(LATENCY_DIR)/verilator $(SIM_MODELS) $(LATENCY_SOURCES) > $(LATENCY_DIR)/verilator_build.log 2>&1

trigger-latency-verilator: $(LATENCY_DIR)/verilator/Vtrigger_latency_tb
	$< $(SIM_PERIOD) > $(LATENCY_DIR)/trigger_latency_verilator.log 2>&1 || { $(call LATENCY_LINES,$(LATENCY_DIR)/trigger_latency_verilator.log); false; }
	$(call LATENCY_LINES,$(LATENCY_DIR)/trigger_latency_verilator.log)
	$(call SIM_VERDICT,$(LATENCY_DIR)/trigger_latency_verilator.log)

# reset bench; each run must also fail with every expected edge moved one edge later
RESET_RUNS := smp_edges axi_edges rd_window timestamp_origin
RESET_SOURCES = $(TOP_RELEASE_RTL) tb/burgas_ddc_reset_tb.sv
RESET_SIM = poppy sim -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --top burgas_ddc_reset_tb $(SIM_MODELS) $(RESET_SOURCES) \
	$(SIM_PERIOD)

.PHONY: poppy-reset poppy-reset-cases $(addprefix poppy-reset-,$(RESET_RUNS))

$(addprefix poppy-reset-,$(RESET_RUNS)): poppy-reset-%: $(TOP_RELEASE_FILES)
	mkdir -p $(SIM_DIR)
	$(RESET_SIM) +test=$* > $(SIM_DIR)/poppy_reset_$*.log 2>&1 || true
	grep -E '^BENCH' $(SIM_DIR)/poppy_reset_$*.log | tail -4
	$(call SIM_VERDICT,$(SIM_DIR)/poppy_reset_$*.log)

poppy-reset: $(addprefix poppy-reset-,$(RESET_RUNS))

poppy-reset-cases: $(TOP_RELEASE_FILES)
	mkdir -p $(SIM_DIR)
	$(foreach run,$(RESET_RUNS), \
	$(RESET_SIM) +test=$(run) +expect_offset=1 > $(SIM_DIR)/poppy_reset_$(run)_late.log 2>&1 || true; \
	grep -m1 '^BENCH FAIL' $(SIM_DIR)/poppy_reset_$(run)_late.log; \
	if $(call SIM_VERDICT,$(SIM_DIR)/poppy_reset_$(run)_late.log); then echo "$(run) passed a late edge"; exit 1; fi;)
