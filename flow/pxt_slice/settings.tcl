# pxt_slice floorplan and flow settings

set flow_sdc constraints/pxt_slice/flow.sdc
set signoff_sdc constraints/pxt_slice/func.sdc
set macro_libs [list $lib_dir/fakeram_256x64.lib]

# layers
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set allowed_layers {M1 M6}

# outline
# The width is four SRAMs and two pin channels. The height was frozen with
# the RTL, from the routed cell area of the first full pass at the target
# utilization (the specification's Slice outline).
set die_width 95.0
set die_height 156.06
set utilization_target 0.50
set utilization_band {0.46 0.54}

# SRAM banks
# A bank's number is the first number in its instance name. Banks 0 to 3
# form the lower row, 4 to 7 the middle row, and 8 and 9 the two western
# columns of the upper row, west to east. The count is the package's BANKS.
# The pins sit on the west edge in R0, so MY R0 MY R0 turns each pair of
# pin edges toward one of two channels.
set macro_master fakeram_256x64
set macro_bank_pattern {(\d+)}
set macro_columns 4
set package [open rtl/pxt_pkg.sv]
regexp {localparam int BANKS = (\d+);} [read $package] -> macro_count
close $package
set macro_orients {MY R0 MY R0}
set channel_min 14.0

# The bottom read-data pin of each SRAM ends on its lower edge, so stacked
# banks that abut leave it 0 um from the obstruction below (M4 spacing).
# Six M4 tracks separate the rows of banks, which keeps the upper SRAMs'
# pins on the M4 grid. A gap of one placement row (0.27 um) put them off
# it, and the router found no way into them.
set macro_row_gap 0.288
set macro_halo 2.0

# north pins on M5, west to east, clk in the middle
# A pair of buses is interleaved bit by bit: entry bits in and out, and the
# IDs handed out (free_id) beside the IDs written back (wr_id).
set pin_layer M5
set pin_depth 0.4
set pin_margin 2.0
set pins_west {
  wr_inject
  {wr_entry lk_resp_entry}
  lk_resp_status
  lk_resp_valid
  lk_resp_retire
}
set pin_clock clk
set pins_east {
  rst_n
  scan_en
  scan_in
  scan_out
  free_valid
  free_credit
  wr_valid
  {wr_id free_id}
  lk_valid
  lk_id
  lk_dom
  lk_release
  lk_force
  epoch
  rt_credit
}

# power grid
set rail_width 0.018
# M5 straps every 2.7 um: at 5.4 um the static drop reached 0.68% beside
# the clock delay buffers (run pass-slice-6).
set core_straps {
  M5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set macro_straps {
  M5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.6}
}

# placement
set tap_distance 25
set place_density 0.62

# scan
set scan_chains {{scan_in scan_out}}
set scan_band 2.16
set sync_first_stage {*sync*stage1*}

# abstract
# The signal pins lie on M5 along the north edge. Below a band of 2 um
# there, the abstract closes M1 to M4 with one obstruction each.
set abstract_merged_layers {M1 M2 M3 M4}
set abstract_pin_band 2.0

# clock tree, routing and reports
source flow/pxt_slice/route_settings.tcl
