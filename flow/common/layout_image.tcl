foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The viewer draws no instance smaller than one pixel unless detailed view is on, and a 0.27 um row is
# that small below 3.7 px/um (a 346 um die at 1000 px).
gui::set_display_controls "Misc/Detailed view" visible true

# cells, macros and signal wires
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/Placement" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/Vias" visible false

# Wires are drawn translucent, because the column's routing covers every pixel there and would hide
# its cells.
set colors {#2050ff #00a000 #e08000 #00b0e0 #8000c0 #e00080 #806000 #008080 #a00000}
set index 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    gui::set_display_controls "Layers/[$layer getName]" color "[lindex $colors [expr {$index % [llength $colors]}]]10"
    incr index
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width $::env(WIDTH) $::env(PNG)
exit
