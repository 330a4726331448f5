# Worst slack at each corner

proc report_worst {title} {
  puts "\n$title"
  foreach corner {slow fast} {
    puts [format "  %-6s setup %8.1f ps  hold %8.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

# Setup repair, where the level asks for it. A level may bound it by the
# number of endpoints that miss: above that, repair only sizes cells for as
# many passes as the level gives, or is left out, and the log says so.
# With hold_tree, the clock tree's cells are held while it runs. In
# revision B's top (run rc1-top-b) the global route's repair moved the
# trunk and region 0's buffers to SLVT, the request queue's registers came
# out 44 ps earlier than the tree had left them, and sign-off's port skew
# bound failed at SS, TT and FF.
proc repair_setup_bounded {{hold_tree 0}} {
  global repair_setup
  if {!$repair_setup} {
    puts "repair: setup repair left out at this level"
    return
  }
  if {!$hold_tree} {
    repair_setup_unheld
    return
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setDoNotTouch 1
        lappend held $inst
        break
      }
    }
  }
  puts "repair: [llength $held] clock tree cells held during setup repair"
  repair_setup_unheld
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

proc repair_setup_unheld {} {
  global repair_setup_args setup_margin
  if {[info exists ::repair_setup_endpoint_limit]} {
    set failing [sta::endpoint_violation_count max]
    if {$failing > $::repair_setup_endpoint_limit} {
      if {[info exists ::repair_setup_sizing_passes]} {
        puts "repair: $failing endpoints miss setup, more than $::repair_setup_endpoint_limit: sizing only"
        repair_timing -setup -setup_margin $setup_margin -sequence sizeup -skip_gate_cloning \
          -max_passes $::repair_setup_sizing_passes
        return
      }
      puts "repair: $failing endpoints miss setup, more than $::repair_setup_endpoint_limit: setup repair left out"
      return
    }
    puts "repair: $failing endpoints miss setup"
  }
  repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_args
}

# A cell whose clock pin the ECO delays, with every register behind it when
# it is a clock gate, through the buffers of the gate's own tree
proc clocked_cells {inst} {
  set cells [list $inst]
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL"} {
    return $cells
  }
  set nets [list [$gclk getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$load getMaster] getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend cells $load
      }
    }
  }
  return $cells
}
