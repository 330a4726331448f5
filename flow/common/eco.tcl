# Routed-database ECO: router markers, hold buffers and Vt swaps on the
# extracted layout

set ::clock_tree_built 1
set stage_mode signoff
source flow/common/open.tcl
source flow/common/slack.tcl
set eco_swap_rounds 60

# Each change that moves wires (markers, hold buffers) is made in one round
# of incremental routing, and the layout is extracted again after it.
# Extraction runs in a session of its own, because it drops the router's
# patches from the database it reads, and sign-off then found thousands of
# M2 to M5 minimum-area markers. The SPEF is read once for each corner.
# Read once, it left the fast corner's hold a few picoseconds off.
proc read_extracted {db} {
  set spef [file rootname $::env(OUTPUT_DB)].spef
  exec env INPUT_DB=$db SPEF_OUT=$spef openroad -no_init -no_splash -exit \
    flow/common/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# router markers
# Markers that the detailed route left stand in its report. The nets that
# they name lose their wires and are routed again, global and detailed.
# Markers left after that are reported and go on to sign-off, so that a
# dirty pass still reaches its GDS and every check.
proc marker_nets {report} {
  set names {}
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Vt swaps
# A cell and its other Vt flavours share footprint and pins, so a swap
# needs no new placement or routing. Each round takes the worst setup path
# at the slow corner and moves every cell on it to SLVT, and a round that
# costs hold is taken back. The resizer's own swap crashed in a global
# router callback, and repair that moved or added cells and then routed
# every net again changed the clock wires and left setup 38 ps worse.
# A clock gate is swapped only where its enable ends the path: the SLVT
# gate's enable setup is 20 to 25 ps shorter at SS than the RVT one's.
proc swap_path {path} {
  set swapped {}
  set points [get_property $path points]
  set last [lindex $points end]
  foreach point $points {
    set pin [get_property $point pin]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set inst [get_cells -quiet -of_objects $pin]
    if {[llength $inst] != 1} {
      continue
    }
    set odb_inst [sta::sta_to_db_inst $inst]
    set master [[$odb_inst getMaster] getName]
    if {![regexp {^((?!SDF|ICG|TAP).*)_ASAP7_75t_(L|R)$} $master -> base]
        && !($point eq $last && [regexp {^(ICG.*)_ASAP7_75t_(L|R)$} $master -> base])} {
      continue
    }
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster ne "NULL" && [lsearch -exact $swapped $odb_inst] < 0} {
      lappend swapped $odb_inst $master
      $odb_inst swapMaster $faster
    }
  }
  return $swapped
}

# Rounds of one kind of change on the worst setup path at the slow corner,
# until setup meets its margin or the path offers nothing more. A round
# that costs hold, or leaves the worst setup slack lower (a larger cell
# loads its driver; top run pass-top-14), is taken back. The changed cells
# are returned.
proc improve_rounds {move what} {
  global eco_swap_rounds setup_margin
  set changed {}
  for {set round 0} {$round < $eco_swap_rounds} {incr round} {
    if {[sta::worst_slack -corner slow -max] >= $setup_margin} {
      break
    }
    # The path end goes with the timer's next query, so slack is read first.
    set hold_before [sta::worst_slack -corner fast -min]
    set setup_before [sta::worst_slack -corner slow -max]
    # One path comes back for each path group; the worst is taken.
    set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
    set moved [$move $path]
    if {[llength $moved] == 0} {
      puts "eco: nothing left on the worst path: $what"
      break
    }
    set hold_lost [expr {[sta::worst_slack -corner fast -min] < min(0.0, $hold_before)}]
    if {$hold_lost || [sta::worst_slack -corner slow -max] < $setup_before} {
      foreach {inst master} $moved {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      puts "eco: round $round taken back for [expr {$hold_lost ? {hold} : {setup}}]: $what"
      break
    }
    foreach {inst master} $moved {
      if {$inst ni $changed} {
        lappend changed $inst
      }
    }
    puts [format "eco: round %d, %d cells %s, setup %.1f ps" $round [expr {[llength $moved] / 2}] $what \
      [sta::worst_slack -corner slow -max]]
  }
  return $changed
}

# Where the level sets eco_swap_endpoints, every endpoint still under the
# margin then takes its own worst path in turn, worst first, since the
# rounds above stop at the first path that offers nothing more. In revision
# B's top of build rc3 that path, into a completion queue gate, was SLVT
# throughout after the second pass, and sign-off found 53 endpoints under
# 0 ps, among them paths with R and L cells. A change that costs hold,
# lowers the worst setup slack, or leaves its endpoint no better is taken
# back. The changed cells are returned.
proc improve_endpoints {move what} {
  global setup_margin
  set names {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set changed {}
  set kept 0
  foreach name $names {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    if {$endpoint eq ""} {
      error "eco: endpoint $name not found"
    }
    # A path end goes with the timer's next query, so the worst slacks are
    # read before the path is found.
    set hold_before [sta::worst_slack -corner fast -min]
    set setup_before [sta::worst_slack -corner slow -max]
    set path [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
    if {$path eq ""} {
      continue
    }
    set slack_before [get_property $path slack]
    if {$slack_before >= $setup_margin} {
      continue
    }
    set moved [$move $path]
    if {[llength $moved] == 0} {
      continue
    }
    set slack_after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0] slack]
    set hold_lost [expr {[sta::worst_slack -corner fast -min] < min(0.0, $hold_before)}]
    if {$hold_lost || [sta::worst_slack -corner slow -max] < $setup_before || $slack_after <= $slack_before} {
      foreach {inst master} $moved {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      continue
    }
    incr kept
    foreach {inst master} $moved {
      if {$inst ni $changed} {
        lappend changed $inst
      }
    }
  }
  puts [format "eco: %s on %d of %d endpoints under the margin, %d cells, setup %.1f ps" $what $kept \
    [llength $names] [llength $changed] [sta::worst_slack -corner slow -max]]
  return $changed
}

# Buffers in front of one pin, standing at its cell. The names given get a
# number appended, so the instances returned are kept.
proc buffer_pin {pin inst master count prefix index_name} {
  upvar $index_name index
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set buffers {}
  for {set n 0} {$n < $count} {incr n} {
    set buffer [insert_buffer -buffer_cell $master -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]
    lappend buffers [sta::sta_to_db_inst $buffer]
    incr index
  }
  return $buffers
}

# Each endpoint of a hold plan keeps its worst miss over modes and corners.
proc merge_hold_plan {plan_file worst_name} {
  upvar $worst_name worst
  set file [open $plan_file]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line pin_name slack
    if {![dict exists $worst $pin_name] || $slack < [dict get $worst $pin_name]} {
      dict set worst $pin_name $slack
    }
  }
  close $file
}

# The cells given are legalized while every other placed cell is locked.
proc legalize_only {cells} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Routing of new and moved cells
# The old cells are locked while the new ones are legalized. The router
# keeps the access points that it found for untouched cells, and one beside
# a new buffer can lose its own (DRT-1231). The signal nets of every cell
# within a micron of a new buffer are routed again. Leaving out nets with
# more than 8 loads (run pass-slice-10) brought DRT-1231 back on a scan
# enable net. Where eco_buffer_padding is set, the new cells keep that many
# sites free on each side: in run pass-top-15 306 hold buffers, most of them
# abutting their registers, left a scan input without an access point.
proc route_new_cells {old_insts new_buffers reroute_name} {
  global eco_buffer_padding
  upvar $reroute_name reroute_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $old_insts {
    $inst setPlacementStatus LOCKED
  }
  if {[info exists eco_buffer_padding] && $eco_buffer_padding > 0} {
    set names {}
    foreach inst $new_buffers {
      lappend names [$inst getName]
    }
    set_placement_padding -instances [get_cells $names] -left $eco_buffer_padding -right $eco_buffer_padding
  }
  detailed_placement
  foreach inst $old_insts {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $reroute_nets} {
        lappend reroute_nets [$net getName]
      }
    }
  }
  set bins [dict create]
  set bin_size [expr {2 * $dbu}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
      dict lappend bins "$bx [expr {[$box yMin] / $bin_size}]" $inst
    }
  }
  set reach $dbu
  foreach buffer $new_buffers {
    set box [$buffer getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x1 / $bin_size - 1}]} {$bx <= $x2 / $bin_size + 1} {incr bx} {
      for {set by [expr {$y1 / $bin_size - 1}]} {$by <= $y2 / $bin_size + 1} {incr by} {
        if {![dict exists $bins "$bx $by"]} {
          continue
        }
        foreach inst [dict get $bins "$bx $by"] {
          set ibox [$inst getBBox]
          if {[$ibox xMax] < $x1 || [$ibox xMin] > $x2 || [$ibox yMax] < $y1 || [$ibox yMin] > $y2} {
            continue
          }
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getName] ni $reroute_nets} {
              lappend reroute_nets [$net getName]
            }
          }
        }
      }
    }
  }
  route_incremental $reroute_nets
}

