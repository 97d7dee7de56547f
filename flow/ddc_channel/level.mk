CHAN := build/ddc_channel
CHAN_REAL = $(realpath $(CHAN))
CHAN_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ddc_channel.json'))['files']))")
CHAN_SDC := constraints/ddc_channel.sdc constraints/ddc_channel_aging.sdc
CHAN_HOOK_FILES = $(wildcard $(CHAN_HOOKS)/ddc_channel_*.tcl)
CHAN_STAGES := synth floorplan pdn scan place cts route final views picture
CHAN_MODES := func func_bol shift
CHAN_EXTRACTED := $(CHAN)/views/ddc_channel.v $(CHAN)/views/ddc_channel.pg.v \
	$(foreach corner,slow typ fast,$(CHAN)/views/ddc_channel_$(corner).spef)
CHAN_HANDOFF := $(CHAN_EXTRACTED) $(CHAN)/views/ddc_channel.gds $(foreach mode,$(CHAN_MODES),$(CHAN)/views/ddc_channel_$(mode).sdc)

$(CHAN)/%: THREADS := 6
ddc_channel-%: THREADS := 6

.PHONY: ddc_channel $(addprefix ddc_channel-,$(CHAN_STAGES) equiv check check-cases flow-cases early signoff-design)
ddc_channel: ddc_channel-final ddc_channel-views
ddc_channel-synth: $(CHAN)/synth/ddc_channel.v
ddc_channel-floorplan: $(CHAN)/floorplan/ddc_channel.odb
ddc_channel-pdn: $(CHAN)/pdn/ddc_channel.odb
ddc_channel-scan: $(CHAN)/scan/ddc_channel.odb
ddc_channel-place: $(CHAN)/place/ddc_channel.odb
ddc_channel-cts: $(CHAN)/cts/ddc_channel.odb
ddc_channel-route: $(CHAN)/route/ddc_channel.odb
ddc_channel-final: $(CHAN)/final/ddc_channel.gds
ddc_channel-views: $(CHAN)/views/ddc_channel.lef $(CHAN_HANDOFF)
ddc_channel-picture: $(CHAN)/picture/ddc_channel.png

# synthesis
$(CHAN)/synth/inputs.sha: FORCE
	@$(STAMP) $@ "$(SYNTH_CMD) $(TOOL_VERSIONS)" $(CHAN_RTL) $(CHAN_SDC) tools/synth.tcl

$(CHAN)/synth/ddc_channel.v: $(CHAN)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/hints $@
	SYNTH_TOP=ddc_channel SYNTH_FILES="$(CHAN_RTL)" SYNTH_SDC="$(CHAN_SDC)" SYNTH_OUT=$(@D) \
	SYNTH_LIBS=$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_LEFS=$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(SYNTH_CMD) > $(@D)/synth.log 2>&1

# floorplan, grid, scan swap, placement
$(CHAN)/floorplan/inputs.sha: $(CHAN)/synth/ddc_channel.v FORCE
	@$(STAMP) $@ "$(PNR_CMD) $(TOOL_VERSIONS)" $< flow/ddc_channel/floorplan.tcl flow/common/platform.tcl

$(CHAN)/floorplan/ddc_channel.odb: $(CHAN)/floorplan/inputs.sha
	rm -f $@
	FLOW_NETLIST=$(CHAN)/synth/ddc_channel.v FLOW_OUT=$(@D) \
	$(PNR_CMD) flow/ddc_channel/floorplan.tcl > $(@D)/floorplan.log 2>&1

$(CHAN)/pdn/inputs.sha: $(CHAN)/floorplan/ddc_channel.odb FORCE
	@$(STAMP) $@ "$(PNR_CMD) $(TOOL_VERSIONS)" $< flow/ddc_channel/pdn.tcl flow/common/platform.tcl

$(CHAN)/pdn/ddc_channel.odb: $(CHAN)/pdn/inputs.sha
	rm -f $@
	FLOW_IN=$(CHAN)/floorplan/ddc_channel.odb FLOW_OUT=$(@D) \
	$(PNR_CMD) flow/ddc_channel/pdn.tcl > $(@D)/pdn.log 2>&1

