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

# layout ECO on the released top: the cones of the new and changed registers, taken from the patched
# synthesis, go into the top's routed database, and only the touched nets are routed again
ECO_CORES ?= 4
eco_CONES := $(eco_DIR)/cones/change.tcl
eco_LAYOUT := $(eco_DIR)/layout
eco_ORFS := $(eco_DIR)/orfs
eco_RESULTS := $(eco_ORFS)/results/asap7/$(eco_TOP)/base
eco_LIBS = $(SYNTH_STD_LIBS) $(foreach m,$(top_MACROS),$(ASAP7_LIB)/$(m).lib) $(BANK_LIB)

$(eco_CONES): $(top_NETLIST) $(eco_NETLIST) scripts/eco_cones.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_cones.py $(top_NETLIST) $(eco_NETLIST) --liberty $(SYNTH_STD_LIBS) \
	  --work $(dir $@)miter --output $@ | tee $(dir $@)cones.txt

$(eco_DIR)/final.def: private NUM_CORES = $(ECO_CORES)
$(eco_DIR)/final.def: $(eco_CONES) flow/eco/top_eco.tcl $(top_DIR)/final.def
	rm -rf $(eco_LAYOUT)
	$(call run_router_script,flow/eco/top_eco.tcl,$(eco_LAYOUT),LIBS="$(eco_LIBS)" START_DB=$(top_RESULTS)/6_final.odb \
	  SDC_FILE=$(top_DIR)/final.sdc PLATFORM_DIR=$(PLATFORM_DIR) CHANGE=$(eco_CONES))
	sed -n '/^registers added/,$$p' $(eco_LAYOUT)/top_eco.log | tee $(eco_DIR)/summary.txt
	for kind in v spef; do cp $(eco_LAYOUT)/final.$$kind $(eco_DIR)/final.$$kind || exit 1; done
	cp $(eco_LAYOUT)/final.def $@

# the GDS is merged with the bank's and the kit's as the top's is, by the flow's own merge step
$(eco_DIR)/final.gds: $(eco_DIR)/final.def $(bank_DIR)/final.gds
	rm -rf $(eco_ORFS)
	mkdir -p $(eco_RESULTS) $(eco_ORFS)/logs/asap7/$(eco_TOP)/base
	cp $< $(eco_RESULTS)/6_final.def
	$(call run_layout,flow/top/config.mk,$(eco_ORFS),$(top_LAYOUT_ARGS) do-gds)
	cp $(eco_RESULTS)/6_final.gds $@

.PHONY: eco-top
eco-top: $(eco_DIR)/final.def $(eco_DIR)/final.gds
