define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(START_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CHANGE)
set_dont_use $::env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {distance} {
  format %.1f [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9301 "no instance $name in the released top"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 9302 "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco_[regsub -all {\W} "[$inst getName]_$pin" _]]
    $iterm connect $net
  }
  return $net
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_synchronizer {inst} {
  regexp {\.(first|second)_stage} [$inst getName]
}

# start timing, on the released wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set start_slack {}
foreach pin [all_registers -data_pins] {
  dict set start_slack [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
set start_arrival {}
set start_slew {}
foreach pin [all_registers -clock_pins] {
  dict set start_arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  dict set start_slew [get_full_name $pin] [get_property $pin slew_max]
}

# start state
set start_places {}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# fillers out, kept for the refill
set fillers {}
set filler_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set filler_masters [[$inst getMaster] getName] 1
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 9303 "[llength $fillers] filler cells taken out"

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# leaves on the released nets
# An input port is taken behind its port buffer, so that the new logic keeps the buffer between it and the port.
set clock_leaves {}
foreach register $eco_registers {
  foreach {pin reference} [concat {*}[lindex $register 2]] {
    if {$pin eq "CLK"} {
      lappend clock_leaves $reference
    }
  }
}
set nets {}
foreach leaf $eco_leaves {
  lassign $leaf reference kind object pin
  if {$reference in $clock_leaves} continue
  switch $kind {
    register - pin {
      dict set nets $reference [pin_net [find_inst $object] $pin]
    }
    port {
      set port [$block findBTerm $object]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 9304 "no net on port $object"
      }
      set net [$port getNet]
      set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
      if {[$port getIoType] eq "INPUT" && [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      dict set nets $reference $net
    }
    default {
      utl::error FLW 9305 "leaf $reference of unknown kind $kind"
    }
  }
}
set touched [dict values $nets]
set touched [lmap net $touched {$net getName}]

proc net_of {reference} {
  global nets block touched
  if {![dict exists $nets $reference]} {
    if {![string match eco_net_* $reference]} {
      utl::error FLW 9306 "unresolved net $reference"
    }
    set net [odb::dbNet_create $block $reference]
    dict set nets $reference $net
  }
  return [dict get $nets $reference]
}

# new registers, as the scan flops that the floorplan swap makes
set new_insts {}
set new_flops {}
set clock_roots {}
foreach register $eco_registers {
  lassign $register name master pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    utl::error FLW 9307 "$name: no scan twin for $master"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  foreach {pin reference} [concat {*}$pins] {
    if {$pin eq "CLK"} {
      set leaf [lsearch -inline -index 0 $eco_leaves $reference]
      if {[lindex $leaf 1] ne "port"} {
        utl::error FLW 9308 "$name is clocked from [lrange $leaf 1 end], not from a port"
      }
      dict set clock_roots $name [lindex $leaf 2]
      continue
    }
    [$flop findITerm $pin] connect [net_of $reference]
  }
  lappend new_insts $flop
  lappend new_flops $flop
}

# cone cells
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9309 "cannot make $name ($master)"
  }
  foreach {pin reference} [concat {*}$pins] {
    [$inst findITerm $pin] connect [net_of $reference]
  }
  lappend new_insts $inst
}

# changed registers onto their new cones
set released_nets {}
foreach sink $eco_sinks {
  lassign $sink name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $reference]
  if {$old ne "NULL"} {
    lappend released_nets [$old getName]
  }
}

# released cones that drive nothing now
set removed {}
while {[llength $released_nets]} {
  set net [$block findNet [lindex $released_nets 0]]
  set released_nets [lrange $released_nets 1 end]
  if {$net eq "NULL"} continue
  if {[$net getBTermCount] || [llength [$net getITerms]] > 1} {
    lappend touched [$net getName]
    continue
  }
  set inst [driver_inst $net]
  if {$inst ne "NULL"} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] || [string match ICG* [$master getName]]} {
      lappend touched [$net getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend released_nets [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
set touched [lsort -unique $touched]
utl::info FLW 9310 "[llength $removed] cells of the released cones removed"

# supplies of the new cells
set power [$block findNet VDD]
set ground [$block findNet VSS]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER { $iterm connect $power }
      GROUND { $iterm connect $ground }
    }
  }
}

