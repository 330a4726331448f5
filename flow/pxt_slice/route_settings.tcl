# pxt_slice settings from the clock tree on

source flow/common/route_defaults.tcl

# clock tree
set clock_port clk
set buffered_clock_macros [list $macro_master]
set clock_leaf_reach 40

# repair at global route
# With a 30% slew margin, 50 pins on long nets of high fanout read up to
# 486 ps after extraction (run pass-slice-6).
set route_slew_margin 50

# routing
# Vertical wires crowd over the SRAM rows, where M5 is the only vertical
# layer left, so M3 and M5 keep more of their tracks for global routing.
set route_adjustments {M2 0.25 M3 0.15 M4 0.2 M5 0.15 M6 0.2}

# reports
set mode_sdc {func constraints/pxt_slice/func.sdc shift constraints/pxt_slice/shift.sdc}
set clock_group_patterns {}
set level_report flow/pxt_slice/secded_slack.tcl
