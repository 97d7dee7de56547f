# burgas_ddc: synthesis with the partition as a black box, then the layout stages through placement

TOP_BUILD := build/burgas_ddc
TOP_THREADS := 4
TOP_PARTITION_LEF ?= build/ddc_channel/views/ddc_channel.lef
TOP_PARTITION_LIB ?= build/ddc_channel/views/ddc_channel_slow.lib
TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/burgas_ddc.json"))["files"]))')
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

TOP_SYNTH_ENV := SYNTH_TOP=burgas_ddc SYNTH_OUT=$(TOP_BUILD)/synth SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_LIBS="$(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(TOP_MACROS),$(TOP_PLATFORM)/lib/$(m)_slow_1p08V_125C.lib) $(TOP_PARTITION_LIB)" \
	SYNTH_TECH_LEF=$(TOP_PLATFORM)/lef/sg13g2_tech.lef \
	SYNTH_LEFS="$(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(TOP_MACROS),$(TOP_PLATFORM)/lef/$(m).lef) $(TOP_PARTITION_LEF)" \
	SYNTH_BLACKBOX=ddc_channel SYNTH_FILES="$(TOP_FILES)" SYNTH_SDC=constraints/burgas_ddc.sdc

TOP_PNR_ENV := BUILD_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) NETLIST=$(TOP_BUILD)/synth/burgas_ddc.v \
	PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIB=$(TOP_PARTITION_LIB)

$(TOP_BUILD)/synth/burgas_ddc.v: $(TOP_FILES) constraints/burgas_ddc.sdc tools/synth.tcl $(TOP_PARTITION_LIB)
	mkdir -p $(TOP_BUILD)/synth
	$(TOP_SYNTH_ENV) $(SYNTH_CMD) > $(TOP_BUILD)/synth/synth.log 2>&1

TOP_COMMON := flow/burgas_ddc/settings.tcl constraints/burgas_ddc.sdc $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB)

$(TOP_BUILD)/1_floorplan.odb: flow/burgas_ddc/floorplan.tcl $(TOP_BUILD)/synth/burgas_ddc.v $(TOP_COMMON)
	$(TOP_PNR_ENV) $(PNR_CMD) $< > $(TOP_BUILD)/floorplan.log 2>&1
$(TOP_BUILD)/2_macros.odb: flow/burgas_ddc/macros.tcl $(TOP_BUILD)/1_floorplan.odb $(TOP_COMMON)
	$(TOP_PNR_ENV) $(PNR_CMD) $< > $(TOP_BUILD)/macros.log 2>&1
$(TOP_BUILD)/3_scan.odb: flow/burgas_ddc/scan.tcl $(TOP_BUILD)/2_macros.odb $(TOP_COMMON)
	$(TOP_PNR_ENV) $(PNR_CMD) $< > $(TOP_BUILD)/scan.log 2>&1
$(TOP_BUILD)/4_pdn.odb: flow/burgas_ddc/pdn.tcl $(TOP_BUILD)/3_scan.odb $(TOP_COMMON)
	$(TOP_PNR_ENV) $(PNR_CMD) $< > $(TOP_BUILD)/pdn.log 2>&1
$(TOP_BUILD)/5_pins.odb: flow/burgas_ddc/pins.tcl $(TOP_BUILD)/4_pdn.odb $(TOP_COMMON)
	$(TOP_PNR_ENV) $(PNR_CMD) $< > $(TOP_BUILD)/pins.log 2>&1
$(TOP_BUILD)/6_place.odb: flow/burgas_ddc/place.tcl flow/burgas_ddc/stitch.tcl $(TOP_BUILD)/5_pins.odb $(TOP_COMMON)
	$(TOP_PNR_ENV) $(PNR_CMD) $< > $(TOP_BUILD)/place.log 2>&1

$(TOP_BUILD)/6_place.png: flow/burgas_ddc/picture.tcl $(TOP_BUILD)/6_place.odb
	PICTURE_DEF=$(TOP_BUILD)/6_place.def PICTURE_PNG=$@ $(TOP_PNR_ENV) QT_QPA_PLATFORM=offscreen \
		$(PICTURE_CMD) $< > $(TOP_BUILD)/picture.log 2>&1

.PHONY: burgas_ddc-synth burgas_ddc-place burgas_ddc-picture
burgas_ddc-synth: $(TOP_BUILD)/synth/burgas_ddc.v
burgas_ddc-place: $(TOP_BUILD)/6_place.odb
burgas_ddc-picture: $(TOP_BUILD)/6_place.png
