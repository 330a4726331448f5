# mazama_pxt settings from the clock tree on

source flow/common/route_defaults.tcl

# clock tree
# The slices and the domain tables are fed from the finished tree by
# buffers of their own. A slice's clock pin leads the top's registers by
# the mean latency of its registers, which its views give. On the placement
# of run pass-top-12, setup after the tree went from -154.8 ps on 826
# endpoints with the model's longest path (343.2 ps) as the lead to
# -122.7 ps on 571 with the mean (284.9 ps); gate clusters of 4 over 84 um
# in place of 12 over 25 um then read -126.8 ps on 745.
set clock_port clk
set buffered_clock_macros [list $table_master $slice_master]
set macro_clock_leads [dict create $slice_master $slice_latency]
set macro_clock_buffers [dict create $slice_master BUFx16f_ASAP7_75t_L]

# The slices take a trunk whose buffers stand 2 um above the slice row. Its
# leaf above each slice also feeds a root buffer 3 um further up, from
# which the tree for the strip above that slice grows, and the regions and
# slices are then balanced in steps of one buffer. In run pass-top-8 the
# top's tree hung from the port behind eight delay buffers that the slices
# did not share, so a path between a slice and the strip shared no clock.
set trunk_clock_macros [list $slice_master]
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_offset 2.0
set clock_region_trees 1
set region_root_offset 3.0
set root_delay_step 24.0

# The core reset's synchronizer output clears every register and opens every
# clock gate across the strip, through about 500 ps of buffers. Its register
# sees the edge 250 ps ahead of the mean register, and its first stage stays
# on the tree.
set early_clock_registers {u_clkrst.u_core_sync.sync_out* 250}

# The AXI slave's registers behind the clk_axi gate saw the edge 60 ps after
# the median register at global route in run pass-top-5 (797 ps against
# 737 ps), so the gate is fed from an earlier tap. Every other gate is
# balanced the same way: with the regional trees the ID pool's write gates,
# whose enables are the top's longest paths, left their 72 registers up to
# 47 ps ahead of the mean, and the gate 250 ps ahead of the registers that
# launch its enable. Balanced, setup after the tree went from -163.1 ps on
# 975 endpoints to -115.5 ps on 646 (trials on the placement of run
# pass-top-10).
set balanced_clock_gates {*}

# 46 clock pins read over 60 ps of slew at TT in run pass-top-6 (worst
# 112.2 ps at u_req_path.inject_done), as in the slice before its far
# sinks were moved to nearer leaf buffers.
set clock_leaf_reach 40

# repair
# Setup repair after the tree ran 10 iterations a minute with 1,632
# endpoints failing in run pass-top-5, and the worst slack, scan_in[3] to
# slice 3, did not move after the first 100. -max_iterations did not bound
# it, nor did -repair_tns 10 in 20 minutes. With the tree's leads known
# to the placement's repair, 189 endpoints missed by up to 128 ps after
# the tree in run pass-top-6, and repair had not finished its first 100
# iterations after 16 minutes. Setup is repaired after the tree and at
# global route only when 50 endpoints or fewer miss, and is otherwise
# left to the ECO's Vt swaps.
set repair_setup 1
set repair_setup_endpoint_limit 50
# Above that, one pass that only sizes cells: on the tree of pass-top-12's
# placement with the new lead it took setup from -115.0 to -69.7 ps and
# TNS from -11.4 to -8.5 ns in 11 minutes at 3 threads (3 passes); the
# enables of the ID pool's gates had been left with 156 ps of slew behind
# X1 drivers.
set repair_setup_sizing_passes 1
set route_repair_rounds 3
# The top holds its clock tree's cells during setup repair at global route:
# in revision B's top (run rc1-top-b) the repair moved the trunk and region
# 0's buffers to SLVT and its port registers came out 44 ps early.
set route_hold_clock_tree 1

# ECO
# Hold missed by 6.6 ps at FF in both modes on 101 endpoints in run
# pass-top-12 (scan paths in the request path, req_out outputs), with the
# ECO's hold step off at the top. It now buffers them, and endpoints that
# still miss setup after the swaps may have their clock pins delayed.
set eco_hold_repair 1
set eco_skew_max_buffers 2
set eco_route_hold_check 1
# The second hold pass left a scan input of the ID pool's write registers
# at +0.05 ps at FF, and its own buffers and the Vt swaps after it took the
# pin to -0.06 ps in run pass-top-17's final report.
set eco_route_hold_margin 5.0
set eco_slew_driver_sizing 1
set eco_buffer_padding 1
# In run pass-top-16 21 register clock pins of the ID pool's deferral
# entries read 78.9 ps at SS and 74.7 ps at TT, against sign-off's 60 ps
# at TT, so the top's bound at SS is 60 ps.
set eco_clock_pin_slew_ps 60.0
# Revision B's top (run rc1-top-b2) routed region 1's 21 late port
# registers 82 to 90 ps after the mean at SS, against sign-off's 47.2 ps:
# the ECO takes delay out of such branches (flow/common/port_clock_trim.tcl).
# A layout whose port registers are within the bound is left unchanged.
set eco_port_clock_trim 1
# The clock trunk's first net runs 205 um from the port's buffer to the
# strip's centre and read 345 ps of slew at its end after revision B's ECO
# route (run rc1-top-b2) against 320 ps: the ECO halves such nets.
set eco_clock_repeater_um 150


# routing
set track_snap_macros [list $slice_master 0.048 x $table_master 0.048 y]
set block_keepouts [list $slice_master {M1 M2 M3 M4 M5 M6} 1.0]
# Global route of pass-top-15 ended with 11 edges over by one track on M4
# and M6, all in a 7 x 27 um patch over the ID pool's FIFO and write
# registers of slices 2 and 3, while the layers were 26% and 20% used. The
# two horizontal layers keep 15% of their tracks back instead of 25%.
set route_adjustments {M2 0.3 M3 0.25 M4 0.15 M5 0.25 M6 0.15 M7 0.25}
# Revision B's own routing settings are in flow/mazama_pxt/route_settings_b.tcl,
# an input of revision B's stages only, so that a change there leaves
# revision A's top as it was built. The stages get REV from the Makefile.
# A clock pin over its slew limit after global route sends the stage
# through a second route with the clock nets first (global_route.tcl), as
# in the slice. In revision B's top of build rc2 the router sent the
# trunk's first net (210 um between its pins) over 485 um of guides, 38% of
# them on M2 and M3; the three trunk buffers after it read 397 to 503 ps at
# their inputs against 320 ps, the mean register saw the edge at 922.5 ps
# at SS against 627 ps after the tree, and setup repair stopped at
# -69.0 ps on rst_n's synchronizer and the clk_axi gate's enable, both
# timed against that mean. Revision A's top of the same build had no clock
# pin over its limit there.
set clock_route_check 1
# In run pass-top-5 the router was down to 8 markers at its 6th iteration
# and held them through the 11th, at about five minutes an iteration.
set detail_route_end_iter 12

# reports
# Registers behind the clk_axi gate are measured apart from those on clk.
set mode_sdc {func constraints/mazama_pxt/func.sdc shift constraints/mazama_pxt/shift.sdc}
set clock_group_patterns {
  u_regs.u_slave.* {clk_axi registers}
  u_clkrst.u_axi_sync.* {clk_axi registers}
  u_clkrst.core_axi_rst_n* {clk_axi registers}
}

if {[info exists ::env(REV)] && $::env(REV) eq "b"} {
  source flow/mazama_pxt/route_settings_b.tcl
}
