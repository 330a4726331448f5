# Stage start: settings, Liberty, the previous database and constraints

source flow/common/asap7.tcl
source $::env(SETTINGS)
set_thread_count $::env(NUM_CORES)

# The FF views of a few RVT cells carry arcs that the SS views lack, which
# the timer reports for every cell and corner. Nothing uses those arcs. The
# SRAMs have one typical view, which is read for both corners.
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
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Stages work with scan_en free. The report times the functional mode.
set stage_sdc $flow_sdc
if {[info exists stage_mode] && $stage_mode eq "signoff"} {
  set stage_sdc $signoff_sdc
}

# A constraint that names nothing stops the stage.
utl::teeStringBegin
read_sdc $stage_sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA-\d+\] ([^\n]* not found)} $sdc_messages -> missing]} {
  error "$stage_sdc: $missing"
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
