# Top pin placement

source flow/common/open.tcl
source flow/common/pin_order.tcl

set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set strip_bottom $die_top
foreach row [$block getRows] {
  set strip_bottom [expr {min($strip_bottom, [[$row getBBox] yMin] / double($dbu))}]
}

# pin plan
set north [expand_pin_plan $block $pins_north]
set west_groups {}
foreach group $pins_west {
  lassign $group layer names
  lappend west_groups $layer [expand_pin_plan $block $names]
}
set planned $north
foreach {layer names} $west_groups {
  lappend planned {*}$names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $planned [$bterm getName]] < 0} {
    error "port [$bterm getName] is not in the pin plan"
  }
}

# Tracks of a layer between two bounds, clear of that layer's straps.
proc free_tracks {layer_name low high} {
  global block tech dbu core_straps
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set keepout {}
  if {[dict exists $core_straps $layer_name]} {
    set strap [dict get $core_straps $layer_name]
    set pitch [dict get $strap pitch]
    set keepout [list $pitch \
      [expr {[dict get $strap offset] - [dict get $strap spacing]}] \
      [expr {[dict get $strap offset] + 2 * [dict get $strap width] + 2 * [dict get $strap spacing]}]]
  }
  set free {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $low || $position > $high} {
      continue
    }
    if {[llength $keepout]} {
      lassign $keepout pitch keepout_low keepout_high
      set phase [expr {fmod($position, $pitch)}]
      if {$phase > $keepout_low && $phase < $keepout_high} {
        continue
      }
    }
    lappend free $position
  }
  return $free
}

# Names spread evenly over the tracks, first name on the first track.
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

# north edge, west to east
set layer [$tech findLayer $north_layer]
set width [expr {[$layer getWidth] / double($dbu)}]
set tracks [free_tracks $north_layer $pin_margin [expr {$die_right - $pin_margin}]]
puts "north: [llength $north] pins on [llength $tracks] free $north_layer tracks"
foreach {name x} [spread $north $tracks] {
  place_pin -pin_name $name -layer $north_layer -location [list $x [expr {$die_top - $pin_depth / 2}]] \
    -pin_size [list $width $pin_depth]
}

# west edge, north to south
# Each group takes a share of the strip's height in proportion to its pins.
set total 0
foreach {layer names} $west_groups {
  incr total [llength $names]
}
set top [expr {$die_top - $pin_margin}]
set span [expr {$top - $strip_bottom - $pin_margin}]
foreach {layer_name names} $west_groups {
  set bottom [expr {$top - $span * [llength $names] / double($total)}]
  set layer [$tech findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set tracks [lreverse [free_tracks $layer_name $bottom $top]]
  puts "west: [llength $names] pins on [llength $tracks] free $layer_name tracks"
  foreach {name y} [spread $names $tracks] {
    place_pin -pin_name $name -layer $layer_name -location [list [expr {$pin_depth / 2}] $y] \
      -pin_size [list $pin_depth $width]
  }
  set top $bottom
}

write_db $::env(OUTPUT_DB)
