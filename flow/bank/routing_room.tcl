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

# channel logic in the pin channels
# Each data macro pair faces one channel, which holds the pair's read multiplexer, the two macros' BIST
# multiplexers and comparators, and for the first pair the beat register that drives the west pins. Left
# free, the placer put half of one pair's logic beside the other channel and the beat register east of
# way 1, which sent the read and fill buses across ways 1 and 2 more than once. The placer keeps other cells
# out of a region, so the channels hold this logic alone.
foreach channel {0 1} {
  set ways [list [expr {2 * $channel}] [expr {2 * $channel + 1}]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[regexp {g_way\\\[(\d)\\\]} [$inst getName] -> way] && $way in $ways && [[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set channel_west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]
  set channel_east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]
  set region [odb::dbRegion_create $block channel_$channel]
  odb::dbBox_create $region $channel_west [$core yMin] $channel_east [$core yMax]
  set group [odb::dbGroup_create $region channel_$channel]

  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^u_data\.g_pair\\\[(\d)\\\]\.u_pair\.} $name -> index] && $index == $channel
        || [regexp {^u_data\.g_way\\\[(\d)\\\]\.u_data\.} $name -> index] && $index in $ways
        || [regexp {^u_bist\.g_compare\\\[(\d)\\\]\.u_data_compare\.} $name -> index] && $index in $ways
        || $channel == 0 && [regexp {^u_return\.u_beat_data\.} $name]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members < 512} {
    utl::error FLW 9107 "channel $channel: only $members cells found for it"
  }
  utl::info FLW 9108 "channel $channel: $members cells between x [expr {$channel_west / 1000.0}] and [expr {$channel_east / 1000.0}] um"
}