# The named nets lose their wires, and the incremental route that
# global_route -start_incremental began is finished, global and detailed.
proc route_incremental {net_names} {
  set block [ord::get_db_block]
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    if {[$net isSpecial]} {
      error "eco: a marker names the supply net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental
  set marker_report [file rootname $::env(OUTPUT_DB)]_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $marker_report -droute_end_iter 20 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    restart_without_pin $output $message
  }
}

# After a DRT-1231 the stage starts again, in a new session, with the pin on the list of pins
# left alone (see pins left alone below), and with the signal nets of its
# cell on the list of nets routed again, at most four times. In run
# rc1-top-b an XNOR2 input that got no buffer lost its access point again
# in the second attempt (the buffers of other endpoints stand near it),
# and the stage stopped; destroying the wires of such a cell's nets lets
# the router find its pin again.
proc restart_without_pin {output message} {
  global skip_file reroute_file eco_attempt eco_skip_pins eco_reroute_file_nets
  if {$eco_attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> raw_name]} {
    error $message
  }
  set pin_name [string map {\\ {}} $raw_name]
  set block [ord::get_db_block]
  set inst [$block findInst [string range $raw_name 0 [expr {[string last / $raw_name] - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no cell for the pin $raw_name that the router names"
  }
  set cell_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
        && [$net getName] ni $eco_reroute_file_nets} {
      lappend cell_nets [$net getName]
    }
  }
  if {$pin_name in $eco_skip_pins && [llength $cell_nets] == 0} {
    error "eco: $pin_name has no access point although it got no ECO buffer and its nets were routed again"
  }
  if {$pin_name ni $eco_skip_pins} {
    set file [open $skip_file a]
    puts $file $pin_name
    close $file
  }
  set file [open $reroute_file a]
  foreach name $cell_nets {
    puts $file $name
  }
  close $file
  puts "eco: $pin_name has no access point, the stage starts again without buffers on it\
    and with the wires of [llength $cell_nets] nets of its cell destroyed: [join $cell_nets {, }]"
  # Status 3 asks flow/common/eco_attempts.sh for a new session. Starting
  # it from here kept this session, with its 11 GB and the router's threads
  # still busy on about two cores, alive beside the new one (run rc1-top-b).
  exit 3
}

# A build may leave the ECO out, and the routed database then passes as it is.
if {$::env(ECO_REPAIR) == 0} {
  puts "eco: left out, database unchanged"
  write_db $::env(OUTPUT_DB)
  exit
}

# pins left alone
# A pin that the detailed route finds without an access point (DRT-1231)
# stops the router, and routing again in the same session left 247 markers
# at the top (run pass-top-15) and 5,975 in the slice (run pass-slice-10).
# The stage then starts again in a session of its own, from the routed
# database, with that pin in this list, so that it gets no ECO buffer. The
# list lives as long as one run of the stage.
set skip_file [file rootname $::env(OUTPUT_DB)]_skipped_pins.txt
set reroute_file [file rootname $::env(OUTPUT_DB)]_reroute_nets.txt
set eco_attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 0}]
set eco_skip_pins {}
set eco_reroute_file_nets {}
if {$eco_attempt == 0} {
  file delete $skip_file $reroute_file
} else {
  if {[file exists $skip_file]} {
    set file [open $skip_file]
    set eco_skip_pins [split [string trim [read $file]] "\n"]
    close $file
    puts "eco: attempt $eco_attempt, pins left alone: [join $eco_skip_pins {, }]"
  }
  if {[file exists $reroute_file]} {
    set file [open $reroute_file]
    set eco_reroute_file_nets [split [string trim [read $file]] "\n"]
    close $file
    puts "eco: attempt $eco_attempt, nets routed again for pins without access: [join $eco_reroute_file_nets {, }]"
  }
}
proc skipped_pin {pin_name} {
  global eco_skip_pins
  return [expr {[string map {\\ {}} $pin_name] in $eco_skip_pins}]
}

