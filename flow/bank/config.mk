export DESIGN_NAME = nfc_bank
export DESIGN_NICKNAME = nfc_bank
export PLATFORM = asap7

# libraries: slow corner, three thresholds, the bank's macros
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# timing: the slow corner for setup, the fast one for hold, the macros' typical views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
# Input paths from grant_port missed by 6 to 12 ps at sign-off after repair aimed at zero (bank-signoff-03),
# so repair aims above it.
export SETUP_SLACK_MARGIN = 20

# floorplan: one stripe of the die
# DIE_AREA and CORE_AREA come from the make command line, derived from the synthesized netlist by die.tcl.
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/bank/macros.tcl
export MACRO_PLACE_HALO = 1.0 0.5
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export IO_CONSTRAINTS = $(DESIGN_HOME)/bank/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/common/scan_swap.tcl
export PDN_TCL = $(DESIGN_HOME)/bank/pdn.tcl
export POST_PDN_TCL = $(DESIGN_HOME)/bank/pdn_post.tcl
export PWR_NETS_VOLTAGES = VDD_RT 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_HOME)/bank/routing_room.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_HOME)/common/place_repair.tcl

# clock tree from the west-edge pin
export LEVEL_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(DESIGN_HOME)/common/clock_tree_prepare.tcl
export CTS_ARGS = -max_skew 30 -max_slew 70 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_HOME)/common/clock_tree_finish.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS = 1
