set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 4} {
    utl::error FLW 9101 "expected 4 instances of $master, found [llength $found]"
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# data row, east end first: fill and miss logic, then two mirrored pairs
set data [macros_of fakeram7_64x256]
set data_width 33.25
set data_height 46.8
set east_logic 12.0
set pin_channel 12.0
set back_gap 2.16

set data_y [snap [expr {($core_south + $core_north - $data_height) / 2}] $row_height]
set x3 [snap [expr {$core_east - $east_logic - $data_width}] $site_width]
set x2 [expr {$x3 - $pin_channel - $data_width}]
set x1 [expr {$x2 - $back_gap - $data_width}]
set x0 [expr {$x1 - $pin_channel - $data_width}]

# pins face the shared channels: ways 0 and 2 mirrored, 1 and 3 as drawn
put [lindex $data 0] $x0 $data_y MY
put [lindex $data 1] $x1 $data_y R0
put [lindex $data 2] $x2 $data_y MY
put [lindex $data 3] $x3 $data_y R0

# front end: the waiter masks closed up to the data row as two mirrored pairs side by side, each pair
# around a shared channel, and a column of tag macros with their pins west
# The lane logic west of the tags keeps the 15.39 um that it has on the 64.8 um stripe, because given more it
# drew in-flight and beat mask registers across the tag column (bank-aspect-01). A longer bank on a shorter
# stripe widens the mask channels instead, up to 12 um, since each takes the pins of two facing macros
# (bank-aspect-03), and the rest opens between the tags and the masks.
set masks [macros_of fakeregfile_64x64]
set mask_width 8.36
set mask_height 28.0
set mask_channel 6.0
set most_channel 12.0
set pair_gap 3.0
set front_gap 4.0

set tags [macros_of fakeram_32x46]
set tag_width 6.08
set tag_height 11.2
set tag_gap 4.0
set lane_logic 15.39

set tag_x [snap [expr {$core_west + $lane_logic}] $site_width]
set front_end_width [expr {4 * $mask_width + 2 * $mask_channel + $pair_gap + $front_gap + $tag_width + $tag_gap}]
set spare [expr {$x0 - $tag_x - $front_end_width}]
if {$spare < -1e-6} {
  utl::error FLW 9102 "no room for the tag column: the front end is [format %.2f [expr {-$spare}]] um too long"
}
set widening [expr {min($spare / 2, $most_channel - $mask_channel)}]
set widening [expr {floor($widening / $site_width + 1e-6) * $site_width}]
set mask_channel [expr {$mask_channel + $widening}]

# what the mask channels cannot take goes between the tags and the masks, and past 12 um between the masks
# and the data row, so that no gap becomes a channel wider than the limit
set tag_side [expr {$spare - 2 * $widening + $tag_gap}]
if {$tag_side > $most_channel + 1e-6} {
  set front_gap [expr {$front_gap + ceil(($tag_side - $most_channel) / $site_width - 1e-6) * $site_width}]
}
if {$front_gap > $most_channel + 1e-6} {
  utl::error FLW 9103 "the front end is [format %.2f [expr {$front_gap - $most_channel}]] um too short for its channels"
}

set mask_y [snap [expr {($core_south + $core_north - $mask_height) / 2}] $row_height]
set mask_x [snap [expr {$x0 - $front_gap - 4 * $mask_width - 2 * $mask_channel - $pair_gap}] $site_width]

foreach {west east} $masks {
  put $west $mask_x $mask_y MY
  set mask_x [snap [expr {$mask_x + $mask_width + $mask_channel}] $site_width]
  put $east $mask_x $mask_y R0
  set mask_x [snap [expr {$mask_x + $mask_width + $pair_gap}] $site_width]
}

set tag_pitch [expr {($core_north - $core_south) / 4.0}]
set index 0
foreach tag $tags {
  set y [snap [expr {$core_south + ($index + 0.5) * $tag_pitch - $tag_height / 2}] $row_height]
  put $tag $tag_x $y R0
  incr index
}