read_extracted $::env(INPUT_DB)
report_worst "routed"

set reroute_nets {}
set input_markers [count_markers [file rootname $::env(INPUT_DB)]_drc.rpt]
if {$input_markers > 0} {
  set reroute_nets [marker_nets [file rootname $::env(INPUT_DB)]_drc.rpt]
  puts "eco: $input_markers router markers on [llength $reroute_nets] nets: $reroute_nets"
}
foreach name $eco_reroute_file_nets {
  if {$name ni $reroute_nets} {
    lappend reroute_nets $name
  }
}

# hold
# An endpoint that still misses hold by the margin on the extracted layout
# gets delay buffers in front of its pin: one for each 10 ps of the miss
# (a BUFx2 gives about 11 ps at the fast corner), as long as the endpoint's
# setup slack at the slow corner keeps 35 ps for each. The buffers stand
# beside the pin; the other cells are locked while they are legalized.
set hold_buffer BUFx2_ASAP7_75t_R
set slew_buffer BUFx4_ASAP7_75t_L
set hold_buffer_fast_ps 10.0
set hold_buffer_slow_ps 35.0

# An endpoint that no setup check reaches reads a slack of about 1e30 ps
# and takes every buffer that it wants. In revision B's top of build rc3
# such an endpoint stopped the stage, since int() cannot hold that count.
proc setup_allows {wanted setup} {
  global setup_margin hold_buffer_slow_ps
  set allowed [expr {floor(($setup - $setup_margin) / $hold_buffer_slow_ps)}]
  return [expr {max(0, int(min($wanted, $allowed)))}]
}
# Vt swaps before the plans
# Swaps change no placement or wire, so they come first, and the hold and
# skew plans below time the swapped cells.
set plan_db $::env(INPUT_DB)

# port registers' clock
# Where the level sets eco_port_clock_trim, buffers with one load come out
# of late branches of the clock tree (flow/common/port_clock_trim.tcl),
# and the changed nets are routed again, with the nets of the router's
# markers, before the swaps and plans below time the layout.
source flow/common/port_clock_trim.tcl
set trim {}
if {[info exists eco_port_clock_trim] && $eco_port_clock_trim} {
  set trim [port_trim_plan]
}

# clock repeaters
# A clock net with a single load, a tree cell more than
# eco_clock_repeater_um from its driver, gets a buffer of the driver's
# master halfway, on the net's own rule. In revision B's top (run
# rc1-top-b2) the trunk's first net runs 205 um from the clock port's
# buffer to the strip's centre, and after the ECO's route its end read
# 345 ps of slew at SS and 343 ps at TT against the 320 ps limit (rc1-top-b:
# 277 ps at TT); sizing its driver up to BUFx24 left it at 345 ps. Every
# register sits behind the trunk, so the repeater delays them all alike.
set repeaters {}
if {[info exists eco_clock_repeater_um] && $eco_clock_repeater_um > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [port_trim_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set load [lindex $loads 0]
    if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x1 y1
    lassign [[$load getInst] getLocation] x2 y2
    set span [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
    if {$span > $eco_clock_repeater_um} {
      lappend repeaters [list $net $driver $load $span]
    }
  }
}

if {[llength $trim] > 0 || [llength $repeaters] > 0} {
  global_route -start_incremental
  set clock_nets {}
  set repeater_cells {}
  foreach entry $repeaters {
    lassign $entry net driver load span
    lassign [[$driver getInst] getLocation] x1 y1
    lassign [[$load getInst] getLocation] x2 y2
    set master [[[$driver getInst] getMaster] getName]
    set index [llength $repeater_cells]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master \
      -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
      -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
      -buffer_name eco_clock_repeater_$index -net_name eco_clock_repeater_net_$index]]
    set new_net [[$buffer findITerm Y] getNet]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $new_net setNonDefaultRule [$net getNonDefaultRule]
    }
    lappend repeater_cells $buffer
    lappend clock_nets [$net getName] [$new_net getName]
    puts [format "eco: %s (%s) drives %s over %.1f um: repeater %s" [$net getName] $master \
      [[$load getInst] getName] $span [$buffer getName]]
  }
  if {[llength $repeater_cells] > 0} {
    legalize_only $repeater_cells
  }
  foreach inst $trim {
    lappend clock_nets [[port_trim_remove $inst] getName]
  }
  route_incremental [concat $reroute_nets $clock_nets]
  set marker_report [file rootname $::env(OUTPUT_DB)]_drc.rpt
  puts "eco: [llength $trim] clock buffers taken out, [llength $repeater_cells] clock repeaters,\
    [llength $clock_nets] clock nets and [llength $reroute_nets] marker nets routed again,\
    [count_markers $marker_report] router markers left"
  set reroute_nets {}
  set plan_db [file rootname $::env(OUTPUT_DB)]_trimmed.odb
  write_db $plan_db
  read_extracted $plan_db
  report_worst "after the clock trim and repeaters"
  if {[llength $trim] > 0} {
    port_trim_plan 0
  }
}

set swapped [llength [improve_rounds swap_path "to SLVT"]]
if {[info exists eco_swap_endpoints] && $eco_swap_endpoints} {
  incr swapped [llength [improve_endpoints swap_path "to SLVT"]]
}
if {$swapped > 0} {
  report_worst "after swaps"
}

