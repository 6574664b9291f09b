# libraries of one corner
foreach lib $::env(LIBS) {
  puts "library $lib"
  read_liberty $lib
}

# netlists
# The bank's routed netlist is read as a module, so that every copy is timed through its own cells
# and not through the timing view that the top was built against.
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design nfc_top

set banks [get_cells -filter "ref_name == nfc_bank" *]
foreach bank $banks {
  set name [get_full_name $bank]
  puts "bank copy $name cells [llength [get_cells $name/*]]"
}

# parasitics
foreach file [list $::env(TOP_SPEF) $::env(BANK_SPEF)] {
  if {![file readable $file]} {
    error "no parasitics file $file"
  }
}
read_spef $::env(TOP_SPEF)
puts "parasitics top $::env(TOP_SPEF)"
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
  puts "parasitics [get_full_name $bank] $::env(BANK_SPEF)"
}

# drivers left without parasitics, with what they drive
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts -nonewline $annotation
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set cell [get_property [get_cells -of_objects $driver] ref_name]
  } else {
    set driver [get_ports $name]
    set cell port
  }
  set loads [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]
  puts "unannotated driver [get_full_name $driver] $cell loads $loads"
}

# constraints of one mode
# They are read after the parasitics because the port budgets count from the mean clock arrival at
# the registers, which the constraints measure when they are read, and only once ::clock_tree_built is set.
puts "mode $::env(SIGNOFF_MODE) corner $::env(CORNER)"
if {$::env(IDEAL_CLOCKS)} {
  puts "clocks ideal"
  read_sdc $::env(SDC_FILE)
} else {
  puts "clocks propagated"
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
report_units
