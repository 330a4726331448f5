# Pin plan to bit names, in order

# The bits of one port, by index.
proc port_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[string first "$base\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "pin plan names $base, which is no port of [$block getName]"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Each entry of a plan is a port, or two buses of one width that are
# interleaved bit by bit.
proc expand_pin_plan {block plan} {
  set names {}
  foreach entry $plan {
    if {[llength $entry] == 1} {
      lappend names {*}[port_bits $block $entry]
      continue
    }
    lassign $entry first second
    set first_bits [port_bits $block $first]
    set second_bits [port_bits $block $second]
    if {[llength $first_bits] != [llength $second_bits]} {
      error "$first and $second differ in width"
    }
    foreach a $first_bits b $second_bits {
      lappend names $a $b
    }
  }
  return $names
}
