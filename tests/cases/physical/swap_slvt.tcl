read_db $::env(DB)
set block [ord::get_db_block]

# every second LVT or RVT cell takes its SLVT twin of the same footprint
set seen 0
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  if {[incr seen] % 2} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped of $seen cells to SLVT"

write_db $::env(OUT)
