# release 1.1: the patches in eco/ on a copy of the frozen sources, that copy's synthesis, and the
# layout ECO on the released top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ROOT := build/eco
ECO_SRC := $(ECO_ROOT)/src
ECO_DESIGN := $(ECO_ROOT)/design.json
ECO_COPIED := rtl tb model tests design.json

$(ECO_ROOT)/src.stamp: FORCE
	@mkdir -p $(ECO_ROOT)
	@$(STAMP) $@ -- $(ECO_PATCHES) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f | sort)

$(ECO_DESIGN): $(ECO_ROOT)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

eco_TOP := nfc_top
eco_DIR := $(BUILD)/eco
eco_NETLIST := $(eco_DIR)/synth/nfc_top.v
eco_RTL = $(addprefix $(ECO_SRC)/,$(top_RTL))

$(eco_DIR)/synth.stamp: $(ECO_DESIGN) FORCE
	@mkdir -p $(eco_DIR)
	@$(STAMP) $@ effort=$(SYNTH_EFFORT) -- $(eco_RTL) $(top_SDC) $(TOOL_FILES)

$(eco_NETLIST): $(eco_DIR)/synth.stamp
	$(call run_synthesis,$(eco_TOP),$(eco_DIR)/synth,$(CURDIR)/$(top_SDC),$(addprefix $(CURDIR)/,$(eco_RTL)),$(foreach m,$(top_MACROS),$(ASAP7_LIB)/$(m).lib),$(eco_DIR)/synth/synth.log,$(foreach m,$(top_MACROS),$(ASAP7_LEF)/$(m).lef))

.PHONY: eco-sources synth-eco
eco-sources: $(ECO_DESIGN)
synth-eco: $(eco_NETLIST)
