# the banks' clock lead over their read pin flops and its cost at the banks' inputs, on the routed top;
# for release 1.3, LEAD_BUILD=/var/cache/burgas/r13/release7/build
LEAD_BUILD ?= build
LEAD_PERIOD ?= 7.5
LEAD_DB ?= $(LEAD_BUILD)/burgas_ddc/eco/burgas_ddc.odb
LEAD_SPEF_DIR ?= $(LEAD_BUILD)/burgas_ddc/signoff/parasitics
LEAD_SPEF_SLOW ?= $(LEAD_SPEF_DIR)/slow_1p08V_125C.spef
LEAD_SPEF_FAST ?= $(LEAD_SPEF_DIR)/fast_1p32V_m40C.spef
LEAD_VIEWS ?= $(LEAD_BUILD)/ddc_channel/views
LEAD_SDC := constraints/burgas_ddc.sdc
LEAD_OUT ?= build/reports/bank_lead_$(LEAD_PERIOD)
LEAD_THREADS := 2

# $(call lead_session,CORNER,SPEF)
lead_session = LEAD_CORNER=$(1) LEAD_SPEF=$(2) LEAD_DB=$(LEAD_DB) LEAD_VIEWS=$(LEAD_VIEWS) LEAD_SDC=$(LEAD_SDC) \
	SMP_PERIOD_NS=$(LEAD_PERIOD) LEAD_THREADS=$(LEAD_THREADS) LEAD_FIGURES=$(LEAD_OUT)/hold.txt LEAD_REPORT=$(LEAD_OUT).txt \
	$(CHECK_PNR_CMD) scripts/bank_lead.tcl > $(LEAD_OUT)/$(1).log 2>&1 || { tail -3 $(LEAD_OUT)/$(1).log; exit 1; }

# The databases are not prerequisites, so that a missing one stops the script with its name rather than
# starting a layout stage.
.PHONY: reports-bank-lead
reports-bank-lead: scripts/bank_lead.tcl
	rm -rf $(LEAD_OUT) $(LEAD_OUT).txt
	mkdir -p $(LEAD_OUT)
	$(call lead_session,fast,$(LEAD_SPEF_FAST))
	$(call lead_session,slow,$(LEAD_SPEF_SLOW))
	tail -1 $(LEAD_OUT).txt
