# Command lines of the four tools. Levels pin THREADS for their own targets.

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# synthesis: the level sets SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT, and
# SYNTH_BLACKBOX, SYNTH_LIBS, SYNTH_LEFS where it has boxes or macros
SYNTH_EFFORT ?= medium
SYNTH_CMD = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_TECH_LEF=$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) gatesyn tools/synth.tcl

# reference of the RTL for equivalence: $(call equiv_reference,TOP,OUT,REMOVED,FILES)
equiv_reference = gatesyn ref --threads $(THREADS) --top $(1) \
	--lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach port,$(3),--remove-port $(port)) -o $(2) $(4)

# layout stages: the level sets FLOW_IN, FLOW_OUT, FLOW_SDC and the like
PNR_CMD = FLOW_THREADS=$(THREADS) laypnr -exit

# equivalence: $(call equiv_job,DIR,TOP,CLOCKS,CONSTANTS) writes DIR/job.yaml for
# DIR/in/ref.v, DIR/in/net.v and the synthesis stages in DIR/in/stages, with the
# lines of EQUIV_EXTRA added; the checker refuses paths through links, so DIR is
# a real path
equiv_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(2)'" \
	"verilog_design2_top: '$(2)'" \
	"liberty_files: ['$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib']" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [$(subst $(SPACE),$(COMMA) ,$(3))]" \
	"constants: {$(4)}" \
	"hints: ['in/stages']" \
	"report_json: 'report.json'" \
	"budget_wall_s: 1800" \
	"threads: $(THREADS)" $(EQUIV_EXTRA) > $(1)/job.yaml
EQUIV_CMD = eqcheck --config job.yaml

.PHONY: tools-installed
tools-installed:
	@for command in gatesyn laypnr eqcheck poppy; do \
		command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# layout hooks of the top: repair effort, clock trunk layers, repair on routed wires
TOP_HOOKS := tools/hooks

# layout hooks of the partition: repair of slews and limits, the scan enable's case-held port included
CHAN_HOOKS := tools/hooks
