run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,utilization_pct,note
trial-slice-b8,d4d2694,pxt_slice,detailed placement,15.4,0.0,-4.3,not routed,not routed,19382,51.6,BANKS=8; slice RTL of that time uncommitted
trial-slice-b10,529f4d7,pxt_slice,detailed placement,-11.9,-20.3,-4.5,not routed,not routed,23925,52.5,BANKS=10; slice RTL of that time uncommitted
trial-top-1,766e23c,mazama_pxt,detailed placement,-128.0,-79260,-12.1,not routed,not routed,33765,24.7,strip utilization; slice views from trial-slice-b10; no repair_timing
trial-slice-2,85efc21,pxt_slice,detailed placement,-10.6,-33.0,-3.2,not routed,not routed,23106,51.4,BANKS=10 with repair_timing after repair_design
trial-top-2,ec6b97e,mazama_pxt,detailed placement,-107.4,-14610.2,-8.5,not routed,not routed,33960,25.6,strip utilization; slice views from trial-slice-2; repair_timing after repair_design
