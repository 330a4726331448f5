# Hold misses of one mode at one corner on the extracted layout, for the ECO

source flow/common/asap7.tcl
source $::env(SETTINGS)
set_thread_count $::env(NUM_CORES)
source flow/common/slack.tcl
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# One corner a session, as sign-off times it, so that a generated clock
# takes its own corner's latency.
set corner $::env(PLAN_CORNER)
set mode $::env(PLAN_MODE)
if {$corner eq "typical"} {
  set typical_libs [string map {_SS_ _TT_ _slow.lib _typical.lib} $slow_libs]
}
define_corners $corner
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
# Parasitics before the constraints, as sign-off reads them, so that each
# port budget's reference register is chosen on the annotated clock
# arrivals, and again after them, since a load that the SDC sets is timed
# wrongly until the SPEF is read again. With the SDC first, the plan of
# revision B's top (run rc1-top-b2) saw the AXI address inputs' hold in
# shift mode at FF with more than 10 ps to spare, and sign-off read -3.8 ps
# on 10 endpoints.
read_spef $::env(SPEF)
read_sdc [dict get $mode_sdc $mode]
read_spef $::env(SPEF)

set plan [open $::env(PLAN_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
  puts $plan [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $plan
puts [format "hold plan: %s mode, %s corner: %d endpoints under %.1f ps, worst %.1f ps" $mode $corner \
  $count $hold_margin [sta::worst_slack -min]]

# Room around the clock pins that the ECO may delay (useful skew): for each
# cell listed, and for a clock gate each register that it clocks through
# buffers, the least hold slack at any input other than the clock and the
# scan input, the least setup slack of the paths that leave from it, and
# the hold slack of each scan input, in this mode and corner.
if {[info exists ::env(SKEW_CELLS)] && $::env(SKEW_CELLS) ne ""} {
  set block [ord::get_db_block]
  set file [open $::env(SKEW_CELLS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set room [open $::env(SKEW_OUT) w]
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set cells [clocked_cells [$block findInst $name]]
    set hold 1e30
    set setup 1e30
    set scan {}
    foreach inst $cells {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set port [get_property $pin lib_pin_name]
        if {$port in {CLK GCLK}} {
          continue
        }
        if {[get_property $pin direction] eq "input"} {
          set slack [get_property $pin slack_min]
          if {$slack eq ""} {
            continue
          }
          # A scan input's hold can be mended by a buffer in the chain
          if {$port eq "SI"} {
            lappend scan [get_full_name $pin] $slack
          } elseif {$slack < $hold} {
            set hold $slack
          }
        } else {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && $slack < $setup} {
            set setup $slack
          }
        }
      }
    }
    puts $room [format "cell %s %d %.2f %.2f" $name [llength $cells] $hold $setup]
    foreach {pin slack} $scan {
      puts $room [format "scan %s %s %.2f" $name $pin $slack]
    }
  }
  close $room
}
