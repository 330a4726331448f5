# Slice pins: every port on the north edge in M5, in the planned order

source flow/common/open.tcl
source flow/common/pin_order.tcl

set west [expand_pin_plan $block $pins_west]
set east [expand_pin_plan $block $pins_east]
set planned [concat $west [list $pin_clock] $east]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $planned [$bterm getName]] < 0} {
    error "port [$bterm getName] is not in the pin plan"
  }
}

# free tracks
# A pin must keep clear of the M5 straps, which run to the north edge.
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set straps [dict get $core_straps $pin_layer]
set strap_width [dict get $straps width]
set strap_spacing [dict get $straps spacing]
set strap_pitch [dict get $straps pitch]
set strap_offset [dict get $straps offset]
set keepout_low [expr {$strap_offset - $strap_spacing}]
set keepout_high [expr {$strap_offset + 2 * $strap_width + 2 * $strap_spacing}]
set grid [$block findTrackGrid [$tech findLayer $pin_layer]]
set free {}
foreach track [$grid getGridX] {
  set x [expr {$track / double($dbu)}]
  set phase [expr {fmod($x, $strap_pitch)}]
  if {$x < $pin_margin || $x > $die_right - $pin_margin} {
    continue
  }
  if {$phase > $keepout_low && $phase < $keepout_high} {
    continue
  }
  lappend free $x
}

# clk on the free track nearest the middle, the rest spread evenly on
# either side of it
set middle [expr {$die_right / 2}]
set clock_x [lindex $free 0]
foreach x $free {
  if {abs($x - $middle) < abs($clock_x - $middle)} {
    set clock_x $x
  }
}
set clock_index [lsearch -exact -real $free $clock_x]
set west_tracks [lrange $free 0 [expr {$clock_index - 2}]]
set east_tracks [lrange $free [expr {$clock_index + 2}] end]

proc spread {names tracks} {
  set count [llength $names]
  set room [llength $tracks]
  if {$count > $room} {
    error "$count pins for $room tracks"
  }
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    set slot [expr {$count == 1 ? ($room - 1) / 2 : round($i * ($room - 1) / double($count - 1))}]
    lappend placed [lindex $names $i] [lindex $tracks $slot]
  }
  return $placed
}

set pin_y [expr {$die_top - $pin_depth / 2}]
foreach {name x} [concat [spread $west $west_tracks] [list $pin_clock $clock_x] [spread $east $east_tracks]] {
  place_pin -pin_name $name -layer $pin_layer -location [list $x $pin_y] \
    -pin_size [list [expr {[[$tech findLayer $pin_layer] getWidth] / double($dbu)}] $pin_depth]
}

write_db $::env(OUTPUT_DB)
