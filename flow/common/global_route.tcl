# Global route, then repair with global-route parasitics

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/slack.tcl

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# block pins onto the tracks
# A slice's pins lie on the top's M5 tracks only where the slice stands on
# a multiple of the M5 pitch. With channels of 10.044 um, slices 1 and 3
# did not, and the router found no access point for their pins (DRT-0073).
# The domain tables' M4 pins likewise need the table on a multiple of the
# M4 pitch in y, and the detailed router found no path into the completion
# table's pins 12 nm off the tracks (DRT-0255). Each macro named in
# track_snap_macros moves along its axis by under half a pitch; the
# channels hold no rows, and the tables keep a 2 um halo.
if {[info exists track_snap_macros]} {
  foreach {master_name pitch axis} $track_snap_macros {
    set step [expr {round($pitch * $dbu)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      lassign [$inst getLocation] x y
      set snapped_x [expr {round(double($x) / $step) * $step}]
      set snapped_y $y
      if {$axis eq "y"} {
        set snapped_x $x
        set snapped_y [expr {round(double($y) / $step) * $step}]
      }
      # A macro at the die's edge snaps inwards: rounded outwards, slice 3
      # of run pass-top-6 stood 12 nm past the east edge.
      set die [$block getDieArea]
      set master [$inst getMaster]
      if {$snapped_x + [$master getWidth] > [$die xMax]} {
        incr snapped_x -$step
      }
      if {$snapped_y + [$master getHeight] > [$die yMax]} {
        incr snapped_y -$step
      }
      if {$snapped_x < [$die xMin]} {
        incr snapped_x $step
      }
      if {$snapped_y < [$die yMin]} {
        incr snapped_y $step
      }
      if {$snapped_x != $x || $snapped_y != $y} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $snapped_x $snapped_y
        $inst setPlacementStatus $status
        puts [format "global route: %s moved %.3f um in %s onto the tracks" [$inst getName] \
          [expr {double($snapped_x - $x + $snapped_y - $y) / $dbu}] $axis]
      }
    }
  }
}

# routing keepouts over blocks
# The slice's abstract leaves the gaps between its shapes open, and global
# route then put top nets into them deep inside slice 1, where it had no
# room (4 overflowing edges). Each block named in block_keepouts is closed
# on the listed layers except for a band along its north edge, which holds
# its pins.
if {[info exists block_keepouts]} {
  foreach {master_name layers band} $block_keepouts {
    set band_dbu [expr {round($band * $dbu)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set box [$inst getBBox]
      foreach layer_name $layers {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
          [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $band_dbu}]
      }
    }
  }
}

# An overflow that the router can't clear stops the stage.
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file rootname $::env(OUTPUT_DB)]_congestion.rpt

# repair
estimate_parasitics -global_routing
report_worst "before repair"

# Extraction after detailed route gave 144 pins over the slew limit that
# global-route parasitics had passed, mostly on long nets of high fanout,
# so the margins here are wider than at placement.
# The incremental route after repair moves wires, and in run pass-top-6
# hold at FF went from +10.0 ps, as repair left it, to -47.8 ps, and one
# pin's slew to 368 ps. A level may ask for further rounds of repair
# (route_repair_rounds) while hold at either corner or slew still misses.
set round 1
while {1} {
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_setup_bounded
  repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement
  set suffix [expr {$round == 1 ? "" : "_$round"}]
  global_route -end_incremental -verbose \
    -congestion_report_file [file rootname $::env(OUTPUT_DB)]_congestion_repair$suffix.rpt
  global_connect

  estimate_parasitics -global_routing
  report_worst "after repair round $round"
  set hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
  set slews [sta::max_slew_violation_count]
  puts [format "repair round %d: hold %.1f ps, %d slew violations" $round $hold $slews]
  if {$round >= $route_repair_rounds || ($hold >= 0 && $slews == 0)} {
    break
  }
  incr round
}
report_checks -path_delay max -corner slow -fields {fanout capacitance slew}
report_checks -path_delay min -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT_DB)
