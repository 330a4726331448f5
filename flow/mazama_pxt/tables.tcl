# Domain table SRAMs beside their header columns

source flow/common/open.tcl

set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set strip_bottom [expr {[$die yMax] / double($dbu)}]
foreach row [$block getRows] {
  set strip_bottom [expr {min($strip_bottom, [[$row getBBox] yMin] / double($dbu))}]
}

# The SRAM under a path's table instance.
proc find_table {prefix} {
  global block table_master
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $table_master && [string match "${prefix}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "found [llength $found] $table_master under $prefix, expected one"
  }
  return [lindex $found 0]
}

# West and east ends of the pins of some bits of two buses.
proc column_span {columns} {
  global block dbu
  lassign $columns first second low high
  set west {}
  set east {}
  foreach base [list $first $second] {
    for {set bit $low} {$bit <= $high} {incr bit} {
      set bterm [$block findBTerm "$base\[$bit\]"]
      if {$bterm eq "NULL"} {
        error "no port $base\[$bit\]"
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend west [$box xMin]
      lappend east [$box xMax]
    }
  }
  return [list [expr {[tcl::mathfunc::min {*}$west] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$east] / double($dbu)}]]
}

# placement
# The SRAM pins are on the west edge in R0. The request table stands east
# of its columns in R0 and the completion table west of its columns in MY,
# so both pin edges face the columns.
set master [[ord::get_db] findMaster $table_master]
set table_width [expr {[$master getWidth] / double($dbu)}]
foreach {prefix columns side} [list \
    $table_request $table_columns_request east \
    $table_completion $table_columns_completion west] {
  set inst [find_table $prefix]
  lassign [column_span $columns] west east
  if {$side eq "east"} {
    set x [expr {$east + $macro_halo}]
    set orient R0
  } else {
    set x [expr {$west - $macro_halo - $table_width}]
    set orient MY
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $strip_bottom] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%s: %s at %.3f %.3f, columns %.3f to %.3f um" [$inst getName] $orient $x $strip_bottom $west $east]
}

# checks
# Each table's read data must reach more registers of its own path than of
# the other path (the rest go to the register block), and the request
# table must lie in the west half, the completion table in the east.
set paths [list $table_request_path $table_completion_path]
foreach prefix [list $table_request $table_completion] path $paths other [lreverse $paths] {
  set inst [find_table $prefix]
  set endpoints [get_fanout -from [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] \
    -endpoints_only -flat]
  set own 0
  set foreign 0
  foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    if {[string match "${path}.*" $name]} {
      incr own
    } elseif {[string match "${other}.*" $name]} {
      incr foreign
    }
  }
  puts "[$inst getName]: read data reaches $own registers in $path, $foreign in $other, [llength $endpoints] in all"
  if {$own <= $foreign} {
    error "the SRAM under $prefix does not feed $path"
  }
}
set request_box [[find_table $table_request] getBBox]
set completion_box [[find_table $table_completion] getBBox]
if {[$request_box xMax] / double($dbu) > $middle || [$completion_box xMin] / double($dbu) < $middle} {
  error "the request table must lie in the west half and the completion table in the east half"
}

write_db $::env(OUTPUT_DB)
