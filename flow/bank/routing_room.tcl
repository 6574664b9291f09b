# routing room beside the middle data macros
# Only M6 runs east to west over a data macro, so the fill and read buses between the two pin channels also
# need the M2 and M4 tracks beside ways 1 and 2. Logic placed there added about 670 crossing nets
# (bank-place-02), so the strips are kept free of logic. The blockages are soft because the rows' tap cells
# stand in them, and they are made here rather than with the macros so that the macro halos stay whole.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle {}
foreach inst [$block getInsts] {
  if {[regexp {g_way\\\[([12])\\\]} [$inst getName]] && [[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend middle [$inst getBBox]
  }
}
if {[llength $middle] != 2} {
  utl::error FLW 9106 "expected data ways 1 and 2, found [llength $middle] macros"
}

set west [tcl::mathfunc::min {*}[lmap box $middle {$box xMin}]]
set east [tcl::mathfunc::max {*}[lmap box $middle {$box xMax}]]
set macro_south [[lindex $middle 0] yMin]
set macro_north [[lindex $middle 0] yMax]
foreach {south north} [list [$core yMin] $macro_south $macro_north [$core yMax]] {
  set blockage [odb::dbBlockage_create $block $west $south $east $north]
  $blockage setSoft
}
