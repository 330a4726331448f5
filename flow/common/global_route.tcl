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
# Each block named in track_snap_macros moves by under half a pitch; the
# channels hold no rows, so no cell is in the way.
if {[info exists track_snap_macros]} {
  foreach {master_name pitch} $track_snap_macros {
    set step [expr {round($pitch * $dbu)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      lassign [$inst getLocation] x y
      set snapped [expr {round(double($x) / $step) * $step}]
      if {$snapped != $x} {
        $inst setPlacementStatus PLACED
        $inst setLocation $snapped $y
        $inst setPlacementStatus FIRM
        puts [format "global route: %s moved %.3f um onto the M5 tracks" [$inst getName] \
          [expr {double($snapped - $x) / $dbu}]]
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
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_args
}
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose \
  -congestion_report_file [file rootname $::env(OUTPUT_DB)]_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_worst "after repair"
report_checks -path_delay max -corner slow -fields {fanout capacitance slew}
report_checks -path_delay min -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT_DB)
