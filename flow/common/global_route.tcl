# Global route, then repair with global-route parasitics

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/slack.tcl

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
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
