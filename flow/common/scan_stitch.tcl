set block [ord::get_db_block]
set chains 4

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 9120 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < 2 * $chains} {
  utl::error FLW 9121 "only $total scan flops"
}

# one band of equal count per chain, south to north; each chain runs east along the lower
# half of its band and back west along the upper half, so that both ends lie near the west pins
set flops [lsort -integer -index 2 $flops]
set made {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set middle [expr {($first + $last) / 2}]
  set out [lsort -integer -index 1 [lrange $flops $first $middle]]
  set back [lsort -integer -decreasing -index 1 [lrange $flops [expr {$middle + 1}] $last]]
  set order [lmap entry [concat $out $back] {lindex $entry 0}]

  # a chain must not end on the first stage of a synchronizer
  for {set turn 0} {$turn < [llength $order] && [string match *sync* [[lindex $order end] getName]]} {incr turn} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  lappend made $order
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $made $chain]

  # scan input, behind its port buffer if there is one
  set net [port_net scan_in\[$chain\]]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[output_of [$iterm getInst]] getNet]
    }
  }

  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # scan output: the RTL ties it low; the tie is replaced by the last flop,
  # at the input of the port buffer if there is one
  set tied [port_net scan_out\[$chain\]]
  set sink [$block findBTerm scan_out\[$chain\]]
  set driver NULL
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    # a port of its own behind a buffer, since the last flop's output also feeds logic
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_port_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $sink disconnect
    $sink connect $port_net
    set pin [$sink getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    global_connect
  }
  set loads [$tied getITerms]
  if {[llength $loads] == 1 && [string match TIE* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $loads 0] getInst]
  }
  if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
    odb::dbNet_destroy $tied
  }
  utl::info FLW 9122 "scan chain $chain: [llength $order] flops"
}
