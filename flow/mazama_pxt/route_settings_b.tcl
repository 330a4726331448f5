# mazama_pxt settings of revision B's top from the clock tree on, read after
# flow/mazama_pxt/route_settings.tcl where REV is b

# Revision B's retire queue (285 registers and its gated clock tree) is
# placed against the west side of the completion table's SRAM, whose 42 um
# wall leaves east-west traffic over slice 2's strip to M6 above it and to
# the rows beside it. Its first global route (run rc1-top-b) ended after 50
# congestion iterations with 896 edges over by one or two tracks, 623 on
# M6 and 169 on M4, all within x = 270 to 290 um and y = 150 to 206 um,
# while M6 was 18% used over the whole die. Its horizontal layers keep 5%
# of their tracks back there.
set route_adjustments {M2 0.3 M3 0.25 M4 0.05 M5 0.25 M6 0.05 M7 0.25}
# The trunk's first net runs from the strip's centre to the split for
# slices 2 and 3, and from there back to slice 2's leaf, across the
# completion table's SRAM; with the retire queue's traffic the channel
# between the SRAM and slice 2 was full in build rc2, and the router took
# the net around the SRAM's north end (see flow/common/clock_trunk.tcl).
# Revision A's trunk nets ran under the SRAM on M2 to M6.
set trunk_repeater_um 100