# sizing
# Where a path is SLVT throughout and still misses, a cell on it whose own
# delay is over 40 ps moves to the next drive strength of its kind. The
# sized cells are legalized and their nets routed again with the buffers
# below. In run pass-slice-15 the bank multiplexer's AO22x1 and OR5x1 took
# 101 and 151 ps on the wires from the SRAM rows. The resizer's own sizing
# move crashed on the routed database (signal 11 in replaceCell).
proc larger_master {master} {
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> base strength suffix vt]} {
    return NULL
  }
  set best NULL
  set best_strength 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${base}x(\\d+)f?_ASAP7_75t_${vt}\$" [$candidate getName] -> other]
          && $other > $strength && $other < $best_strength} {
        set best $candidate
        set best_strength $other
      }
    }
  }
  return $best
}

proc size_path {path} {
  set sized {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {($arrival - $previous) > 40.0 && ![regexp {^(SDF|ICG|TAP|DFF)} $master]} {
        set larger [larger_master $master]
        if {$larger ne "NULL"} {
          lappend sized $inst $master
          $inst swapMaster $larger
        }
      }
    }
    set previous $arrival
  }
  return $sized
}

set sized {}
if {[info exists eco_setup_sizing] && $eco_setup_sizing} {
  set sized [improve_rounds size_path "sized up"]
  if {[info exists eco_swap_endpoints] && $eco_swap_endpoints} {
    foreach inst [improve_endpoints size_path "sized up"] {
      if {$inst ni $sized} {
        lappend sized $inst
      }
    }
  }
  puts "eco: [llength $sized] cells sized up"
  if {[llength $sized] > 0} {
    report_worst "after sizing"
  }
}
# repeaters on long signal wires
# Where the level sets eco_repeater_wire_ps, a net on the worst path of an
# endpoint still under the margin, whose wire takes more than that from
# the path's driver to its load over more than eco_repeater_um, gets a
# buffer halfway that drives the net's loads beyond the half. In revision
# B's top of build rc3 the completion queue's gate enables missed by up to
# 24.7 ps at SS after the second pass: their path from slice 0's lookup
# status crossed 132 um from a BUFx12f to a NAND2 in 74.9 ps of wire,
# and reached it with 224.9 ps of slew. The repeaters are placed and
# routed with the hold and skew buffers below, and the hold rounds after
# the ECO route time their faster paths.
set repeater_master BUFx12f_ASAP7_75t_SL
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set signal_repeaters {}
if {[info exists eco_repeater_wire_ps]} {
  set planned_nets [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set here [list $pin $arrival [get_property $pin direction]]
      if {[llength $previous] == 0 || [lindex $previous 2] ne "output" || [get_property $pin direction] ne "input"} {
        set previous $here
        continue
      }
      lassign $previous driver_pin driver_arrival
      set previous $here
      set wire_ps [expr {$arrival - $driver_arrival}]
      if {$wire_ps <= $eco_repeater_wire_ps} {
        continue
      }
      set driver_cell [get_cells -quiet -of_objects $driver_pin]
      set load_cell [get_cells -quiet -of_objects $pin]
      if {$driver_cell eq "" || $load_cell eq ""} {
        continue
      }
      set driver_inst [sta::sta_to_db_inst $driver_cell]
      set load_inst [sta::sta_to_db_inst $load_cell]
      if {[[$driver_inst getMaster] isBlock] || [[$load_inst getMaster] isBlock]} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $planned_nets [$net getName]]} {
        continue
      }
      lassign [inst_centre $driver_inst] x1 y1
      lassign [inst_centre $load_inst] x2 y2
      set span [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
      if {$span <= $eco_repeater_um} {
        continue
      }
      set far {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [inst_centre [$iterm getInst]] x y
        if {(abs($x - $x1) + abs($y - $y1)) / double($dbu) > $span / 2.0} {
          lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      dict set planned_nets [$net getName] 1
      lappend signal_repeaters [list [get_full_name $pin] $far [expr {($x1 + $x2) / 2.0 / $dbu}] \
        [expr {($y1 + $y2) / 2.0 / $dbu}]]
      puts [format "eco: %s drives %s over %.1f um in %.1f ps of wire: repeater for %d loads" \
        [get_full_name $driver_pin] [get_full_name $pin] $span $wire_ps [llength $far]]
    }
  }
  puts "eco: [llength $signal_repeaters] repeaters on long signal wires"
}

if {$swapped > 0 || [llength $sized] > 0} {
  set plan_db [file rootname $::env(OUTPUT_DB)]_swapped.odb
  write_db $plan_db
}

