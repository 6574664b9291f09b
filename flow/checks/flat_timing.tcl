source [file join [file dirname [info script]] flat_design.tcl]

with_output_to_variable setup_report {check_setup -verbose}
puts -nonewline $setup_report

# inputs without input delay, and endpoints without a clocked arrival
# The timer's check_setup lists both even where set_max_delay bounds the path, as the constraints do
# for the asynchronous inputs. Each is timed here against that bound, and a path that no bound covers
# is reported as unbounded, for the check to fail on.
set listed_inputs {}
set listed_endpoints {}
set heading ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    if {[string match "input port*missing set_input_delay" $heading]} {
      lappend listed_inputs $name
    } elseif {[string match "unconstrained endpoint*" $heading]} {
      lappend listed_endpoints $name
    }
  }
}

foreach name $listed_inputs {
  set bounded 0
  set worst none
  foreach end [find_timing_paths -from [get_ports $name] -unconstrained -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_path_delay]} {
      puts "input $name unbounded to [get_full_name [get_property $end endpoint]]"
      continue
    }
    incr bounded
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$bounded} {
    set worst [format %.1f $worst]
  }
  puts "input $name bounded endpoints $bounded worst slack $worst"
}

foreach name $listed_endpoints {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  set worst ""
  foreach end [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_path_delay] && ($worst eq "" || [get_property $end slack] < [get_property $worst slack])} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    puts "endpoint $name unbounded"
  } else {
    set start [get_full_name [get_property $worst startpoint]]
    puts "endpoint $name bounded from $start slack [format %.1f [get_property $worst slack]]"
  }
}

# slack
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# worst paths
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1

puts "flat timing done"
