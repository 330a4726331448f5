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
