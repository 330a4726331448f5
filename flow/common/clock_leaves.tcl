# Far clock sinks
#
# The tree builder can leave a register in a leaf cluster far from the rest:
# in the slice, one port register of the lk_resp_entry gate hung on a leaf
# buffer 140 um away, and its clock pin slew reached 122 ps at TT against
# 60 ps. A sink farther than clock_leaf_reach from its leaf buffer moves to
# the nearest leaf buffer of the same tree, the buffers between it and its
# gate or port being the same kind. One that is still that far leaves the
# tree when the tree is ungated: it is returned, to be fed like a macro
# from the tap that puts it on the mean register. Hung on the nearest leaf
# by a buffer beside it (run pass-top-7), the slice 0 reset register drew
# 86 um of wire from its leaf net, reached the edge 76.6 ps after the mean
# port register at SS (47.2 ps allowed), and its neighbour on that leaf saw
# 72 ps of clock slew at TT. One behind a clock gate still gets a buffer
# beside it, fed from the nearest leaf.

proc clock_tree_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none:[$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return none:[$inst getName]
    }
  }
}

proc move_far_clock_sinks {block reach buffer_master} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]

  # leaf buffers by tree
  set leaves [dict create]
  set leaf_sinks [dict create]
  foreach net [$block getNets] {
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves [clock_tree_root $net] [list $net $x $y]
    dict set leaf_sinks $net $sinks
  }

  set moved 0
  set added 0
  set tap_fed {}
  dict for {root group} $leaves {
    if {[llength $group] < 2} {
      continue
    }
    foreach leaf $group {
      lassign $leaf net x y
      foreach sink [dict get $leaf_sinks $net] {
        lassign [[$sink getInst] getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance <= $limit} {
          continue
        }
        set best $net
        set best_distance $distance
        foreach other $group {
          lassign $other other_net ox oy
          set other_distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
          if {$other_distance < $best_distance} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best ne $net} {
          $sink disconnect
          $sink connect $best
          puts [format "clock leaves: %s from %s (%.1f um) to %s (%.1f um)" \
            [[$sink getInst] getName] [$net getName] [expr {double($distance) / $dbu}] \
            [$best getName] [expr {double($best_distance) / $dbu}]]
          incr moved
        }
        # A sink that no leaf buffer reaches leaves an ungated tree, or gets
        # a buffer of its own beside it behind a gate.
        if {$best_distance > $limit && [string match port:* $root]} {
          $sink disconnect
          lappend tap_fed $sink
          puts [format "clock leaves: %s off the tree, %.1f um from %s" [[$sink getInst] getName] \
            [expr {double($best_distance) / $dbu}] [$best getName]]
        } elseif {$best_distance > $limit} {
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] \
            clock_leaf_buffer_$added]
          set buffered [odb::dbNet_create $block clock_leaf_$added]
          $buffered setSigType CLOCK
          [$buffer findITerm A] connect $best
          $sink disconnect
          $sink connect $buffered
          [$buffer findITerm Y] connect $buffered
          $buffer setLocation $sx $sy
          $buffer setPlacementStatus PLACED
          puts [format "clock leaves: %s buffered, %.1f um from %s" [[$sink getInst] getName] \
            [expr {double($best_distance) / $dbu}] [$best getName]]
          incr added
        }
      }
    }
  }
  puts "clock leaves: $moved sinks beyond $reach um of their leaf buffer moved, $added buffered,\
    [llength $tap_fed] off the tree"
  return $tap_fed
}
