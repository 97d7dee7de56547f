# timing of both routed levels by path class at one sample period, beside the long-life grade's 8.333 ns;
# for release 1.3, GRADE_BUILD=/var/cache/burgas/r13/release7/build
GRADE_BUILD ?= build
GRADE_PERIOD ?= 7.5
GRADE_BASE_PERIOD := 8.333
GRADE_OUT ?= build/reports/grade_table_$(GRADE_PERIOD)
GRADE_THREADS := 4

# each level's routed database with sign-off's parasitics; the top takes the partitions' timing views
GRADE_DB_ddc_channel = $(GRADE_BUILD)/ddc_channel/route/ddc_channel.odb
GRADE_DB_burgas_ddc = $(GRADE_BUILD)/burgas_ddc/eco/burgas_ddc.odb
GRADE_SPEFS_ddc_channel = $(GRADE_BUILD)/signoff/ddc_channel/parasitics
GRADE_SPEFS_burgas_ddc = $(GRADE_BUILD)/burgas_ddc/signoff/parasitics
GRADE_SDC_ddc_channel := constraints/ddc_channel.sdc constraints/ddc_channel_aging.sdc
GRADE_SDC_burgas_ddc := constraints/burgas_ddc.sdc
GRADE_VIEWS = $(GRADE_BUILD)/ddc_channel/views/ddc_channel
grade_spef = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).spef

# $(call grade_session,LEVEL,MODE,CORNER,SIDE,PERIOD)
grade_session = mkdir -p $(GRADE_OUT)/$(1)_$(2)_$(3)_$(4); \
	GRADE_LEVEL=$(1) GRADE_MODE=$(2) GRADE_CORNER=$(3) GRADE_SIDE=$(4) GRADE_PERIOD=$(5) GRADE_THREADS=$(GRADE_THREADS) \
	GRADE_DB=$(GRADE_DB_$(1)) GRADE_SPEF=$(GRADE_SPEFS_$(1))/$(call grade_spef,$(3)) GRADE_SDC="$(GRADE_SDC_$(1))" \
	GRADE_VIEWS=$(GRADE_VIEWS) GRADE_OUT=$(GRADE_OUT)/$(1)_$(2)_$(3)_$(4)/$(5) \
	$(CHECK_PNR_CMD) scripts/grade_table.tcl > $(GRADE_OUT)/$(1)_$(2)_$(3)_$(4)/$(5).log 2>&1 \
	|| { tail -3 $(GRADE_OUT)/$(1)_$(2)_$(3)_$(4)/$(5).log; exit 1; };

# The databases are not prerequisites, so that a missing one stops the script with its name rather than
# starting a layout stage.
.PHONY: reports-grade-table
reports-grade-table: scripts/grade_table.tcl scripts/grade_table.py
	rm -rf $(GRADE_OUT)
	$(foreach period,$(GRADE_PERIOD) $(GRADE_BASE_PERIOD), \
	$(call grade_session,ddc_channel,func,slow,setup,$(period)) \
	$(call grade_session,burgas_ddc,func,slow,setup,$(period)) \
	$(call grade_session,burgas_ddc,func,fast,hold,$(period)) \
	$(call grade_session,burgas_ddc,func_bol,fast,hold,$(period)))
	python3 scripts/grade_table.py $(GRADE_OUT) --period $(GRADE_PERIOD) --base $(GRADE_BASE_PERIOD)
