read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# cells worth a tenth of the core, stacked at its corner, which is enough for an inventory
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set area [expr {0.1 * [$core dx] * [$core dy]}]
set number [expr {int(ceil($area / ([$master getWidth] * [$master getHeight])))}]
for {set index 0} {$index < $number} {incr index} {
  set inst [odb::dbInst_create $block $master crowd$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
set dbu [$block getDbUnitsPerMicron]
puts "added $number cells of [$master getName], [expr {$number * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] um2"

write_db $::env(OUT)
