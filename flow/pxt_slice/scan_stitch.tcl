# Scan chains, stitched by location after global placement

source flow/common/open.tcl

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# order
# Both scan pins sit in the middle of the north edge, so the order runs
# down the west half in bands, snaking, and back up the east half.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set band [expr {round($scan_band * $dbu)}]
set west {}
set east {}
foreach flop $flops {
  lassign $flop inst x y
  set row [expr {([$die yMax] - $y) / $band}]
  set key [expr {$row % 2 ? $x : -$x}]
  if {$x < $middle} {
    lappend west [list $inst $key $row]
  } else {
    lappend east [list $inst $key [expr {-$row}]]
  }
}
set order {}
foreach half [list $west $east] {
  foreach flop [lsort -integer -index 2 [lsort -integer -index 1 $half]] {
    lappend order [lindex $flop 0]
  }
}

# A net that drives nothing goes, with its single-output drivers and, in
# turn, their input nets.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    set outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$outputs > 1} {
      return
    }
  }
  foreach driver $drivers {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# chain
# One chain runs from scan_in through every flop, QN to SI, to scan_out. If
# the order would end on a synchronizer's first stage, the last two swap, so
# that stage is never the one the scan output samples.
lassign [lindex $scan_chains 0] scan_in scan_out
if {[string match $sync_first_stage [[lindex $order end] getName]]} {
  set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
}

set in_term [$block findBTerm $scan_in]
set previous [$in_term getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block $scan_in]
  $in_term connect $previous
}
foreach inst $order {
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $previous
  set previous [[$inst findITerm QN] getNet]
}

# Whatever the RTL drives the scan output with goes, and the port moves to
# the last flop.
set out_term [$block findBTerm $scan_out]
set old [$out_term getNet]
$out_term disconnect
if {$old ne "NULL"} {
  remove_unloaded $old
}
$out_term connect $previous
puts "chain $scan_in -> $scan_out: [llength $order] flops, each stage inverts (QN to SI)"

set scan_tie [$block findInst scan_tie_low]
set scan_tie_net [$block findNet scan_tie_low]
if {[llength [$scan_tie_net getITerms]] > 1} {
  error "scan inputs still tied low after stitching"
}
odb::dbInst_destroy $scan_tie
odb::dbNet_destroy $scan_tie_net

# stage checks
# Every endpoint is constrained and every supply pin is joined once the
# chain is in place.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "unconstrained or unclocked paths after stitching"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

write_db $::env(OUTPUT_DB)
