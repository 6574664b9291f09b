# work folder, threads and time limit of each session
PHYSICAL_CHECKS ?= build/physcheck
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1200

# inputs, by default the final results of both levels
BANK_FINAL_NETLIST ?= $(bank_RESULTS)/6_final.v
TOP_FINAL_NETLIST ?= $(top_RESULTS)/6_final.v
BANK_FINAL_SPEF ?= $(bank_RESULTS)/6_final.spef
TOP_FINAL_SPEF ?= $(top_RESULTS)/6_final.spef
BANK_FINAL_DB ?= $(bank_RESULTS)/6_final.odb
TOP_FINAL_DB ?= $(top_RESULTS)/6_final.odb
BANK_START_DB ?= $(bank_RESULTS)/2_floorplan.odb
TOP_START_DB ?= $(top_RESULTS)/2_floorplan.odb
FLAT_SDC ?= $(top_SDC)
FLAT_MODES ?= func iso shift
FLAT_CORNERS ?= SS FF
CLOCK_CORNERS ?= SS TT FF

# A layout before its clock tree can be timed with IDEAL_CLOCKS=1, which the checks report as a failure.
IDEAL_CLOCKS ?= 0

PHYSICAL_CHECK_TARGETS := check-flat-timing check-clock-tree check-utilization check-slvt check-physical-bad-inputs
.PHONY: $(PHYSICAL_CHECK_TARGETS)
$(PHYSICAL_CHECK_TARGETS): NUM_CORES = $(CHECK_THREADS)
$(PHYSICAL_CHECK_TARGETS): LAYOUT_TIMEOUT = $(CHECK_TIMEOUT)

corner_libs = $(call view_libs,$(1)) $(foreach macro,$(sort $(bank_MACROS) $(top_MACROS)),$(ASAP7_LIB)/$(macro).lib)
flat_inputs = TOP_NETLIST=$(abspath $(TOP_FINAL_NETLIST)) BANK_NETLIST=$(abspath $(BANK_FINAL_NETLIST)) \
  TOP_SPEF=$(abspath $(TOP_FINAL_SPEF)) BANK_SPEF=$(abspath $(BANK_FINAL_SPEF)) \
  SDC_FILE=$(abspath $(FLAT_SDC)) IDEAL_CLOCKS=$(IDEAL_CLOCKS)
check_folder = $(abspath $(PHYSICAL_CHECKS))
spef_args = --top-spef $(abspath $(TOP_FINAL_SPEF)) --bank-spef $(abspath $(BANK_FINAL_SPEF))

# one session on the flat design: $(1) script, $(2) folder, $(3) mode, $(4) corner
# The exit code is kept and read by the check, so that a failed session does not hide the others.
define flat_session
$(call run_router_script,$(1),$(2),$(flat_inputs) SIGNOFF_MODE=$(3) CORNER=$(4) LIBS="$(call corner_libs,$(4))"); echo $$? > $(2)/exit_code

endef

# the cells of one database: $(1) folder, $(2) database
define inventory_session
$(call run_router_script,flow/checks/cell_inventory.tcl,$(1),DB=$(abspath $(2))); echo $$? > $(1)/exit_code

endef

# flat timing, one session a mode and corner
check-flat-timing:
	rm -rf $(check_folder)/flat_timing
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,flow/checks/flat_timing.tcl,$(check_folder)/flat_timing/$(mode)_$(corner),$(mode),$(corner))))
	$(PYTHON) scripts/check_flat_timing.py $(check_folder)/flat_timing --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) $(spef_args)

# flat clock insertion delay and skew, one session a corner
check-clock-tree:
	rm -rf $(check_folder)/clock_tree
	$(foreach corner,$(CLOCK_CORNERS),$(call flat_session,flow/checks/clock_tree.tcl,$(check_folder)/clock_tree/$(corner),func,$(corner)))
	$(PYTHON) scripts/check_clock_tree.py $(check_folder)/clock_tree --corners $(CLOCK_CORNERS) $(spef_args)

# utilization at the start of placement and at the end
check-utilization:
	rm -rf $(check_folder)/utilization
	$(call inventory_session,$(check_folder)/utilization/bank_start,$(BANK_START_DB))
	$(call inventory_session,$(check_folder)/utilization/bank_final,$(BANK_FINAL_DB))
	$(call inventory_session,$(check_folder)/utilization/top_start,$(TOP_START_DB))
	$(call inventory_session,$(check_folder)/utilization/top_final,$(TOP_FINAL_DB))
	$(PYTHON) scripts/check_utilization.py $(check_folder)/utilization

# share of SLVT cells
check-slvt:
	rm -rf $(check_folder)/slvt
	$(call inventory_session,$(check_folder)/slvt/bank,$(BANK_FINAL_DB))
	$(call inventory_session,$(check_folder)/slvt/top,$(TOP_FINAL_DB))
	$(PYTHON) scripts/check_slvt.py $(check_folder)/slvt

# nets across the top column's channel cuts, by kind, in a placed or routed top
COLUMN_CUT_DEF ?= $(top_DIR)/place.def

.PHONY: report-column-cut
report-column-cut: NUM_CORES = $(CHECK_THREADS)
report-column-cut:
	rm -rf $(check_folder)/column_cut
	$(call run_router_script,flow/checks/column_cut.tcl,$(check_folder)/column_cut,DEF_FILE=$(abspath $(COLUMN_CUT_DEF)) \
	  REPORT=$(check_folder)/column_cut/column_cut.txt LEFS="$(KIT_LEFS) $(foreach m,$(top_MACROS),$(ASAP7_LEF)/$(m).lef) $(BANK_LEF)")
	grep '^cut' $(check_folder)/column_cut/column_cut.txt

# bad inputs, each of which its check must fail for the reason that the runner expects
# The runner calls the check targets again through make, so the command that reaches them is passed on.
bad_folder = $(check_folder)/bad_inputs
checks_make = $(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST)))

check-physical-bad-inputs:
	rm -rf $(bad_folder)
	$(PYTHON) tests/cases/physical/make_bad_inputs.py --top-spef $(abspath $(TOP_FINAL_SPEF)) \
	  --bank-spef $(abspath $(BANK_FINAL_SPEF)) --sdc $(abspath $(FLAT_SDC)) --output $(bad_folder)/inputs
	$(call run_router_script,tests/cases/physical/crowd_core.tcl,$(bad_folder)/inputs,DB=$(abspath $(BANK_START_DB)) OUT=$(bad_folder)/inputs/bank_crowded.odb)
	$(call run_router_script,tests/cases/physical/swap_slvt.tcl,$(bad_folder)/inputs,DB=$(abspath $(BANK_FINAL_DB)) OUT=$(bad_folder)/inputs/bank_slvt.odb)
	$(PYTHON) tests/cases/physical/run_bad_inputs.py --make "$(checks_make)" --folder $(bad_folder) $(spef_args) \
	  --top-start-db $(abspath $(TOP_START_DB))

# A probe of the top's static drop with the banks' current drawn in equal parts at every piece of
# their supply pins, in place of the one node of each whole pin that the drop analysis uses. It is
# a measurement for the design notes (the Static IR drop section of the specification), not sign-off.
IR_PROBE ?= build/probe/ir_pieces
.PHONY: probe-ir-pieces
probe-ir-pieces: final-top
	rm -rf $(IR_PROBE)
	$(PYTHON) scripts/ir_probe.py --config signoff/nfc_top.toml --nets VDD_RT VSS --out $(IR_PROBE)
	$(SIGNOFF) run $(IR_PROBE)/nfc_top.toml --only ir -j 2 --out build/signoff/top_ir_pieces
