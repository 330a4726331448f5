# mazama_pxt settings of the ECO pass after the port clock stage

source flow/mazama_pxt/settings.tcl

# The ECO reads its constraints before the parasitics, so it takes those
# that the port clock stage wrote, with the reference registers that
# sign-off chooses on that layout. The trim was made by that stage.
set signoff_sdc $::env(STAGE_SDC)
set eco_port_clock_trim 0

# Revision B's pass takes four more steps of flow/common/eco.tcl. After
# its second pass in build rc3 sign-off read 53 endpoints under 0 ps at SS
# (worst -24.7 ps, the completion queue's gate enables, behind a 132 um
# wire from slice 0's lookup status), the completion queue's registers up
# to 57.5 ps before the mean register against the port bound of 47.2 ps,
# and two hold buffers of the last hold round over the slew limit.
# Revision A's pass met setup, the port bound and slew in that build
# without them and is signed off as built, so they stay off there.
if {[info exists ::env(REV)] && $::env(REV) eq "b"} {
  set eco_swap_endpoints 1
  set eco_repeater_wire_ps 25.0
  set eco_repeater_um 60.0
  set eco_final_slew_repair 1
  # The completion header pipeline's gates, from the input register to the
  # queue's entries, move together: with the queue's eight gates alone (one
  # buffer each) the input register u_cpl_path.u_input.q[111] came out
  # 49.8 ps before the mean at SS, since the group's shift moves the mean.
  # The lookup request registers, which drive the slices, stay.
  set eco_port_early_gates [join {
    {^u_cpl_path\.(u_input|u_decode|u_stage2|g_stage\\?\[\d\\?\]\.u_stage}
    {|u_queue\.g_entry\\?\[\d\\?\]\.u_data)\.u_gate\.u_icg$}
  } {}]
}
