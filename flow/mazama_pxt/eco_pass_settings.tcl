# mazama_pxt settings of the ECO pass after the port clock stage

source flow/mazama_pxt/settings.tcl

# The ECO reads its constraints before the parasitics, so it takes those
# that the port clock stage wrote, with the reference registers that
# sign-off chooses on that layout. The trim was made by that stage.
set signoff_sdc $::env(STAGE_SDC)
set eco_port_clock_trim 0

# Revision B's pass takes four more steps of flow/common/eco.tcl: swaps
# and sizing on every endpoint under the margin, repeaters on long wires of
# missing paths, the completion header pipeline's clock gates delayed as
# one group to bring its port registers to the mean, and a slew repair
# after the last hold round. Revision A's pass meets setup, the port bound
# and slew without them, so they stay off there.
if {[info exists ::env(REV)] && $::env(REV) eq "b"} {
  set eco_swap_endpoints 1
  set eco_repeater_wire_ps 25.0
  set eco_repeater_um 60.0
  set eco_final_slew_repair 1
  # The completion header pipeline's gates, from the input register to the
  # queue's entries, move together, since the group's shift moves the mean
  # register too; the lookup request registers, which drive the slices,
  # stay.
  set eco_port_early_gates [join {
    {^u_cpl_path\.(u_input|u_decode|u_stage2|g_stage\\?\[\d\\?\]\.u_stage}
    {|u_queue\.g_entry\\?\[\d\\?\]\.u_data)\.u_gate\.u_icg$}
  } {}]
}
