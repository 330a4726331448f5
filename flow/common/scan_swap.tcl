# Scan flops: every plain flop becomes its scan twin in place

source flow/common/open.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Scan inputs are tied low until the chains are stitched after placement.
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# The scan flop has two more pins than the plain one, so it can't take the
# master in place: each flop is made again under its own name and its nets
# are joined back.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain flavour]} {
    continue
  }
  set scan [$db findMaster [dict get $scan_swap $plain]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $tie_net
  incr swapped
}
global_connect
puts "scan flops: $swapped swapped"

# Anything sequential left over would break a chain.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "flops without scan: [join [lrange $plain 0 9] {, }]"
}

write_db $::env(OUTPUT_DB)