$(CHAN)/scan/inputs.sha: $(CHAN)/pdn/ddc_channel.odb FORCE
	@$(STAMP) $@ "$(PNR_CMD) $(TOOL_VERSIONS)" $< flow/ddc_channel/scan.tcl flow/common/scan.tcl flow/common/platform.tcl

$(CHAN)/scan/ddc_channel.odb: $(CHAN)/scan/inputs.sha
	rm -f $@
	FLOW_IN=$(CHAN)/pdn/ddc_channel.odb FLOW_OUT=$(@D) \
	$(PNR_CMD) flow/ddc_channel/scan.tcl > $(@D)/scan.log 2>&1

$(CHAN)/place/inputs.sha: $(CHAN)/scan/ddc_channel.odb FORCE
	@$(STAMP) $@ "$(PNR_CMD) $(TOOL_VERSIONS)" $< $(CHAN_SDC) flow/ddc_channel/place.tcl $(CHAN_HOOK_FILES) \
		flow/common/scan.tcl flow/common/checks.tcl flow/common/platform.tcl flow/common/fanout_trees.tcl

$(CHAN)/place/ddc_channel.odb: $(CHAN)/place/inputs.sha
	rm -f $@
	FLOW_IN=$(CHAN)/scan/ddc_channel.odb FLOW_OUT=$(@D) FLOW_SDC="$(CHAN_SDC)" \
	FLOW_HOOKS=$(CHAN_HOOKS) $(PNR_CMD) flow/ddc_channel/place.tcl > $(@D)/place.log 2>&1

# clock tree and routing, repaired and timed at the slow and fast corners
$(CHAN)/cts/inputs.sha: $(CHAN)/place/ddc_channel.odb FORCE
	@$(STAMP) $@ "$(PNR_CMD) $(TOOL_VERSIONS)" $< $(CHAN_SDC) flow/ddc_channel/cts.tcl $(CHAN_HOOK_FILES) \
		flow/common/checks.tcl flow/common/platform.tcl

$(CHAN)/cts/ddc_channel.odb: $(CHAN)/cts/inputs.sha
	rm -f $@
	FLOW_IN=$(CHAN)/place/ddc_channel.odb FLOW_OUT=$(@D) FLOW_SDC="$(CHAN_SDC)" FLOW_CORNER="slow fast" \
	FLOW_HOOKS=$(CHAN_HOOKS) $(PNR_CMD) flow/ddc_channel/cts.tcl > $(@D)/cts.log 2>&1

$(CHAN)/route/inputs.sha: $(CHAN)/cts/ddc_channel.odb FORCE
	@$(STAMP) $@ "$(PNR_CMD) $(TOOL_VERSIONS)" $< $(CHAN_SDC) flow/ddc_channel/route.tcl $(CHAN_HOOK_FILES) \
		flow/common/checks.tcl flow/common/platform.tcl

$(CHAN)/route/ddc_channel.odb: $(CHAN)/route/inputs.sha
	rm -f $@
	FLOW_IN=$(CHAN)/cts/ddc_channel.odb FLOW_OUT=$(@D) FLOW_SDC="$(CHAN_SDC)" FLOW_CORNER="slow fast" \
	FLOW_HOOKS=$(CHAN_HOOKS) $(PNR_CMD) flow/ddc_channel/route.tcl > $(@D)/route.log 2>&1

$(CHAN)/final/inputs.sha: $(CHAN)/route/ddc_channel.odb FORCE
	@$(STAMP) $@ "$(PNR_CMD) $(TOOL_VERSIONS)" $< flow/ddc_channel/final.tcl flow/common/platform.tcl

$(CHAN)/final/ddc_channel.gds: $(CHAN)/final/inputs.sha
	rm -f $@
	FLOW_IN=$(CHAN)/route/ddc_channel.odb FLOW_OUT=$(@D) $(PNR_CMD) flow/ddc_channel/final.tcl > $(@D)/final.log 2>&1

