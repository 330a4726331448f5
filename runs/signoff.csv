name,figure,value
mazama_pxt,bench_cpl_accept_pct,100
mazama_pxt,bench_cycles,11206
mazama_pxt,bench_req_accept_pct,100
mazama_pxt,cell_area_um2,7191.45
mazama_pxt,core_area_um2,84856.6
mazama_pxt,die_area_um2,84856.6
mazama_pxt,excepted_endpoints,24
mazama_pxt,exceptions,12
mazama_pxt,hold_slack_ns,0.004839
mazama_pxt,max_delays_ns,0.943
mazama_pxt,period_ns,0.943
mazama_pxt,power_mw,273.505
mazama_pxt,setup_slack_ns,0.012007
mazama_pxt,synth_cells,41818
mazama_pxt,timed_endpoints,28610
mazama_pxt,wire_length_um,405071
mazama_pxt-b,bench_cpl_accept_pct,100
mazama_pxt-b,bench_cycles,11166
mazama_pxt-b,bench_req_accept_pct,100
mazama_pxt-b,cell_area_um2,7642
mazama_pxt-b,core_area_um2,84856.6
mazama_pxt-b,die_area_um2,84856.6
mazama_pxt-b,excepted_endpoints,24
mazama_pxt-b,exceptions,12
mazama_pxt-b,hold_slack_ns,0.004449
mazama_pxt-b,max_delays_ns,0.943
mazama_pxt-b,period_ns,0.943
mazama_pxt-b,power_mw,277.696
mazama_pxt-b,setup_slack_ns,0.006689
mazama_pxt-b,synth_cells,43561
mazama_pxt-b,timed_endpoints,30596
mazama_pxt-b,wire_length_um,442501
pxt_slice,bench_cpl_accept_pct,100
pxt_slice,bench_cycles,11138
pxt_slice,bench_req_accept_pct,100
pxt_slice,cell_area_um2,4001.61
pxt_slice,core_area_um2,14831.9
pxt_slice,die_area_um2,14831.9
pxt_slice,excepted_endpoints,0
pxt_slice,exceptions,2
pxt_slice,hold_slack_ns,0.005485
pxt_slice,period_ns,0.943
pxt_slice,power_mw,62.2162
pxt_slice,setup_slack_ns,0.005117
pxt_slice,synth_cells,23051
pxt_slice,timed_endpoints,14906
pxt_slice,wire_length_um,333219
pxt_slice-b,bench_cpl_accept_pct,100
pxt_slice-b,bench_cycles,11166
pxt_slice-b,bench_req_accept_pct,100
pxt_slice-b,cell_area_um2,4271.43
pxt_slice-b,core_area_um2,14831.9
pxt_slice-b,die_area_um2,14831.9
pxt_slice-b,excepted_endpoints,0
pxt_slice-b,exceptions,2
pxt_slice-b,hold_slack_ns,0.008499
pxt_slice-b,period_ns,0.943
pxt_slice-b,power_mw,63.0978
pxt_slice-b,setup_slack_ns,0.005334
pxt_slice-b,synth_cells,25566
pxt_slice-b,timed_endpoints,15598
pxt_slice-b,wire_length_um,349103
