TOP := build/burgas_ddc
TOP_REAL = $(realpath $(TOP))
TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/burgas_ddc.json'))['files']))" 2>/dev/null)
TOP_SDC := constraints/burgas_ddc.sdc
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_PARTITION_VIEWS ?= build/ddc_channel/views
TOP_STAGES := synth floorplan macros scan pdn pins place cts route eco views final picture
TOP_MODES := func func_bol shift
TOP_EXTRACTED := $(TOP)/views/burgas_ddc.v $(TOP)/views/burgas_ddc.pg.v $(foreach corner,slow fast,$(TOP)/views/burgas_ddc_$(corner).spef)
TOP_VIEWS := $(TOP)/views/burgas_ddc.lef $(foreach corner,slow fast,$(TOP)/views/burgas_ddc_$(corner).lib)
# the routed top that is handed off, pictured and checked, with its constraints and configuration at each grade:
# release 2.2, the ECO on release 2.1's routed database
TOP_ROUTED = $(TOP)/eco3/burgas_ddc
TOP_ROUTED_GDS = $(TOP)/eco3_final/burgas_ddc.gds
TOP_ROUTED_SDC = $(TOP_SDC)
TOP_ROUTED_CONFIG = signoff/burgas_ddc_eco3.toml
TOP_ROUTED_CONFIG_133MHZ = signoff/burgas_ddc_eco3_133mhz.toml
TOP_HANDOFF := $(TOP_EXTRACTED) $(TOP_VIEWS) $(TOP)/views/burgas_ddc.gds $(foreach mode,$(TOP_MODES),$(TOP)/views/burgas_ddc_$(mode).sdc)

$(TOP)/%: THREADS := 8
burgas_ddc-%: THREADS := 8
$(TOP)/views/%: THREADS := 4

.PHONY: burgas_ddc $(addprefix burgas_ddc-,$(TOP_STAGES) early signoff trunk-cases eco3 eco3-synth)
burgas_ddc: burgas_ddc-final burgas_ddc-eco3 burgas_ddc-picture
burgas_ddc-synth: $(TOP)/synth/burgas_ddc.v
$(foreach stage,floorplan macros scan pdn pins place cts route eco,$(eval burgas_ddc-$(stage): $(TOP)/$(stage)/burgas_ddc.odb))
burgas_ddc-final: $(TOP)/final/burgas_ddc.gds
burgas_ddc-picture: $(TOP)/picture/burgas_ddc.png
burgas_ddc-views: $(TOP_HANDOFF)

# synthesis with the partition as a black box, so that it needs none of the partition's views
$(TOP)/synth/inputs.sha: FORCE
	@$(STAMP) $@ "$(SYNTH_CMD) $(TOOL_VERSIONS)" $(TOP_RTL) $(TOP_SDC) tools/synth.tcl

$(TOP)/synth/burgas_ddc.v: $(TOP)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/hints $@
	SYNTH_TOP=burgas_ddc SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC="$(TOP_SDC)" SYNTH_OUT=$(@D) SYNTH_BLACKBOX=ddc_channel \
	SYNTH_LIBS="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(foreach macro,$(TOP_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)" \
	SYNTH_LEFS="$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(TOP_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)" \
	$(SYNTH_CMD) > $(@D)/synth.log 2>&1

# run-time copies of the memories' views with the read data load limit in the library's unit
TOP_MACRO_LIBS := $(foreach macro,$(TOP_MACROS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(TOP)/views/$(macro)_$(corner).lib))
TOP_PARTITION_FILES = $(TOP_PARTITION_VIEWS)/ddc_channel.lef $(foreach corner,slow fast,$(TOP_PARTITION_VIEWS)/ddc_channel_$(corner).lib)

$(TOP)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# layout stages, each from the one before on the partition's abstract and slow timing view
TOP_FLOW_INPUTS = flow/burgas_ddc/settings.tcl flow/common/checks.tcl $(TOP_SDC) $(TOP_PARTITION_FILES) $(TOP_MACRO_LIBS) \
	$(if $(TOP_HOOKS),$(wildcard $(TOP_HOOKS)/burgas_ddc_*.tcl))
TOP_FLOW_ENV = FLOW_PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) FLOW_MACRO_VIEWS=$(TOP)/views $(if $(TOP_HOOKS),FLOW_HOOKS=$(TOP_HOOKS))