# netlists and parasitics of the routed partition, extracted as sign-off extracts them
$(CHAN)/views/extracted.sha: $(CHAN)/route/ddc_channel.odb FORCE
	@$(STAMP) $@ "$(OPENROAD)" $(CHAN)/route/ddc_channel.def flow/common/handoff.tcl

$(CHAN_EXTRACTED) &: $(CHAN)/views/extracted.sha
	rm -f $(CHAN_EXTRACTED)
	VIEW_THREADS=4 VIEW_DEF=$(CHAN)/route/ddc_channel.def VIEW_OUT=$(@D) VIEW_CORNERS="slow typ fast" \
	VIEW_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef" \
	$(OPENROAD) flow/common/handoff.tcl > $(@D)/handoff.log 2>&1

# abstract and timing views for the top, from the routed partition and its parasitics, one corner a session
CHAN_VIEWS := $(CHAN)/views/ddc_channel.lef $(foreach corner,slow typ fast,$(CHAN)/views/ddc_channel_$(corner).lib)

$(CHAN)/views/inputs.sha: $(CHAN)/route/ddc_channel.odb $(CHAN_EXTRACTED) FORCE
	@$(STAMP) $@ "$(PNR_CMD) $(TOOL_VERSIONS)" $< $(filter %.spef,$(CHAN_EXTRACTED)) constraints/ddc_channel.sdc \
		flow/ddc_channel/views.tcl flow/common/platform.tcl

$(CHAN_VIEWS) &: $(CHAN)/views/inputs.sha
	rm -f $(CHAN_VIEWS)
	for corner in fast typ slow; do \
		FLOW_CORNER=$$corner FLOW_IN=$(CHAN)/route/ddc_channel.odb FLOW_OUT=$(@D) FLOW_SDC=constraints/ddc_channel.sdc \
		$(PNR_CMD) flow/ddc_channel/views.tcl > $(@D)/views_$$corner.log 2>&1; \
	done

# the rest of the hand-off: the GDS and each mode's constraints
$(CHAN)/views/ddc_channel.gds: $(CHAN)/final/ddc_channel.gds
	mkdir -p $(@D)
	ln -f $< $@

$(foreach mode,$(CHAN_MODES),$(eval $(CHAN)/views/ddc_channel_$(mode).sdc: signoff/ddc_channel.toml $(CHAN_SDC) constraints/ddc_channel_shift.sdc scripts/mode_sdc.py))
$(foreach mode,$(CHAN_MODES),$(CHAN)/views/ddc_channel_$(mode).sdc):
	mkdir -p $(@D)
	python3 scripts/mode_sdc.py signoff/ddc_channel.toml $(patsubst ddc_channel_%.sdc,%,$(@F)) $@

# picture of the routed partition
$(CHAN)/picture/ddc_channel.png: $(CHAN)/route/ddc_channel.odb flow/ddc_channel/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CHAN)/route/ddc_channel.def PICTURE_PNG=$@ \
	$(PICTURE_CMD) flow/ddc_channel/picture.tcl > $(@D)/picture.log 2>&1

# equivalence of the placed netlist with the RTL
$(CHAN)/equiv/inputs.sha: $(CHAN)/place/ddc_channel.odb FORCE
	@$(STAMP) $@ "$(EQUIV_CMD) $(TOOL_VERSIONS)" $< $(CHAN_RTL) flow/common/equiv_netlist.tcl

$(CHAN)/equiv/report.json: $(CHAN)/equiv/inputs.sha
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	$(call equiv_reference,ddc_channel,$(CHAN_REAL)/equiv/in/ref.v,scan_out,$(CHAN_RTL)) > $(@D)/reference.log 2>&1
	FLOW_IN=$(CHAN)/place/ddc_channel.odb FLOW_OUT=$(CHAN_REAL)/equiv/in/net.v FLOW_REMOVE_PORTS='scan_out*' \
	$(PNR_CMD) flow/common/equiv_netlist.tcl > $(@D)/netlist.log 2>&1
	cp -r $(CHAN)/synth/stages $(@D)/in/stages
	$(call equiv_job,$(CHAN_REAL)/equiv,ddc_channel,'smp_clk',scan_en: 0)
	cd $(CHAN_REAL)/equiv && $(EQUIV_CMD) > equiv.log 2>&1