# first places
# Each new cell starts at the mean of the placed cells that it connects to, taken again over a few
# rounds, so that cells between new ones follow them.
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}
set apb_x 0
set apb_y 0
set apb_count 0
foreach inst [$block getInsts] {
  if {[string match u_apb.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [centre $inst] x y
    incr apb_x $x
    incr apb_y $y
    incr apb_count
  }
}
if {!$apb_count} {
  utl::error FLW 9311 "no u_apb registers"
}
set places {}
foreach inst $new_insts {
  dict set places $inst [list [expr {$apb_x / $apb_count}] [expr {$apb_y / $apb_count}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places $neighbour]} {
          lassign [dict get $places $neighbour] nx ny
        } else {
          lassign [centre $neighbour] nx ny
        }
        incr x $nx
        incr y $ny
        incr count
      }
    }
    if {$count} {
      dict set places $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
dict for {inst place} $places {
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# legal places for the new cells alone
# Eight free sites on each side spread the new cells over about twice the area. Packed tight, their
# routes pushed 278 untouched neighbours aside in the detailed route (nets_rerouted 1,055 in sign-off).
set_placement_padding -instances $new_insts -left 8 -right 8
detailed_placement
set_placement_padding -instances $new_insts -left 0 -right 0

# clock leaves
# A leaf is a buffer that drives flop clock pins alone, from the new flop's clock port through buffers.
# Clock gates are sequential cells too, and a buffer that drives row gates is not a leaf.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      set sinks -1
      break
    }
    incr sinks
  }
  if {$sinks <= 0} continue
  set root $net
  for {set depth 0} {$depth < 32 && ![llength [$root getBTerms]]} {incr depth} {
    set inst [driver_inst $root]
    if {$inst eq "NULL" || ![is_buffer $inst]} break
    set root [[$inst findITerm A] getNet]
  }
  if {[llength [$root getBTerms]]} {
    lappend leaves [list $net [$driver getInst] $sinks [[lindex [$root getBTerms] 0] getName]]
  }
}
# new leaves
# On a tree of clusters of 30 the leaves beside the APB block are full, and the nearest with room lay
# 26 to 106 um away, with up to 127 ps of clock-pin slew. The new flops therefore get leaves of their
# own, at most 16 each, cut along x: each is a copy of the nearest leaf buffer of the same clock at the
# centre of its flops, fed from that buffer's input, so at the depth of the leaves around it.
set leaf_size 16
set new_buffers {}
set clock_report {}
set touched_leaves {}
set new_leaves {}
set sorted [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $new_flops]
set groups [expr {int(ceil([llength $sorted] / double($leaf_size)))}]
set per_group [expr {int(ceil([llength $sorted] / double($groups)))}]
for {set group 0} {$group < $groups} {incr group} {
  set flops [lrange $sorted [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
  set x 0
  set y 0
  foreach flop $flops {
    lassign [centre $flop] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  set root_port [dict get $clock_roots [[lindex $flops 0] getName]]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net buffer sinks root
    if {$root ne $root_port} continue
    lassign [centre $buffer] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  if {![llength $best]} {
    utl::error FLW 9313 "no clock leaf of $root_port for the new flops"
  }
  lassign [lindex $best 0] sibling_net sibling sinks root
  set parent [[$sibling findITerm A] getNet]
  set master [$sibling getMaster]
  set copy [odb::dbInst_create $block $master "[$sibling getName]_eco$group"]
  set leaf_net [odb::dbNet_create $block "[$sibling_net getName]_eco$group"]
  $leaf_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $leaf_net
  $copy setLocation [expr {$x - [$master getWidth] / 2}] $y
  $copy setPlacementStatus PLACED
  lappend new_insts $copy
  lappend new_buffers $copy
  foreach flop $flops {
    [$flop findITerm CLK] connect $leaf_net
    lassign [centre $flop] flop_x flop_y
    lappend clock_report [list [$flop getName] [$copy getName] [microns [expr {abs($flop_x - $x) + abs($flop_y - $y)}]] [llength $flops]]
  }
  dict set touched_leaves $sibling_net [list $sibling $sinks]
  lappend new_leaves $leaf_net
  lappend touched [$parent getName] [$leaf_net getName]
}
set_placement_padding -instances $new_buffers -left 2 -right 2
detailed_placement
set_placement_padding -instances $new_buffers -left 0 -right 0
utl::info FLW 9315 "[llength $new_leaves] new clock leaves for [llength $new_flops] flops"

# scan insertion
# The new flops go ahead of the u_apb core-domain flop nearest to them, in a path by location from the
# flop that feeds its scan input.
set new_x 0
set new_y 0
foreach flop $new_flops {
  lassign [centre $flop] x y
  incr new_x $x
  incr new_y $y
}
set new_x [expr {$new_x / [llength $new_flops]}]
set new_y [expr {$new_y / [llength $new_flops]}]
set target NULL
foreach inst [$block getInsts] {
  if {![string match u_apb.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]
      || [lsearch -exact $new_flops $inst] >= 0 || [is_synchronizer $inst]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {[lsearch -exact -index 0 $leaves $clock] < 0 || [lindex [lsearch -inline -exact -index 0 $leaves $clock] 3] ne "clk"} continue
  lassign [centre $inst] x y
  set distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
  if {$target eq "NULL" || $distance < $target_distance} {
    set target $inst
    set target_distance $distance
  }
}
if {$target eq "NULL"} {
  utl::error FLW 9314 "no u_apb scan flop on the core clock"
}

# the enable is the target's, which must reach scan_en through buffers
set enable [[$target findITerm SE] getNet]
set net $enable
for {set depth 0} {$depth < 32 && ![llength [$net getBTerms]]} {incr depth} {
  set inst [driver_inst $net]
  if {$inst eq "NULL" || ![is_buffer $inst]} break
  set net [[$inst findITerm A] getNet]
}
if {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
  utl::error FLW 9315 "scan enable of [$target getName] does not come from scan_en"
}
foreach flop $new_flops {
  [$flop findITerm SE] connect $enable
}
lappend touched [$enable getName]

# chain and position of the target
set feed [[$target findITerm SI] getNet]
set position 0
set chain ""
set net $feed
for {set step 0} {$step < 100000} {incr step} {
  if {[llength [$net getBTerms]]} {
    set chain [[lindex [$net getBTerms] 0] getName]
    break
  }
  set inst [driver_inst $net]
  if {$inst eq "NULL"} break
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr position
    set net [[$inst findITerm SI] getNet]
  } elseif {[is_buffer $inst]} {
    set net [[$inst findITerm A] getNet]
  } else {
    break
  }
}
if {![string match scan_in* $chain]} {
  utl::error FLW 9316 "the scan path into [$target getName] does not start at a scan input"
}

set from [driver_inst $feed]
foreach flop [list $target $from] {
  if {$flop ne "NULL" && [is_synchronizer $flop]} {
    utl::error FLW 9321 "scan insertion next to synchronizer stage [$flop getName]"
  }
}
lassign [centre [expr {$from eq "NULL" ? $target : $from}]] x y
set left $new_flops
set order {}
while {[llength $left]} {
  set best_index 0
  set best_distance -1
  for {set index 0} {$index < [llength $left]} {incr index} {
    lassign [centre [lindex $left $index]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_index $index
      set best_distance $distance
    }
  }
  set flop [lindex $left $best_index]
  set left [lreplace $left $best_index $best_index]
  lappend order $flop
  lassign [centre $flop] x y
}
set net $feed
foreach flop $order {
  [$flop findITerm SI] connect $net
  set net [[$flop findITerm QN] getNet]
}
set si [$target findITerm SI]
$si disconnect
$si connect $net
lappend touched [$feed getName]

# new and changed nets
set new_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend new_nets [$net getName]
    }
  }
}
set routed {}
foreach name [lsort -unique [concat $touched $new_nets]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend routed $net
  }
}

