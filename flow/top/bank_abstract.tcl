foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(BANK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# the routed bank is timed on its extracted wires and built tree, the placed one on estimates
if {[info exists ::env(BANK_SPEF)]} {
  read_spef $::env(BANK_SPEF)
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# SDC_NO_DRIVERS is set by the caller, so that no input driver is counted into the arcs
read_sdc $::env(BANK_SDC)

# one corner a session, or the fast view would take the slow clock-to-output
write_timing_model -library_name nfc_bank_$::env(VIEW_CORNER) -cell_name nfc_bank $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
