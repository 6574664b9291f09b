NUM_CORES := 8
BUILD := $(CURDIR)/build/flow
PYTHON ?= python3
STAMP = $(PYTHON) scripts/stamp.py

include tools/tools.mk
-include mk/model.mk
include tools/netsim.mk

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# levels
bank_TOP := nfc_bank
bank_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
bank_SDC ?= constraints/nfc_bank.sdc
bank_MACROS := fakeram7_64x256 fakeram_32x46 fakeregfile_64x64
# the read pairs, the beat data register, the data macro wrappers and the BIST comparators stay whole,
# so that each is placed in the pin channel of its own macros
bank_KEEP := nfc_read_pair nfc_beat_data nfc_bist_compare nfc_sram_64x256

top_TOP := nfc_top
top_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) $(sort $(wildcard rtl/top/*.sv))
top_SDC ?= constraints/nfc_top.sdc
top_MACROS := fakeram7_64x256

FLOW_HOOKS := flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/check_supply.tcl flow/common/place_repair.tcl \
  flow/common/clock_tree_prepare.tcl flow/common/clock_tree_finish.tcl
FLOW_SCRIPTS = flow/$(1)/config.mk $(filter-out %/groute_early.tcl,$(sort $(wildcard flow/$(1)/*.tcl))) $(FLOW_HOOKS)
TOOL_FILES := tools/tools.mk tools/synth.tcl $(sort $(wildcard tools/*.tcl tools/*.sh))

# $(1) level: each stage keeps a digest of its inputs and reruns only when that changes
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_ORFS := $$($(1)_DIR)/orfs
$(1)_RESULTS := $$($(1)_ORFS)/results/asap7/$$($(1)_TOP)/base
$(1)_NETLIST := $$($(1)_DIR)/synth/$$($(1)_TOP).v
$(1)_LAYOUT_ARGS = SYNTH_NETLIST_FILES=$$($(1)_NETLIST) SDC_FILE=$(CURDIR)/$$($(1)_SDC) DESIGN_HOME=$(CURDIR)/flow

$$($(1)_DIR)/synth.stamp: FORCE
	@$$(STAMP) $$@ effort=$$(SYNTH_EFFORT) $$(foreach module,$$($(1)_KEEP),keep=$$(module)) -- $$($(1)_RTL) $$($(1)_SDC) $$(TOOL_FILES)

$$($(1)_NETLIST): SYNTH_KEEP = $$($(1)_KEEP)
$$($(1)_NETLIST): $$($(1)_DIR)/synth.stamp
	$$(call run_synthesis,$$($(1)_TOP),$$($(1)_DIR)/synth,$(CURDIR)/$$($(1)_SDC),$$(addprefix $(CURDIR)/,$$($(1)_RTL)),$$(foreach m,$$($(1)_MACROS),$$(ASAP7_LIB)/$$(m).lib),$$($(1)_DIR)/synth/synth.log,$$(foreach m,$$($(1)_MACROS),$$(ASAP7_LEF)/$$(m).lef))
	$$(PYTHON) scripts/cell_report.py $$($(1)_DIR)/synth/cells.txt | tee $$($(1)_DIR)/synth/summary.txt

$$($(1)_DIR)/floorplan.stamp: $$($(1)_NETLIST) $$($(1)_LAYOUT_INPUTS) FORCE
	@$$(STAMP) $$@ -- $$($(1)_NETLIST) $$($(1)_SDC) $$(call FLOW_SCRIPTS,$(1)) $$($(1)_LAYOUT_INPUTS) $$(TOOL_FILES)

$$($(1)_DIR)/floorplan.def: $$($(1)_DIR)/floorplan.stamp
	rm -rf $$($(1)_ORFS)
	$$(call run_layout,flow/$(1)/config.mk,$$($(1)_ORFS),$$($(1)_LAYOUT_ARGS) do-yosys do-1_synth do-floorplan)
	$$(call run_layout,flow/$(1)/config.mk,$$($(1)_ORFS),$$($(1)_LAYOUT_ARGS) 2_floorplan.odb.def)
	cp $$($(1)_RESULTS)/2_floorplan.odb.def $$@

$$($(1)_DIR)/place.stamp: $$($(1)_DIR)/floorplan.def FORCE
	@$$(STAMP) $$@ -- $$($(1)_DIR)/floorplan.def $$(call FLOW_SCRIPTS,$(1)) $$($(1)_LAYOUT_INPUTS) $$(TOOL_FILES)

$$($(1)_DIR)/place.def: $$($(1)_DIR)/place.stamp
	$$(call run_layout,flow/$(1)/config.mk,$$($(1)_ORFS),$$($(1)_LAYOUT_ARGS) do-place)
	$$(call run_layout,flow/$(1)/config.mk,$$($(1)_ORFS),$$($(1)_LAYOUT_ARGS) 3_place.odb.def 3_place.odb.v)
	cp $$($(1)_RESULTS)/3_place.odb.v $$($(1)_DIR)/place.v
	cp $$($(1)_RESULTS)/3_place.odb.def $$@

$$($(1)_DIR)/groute.def: $$($(1)_DIR)/place.def flow/$(1)/groute_early.tcl
	$$(call run_router_script,flow/$(1)/groute_early.tcl,$$($(1)_DIR)/groute,RESULTS_DIR=$$($(1)_RESULTS) PLATFORM_DIR=$$(PLATFORM_DIR) SDC_FILE=$(CURDIR)/$$($(1)_SDC))
	cp $$($(1)_DIR)/groute/groute.def $$@
	$$(call run_viewer,$$(or $$(wildcard flow/$(1)/congestion_image.tcl),flow/common/congestion_image.tcl),$$($(1)_DIR)/groute,DEF_FILE=$$@ PLATFORM_DIR=$$(PLATFORM_DIR) LEFS="$$(KIT_LEFS) $$(foreach m,$$($(1)_MACROS),$$(ASAP7_LEF)/$$(m).lef) $$($(1)_VIEW_LEFS)")

$$($(1)_DIR)/cts.stamp: $$($(1)_DIR)/place.def FORCE
	@$$(STAMP) $$@ -- $$($(1)_DIR)/place.def $$(call FLOW_SCRIPTS,$(1)) $$($(1)_LAYOUT_INPUTS) $$(TOOL_FILES)

$$($(1)_DIR)/cts.def: $$($(1)_DIR)/cts.stamp
	$$(call run_layout,flow/$(1)/config.mk,$$($(1)_ORFS),$$($(1)_LAYOUT_ARGS) do-cts)
	$$(call run_layout,flow/$(1)/config.mk,$$($(1)_ORFS),$$($(1)_LAYOUT_ARGS) 4_cts.odb.def)
	cp $$($(1)_RESULTS)/4_cts.odb.def $$@

$$($(1)_DIR)/route.stamp: $$($(1)_DIR)/cts.def FORCE
	@$$(STAMP) $$@ -- $$($(1)_DIR)/cts.def $$(call FLOW_SCRIPTS,$(1)) $$($(1)_LAYOUT_INPUTS) $$(TOOL_FILES)

$$($(1)_DIR)/route.def: $$($(1)_DIR)/route.stamp
	$$(call run_layout,flow/$(1)/config.mk,$$($(1)_ORFS),$$($(1)_LAYOUT_ARGS) do-route)
	$$(call run_layout,flow/$(1)/config.mk,$$($(1)_ORFS),$$($(1)_LAYOUT_ARGS) 5_route.odb.def)
	cp $$($(1)_RESULTS)/5_route.odb.def $$@

$$($(1)_DIR)/final.stamp: $$($(1)_DIR)/route.def FORCE
	@$$(STAMP) $$@ -- $$($(1)_DIR)/route.def $$(call FLOW_SCRIPTS,$(1)) $$($(1)_LAYOUT_INPUTS) $$(TOOL_FILES) scripts/gds_prefix.py

# The via cells that each level's GDS writer generates have the same names at both levels, and the top's
# GDS merge joined the bank's and the top's shapes of each into one cell, which broke M4.W.3 and M5.AUX.3
# all over the top (top-signoff-04). A block's via cells therefore carry its name.
$$($(1)_DIR)/final.def: $$($(1)_DIR)/final.stamp
	$$(call run_layout,flow/$(1)/config.mk,$$($(1)_ORFS),$$($(1)_LAYOUT_ARGS) do-finish do-gds)
	for kind in gds v sdc spef; do cp $$($(1)_RESULTS)/6_final.$$$$kind $$($(1)_DIR)/final.$$$$kind || exit 1; done
	$$(if $$(filter bank,$(1)),$$(PYTHON) scripts/gds_prefix.py $$($(1)_DIR)/final.gds $$($(1)_TOP)_)
	cp $$($(1)_RESULTS)/6_final.def $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) groute-$(1) cts-$(1) route-$(1) final-$(1)
synth-$(1): $$($(1)_NETLIST)
floorplan-$(1): $$($(1)_DIR)/floorplan.def
place-$(1): $$($(1)_DIR)/place.def
groute-$(1): $$($(1)_DIR)/groute.def
cts-$(1): $$($(1)_DIR)/cts.def
route-$(1): $$($(1)_DIR)/route.def
final-$(1): $$($(1)_DIR)/final.def
endef

# bank die: its width follows the synthesized netlist, so that the floorplan starts at its utilization
bank_DIE := $(BUILD)/bank/die.mk
bank_LAYOUT_INPUTS := $(bank_DIE)

$(eval $(call level_rules,bank))

bank_setting = $(shell sed -n 's/^export $(1) = //p' $(bank_DIE))
bank_LAYOUT_ARGS += DIE_AREA="$(call bank_setting,DIE_AREA)" CORE_AREA="$(call bank_setting,CORE_AREA)"

# The bank's stripe height in um, a whole number of rows. At 60.48 um the die comes to 1.4:1, and the early
# global route overflowed less than at 64.8 um (bank-aspect-03).
BANK_STRIPE_HEIGHT ?= 60.48

$(bank_DIR)/die.stamp: $(bank_NETLIST) FORCE
	@$(STAMP) $@ stripe_height=$(BANK_STRIPE_HEIGHT) -- $(bank_NETLIST) flow/bank/die.tcl $(TOOL_FILES)

$(bank_DIE): $(bank_DIR)/die.stamp
	$(call run_router_script,flow/bank/die.tcl,$(bank_DIR)/die,NETLIST=$(bank_NETLIST) STRIPE_HEIGHT=$(BANK_STRIPE_HEIGHT) \
	  DIE=$@ LEFS="$(KIT_LEFS) $(foreach m,$(bank_MACROS),$(ASAP7_LEF)/$(m).lef)")

# bank abstract
# The views come from the routed bank, timed on its extracted wires, unless BANK_VIEW_STAGE=place asks for
# early ones from the placed bank (ideal clocks and placement estimates), with which the top can start.
# They follow the bank's database by content. Each corner is written in a session of its own.
# The drop analysis feeds each shape of a block's supply pin at one point, so with whole 268 um M6 straps
# as pins each strap's share of the bank's current entered the top's grid at its middle and ran along the
# 0.288 um strap. The abstract gives the same straps as pieces of 5 um at most.
BANK_VIEW_STAGE ?= final
BANK_VIEWS := $(bank_DIR)/views
BANK_LEF := $(BANK_VIEWS)/nfc_bank.lef
BANK_LIB := $(BANK_VIEWS)/nfc_bank_slow.lib
BANK_FAST_LIB := $(BANK_VIEWS)/nfc_bank_fast.lib
BANK_VIEW_FILES := $(BANK_LEF) $(foreach corner,slow typical fast,$(BANK_VIEWS)/nfc_bank_$(corner).lib)
BANK_VIEW_DB = $(bank_RESULTS)/$(if $(filter place,$(BANK_VIEW_STAGE)),3_place,6_final).odb
BANK_VIEW_INPUT = $(bank_DIR)/$(if $(filter place,$(BANK_VIEW_STAGE)),place,final).def
view_libs = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,$(firstword $(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_*.lib*)))))
bank_view_args = BANK_DB=$(BANK_VIEW_DB) BANK_SDC=$(CURDIR)/$(bank_SDC) SDC_NO_DRIVERS=1 \
  $(if $(filter place,$(BANK_VIEW_STAGE)),,BANK_SPEF=$(bank_DIR)/final.spef) \
  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$(1) VIEW_LIB=$(BANK_VIEWS)/nfc_bank_$(1).lib \
  LIBS="$(call view_libs,$(2)) $(foreach m,$(bank_MACROS),$(ASAP7_LIB)/$(m).lib)"

$(bank_DIR)/abstract.stamp: $(BANK_VIEW_INPUT) FORCE
	@$(STAMP) $@ stage=$(BANK_VIEW_STAGE) -- $(BANK_VIEW_INPUT) $(bank_SDC) flow/top/bank_abstract.tcl scripts/split_supply_pins.py $(TOOL_FILES)

$(BANK_VIEW_FILES) &: $(bank_DIR)/abstract.stamp
	rm -rf $(BANK_VIEWS)
	$(call run_router_script,flow/top/bank_abstract.tcl,$(BANK_VIEWS)/slow,$(call bank_view_args,slow,SS) VIEW_LEF=$(BANK_LEF))
	$(PYTHON) scripts/split_supply_pins.py $(BANK_LEF) --nets VDD_RT VSS --piece 5.0
	$(call run_router_script,flow/top/bank_abstract.tcl,$(BANK_VIEWS)/typical,$(call bank_view_args,typical,TT))
	$(call run_router_script,flow/top/bank_abstract.tcl,$(BANK_VIEWS)/fast,$(call bank_view_args,fast,FF))

.PHONY: abstract-bank
abstract-bank: $(BANK_VIEW_FILES)

# top floorplan
# The die, the channels and the bump map follow the bank's abstract, measured before the floorplan.
top_GEOMETRY := $(BUILD)/top/geometry.mk
top_BUMP_MAP := $(BUILD)/top/bump_map.csv
top_setting = $(shell sed -n 's/^export $(1) = //p' $(top_GEOMETRY))
top_POWER_SOURCES := $(BUILD)/top/power_sources.toml
top_LAYOUT_INPUTS := $(top_GEOMETRY) $(top_BUMP_MAP) $(top_POWER_SOURCES) $(BANK_LEF) $(BANK_LIB) $(BANK_FAST_LIB)
top_VIEW_LEFS := $(BANK_LEF)

$(top_GEOMETRY): $(BANK_LEF) flow/top/die.tcl
	$(call run_router_script,flow/top/die.tcl,$(BUILD)/top/geometry,TECH_LEF=$(firstword $(KIT_LEFS)) BANK_LEF=$(BANK_LEF) GEOMETRY=$@)

$(top_BUMP_MAP) $(top_POWER_SOURCES) &: $(top_GEOMETRY) scripts/bump_map.py
	$(PYTHON) scripts/bump_map.py --config $(top_GEOMETRY) --column-east $(call top_setting,TOP_BANK_WEST) \
	  --output $(top_BUMP_MAP) --sources $(top_POWER_SOURCES)

$(eval $(call level_rules,top))

# The bump map and its feed points are committed, since sign-off reads the points from its configuration
# and integration takes the map; this target writes them again from the die, and signoff-sources-check
# fails when the committed copies are stale.
.PHONY: signoff-sources signoff-sources-check
signoff-sources: $(top_BUMP_MAP)
	cp $(top_BUMP_MAP) doc/bump_map.csv
	cp $(top_POWER_SOURCES) signoff/nfc_top.sources.toml

signoff-sources-check: $(top_BUMP_MAP)
	cmp $(top_BUMP_MAP) doc/bump_map.csv
	cmp $(top_POWER_SOURCES) signoff/nfc_top.sources.toml

top_LAYOUT_ARGS += BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) BANK_FAST_LIB=$(BANK_FAST_LIB) BANK_GDS=$(bank_DIR)/final.gds \
  POWER_SOURCES=$(top_POWER_SOURCES) \
  DIE_AREA="$(call top_setting,DIE_AREA)" CORE_AREA="$(call top_setting,CORE_AREA)"

# the top sees each bank as its hardened block
$(top_NETLIST): SYNTH_RTL_ARGS = -blackbox nfc_bank

# TOP_COLUMN_WIDTH, in um, tries another column width than the floorplan's own, and the die is derived
# again when it changes
TOP_COLUMN_WIDTH ?=
$(top_GEOMETRY): export COLUMN_WIDTH = $(TOP_COLUMN_WIDTH)
$(top_GEOMETRY): $(BUILD)/top/geometry.stamp

$(BUILD)/top/geometry.stamp: FORCE
	@$(STAMP) $@ column=$(TOP_COLUMN_WIDTH)

# continuous integration: the bank through global placement, its logs held to the rules, then equivalence
.PHONY: ci-bank
ci-bank: place-bank
	$(call run_router_script,flow/common/check_placed.tcl,$(bank_DIR)/check,RESULTS_DIR=$(bank_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(SYNTH_STD_LIBS) $(foreach m,$(bank_MACROS),$(ASAP7_LIB)/$(m).lib)")
	$(PYTHON) scripts/check_flow_logs.py $(bank_ORFS)/logs/asap7/nfc_bank/base $(bank_DIR)/check/check_placed.log VDD_RT VSS
	$(call run_equivalence,nfc_bank,$(bank_DIR)/equivalence,$(addprefix $(CURDIR)/,$(bank_RTL)),$(bank_DIR)/place.v,$(foreach m,$(bank_MACROS),$(ASAP7_LIB)/$(m).lib),$(bank_DIR)/synth/stages)
	$(PYTHON) scripts/open_item.py equivalence-bank $(bank_DIR)/equivalence/exit_code

.PHONY: clean
clean:
	rm -rf $(BUILD)

include mk/crossing.mk

# checks of each landing
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6
# further options of the sign-off runs of 'make signoff', such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-model ci-function ci-floorplan ci-early ci-crossing
ci: ci-model ci-function ci-bank ci-floorplan ci-early ci-crossing

# a bounded proof in CI; an answer that does not come stands as the open item it is listed as
ci: EQUIVALENCE_BUDGET = 1200

ci-model:
	$(PYTHON) model/nfc_ref.py --self-test

ci-function: ci-function-bank ci-function-top

.PHONY: ci-function-bank ci-function-top
ci-function-bank:
	$(SIGNOFF) run signoff/nfc_bank.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_bank_function

ci-function-top:
	$(SIGNOFF) run signoff/nfc_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_top_function

ci-crossing: check-reset-views check-reset-views-bad-input

ci-floorplan: place-bank
	$(PYTHON) scripts/check_floorplan.py bank $(bank_DIR)/place.def flow/bank/config.mk --settings $(bank_DIE) --limits signoff/nfc_bank.limits.toml
	$(PYTHON) tests/cases/floorplan/run_bad_inputs.py bank $(bank_DIR)/place.def flow/bank/config.mk --settings $(bank_DIE) --limits signoff/nfc_bank.limits.toml

ci-early: place-bank synth-top
	$(SIGNOFF) run signoff/nfc_bank.toml --early $(bank_DIR)/place.def -j $(SIGNOFF_CORES) --out build/signoff/ci_bank_early
	$(SIGNOFF) run signoff/nfc_top.toml --early $(top_NETLIST) -j $(SIGNOFF_CORES) --out build/signoff/ci_top_early

# sign-off: both levels from the checkout to GDS, the command on the bank and then on the top, which
# reads the bank's report, and the project's own checks; one sign-off run at a time
.PHONY: signoff signoff-bank signoff-top own-checks
signoff: signoff-bank signoff-top own-checks

signoff-bank: final-bank
	$(SIGNOFF) run signoff/nfc_bank.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/nfc_bank

signoff-top: final-top | signoff-bank
	$(SIGNOFF) run signoff/nfc_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/nfc_top

own-checks: final-top | signoff-top
	$(MAKE) -k netsim check-flat-timing check-clock-tree check-utilization check-slvt signoff-sources-check probe-ir-pieces

# pictures for the documents, from the placed and the final layouts
.PHONY: pictures
pictures: doc/bank_place.png doc/top_place.png doc/bank_layout.png doc/top_layout.png doc/die_layout.png

# the whole die from its GDS, with the cells, the macros and the grid over them
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
doc/die_layout.png: $(top_DIR)/final.gds scripts/die_picture.py
	$(KLAYOUT_PYTHON) scripts/die_picture.py $< $@ 800

# viewer logs, one folder for each picture
PICTURE_WORK ?= $(CURDIR)/build/pictures
picture_dir = $(PICTURE_WORK)/$(basename $(notdir $@))

# the viewer's pictures go down to 64 colours, which keeps each under about 150 kB
REDUCE_PICTURE ?= convert -colors 64

doc/bank_layout.png: $(bank_DIR)/final.def flow/common/layout_image.tcl
	mkdir -p $(picture_dir)
	$(call run_viewer,flow/common/layout_image.tcl,$(picture_dir),DEF_FILE=$< WIDTH=1000 PNG=$(CURDIR)/$@ LEFS="$(KIT_LEFS) $(foreach m,$(bank_MACROS),$(ASAP7_LEF)/$(m).lef)")
	$(REDUCE_PICTURE) $@ PNG8:$@

doc/top_layout.png: $(top_DIR)/final.def flow/common/layout_image.tcl
	mkdir -p $(picture_dir)
	$(call run_viewer,flow/common/layout_image.tcl,$(picture_dir),DEF_FILE=$< WIDTH=1200 PNG=$(CURDIR)/$@ LEFS="$(KIT_LEFS) $(foreach m,$(top_MACROS),$(ASAP7_LEF)/$(m).lef) $(BANK_LEF)")
	$(REDUCE_PICTURE) $@ PNG8:$@

doc/bank_place.png: $(bank_DIR)/place.def flow/common/layout_image.tcl
	mkdir -p $(picture_dir)
	$(call run_viewer,flow/common/layout_image.tcl,$(picture_dir),DEF_FILE=$< WIDTH=1000 PNG=$(CURDIR)/$@ LEFS="$(KIT_LEFS) $(foreach m,$(bank_MACROS),$(ASAP7_LEF)/$(m).lef)")
	$(REDUCE_PICTURE) $@ PNG8:$@

doc/top_place.png: $(top_DIR)/place.def flow/common/layout_image.tcl
	mkdir -p $(picture_dir)
	$(call run_viewer,flow/common/layout_image.tcl,$(picture_dir),DEF_FILE=$< WIDTH=1200 PNG=$(CURDIR)/$@ LEFS="$(KIT_LEFS) $(foreach m,$(top_MACROS),$(ASAP7_LEF)/$(m).lef) $(BANK_LEF)")
	$(REDUCE_PICTURE) $@ PNG8:$@

# physical checks of the routed levels
include mk/checks.mk

# hand-off views and their load test
include mk/handoff.mk