# hold and setup on the touched endpoints
# These are the endpoints behind the new and changed nets, and the registers of the touched clock leaves
# with what they launch into. An endpoint misses when it fails and is new or worse than at the start.
proc touched_endpoints {} {
  global routed touched_leaves
  set drivers {}
  foreach net $routed {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [sta::db_to_sta_pin $iterm]
      }
    }
  }
  set ends {}
  foreach net [dict keys $touched_leaves] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [sta::db_to_sta_inst [$iterm getInst]]
        lappend ends {*}[get_pins -of_objects $inst -filter "direction == input"]
        lappend drivers {*}[get_pins -of_objects $inst -filter "direction == output"]
      }
    }
  }
  lappend ends {*}[get_fanout -from $drivers -endpoints_only]
  set unique {}
  foreach pin $ends {
    if {[get_property $pin is_register_clock] || [get_property $pin is_port]} continue
    dict set unique [get_full_name $pin] $pin
  }
  return $unique
}

proc timing_misses {} {
  global start_slack
  set misses {}
  dict for {name pin} [touched_endpoints] {
    foreach check {setup hold} property {slack_max slack_min} index {0 1} {
      set slack [get_property $pin $property]
      if {$slack eq "" || $slack >= 0} continue
      if {[dict exists $start_slack $name] && $slack >= [lindex [dict get $start_slack $name] $index] - 1.0} continue
      lappend misses [list $check $name $slack]
    }
  }
  return $misses
}

