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

# Clock gates held open
# A clock gate whose SE is held at 1, as the shift mode holds it, passes no
# rising edge in OpenSTA, so the registers behind it went untimed here
# while sign-off times them: in revision B's top (run rc1-top-b3) sign-off
# read -3.8 ps of hold in shift mode at FF from the AXI address inputs to
# the AXI slave's registers, behind the AXI clock gate, which this plan
# never listed. Every gate's SE pin is set to 0 before the constraints are
# read, so that those registers are timed, and count in the mean register
# arrival that the port budgets' reference register is chosen by (set
# after the constraints, the gates passed the edge, but the reference
# register stood 15.4 ps later than sign-off's and the path read +11.6 ps).
# The gate's clock arc is the same. An enable check of a gate whose SE
# driver is at 1 is left out of the plan, since an open gate does not look
# at its enable.
set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set se [$inst findITerm SE]
    if {$se ne "NULL" && [$se getNet] ne "NULL"} {
      lappend gate_enables [$inst getName]
    }
  }
}
if {[llength $gate_enables] > 0} {
  set_case_analysis 0 [get_pins [lmap name $gate_enables {string cat $name /SE}]]
}

# Parasitics before the constraints, as sign-off reads them, so that each
# port budget's reference register is chosen on the annotated clock
# arrivals (the final report of run rc1-top-b read -40.3 ps of hold at an
# output against a reference chosen before the SPEF, and +27.9 ps after
# it), and again after them, since a load that the SDC sets is timed
# wrongly until the SPEF is read again.
read_spef $::env(SPEF)
read_sdc [dict get $mode_sdc $mode]
read_spef $::env(SPEF)

set opened_enables [dict create]
foreach name $gate_enables {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/SE]] -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $name/SE]]]
  }
  if {$driver ne "" && [sta::pin_sim_logic_value [lindex $driver 0]] eq "1"} {
    dict set opened_enables [get_full_name [get_pins $name/ENA]] 1
  }
}
puts "hold plan: $mode mode, $corner corner: [dict size $opened_enables] of [llength $gate_enables] clock gates held open by SE"

set plan [open $::env(PLAN_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[dict exists $opened_enables $endpoint]} {
    continue
  }
  puts $plan [format "%s %.2f" $endpoint [get_property $path slack]]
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
