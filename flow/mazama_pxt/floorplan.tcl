# Top floorplan with the slice row and the strip

source flow/common/open.tcl

# slices, west to east by number
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  if {![regexp $slice_number_pattern [$inst getName] -> number]} {
    error "no slice number in [$inst getName]"
  }
  lappend slices [list $number $inst]
}
set slices [lmap slice [lsort -integer -index 0 $slices] {lindex $slice 1}]
if {[llength $slices] != $slice_count} {
  error "found [llength $slices] $slice_master instances, expected $slice_count"
}
set master [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# width from the slice row
# Channels are whole sites, so the die stays on the site grid.
set channel [expr {ceil($slice_channel / $site_width - 0.001) * $site_width}]
if {$channel > $slice_channel_max} {
  error [format "slice channel %.3f um is over %.1f um" $channel $slice_channel_max]
}
set die_width [expr {$slice_count * $slice_width + ($slice_count - 1) * $channel}]

# strip height
# Scan flops are wider than the plain ones and the taps come later, so
# both are counted before the height is chosen. Taps stand every
# tap_distance in every other row, with one at each row end.
set cell_area 0.0
set table_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getName] eq $table_master} {
    set table_width [expr {[$cell getWidth] / double($dbu)}]
    set table_height [expr {[$cell getHeight] / double($dbu)}]
    set table_area [expr {$table_area + ($table_width + 2 * $macro_halo) * ($table_height + 2 * $macro_halo)}]
  }
  if {[$cell isBlock]} {
    continue
  }
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$cell getName] -> plain flavour]} {
    set cell [[ord::get_db] findMaster [dict get $scan_swap $plain]_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
}
set tap [[ord::get_db] findMaster $tap_cell]
set tap_area_per_um [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu) \
  * ($die_width / $tap_distance / 2 + 2) / $row_height}]
set fitted_height [expr {($cell_area / $utilization_target + $table_area) \
  / ($die_width - $tap_area_per_um / $utilization_target) + $macro_halo}]
set least_height [expr {$table_height + 2 * $macro_halo + $strip_rows_above_tables * $row_height}]
puts [format "top cells with scan %.1f um2, taps about %.1f um2, domain tables with halos %.1f um2" \
  $cell_area [expr {$tap_area_per_um * $fitted_height}] $table_area]
puts [format "strip for %.0f%% utilization: %.2f um, least for a table SRAM: %.2f um" \
  [expr {100 * $utilization_target}] $fitted_height $least_height]
if {$strip_height eq ""} {
  set strip_height [expr {max($fitted_height, $least_height)}]
}
set strip_height [expr {ceil($strip_height / (2 * $row_height) - 0.001) * 2 * $row_height}]
set die_height [expr {$slice_height + $strip_height}]
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um, channels %.3f um, strip %.3f um" \
  $die_width $die_height $slice_width $slice_height $channel $strip_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# slice row, flush with the south edge
set x 0.0
foreach inst $slices {
  place_macro -macro_name [$inst getName] -location [list $x 0.0] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $slice_width + $channel}]
}

# strip rows
# Rows over the slices and the channels go, so the channels stay plain.
# The strip starts a halo above the slices, whose abstract reaches a few
# nanometres past their outline. The rail of the top row lies on the die
# edge, where the grid can't put vias on it, so that row goes too.
set strip_bottom [expr {round(($slice_height + $macro_halo) * $dbu)}]
set die [$block getDieArea]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_bottom || [$box yMax] >= [$die yMax]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "strip rows [llength [$block getRows]], removed $removed"

write_db $::env(OUTPUT_DB)
