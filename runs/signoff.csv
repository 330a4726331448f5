name,figure,value
pxt_slice,bench_cpl_accept_pct,100
pxt_slice,bench_cycles,11138
pxt_slice,bench_req_accept_pct,100
pxt_slice,cell_area_um2,3983.17
pxt_slice,core_area_um2,14831.9
pxt_slice,die_area_um2,14831.9
pxt_slice,excepted_endpoints,0
pxt_slice,exceptions,2
pxt_slice,hold_slack_ns,-0.007221
pxt_slice,period_ns,0.943
pxt_slice,power_mw,62.3075
pxt_slice,setup_slack_ns,-0.056988
pxt_slice,synth_cells,23051
pxt_slice,timed_endpoints,14898
pxt_slice,wire_length_um,333249
