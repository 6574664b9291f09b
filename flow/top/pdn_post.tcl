source [file join [file dirname [info script]] stripes.tcl]

# vdd over the column and the east strip
# M8 carries VDD_RT and VSS in turn, and the grid builder ends each VDD_RT strap at the banks. West
# of the banks and over the east strip VDD takes those tracks, 1 um clear of the banks' edges, and the
# strip gets an M9 strap of its own under the middle bump of the last column. The grid builder would
# trim both away, having no via of their net to make, so they are drawn here, with vias wherever they
# cross VDD on M7 or M9. The vias copy those that it made for VSS.
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
set gap [expr {round(1.0 * $dbu)}]
set rows {}
foreach wire [[$block findNet VDD_RT] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m8} {
      dict set rows [list [$box yMin] [$box yMax]] 1
    }
  }
}
set ends {}
foreach row [dict keys $rows] {
  lassign $row south north
  lappend ends [odb::dbSBox_create $vdd_wire $m8 [$core xMin] $south [expr {round($bank_x * $dbu) - $gap}] $north STRIPE]
  lappend ends [odb::dbSBox_create $vdd_wire $m8 [expr {round($bank_east * $dbu) + $gap}] $south [$core xMax] $north STRIPE]
}
set middle [expr {round(($bank_east + $core_east) / 2 * $dbu)}]
set half [expr {round($dbu)}]
set strip_strap [list [expr {$middle - $half}] [$core yMin] [expr {$middle + $half}] [$core yMax]]
odb::dbSBox_create $vdd_wire $m9 {*}$strip_strap STRIPE

# like the other M9 straps, the strip's strap is a pin on which its bump lands
foreach port [[$block findNet VDD] getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBox_create $pin $m9 {*}$strip_strap
    break
  }
  break
}

proc most_used_via {net lower} {
  set counts {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq $lower} {
        dict incr counts [$box getBlockVia]
      }
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}
set vias [dict create M7 [most_used_via [$block findNet VSS] M7] M9 [most_used_via [$block findNet VSS] M8]]

set straps {}
foreach box [$vdd_wire getWires] {
  if {![$box isVia] && [[$box getTechLayer] getName] in {M7 M9}} {
    lappend straps $box
  }
}
set added 0
foreach end $ends {
  foreach strap $straps {
    if {[$strap xMin] >= [$end xMin] && [$strap xMax] <= [$end xMax]
        && [$strap yMin] <= [$end yMin] && [$strap yMax] >= [$end yMax]} {
      set via [dict get $vias [[$strap getTechLayer] getName]]
      set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
      set y [expr {([$end yMin] + [$end yMax]) / 2}]
      odb::dbSBox_create $vdd_wire $via $x $y STRIPE
      incr added
    }
  }
}
utl::info FLW 9263 "[llength $ends] VDD straps on M8 outside the banks, $added vias"

# feed points
# Sign-off feeds each supply at the points that the bump map gives, and a point beside its net's M9
# strap would leave that bump out unseen, so every point must lie on an M9 strap of its net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sources [open $::env(POWER_SOURCES)]
set text [read $sources]
close $sources
set checked 0
foreach {line net points} [regexp -all -inline -line {^(\w+) = \[(.*)\]$} $text] {
  set boxes {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach {point layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $points] {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach box $boxes {
      lassign $box west south east north
      if {$px >= $west && $px <= $east && $py >= $south && $py <= $north} {
        set found 1
        break
      }
    }
    if {$layer ne "M9" || !$found} {
      utl::error FLW 9260 "feed point $layer ($x, $y) of $net lies on no M9 strap of $net"
    }
    incr checked
  }
}
if {!$checked} {
  utl::error FLW 9261 "no feed points in $::env(POWER_SOURCES)"
}
utl::info FLW 9262 "$checked feed points lie on M9 straps of their nets"

source [file join [file dirname [info script]] .. common check_supply.tcl]
