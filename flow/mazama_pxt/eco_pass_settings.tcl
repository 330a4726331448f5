# mazama_pxt settings of the ECO pass after the port clock stage

source flow/mazama_pxt/settings.tcl

# The ECO reads its constraints before the parasitics, so it takes those
# that the port clock stage wrote, with the reference registers that
# sign-off chooses on that layout. The trim was made by that stage.
set signoff_sdc $::env(STAGE_SDC)
set eco_port_clock_trim 0
