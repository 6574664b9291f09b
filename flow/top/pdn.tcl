source [file join [file dirname [info script]] stripes.tcl]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_RT -inst_pattern {^u_bank[0-3]$} -pin_pattern {^VDD_RT$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_RT

# upper straps
# Over the banks no top signal can use M7 to M9, so those layers carry VDD_RT and VSS there.
# M8 and M9 straps are 2 um wide, the widest that the kit allows, with the 1 um spacing that width needs.
set strap_width 2.0
set strap_gap 1.0
set strap_pitch [expr {2 * ($strap_width + $strap_gap)}]
set bank_east [expr {$bank_x + $bank_width}]

# M9 pairs run from the banks' west edge eastwards, and from it westwards over the column, so that the
# bump map can place its feed points on them (scripts/bump_map.py uses the same rule).
# A strap's offset is that of its centre line.
set column_pairs [expr {int(floor(($bank_x - $core_west) / $strap_pitch))}]
set column_offset [expr {$bank_x - $column_pairs * $strap_pitch + $strap_width / 2 - $core_west}]
set bank_pairs [expr {int(floor(($bank_width - $strap_gap / 2) / $strap_pitch))}]
set bank_offset [expr {$bank_x + $strap_gap / 2 + $strap_width / 2 - $core_west}]

# M7 over the banks: the widest strap that the kit allows at its least spacing, which leaves no signal
# track between them
set m7_width 0.544
set m7_gap 0.072
set m7_pitch [expr {2 * ($m7_width + $m7_gap)}]
set m7_pairs [expr {int(floor(($bank_width - $m7_gap) / $m7_pitch))}]

# The column keeps its rails, its M5 and M6 pairs and its M7 pairs.
# With M5 and M6 pairs every 10.8 um the column dropped 2.1% and the line-buffer macros 2.2%
# (top-signoff-03 and the v20 layout of top-route-04), mostly in the narrow M5 straps and in the few
# M5 to M6 vias that feed each macro's M4 rails, so both layers have twice the pairs, with M5 as
# wide as in the bank.
define_pdn_grid -name column -voltage_domains CORE -pins M9
add_pdn_stripe -grid column -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid column -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid column -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 2.4 -nets {VDD VSS}
add_pdn_stripe -grid column -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid column -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 4.0 -nets {VDD VSS} \
  -number_of_straps [expr {int(floor(($bank_x - $core_west - 4.0 - 1.408) / 10.8)) + 1}]

# the strip gets an M7 pair of its own
add_pdn_stripe -grid column -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 \
  -offset [expr {$bank_east + 1.6 - $core_west}] -number_of_straps 1 -nets {VDD VSS}

# M8 carries VDD_RT and VSS in turn, and VDD takes the VDD_RT tracks west and east of the banks
# (pdn_post.tcl). With two VDD straps in eight across the banks the probe of the spread bank load
# gave 1.56% on VDD_RT at the north edge of bank 3 (make probe-ir-pieces on 8210311).
add_pdn_stripe -grid column -layer M8 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
  -offset 1.0 -nets {VDD_RT VSS}

add_pdn_stripe -grid column -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
  -offset $column_offset -number_of_straps $column_pairs -nets {VSS VDD}
add_pdn_stripe -grid column -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
  -offset $bank_offset -number_of_straps $bank_pairs -nets {VDD_RT VSS}

add_pdn_connect -grid column -layers {M1 M2}
add_pdn_connect -grid column -layers {M2 M5}
add_pdn_connect -grid column -layers {M5 M6}
add_pdn_connect -grid column -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid column -layers {M7 M8}
add_pdn_connect -grid column -layers {M8 M9} -cut_pitch 0.114

# bank stripes
# Each bank's M6 supply pins meet its own VDD_RT and VSS straps on M7, which stop at its edges, because
# over the channels between the banks they doubled the capacitance of the wires to the east strip.
define_pdn_grid -macro -name banks -cells nfc_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch \
  -offset [expr {$m7_gap + $m7_width / 2}] -number_of_straps $m7_pairs -nets {VDD_RT VSS}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# line buffer
# The macros' M4 rails take their supply from the column's M5 straps over them.
define_pdn_grid -macro -name line_buffer -cells fakeram7_64x256 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid line_buffer -layers {M4 M5}
