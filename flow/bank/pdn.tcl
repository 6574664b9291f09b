set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD_RT -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_RT -ground VSS

# data row extent
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    if {![llength $row]} {
      set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $row west south east north
    set row [list [expr {min($west, [$box xMin])}] [expr {min($south, [$box yMin])}] \
      [expr {max($east, [$box xMax])}] [expr {max($north, [$box yMax])}]]
  }
}
lassign $row row_west row_south row_east row_north
set core [$block getCoreArea]

# M6 is kept off the data row for the read and fill buses, but for one pair across its middle, which halves
# the way that the data macros' current takes on M5 (bank-route-01); the blockages are removed after the grid is built
set m6_layer [[[ord::get_db] getTech] findLayer M6]
set row_middle [expr {($row_south + $row_north) / 2}]
set middle_gap [expr {round(0.6 * $dbu)}]
odb::dbObstruction_create $block $m6_layer $row_west $row_south $row_east [expr {$row_middle - $middle_gap}]
odb::dbObstruction_create $block $m6_layer $row_west [expr {$row_middle + $middle_gap}] $row_east $row_north

# rails and straps
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps are 0.216 um wide, the next width that the kit allows above 0.12 um, at which the mask
# macros dropped 0.802% (bank-signoff-02). At a 2.7 um pitch the channel between data macros 0 and 1,
# which reads a beat every cycle in the peak window, dropped 0.72% on VSS (peak-window-01), so the
# pairs stand 1.8 um apart.
add_pdn_stripe -grid bank -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset 0.3

# M6 pairs are spaced so that one pair lands in the middle of each strip beside the data row and one
# across the middle of the row, and the eight others over the macros are dropped to leave M6 to the buses.
set m6_width 0.288
set m6_spacing 0.096
set pair [expr {2 * $m6_width + $m6_spacing}]
set south_middle [expr {([$core yMin] + $row_south) / 2.0 / $dbu}]
set north_middle [expr {($row_north + [$core yMax]) / 2.0 / $dbu}]
set m6_pitch [expr {round(($north_middle - $south_middle) / 10 * 250) / 250.0}]
set m6_offset [expr {round(($south_middle - $pair / 2 - [$core yMin] / double($dbu)) * 250) / 250.0}]
add_pdn_stripe -grid bank -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# macros take their supply from the M5 straps over them
# One row of cuts on each rail, whose pad flow/bank/pdn_post.tcl trims
define_pdn_grid -name data_row -macro -cells fakeram7_64x256 -halo {1.0 0.5 1.0 0.5} -voltage_domains CORE
add_pdn_connect -grid data_row -layers {M4 M5} -max_rows 1

define_pdn_grid -name front_end -macro -cells {fakeram_32x46 fakeregfile_64x64} -halo {1.0 0.5 1.0 0.5} -voltage_domains CORE
add_pdn_connect -grid front_end -layers {M4 M5} -max_rows 1