ddc_channel-equiv: $(CHAN)/equiv/report.json

# floorplan and scan targets
CHAN_TARGETS = CHECK_UTILIZATION=58 CHECK_ASPECT=1.5 \
	CHECK_NORTH="smp_clk rst_n adc0_data* adc1_data* trig_* out_*" \
	CHECK_SOUTH="chan_id* cfg_* test_mode scan_*" \
	CHECK_SUPPLY_LAYER=Metal5 CHECK_TOP_LAYER=Metal5 CHECK_FLOW=flow/ddc_channel \
	CHECK_MACROS_COUNT=0 CHECK_MACRO_ORIENT=R0 \
	CHECK_CHAINS=4 CHECK_SCAN_IN=scan_in CHECK_SCAN_OUT=scan_out CHECK_SCAN_ENABLE=scan_en

$(CHAN)/check/report.txt: $(CHAN)/scan/ddc_channel.odb $(CHAN)/place/ddc_channel.odb scripts/check_floorplan.tcl flow/ddc_channel/place.tcl
	mkdir -p $(@D)
	$(CHAN_TARGETS) CHECK_STAGE=start CHECK_DEF=$(CHAN)/scan/ddc_channel.def $(OPENROAD) scripts/check_floorplan.tcl > $(@D)/start.log 2>&1
	$(CHAN_TARGETS) CHECK_STAGE=placed CHECK_DEF=$(CHAN)/place/ddc_channel.def $(OPENROAD) scripts/check_floorplan.tcl > $(@D)/placed.log 2>&1
	grep -h "^pass\|^FAIL" $(@D)/start.log $(@D)/placed.log > $@

ddc_channel-check: $(CHAN)/check/report.txt
	cat $<

# the check must fail on a layout that misses its targets
ddc_channel-check-cases: $(CHAN)/place/ddc_channel.odb
	$(CHAN_TARGETS) CHECK_DEF=$(CHAN)/place/ddc_channel.def OPENROAD="$(OPENROAD)" WORK=$(CHAN)/check/cases \
		tests/cases/check_floorplan_misses.sh

# the flow's own checks must stop a stage on each kind of fault
ddc_channel-flow-cases: $(CHAN)/place/ddc_channel.odb
	FLOW_IN=$(CHAN)/place/ddc_channel.odb FLOW_OUT=$(CHAN)/check/flow_cases \
	$(PNR_CMD) tests/cases/flow_checks.tcl > $(CHAN)/check/flow_cases.log 2>&1
	grep "stopped" $(CHAN)/check/flow_cases.log

# The faster grade's configuration judges design, bench, coverage and mutants, whose benches run at its shorter
# sample period, and the constraints before routing; the long-life grade's is held to its locked limits.
.PHONY: ddc_channel-signoff-lock ddc_channel-signoff ddc_channel-signoff-133mhz
ddc_channel-signoff-design:
	signoff run signoff/ddc_channel_133mhz.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/ddc_channel/signoff-design

ddc_channel-signoff-lock:
	signoff run signoff/ddc_channel.toml --only lock,design --out build/ddc_channel/signoff-lock

ddc_channel-early: $(CHAN)/place/ddc_channel.odb
	signoff run signoff/ddc_channel_133mhz.toml -j $(THREADS) --early $(CHAN)/place/ddc_channel.def --out build/ddc_channel/signoff-early

# the whole sign-off of the routed partition at each grade, in the folder where that grade's top reads it
ddc_channel-signoff: $(CHAN)/final/ddc_channel.gds $(CHAN)/synth/ddc_channel.v
	signoff run signoff/ddc_channel.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/ddc_channel

ddc_channel-signoff-133mhz: $(CHAN)/final/ddc_channel.gds $(CHAN)/synth/ddc_channel.v
	signoff run signoff/ddc_channel_133mhz.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/ddc_channel_133mhz
