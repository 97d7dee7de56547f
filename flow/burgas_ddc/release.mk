# The top's RTL as released. Release 2.2 is an ECO on release 2.1: the patches in eco/eco3 apply to copies of the
# files that they change, and every other file is read in place. Release 2.1's layout is still built from the
# frozen files, and the ECO stage adds the change to its routed database.
TOP_FROZEN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/burgas_ddc.json'))['files']))")
TOP_BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/burgas_ddc.json'))['bench']['files']))")
ECO3_SRC := build/burgas_ddc/eco3_src
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_PATCHED := $(sort $(shell sed -n 's|^+++ b/||p' $(ECO3_PATCHES)))
eco3_source = $(foreach file,$(1),$(if $(filter $(file),$(ECO3_PATCHED)),$(ECO3_SRC)/$(file),$(file)))
ECO3_DESIGNS := $(ECO3_SRC)/burgas_ddc.json $(ECO3_SRC)/burgas_ddc_133mhz.json

TOP_RELEASE_RTL := $(call eco3_source,$(TOP_FROZEN_RTL))
TOP_RULES_BENCH := $(call eco3_source,tb/burgas_ddc_rules_tb.sv)
# the generated files that the released sources need
TOP_RELEASE_FILES := $(addprefix $(ECO3_SRC)/,$(ECO3_PATCHED)) $(ECO3_DESIGNS)

$(TOP_RELEASE_FILES) &: $(ECO3_PATCHES) $(ECO3_PATCHED) designs/burgas_ddc.json designs/burgas_ddc_133mhz.json \
		scripts/patched_design.py
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp --parents $(ECO3_PATCHED) $(ECO3_SRC)
	$(foreach patch,$(ECO3_PATCHES),patch -s -p1 -d $(ECO3_SRC) < $(patch);)
	$(foreach design,burgas_ddc burgas_ddc_133mhz,\
		python3 scripts/patched_design.py designs/$(design).json $(ECO3_SRC) $(ECO3_PATCHED) > $(ECO3_SRC)/$(design).json;)