$(TOP)/floorplan/inputs.sha: $(TOP)/synth/burgas_ddc.v $(TOP_MACRO_LIBS) $(TOP_PARTITION_FILES) FORCE
	@$(STAMP) $@ "$(PNR_CMD) $(TOOL_VERSIONS)" $< flow/burgas_ddc/floorplan.tcl $(TOP_FLOW_INPUTS)

$(TOP)/floorplan/burgas_ddc.odb: $(TOP)/floorplan/inputs.sha
	rm -f $@
	FLOW_NETLIST=$(TOP)/synth/burgas_ddc.v FLOW_OUT=$(@D) $(TOP_FLOW_ENV) \
	$(PNR_CMD) flow/burgas_ddc/floorplan.tcl > $(@D)/floorplan.log 2>&1

# $(call top_stage,STAGE,PREVIOUS,MORE_INPUTS,CORNERS)
define top_stage
$(TOP)/$(1)/inputs.sha: $(TOP)/$(2)/burgas_ddc.odb FORCE
	@$$(STAMP) $$@ "$$(PNR_CMD) $$(TOOL_VERSIONS) $(4)" $$< flow/burgas_ddc/$(1).tcl $(3) $$(TOP_FLOW_INPUTS)

$(TOP)/$(1)/burgas_ddc.odb: $(TOP)/$(1)/inputs.sha
	rm -f $$@
	FLOW_IN=$(TOP)/$(2)/burgas_ddc.odb FLOW_OUT=$$(@D) FLOW_CORNERS="$(or $(4),slow)" $$(TOP_FLOW_ENV) \
	$$(PNR_CMD) flow/burgas_ddc/$(1).tcl > $$(@D)/$(1).log 2>&1
endef
$(eval $(call top_stage,macros,floorplan))
$(eval $(call top_stage,scan,macros))
$(eval $(call top_stage,pdn,scan))
$(eval $(call top_stage,pins,pdn))
$(eval $(call top_stage,place,pins,flow/burgas_ddc/stitch.tcl flow/common/fanout_trees.tcl))

# clock tree and its repair at the slow and fast corners
$(eval $(call top_stage,cts,place,flow/burgas_ddc/restitch.tcl,slow fast))

# routing, repaired at the slow and fast corners, with the clock trunks drawn again where the router narrowed them
$(eval $(call top_stage,route,cts,flow/burgas_ddc/trunk_wires.tcl flow/burgas_ddc/channels.tcl,slow fast))

# the last limit misses mended on the routed database, every net extracted
$(eval $(call top_stage,eco,route,flow/burgas_ddc/trunk_wires.tcl flow/burgas_ddc/channels.tcl,slow fast))

# hand-off views of the routed top: netlists and parasitics as sign-off extracts them, then a timing model for each
# corner and the abstract, each corner in a session of its own
$(TOP)/views/extracted.sha: $(TOP_ROUTED).odb $(TOP_PARTITION_FILES) FORCE
	@$(STAMP) $@ "$(OPENROAD)" $(TOP_ROUTED).def $(TOP_PARTITION_VIEWS)/ddc_channel.lef flow/common/handoff.tcl

$(TOP_EXTRACTED) &: $(TOP)/views/extracted.sha
	rm -f $(TOP_EXTRACTED)
	VIEW_THREADS=$(THREADS) VIEW_DEF=$(TOP_ROUTED).def VIEW_OUT=$(@D) VIEW_CORNERS="slow fast" \
	VIEW_LEFS="$(foreach lef,sg13g2_tech sg13g2_stdcell $(TOP_MACROS),$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(lef).lef) \
		$(TOP_PARTITION_VIEWS)/ddc_channel.lef" \
	$(OPENROAD) flow/common/handoff.tcl > $(@D)/handoff.log 2>&1

$(TOP)/views/inputs.sha: $(TOP_ROUTED).odb $(TOP_EXTRACTED) $(TOP_MACRO_LIBS) $(TOP_PARTITION_FILES) $(TOP_ROUTED_SDC) FORCE
	@$(STAMP) $@ "$(PNR_CMD) $(TOOL_VERSIONS)" $< $(filter %.spef,$(TOP_EXTRACTED)) flow/burgas_ddc/views.tcl \
		flow/burgas_ddc/settings.tcl flow/common/checks.tcl $(TOP_ROUTED_SDC) $(TOP_PARTITION_FILES) $(TOP_MACRO_LIBS)

