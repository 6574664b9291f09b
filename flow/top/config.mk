export DESIGN_NAME = nfc_top
export DESIGN_NICKNAME = nfc_top
export PLATFORM = asap7

# libraries: slow corner, three thresholds, the line-buffer macros and the bank's views
ifeq ($(BANK_LEF),)
  $(error BANK_LEF must name the bank's abstract)
endif
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BANK_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(BANK_LIB)
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*

# timing: the slow corner for setup, the fast one for hold, the macros' typical views and the bank's own
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(BANK_FAST_LIB)
export HOLD_SLACK_MARGIN = 10
# The crossbar's paths from the beat pins came out 45 ps worse in flat timing on the flow's extraction
# than through the bank's views (top-signoff-03, check-flat-timing), and the paths out of the banks lose
# 35 to 50 ps from the tree to the routed wires (top-route-04), so repair aims well above zero.
export SETUP_SLACK_MARGIN = 40

# floorplan
# DIE_AREA and CORE_AREA come from the make command line, measured from the bank's abstract by die.tcl.
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/top/macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.97
export IO_CONSTRAINTS = $(DESIGN_HOME)/top/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/common/scan_swap.tcl

# power grid
export PDN_TCL = $(DESIGN_HOME)/top/pdn.tcl
export POST_PDN_TCL = $(DESIGN_HOME)/top/pdn_post.tcl
export PWR_NETS_VOLTAGES = VDD 0.63 VDD_RT 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# placement
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/top/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_HOME)/common/place_repair.tcl

# repair aims under the slew and capacitance limits, because the column's long nets came out of routing
# up to twice the slew limit that placement estimates had met (top-signoff-02)
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# clock tree from the southwest corner
# The banks' views carry their own insertion delay, against which the tree is balanced, and each bank's
# clock pin is then delayed as far as its fill inputs need.
# Clusters of 30 registers at most: with the builder's own limit of 64, 55 of the 64 line-buffer row gates
# drove all 36 of their registers through one leaf, which broke the clock slew limit, and cutting those
# leaves after the tree loaded each ICGx1 with two distant buffers and clocked the rows up to 48 ps after
# the rest of the top (591.6 ps flat at SS, 132.0 ps of skew).
# A BUFx16f root and no BUFx4: with BUFx4 at the root and in the trunk, the banks' clock gates were
# reached 248 ps after the clk port at SS, and the top's registers, balanced to that and the banks' own
# tree, came to 633 ps flat with the derates.
export LEVEL_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(DESIGN_HOME)/common/clock_tree_prepare.tcl
export CTS_ARGS = -max_skew 30 -max_slew 70 -sink_clustering_size 30 -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_HOME)/top/clock_tree_finish.tcl

# routing
export CHANNEL_NET_RULES = $(DESIGN_HOME)/top/channel_rules.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_HOME)/top/layer_rc.tcl
