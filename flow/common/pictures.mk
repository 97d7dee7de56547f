# placement pictures of both levels with the cells coloured by unit; for release 1.3,
# UNITS_BUILD=/var/cache/burgas/r13/release7/build
UNITS_BUILD ?= build
UNITS_CHAN_DEF ?= $(UNITS_BUILD)/ddc_channel/route/ddc_channel.def
UNITS_TOP_DEF ?= $(UNITS_BUILD)/burgas_ddc/eco/burgas_ddc.def
UNITS_PARTITION_LEF ?= $(UNITS_BUILD)/ddc_channel/views/ddc_channel.lef
UNITS_OUT ?= build/pictures
PYTHON_EXE ?= python3

UNITS_PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
UNITS_CHAN_LEFS := $(UNITS_PLATFORM_LEF)/sg13g2_tech.lef $(UNITS_PLATFORM_LEF)/sg13g2_stdcell.lef
UNITS_TOP_LEFS = $(UNITS_CHAN_LEFS) $(foreach macro,$(TOP_MACROS),$(UNITS_PLATFORM_LEF)/$(macro).lef) $(UNITS_PARTITION_LEF)

# $(call unit_picture,LEVEL,DEF,LEFS,PIXELS ACROSS THE DIE)
unit_picture = test -f $(2) || { echo "unit picture: FAIL no DEF $(2)"; exit 1; }; \
	mkdir -p $(UNITS_OUT)/$(1); \
	UNITS_DEF=$(2) UNITS_LEFS="$(3)" UNITS_DUMP=$(UNITS_OUT)/$(1)/cells.txt \
	$(PICTURE_CMD) scripts/unit_picture.tcl > $(UNITS_OUT)/$(1)/dump.log 2>&1 \
	|| { tail -3 $(UNITS_OUT)/$(1)/dump.log; exit 1; }; \
	$(PYTHON_EXE) scripts/unit_picture.py $(UNITS_OUT)/$(1)/cells.txt --units scripts/unit_picture.units \
	--width $(4) --report $(UNITS_OUT)/$(1)/units.txt --png $(UNITS_OUT)/$(1)_units.png;

# The DEFs are not prerequisites, so that a missing one stops the target with its name rather than
# starting a layout stage.
.PHONY: pictures-units
pictures-units: scripts/unit_picture.tcl scripts/unit_picture.py scripts/unit_picture.units
	rm -f $(UNITS_OUT)/ddc_channel_units.png $(UNITS_OUT)/burgas_ddc_units.png
	$(call unit_picture,ddc_channel,$(UNITS_CHAN_DEF),$(UNITS_CHAN_LEFS),3000)
	$(call unit_picture,burgas_ddc,$(UNITS_TOP_DEF),$(UNITS_TOP_LEFS),5000)
