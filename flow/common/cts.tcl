# Clock tree, then setup and hold repair with propagated clocks

source flow/common/open.tcl
source flow/common/slack.tcl

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: nothing drives [$net getName]"
}

# macro clock pins
# The tree builder gives macros a tree of their own, which reached the SRAMs
# well ahead of the registers and the slices' registers well after them.
# Their clock pins leave the net before the tree is built and are fed from
# it afterwards.
set buffered_macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $buffered_clock_macros} {
    set pin [$inst findITerm clk]
    lappend buffered_macro_pins $pin
    $pin disconnect
  }
}

# Registers named in early_clock_registers, with their lead in ps, leave the
# net too and are fed the same way, ahead of the mean register: a register
# whose output fans out over the whole block sees the edge early.
set pin_leads [dict create]
if {[info exists early_clock_registers]} {
  foreach {pattern lead} $early_clock_registers {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        set pin [$inst findITerm CLK]
        lappend buffered_macro_pins $pin
        dict set pin_leads [$inst getName] $lead
        $pin disconnect
        incr found
      }
    }
    if {$found == 0} {
      error "cts: no register matches $pattern"
    }
  }
}

# tree
# A generated clock on a gate's output made the tree builder clock that gate
# at 865 ps, far behind the registers (clk_axi at the top). The tree is
# built for the master clock alone, and the constraints are read again
# once it stands.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    puts "cts: [get_name $clock] left out of the tree build"
    delete_generated_clock $clock
  }
}
set clock_port_net [[$block findBTerm $clock_port] getNet]

# clock gates
if {[info exists clock_gate_split_size]} {
  source flow/common/clock_gates.tcl
  split_clock_gates $block $clock_gate_split_size
  global_connect
  detailed_placement
}

# regional trees
# With clock_region_trees set, the slices' trunk is built first, and the
# tree builder then grows one tree from each region's root instead of one
# from the port.
set region_roots {}
if {[info exists clock_region_trees] && $clock_region_trees} {
  source flow/common/clock_trunk.tcl
  lassign [split_trunk_pins $buffered_macro_pins $trunk_clock_macros] trunk_pins buffered_macro_pins
  build_clock_trunk $block $clock_port_net $trunk_pins $trunk_buffer $trunk_offset
  set region_roots [build_region_roots $block $clock_port_net $trunk_pins $cts_root_buffer \
    $region_root_offset]
  set period [get_property [get_clocks $clock_port] period]
  delete_clock [get_clocks $clock_port]
  foreach root $region_roots {
    set net [lindex $root 1]
    set driver [net_driver $net]
    create_clock -name [$net getName] -period $period [get_pins [$driver getName]/Y]
  }
}

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size \
  -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -apply_ndr none -repair_clock_nets

if {[info exists clock_leaf_reach]} {
  source flow/common/clock_leaves.tcl
  foreach pin [move_far_clock_sinks $block $clock_leaf_reach $macro_clock_buffer] {
    lappend buffered_macro_pins $pin
    dict set pin_leads [[$pin getInst] getName] 0
  }
}

