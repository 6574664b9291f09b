set block [ord::get_db_block]

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 9240 "no net on port $name"
  }
  return [$port getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a flop, through clock gates and buffers
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set net [[expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [input_of $inst]}] getNet]
  }
  utl::error FLW 9241 "no clock port found behind [$flop getName]"
}

# scan input net, behind its port buffer if there is one
proc scan_input {index} {
  set net [port_net scan_in\[$index\]]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[driver_of_inst [$iterm getInst]] getNet]
    }
  }
  return $net
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# threads the flops in order from net and returns the last flop's output net
proc thread {net flops} {
  set block [ord::get_db_block]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  return $net
}

# a chain must not end on the first stage of a synchronizer
proc away_from_synchronizers {order} {
  while {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  return $order
}

# top flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch [clock_port $inst] {
    clk { lappend core_flops $entry }
    pclk { lappend apb_flops $entry }
    default { utl::error FLW 9242 "[$inst getName] is clocked from neither clk nor pclk" }
  }
}
if {[llength $core_flops] < 8 || [llength $apb_flops] < 2} {
  utl::error FLW 9243 "[llength $core_flops] clk and [llength $apb_flops] pclk scan flops"
}

# flops beyond the banks' west edge
# The east strip is reached only through the narrow channels between banks, where no cell can stand,
# so its flops are threaded as one run at the end of chain 3 rather than one by one among the column's,
# which had left dozens of long scan wires over the slew limit (top-signoff-02).
set bank_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "nfc_bank" ? [[$inst getBBox] xMin] : inf}
}]]
set far_flops {}
set column_flops {}
foreach entry $core_flops {
  if {[lindex $entry 1] > $bank_west} {
    lappend far_flops $entry
  } else {
    lappend column_flops $entry
  }
}
set core_flops $column_flops
utl::info FLW 9248 "[llength $far_flops] clk flops beyond the banks' west edge"

# chains 0 to 3
# The clk flops are cut into four strips of the column from west to east. Each chain's top
# segment runs north up the west half of its strip and back south down the east half, so that
# it starts at its scan input on the south edge and ends near bank 0, whose chain it then feeds.
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < 4} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $total / 4}] [expr {($chain + 1) * $total / 4 - 1}]]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set far {}
  if {$chain == 3} {
    set far [lsort -integer -decreasing -index 2 $far_flops]
  }
  set order [away_from_synchronizers [lmap entry [concat $north $south $far] {lindex $entry 0}]]

  # the loads of the scan input are the hold gate of bank 0's chain, which now hangs on the segment
  set input [scan_input $chain]
  set loads [lsearch -all -inline -not -exact [$input getITerms] [driver_of $input]]
  set last [thread $input $order]
  foreach load $loads {
    $load disconnect
    $load connect $last
  }
  utl::info FLW 9244 "scan chain $chain: [llength $order] top flops ahead of the banks"
}

# chain 4
# The pclk flops form their own chain from scan_in[4] to scan_out[4], which the RTL ties low.
set order [away_from_synchronizers [lmap entry [lsort -integer -index 2 $apb_flops] {lindex $entry 0}]]
set last [thread [scan_input 4] $order]
set tied [port_net scan_out\[4\]]
set driver [driver_of $tied]
if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
  set input [input_of [$driver getInst]]
  set tied [$input getNet]
  $input disconnect
  $input connect $last
} else {
  set port [[ord::get_db_block] findBTerm scan_out\[4\]]
  $port disconnect
  $port connect $last
}
foreach iterm [$tied getITerms] {
  if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$iterm getInst]
  }
}
if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
  odb::dbNet_destroy $tied
}
utl::info FLW 9245 "scan chain 4: [llength $order] pclk flops"

# clamp and hold gates
# Repair would merge a clamp with its hold into one wider gate, which hides the clamp from the
# bank-edge fences and the scan-chain check, so each stays the kit gate that the RTL placed.
set clamp_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_gate [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend clamp_gates $inst
  }
}
if {![llength $clamp_gates]} {
  utl::error FLW 9246 "no clamp or hold gates found"
}
utl::info FLW 9247 "[llength $clamp_gates] clamp and hold gates kept as placed"

# scan outputs
# Chains 0 to 3 leave bank 3's chain through its clamp gate, which the RTL ties to the port, and chain 4
# ends on a pclk flop whose output also feeds its own logic (sign-off found scan_out[4] with no buffer in
# the v24 layout of top-route-05), so each port gets a buffer of its own.
set block [ord::get_db_block]
for {set chain 0} {$chain < 5} {incr chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  if {[llength [$net getITerms]] > 1} {
    # the flop's other loads keep its net, and the port moves behind the buffer
    set port_net [odb::dbNet_create $block scan_out_port_$chain]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    # the port keeps its net, whose name is the port's, and the gate moves to a net of its own
    set gate_net [odb::dbNet_create $block scan_out_gate_$chain]
    set gate [$driver getInst]
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $driver disconnect
    $driver connect $gate_net
    $gate setDoNotTouch $kept
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $net
  }
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
}
global_connect
