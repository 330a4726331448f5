# Repair after placement: tie fanout, slew, capacitance, fanout, then setup

source flow/common/open.tcl

foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
  if {[llength [get_cells -quiet -hierarchical -filter "ref_name == $cell"]]} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
  }
}

# Every switching port gets a buffer of its own, placed at its pin. This
# comes after scan stitching, which joins the scan ports.
# A level may name input ports whose fanout tree is built here, on the
# finished placement. At the top, the timing-driven global placement and
# then repair_design each left scan_en on a chain of about 30 buffers,
# 2.3 to 2.9 ns from the port to the last enable pin, which repair_timing
# then tried to mend endpoint by endpoint. The port's buffers go, and the
# loads get a buffer for each group of up to 24 in a 20 um tile, and those
# a buffer for each 80 um tile, fed from the port.
proc port_buffer_tree {block port} {
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "repair: no port $port"
  }
  set names {}
  set frontier [list [$bterm getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend names [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  # remove_buffers with no names would strip every buffer.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  set port_net [$bterm getNet]
  set leaf_tiles [dict create]
  foreach iterm [$port_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict lappend leaf_tiles "[expr {$x / (20 * $dbu)}] [expr {$y / (20 * $dbu)}]" [list $iterm $x $y]
  }
  set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set mid_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set mid_tiles [dict create]
  set count 0
  dict for {tile loads} $leaf_tiles {
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 24} {
      set group [lrange $loads $first [expr {$first + 23}]]
      set sx 0
      set sy 0
      foreach load $group {
        incr sx [lindex $load 1]
        incr sy [lindex $load 2]
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      set buffer [odb::dbInst_create $block $leaf_master ${port}_leaf_$count]
      set net [odb::dbNet_create $block ${port}_leaf_net_$count]
      [$buffer findITerm Y] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict lappend mid_tiles "[expr {$x / (80 * $dbu)}] [expr {$y / (80 * $dbu)}]" [list $buffer $x $y]
      incr count
    }
  }
  set mids 0
  dict for {tile leaves} $mid_tiles {
    set sx 0
    set sy 0
    foreach leaf $leaves {
      incr sx [lindex $leaf 1]
      incr sy [lindex $leaf 2]
    }
    set buffer [odb::dbInst_create $block $mid_master ${port}_mid_$mids]
    set net [odb::dbNet_create $block ${port}_mid_net_$mids]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    foreach leaf $leaves {
      [[lindex $leaf 0] findITerm A] connect $net
    }
    $buffer setLocation [expr {$sx / [llength $leaves]}] [expr {$sy / [llength $leaves]}]
    $buffer setPlacementStatus PLACED
    incr mids
  }
  puts "repair: $port lost [llength $names] buffers and has $count leaf and $mids tile buffers"
}

if {[info exists rebuffered_ports]} {
  foreach port $rebuffered_ports {
    port_buffer_tree $block $port
  }
  global_connect
  detailed_placement
}

buffer_ports -inputs -outputs

# block outputs
# A hardened block's output drives the top's wire from inside the block,
# and its timing model grows the delay with the load. In run pass-top-15
# slice 0's lk_resp_entry[18] drove 26.3 fF to the first repair buffer and
# read 591 ps from the slice's clock pin with 177 ps of slew. Where a level
# sets block_output_buffer, every loaded output of the blocks named in
# buffered_block_masters gets that buffer at its pin, which then drives
# the loads.
if {[info exists block_output_buffer]} {
  set buffer_master [[ord::get_db] findMaster $block_output_buffer]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $buffered_block_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set buffer [odb::dbInst_create $block $buffer_master block_output_$count]
      set driven [odb::dbNet_create $block block_output_net_$count]
      [$buffer findITerm Y] connect $driven
      foreach load $loads {
        $load disconnect
        $load connect $driven
      }
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  global_connect
  puts "repair: $count block outputs buffered at their pins"
}
detailed_placement

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Setup only. Hold is repaired once the clock tree gives real skew.
repair_timing -setup -setup_margin 5
global_connect

write_db $::env(OUTPUT_DB)
