# Placement gate: unconstrained endpoints, illegal macros, unjoined supplies

set gate_faults {}

# unconstrained endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::redirectStringEnd]
set endpoints [regexp -all -line {^\s+\S} $unconstrained]
if {$endpoints} {
  lappend gate_faults "$endpoints unconstrained endpoints, such as [lindex [regexp -all -inline -line {^\s+\S+} $unconstrained] 0]"
}

# macros
# Every macro must be fixed inside the core, on no other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend gate_faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    lappend gate_faults "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend gate_faults "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# supplies
# Every power and ground pin of every instance must sit on a supply net.
set unjoined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr unjoined
      if {$unjoined <= 5} {
        lappend gate_faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not joined"
      }
    }
  }
}
if {$unjoined > 5} {
  lappend gate_faults "[expr {$unjoined - 5}] more supply pins are not joined"
}

foreach fault $gate_faults {
  puts "GATE FAIL $fault"
}
if {[llength $gate_faults]} {
  error "placement gate: [llength $gate_faults] faults"
}
puts "placement gate: no unconstrained endpoint, macros legal, supplies joined"
