# mazama_pxt floorplan and flow settings

set flow_sdc constraints/mazama_pxt/flow.sdc
set signoff_sdc constraints/mazama_pxt/func.sdc

# The slice has a model for each corner, so each joins its corner's list.
set slice_views build/pxt_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}
lappend slow_libs $slice_views/pxt_slice_slow.lib
lappend fast_libs $slice_views/pxt_slice_fast.lib
set macro_libs [list $lib_dir/fakeram7_256x32.lib]

# A slice's registers see the edge, on the mean, its own tree's latency
# after its clock pin, which the slice's views give beside its slow model.
# The top's tree allows for it.
source $slice_views/pxt_slice_latency.tcl
set slice_latency $register_latency

# layers
# The slices block M1 to M6, so the top crosses them on M7 alone.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set allowed_layers {M1 M7}

# slice row
# Slices are numbered by the first number in their instance names and
# stand west to east along the south edge, all in R0.
set slice_master pxt_slice
set slice_count 4
set slice_number_pattern {(\d+)}
set slice_channel 10.0
set slice_channel_max 12.0

# strip
# The height above the slices holds the top's own cells at the target
# utilization, and never less than a domain table SRAM with its halos.
set utilization_target 0.50
set utilization_band {0.40 0.60}
set strip_height {}
set strip_rows_above_tables 16
set macro_halo 2.0

# domain tables
# Each path's table is the SRAM under that path's table instance. It sits
# on the south side of the strip next to its header columns, pins toward
# them, so that the north rows stay free for the header registers.
set table_master fakeram7_256x32
set table_request u_table_req
set table_completion u_table_cpl
set table_request_path u_req_path
set table_completion_path u_cpl_path
set table_columns_request {req_in_hdr req_out_hdr 64 95}
set table_columns_completion {cpl_in_hdr cpl_out_hdr 48 95}

# north pins on M5, west to east
# Each header input bit sits beside its output bit.
set north_layer M5
set pin_depth 0.4
set pin_margin 2.0
set pins_north {
  {req_in_hdr req_out_hdr}
  req_in_src
  req_in_dom
  req_in_valid
  req_in_ready
  req_out_valid
  req_out_ready
  src_eligible
  {cpl_in_hdr cpl_out_hdr}
  cpl_in_dom
  cpl_in_valid
  cpl_in_ready
  cpl_out_valid
  cpl_out_ready
}

# west pins, north to south
# The slice row fills the west edge below the strip, so every west pin
# stands beside the strip. AXI and clk come first on M4, then resets and
# scan on M6.
set pins_west {
  {M4 {
    s_axi_aclken
    s_axi_awvalid s_axi_awready s_axi_awaddr
    s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
    s_axi_bvalid s_axi_bready s_axi_bresp
    s_axi_arvalid s_axi_arready s_axi_araddr
    s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
    clk
  }}
  {M6 {
    rst_n axi_rst_n
    scan_en scan_in scan_out
  }}
}

# scan_en gets a tree of tile buffers after global placement (repair stage).
set rebuffered_ports {scan_en}
# Each loaded slice output gets a buffer at its pin (repair stage).
set block_output_buffer BUFx4f_ASAP7_75t_R
set buffered_block_masters [list $slice_master]

# power grid
# M1 and M2 rails and M5 and M6 straps serve the strip. M7 runs over the
# whole die and meets the slices' M6 straps, and M8 and M9 carry the
# supply across. The first M5 strap stands 1.2 um in from the west edge:
# at 0.3 um its via stacks from the rails reached into the 0.4 um deep M4
# pins there, and in run pass-top-5 the router was left with spacing
# markers and shorts between the AXI pins and VDD.
set rail_width 0.018
set core_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.2}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
# M8 and M9 carry nothing else, so they are as dense as the kit allows for
# four slices at about 60 mW: the deck caps both at 2 um wide (M8.W.5,
# M9.W.5; the LEF states it for M8 only). The bumps of each rail stand 50 um
# apart, 25 um from the other rail's, so the M9 pitch of 50/7 um with the
# first (VSS) strap at 0 puts every bump of either rail over straps of its
# own. With 1.6 um straps 25 um apart on both layers the own analysis read
# 3.64% on VDD and 3.77% on VSS (run pass-top-8); this grid read 1.49% and
# 1.41% on the same database.
set top_straps {
  M7 {width 0.544 spacing 0.48 pitch 10.8 offset 2.0}
  M8 {width 2.0 spacing 3.0 pitch 10.0 offset 1.0}
  M9 {width 1.6 spacing 1.971 pitch 7.143 offset 0.0}
}
set table_straps {
  M5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.6}
}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# abstract
# The hand-off abstract keeps the pins and closes M1 to M7 with one
# obstruction each below the north and beside the west pin bands. With every
# shape kept it was 56 MB (run pass-top-8).
set abstract_merged_layers {M1 M2 M3 M4 M5 M6 M7}
set abstract_pin_band 2.0
set abstract_west_band 2.0

# placement
set tap_distance 25
set place_density 0.60

# scan
# Chains 0 to 3 run through the slices in the RTL. The top's own flops
# make chains 4 to 7.
set scan_chains {
  {scan_in[4] scan_out[4]}
  {scan_in[5] scan_out[5]}
  {scan_in[6] scan_out[6]}
  {scan_in[7] scan_out[7]}
}
set sync_first_stage {*sync*stage1*}


# clock tree, routing and reports
source flow/mazama_pxt/route_settings.tcl