proc violating_nets {} {
  estimate_parasitics -placement
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  set names {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin]] {
        lappend names [get_full_name $net]
      }
    }
  }
  lsort -unique $names
}

# repair of those nets
# Start cells and the nets that the ECO leaves alone are held, so that repair sizes only new cells and
# buffers only new or changed nets.
set repair_cells {}
set routed_names [lmap net $routed {$net getName}]
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getName] ni $routed_names && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
estimate_parasitics -placement
set placed_misses [timing_misses]
foreach miss $placed_misses {
  utl::info FLW 9322 "before repair: [lindex $miss 0] [lindex $miss 1] [format %.1f [lindex $miss 2]] ps"
}
if {[llength $placed_misses]} {
  repair_timing -setup -hold -hold_margin 10 -skip_cell_moves
}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
    lappend repair_cells $inst
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      switch [$iterm getSigType] {
        POWER { $iterm connect $power }
        GROUND { $iterm connect $ground }
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $routed_names} {
        lappend routed $net
        lappend routed_names [$net getName]
      }
    }
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
if {[llength $repair_cells]} {
  detailed_placement
}
utl::info FLW 9323 "[llength $repair_cells] cells added by repair"
set left_over [lmap name [violating_nets] {expr {$name in [lmap net $routed {$net getName}] ? $name : [continue]}}]
if {[llength $left_over]} {
  utl::error FLW 9318 "slew or capacitance still over the limit on [join $left_over {, }]"
}

# no start cell moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
      utl::error FLW 9312 "start cell $name moved"
    }
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose

# routes of the touched nets alone
set listing [open routed_nets.txt w]
puts $listing [join [lsort -unique [lmap net $routed {$net getName}]] \n]
close $listing
foreach net $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The released nets are routed first for the router, so that they give way last. Without that the new
# routes pushed 187 untouched nets aside even with the padding.
set routed_set {}
foreach net $routed {
  dict set routed_set [$net getName] 1
}
set standing {}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $routed_set [$net getName]]} continue
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  lappend standing [$net getName]
}
if {[llength $unrouted]} {
  utl::error FLW 9324 "[llength $unrouted] untouched nets have no wires before the route: [lrange $unrouted 0 9]"
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc route_drc.rpt -verbose 1 -first_nets $standing

set antenna_count [check_antennas -report_file antenna.rpt]
if {$antenna_count > 0} {
  utl::error FLW 9319 "$antenna_count antenna violations after the route"
}

# fillers back where no new cell stands, then the gaps
set taken {}
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  set free 1
  if {[dict exists $taken [$box yMin]]} {
    foreach span [dict get $taken [$box yMin]] {
      if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    odb::dbInst_destroy $inst
    continue
  }
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILLER_ [dict keys $filler_masters]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} continue
    switch [$iterm getSigType] {
      POWER { $iterm connect $power }
      GROUND { $iterm connect $ground }
    }
  }
}
utl::info FLW 9320 "$restored filler cells put back"
check_placement -verbose