# wide upper tree nets
# Where a level sets clock_net_split_span (um), an upper net of the tree,
# one that feeds only buffers and inverters, whose loads and driver span
# more than that (half perimeter of their box) is split where its loads lie
# farthest apart in x: the group farther from the driver moves to a second
# driver of the same size beside the first, on the same input, so that both
# groups keep their arrival. The tree builder stops its H-tree once a region
# holds at most 15 leaves, and in revision B's slice one level-1 buffer
# drove nine leaves over both channels (clknet_1_0_0_clk_regs, 272 um after
# the detailed route), which left two leaf inputs at 341 and 347 ps against
# 320 ps after the ECO (run pass-slice-b5). A tree of smaller leaves, with a
# second level, detoured signal nets at global route (run pass-slice-b6).
proc split_wide_clock_nets {block span_um} {
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
      continue
    }
    set driver NULL
    set loads {}
    set upper 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend loads $iterm
      } else {
        set upper 0
      }
    }
    if {!$upper || $driver eq "NULL" || [llength $loads] < 2
        || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set xs [list $dx]
    set ys [list $dy]
    set placed {}
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend placed [list $load $x]
    }
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
      + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    if {$span <= $span_um} {
      continue
    }
    set placed [lsort -integer -index 1 $placed]
    set cut 1
    set gap -1
    for {set i 1} {$i < [llength $placed]} {incr i} {
      set g [expr {[lindex $placed $i 1] - [lindex $placed [expr {$i - 1}] 1]}]
      if {$g > $gap} {
        set gap $g
        set cut $i
      }
    }
    set west [lrange $placed 0 [expr {$cut - 1}]]
    set east [lrange $placed $cut end]
    # The group whose mean x lies farther from the driver moves.
    set west_mean [expr {[tcl::mathop::+ {*}[lmap entry $west {lindex $entry 1}]] / double([llength $west])}]
    set east_mean [expr {[tcl::mathop::+ {*}[lmap entry $east {lindex $entry 1}]] / double([llength $east])}]
    set moved [expr {abs($west_mean - $dx) > abs($east_mean - $dx) ? $west : $east}]
    set old_driver [$driver getInst]
    set input [[$old_driver findITerm A] getNet]
    set name [$old_driver getName]_split
    set clone [odb::dbInst_create $block [$old_driver getMaster] $name]
    set clone_net [odb::dbNet_create $block [$net getName]_split]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $clone_net
    $clone setLocation $dx $dy
    $clone setPlacementStatus PLACED
    foreach entry $moved {
      set load [lindex $entry 0]
      $load disconnect
      $load connect $clone_net
    }
    puts [format "cts: %s spans %.1f um; %d of its %d loads move to %s, split at a gap of %.1f um" \
      [$net getName] $span [llength $moved] [llength $loads] $name [expr {$gap / double($dbu)}]]
    incr split
  }
  return $split
}
if {[info exists clock_net_split_span]} {
  set split_count [split_wide_clock_nets $block $clock_net_split_span]
  puts "cts: $split_count upper tree nets split"
  if {$split_count > 0} {
    detailed_placement
  }
}

# Port budgets follow the tree from here.
foreach root $region_roots {
  delete_clock [get_clocks [[lindex $root 1] getName]]
}
set ::clock_tree_built 1
read_sdc $stage_sdc
estimate_parasitics -placement

# macro clock buffers
# Each macro gets a buffer of its own, fed from the ungated tree net whose
# arrival lets it see the edge a set time ahead of the mean register. An
# early SRAM clock gives its read path time, and its inputs need less hold.
# A slice leads by its own tree's latency, so that its registers see the
# edge with the top's.
proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [expr {[$path arrival] * 1e12}]
}

proc register_mean_arrival {block} {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set value [rise_arrival [get_pins "[$inst getName]/CLK"]]
      if {$value ne ""} {
        set sum [expr {$sum + $value}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "cts: no register has a clock arrival"
  }
  return [expr {$sum / $count}]
}

proc gated_register_arrivals {inst} {
  set arrivals {}
  set frontier [list $inst]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      foreach out [$driver getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL" || [dict exists $seen [[$out getNet] getName]]} {
          continue
        }
        dict set seen [[$out getNet] getName] 1
        foreach iterm [[$out getNet] getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[[$load getMaster] isSequential] && [string match SDFH* $master]} {
            set value [rise_arrival [get_pins "[$load getName]/CLK"]]
            if {$value ne ""} {
              lappend arrivals $value
            }
          } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
            lappend next $load
          }
        }
      }
    }
    set frontier $next
  }
  return $arrivals
}

