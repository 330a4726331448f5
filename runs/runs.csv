run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,utilization_pct,note
trial-slice-b8,d4d2694,pxt_slice,detailed placement,15.4,0.0,-4.3,not routed,not routed,19382,51.6,BANKS=8; slice RTL of that time uncommitted
trial-slice-b10,529f4d7,pxt_slice,detailed placement,-11.9,-20.3,-4.5,not routed,not routed,23925,52.5,BANKS=10; slice RTL of that time uncommitted
trial-top-1,766e23c,mazama_pxt,detailed placement,-128.0,-79260,-12.1,not routed,not routed,33765,24.7,strip utilization; slice views from trial-slice-b10; no repair_timing
trial-slice-2,85efc21,pxt_slice,detailed placement,-10.6,-33.0,-3.2,not routed,not routed,23106,51.4,BANKS=10 with repair_timing after repair_design
trial-top-2,ec6b97e,mazama_pxt,detailed placement,-107.4,-14610.2,-8.5,not routed,not routed,33960,25.6,strip utilization; slice views from trial-slice-2; repair_timing after repair_design
pass-slice-1,cab78a0,pxt_slice,global route (stopped),6.3,,9.0,1535 after 5 iterations,not routed,,,clock tree closed at placement parasitics; overflow on M3 and M5 over the SRAM rows
pass-slice-2,cab78a0,pxt_slice,detailed route,-24.5,,,0,6,,,M3 and M5 adjustments 0.15; setup at global route; 6 M4 spacing markers at abutting SRAM rows
pass-slice-3,d648f93,pxt_slice,detailed route (stopped),,,,0,DRT-0255,,,SRAM rows 0.27 um apart put the upper pins off the M4 grid
pass-slice-4,5b7bc1a,pxt_slice,detailed route,-51.7,-383.1,2.7,0,0,25094,54.7,rows 0.288 um apart and port buffers; extracted one corner a session
pass-slice-5,fef7f95,pxt_slice,GDS,-8.3,-12.5,2.7,0,15859 sign-off routing markers,25094,54.7,Vt-swap ECO (43 cells); markers from router patches lost in the ECO's extraction
pass-top-3,61ec1a8,mazama_pxt,clock tree (stopped),-627.6,-730725.2,-608.2,not routed,not routed,37842,26.8,before repair; strip utilization at placement; registers 226 to 493 ps
pass-slice-6,416a248,pxt_slice,GDS,-25.1,-128.5,-0.4,0,0 (sign-off routing and DRC clean),25192,54.9,slew margin 30% at global route; ECO extracts in its own session; routed -73.2 ps before 12 Vt swaps; sign-off hold passes
pass-top-4,755957c,mazama_pxt,clock tree (stopped),-212.3,-29131.2,-191.2,not routed,not routed,37842,26.8,tree built for clk alone; before repair; repair did not move in 15 minutes (worst u_slice0/scan_en)
pass-slice-7,5896201,pxt_slice,GDS,-57.0,-1480.5,-7.2,0,0 (sign-off routing and DRC clean),26211,51.9,frozen outline 95.04 x 156.06 um; M5 straps 2.7 um apart; far clock sinks rehung (9 moved and 1 buffered); 50% slew margin at global route; sign-off slew clock slew and IR now pass; worst path SLVT throughout before the ECO
pass-slice-8,5896201,pxt_slice,GDS,-10.3,-95.0,-33.5,0,0,27388,53.1,as pass-slice-7 with BUFx12f SRAM clock buffers and a 20 ps hold margin (not kept); SRAMs 52 ps ahead of the registers against 19; 2079 hold buffers against 947 and hold worse in the free-row search
pass-top-5,dc3b5ca,mazama_pxt,detailed route (stopped),-272.9,,-211.7,0,8 router violations after 10 iterations,48678,,slices on a trunk of their own (316 ps) and the tree 7 buffers later (672 ps); no setup repair; 5434 hold buffers after the tree; abstract with bloated shapes; slices and tables on the tracks; M1 to M6 closed over the slices; timing after repair at global route; cells at the first global route; stopped at the end of the session
pass-top-5,392acda,mazama_pxt,GDS (ECO left out),-259.6,-142512.4,-31.4,0,8 router markers at free_id[9] of each slice; sign-off DRC passed on 177 of 882 windows,48430,,detailed route run again to 12 iterations (8 markers from the 6th on); fill GDS and final report; 8610 hold buffers; its DEF round trip had dropped the global connection rules so sign-off grid and ir failed on 171882 unjoined supply pins
pass-top-6,68323b1,mazama_pxt,GDS,-175.0,-60553.1,-36.7,0,0 router markers after 7 iterations,47207,25.6,fresh build from synthesis: clk_axi timed on clk in the flow; clock gates -100 ps and tables -50 ps and 50 ps more uncertainty before the tree; scan_en tile tree; clk_axi gate rehung (its registers -13.2 then -6.9 ps off the mean at the tree); first M5 strap 1.2 um in; abstract without obstructions inside pins; 6519 hold buffers; no setup repair after the tree (142 endpoints over the bound of 50); Vt swaps -199.5 to -175.1 ps; strip utilization 31.6%; slice 3 12 nm past the east edge (routed before 2f54321)
pass-slice-9,f58b5f2,pxt_slice,GDS,-56.0,-1436.3,9.9,0,0 router markers after the ECO route,26294,,pass-slice-7's routed database with the ECO hold step (83 buffers on 74 endpoints; 3201 nets routed again); sign-off hold passes at SS TT FF but electrical fails (13 clock gate enable pins up to 353 ps against 320 ps); not under the top
pass-slice-10,e92db5b,pxt_slice,ECO route,-56.8,-1489.4,10.0,0,5975 router markers,26294,,as pass-slice-9 without nets of more than 8 loads in the reroute; DRT-1231 on a scan enable pin and the route run again kept 5975 markers through 20 iterations; not kept
pass-top-7,8a6dc29,mazama_pxt,GDS,-174.3,-50597.5,0.7,0,0 router markers after the detailed route; sign-off routing check clean in 478 s,48022,25.9,slice abstract closed on M1 to M4 below a 2 um pin band (78316 rectangles against 695911); three rounds of repair at global route (hold -35.7 / -26.5 ps after the first and +16.2 / +4.7 ps after the third at SS / FF; no slew violation); 22 far clock sinks moved and 12 buffered; slice 3 snapped inside the die; detailed route 903 s; 7293 hold buffers; Vt swaps -204.2 to -181.0 ps; sign-off: func hold passes at SS TT FF and shift hold misses by up to 9.3 ps at FF; port skew 76.6 ps on the slice 0 reset register
pass-top-8,30d7950,mazama_pxt,GDS,-119.8,-24821.2,2.6,0,0 router markers after the detailed route; sign-off routing check clean,47572,25.8,pass-top-7 from its clock tree on with far sinks of ungated trees fed from a tap at the mean (9 sinks; 3 behind gates buffered as before); detailed route 830 s; 6877 hold buffers; Vt swaps -181.1 to -120.0 ps in seven rounds; sign-off OPEN: setup -107.9 ps at SS (890 endpoints) and passes at TT; func hold passes at SS TT FF; shift hold -9.9 ps at FF; port skew passes; 22 clock pins over 60 ps at TT on one leaf net
pass-top-9,30d7950,mazama_pxt,GDS,-146.9,-31407.4,-14.0,0,0 router markers after the detailed route,47855,25.8,pass-top-8 with the slices' eight reset registers also fed from taps at the mean (early_clock_registers u_clkrst.g_slice_reset* at lead 0; setting not committed); 6 sinks moved and 2 fed from taps at the tree; hold at FF -15.9 ps left at global route (RSZ-0064 on scan paths between quota registers behind different gates); 7130 hold buffers; largest clock pin slew 101.6 ps at SS at u_cpl_path.lk_valid[3]; not kept and not signed off
pass-slice-11,f01a1a4,pxt_slice,GDS,-29.0,-283.2,-4.1,0,0 router markers after the detailed route,26211,51.9,clock gates clustered 12 within 25 um on the tree builder's macro tree (was 4 within 84 um); SRAM and other fed pins measured after hook-up and moved once; registers 326.2 to 427.9 ps and gates 203.7 to 341.2 ps at SS (pass-slice-7: 327.2 to 457.3 and 189.7 to 351.8); SRAMs 49.9 ps ahead on average; SRAM 3's clock pin at 150.5 ps of slew at SS (buffer moved next to a far tap); 923 hold buffers; flow uncommitted when run; not kept
pass-slice-12,f01a1a4,pxt_slice,GDS,-26.2,-231.3,9.3,0,0 router markers after the ECO route; sign-off routing and DRC clean,26313,52.0,as pass-slice-11 with gates of more than 16 registers split (response and read gates into 4 and 2); far taps through a driver buffer; best of two correction rounds; ECO hold step in every mode and corner (50 buffers on 41 endpoints; ECO stage with 3 threads on the routed database); registers 321.3 to 426.7 ps; gates 228.6 to 299.2 ps; SRAMs 51.9 ps ahead (21 to 77); largest clock pin slew 84.6 ps at SS; 982 flow hold buffers; sign-off OPEN on slack alone (setup -26.2 ps on 28 endpoints; hold passes at SS TT FF); own checks pass except the clock report (skew 105.4 ps)
pass-slice-13,f01a1a4,pxt_slice,detailed route,-188.7,,-89.8,0,not read,,,as pass-slice-12 with the response gate and its clones fed from taps at the mean; eight driver buffers landed on the root of the register tree and hold missed by 78.6 ps at FF (65.4 ps at SS) after the detailed route in the free-row search of bank 2; stopped in its ECO; setting taken out
pass-top-10,f01a1a4,mazama_pxt,global route,-320.3,,9.9,0,not routed,,,regional clock trees from the slices' trunk on pass-slice-12's views before its ECO (gates not balanced); setup -163.1 ps on 975 endpoints after the tree with the ID pool's write gates at 407 ps against 654 ps at the registers launching their enables; -320.3 ps after global route (pass-top-8: -237.2); stopped there
pass-top-11,f01a1a4,mazama_pxt,GDS,-559.7,-104995.3,22.7,0,0 router markers after the detailed route,,26.6,regional clock trees from the slices' trunk and every clock gate fed from the tap that puts its registers on the mean; the AXI slave's gates behind the clk_axi gate were fed from clk taps too and the slave ran on clk (-599.7 ps from s_axi_awvalid into its request gate); 9523 hold buffers; not kept and not signed off
pass-top-12,b9b96cf,mazama_pxt,GDS,-177.2,-73990.5,-6.6,0,0 router markers after the detailed route,50981,26.8,as pass-top-11 with only ungated gates balanced; setup after the tree -151.4 ps (826 endpoints) and at global route -262.6 ps; Vt swaps -247.0 to -177.2 ps; 10240 hold buffers; top registers 446.7 to 781.7 ps at SS; slices' clock pins 329.5 to 392.9 ps; largest clock pin slew 69.4 ps at SS; new M8 and M9 grid; the top's current result
pass-top-13,b9b96cf,mazama_pxt,clock tree,-156.9,,7.9,not routed,not routed,,,pass-top-8's clock structure (slices on their own trunk and root delay buffers; only the clk_axi gate balanced) with this commit's gate clustering and fed-pin correction on pass-slice-12's views; 837 endpoints missing setup after the tree (pass-top-8: 142 at -124.6 ps); settings in a scratch worktree only; stopped after the tree
pass-slice-14,176f1a5,pxt_slice,GDS,7.5,0.0,5.3,0,0 router markers after the ECO route,,,pass-slice-12's detailed route through the ECO with useful skew (31 clock pins) and 237 scan-input and 41 hold endpoints buffered (6 threads); sign-off slack passed at every corner and mode; clocks failed on port skew 89.8 ps at SS (lk_resp_entry[55] 90 ps after the mean); figures from the ECO's own view; not kept
pass-slice-14b,b85ffb5,pxt_slice,ECO,-22.7,,,0,not routed,,,as pass-slice-14 with port registers kept within 40 ps of the mean register; nine lookup result registers left at up to -22.7 ps by the window; stopped in the ECO route
pass-slice-15,eee47dd,pxt_slice,detailed route,-92.8,,12.1,0,not read,,,bank select registers (read_select) fed 50 ps ahead of the mean from the tree stage on; -73.9 ps at global route (pass-slice-12: -84.4); -49.8 ps after the ECO's swaps with the worst path from SRAM bank 3 through an AO22x1 (101.8 ps) and an OR5x1 (151.1 ps); its ECO stopped
pass-slice-16,5e43f2e,pxt_slice,GDS,5.4,0.0,8.9,0,0 router markers after the ECO route,,,pass-slice-15's detailed route through the ECO with sizing (49 cells) and useful skew (8 clock pins; 81 scan-input and 43 hold endpoints buffered); sign-off slack passed at every corner and mode; electrical failed on 16 loads at 365 ps (one net 40 um from its BUFx5); run stopped after those checks
pass-slice-17,b898634,pxt_slice,GDS,5.4,0.0,8.9,0,0 router markers after the ECO route,,,as pass-slice-16 with the far loads buffered after the ECO route; whole sign-off run FAIL on clocks alone (27 passed): one free-row search register on a tap of the register tree at 81.9 ps of clock pin slew at TT; own clock report: register skew 127.8 ps
pass-slice-18,5b5f917,pxt_slice,ECO,-10.1,,8.9,0,not routed,,,as pass-slice-17 with clock pins over 65 ps at SS buffered after the ECO route; 88 pins on nine nets; stopped
pass-slice-b1,0cbb44b,pxt_slice (revision B),global route,-198.8,,,0,not routed,,,revision B's first slice on revision A's floorplan; after the tree -120.4 ps at the retire gate enable (SEC-DED decode through the scan cancel); stopped after global route
pass-slice-b2,9acf91f,pxt_slice (revision B),GDS,-99.3,-4813.8,3.1,0,0 router markers after the ECO route,,56.5,retire gate opening on the claim (review row 44); after the tree -48.6 ps; ECO of commit eee47dd (no sizing); worst path from an SRAM through SEC-DED and the scan cancel into the retire registers' D pins
pass-slice-b3,7ff5583,pxt_slice (revision B),global route,-251.5,,-113.7,0,not routed,,,retire registers loading on the claim (review row 46); setup +17.8 ps after the tree; at global route hold -165.5 ps at FF into the SRAMs' inputs and 31 slew violations after one repair round; stopped there (cause not read)
trial-top-lead,176f1a5,mazama_pxt,clock tree,-122.7,,,not routed,not routed,,,tree stage on pass-top-12's placement with the slice pin lead at the slice registers' mean (284.9 ps) in place of 343.2 ps; 571 endpoints (pass-top-12: -154.8 ps on 826); 4 threads
trial-top-clusters,176f1a5,mazama_pxt,clock tree,-126.8,,,not routed,not routed,,,as trial-top-lead with clock gates clustered 4 over 84 um; 745 endpoints; not kept
trial-top-sizing,176f1a5,mazama_pxt,clock tree,-69.7,-8495.0,-1.3,not routed,not routed,,,trial-top-lead's tree followed by repair_timing with the sizing move only (3 passes; 646 s at 3 threads); TNS -11.36 to -8.50 ns
pass-slice-19,05faf94,pxt_slice,GDS,5.1,0.0,5.5,0,0 router markers after the ECO route; sign-off routing and DRC clean,26402,52.1,pass-slice-15's detailed route through the ECO of this commit (6 threads): 49 cells sized; 8 clock pins delayed; 81 scan-input and 43 hold endpoints buffered; far loads and one clock pin over 90 ps at SS buffered after the route; whole sign-off run SIGNOFF PASS (28 passed); 980 flow hold buffers; SLVT 12.9%; register skew 119.4 ps at SS; the slice's current result
pass-top-14,6582eea,mazama_pxt,GDS,-135.4,-47090,-34.5,0,0 router markers after the ECO route,53508,28.1,ID pool enables of commit 09e504b; slice pin lead at the slice registers' mean; sizing-only repair above 50 failing endpoints (tree -169.0 to -137.0 ps; global route -263.7 to -178.0 ps); ECO of commit 5b5f917 (8 threads; clock pins over 65 ps at SS buffered after its route) with 1130 clock pins delayed and 1187 scan-input and 82 hold endpoints buffered (4674 buffers); on pass-slice-14's views in a build folder of its own; sign-off open on slack (hold -34.5 ps at SS on scan inputs) and electrical (one pin 326.5 ps); 7772 flow hold buffers; the top's current result
pass-top-15,f3351c9,mazama_pxt,ECO (stopped),-61.5,,,0,not finished,,,quota and register block of review row 47 on pass-slice-19's views; placement -106.1 to +4.9 ps; tree +6.9 ps after repair; first global route stopped on 11 overflowing edges (GRT-0116) and ran again with M4 and M6 adjustments of 0.15 (commit d0e4469): -74.2 ps before repair and -90.0 ps after two rounds; ECO after the Vt swaps -61.5 ps (flow constraints) with 26 endpoints left (14 read_data bits and 11 completion queue entries); its detailed route stopped on DRT-1231 at a scan input beside its hold buffer; a second ECO (commit 3ff5fc6: padding and routing the neighbourhood again) left 247 router markers and was stopped
pass-top-16,0a0dc88,mazama_pxt,GDS,8.3,0.0,9.0,0,0 router markers after the ECO route,53541,29.2,register read of review row 48 and a buffer at each loaded slice output (212) on pass-slice-19's views; placement +5.0 ps after repair; tree +4.6 ps after repair (hold +8.4 ps at FF); global route -153.7 ps before repair and +5.1 ps after two rounds (hold +9.8 ps); ECO: -12.8 ps routed and +6.9 ps after the Vt swaps (flow constraints) with no endpoint left for useful skew; 136 hold endpoints buffered and none missing hold after the ECO route; final report func SS setup +8.3 ps and hold +17.8 ps; FF hold +9.0 ps; shift hold +10.3 ps at FF; 8265 hold buffers; SLVT 11.7%; 8 threads
pass-slice-b4,9eb8d1c,pxt_slice (revision B),GDS,5.3,0.0,8.5,0,0 router markers after the ECO route; sign-off routing and DRC clean,28561,55.6,pass-slice-b3's RTL and placement with the clock route check of commit 9eb8d1c: global route found one clock pin over its slew limit and routed again clock first (before repair -26.9 ps; hold -18.9 ps at FF); ECO 103 hold and skew buffers; sign-off 28 checks pass and IR fails (0.595% on VDD against 0.5%); 1162 flow hold buffers; SLVT 12.1%; 6 threads
pass-top-17,84dc6a4,mazama_pxt,GDS,8.9,0.0,-0.1,0,0 router markers after the ECO route,,,pass-top-16's detailed route through the ECO of commit 84dc6a4 (clock pins over 60 ps at SS buffered after the ECO route; 8 threads): 136 hold endpoints buffered; slew repair put buffers on 7 nets (setup -11.5 ps in the flow's own timing); the second hold pass buffered 30 endpoints; final report func SS setup +8.9 ps and hold +9.2 ps; FF hold -0.1 ps on one scan input; sign-off run stopped after 23 checks: clocks now pass (clock pin slew at TT within 60 ps) and slack fails on that scan input alone (hold -0.057 ps at FF in both modes)
pass-top-18,c9301d9,mazama_pxt,GDS,7.8,0.0,5.9,0,0 router markers after the ECO route; sign-off routing and DRC clean,53638,29.2,"pass-top-16's detailed route through the ECO of commit c9301d9 (second hold pass margin 5 ps; 8 threads): 136 hold endpoints buffered; slew repair on 7 nets; the second hold pass buffered 36 endpoints (func hold after the ECO route -27.6 ps at SS before it); final report func SS setup +7.8 ps and hold +17.8 ps; FF hold +5.9 ps; shift hold +10.3 ps at FF; whole sign-off SIGNOFF PASS with 29 checks (setup +7.8 ps, hold +5.9 ps); flat timing met in both modes at SS and FF; scan shift 8 chains, 19,519 flops; clock report skew 336.8 ps at SS; strip 36.1%; 8265 flow hold buffers; SLVT 11.6%"
pass-slice-b5,3294d13,pxt_slice (revision B),GDS,10.5,0.0,-0.6,0,0 router markers after the ECO route,,,"pass-slice-b4's placement with the SRAM clock drivers where their wires turn (commit 8bd435f; 8 threads): global route found five clock pins over their slew limit and routed again clock first (-58.0 ps before repair; -41.5 ps and -20.4 ps of hold at FF after one round); the ECO's slew step (first with a buffer beside a leaf input: hold -8.6 ps at FF; run again with the ECO of commit 3294d13 sizing the tree net's driver) left clkbuf_leaf_15 and _16 of the register tree at 341 and 347 ps against 320 ps; final report setup +10.5 ps at SS and hold -0.6 ps at FF; sign-off of slack, electrical, clocks and IR alone: IR passes (0.43% VDD, 0.37% VSS), slack and electrical fail"
pass-slice-b6,28a28b5,pxt_slice (revision B),detailed route (stopped),-153.0,,-39.4,0,not finished,,,"register tree leaves of at most 8 sinks (42 leaves, a second H-tree level): global route -474.7 ps before repair, -153.0 ps with 46 slew violations after one round (signal nets at up to 765 ps of slew; M3 at 72.9%); stopped; setting taken out"
pass-slice-b7,6ccc3f6,pxt_slice (revision B),ECO (stopped),-0.3,,2.1,0,0 router markers after the detailed route,,,upper clock tree nets over 120 um split at their widest gap (four nets); SRAM banks 2 and 3 clocked 52 ps ahead of their target; global route found three clock pins over their slew limit and routed again clock first: -34.4 ps and hold -30.2 ps at FF before repair; -0.3 ps and +2.1 ps after one round; no slew violation; its ECO was cut off when the machine stopped (run again as rc1-slice-b)
rc1-slice-a,75fc7cb,pxt_slice,GDS,5.1,0.0,5.5,0,0 router markers after the ECO route; sign-off routing and DRC clean,26402,52.1,make signoff in a clean clone (8 threads): global route -73.9 ps as pass-slice-15; ECO 8 clock pins delayed; 81 scan-input and 43 hold endpoints buffered; 49 cells sized; the same figures and cell count as pass-slice-19; release sign-off SIGNOFF PASS with 29 checks (setup +5.1 ps; hold +5.5 ps; 62.2 mW; IR 0.448%)
rc1-slice-b,75fc7cb,pxt_slice (revision B),GDS,5.4,0.0,1.1,0,0 router markers after the ECO route; sign-off routing and DRC clean,28466,,make signoff in a clean clone (8 threads); pass-slice-b7's flow through its ECO: 101 hold and skew buffers; no pin over its slew limit after the ECO route; release sign-off SIGNOFF PASS with 30 checks (frozen outline and pins against rc1-slice-a; setup +5.4 ps; hold +1.1 ps; 63.1 mW; IR 0.497% against 0.5%); floorplan comparison against rc1-slice-a FLOORPLAN MATCH
rc1-top-a,e1662de,mazama_pxt,GDS,5.2,0.0,4.8,0,0 router markers after the ECO route,53286,29.1,make signoff in a clean clone of 75fc7cb on rc1-slice-a's views (8 threads): tree +4.6 ps and hold +8.4 ps at FF as pass-top-16; global route -158.8 ps before repair (pass-top-16: -153.7) and -29.1 ps after three rounds on scan_out[3] (flow constraints); ECO: -3.9 ps after the swaps with 14 endpoints left (useful skew limited by hold at FF); 520 hold and skew buffers; its slew step stopped on a NULL net and ran again with the ECO of commit e1662de; 138 hold buffers after the ECO route; final report func SS setup +5.2 ps and hold +12.6 ps; FF hold +4.8 ps; shift met; largest clock pin slew 118.3 ps at SS on a completion lookup clock gate; 7493 flow hold buffers; SLVT 11.2%
rc1-top-b,4f6de28,mazama_pxt (revision B),GDS,5.2,0.0,4.8,0,8 Lef58EolKeepOut markers on M5 at free_id[9] of each slice after the ECO (the slice abstract kept a wire end 7 nm below the pin),58123,31.1,make signoff in a clean clone of 75fc7cb on rc1-slice-b's views (8 threads): tree +7.8 ps and hold +7.9 ps at FF; first global route stopped on 896 overflowing edges beside the completion table's SRAM (GRT-0116); with 5% of M4 and M6 kept back (commit 2c8fe0f) no overflow after 47 iterations; -189.4 ps and hold -70.1 ps at FF before repair; after three rounds -45.0 ps on s_axi_aclken into the AXI clock gate and hold +9.6 ps at FF with no slew violation; ECO stopped twice on DRT-1231 at _76930_/A (no buffer on it) and routed once the restart also destroyed its cell's nets (commit 4f6de28); 240 hold and skew buffers; 5 cells for slew; 687 hold buffers after the ECO route; final report (parasitics before the SDC; commit 750f015) func SS setup +5.2 ps and hold +9.9 ps; FF hold +4.8 ps; shift met; largest clock pin slew 112.5 ps at SS; 10387 flow hold buffers; SLVT 10.9%; sign-off --only on its layout and timing checks: 11 pass (slack; frozen; ir; power; levels and others); routing fails on the 8 markers; clocks fails on port skew 82.4 ps at SS against 47.2 ps (the global route's repair had moved 8 clock cells of the trunk and region 0 to SLVT; the request queue's registers 44 ps early); both causes fixed (commits 4f6de28 and 435093d) for rc1-top-b2
rc1-top-b2,435093d,mazama_pxt (revision B),detailed route (ECO stopped in its route),5.2,0.0,10.0,0,0 router markers after the detailed route,57327,,revision B's top built again from synthesis on rc1-slice-b with the views of commit 4f6de28 (wire ends at pins dropped from the abstract) and the global route of commit 435093d (1869 clock tree cells held during setup repair); tree 1468 s; global route -171.3 ps before repair and +5.2 ps after three rounds with hold +10.0 ps at FF; no overflow; no slew violation; no clock cell moved; detailed route 1801 s with no marker; port registers read at SS on its extracted layout: 56 of 1908 more than 47.2 ps from their mean (req_in_ready +105.8 ps behind region 1's seven delay buffers; quota and retire queue late); ECO swaps -22.8 to +5.7 ps at SS; 139 hold endpoints buffered; stopped by hand in its route; not signed off
rc1-top-b3,6052f9e,mazama_pxt (revision B),GDS,5.5,0.0,-3.8,0,0 router markers after the ECO; sign-off routing passes,57659,38.3,rc1-top-b2's detailed route through the ECO with the port clock trim: 24 of 1648 port registers over 47.2 ps at SS before (req_in_ready +90.0 ps against the mean of all registers); seven single-load clock buffers taken out (three in front of region 1's 96 late registers; three far-tap buffers; one in region 2); after the ECO -41.7 to +23.2 ps at SS and -22.6 to +20.5 ps at FF; ECO 6649 s with one restart on DRT-1231; sign-off --record --only on 17 layout and timing checks: 15 pass (clocks: port skew 41.7 ps at SS; routing; power 277.7 mW); electrical fails on clock_trunk_0/A at 345.5 ps against 320 ps (213 um trunk net); slack fails on hold in shift mode at FF (-3.8 ps on 10 AXI address endpoints that the ECO's SDC-first hold plan did not see); strip utilization 38.3% (pending); top register skew 344.1 ps (pending); both failures fixed in the ECO (commit 2532f20) for rc1-top-b4
rc1-top-b4,98c241b,mazama_pxt (revision B),final database,6.7,0.0,4.4,0,0 router markers; sign-off routing passes,57692,38.3,"rc1-top-b2's detailed route through the ECO of commit 98c241b: port clock trim (the same 7 buffers), a repeater halfway on the 213 um trunk net, hold plans with the parasitics first and the clock gates that shift mode holds open timed; 192 hold endpoints (201 buffers), 6 cells for clock pin slew, 86 endpoints after the ECO route (164 buffers), one restart on DRT-1231; ECO 7004 s; sign-off --record --only on 17 layout and timing checks: all pass (setup +6.7 ps at SS, hold +4.4 ps at FF, port skew 45.7 ps at SS against 47.2 ps, electrical and routing clean, power 277.7 mW); sign-off --only on the 8 function checks on its RTL and bench: all pass (mutants 27 of 30 and 19 of 20; lines 99.88%, branches 99.68%); sign-off --only on grid, antenna, ir, lvs: grid, IR (0.678%/0.751%) and LVS pass, antenna not applicable; own IR 1.498% VDD and 1.457% VSS; flat timing met (setup +5.43/+3.88/+6.69 ps at SS, hold +4.35/+24.91/+4.45 ps at FF); scan enable 21738 pins; own floorplan comparison against rc1-top-a: FLOORPLAN DIFFER (M6 and M7 grid pieces and V6 and V7 vias above the slices, pin shapes 1696 against 1692); strip 38.3% (pending); top register skew 350.3 ps (pending); sign-off's whole run with the release bars (8 threads, 66 minutes): SIGNOFF PASS, 31 checks passed, drc and record among them; own floorplan comparison against rc1-top-a: FLOORPLAN DIFFER on the grid above the slices (pdngen cut around revision B's slice wires; the flow copies revision A's grid from commit 37ff904 on)"
rc2-slice-a,e5a5571,pxt_slice,GDS,11.4,0.0,5.8,0,0 router markers after the ECO route; sign-off routing and DRC clean,26407,,"make signoff in a clean clone (8 threads), slice from the tree stage at commit e5a5571: global route -73.9 ps as rc1-slice-a; ECO 8 clock pins delayed, 81 scan inputs and 35 hold endpoints buffered (153 buffers), slew step +8.3 -> +0.1 ps of hold at FF, second hold pass 12 buffers (+5.8 ps); sign-off with the release bars: SIGNOFF PASS, 29 checks (62.2 mW, IR 0.450%); the first try at commit b32587c (clock cells held at global route) ended its ECO at -8.2 ps setup and -4.8 ps hold and was stopped"
rc2-slice-b,e5a5571,pxt_slice (revision B),GDS,5.4,0.0,1.2,0,0 router markers after the ECO route; sign-off routing and DRC clean,28467,,"make signoff in a clean clone (8 threads), slice from the tree stage at commit e5a5571: global route as rc1-slice-b; ECO 101 hold and skew buffers, second hold pass 1 buffer (one endpoint under 5 ps had no setup room); sign-off with the release bars: SIGNOFF PASS, 30 checks (63.1 mW, IR 0.497%)"
rc2-top-a,82ec15c,mazama_pxt,GDS,8.4,0.0,5.2,0,0 router markers after the ECO; sign-off routing and DRC clean,54866,29.6,"release build rc2 (clean clone, 8 threads), tree stage on at commit 82ec15c on rc2-slice-a's views: tree 758 s (mean register 645.5 ps); global route as at commit 9825206, no clock pin over its limit, +1.0 ps and hold +9.6 ps at FF after round 2 (2891 s); detailed route no marker (1709 s); ECO one clock repeater (213 um trunk net), swaps to +5.0 ps, 99 hold endpoints, 7 cells for slew, 151 hold buffers after its route, +5.5 ps (3345 s); final report func SS setup +8.4 ps, hold +5.2 ps at FF, 9548 flow hold buffers, SLVT 12.1%; sign-off with the release bars at commit ae259de (8 threads, 44 minutes): SIGNOFF PASS, 30 checks (setup +8.4 ps, hold +5.2 ps, port skew 37.9 ps at SS, clock pin slew 47.6 ps at TT, 273.7 mW, IR 0.668%/0.740%, mutants 27 of 30 and 19 of 20, lines 99.85%); own checks: flat timing met (setup at SS +17.0/+29.9/+6.9 ps, hold at FF +7.6/+16.0/+5.2 ps, shift met), IR 1.611%/1.308%, scan shift 8 chains 19519 flops, scan enable 20531 pins; strip 36.5% (pending); register skew 336.8 ps (pending); slice 1's registers 35.9 ps after their top partners against 25 ps (pending)"
rc2-top-b,82ec15c,mazama_pxt (revision B),GDS,2.1,0.0,4.5,0,0 router markers after the ECO; sign-off routing and DRC clean,55887,30.4,"release build rc2 (clean clone, 8 threads), on revision A's grid (copied at the grid stage), tree stage on at commit 82ec15c with three trunk repeaters (trunk_repeater_um 100) on rc2-slice-b's views: tree 628 s (mean register 626.7 ps); global route no overflow after 40 iterations and no clock pin over its limit, -151.0 ps before repair, -13.9 ps and hold +10.0 ps at FF after round 3 (2848 s); detailed route no marker (1718 s); ECO port clock trim (3 buffers), one restart on a pin without an access point, 534 hold and skew buffers, 4 cells for slew, 69 hold buffers after its route, -6.1 ps in its own timing (constraints read before the parasitics: reference register 703.3 ps against the 648.0 ps mean) (3939 s); final report func SS setup +2.1 ps, hold +4.5 ps at FF, 8388 flow hold buffers, SLVT 11.3%; sign-off with the release bars at commit ae259de (8 threads, 56 minutes): SIGNOFF PASS, 31 checks, frozen among them (setup +2.1 ps, hold +4.5 ps, port skew 33.5 ps at SS, clock pin slew 45.8 ps at TT, 277.6 mW, IR 0.678%/0.751%, mutants 27 of 30 and 19 of 20, lines 99.88%); own floorplan comparison against rc2-top-a and rc2-slice-b against rc2-slice-a: FLOORPLAN MATCH at both levels; own flat timing: setup at SS -0.9 ps between slice 0 and the completion queue (2 endpoints, pending), +5.5 ps inside the slices, +11.2 ps top only; hold at FF +4.4/+16.1/+4.5 ps; shift met; IR 1.481%/1.409%; scan enable 21738 pins; strip 37.6% (pending); register skew 341.3 ps (pending)"
rc3-slice-a,fc7dcf9,pxt_slice,GDS,11.4,0.0,5.8,0,0 router markers after the ECO route; sign-off routing and DRC clean,26407,52.1,"build rc3 in this checkout's build folder (8 threads), the slice again from synthesis after pxt_pkg gained the DMWr constants (commit fc7dcf9; no other slice file changed); sign-off with the release bars at commit 8f6abd7 (4 threads, about 38 minutes beside the tops' layout): SIGNOFF PASS, 29 checks, the figures of rc2-slice-a (setup +11.4 ps, hold +5.8 ps, 62.2 mW); own checks: scan shift 3224 flops and its faults fail, IR 0.448%/0.411%, targets pass, scan enable 3415 pins, four-state pass and its fault fails; register skew 119.4 ps (pending)"
rc3-slice-b,fc7dcf9,pxt_slice (revision B),GDS,5.4,0.0,1.2,0,0 router markers after the ECO route; sign-off routing and DRC clean,28467,55.5,"build rc3 in this checkout's build folder (8 threads), the slice again from synthesis after pxt_pkg gained the DMWr constants (commit fc7dcf9); sign-off with the release bars at commit 8f6abd7 (4 threads): SIGNOFF PASS, 30 checks, frozen among them, the figures of rc2-slice-b (setup +5.4 ps, hold +1.2 ps, 63.1 mW); own checks: scan shift 3388 flops and its faults fail, IR 0.337%/0.495%, scan enable 3596 pins, four-state pass and its fault fails; utilization 55.5% (pending), register skew 92.6 ps (pending)"
rc3-top-a,671c550,mazama_pxt,GDS,12.0,0.0,4.8,0,0 router markers after each ECO route; sign-off routing and DRC as in its verdict,54105,36.2,"build rc3 in this checkout's build folder (8 threads): first ECO +5.1 ps in its own timing (6883 s), sign-off timing alone then -4.7 ps (cpl_in_valid into u_cpl_path.u_input.u_gate.u_icg/ENA) and port skew 78.6 ps on 21 port registers; port clock stage (commit dfc0c55) -2.5 ps before and -15.4 ps after taking 3 clock buffers out of region 1, worst port register 35.3 ps (1566 s); second ECO pass +6.0 ps, 94 hold and skew buffers and 8 after its route (5453 s); sign-off with the release bars at commit 671c550: SIGNOFF PASS, 30 checks, setup +12.0 ps and hold +4.8 ps; own checks: flat timing passes (func SS +17.0/+11.8/+12.0 ps inside slices/between/top, hold FF +7.6/+19.4/+5.1 ps), slices against top -9.2 to +20.1 ps (within 25), register skew 292.8 ps (pending), strip utilization 36.2% (pending); scan shift 8 chains 19519 flops PASS, scan enable 20531 pins PASS, own IR 1.559% VDD / 1.370% VSS"
rc3-top-b,52a00ba,mazama_pxt (revision B),ECO,-1.4,,,0,0 router markers after each ECO route,,,"build rc3 (8 threads), on revision A's grid: tree 2111 s, global route -84.7 ps at SS on u_clkrst.u_axi_gate.u_icg/ENA (9352 s), detailed route no marker (2882 s); first ECO -24.1 ps at SS in its own timing after 697 hold endpoints and one restart (with commit 671c550); port clock stage took 2 buffers out of region 1, leaving u_cpl_path.u_queue.g_entry[3].u_data.q[94] 56.5 ps early (120% of the bound); second ECO pass (files of 671c550) -24.7 ps, and sign-off --only without DRC: slack FAIL (-24.7 ps, 53 endpoints, 395 ps in all, the completion queue's gate enables), clocks FAIL (port skew 57.5 ps against 47.2 ps, 497 port registers over), electrical FAIL (2 hold buffers at 392 and 387 ps of slew); second pass again at commit 52a00ba (endpoint swaps, 8 repeaters, the completion pipeline's 14 gates 2 buffers each, final slew repair): -40.9 ps after its route (u_retire.rt_credit[0] from the moved u_cpl_path.g_stage[5] registers), -25.2 ps after 236 route hold buffers, -31.9 ps after the slew repair, -1.4 ps after the final hold round (122 endpoints) and the last swaps, in the ECO's own timing; its final database and sign-off run were started and not read before the machine holding build rc3 was replaced; not signed off"
rc4-slice-a,fa676ca,pxt_slice,GDS,11.4,0.0,5.8,0,0 router markers after the ECO route; sign-off routing and DRC clean,,,"build rc4 (8 threads, a new machine's build folder): stage times in runs/build_rc4.rst; the ECO's log ends at setup +11.4 ps and hold +5.8 ps, rc3-slice-a's figures; sign-off with the release bars at commit ffa9123 (4 threads, 1139 s to its last check): SIGNOFF PASS, 29 checks (runs/signoff_pxt_slice_rc4.txt)"
rc4-slice-b,fa676ca,pxt_slice (revision B),GDS,5.4,0.0,1.2,0,0 router markers after the ECO route; sign-off routing and DRC clean,,,"build rc4 (8 threads): the ECO's log ends at setup +5.4 ps and hold +1.2 ps, rc3-slice-b's figures; sign-off with the release bars at commit ffa9123 (4 threads, 1595 s to its last check): SIGNOFF PASS, 30 checks, frozen among them (runs/signoff_pxt_slice_b_rc4.txt)"
rc4-top-a,fa676ca,mazama_pxt,GDS,12.0,0.0,4.8,0,0 router markers after each ECO route; sign-off routing and DRC as in its verdict,,,"build rc4 (8 threads, nice 4): global route +4.5 ps after its second round (2071 s), first ECO +5.1 ps (3025 s), port clock stage the same three buffers as rc3 (705 s), second ECO pass +6.0 ps (2191 s), rc3-top-a's figures throughout; sign-off with the release bars at commit 0ab7700 (8 threads): SIGNOFF PASS, 30 checks, setup +12.0 ps, hold +4.8 ps (runs/signoff_mazama_pxt_rc4.txt); own checks not run in rc4"
rc4-top-b,fa676ca,mazama_pxt (revision B),ECO (running),-1.4,,,0,,,,"build rc4 (8 threads): global route -84.7 ps after its third round (4083 s), detailed route no marker (1084 s), first ECO -24.1 ps (3739 s), port clock stage as rc3 (679 s); second ECO pass with commit fa676ca's step: group of 14 gates at 2 buffers (88% of the port bound), 9 endpoints outside the group counted with the 42 ps shift, 11 clock pins delayed (u_retire.rt_credit[0] 2 buffers for 35.6 ps), 132 hold endpoints; -1.4 ps at SS after its route (229 hold and skew buffers, 0 markers; rc3's last pass -40.9 ps there), in its hold round after the route when recorded; not signed off"
rc5-slice-a,fa676ca,pxt_slice,GDS,11.4,0.0,5.8,0,0 router markers after the ECO route; sign-off routing and DRC clean,,,"build rc5 (8 threads, a 2.0 GHz machine without rc4's databases): stage times 1.5 to 2.5 times rc4's (runs/build_rc5.rst); the ECO's log ends at rc4's +11.4 ps and +5.8 ps; sign-off with the release bars at commit a18573f (4 threads, nice 10): SIGNOFF PASS, 29 checks (runs/signoff_pxt_slice_rc5.txt); own checks as rc4: scan shift 3224 flops, scan enable 3415 pins, IR 0.448% / 0.411%, register skew 119.4 ps (pending)"
rc5-slice-b,fa676ca,pxt_slice (revision B),GDS,5.4,0.0,1.2,0,0 router markers after the ECO route; sign-off routing and DRC clean,,,"build rc5 (8 threads): the ECO's log ends at rc4's +5.4 ps and +1.2 ps; sign-off with the release bars at commit a18573f (4 threads, nice 10): SIGNOFF PASS, 30 checks, frozen among them (runs/signoff_pxt_slice_b_rc5.txt); own checks as rc4: scan shift 3388 flops, scan enable 3596 pins, register skew 92.6 ps and utilization 55.5% (pending)"
rc5-top-a,fa676ca,mazama_pxt,first ECO (stopped),4.5,,9.6,,0 router markers after detailed route,,,"build rc5 (8 threads, nice 4): global route +4.5 ps at SS and hold +9.6 ps at FF after its second round (4844 s), rc4's setup figure; detailed route no marker (2819 s); stopped in its first ECO"
rc5-top-b,fa676ca,mazama_pxt (revision B),global route (stopped),,,,,,,,"build rc5 (8 threads), on rc5-top-a's grid: tree 2119 s; stopped in its global route"
