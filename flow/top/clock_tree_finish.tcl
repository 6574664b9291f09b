# bank clock skew
# The fill inputs reach the banks 45 ps after the east strip's hold gates, on top of the 610 ps outside
# the die, which the top counts from its registers' mean arrival with the late derate, while each bank
# captures through its view from its clock pin with the early derate. With the tree balanced through the
# views' insertion delay, those inputs missed by 32 to 39 ps at sign-off, and the paths out of the banks
# had 19 ps and more (v20 layout of top-route-04). Each bank's clock pin is therefore delayed by buffers
# after its clock gate where its worst input has less than some slack in hand, as far as its outputs
# allow, and the repair that follows takes the rest from the crossbar's side of those outputs.
set skew_cell BUFx4_ASAP7_75t_L
set input_target 25.0
set output_floor -15.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nfc_bank"} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 4} {
  utl::error FLW 9230 "expected 4 banks, found [llength $banks]"
}

# worst setup slack into a bank's functional inputs and out of its outputs; scan and test pins are timed
# in shift by sign-off
proc bank_slacks {bank} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $bank/*] {
    set name [get_property $pin lib_pin_name]
    if {[string match scan* $name] || $name in {clk test_mode}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $slack
    } else {
      lappend outputs $slack
    }
  }
  list [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::min {*}$outputs]
}

# the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delayed {}
foreach bank $banks {
  lassign [bank_slacks $bank] input output
  utl::info FLW 9231 [format "%s: clock pin %.1f ps, inputs %.1f ps, outputs %.1f ps" \
    $bank [get_property [get_pins $bank/clk] arrival_max_rise] $input $output]
  if {$input < $input_target && $output > $output_floor} {
    lappend delayed $bank
  }
}

# One buffer a bank, about 20 ps: two on banks 1 and 2 met setup at sign-off but took the flat insertion
# delay to 598 ps and the skew to 109 ps (v24 layout of top-route-05).
foreach bank $delayed {
  set pin [get_pins $bank/clk]
  lassign [[[$block findInst $bank] findITerm clk] getAvgXY] found x y
  set name clock_skew_[string map {u_ {}} $bank]
  insert_buffer -buffer_cell $skew_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / double($dbu) - 3.0}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name
}
utl::info FLW 9233 "clock skew buffers on [expr {[llength $delayed] ? $delayed : "no bank"}]"

source [file join [file dirname [info script]] .. common clock_tree_finish.tcl]

estimate_parasitics -placement
report_clock_skew