# early port registers behind clock gates
# Where the level sets eco_port_early_gates (a pattern of clock gate
# names), the gates that match move together: each gets the same number of
# delay buffers in front of its clock pin, the number (up to
# eco_skew_max_buffers) that leaves the port registers nearest sign-off's
# mean register arrival at each corner, measured as sign-off measures it
# and with the mean moved by the group's share. Registers of the group that
# feed each other keep their hold, since launch and capture move alike;
# hold from outside the group and at the scan inputs is timed again by the
# hold rounds after the ECO route. Paths that leave the group launch later
# by the group's shift at SS (early_shift_ps); the useful skew step below
# counts that shift at their endpoints. The group is chosen before that
# step for this reason.
set early_plan {}
set early_shift_ps 0.0
if {[info exists eco_port_early_gates]} {
  # The constraints that a second pass reads were written by write_sdc and
  # leave out the sign-off helpers that the project's own constraints
  # source; the clock arrival measure is one of them.
  if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set early_gain {slow 21.0 fast 11.5}
  set early_gates {}
  set group_pins [dict create]
  set group_clock_pins {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [regexp -- $eco_port_early_gates [$inst getName]]} {
      lappend early_gates $inst
      foreach pin_name [port_trim_behind $inst] {
        dict set group_pins $pin_name 1
      }
    }
  }
  set early_ports [dict create]
  foreach cell [get_cells -of_objects [concat \
      [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]]] {
    dict set early_ports [get_full_name $cell] 1
  }
  # {clock pins means limit moved}: each clock's registers, of which moved
  # lie behind the group
  set early_clocks {}
  foreach clock [sta::all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    lassign [::clock_arrival::measure $clock] name pins clock_means
    if {[dict size $clock_means] == 0} {
      continue
    }
    # Registers clocked early on purpose (early_clock_registers) are
    # measured apart, as sign-off's [[timing.offset]] entry measures them,
    # and stand out of the mean and the port registers here.
    set ports [dict create]
    set moved 0
    set counted 0
    set sums [dict create]
    dict for {pin corners} $pins {
      set pin_name [get_full_name $pin]
      set apart 0
      if {[info exists early_clock_registers]} {
        foreach {pattern lead} $early_clock_registers {
          if {[string match $pattern [get_full_name [$pin instance]]]} {
            set apart 1
          }
        }
      }
      if {$apart} {
        continue
      }
      incr counted
      dict for {corner seconds} $corners {
        if {![dict exists $sums $corner]} {
          dict set sums $corner 0.0
        }
        dict set sums $corner [expr {[dict get $sums $corner] + $seconds}]
      }
      set in_group [dict exists $group_pins $pin_name]
      incr moved $in_group
      if {$in_group} {
        lappend group_clock_pins $pin
      }
      if {[dict exists $early_ports [get_full_name [$pin instance]]]} {
        dict set ports $pin_name [list $in_group $corners]
      }
    }
    set clock_means [dict map {corner sum} $sums {expr {$sum / $counted}}]
    lappend early_clocks [list $name $ports $clock_means [expr {0.05 * [$clock period] * 1e12}] \
      [expr {double($moved) / $counted}]]
  }
  set best_count 0
  set best_share 1e30
  for {set count 0} {$count <= $eco_skew_max_buffers} {incr count} {
    set worst_share 0.0
    set worst ""
    foreach entry $early_clocks {
      lassign $entry name ports clock_means limit share
      dict for {pin_name value} $ports {
        lassign $value in_group corners
        dict for {corner seconds} $corners {
          set shift [expr {$count * [dict get $early_gain $corner]}]
          set mean [expr {[dict get $clock_means $corner] * 1e12 + $share * $shift}]
          set dev [expr {$seconds * 1e12 + $in_group * $shift - $mean}]
          if {abs($dev) / $limit > $worst_share} {
            set worst_share [expr {abs($dev) / $limit}]
            set worst [format "%s %.1f ps from the mean at %s" $pin_name $dev $corner]
          }
        }
      }
    }
    puts [format "eco: %d early gates with %d buffers each: worst port register %s (%.0f%% of the bound)" \
      [llength $early_gates] $count $worst [expr {100.0 * $worst_share}]]
    if {$worst_share < $best_share - 0.01} {
      set best_share $worst_share
      set best_count $count
    }
  }
  if {$best_count > 0} {
    foreach inst $early_gates {
      lappend early_plan [list [$inst getName] $best_count]
    }
    set early_shift_ps [expr {$best_count * [dict get $early_gain slow]}]
  }
  puts "eco: [llength $early_gates] clock gates of early port registers, [dict size $group_pins] registers behind them,\
    $best_count buffers each"
}

# useful skew
# An endpoint that still misses setup at the slow corner after the swaps,
# at a register or clock gate whose own hold and whose outgoing paths have
# room, gets its clock pin delayed by buffers beside it (in pass-slice-12
# the lookup result registers saw the edge 36 ps before the mean register
# after routing, and their launching select register 29 ps after it). A
# BUFx2 in front of one clock pin adds 21 ps at SS and 11.5 ps at FF where
# the leaf's edge is sharp, but about 20 ps at FF at the end of a slow leaf
# net (66 ps of slew), and a first trial that counted 14 ps left a scan
# input 10.2 ps short of hold. The plan counts 20 ps of gain and 30, 24 and
# 22 ps of cost at SS, TT and FF. A clock gate's room includes every
# register behind it.
set skew_buffer BUFx2_ASAP7_75t_R
set skew_gain_ps 20.0
set skew_cost_ps {slow 30.0 typical 24.0 fast 22.0}
set eco_port_window_ps 40.0
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}
if {![info exists eco_skew_max_buffers]} {
  set eco_skew_max_buffers 0
}
set skew_need [dict create]
set skew_file ""
if {$eco_skew_max_buffers > 0} {
  set misses {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  # An endpoint outside the early group that a path from the group's
  # registers reaches with less than the margin plus the group's shift is
  # counted with the shift taken off that path's slack. Endpoints of the
  # group itself (its registers and its gates' enables) move with it.
  if {$early_shift_ps > 0.0} {
    set inside [dict create]
    foreach pin_name [dict keys $group_pins] {
      dict set inside [file dirname $pin_name] 1
    }
    foreach inst $early_gates {
      dict set inside [string map {\\ {}} [$inst getName]] 1
    }
    set leaving 0
    foreach path [find_timing_paths -from $group_clock_pins -path_delay max -corner slow \
        -slack_max [expr {$setup_margin + $early_shift_ps}] -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set pin_name [get_full_name $endpoint]
      if {[dict exists $inside [file dirname $pin_name]]} {
        continue
      }
      lappend misses [list $pin_name [expr {[get_property $path slack] - $early_shift_ps}]]
      incr leaving
    }
    puts [format "eco: %d endpoints outside the early group within %.1f ps of the margin on paths from it" \
      $leaving $early_shift_ps]
  }
  foreach miss $misses {
    lassign $miss pin_name slack
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set need [expr {$setup_margin - $slack}]
    set name [$inst getName]
    if {![dict exists $skew_need $name] || $need > [dict get $skew_need $name]} {
      dict set skew_need $name $need
    }
  }
  # Registers on port paths must stay within the sign-off window of the
  # mean register at every corner (5% of the period, 47.2 ps). In a trial
  # without this bound a lookup result register ended 95 ps after the mean.
  set register_sum 0.0
  set register_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      set register_sum [expr {$register_sum + [clock_arrival [get_pins [$inst getName]/CLK]]}]
      incr register_count
    }
  }
  set register_mean [expr {$register_sum / $register_count}]
  set port_cells [dict create]
  foreach cell [get_cells -of_objects [concat \
      [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]]] {
    dict set port_cells [[sta::sta_to_db_inst $cell] getName] 1
  }
  set skew_port_room [dict create]
  dict for {name need} $skew_need {
    set room 1e30
    foreach inst [clocked_cells [$block findInst $name]] {
      if {[dict exists $port_cells [$inst getName]]} {
        set arrival [clock_arrival [get_pins [$inst getName]/CLK]]
        set room [expr {min($room, $register_mean + $eco_port_window_ps - $arrival)}]
      }
    }
    dict set skew_port_room $name $room
  }
  puts [format "eco: mean register at %.1f ps at SS, %d cells on port paths" $register_mean [dict size $port_cells]]

  set skew_file [file rootname $::env(OUTPUT_DB)]_skew_cells.txt
  set file [open $skew_file w]
  puts $file [join [dict keys $skew_need] "\n"]
  close $file
  puts "eco: [dict size $skew_need] registers and clock gates miss setup after the swaps"
}

