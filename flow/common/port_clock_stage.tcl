# Port registers' clock on the ECO's routed database, timed as sign-off times it
#
# The ECO stage chose the port budgets' reference register before it read
# the parasitics, and measured every port register against the mean. In
# revision A's top of build rc3 its reference register saw the edge 9.9 ps
# before sign-off's, so the input paths read 9.9 ps better than at sign-off
# (the completion input gate's enable: +5.1 ps against -4.7 ps), and its
# clock trim stopped at once: the core reset register, clocked about 250 ps
# early on purpose, stood first among the port registers, while 21 others
# stood up to 78.6 ps late at SS against 47.2 ps. This stage reads the
# parasitics before the constraints, measures the registers of
# early_clock_registers apart from the rest, as sign-off's [[timing.offset]]
# does, and takes delay out of the late branches with the trim of
# flow/common/port_clock_trim.tcl.

set ::clock_tree_built 1
source flow/common/asap7.tcl
source $::env(SETTINGS)
set_thread_count $::env(NUM_CORES)
source flow/common/slack.tcl
source flow/common/port_clock_trim.tcl

# The trim stops once every port register stands within the ECO's own port
# window of the mean (eco_port_window_ps, 40 ps, 85% of the bound), which
# the ECO pass's skew step keeps. With the trim's target of 70% it went on
# in rc3-top-a, after three buffers in front of the late request queue
# registers, to take 41.6 ps out of the whole of region 1 (2,238 registers)
# and then the completion input gate's own clock buffer, whose enable
# already missed setup.
set port_trim_target 0.85
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extraction runs in a session of its own (see flow/common/eco.tcl).
proc read_extracted {db} {
  set spef [file rootname $::env(OUTPUT_DB)].spef
  exec env INPUT_DB=$db SPEF_OUT=$spef openroad -no_init -no_splash -exit \
    flow/common/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Parasitics, constraints, then the parasitics again, since a load that
# the constraints set is timed wrongly until the SPEF is read again.
read_extracted $::env(INPUT_DB)
utl::teeStringBegin
read_sdc $signoff_sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+\] ([^\n]* not found)} $sdc_messages -> missing]} {
  error "$signoff_sdc: $missing"
}
set spef [file rootname $::env(OUTPUT_DB)].spef
read_spef -corner slow $spef
read_spef -corner fast $spef
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
report_worst "routed, reference registers chosen on the parasitics"

# registers clocked early on purpose
# Each gets a clock of its own for the trim, so that it is its own mean.
set early_pins {}
if {[info exists early_clock_registers]} {
  foreach {pattern lead} $early_clock_registers {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend early_pins [$inst getName]/CLK
      }
    }
  }
}
proc measure_apart {pins} {
  set index 0
  foreach pin $pins {
    create_generated_clock -name early_register_$index -source [get_ports $::clock_port] -divide_by 1 \
      [get_pins $pin]
    incr index
  }
}
proc measure_together {pins} {
  for {set index 0} {$index < [llength $pins]} {incr index} {
    delete_generated_clock [get_clocks early_register_$index]
  }
}
# A second session on the trimmed layout measures it again and writes
# the constraints with the reference registers that sign-off would choose
# there, for the ECO pass that follows (its settings name the file).
set reporting [info exists ::env(PORT_CLOCK_REPORT)]
if {!$reporting} {
  puts "port clock: [llength $early_pins] registers measured apart: [join $early_pins {, }]"
}
measure_apart $early_pins
set trim [port_trim_plan [expr {!$reporting}]]
measure_together $early_pins
if {$reporting || [llength $trim] == 0} {
  write_sdc [file rootname $::env(OUTPUT_DB)].sdc
}
if {$reporting} {
  exit
}

# The changed clock nets are routed again. Router markers stay in the
# report that the ECO pass reads.
set marker_report [file rootname $::env(OUTPUT_DB)]_drc.rpt
file delete $marker_report
if {[llength $trim] > 0} {
  global_route -start_incremental
  set clock_nets {}
  foreach inst $trim {
    lappend clock_nets [[port_trim_remove $inst] getName]
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $marker_report -droute_end_iter 20 -verbose 1
  set markers 0
  if {[file exists $marker_report]} {
    set report [open $marker_report]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  puts "port clock: [llength $trim] clock buffers taken out, [llength $clock_nets] clock nets routed again,\
    $markers router markers left"
}
write_db $::env(OUTPUT_DB)
if {[llength $trim] > 0} {
  exec env PORT_CLOCK_REPORT=1 INPUT_DB=$::env(OUTPUT_DB) openroad -no_init -no_splash -exit \
    flow/common/port_clock_stage.tcl >@ stdout 2>@ stderr
}
