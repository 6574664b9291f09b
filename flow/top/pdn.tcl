source [file join [file dirname [info script]] stripes.tcl]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_RT -inst_pattern {^u_bank[0-3]$} -pin_pattern {^VDD_RT$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_RT

# bump columns
# M9 carries one strap of each net under every column of bumps, so that each bump lands on a strap
# of its net whichever region it is over, and a second set halfway between the columns.
set bump_columns {}
set map [open $::env(BUMP_MAP)]
foreach line [split [read $map] \n] {
  if {[regexp {^[A-Z]+\d+,\w+,([\d.]+),} $line -> x] && $x ni $bump_columns} {
    lappend bump_columns $x
  }
}
close $map
set bump_columns [lsort -real $bump_columns]
if {[llength $bump_columns] < 2} {
  utl::error FLW 9222 "the bump map has [llength $bump_columns] columns"
}
# The banks draw about 470 mA from VDD_RT and M9 has 0.4 ohm a square (top-signoff-02), so each net has
# a strap of the widest size that the kit allows every quarter of the bump pitch.
set m9_width 2.0
set m9_spacing 1.2
set m9_pitch [expr {([lindex $bump_columns 1] - [lindex $bump_columns 0]) / 4}]
set m9_offset [expr {fmod([lindex $bump_columns 0] - 1.5 * $m9_width - $m9_spacing - $core_west, $m9_pitch)}]

# column and east strip
# Rails, M5 and M6 straps, and M7. M8 and M9 carry all three nets over the whole die. VDD reaches
# the miss and fill gates in the east strip over the banks on M8, and VSS is joined there to the
# banks' M7.
# With M5 and M6 pairs every 10.8 um the column dropped 2.1% and the line-buffer macros 2.2%
# (top-signoff-03 and the v20 layout of top-route-04), mostly in the narrow M5 straps and in the few
# M5 to M6 vias that feed each macro's M4 rails, so both layers have twice the pairs, with M5 as
# wide as in the bank.
define_pdn_grid -name column -voltage_domains CORE -pins M9
add_pdn_stripe -grid column -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid column -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid column -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 2.4 -nets {VDD VSS}
add_pdn_stripe -grid column -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid column -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 4.0 -nets {VDD VSS}
add_pdn_stripe -grid column -layer M8 -width 2.0 -spacing 1.2 -pitch 9.6 -offset 2.0 -nets {VDD VSS VDD_RT}
add_pdn_stripe -grid column -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset -nets {VDD VSS VDD_RT}

# the strip gets an M7 pair of its own, since the column's pitch need not land in it
add_pdn_stripe -grid column -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 \
  -offset [expr {$bank_east + 1.6 - $core_west}] -number_of_straps 1 -nets {VDD VSS}

add_pdn_connect -grid column -layers {M1 M2}
add_pdn_connect -grid column -layers {M2 M5}
add_pdn_connect -grid column -layers {M5 M6}
add_pdn_connect -grid column -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid column -layers {M7 M8}
add_pdn_connect -grid column -layers {M8 M9} -cut_pitch 0.114

# bank stripes
# Each bank's M6 supply pins meet VDD_RT and VSS straps on M7, which take the place of the
# column's M7 over the stripe and join the M8 straps of their nets.
define_pdn_grid -macro -name banks -cells nfc_bank -voltage_domains CORE -halo {0 0 0 0} -obstructions {M7}
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 4.0 -nets {VDD_RT VSS}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# line buffer
# The macros' M4 rails take their supply from the column's M5 straps over them.
define_pdn_grid -macro -name line_buffer -cells fakeram7_64x256 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid line_buffer -layers {M4 M5}