# plans
# Each mode's sign-off constraints are timed at each corner in a session
# of their own, as sign-off times them: an endpoint takes its worst hold
# miss, and a clock pin that may be delayed its least room. This session's
# own timing, with both corners and the flow's constraints loaded, does not
# see the shift mode or a generated clock's own latency at the fast corner.
set hold_plan {}
set skew_plan {}
set hold_repair [expr {[info exists eco_hold_repair] && $eco_hold_repair}]
if {$hold_repair || [dict size $skew_need] > 0} {
  set spef [file rootname $::env(OUTPUT_DB)].spef
  set worst_miss [dict create]
  set skew_hold [dict create]
  set skew_setup [dict create]
  set skew_scan [dict create]
  set skew_scan_pins [dict create]
  set scan_plan [dict create]
  dict for {mode sdc} $mode_sdc {
    foreach corner {slow typical fast} {
      set plan_file [file rootname $::env(OUTPUT_DB)]_hold_${mode}_$corner.txt
      set room_file [file rootname $::env(OUTPUT_DB)]_skew_${mode}_$corner.txt
      set room_cells [expr {[dict size $skew_need] > 0 ? $skew_file : ""}]
      exec env INPUT_DB=$plan_db SPEF=$spef PLAN_MODE=$mode PLAN_CORNER=$corner \
        PLAN_OUT=$plan_file SKEW_CELLS=$room_cells SKEW_OUT=$room_file \
        openroad -no_init -no_splash -exit flow/common/hold_plan.tcl >@ stdout 2>@ stderr
      merge_hold_plan $plan_file worst_miss
      if {$room_cells eq ""} {
        continue
      }
      set file [open $room_file]
      set lines [split [string trim [read $file]] "\n"]
      close $file
      set rows 0
      foreach line $lines {
        # Cell names keep their escapes, so the line is not read as a list.
        if {[regexp {^cell (\S+) (\d+) (\S+) (\S+)$} $line -> name cells hold setup]} {
          incr rows
          if {![dict exists $skew_hold $name,$corner] || $hold < [dict get $skew_hold $name,$corner]} {
            dict set skew_hold $name,$corner $hold
          }
          if {$corner ne "fast" && (![dict exists $skew_setup $name,$corner] \
              || $setup < [dict get $skew_setup $name,$corner])} {
            dict set skew_setup $name,$corner $setup
          }
        } elseif {[regexp {^scan (\S+) (\S+) (\S+)$} $line -> name pin_name slack]} {
          dict set skew_scan_pins $name $pin_name 1
          if {![dict exists $skew_scan $pin_name,$corner] || $slack < [dict get $skew_scan $pin_name,$corner]} {
            dict set skew_scan $pin_name,$corner $slack
          }
        } else {
          error "eco: unreadable line in $room_file: $line"
        }
      }
      if {$rows != [dict size $skew_need]} {
        error "eco: $room_file has $rows cells for [dict size $skew_need]"
      }
    }
  }
  dict for {name need} $skew_need {
    set count [expr {min($eco_skew_max_buffers, int(ceil($need / $skew_gain_ps)))}]
    set limits {}
    while {$count > 0} {
      set limits {}
      foreach corner {slow typical fast} {
        set cost [expr {$count * [dict get $skew_cost_ps $corner]}]
        if {[dict get $skew_hold $name,$corner] - $hold_margin < $cost} {
          lappend limits "hold $corner"
        }
        if {$corner ne "fast" && [dict get $skew_setup $name,$corner] - $setup_margin < $cost} {
          lappend limits "setup $corner"
        }
      }
      if {$count * [dict get $skew_cost_ps slow] > [dict get $skew_port_room $name]} {
        lappend limits "port window"
      }
      if {[llength $limits] == 0} {
        break
      }
      incr count -1
    }
    if {[skipped_pin $name/CLK]} {
      set count 0
      set limits [list "left alone"]
    }
    puts [format "eco: skew %s misses by %.1f ps: %d buffers%s" $name $need $count \
      [expr {[llength $limits] > 0 ? " (limited by [join $limits {, }])" : ""}]]
    if {$count == 0} {
      continue
    }
    lappend skew_plan [list $name $count]
    # A scan input that the later edge would leave short of hold gets
    # buffers in the chain, which only the shift mode times for setup.
    if {[dict exists $skew_scan_pins $name]} {
      foreach pin_name [dict keys [dict get $skew_scan_pins $name]] {
        set wanted 0
        foreach corner {slow typical fast} {
          set left [expr {[dict get $skew_scan $pin_name,$corner] - $count * [dict get $skew_cost_ps $corner]}]
          set wanted [expr {max($wanted, int(ceil(($hold_margin - $left) / $hold_buffer_fast_ps)))}]
        }
        if {$wanted > 0} {
          dict set scan_plan $pin_name $wanted
        }
      }
    }
  }
  puts "eco: [llength $skew_plan] clock pins get delay buffers, [dict size $scan_plan] scan inputs hold buffers"
}
foreach entry $early_plan {
  set index [lsearch -exact -index 0 $skew_plan [lindex $entry 0]]
  if {$index >= 0} {
    set skew_plan [lreplace $skew_plan $index $index]
  }
  lappend skew_plan $entry
}

