# hand-off views of both levels, from the final layouts
include tools/handoff.mk

HANDOFF := $(CURDIR)/build/handoff
HANDOFF_WORK := $(CURDIR)/build/handoff_work
HANDOFF_CHECK := $(CURDIR)/build/handoff_check
HANDOFF_MODES := func iso shift

# libraries of a level at one corner: $(1) level, $(2) view corner, $(3) kit corner
# The top links the bank's own view of that corner.
handoff_libs = $(call view_libs,$(3)) $(foreach macro,$($(1)_MACROS),$(ASAP7_LIB)/$(macro).lib) \
  $(if $(filter top,$(1)),$(BANK_VIEWS)/nfc_bank_$(2).lib)

HANDOFF_TOP_DIR ?= $(top_DIR)
HANDOFF_TOP_DB ?= $(top_RESULTS)/6_final.odb

HANDOFF_INPUTS := $(HANDOFF_TOP_DIR)/final.def $(HANDOFF_TOP_DIR)/final.gds $(bank_DIR)/final.def $(BANK_VIEW_FILES) $(top_SDC) $(bank_SDC) \
  upf/nfc_top.upf doc/bump_map.csv flow/handoff/top_views.tcl scripts/handoff.py

# The top's constraints give every input its driving cell, which the timing view would count into each
# arc, so the top's views are written from a copy without that line, as the bank's are with SDC_NO_DRIVERS.
TOP_NO_DRIVERS := $(HANDOFF_WORK)/nfc_top_no_drivers.sdc

# one corner of the top's views: $(1) view corner, $(2) kit corner, $(3) more variables
define top_view_session
$(call run_router_script,flow/handoff/top_views.tcl,$(HANDOFF_WORK)/top_$(1),TOP_DB=$(HANDOFF_TOP_DB) \
  TOP_SPEF=$(HANDOFF_TOP_DIR)/final.spef TOP_SDC=$(TOP_NO_DRIVERS) VIEW_CORNER=$(1) VIEW_LIB=$(HANDOFF_WORK)/nfc_top_$(1).lib \
  LIBS="$(call handoff_libs,top,$(1),$(2))" $(3))

endef

define mode_wrapper
$(PYTHON) scripts/handoff.py mode-sdc $(1) $(2) $(HANDOFF)/$($(1)_TOP)_$(2).sdc

endef

.PHONY: handoff handoff-check handoff-bad-input
handoff: $(HANDOFF)/manifest.csv

$(HANDOFF)/manifest.csv: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF)/nfc_top.gds
	cp $(bank_DIR)/final.gds $(HANDOFF)/nfc_bank.gds
	cp $(HANDOFF_TOP_DIR)/final.v $(HANDOFF)/nfc_top.v
	cp $(bank_DIR)/final.v $(HANDOFF)/nfc_bank.v
	cp $(HANDOFF_TOP_DIR)/final.spef $(HANDOFF)/nfc_top.spef
	cp $(bank_DIR)/final.spef $(HANDOFF)/nfc_bank.spef
	cp upf/nfc_top.upf $(HANDOFF)/nfc_top.upf
	cp doc/bump_map.csv $(HANDOFF)/bump_map.csv
	cp $(BANK_LEF) $(HANDOFF)/nfc_bank.lef

# the top's abstract and timing views, each corner in a session of its own
	grep -q '^set_driving_cell' $(top_SDC)
	sed '/^set_driving_cell/d' $(top_SDC) > $(TOP_NO_DRIVERS)
	! grep -q 'set_driving_cell' $(TOP_NO_DRIVERS)
	$(call top_view_session,slow,SS,VIEW_LEF=$(HANDOFF)/nfc_top.lef)
	$(call top_view_session,typical,TT)
	$(call top_view_session,fast,FF)

# every timing view says in its header that it rests on the SRAMs' typical views
	$(foreach corner,slow typical fast,$(PYTHON) scripts/handoff.py liberty-note top $(HANDOFF_WORK)/nfc_top_$(corner).lib $(HANDOFF)/nfc_top_$(corner).lib &&) true
	$(foreach corner,slow typical fast,$(PYTHON) scripts/handoff.py liberty-note bank $(BANK_VIEWS)/nfc_bank_$(corner).lib $(HANDOFF)/nfc_bank_$(corner).lib &&) true

