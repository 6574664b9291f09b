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

# long gated leaves
# The tree builder gave one row clock gate of the crossbar a single BUFx8 for all 36 of its registers,
# spread over 41 um, where the other gates drive BUFx4 leaves of five to seven: at typical their clock
# pins saw 67 ps of slew against sign-off's 60 (top-signoff-08), the next worst leaf 56 ps. A leaf with
# more registers than the builder's own largest clusters of the free tree (30) is cut in halves along its
# longer side until each part is within that size. Each part gets a copy of the leaf's buffer at its
# centre, fed from the buffer's own input, so that its registers keep the depth of the tree: a BUFx4
# under the leaf buffer instead made those rows the latest sinks of the die, 102.4 ps of flat skew at SS
# against 100 (check-clock-tree on commit 97d2c4f).
set leaf_limit 30
proc leaf_halves {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [leaf_halves [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [leaf_halves [lrange $sorted $half end] $limit]
}
proc part_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}
set long_leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if {[llength $sinks] > $leaf_limit} {
    lappend long_leaves [list $net [$driver getInst] $sinks]
  }
}
set copies 0
foreach leaf $long_leaves {
  lassign $leaf net buffer sinks
  set master [$buffer getMaster]
  set feed [[$buffer findITerm A] getNet]
  set parts [leaf_halves $sinks $leaf_limit]
  # the leaf's own buffer keeps the first part and moves to its centre
  lassign [part_centre [lindex $parts 0]] x y
  $buffer setLocation $x $y
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    # a cell and a net never share a name, which the netlist could not hold
    set copy [odb::dbInst_create $block $master [$buffer getName]_part$index]
    set part_net [odb::dbNet_create $block [$net getName]_part$index]
    $part_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $part_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $part_net
    }
    lassign [part_centre $part] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
  utl::info FLW 9235 "[$net getName]: [llength $sinks] registers cut into [llength $parts] leaves"
}
utl::info FLW 9236 "$copies leaf buffer copies added beside [llength $long_leaves] long leaves"

source [file join [file dirname [info script]] .. common clock_tree_finish.tcl]

# clamp strip registers
# Each bank's isolation and hold registers are fenced beside the tree's leaf buffers at its west edge, so
# the leaf buffer that the common step adds inside their fence only made them the latest registers of the
# die (592.5 ps flat at SS against 595, top-route-06). They go back on the leaf net that feeds it.
set bypassed 0
foreach register [get_cells -quiet {u_pwr.iso* u_pwr.hold*}] {
  set clock_pin [get_pins [get_full_name $register]/CLK]
  set leaf [get_nets -of_objects $clock_pin]
  set buffer [[[$block findNet [get_full_name $leaf]] getFirstOutput] getInst]
  if {[$buffer getGroup] eq "NULL"} {
    continue
  }
  set feed [[$buffer findITerm A] getNet]
  disconnect_pin $leaf $clock_pin
  connect_pin [get_nets [$feed getName]] $clock_pin
  incr bypassed
  if {[llength [[$block findNet [get_full_name $leaf]] getITerms]] == 1} {
    delete_instance [get_cells [$buffer getName]]
    delete_net $leaf
  }
}
utl::info FLW 9234 "$bypassed isolation and hold registers moved back onto their leaf nets"
estimate_parasitics -placement
report_clock_skew