# results
set physical_only {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical_only [$master getName]
    }
  }
}
write_db final.odb
write_def final.def
write_verilog -remove_cells $physical_only final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef final.spef

# timing of the new logic on the extracted wires
read_spef final.spef
set final_misses [timing_misses]

# touched clock leaves
# Latency is the mean late arrival at the leaf's released sinks. Clock-pin slew is taken as the worst of
# both corners against the typical-corner limit of 60 ps, which the slow corner bounds.
set leaf_rows {}
set slow_leaves {}
dict for {net entry} $touched_leaves {
  lassign $entry buffer sinks_before
  set sinks_after 0
  set worst_slew 0.0
  set before 0.0
  set after 0.0
  set released 0
  set start_worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks_after
    set pin [sta::db_to_sta_pin $iterm]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    set name [get_full_name $pin]
    if {[dict exists $start_slew $name]} {
      set start_worst [expr {max($start_worst, [dict get $start_slew $name])}]
    }
    if {[dict exists $start_arrival $name]} {
      set before [expr {$before + [dict get $start_arrival $name]}]
      set after [expr {$after + [get_property $pin arrival_max_rise]}]
      incr released
    }
  }
  if {!$released} {
    utl::error FLW 9325 "leaf [$net getName] has no released sink"
  }
  set before [expr {$before / $released}]
  set after [expr {$after / $released}]
  lappend leaf_rows [format "leaf: %s %s, sinks %d to %d, latency %.1f to %.1f ps (%+.1f), clock-pin slew %.1f to %.1f ps" \
    [$buffer getName] [$net getName] $sinks_before $sinks_after $before $after [expr {$after - $before}] $start_worst $worst_slew]
  # a released leaf already over the slow corner's 60 ps fails only if the ECO makes it worse
  if {$worst_slew > 60.0 && $worst_slew > $start_worst + 0.5} {
    lappend slow_leaves [$net getName]
  }
}
foreach net $new_leaves {
  set worst_slew 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    set worst_slew [expr {max($worst_slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  lappend leaf_rows [format "new leaf: %s, %d sinks, clock-pin slew %.1f ps" [$net getName] $sinks $worst_slew]
  if {$worst_slew > 60.0} {
    lappend slow_leaves [$net getName]
  }
}
report_clock_skew -clock clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach flop $new_flops {
  report_checks -through [get_pins [$flop getName]/D] -digits 1 -format end
}

# summary
set listing [open removed_cells.txt w]
foreach name $removed {
  puts $listing $name
}
close $listing
puts "registers added: [llength $new_flops]"
puts "gates added: [expr {[llength $eco_cells] + [llength $repair_cells]}] ([llength $eco_cells] from the patched cones, [llength $repair_cells] by repair)"
puts "cells removed: [llength $removed]"
puts "  [join $removed {, }]"
puts "nets rerouted by this script: [llength [lsort -unique [lmap net $routed {$net getName}]]]"
puts "antenna violations: $antenna_count"
foreach row $clock_report {
  lassign $row flop buffer distance sinks
  puts "clock: $flop on $buffer, $distance um, $sinks sinks"
}
puts "scan: $chain, [llength $order] flops inserted at position $position, ahead of [$target getName]"
puts "scan order: [join [lmap flop $order {$flop getName}] {, }]"
puts "timing misses before repair: [llength $placed_misses], after the route: [llength $final_misses]"
foreach row $leaf_rows {
  puts $row
}

if {[llength $final_misses]} {
  foreach miss $final_misses {
    puts "miss: [lindex $miss 0] [lindex $miss 1] [format %.1f [lindex $miss 2]] ps"
  }
  utl::error FLW 9326 "[llength $final_misses] touched endpoints miss setup or hold after the route"
}
if {[llength $slow_leaves]} {
  utl::error FLW 9327 "clock-pin slew over 60 ps on [join $slow_leaves {, }]"
}
