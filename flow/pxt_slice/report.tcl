# Placed-design report: timing at both corners, utilization, Vt mix, cells

set stage_mode signoff
source flow/common/open.tcl

estimate_parasitics -placement

# timing
puts "\ntiming (functional mode, placement parasitics, ideal clocks)"
puts [format "  %-6s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS"]
foreach corner {slow fast} {
  puts [format "  %-6s %9.1f ps %9.1f ps %9.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout capacitance slew}

# SEC-DED stage
# From the SRAM read data through the bank select and the decoder to the
# registers behind the lookup result ports.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] \
  -filter "direction == output"]
set result_registers [get_cells -of_objects [get_fanin -to [get_ports {lk_resp_entry* lk_resp_status*}] \
  -startpoints_only -flat]]
set decode_path [find_timing_paths -through $sram_outputs -to $result_registers -path_delay max \
  -corner slow]
puts [format "\nSEC-DED stage, SRAM read data to lookup result: slack %.1f ps at slow" \
  [get_property $decode_path slack]]
report_checks -through $sram_outputs -to $result_registers -path_delay max -corner slow \
  -fields {fanout capacitance slew}

# area and utilization
# Utilization counts standard cells with taps, without fill, over the core
# left by the SRAMs.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area 0.0
set cell_area 0.0
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 taps 0 logic 0 L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts total
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr counts $flavour
  if {[string match SDFH* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

puts "\narea"
puts [format "  core %.1f um2, SRAMs %.1f um2, standard cells with taps %.1f um2" \
  $core_area $macro_area $cell_area]
puts [format "  utilization %.1f%%" [expr {100 * $utilization}]]
puts "\ncells (taps apart)"
dict with counts {
  puts "  total $total: flops $flops, clock gates $clock_gates, buffers and inverters $buffers, other logic $logic"
  puts "  taps $taps"
  puts [format "  LVT %d, RVT %d, SLVT %d (SLVT %.1f%% of cells)" $L $R $SL [expr {100.0 * $SL / $total}]]
}

write_def $::env(REPORT_DIR)/placed.def
