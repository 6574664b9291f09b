read_db $::env(DB)
set block [ord::get_db_block]
puts "design [$block getName] dbu [$block getDbUnitsPerMicron]"
set core [$block getCoreArea]
puts "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# blocks placed in the core: SRAMs and, at the top, the banks
set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr count [$master getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts "block [$inst getName] [$master getName] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# masters in use
dict for {name number} $count {
  set master [[ord::get_db] findMaster $name]
  puts "master $name [$master getType] [$master getWidth] [$master getHeight] $number"
}

puts "cell inventory done"