# constraints as committed, and a wrapper for each mode
	cp $(top_SDC) $(HANDOFF)/nfc_top.sdc
	cp $(bank_SDC) $(HANDOFF)/nfc_bank.sdc
	$(foreach level,top bank,$(foreach mode,$(HANDOFF_MODES),$(call mode_wrapper,$(level),$(mode))))
	$(PYTHON) scripts/handoff.py manifest $(HANDOFF)

# load test: each view read back once in a fresh session, judged by check_handoff.py
# $(1) level, $(2) the level's LEF, $(3) folder
define pins_session
$(call run_router_script,flow/handoff/read_pins.tcl,$(3),LEVEL=$($(1)_TOP) NETLIST=$(HANDOFF)/$($(1)_TOP).v PINS=$(3)/pins.txt \
  LEFS="$(KIT_LEFS) $(foreach macro,$($(1)_MACROS),$(ASAP7_LEF)/$(macro).lef) $(if $(filter top,$(1)),$(HANDOFF)/nfc_bank.lef) $(2)" \
  LIBS="$(call view_libs,SS) $(foreach macro,$($(1)_MACROS),$(ASAP7_LIB)/$(macro).lib) $(if $(filter top,$(1)),$(HANDOFF)/nfc_bank_slow.lib) \
  $(foreach corner,slow typical fast,$(HANDOFF)/$($(1)_TOP)_$(corner).lib)" $(if $(filter top,$(1)),UPF=$(HANDOFF)/nfc_top.upf)); echo $$? > $(3)/exit_code

endef

# $(1) level, $(2) folder
handoff_read_args = LEVEL=$($(1)_TOP) NETLIST=$(HANDOFF)/$($(1)_TOP).v SPEF=$(HANDOFF)/$($(1)_TOP).spef \
  LIBS="$(call view_libs,SS) $(foreach macro,$($(1)_MACROS),$(ASAP7_LIB)/$(macro).lib) $(if $(filter top,$(1)),$(HANDOFF)/nfc_bank_slow.lib)"

define parasitics_session
$(call run_router_script,flow/handoff/read_parasitics.tcl,$(2),$(call handoff_read_args,$(1))); echo $$? > $(2)/exit_code

endef

# $(1) level, $(2) mode
define constraints_session
$(call run_router_script,flow/handoff/read_constraints.tcl,$(HANDOFF_CHECK)/constraints_$(1)_$(2),$(call handoff_read_args,$(1)) \
  SDC=$(HANDOFF)/$($(1)_TOP)_$(2).sdc); echo $$? > $(HANDOFF_CHECK)/constraints_$(1)_$(2)/exit_code

endef

handoff-check: $(HANDOFF)/manifest.csv
	rm -rf $(HANDOFF_CHECK)
	$(foreach level,top bank,$(call pins_session,$(level),$(HANDOFF)/$($(level)_TOP).lef,$(HANDOFF_CHECK)/pins_$(level)))
	$(foreach level,top bank,$(call parasitics_session,$(level),$(HANDOFF_CHECK)/parasitics_$(level)))
	$(foreach level,top bank,$(foreach mode,$(HANDOFF_MODES),$(call constraints_session,$(level),$(mode))))
	$(PYTHON) scripts/check_handoff.py --views $(HANDOFF) --sessions $(HANDOFF_CHECK) \
	  --allow-warnings "$(HANDOFF_ALLOWED_WARNINGS)" > $(HANDOFF_CHECK)/summary.txt; \
	  status=$$?; cat $(HANDOFF_CHECK)/summary.txt; exit $$status

# The load test must fail on a top abstract that lacks one return pin.
HANDOFF_BAD := $(HANDOFF_CHECK)_bad
HANDOFF_BAD_PIN := ret2_mask[17]

handoff-bad-input: $(HANDOFF)/manifest.csv
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(PYTHON) tests/cases/handoff/remove_pin.py $(HANDOFF)/nfc_top.lef '$(HANDOFF_BAD_PIN)' $(HANDOFF_BAD)/nfc_top.lef
	$(call pins_session,top,$(HANDOFF_BAD)/nfc_top.lef,$(HANDOFF_BAD)/pins_top)
	if $(PYTHON) scripts/check_handoff.py --views $(HANDOFF) --sessions $(HANDOFF_BAD) --top-lef $(HANDOFF_BAD)/nfc_top.lef \
	  --levels top --parts pins > $(HANDOFF_BAD)/summary.txt; then \
	  echo "the load test passed a top abstract without $(HANDOFF_BAD_PIN)"; exit 1; fi
	grep -F 'lacks $(HANDOFF_BAD_PIN)' $(HANDOFF_BAD)/summary.txt
