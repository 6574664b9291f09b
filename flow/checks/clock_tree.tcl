source [file join [file dirname [info script]] flat_design.tcl]

# sinks: register clock pins, clock gates left out, and every clock pin of an SRAM
set port [get_ports clk]
puts "port clk [get_property $port arrival_min_rise] [get_property $port arrival_max_rise]"
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
    lappend sinks register $pin
  }
}
foreach macro [get_cells -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    lappend sinks macro $pin
  }
}
foreach {kind pin} $sinks {
  puts "sink $kind [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}

# the timer's own summary, for comparison
report_clock_latency -clock clk -digits 1
report_clock_skew -setup -clock clk -digits 1
report_clock_skew -hold -clock clk -digits 1

puts "clock tree done"
