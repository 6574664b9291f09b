# last misses on the routed layout
# Setup and hold are repaired on parasitics extracted from the routed wires, and the nets that the repair
# changed are routed again. Sign-off extracts on its own, so some slack is kept in hand. The bank's last
# misses were input paths of 10 ps into registers clocked 46 ps before the mean (bank-signoff-04), so
# every gain counts, and late registers may have their clocks moved.
#
# The flow's constraints time scan_en at the functional period, where its paths into the banks can't
# close (-176 ps at the top), and sign-off times them in shift at the scan period. Their setup is left out
# of this repair only, so that its rounds go to the functional paths; their hold stays in.
set_propagated_clock [all_clocks]
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  set_false_path -setup -from $scan_enable
}
# slew and load repair keeps the level's margins under the limits, as repair_design does in the flow
set design_args {}
foreach {variable option} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend design_args $option $::env($variable)
  }
}
repair_routed_timing -rounds 4 -all_gains -setup_margin 10 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -design_args $design_args
if {[llength $scan_enable]} {
  unset_path_exceptions -setup -from $scan_enable
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