proc mean {values} {
  if {[llength $values] == 0} {
    error "cts: mean of no values"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# region balance
# Every region's registers are brought to the latest region's mean, and
# each slice's pin to that mean less the slice's own latency, by delay
# buffers in front of the region roots and the slices' trunk leaves.
proc region_register_mean {net} {
  set arrivals [gated_register_arrivals [net_driver $net]]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

if {[llength $region_roots]} {
  estimate_parasitics -placement
  sta::find_timing
  set slice_lead [dict get $macro_clock_leads [[[[lindex $region_roots 0 2] getInst] getMaster] getName]]
  set target 0.0
  set measured {}
  foreach root $region_roots {
    lassign $root x net pin leaf
    set register_arrival [region_register_mean $net]
    set pin_arrival [rise_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
    lappend measured [list $register_arrival $pin_arrival]
    set target [expr {max($target, $register_arrival, $pin_arrival + $slice_lead)}]
  }
  set index 0
  foreach root $region_roots measure $measured {
    lassign $root x net pin leaf
    lassign $measure register_arrival pin_arrival
    set region_delays [expr {round(($target - $register_arrival) / $root_delay_step)}]
    set slice_delays [expr {round(($target - $slice_lead - $pin_arrival) / $root_delay_step)}]
    puts [format "cts: region %d registers at %.1f ps, slice pin at %.1f ps, target %.1f ps: %d and %d delay buffers" \
      $index $register_arrival $pin_arrival $target $region_delays $slice_delays]
    set root_buffer [net_driver $net]
    delay_clock_input $block [$root_buffer findITerm A] $cts_root_buffer $region_delays clock_region_delay_$index
    delay_clock_input $block [$leaf findITerm A] $cts_root_buffer $slice_delays clock_slice_delay_$index
    incr index
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing
  set index 0
  foreach root $region_roots {
    lassign $root x net pin
    puts [format "cts: region %d registers now at %.1f ps, slice pin at %.1f ps" $index \
      [region_register_mean $net] [rise_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]]
    incr index
  }
}

# slice trunk
if {[info exists trunk_clock_macros] && [llength $region_roots] == 0} {
  source flow/common/clock_trunk.tcl
  lassign [split_trunk_pins $buffered_macro_pins $trunk_clock_macros] trunk_pins buffered_macro_pins
  set register_mean [register_mean_arrival $block]
  build_clock_trunk $block $clock_port_net $trunk_pins $trunk_buffer $trunk_offset
  estimate_parasitics -placement
  sta::find_timing
  set trunk_sum 0.0
  foreach pin $trunk_pins {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set value [rise_arrival [get_pins $name]]
    puts [format "cts: %s from the trunk (%.1f ps)" $name $value]
    set trunk_sum [expr {$trunk_sum + $value}]
  }
  set trunk_arrival [expr {$trunk_sum / [llength $trunk_pins]}]
  set trunk_master [[[[lindex $trunk_pins 0] getInst] getMaster] getName]
  set trunk_lead [dict get $macro_clock_leads $trunk_master]
  set delay_needed [expr {$trunk_arrival + $trunk_lead - $register_mean}]
  set delay_count [expr {max(0, round($delay_needed / $root_delay_step))}]
  puts [format "cts: registers at %.1f ps, trunk at %.1f ps, lead %.1f ps: %d root delay buffers" \
    $register_mean $trunk_arrival $trunk_lead $delay_count]
  delay_clock_root $block $clock_port_net {clock_trunk} $cts_root_buffer $delay_count
  estimate_parasitics -placement
}
set ungated [list $clock_port_net]
set frontier [list $clock_port_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend ungated [$out getNet]
          lappend next [$out getNet]
        }
      }
    }
  }
  set frontier $next
}

set register_mean [register_mean_arrival $block]
puts [format "cts: mean register clock arrival %.1f ps" $register_mean]

set taps {}
foreach net $ungated {
  if {[string match clock_trunk* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set value [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      lassign [$iterm getAvgXY] found x y
      if {$value ne ""} {
        lappend taps [list $net $value $x $y]
      }
    }
  }
}
set earliest [lindex [lsort -real -index 1 $taps] 0]

# balanced clock gates
# A gate that matches a pattern in balanced_clock_gates leaves its tap when
# the registers behind it see the edge more than 10 ps from the mean
# register, and is fed by a buffer of its own from the tap that moves them
# onto the mean. A pattern also matches the clones of a split gate.
set gate_balance_tolerance 10.0
set balanced_gates {}
if {[info exists balanced_clock_gates]} {
  set gate_names {}
  foreach pattern $balanced_clock_gates {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
        lappend gate_names [$inst getName]
        incr found
      }
    }
    if {$found == 0} {
      error "cts: no clock gate matches $pattern"
    }
  }
  # Only a gate on the ungated tree can move to another tap. One behind
  # another gate (the AXI slave's gates behind the clk_axi gate) would lose
  # that gate's enable: in run pass-top-11 they were fed from clk taps and
  # the slave's registers ran on clk.
  set ungated_names [dict create]
  foreach net $ungated {
    dict set ungated_names [$net getName] 1
  }
  foreach name $gate_names {
    set inst [$block findInst $name]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![dict exists $ungated_names [$clock_net getName]]} {
      puts "cts: $name is behind another gate and stays on its tree"
      continue
    }
    set gate_arrival [rise_arrival [get_pins $name/CLK]]
    set behind [gated_register_arrivals $inst]
    if {[llength $behind] == 0} {
      error "cts: no register behind $name"
    }
    set offset [expr {[mean $behind] - $register_mean}]
    puts [format "cts: %s at %.1f ps, its %d registers at %.1f ps, %+.1f ps from the mean" \
      $name $gate_arrival [llength $behind] [mean $behind] $offset]
    if {abs($offset) >= $gate_balance_tolerance} {
      set pin [$inst findITerm CLK]
      $pin disconnect
      lappend buffered_macro_pins $pin
      dict set pin_leads $name [expr {$register_mean - $gate_arrival + $offset}]
      lappend balanced_gates $inst
    }
  }
}