if {$hold_repair} {
  set misses {}
  dict for {pin_name slack} $worst_miss {
    lappend misses [list $pin_name $slack]
  }
  foreach miss $misses {
    lassign $miss pin_name slack
    if {[skipped_pin $pin_name]} {
      puts [format "eco: %s misses hold by %.1f ps and is left alone" $pin_name $slack]
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      puts [format "eco: port %s misses hold by %.1f ps and gets no buffer" $pin_name $slack]
      continue
    }
    set wanted [expr {int(ceil(($hold_margin - $slack) / $hold_buffer_fast_ps))}]
    set setup [get_property $pin slack_max]
    set count [setup_allows $wanted $setup]
    if {$count < $wanted} {
      puts [format "eco: %s misses hold by %.1f ps, setup slack %.1f ps allows %d of %d buffers" \
        $pin_name $slack $setup $count $wanted]
    }
    if {$count > 0} {
      lappend hold_plan [list $pin_name $count]
    }
  }
  puts "eco: [llength $hold_plan] hold endpoints get buffers"
}
if {[info exists scan_plan]} {
  dict for {pin_name wanted} $scan_plan {
    if {[skipped_pin $pin_name]} {
      continue
    }
    set index [lsearch -exact -index 0 $hold_plan $pin_name]
    if {$index < 0} {
      lappend hold_plan [list $pin_name $wanted]
    } elseif {[lindex $hold_plan $index 1] < $wanted} {
      lset hold_plan $index 1 $wanted
    }
  }
}

# slew after the ECO route
# Nets routed again can come back longer: in run pass-slice-9 the scan
# enable nets left 13 clock gate enable pins at up to 353 ps against the
# 320 ps limit. The loads over the limit on each net get a buffer of
# their own at their centre, and the changed nets are routed again. The
# resizer's repair_design changed nothing on the extracted layout of run
# pass-slice-16, where 16 loads 40 um from their BUFx5 read 365 ps.
# A clock pin is held to its own limit, which sign-off checks at TT
# (60 ps). In run pass-slice-17 a free-row search register left on a tap
# of the register tree read 96.4 ps at SS and 81.9 ps at TT, the only pin
# over the limit, while the next eight read 80 to 90 ps at SS. A bound of
# 65 ps at SS put buffers on nine nets, most of them leaf nets (run
# pass-slice-18, stopped), so the slice's bound is 90 ps
# (eco_clock_pin_slew_ps).
proc repair_slew {} {
  global block dbu rerouted marker_report slew_buffer eco_slew_driver_sizing eco_clock_pin_slew_ps
  set slew_misses [sta::max_slew_violation_count]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set slew_report [utl::teeStringEnd]
  set far_loads [dict create]
  set over_pins [regexp -all -inline -line {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $slew_report]
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
      set pin [get_pins [$inst getName]/CLK]
      if {[get_property $pin slew_max] > $eco_clock_pin_slew_ps} {
        lappend over_pins {} [get_full_name $pin]
        incr slew_misses
      }
    }
  }
  # Where eco_slew_driver_sizing is set, a driver's own output over the
  # limit gets the next drive strength: in run pass-top-14 one output read
  # 326.5 ps at SS while its loads passed.
  set weak_drivers {}
  foreach {match pin_name} $over_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      if {![info exists eco_slew_driver_sizing] || !$eco_slew_driver_sizing} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ni $weak_drivers} {
        lappend weak_drivers $inst
      }
      continue
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    # The input of a clock tree buffer or inverter over its limit gets its
    # net's driver at the next size, whatever eco_slew_driver_sizing says.
    # Its slew comes from the tree's long wire, and a buffer beside it, as
    # for a signal load, delays that leaf's registers alone: in run
    # pass-slice-b5 leaf 15 of the register tree read 329 ps at SS at the
    # end of a level-1 net that spans both channels, and the BUFx4 put
    # beside it left two pins over and bank 5's free-row search registers
    # 100 ps after the mean at FF, missing hold by 8.6 ps.
    # The net is found through the timer, since findNet takes no escaped
    # name: a bus bit's net stopped the top's ECO here (run rc1-top-a).
    set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set load_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$load_inst ne "NULL" && $load_net ne "NULL" && [$load_net getSigType] eq "CLOCK"
        && [regexp {^(BUF|INV)} [[$load_inst getMaster] getName]]} {
      set driver_inst NULL
      foreach iterm [$load_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_inst [$iterm getInst]
        }
      }
      if {$driver_inst ne "NULL" && $driver_inst ni $weak_drivers} {
        lappend weak_drivers $driver_inst
      }
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $far_loads $net_name] || $pin_name ni [dict get $far_loads $net_name]} {
      dict lappend far_loads $net_name $pin_name
    }
  }
  if {[dict size $far_loads] > 0 || [llength $weak_drivers] > 0} {
    puts "eco: $slew_misses pins over their slew limit after the ECO route"
    global_route -start_incremental
    set changed {}
    foreach inst $weak_drivers {
      set larger [larger_master [[$inst getMaster] getName]]
      if {$larger eq "NULL"} {
        puts "eco: [$inst getName] drives a pin over its slew limit and has no larger size"
        continue
      }
      $inst swapMaster $larger
      lappend changed $inst
    }
    set slew_index 0
    dict for {net_name pin_names} $far_loads {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin_name $pin_names {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $pin_names]
      set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $pin_names] \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
        -buffer_name eco_slew_$slew_index -net_name eco_slew_net_$slew_index]
      lappend changed [sta::sta_to_db_inst $buffer]
      incr slew_index
    }
    puts "eco: [llength $changed] cells sized or added for pins over their slew limit on [dict size $far_loads] nets"
    legalize_only $changed
    set slew_nets {}
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $slew_nets} {
          lappend slew_nets $net
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
        }
      }
    }
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $marker_report -droute_end_iter 20 -verbose 1
    set left [count_markers $marker_report]
    puts "eco: [llength $changed] cells sized or added for slew, [llength $slew_nets] nets routed again,\
      $left router markers left"
    write_db $rerouted
    read_extracted $rerouted
    puts "eco: [sta::max_slew_violation_count] pins over their slew limit after the slew repair"
    report_worst "after slew repair"
    return 1
  }
  return 0
}

