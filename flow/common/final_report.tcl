# Routed-design report, one mode and one corner a session

source flow/common/asap7.tcl
source $::env(SETTINGS)
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# One corner a session, as sign-off times it. With two loaded, the early
# clock arrivals of one corner would mix with the late ones of the other.
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
define_corners $corner
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SDC picks each port budget's reference register by its clock arrival,
# so the parasitics come first. Read before them, the reference in revision
# B's top (run rc1-top-b, after the ECO route) was a register clocked at
# 464.9 ps at FF instead of one at 396.4 ps, and req_out_hdr[49] read -40.3
# ps of hold instead of +27.9 ps. The SPEF is read again after the SDC's
# port loads.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc [dict get $mode_sdc $mode]
read_spef $::env(SPEF)

puts "\n== $mode mode, $corner corner, extracted parasitics, propagated clocks"

# timing
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns [sta::total_negative_slack -max]]
puts [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew}
report_checks -path_delay min -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$mode ne "func"} {
  exit
}

# clock arrivals
# Late arrival of the rising edge at every clock pin of a register, clock
# gate or macro, and the spread of each group around its mean.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [expr {[$path arrival] * 1e12}]
}

proc spread {name values} {
  if {[llength $values] == 0} {
    puts [format "  %-28s none" $name]
    return
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "  %-28s %6d pins  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps  off mean %5.1f ps" \
    $name [llength $values] $low $mean $high [expr {$high - $low}] \
    [expr {max($high - $mean, $mean - $low)}]]
}

proc clock_group {inst cell} {
  foreach {pattern group} $::clock_group_patterns {
    if {[string match $pattern $inst]} {
      return $group
    }
  }
  if {[string match SDFH* $cell]} {
    return registers
  }
  if {[string match ICG* $cell]} {
    return "clock gates"
  }
  return "macro $cell"
}

sta::find_timing
set groups [dict create]
set max_clock_slew 0.0
set max_slew_pin {}
set untimed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[regexp {^(SDFH|ICG)} $cell]} {
    set pin_name CLK
  } elseif {[$master isBlock]} {
    set pin_name clk
  } else {
    continue
  }
  set pin [get_pins "[$inst getName]/$pin_name"]
  set value [arrival $pin]
  if {$value eq ""} {
    incr untimed
    continue
  }
  dict lappend groups [clock_group [$inst getName] $cell] $value
  set slew [get_property $pin slew_max]
  if {$slew > $max_clock_slew} {
    set max_clock_slew $slew
    set max_slew_pin [get_full_name $pin]
  }
}

puts "\nclock arrival at $corner (late, ps)"
foreach group [lsort [dict keys $groups]] {
  spread $group [dict get $groups $group]
}
puts [format "  largest clock pin slew %.1f ps at %s" $max_clock_slew $max_slew_pin]
puts "  clock pins without an arrival: $untimed"
if {$untimed > 0} {
  error "clock pins without an arrival: $untimed"
}

# port registers
set port_registers {}
foreach pin [get_pins -of_objects [get_cells -of_objects [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]] -filter "is_clock == 1"] {
  set value [arrival $pin]
  if {$value ne ""} {
    lappend port_registers $value
  }
}
spread "registers on port paths" $port_registers

if {$corner ne "slow"} {
  exit
}

# hold buffers
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "\nhold buffers: $hold_buffers"

# area, utilization and Vt mix
source flow/common/cell_counts.tcl
print_area
print_counts $counts

if {[info exists level_report]} {
  source $level_report
}
