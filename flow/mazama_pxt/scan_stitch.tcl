# Top scan chains, stitched by location after global placement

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
# The scan pins are on the west edge of the strip. The flops are cut by
# height into one band per chain, equal in count, and each chain runs east
# through the lower half of its band and back west through the upper half.
set chain_count [llength $scan_chains]
set by_height [lsort -integer -index 2 $flops]
set band_size [expr {int(ceil([llength $flops] / double($chain_count)))}]
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $by_height [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [lmap flop [concat $outward $back] {lindex $flop 0}]

  # If the order would end on a synchronizer's first stage, the last two
  # swap, so that stage is never the one the scan output samples.
  if {[string match $sync_first_stage [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend orders $order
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

# chains
# Each chain runs from its scan input through its flops, QN to SI, to its
# scan output. Whatever the RTL drives the scan output with goes.
foreach ports $scan_chains order $orders {
  lassign $ports scan_in scan_out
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

  set out_term [$block findBTerm $scan_out]
  set old [$out_term getNet]
  $out_term disconnect
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
  $out_term connect $previous
  puts "chain $scan_in -> $scan_out: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

set scan_tie [$block findInst scan_tie_low]
set scan_tie_net [$block findNet scan_tie_low]
if {[llength [$scan_tie_net getITerms]] > 1} {
  error "scan inputs still tied low after stitching"
}
odb::dbInst_destroy $scan_tie
odb::dbNet_destroy $scan_tie_net

# stage checks
# Every endpoint is constrained and every supply pin is joined once the
# chains are in place.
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