if {[llength $hold_plan] > 0 || [llength $skew_plan] > 0 || [llength $sized] > 0 || [llength $reroute_nets] > 0
    || [llength $signal_repeaters] > 0} {
  global_route -start_incremental
  set old_insts {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $sized} {
      lappend old_insts $inst
    }
  }
  set index 0
  set new_buffers $sized
  set repeater_index 0
  foreach entry $signal_repeaters {
    lassign $entry pin_name far x y
    set buffer [insert_buffer -buffer_cell $repeater_master -load_pins [get_pins $far] -location [list $x $y] \
      -buffer_name eco_repeater_$repeater_index -net_name eco_repeater_net_$repeater_index]
    lappend new_buffers [sta::sta_to_db_inst $buffer]
    incr repeater_index
  }
  foreach entry $hold_plan {
    lassign $entry pin_name count
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lappend new_buffers {*}[buffer_pin $pin $inst $hold_buffer $count eco_hold index]
  }
  foreach entry $skew_plan {
    lassign $entry name count
    lappend new_buffers {*}[buffer_pin [get_pins $name/CLK] [$block findInst $name] $skew_buffer $count \
      eco_skew index]
  }
  route_new_cells $old_insts $new_buffers reroute_nets
  set marker_report [file rootname $::env(OUTPUT_DB)]_drc.rpt
  set left [count_markers $marker_report]
  puts "eco: [expr {[llength $new_buffers] - [llength $sized]}] hold and skew buffers, [llength $sized] sized cells,\
    [llength $reroute_nets] nets routed again, $left router markers left"
  if {$left > 0} {
    puts "eco: WARNING $left router markers left, listed in $marker_report; sign-off's routing and DRC checks judge them"
  }
  set rerouted [file rootname $::env(OUTPUT_DB)]_rerouted.odb
  write_db $rerouted
  read_extracted $rerouted
  report_worst "after hold and skew buffers"

  repair_slew
}

# hold after the ECO route
# The plans above time the layout before the new buffers and their wires.
# In run pass-top-14 clock gates that the skew step delayed came out later
# than the plan counted, and sign-off found 41 scan inputs short of hold by
# up to 34.5 ps at SS. Where eco_route_hold_check is set, the rerouted
# layout is timed again in each mode and corner, and every endpoint under
# eco_route_hold_margin gets hold buffers in one more incremental route.
proc hold_misses {db {tag route_hold}} {
  global mode_sdc
  set spef [file rootname $::env(OUTPUT_DB)].spef
  set worst [dict create]
  dict for {mode sdc} $mode_sdc {
    foreach corner {slow typical fast} {
      set plan_file [file rootname $::env(OUTPUT_DB)]_${tag}_${mode}_$corner.txt
      exec env INPUT_DB=$db SPEF=$spef PLAN_MODE=$mode PLAN_CORNER=$corner \
        PLAN_OUT=$plan_file SKEW_CELLS= SKEW_OUT= \
        openroad -no_init -no_splash -exit flow/common/hold_plan.tcl >@ stdout 2>@ stderr
      merge_hold_plan $plan_file worst
    }
  }
  return $worst
}

# One round: the rerouted layout is timed in each mode and corner, and each
# endpoint under eco_route_hold_margin gets buffers named after prefix.
# The number of endpoints that got buffers is returned.
proc route_hold_round {tag prefix} {
  global block rerouted eco_route_hold_margin hold_margin hold_buffer_fast_ps hold_buffer
  set route_hold_plan {}
  set route_misses 0
  dict for {pin_name slack} [hold_misses $rerouted $tag] {
    if {$slack >= $eco_route_hold_margin || [skipped_pin $pin_name]} {
      continue
    }
    incr route_misses
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      puts [format "eco: port %s misses hold by %.1f ps after the ECO route and gets no buffer" $pin_name $slack]
      continue
    }
    set wanted [expr {int(ceil(($hold_margin - $slack) / $hold_buffer_fast_ps))}]
    set count [setup_allows $wanted [get_property $pin slack_max]]
    if {$count > 0} {
      lappend route_hold_plan [list $pin_name $count]
    }
  }
  puts "eco: $route_misses endpoints miss hold after the ECO route ($tag), [llength $route_hold_plan] get buffers"
  if {[llength $route_hold_plan] > 0} {
    global_route -start_incremental
    set old_insts {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend old_insts $inst
      }
    }
    set route_index 0
    set route_buffers {}
    foreach entry $route_hold_plan {
      lassign $entry pin_name count
      set pin [get_pins $pin_name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lappend route_buffers {*}[buffer_pin $pin $inst $hold_buffer $count $prefix route_index]
    }
    set route_nets {}
    route_new_cells $old_insts $route_buffers route_nets
    set left [count_markers [file rootname $::env(OUTPUT_DB)]_drc.rpt]
    puts "eco: [llength $route_buffers] hold buffers after the ECO route, [llength $route_nets] nets routed again,\
      $left router markers left"
    write_db $rerouted
    read_extracted $rerouted
    report_worst "after hold buffers on the rerouted layout ($tag)"
  }
  return [llength $route_hold_plan]
}

if {[info exists eco_route_hold_check] && $eco_route_hold_check && [info exists rerouted]} {
  route_hold_round route_hold eco_route_hold
  # Where the level sets eco_final_slew_repair, the slew repair runs again
  # on the layout that those buffers leave, and a last hold round follows
  # where it changed any cell. In revision B's top of build rc3 two hold
  # buffers of that round stood 110 and 130 um from their net's BUFx5 and
  # read 392 and 387 ps of slew at SS against the 320 ps limit in sign-off.
  if {[info exists eco_final_slew_repair] && $eco_final_slew_repair && [repair_slew]} {
    route_hold_round final_hold eco_final_hold
  }
}

# Vt swaps after the ECO route
improve_rounds swap_path "to SLVT"
if {[info exists eco_swap_endpoints] && $eco_swap_endpoints} {
  improve_endpoints swap_path "to SLVT"
}
report_worst "after swaps"
report_checks -path_delay max -corner slow -fields {fanout capacitance slew}

write_db $::env(OUTPUT_DB)
