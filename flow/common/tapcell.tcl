# Well taps and end caps

source flow/common/open.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Every row must hold a tap, the short rows in the SRAM channels too.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lappend taps [$inst getBBox]
  }
}
set untapped 0
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set tapped 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set tapped 1
      break
    }
  }
  if {$width < 2 * $tap_distance} {
    incr short_rows
  }
  if {!$tapped} {
    puts "row [$row getName] at [format %.3f [expr {[$box yMin] / double($dbu)}]] um has no tap"
    incr untapped
  }
}
puts "taps [llength $taps], rows [llength [$block getRows]], short rows $short_rows, untapped rows $untapped"
if {$untapped} {
  error "$untapped rows have no tap"
}

write_db $::env(OUTPUT_DB)
