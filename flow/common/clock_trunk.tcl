# Slice clock trunk
#
# A slice's clock pin must see the edge its own tree's latency ahead of the
# top's registers. Fed from taps of the top's tree, the slices in the east
# hung on long wires from the early nets at the west end and saw the edge
# 150 ps late (slice 3 at 311 ps against 122 ps). They get a balanced trunk
# of their own instead: a buffer beside the clock port, one over the middle
# of the slice row, and a binary split down to a buffer at each slice pin.
# The top's tree is then delayed at its root until its registers trail the
# slices by the slices' latency.

proc trunk_buffer {block master name x y input} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# The pins of the trunk's masters, and the rest.
proc split_trunk_pins {pins masters} {
  set trunk {}
  set others {}
  foreach pin $pins {
    if {[[[$pin getInst] getMaster] getName] in $masters} {
      lappend trunk $pin
    } else {
      lappend others $pin
    }
  }
  return [list $trunk $others]
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_node {block master pins input offset prefix} {
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    lassign [pin_centre $pin] x y
    set net [trunk_buffer $block $master ${prefix} $x [expr {$y + $offset}] $input]
    $pin connect $net
    return 1
  }
  set sx 0
  set y 0
  foreach pin $pins {
    lassign [pin_centre $pin] px py
    incr sx $px
    set y $py
  }
  set net [trunk_buffer $block $master $prefix [expr {$sx / [llength $pins]}] [expr {$y + $offset}] $input]
  set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [pin_centre $pin] 0]}]]
  set half [expr {[llength $sorted] / 2}]
  set count 0
  incr count [trunk_node $block $master [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}] \
    $net $offset ${prefix}_0]
  incr count [trunk_node $block $master [lmap entry [lrange $sorted $half end] {lindex $entry 0}] \
    $net $offset ${prefix}_1]
  return $count
}

# Builds the trunk from the clock port to the pins and returns the nets and
# buffers that it added.
proc build_clock_trunk {block port_net pins master offset} {
  set dbu [$block getDbUnitsPerMicron]
  set bterm [lindex [$port_net getBTerms] 0]
  set box [$bterm getBBox]
  set root [trunk_buffer $block $master clock_trunk [$box xMax] [$box yMin] $port_net]
  set count [trunk_node $block $master $pins $root [expr {$offset * $dbu}] clock_trunk_0]
  if {[info exists ::trunk_repeater_um] && $::trunk_repeater_um > 0} {
    split_trunk_nets $block $master $::trunk_repeater_um
  }
  return $count
}

# Trunk repeaters
# A trunk buffer that stands more than max_um from the trunk buffer that
# drives it gets a repeater of the same master halfway between them, on a
# net of its own. In revision B's top of build rc2 the trunk's first net
# ran from the strip's centre to the split for slices 2 and 3 across the
# completion table's SRAM, whose channel above slice 2 was full; the router
# took it around the SRAM's north end (485 um of guides for 210 um between
# its pins) and the trunk buffers read 397 to 503 ps of slew against 320 ps.
# Halved, each net that crosses the SRAM is about 53 um long, and a detour
# around the SRAM adds about 95 um to it.
proc split_trunk_nets {block master max_um} {
  set dbu [$block getDbUnitsPerMicron]
  set splits {}
  foreach net [$block getNets] {
    if {![string match clock_trunk*_net [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clock_trunk* [$driver getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clock_trunk* [$inst getName]]} {
        continue
      }
      lassign [$driver getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      set span [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
      if {$span > $max_um} {
        lappend splits [list $net $iterm $x1 $y1 $x2 $y2 $span]
      }
    }
  }
  foreach split $splits {
    lassign $split net iterm x1 y1 x2 y2 span
    set name [[$iterm getInst] getName]_repeater
    $iterm disconnect
    set repeated [trunk_buffer $block $master $name [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $net]
    $iterm connect $repeated
    puts [format "cts: %s (%.1f um from %s): repeater %s" [[$iterm getInst] getName] $span \
      [[net_driver $net] getName] $name]
  }
}

# Delays everything that the port net drove before the trunk by a chain of
# buffers beside the port.
proc delay_clock_root {block port_net keep master count} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} {
      lappend loads $iterm
    }
  }
  set bterm [lindex [$port_net getBTerms] 0]
  set box [$bterm getBBox]
  set input $port_net
  for {set index 0} {$index < $count} {incr index} {
    set input [trunk_buffer $block $master clock_root_delay_$index [$box xMax] [$box yMin] $input]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# Regional trees
#
# Each slice's trunk leaf also feeds a root buffer for the strip above that
# slice, so that a slice and the top's registers beside it share the trunk
# down to the same split. The clock's loads are dealt to the regions by x,
# the boundaries lying halfway between the slices' clock pins, and each
# region's root gets a clock of its own while the tree builder runs.
proc build_region_roots {block port_net trunk_pins master offset} {
  set dbu [$block getDbUnitsPerMicron]
  set regions {}
  foreach pin $trunk_pins {
    set leaf [net_driver [$pin getNet]]
    lassign [pin_centre $pin] x y
    lappend regions [list $x $pin $leaf]
  }
  set regions [lsort -integer -index 0 $regions]

  set roots {}
  set index 0
  foreach region $regions {
    lassign $region x pin leaf
    lassign [$leaf getLocation] lx ly
    set tap [[$leaf findITerm A] getNet]
    set net [trunk_buffer $block $master clock_region_$index $lx [expr {$ly + $offset * $dbu}] $tap]
    lappend roots [list $x $net $pin $leaf]
    incr index
  }

  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk"} {
      lappend loads $iterm
    }
  }
  set counts [lrepeat [llength $roots] 0]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set chosen 0
    for {set index 1} {$index < [llength $roots]} {incr index} {
      set west [lindex $roots [expr {$index - 1}] 0]
      set east [lindex $roots $index 0]
      if {$x >= ($west + $east) / 2} {
        set chosen $index
      }
    }
    $iterm disconnect
    $iterm connect [lindex $roots $chosen 1]
    lset counts $chosen [expr {[lindex $counts $chosen] + 1}]
  }
  for {set index 0} {$index < [llength $roots]} {incr index} {
    puts "cts: region $index ([[lindex $roots $index 1] getName]) takes [lindex $counts $index] clock loads"
  }
  return $roots
}

# Puts a chain of count buffers in front of an input pin, beside its cell.
proc delay_clock_input {block iterm master count prefix} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set input [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set input [trunk_buffer $block $master ${prefix}_$index $x $y $input]
  }
  $iterm disconnect
  $iterm connect $input
}
