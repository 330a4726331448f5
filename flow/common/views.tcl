# Abstract and timing model of one corner, for the level above or for hand-off

source flow/common/asap7.tcl
source $::env(SETTINGS)
set_thread_count $::env(NUM_CORES)

# One corner a session. With both loaded, write_timing_model gives the
# fast model the slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
if {$corner eq "typical"} {
  set typical_libs [string map {_SS_ _TT_ _slow.lib _typical.lib} $slow_libs]
}
define_corners $corner
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# A routed level is timed with its tree and its own parasitics.
set spef $::env(VIEW_SPEF)
if {$spef ne ""} {
  set ::clock_tree_built 1
}

# view constraints
# The functional SDC without set_driving_cell, because the model would
# count that cell's delay into every arc. scan_en stays free so that the
# model keeps the shift arcs.
set sdc_file [open $signoff_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {} sdc_text
set design [$block getName]
set view_sdc $view_dir/${design}_views.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $sdc_text
close $sdc_file
set ::scan_paths_timed 1
read_sdc $view_sdc
unset_case_analysis [get_ports scan_en]

if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

set lib_path $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_path

# The model lists the supply pins as signal inputs, which synthesis and
# the timer would take for unconnected inputs. They go, as in the SRAM
# models of the kit, and the LEF keeps them as supply pins.
set lib_file [open $lib_path]
set lib_text [read $lib_file]
close $lib_file
set removed [regsub -all {\n\s*pin\("(VDD|VSS)"\) \{[^\}]*\}} $lib_text {} lib_text]
if {$removed != 2} {
  error "expected VDD and VSS in $lib_path, found $removed supply pins"
}
set lib_file [open $lib_path w]
puts -nonewline $lib_file $lib_text
close $lib_file
# The abstract keeps each layer's shapes, bloated by their spacing. With
# one obstruction over the whole outline on M1 to M6, the top's detailed
# router found no access point for the slice's pins (DRT-0073).
# The slice's own wire where it meets a pin comes out as an obstruction
# inside the pin: on free_id[9] the top's router then kept an end-of-line
# marker against it in every slice (run pass-top-5). Obstructions wholly
# inside a pin shape of their layer add nothing and are dropped. In
# revision B's slice (run rc1-slice-b) the wire's end reaches 7 nm below
# the pin's lower edge on free_id[9] and four other M5 pins, and the top's
# ECO kept the same marker in every slice (run rc1-top-b). An obstruction
# that overlaps a pin shape of its layer is that pin's own metal, as any
# other net there would be a short, and one that also lies within
# pin_reach_um of the pin on every side is dropped as well: the top's
# wires keep their spacing to the pin, which covers that sliver.
set pin_reach_um 0.03
proc inside_pin {pin_rects layer box} {
  global pin_reach_um
  if {![dict exists $pin_rects $layer]} {
    return 0
  }
  lassign $box x1 y1 x2 y2
  foreach rect [dict get $pin_rects $layer] {
    lassign $rect px1 py1 px2 py2
    if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
      return 1
    }
    set overlaps [expr {min($x2, $px2) > max($x1, $px1) && min($y2, $py2) > max($y1, $py1)}]
    if {$overlaps && $x1 >= $px1 - $pin_reach_um && $y1 >= $py1 - $pin_reach_um
        && $x2 <= $px2 + $pin_reach_um && $y2 <= $py2 + $pin_reach_um} {
      return 1
    }
  }
  return 0
}

proc drop_obstructions_inside_pins {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set pin_rects [dict create]
  set section none
  set layer {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
      set section pin
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      dict lappend pin_rects $layer [list $x1 $y1 $x2 $y2]
    }
  }
  set kept {}
  set dropped 0
  set section none
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "obs" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]
              && [inside_pin $pin_rects $layer [list $x1 $y1 $x2 $y2]]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  return $dropped
}

# Each shape of the slice kept 695,911 rectangles in the abstract (run
# pass-top-6), and sign-off's routing check at the top took 72 minutes for
# the first third of the die: the router's check of a 20 x 20 um box read
# 30 to 211 s over a slice against 7 to 13 s over the strip (2 threads).
# With M1 to M4 closed by one obstruction each below the pin band, the same
# boxes took 3 to 6 s. The top's global route keeps its nets out of the
# slice below the band on M1 to M6 anyway (block_keepouts). Layers named in
# abstract_merged_layers lose every obstruction that ends below the band of
# abstract_pin_band um along the north edge and east of the band of
# abstract_west_band um along the west edge, and get one rectangle over
# the rest of the outline; shapes that reach into a band stay.
proc merge_obstructions {path layers band west_band} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set width {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      break
    }
  }
  if {$width eq ""} {
    error "no SIZE in $path"
  }
  set cut [expr {$height - $band}]
  set kept {}
  set dropped 0
  set merged 0
  set section none
  set layer {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
      lappend kept $line
      foreach merged_layer $layers {
        lappend kept "    LAYER $merged_layer ;" [format "      RECT %.3f 0 %.3f %.3f ;" $west_band $width $cut]
        incr merged
      }
      continue
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section none
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "obs" && $layer in $layers
              && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]
              && $y2 <= $cut && $x1 >= $west_band} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$merged != [llength $layers]} {
    error "expected one OBS section in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  return $dropped
}

# mean register latency
# The model gives the shortest and longest paths from the clock pin into
# the level (its SRAMs and its latest register), not where its registers
# see the edge on the whole. The level above leads the pin by the mean
# register latency at the slow corner, which goes beside the model. The
# model's longest path (343.2 ps) led the slices' pins by 58 ps more than
# their registers' mean in run pass-top-12, and the slices' registers saw
# the edge 49 to 100 ps before the top's registers that they talk to.
if {$corner eq "slow"} {
  sta::find_timing
  set latencies {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFH|DFFL|SDFL)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "views: no clock arrival at [$inst getName]/CLK"
    }
    lappend latencies [expr {[$path arrival] * 1e12}]
  }
  if {[llength $latencies] == 0} {
    error "views: no registers found for the mean register latency"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set latency_file [open $view_dir/${design}_latency.tcl w]
  puts $latency_file "# Written by flow/common/views.tcl: mean late rising arrival (ps) at the"
  puts $latency_file "# [llength $latencies] register clock pins of $design at the slow corner, from its clock pin"
  puts $latency_file [format "set register_latency %.1f" $mean]
  close $latency_file
  puts [format "views: mean register latency %.1f ps over %d registers" $mean [llength $latencies]]
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 1 $view_dir/$design.lef
  puts "views: [drop_obstructions_inside_pins $view_dir/$design.lef] obstructions inside or at the ends of pins dropped"
  if {[info exists abstract_merged_layers]} {
    set west_band 0.0
    if {[info exists abstract_west_band]} {
      set west_band $abstract_west_band
    }
    puts "views: [merge_obstructions $view_dir/$design.lef $abstract_merged_layers $abstract_pin_band $west_band]\
      obstructions on $abstract_merged_layers below the pin band merged"
  }
}