proc nearest_tap {taps target x y} {
  global dbu macro_wire_ps_per_um
  set best {}
  set best_cost {}
  foreach tap $taps {
    lassign $tap net value tx ty
    if {$value > $target} {
      continue
    }
    set distance [expr {double(abs($tx - $x) + abs($ty - $y)) / $dbu}]
    set cost [expr {($target - $value) + $distance * $macro_wire_ps_per_um}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

# A fed pin's buffer stands beside the pin, so that the pin sees a sharp
# edge. A tap farther than macro_buffer_reach drives the wire to it through
# a driver buffer of its own beside the tap: with the pin's buffer moved to
# the tap instead, an SRAM's clock pin read 150 ps of slew at SS.
set macro_buffer_reach 50.0
set macro_driver_delay 20.0
set driver_index 0
proc feed_buffer {buffer tap} {
  global block dbu macro_buffer_reach cts_root_buffer driver_index
  lassign $tap net value tx ty
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  if {$old ne "NULL" && [string match macro_clock_drive_* [$old getName]]} {
    odb::dbInst_destroy [net_driver $old]
    odb::dbNet_destroy $old
  }
  lassign [$buffer getLocation] x y
  if {abs($tx - $x) + abs($ty - $y) <= $macro_buffer_reach * $dbu} {
    $input connect $net
    return 0
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] \
    macro_clock_driver_$driver_index]
  set driven [odb::dbNet_create $block macro_clock_drive_$driver_index]
  $driven setSigType CLOCK
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $driven
  # With macro_driver_at_turn set, the driver stands where the wire from
  # the tap turns toward the pin's buffer (the buffer's x, the tap's y), so
  # that drivers fed from one tap stand apart from each other and from the
  # tap's own buffers. At the tap, four drivers and the register tree's
  # root buffers stood within 1 x 2 um, the worst static drop of revision
  # B's slice (run pass-slice-b4: 0.595% on VDD against 0.5%).
  if {[info exists ::macro_driver_at_turn] && $::macro_driver_at_turn} {
    $driver setLocation $x $ty
  } else {
    $driver setLocation $tx $ty
  }
  $driver setPlacementStatus PLACED
  $input connect $driven
  incr driver_index
  return 1
}

# The tap nearest the target, allowing for the driver when it is far.
proc choose_tap {taps target x y} {
  global dbu macro_buffer_reach macro_driver_delay
  set best [nearest_tap $taps $target $x $y]
  if {$best ne ""} {
    lassign $best net value tx ty
    if {abs($tx - $x) + abs($ty - $y) > $macro_buffer_reach * $dbu} {
      set best [nearest_tap $taps [expr {$target - $macro_driver_delay}] $x $y]
    }
  }
  return $best
}

set index 0
set fed_pins {}
foreach pin $buffered_macro_pins {
  # A hardened block's own tree adds its latency, so its pin leads by that.
  set master [[[$pin getInst] getMaster] getName]
  set lead $macro_clock_lead
  if {[info exists macro_clock_leads] && [dict exists $macro_clock_leads $master]} {
    set lead [dict get $macro_clock_leads $master]
  }
  if {[dict exists $pin_leads [[$pin getInst] getName]]} {
    set lead [dict get $pin_leads [[$pin getInst] getName]]
  }
  set macro_target [expr {$register_mean - $lead - $macro_buffer_delay}]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best [choose_tap $taps $macro_target $x $y]
  if {$best eq ""} {
    set best $earliest
    puts [format "cts: no tree net reaches %.1f ps for %s, the earliest is used" $macro_target \
      [[$pin getInst] getName]]
  }
  set buffer_master $macro_clock_buffer
  if {[info exists macro_clock_buffers] && [dict exists $macro_clock_buffers $master]} {
    set buffer_master [dict get $macro_clock_buffers $master]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] \
    macro_clock_buffer_$index]
  set buffered [odb::dbNet_create $block macro_clock_$index]
  $buffered setSigType CLOCK
  [$buffer findITerm Y] connect $buffered
  $pin connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  feed_buffer $buffer $best
  lassign $best net value
  set name [[$pin getInst] getName]
  puts [format "cts: %s/%s from %s (%.1f ps)" $name [[$pin getMTerm] getName] [$net getName] $value]
  lappend fed_pins [list $pin $buffer [expr {$register_mean - $lead}] $value $x $y $best]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# lead correction
# The buffers' delay and their wires differ from the estimate, so each fed
# pin is measured, and one that misses its arrival moves its buffer's input
# to the tap that makes up the difference. After two rounds each pin goes
# back to the tap that brought it nearest its target.
set best_taps [dict create]
for {set round 1} {$round <= 3} {incr round} {
  sta::find_timing
  set moved 0
  set corrected {}
  foreach entry $fed_pins {
    lassign $entry pin buffer wanted tap_value x y tap
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set value [rise_arrival [get_pins $name]]
    if {$value eq ""} {
      lappend corrected $entry
      continue
    }
    set error [expr {abs($value - $wanted)}]
    if {![dict exists $best_taps $name] || $error < [lindex [dict get $best_taps $name] 1]} {
      dict set best_taps $name [list $tap $error]
    }
    if {$round == 3 || $error <= $macro_lead_tolerance} {
      lappend corrected $entry
      continue
    }
    set target [expr {$wanted - ($value - $tap_value)}]
    set best [choose_tap $taps $target $x $y]
    if {$best eq "" || [lindex $best 0] eq [lindex $tap 0]} {
      puts [format "cts: %s at %.1f ps against %.1f, no better tap" $name $value $wanted]
      lappend corrected $entry
      continue
    }
    feed_buffer $buffer $best
    lassign $best net tap_arrival
    puts [format "cts: round %d, %s at %.1f ps against %.1f, moved to %s (%.1f ps)" $round $name $value \
      $wanted [$net getName] $tap_arrival]
    lappend corrected [list $pin $buffer $wanted $tap_arrival $x $y $best]
    incr moved
  }
  set fed_pins $corrected
  if {$moved == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set restored 0
foreach entry $fed_pins {
  lassign $entry pin buffer wanted tap_value x y tap
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  lassign [dict get $best_taps $name] best_tap
  if {[lindex $best_tap 0] ne [lindex $tap 0]} {
    feed_buffer $buffer $best_tap
    incr restored
  }
}
if {$restored > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
sta::find_timing
foreach entry $fed_pins {
  lassign $entry pin buffer wanted
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  puts [format "cts: %s at %.1f ps against %.1f" $name [rise_arrival [get_pins $name]] $wanted]
}

foreach inst $balanced_gates {
  sta::find_timing
  puts [format "cts: registers behind %s now at %.1f ps" [$inst getName] \
    [mean [gated_register_arrivals $inst]]]
}

report_clock_skew
report_clock_latency -include_internal_latency

report_worst "before repair"

# repair
repair_design -slew_margin 10 -cap_margin 10
repair_setup_bounded
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
report_worst "after repair"
report_checks -path_delay max -corner slow -fields {fanout capacitance slew}
report_checks -path_delay min -corner fast

write_db $::env(OUTPUT_DB)
