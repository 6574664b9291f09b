# mode
# Sign-off sets SIGNOFF_MODE to func, iso or shift. The flow leaves it unset and gets mode flow,
# which times the func clocks with scan_en left free so that placement and repair also see the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func iso shift}} {
  error "nfc_top.sdc: unknown mode $mode"
}

# clocks
set core_period [expr {$mode eq "shift" ? 10000 : 1111}]
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the line-buffer macros have only a typical view, so they take the wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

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
    # scan shift, which also forces isolation, holds and the bank reset inactive
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# isolation asserted
if {$mode eq "iso"} {
  foreach register {u_pwr.iso u_pwr.hold u_pwr.link_iso u_pwr.link_hold} {
    set cells [get_cells $register*]
    if {![llength $cells]} {
      error "nfc_top.sdc: no register matches $register"
    }
    foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
      # In iso the sequencer's isolation and hold registers are asserted, so every bank output is clamped
      # to 0 and every bank input is held at 0. A register has Q, or QN only after the scan swap.
      set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
    }
  }
}

# loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# requests
set request_inputs [get_ports {req*_valid req*_addr req*_slot}]
set_input_delay {*}$core -max 450 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 500 [get_ports req*_ready]
set_output_delay {*}$core -min 0 [get_ports req*_ready]

# returns
set returns [get_ports {ret*_valid ret*_beat ret*_data ret*_mask}]
set_output_delay {*}$core -max 500 $returns
set_output_delay {*}$core -min 0 $returns

# miss and fill
set link_inputs [get_ports {miss*_ready fill*_valid fill*_id fill*_beat fill*_data}]
set link_outputs [get_ports {miss*_valid miss*_addr miss*_id fill*_credit}]
set_input_delay {*}$core -max 610 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 610 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# apb
set apb_inputs [get_ports {paddr psel penable pwrite pwdata}]
set apb_outputs [get_ports {prdata pready pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan
# Chains 0 to 3 shift on clk and chain 4 on pclk. Each scan port gets 30% of its clock's period
# each way. Outside shift, scan_en is 0 and only the scan outputs carry a timed path.
set core_scan [expr {0.3 * $core_period}]
set apb_scan [expr {0.3 * $apb_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max $core_scan $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max $apb_scan [get_ports {scan_in[4]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max $apb_scan [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[4]}]
if {$mode eq "flow"} {
  set_input_delay {*}$core -max $core_scan [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# power handshake and resets
# rt_sleep_req, rst_n and presetn are asynchronous and each enters a two-flop synchronizer
# (a reset synchronizer for the resets), and rt_sleep_ack is read asynchronously by the power manager.
# Each keeps a bound of one core period to its first stage, and its hold check is false because
# the synchronizer absorbs any arrival.
set asynchronous_inputs [get_ports {rst_n presetn rt_sleep_req}]
set_max_delay 1111 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
set_max_delay 1111 -ignore_clock_latency -to [get_ports rt_sleep_ack]
set_false_path -hold -to [get_ports rt_sleep_ack]

# apb crossing
# clk and pclk are asynchronous. The four-phase request and acknowledge pass two-flop synchronizers,
# and the data beside them is held while the request is high. Every crossing path is bounded to one
# core period so that no data bit lags its synchronized request, and its hold check is false.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
