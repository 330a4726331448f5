# mazama_pxt, constraints for placement and repair

source constraints/mazama_pxt/func.sdc

# Leave scan_en free here, so that the flow buffers and times the scan
# enable tree and the shift paths. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only with the clock stopped or at the shift period (10 ns),
# a shift period ahead of the next edge. Each slice's model asks it 491 to
# 547 ps ahead of the slice's clock pin, for the slice's own enable tree, so
# a budget of one clk period would size the top's enable tree as a
# functional path. Here it is launched one clk period early: its tree is
# buffered for slew and its hold is repaired, and sign-off, which holds it
# by case analysis in each mode, does not time its change.
set_input_delay {*}$core_clock -max -943 [get_ports scan_en]
