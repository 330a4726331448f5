# Flat timing of mazama_pxt with each slice as its routed netlist

source flow/common/asap7.tcl
suppress_msg 1111 1140 1212

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift} || $corner ni {slow fast}} {
  error "FLAT_MODE must be func or shift and FLAT_CORNER slow or fast"
}
set top_dir build/mazama_pxt
if {[info exists ::env(TOP_DIR)]} {
  set top_dir $::env(TOP_DIR)
}
set slice_dir build/pxt_slice
if {[info exists ::env(SLICE_DIR)]} {
  set slice_dir $::env(SLICE_DIR)
}
set slice_count 4

# inputs
# Every file is looked for ahead of reading, so that a missing one stops
# the session before a partial design is timed.
set sram_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]
set sdc constraints/mazama_pxt/$mode.sdc
set inputs [concat [set ${corner}_libs] $sram_libs \
  [list $slice_dir/final.v $top_dir/final.v $slice_dir/final.spef $top_dir/final.spef $sdc]]
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

puts "flat timing of mazama_pxt, $mode mode, $corner corner"
foreach file [list $top_dir/final.v $top_dir/final.spef $slice_dir/final.v $slice_dir/final.spef] {
  puts [format "  %-40s %s" $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1]]
}

# Liberty and netlists
# The SRAMs have one typical view, which serves both corners. The slice is
# read as its netlist, never as its timing model, so pxt_slice must link as
# a hierarchical cell.
foreach lib [concat [set ${corner}_libs] $sram_libs] {
  read_liberty $lib
}
if {[llength [get_lib_cells -quiet */pxt_slice]]} {
  error "a Liberty model of pxt_slice is loaded"
}
read_verilog $slice_dir/final.v
read_verilog $top_dir/final.v
if {![link_design -no_black_boxes mazama_pxt]} {
  error "mazama_pxt does not link"
}
for {set n 0} {$n < $slice_count} {incr n} {
  set slice [get_cells -quiet u_slice$n]
  if {[llength $slice] != 1 || ![get_property $slice is_hierarchical]} {
    error "u_slice$n is not linked to the pxt_slice netlist"
  }
}

# parasitics
# Each slice copy takes the slice's SPEF under its own instance path. A net
# that crosses a slice edge joins the top's part to the slice's part.
read_spef $top_dir/final.spef
for {set n 0} {$n < $slice_count} {incr n} {
  read_spef -path u_slice$n $slice_dir/final.spef
}

# A driver whose net reaches no load has no wire to extract, such as an
# unused port bit or a clock tree's dummy load, and is left out of the
# count.
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr count
    }
  }
  $pins finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no parasitic annotation report"
}
set unannotated {}
set partly {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "partially"} {
    lappend partly $name
    continue
  }
  if {[string first / $name] < 0} {
    set pin [sta::find_pin $name]
  } else {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq "" || [load_count $pin] > 0} {
    lappend unannotated $name
  }
}
puts "  drivers without parasitics: $listed, of which [llength $unannotated] have loads"
puts "  drivers partly annotated: $partial"
if {[llength $unannotated] || $partial} {
  foreach name [lrange [concat $unannotated $partly] 0 19] {
    puts "    $name"
  }
  error "SPEF leaves [llength $unannotated] loaded drivers unannotated and $partial partly annotated"
}

# constraints
# FLAT_SETUP_UNCERTAINTY_PS, where set, replaces every clock's setup
# uncertainty; the fault run (make flat-timing-faults) sets it so that the
# check must fail.
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(FLAT_SETUP_UNCERTAINTY_PS)] && $::env(FLAT_SETUP_UNCERTAINTY_PS) ne ""} {
  set uncertainty $::env(FLAT_SETUP_UNCERTAINTY_PS)
  if {![string is double -strict $uncertainty] || $uncertainty < 0} {
    error "FLAT_SETUP_UNCERTAINTY_PS must be a number of ps, not $uncertainty"
  }
  set_clock_uncertainty -setup $uncertainty [all_clocks]
  puts "  setup uncertainty of every clock set to $uncertainty ps"
}

# unclocked registers
# A register whose clock pin sees no rising edge starts and ends no path,
# so it would drop out of the figures below without a word.
sta::find_timing
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "  register clock pins without a rising clock edge: [llength $unclocked]"
foreach name [lrange $unclocked 0 4] {
  puts "    $name"
}

# A path is inside a slice when it starts and ends in the same copy, and
# top only when it touches no slice.
proc slice_of {pin} {
  if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return ""
}

proc path_class {path_end} {
  set start [slice_of [get_property $path_end startpoint]]
  set end [slice_of [get_property $path_end endpoint]]
  if {$start eq "" && $end eq ""} {
    return top
  }
  if {$start eq $end} {
    return slice
  }
  return crossing
}

set class_names {slice "inside a slice" crossing "between top and slice" top "top only"}
set path_limit 10
# The verdict: an endpoint under 0 ps of slack in either check fails the run.
set verdict {}

foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 \
    -endpoint_path_count 1 -sort_by_slack]

  set worst [dict create]
  set total [dict create all 0.0 slice 0.0 crossing 0.0 top 0.0]
  set failing [dict create all 0 slice 0 crossing 0 top 0]
  set count [dict create all 0 slice 0 crossing 0 top 0]
  set listed [dict create slice {} crossing {} top {}]
  foreach path_end $ends {
    set slack [expr {[$path_end slack] * 1e12}]
    set class [path_class $path_end]
    foreach key [list all $class] {
      dict incr count $key
      if {![dict exists $worst $key]} {
        dict set worst $key $slack
      }
      if {$slack < 0} {
        dict incr failing $key
        dict set total $key [expr {[dict get $total $key] + $slack}]
      }
    }
    if {[llength [dict get $listed $class]] < $path_limit} {
      dict lappend listed $class [list $slack [get_property $path_end startpoint] \
        [get_property $path_end endpoint]]
    }
  }

  if {[dict get $failing all] > 0} {
    lappend verdict [format "%s %d endpoints (worst %.1f ps)" $check [dict get $failing all] [dict get $worst all]]
  }
  puts "\n$check, worst path to each endpoint"
  puts [format "  %-22s %10s %12s %8s %10s" paths "WNS ps" "TNS ps" failing endpoints]
  foreach key {all slice crossing top} {
    set name [expr {$key eq "all" ? "all" : [dict get $class_names $key]}]
    set wns [expr {[dict exists $worst $key] ? [format %.1f [dict get $worst $key]] : "none"}]
    puts [format "  %-22s %10s %12.1f %8d %10d" $name $wns [dict get $total $key] \
      [dict get $failing $key] [dict get $count $key]]
  }

  foreach key {slice crossing top} {
    puts "\n$check, $path_limit worst paths [dict get $class_names $key]"
    puts [format "  %9s  %s" "slack ps" "startpoint -> endpoint"]
    foreach path [dict get $listed $key] {
      lassign $path slack start end
      puts [format "  %9.1f  %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
    }
  }

  # Path ends die with the next search, so the full reports come last and
  # name their paths by pin.
  foreach key {slice crossing top} {
    set path [lindex [dict get $listed $key] 0]
    if {$path eq ""} {
      continue
    }
    lassign $path slack start end
    puts "\n$check, worst path [dict get $class_names $key]"
    report_checks -path_delay $delay -from $start -to $end \
      -fields {fanout capacitance slew} -format full_clock_expanded
  }
}

puts ""
if {[llength $verdict]} {
  puts "FLAT FAIL: $mode $corner: [join $verdict {, }]"
  exit 1
}
puts "FLAT PASS: $mode $corner"