$(TOP_VIEWS) &: $(TOP)/views/inputs.sha
	rm -f $(TOP_VIEWS)
	for corner in fast slow; do \
		FLOW_CORNER=$$corner FLOW_IN=$(TOP_ROUTED).odb FLOW_OUT=$(@D) FLOW_SDC=$(TOP_ROUTED_SDC) $(TOP_FLOW_ENV) \
		$(PNR_CMD) flow/burgas_ddc/views.tcl > $(@D)/views_$$corner.log 2>&1; \
	done

$(TOP)/views/burgas_ddc.gds: $(TOP_ROUTED_GDS)
	ln -f $< $@

$(foreach mode,$(TOP_MODES),$(eval $(TOP)/views/burgas_ddc_$(mode).sdc: $(TOP_ROUTED_CONFIG) $(TOP_ROUTED_SDC) constraints/burgas_ddc_shift.sdc scripts/mode_sdc.py))
$(foreach mode,$(TOP_MODES),$(TOP)/views/burgas_ddc_$(mode).sdc):
	mkdir -p $(@D)
	python3 scripts/mode_sdc.py $(TOP_ROUTED_CONFIG) $(patsubst burgas_ddc_%.sdc,%,$(@F)) $@

# GDS of the routed top, merged with the layouts of the kit's cells and memories and of the partition
TOP_PARTITION_GDS ?= build/ddc_channel/final/ddc_channel.gds

$(TOP)/final/inputs.sha: $(TOP)/eco/burgas_ddc.odb $(TOP_PARTITION_GDS) FORCE
	@$(STAMP) $@ "$(FINAL_CMD)" $(TOP)/eco/burgas_ddc.def $(TOP_PARTITION_GDS) flow/burgas_ddc/final.py

$(TOP)/final/burgas_ddc.gds: $(TOP)/final/inputs.sha
	rm -f $@
	FLOW_PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) FINAL_DEF=$(TOP)/eco/burgas_ddc.def \
	FINAL_PARTITION_GDS=$(TOP_PARTITION_GDS) FINAL_GDS=$@ \
	$(FINAL_CMD) flow/burgas_ddc/final.py > $(@D)/final.log 2>&1

# picture of the routed top
$(TOP)/picture/burgas_ddc.png: $(TOP_ROUTED).odb flow/burgas_ddc/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_ROUTED).def PICTURE_PNG=$@ $(TOP_FLOW_ENV) \
	$(PICTURE_CMD) flow/burgas_ddc/picture.tcl > $(@D)/picture.log 2>&1

# constraints before routing, on the placed top, at the faster grade
burgas_ddc-early: $(TOP)/place/burgas_ddc.odb
	signoff run signoff/burgas_ddc_133mhz.toml -j $(THREADS) --early $(TOP)/place/burgas_ddc.def --out $(TOP)/signoff-placed-early

# the whole sign-off of the routed top at each grade, after its own grade's partition run, which its check of the
# levels reads
.PHONY: burgas_ddc-signoff-133mhz
burgas_ddc-signoff burgas_ddc-signoff-133mhz: THREADS := 6
burgas_ddc-signoff: ddc_channel-signoff $(TOP)/final/burgas_ddc.gds $(TOP)/synth/burgas_ddc.v
	signoff run signoff/burgas_ddc.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(TOP)/signoff

burgas_ddc-signoff-133mhz: ddc_channel-signoff-133mhz $(TOP)/final/burgas_ddc.gds $(TOP)/synth/burgas_ddc.v
	signoff run signoff/burgas_ddc_133mhz.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(TOP)/signoff_133mhz

# Release 2.2: the ECO on release 2.1's routed top. A read issued in the action cycle of a stop loses its last flag
# (eco/eco3/rtl.patch): the stage puts the patched logic into the database in the place of filler cells and routes
# the touched nets again.
ECO3 := $(TOP)/eco3
burgas_ddc-eco3: $(ECO3)/burgas_ddc.odb $(TOP)/eco3_final/burgas_ddc.gds
burgas_ddc-eco3-synth: $(TOP)/eco3_synth/burgas_ddc.v

# the patched RTL synthesized as the frozen RTL was, the netlist that the change's layout is proved against
$(TOP)/eco3_synth/inputs.sha: $(TOP_RELEASE_FILES) FORCE
	@$(STAMP) $@ "$(SYNTH_CMD) $(TOOL_VERSIONS)" $(TOP_RELEASE_RTL) $(TOP_SDC) tools/synth.tcl

