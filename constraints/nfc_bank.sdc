# mode
# Sign-off sets SIGNOFF_MODE to func, iso or shift. The flow leaves it unset and gets mode flow,
# which times the func clock with scan_en left free so that placement and repair also see the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func iso shift}} {
  error "nfc_bank.sdc: unknown mode $mode"
}

# clock
set period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every macro of the bank has only a typical view, so it takes the wider derate
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# test controls
switch $mode {
  flow {
    # test_mode is static, and held at 0 because OpenSTA passes no edge through an ICG whose test enable is 1
    set_case_analysis 0 [get_ports test_mode]
  }
  func -
  iso {
    # functional modes, scan off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # scan shift, clock gates open
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# inputs held
if {$mode eq "iso"} {
  set held_inputs [get_ports {lane0_valid lane0_addr lane0_slot lane1_valid lane1_addr lane1_slot
    grant_valid grant_port served_ports fill_valid fill_id fill_beat fill_data}]
  # in iso the top holds every lane, grant, served and fill input at 0, as during power-up, drain and BIST
  set_case_analysis 0 $held_inputs
}

# loads and drivers
# The bank's timing views are written with SDC_NO_DRIVERS set, because the driving cell would
# otherwise be counted into every arc that the top reads from them.
set_load 10 [all_outputs]

# The top adds its own wire to each output pin's load, and the beat pins, driven over the bank's wire from
# the first pin channel, reached 357 ps against the 320 ps limit there (top-signoff-03). The bank drives
# its pins with a transition that leaves the top that room.
set_max_transition 150 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets
# The top's own delay outside each pin, in ps of the 1111 ps cycle, counted from the mean clock arrival
# at the registers; the bank keeps the rest less the 33 ps uncertainty.
#
# lane_ready is a flop that the top's lane arbitration reads in the same cycle in which it drives
# the lanes back into the bank's lane registers. Of the 1078 ps loop, the bank gets 200 ps from its
# flop to the pin and 300 ps from the lane pins to the lane registers, and the top gets 578 ps for
# the clamp, the arbitration and lane multiplexers, the holds and the column wires both ways.
#   lane_ready out    578 + 300 = 878
#   lanes in          200 + 578 = 778
#
# The top's allocator registers the grant from port_ready after the clamp and about 150 um of wire.
#   port_ready out    750
#
# Beats pass the clamp, the multicast crossbar and up to 250 um of column wire into the return register.
#   beats out         700
#
# Grants, served ports, the BIST start and the bank reset leave top flops through a hold gate,
# whose other input comes from the sequencer's hold register over a tree of about 2,400 gates.
#   control in        550
#
# idle, error and the BIST results go to the sequencer and status registers.
#   status out        600
#
# Miss and fill pass only the east strip's clamp or hold gate, 70 ps, on top of the 610 ps outside the die,
# and fill_credit also the initial-credit filter, 90 ps. The top counts its 610 ps from the clock at its
# port registers, which the tree reaches later than the bank's registers, so the bank's margin on these
# inputs does not carry over to the top; they take 40 ps more. At 680 ps a top missed setup by 13.2 ps on
# a fill input (top-grid-03); at 720 ps the same grid met it (top-grid-04), both in peak-window-01.
#   miss, fill in     720
#   miss out          680
#   fill_credit out   700
#
# Scan ports take 30% of the period each way, as at the top.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# lanes
set_output_delay {*}$core -max 878 [get_ports lane_ready]
set_output_delay {*}$core -min 0 [get_ports lane_ready]
set lanes [get_ports {lane0_valid lane0_addr lane0_slot lane1_valid lane1_addr lane1_slot}]
set_input_delay {*}$core -max 778 $lanes
set_input_delay {*}$core -min 0 $lanes

# returns
set_output_delay {*}$core -max 750 [get_ports port_ready]
set_output_delay {*}$core -min 0 [get_ports port_ready]
set beats [get_ports {beat_valid beat_index beat_data beat_mask}]
set_output_delay {*}$core -max 700 $beats
set_output_delay {*}$core -min 0 $beats

# control and status
set controls [get_ports {rst_n grant_valid grant_port served_ports bist_start}]
set_input_delay {*}$core -max 550 $controls
set_input_delay {*}$core -min 0 $controls
set status [get_ports {idle error bist_done bist_fail}]
set_output_delay {*}$core -max 600 $status
set_output_delay {*}$core -min 0 $status

# miss and fill
set link_inputs [get_ports {miss_ready fill_valid fill_id fill_beat fill_data}]
set_input_delay {*}$core -max 720 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set misses [get_ports {miss_valid miss_addr miss_id}]
set_output_delay {*}$core -max 680 $misses
set_output_delay {*}$core -min 0 $misses
set_output_delay {*}$core -max 700 [get_ports fill_credit]
set_output_delay {*}$core -min 0 [get_ports fill_credit]

# scan
set scan_budget [expr {0.3 * $period}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
if {$mode eq "flow"} {
  set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}
