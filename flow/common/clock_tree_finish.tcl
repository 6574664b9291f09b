# leaf buffers of the placement regions
# The placer keeps a cell that joins no group out of a region, so the tree's leaf buffers of the flops in a
# bank's pin channel stood beyond the data macros, and their wires broke the clock slew limit
# (bank-signoff-03). Moving whole leaf buffers into the channel left pins over the limit where a leaf also
# reached flops outside it, and crowded the channel's routing when more were moved (bank-signoff-04). A leaf
# that reaches members of a group from outside it now drives them through a buffer of its own size that
# joins the group, placed among them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set splits {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
      || [[$driver getInst] getGroup] ne "NULL"} {
    continue
  }
  set members {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
      set leaf 0
      break
    }
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} {
      dict lappend members $group $iterm
    }
  }
  if {$leaf} {
    dict for {group iterms} $members {
      lappend splits [list [$net getName] [[[$driver getInst] getMaster] getName] $group $iterms]
    }
  }
}

foreach split $splits {
  lassign $split net_name master group iterms
  set x 0
  set y 0
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set name ${net_name}_[$group getName]
  insert_buffer -buffer_cell $master -net [get_nets $net_name] -load_pins $pins \
    -location [list [expr {$x / double([llength $iterms]) / $dbu}] [expr {$y / double([llength $iterms]) / $dbu}]] \
    -buffer_name $name -net_name $name
  # the new buffer may get a suffix on its name, so it is found as its loads' driver
  set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  if {[string first $name [$buffer getName]] != 0} {
    utl::error FLW 9211 "no new leaf buffer on [[lindex $iterms 0] getName]"
  }
  $group addInst $buffer

  # The group's buffer takes the leaf buffer's input, beside it in depth, since as a further level it
  # clocked the pin channel's registers about 45 ps after the rest of the bank at SS, which broke the
  # flat skew of 100 ps (128.9 ps on the layouts of 8210311).
  set leaf_buffer [[[$block findNet $net_name] getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $parent
  if {[llength [[$block findNet $net_name] getITerms]] == 1} {
    set leaf_net [$block findNet $net_name]
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
  }
}
utl::info FLW 9210 "[llength $splits] clock leaf buffers added inside the groups of their registers"

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
