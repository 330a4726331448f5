# Electrical repair after placement: tie fanout, slew, capacitance, fanout

source flow/common/open.tcl

foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
  if {[llength [get_cells -quiet -hierarchical -filter "ref_name == $cell"]]} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
  }
}

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
global_connect

write_db $::env(OUTPUT_DB)