$(TOP)/eco3_synth/burgas_ddc.v: $(TOP)/eco3_synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/hints $@
	SYNTH_TOP=burgas_ddc SYNTH_FILES="$(TOP_RELEASE_RTL)" SYNTH_SDC="$(TOP_SDC)" SYNTH_OUT=$(@D) SYNTH_BLACKBOX=ddc_channel \
	SYNTH_LIBS="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(foreach macro,$(TOP_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)" \
	SYNTH_LEFS="$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(TOP_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)" \
	$(SYNTH_CMD) > $(@D)/synth.log 2>&1

$(ECO3)/inputs.sha: $(TOP)/eco/burgas_ddc.odb FORCE
	@$(STAMP) $@ "$(PNR_CMD) $(TOOL_VERSIONS) slow fast" $< $(TOP)/eco/burgas_ddc.spef flow/burgas_ddc/eco3.tcl \
		$(TOP_FLOW_INPUTS)

$(ECO3)/burgas_ddc.odb: $(ECO3)/inputs.sha
	rm -f $@
	FLOW_IN=$(TOP)/eco/burgas_ddc.odb FLOW_OUT=$(@D) FLOW_CORNERS="slow fast" FLOW_SPEF=$(TOP)/eco/burgas_ddc.spef \
	$(TOP_FLOW_ENV) $(PNR_CMD) flow/burgas_ddc/eco3.tcl > $(@D)/eco3.log 2>&1

$(TOP)/eco3_final/inputs.sha: $(ECO3)/burgas_ddc.odb $(TOP_PARTITION_GDS) FORCE
	@$(STAMP) $@ "$(FINAL_CMD)" $(ECO3)/burgas_ddc.def $(TOP_PARTITION_GDS) flow/burgas_ddc/final.py

$(TOP)/eco3_final/burgas_ddc.gds: $(TOP)/eco3_final/inputs.sha
	rm -f $@
	FLOW_PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) FINAL_DEF=$(ECO3)/burgas_ddc.def \
	FINAL_PARTITION_GDS=$(TOP_PARTITION_GDS) FINAL_GDS=$@ \
	$(FINAL_CMD) flow/burgas_ddc/final.py > $(@D)/final.log 2>&1

# the whole sign-off of the change's top at each grade, under the top's limits and its own [frozen] table and goals
.PHONY: burgas_ddc_eco3-signoff burgas_ddc_eco3-signoff-133mhz
burgas_ddc_eco3-signoff burgas_ddc_eco3-signoff-133mhz: THREADS := 6
burgas_ddc_eco3-signoff: ddc_channel-signoff $(TOP)/eco3_final/burgas_ddc.gds $(TOP)/eco3_synth/burgas_ddc.v \
		$(TOP)/eco/burgas_ddc.def $(TOP_RELEASE_FILES)
	signoff run $(TOP_ROUTED_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(TOP)/signoff_eco3

burgas_ddc_eco3-signoff-133mhz: ddc_channel-signoff-133mhz $(TOP)/eco3_final/burgas_ddc.gds $(TOP)/eco3_synth/burgas_ddc.v \
		$(TOP)/eco/burgas_ddc.def $(TOP_RELEASE_FILES)
	signoff run $(TOP_ROUTED_CONFIG_133MHZ) -j $(THREADS) $(SIGNOFF_ARGS) --out $(TOP)/signoff_eco3_133mhz

# the route stage's checks must reject a partition's trunk at the layer's own width and a drop into its clock pin
# off the pin's middle
burgas_ddc-trunk-cases: THREADS := 4
burgas_ddc-trunk-cases: $(TOP)/route/burgas_ddc.odb flow/burgas_ddc/trunk_wires.tcl
	rm -rf $(TOP)/trunk_cases
	mkdir -p $(TOP)/trunk_cases
	CASE_IN=$(TOP)/route/burgas_ddc.odb CASE_OUT=$(TOP)/trunk_cases \
	$(PNR_CMD) tests/cases/trunk_widened_in_place.tcl > $(TOP)/trunk_cases/case.log 2>&1 \
		|| { grep "^case:" $(TOP)/trunk_cases/case.log; tail -3 $(TOP)/trunk_cases/case.log; exit 1; }
	grep "^case:" $(TOP)/trunk_cases/case.log
