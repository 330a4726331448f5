Revision A closure, part 3: the quota, the register read, revision B's clock routes
===================================================================================

This record follows runs/closure_a2.rst. It covers the RTL changes that
took the quota's headroom registers and the register read off the top's
critical paths (review rows 47 and 48), the global route overflow of run
pass-top-15, the ECO's second hold pass, and the clock detours that broke
revision B's slice at global route. Top stages ran with 8 threads and slice
stages with 6.

Top: the quota's headroom registers
-----------------------------------

Cause read
~~~~~~~~~~

Run pass-top-14 missed setup by 135.4 ps at SS on 1,334 endpoints. Grouped
by endpoint and start point (flow constraints, routed parasitics), 900 of
them were the quota's headroom registers::

    195 u_id_pool FIFO entries (D)            from u_req_path.u_input
    189 u_quota reserve_value (D)             from u_quota.u_adjust
    183 u_quota cap_value (D)                 from u_quota.u_adjust
    158 u_quota cap_value (D)                 from u_req_path.u_input
    153 u_quota reserve_value (D)             from u_req_path.u_input
    118 u_regs home_value (D)                 from u_regs.u_slave.request_address
    115 u_regs cap_value (D)                  from u_regs.u_slave.request_address
     73 u_regs reserve_value (D)              from u_regs.u_slave.request_address
     64 u_cpl_path queue entries (D)          from u_slice0/lk_resp_entry
     32 u_quota reserve gate enables          from u_req_path.u_input
     32 u_quota cap gate enables              from u_req_path.u_input

The worst path started at the request input register (clocked at 645 ps),
decoded the Type and compared the home domain (about 520 ps of logic to
``proxied``), selected the source's headroom through a 32-way multiplexer,
stepped it and ended at a headroom register clocked at 543 ps, 100 ps
earlier. The adjust register's paths went through a 64-way multiplexer and
the shared adders to every headroom register.

Fix
~~~

The quota registers the allocation as it registers a release, and each
headroom register adds its own addend to its own value (review row 47). A
charge waiting in the new register counts in every sign test and read, so
the outputs keep their cycle. The register block's limit and home registers
merge a write into their own value. SymbiYosys proved by k-induction that
the new quota and register block give the earlier RTL's outputs in every
cycle in both revisions, and failed on a copy with one term flipped.

Run pass-top-15
---------------

Built from synthesis on pass-slice-19's views with the RTL and flow of
commit f3351c9 (the ECO's second hold pass of commit f4f176d and the
driver sizing came in before its ECO stage).

.. list-table::
   :header-rows: 1

   * - stage
     - pass-top-14
     - pass-top-15
   * - placement, before and after repair
     - -249.0 / -58.5 ps, 1,661 endpoints left
     - -106.1 / +4.9 ps, 1 endpoint left
   * - clock tree, after repair
     - -137.0 ps
     - +6.9 ps (hold +8.4 ps at FF)
   * - global route, before repair
     - -263.7 ps
     - -74.2 ps
   * - global route, after the last round
     - -178.0 ps
     - -90.0 ps (hold +8.1 ps at FF)
   * - ECO, routed and after swaps
     - -203.6 / -164.3 ps
     - -100.1 / -61.5 ps

The first global route of pass-top-15 stopped on 11 edges over by one
track on M4 and M6 (GRT-0116), all in a 7 x 27 um patch over the ID
pool's FIFO and write registers of slices 2 and 3, with the layers 26% and
20% used. The two horizontal layers now keep 15% of their tracks back
instead of 25%, and the stage, started again from the tree, routed with no
overflow.

After the swaps 26 endpoints still missed: 14 ``read_data`` bits of the
register block (-66.5 ps) and 11 completion queue entries fed from slice
0's ``lk_resp_entry`` (-16.7 ps on q[66] of entry 2). The first came from
the quota source register through the quota's multiplexer and the adder
that the new waiting charge had added to the read, back across the
strip, and from the request address through the decode and the limit
multiplexers. The second came from a slice pin that drove 26.3 fF to the
first repair buffer, 591 ps after the slice's clock pin with 177 ps of
slew.

The ECO stage of pass-top-15 buffered 306 hold endpoints, 19 scan inputs
and 21 clock pins, and its detailed route stopped::

    [ERROR DRT-1231] Pin u_regs.g_source\[15\].reserve_value\[1\]$_SDFF_PN0_/SI does not have access point

A second ECO on the same routed database, with a free site on each side of
the new cells and the nets of that cell and its neighbours within 2 um
routed again after the error, met the same pin and ended its 20 iterations
with 247 router markers spread over the strip (setup -20.4 ps after the
buffers, flow constraints). It was stopped there, and pass-top-15 has no
final database. The ECO now starts the stage again in a session of its own
with such a pin left alone (commit 224e3eb), which no run has needed yet.

Fixes for run pass-top-16
-------------------------

- The register read (review row 48): the decode is registered at the
  access's start as one-hot picks, and the quota sends the headroom with
  its waiting release and charge as flags that ``SRC_USED`` adds in its
  subtraction.
- Each loaded slice output gets a buffer at its pin in the repair stage
  (212 outputs on pass-top-15's placement).

Run pass-top-16
---------------

Built from synthesis on pass-slice-19's views with the RTL and flow of
commit 0a0dc88, in a build folder of its own holding a copy of that slice's
databases, views and sign-off report.

.. list-table::
   :header-rows: 1

   * - stage
     - pass-top-15
     - pass-top-16
   * - placement, after repair
     - +4.9 ps
     - +5.0 ps
   * - clock tree, after repair
     - +6.9 ps
     - +4.6 ps (hold +8.4 ps at FF)
   * - global route, before repair and after the last round
     - -74.2 / -90.0 ps
     - -153.7 / +5.1 ps (hold +9.8 ps at FF)
   * - ECO, routed and after the Vt swaps
     - -100.1 / -61.5 ps
     - -12.8 / +6.9 ps
   * - endpoints left for useful skew
     - 26
     - 0
   * - final report, func SS setup and hold, FF hold
     - (no final database)
     - +8.3 / +17.8 / +9.0 ps

The ECO buffered 136 hold endpoints (139 buffers), routed them with no
marker, and its second hold pass found no endpoint short of hold in either
mode at SS, TT or FF. The final report counts 53,541 cells, 8,265 hold
buffers and 11.7% SLVT. The register clock spread is 309.9 ps at SS (344.1
to 653.9 ps), its early end being the core reset synchronizer's output
register, clocked 250 ps ahead on purpose.

Its whole sign-off run (folder of its own, commit 224e3eb's
configuration with the top's pending rows taken out) passed 27 checks,
among them slack in both modes at SS, TT and FF, electrical, power, IR,
routing, DRC, LVS, gatesim and mutants, and failed two::

    FAIL  clocks       11 of 13 items passed, 736 s
            fail slew/func/TT: 74.663 ps (at most 60), u_id_pool.u_defer.g_entry[0].u_data.q[28]$_SDFF_PN0_/CLK; 21 of 6623 pins over
    FAIL  levels       0 of 1 items passed, 0 s
            fail pxt_slice: .../signoff/pxt_slice/report.json says PASS, but changed since: rtl/pxt_regs.sv, rtl/pxt_quota.sv, rtl/mazama_pxt.sv
    SIGNOFF FAIL mazama_pxt (not signed off): 27 passed; failed: clocks, levels

The 21 clock pins are the ID pool deferral entries' registers, at 78.9 ps
at SS, under the ECO's bound of 90 ps, which was set for the slice (a pin
there read 96.4 ps at SS for 81.9 ps at TT). At the top the TT slew is 95%
of the SS slew on these pins, so the top's bound is now 60 ps at SS
(commit 84dc6a4). The levels check holds the slice's sign-off report to
every RTL file that its bench read, the top's included, so the slice's
layout of pass-slice-19 is signed off again with this RTL.

Run pass-top-17 is pass-top-16's detailed route through the ECO of commit
84dc6a4. The slew repair put buffers on seven clock nets, which delayed
those registers' clocks (setup -11.5 ps in the ECO's own timing, +8.9 ps
in the final report), and the second hold pass then buffered 30 endpoints.
Its sign-off run was stopped after 23 checks, with clocks passing and
slack failing on one scan input::

    PASS  clocks       13 of 13 items passed, 762 s
    FAIL  slack        34 of 36 items passed, 144 s
            fail hold/func/FF: -5.7e-05 ns (at least 0), u_id_pool.u_defer.g_entry[0].u_data.q[52]$_SDFF_PN0_/QN to u_id_pool.g_write[2].u_write.q[59]$_SDFFE_PN0P_/SI; 1 of 13964 endpoints miss, by 5.7e-05 ns in all

The second hold pass had read that pin at +0.05 ps at FF and so left it,
and its own buffers and the Vt swaps after it took 0.11 ps. The pass now
buffers every endpoint under 5 ps at the top (commit c9301d9), and run
pass-top-18 is pass-top-16's detailed route through that ECO.

Run pass-top-18: revision A's top signed off
--------------------------------------------

Run pass-top-18 is pass-top-16's detailed route through the ECO of commit
c9301d9 (8 threads). The first hold pass buffered 136 endpoints, the slew
repair put buffers on seven nets, and after the ECO route func hold read
-27.6 ps at SS and -17.1 ps at FF on 30 to 66 endpoints before the second
pass, which buffered the 36 endpoints under its 5 ps margin (90 buffers,
1,588 nets routed again, no router marker). The final report reads:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
   * - func SS
     - +7.8 ps
     - +17.8 ps
   * - func FF
     - +195.3 ps
     - +5.9 ps
   * - shift SS
     - +101.9 ps
     - +29.5 ps
   * - shift FF
     - +415.3 ps
     - +10.3 ps

53,638 cells (taps apart), 8,265 hold buffers from the flow, SLVT 11.6%.

Its whole sign-off run (runs/signoff_mazama_pxt.txt) reads SIGNOFF PASS
with 29 checks, among them slack (setup +7.8 ps, hold +5.9 ps), clocks,
routing, DRC, LVS, IR, gate-level simulation, mutants and levels, the
last against the slice's sign-off run of the same checkout (SIGNOFF PASS,
28 checks, runs/signoff_pxt_slice.txt). A first whole run, made from a
checkout with the build folder given by an absolute path, failed levels
alone: the slice's report of a run made that way lists no GDS among its
inputs, so the top's check found no run that had judged the slice's GDS.
Both sign-off runs now start from a checkout whose build folder holds the
layout.

The project's own checks on pass-top-18 (run from the same checkout):

- flat timing (both netlists, each slice's SPEF): func setup at SS +5.2 ps
  inside the slices, +25.7 ps between top and slices, +7.8 ps top only;
  func hold at FF +8.7, +27.2 and +5.9 ps; shift mode met at SS and FF;
- scan-sim-top: 8 chains, 19,519 flops, every chain shifts (PASS);
- scan-enable-top: 20,531 SE pins constant in both modes (PASS);
- ir-top: 1.79% on VDD and 1.31% on VSS with the bump model (PASS against
  2.5%); with the slice's 0.445% and 0.410% (ir-slice, workload activity)
  2.24% and 1.72% in all, within the 3% per rail;
- clock-report-top: register skew 336.8 ps at SS (344.4 to 681.2 ps, mean
  616.4 ps), fails the 80 ps target (pending); the slices' clock pins at
  323.2 to 340.6 ps;
- targets-top: strip utilization 36.1%, fails 40% to 60% (pending); the
  rest pass.

Revision B's slice: clock routes at global route
------------------------------------------------

Run pass-slice-b3 met setup after the tree (+17.8 ps), but its global
route read -173.6 ps of setup and -165.5 ps of hold at FF before repair,
and after one repair round three leaf buffers of the register tree read
560 to 600 ps of slew. The tree and the lead correction were not the
cause: the nets upstream of the failing leaves read 17 and 30 ps, and
revision A's tree ends its stage with the same structure. The router had
sent the net from the register tree's root to bank 1's SRAM clock buffer
over about 440 um of route for 66 um between its pins::

    macro_clock_drive_1 hpwl 66.4 | load arr 396.8 slew 536.8 | route M2:13.7 M3:99.2 M4:211.5 M5:98.0 M6:20.5

so bank 1 saw the edge 156 ps after the mean register instead of 50 ps
before it, and the reroute after repair detoured ``clknet_1_0_0_clk_regs``
(about 470 um for 159 um of pin spread). Revision B's routing demand is
higher than revision A's (410,710 against 385,830 um of wire, M5 at 47.8%
against 42.9%), and the router detours whichever clock nets cross the
crowded channels.

Where a level sets ``clock_route_check`` (the slice), the global route
stage now looks for clock pins over their slew limit after its first
route, and if there are any it routes again in the router's
resistance-aware mode, which takes clock nets first, and keeps that mode
in the repair rounds. On revision B's tree:

.. list-table::
   :header-rows: 1

   * - global route
     - before repair, setup / hold SS / hold FF
     - after repair round 1
     - slew violations after round 1
   * - pass-slice-b3
     - -173.6 / -119.4 / -165.5 ps
     - -251.5 / -70.0 / -113.7 ps
     - 31
   * - with the check (pass-slice-b4)
     - -26.9 / -4.2 / -18.9 ps
     - -4.7 / +13.2 / +3.9 ps
     - 0

On revision A's tree (pass-slice-19) the check does not fire, and the
stage's database matched the signed-off one in instances, placement,
connections and guides.

Run pass-slice-b4 took the slice of pass-slice-b3 (same RTL, same
placement and tree) through the new global route stage to GDS: +5.3 ps of
setup and +12.7 ps of hold in the final report. Its whole sign-off run
(runs/signoff_pxt_slice_b.txt) passes 28 checks, among them slack (setup
+5.3 ps, hold +8.5 ps), frozen (outline and pins against revision A's
final databases), routing, DRC and LVS, and fails IR::

    fail drop/VDD: 0.59486 % (at most 0.5), 4.16 mV at macro_clock_driver_1 (50.112, 86.67)

The worst spot is the west end of the rows, where the tree stage stands two
SRAM clock drivers beside the register tree's root buffers (four large
clock buffers within a micron). Revision A's signed-off slice has its worst
spot there too, at 0.45%. The drivers are placed at their tap, and a
placement that spreads them would change revision A's tree as well, so it
waits for a run of both slices. The floorplan comparison of the two
revisions' slices (scripts/compare_floorplan.tcl, written to
runs/floorplan_compare_rev_b_slice.txt) reads FLOORPLAN MATCH: die, rows,
macros, halos, blockages, supply shapes and 1,128 pin shapes.

Revision B's slice: the SRAM clock drivers, and the register tree
------------------------------------------------------------------

The tree stage now stands revision B's SRAM clock drivers where their wires
turn from the tap's row toward the SRAMs (commit 8bd435f); revision A's
stay at the tap. Moved so by hand on pass-slice-b4's layout and legalized,
the project's own IR analysis (default activity) read 3.1 mV at the root in
place of 5.1 mV. Run pass-slice-b5 rebuilt the slice from the tree stage
with it (8 threads): global route found five clock pins over their slew
limit and routed again clock first; -58.0 ps before repair and -41.5 ps
after one round. Its ECO brought setup to +2.0 ps, but its slew step
buffered a leaf input of the register tree (``clkbuf_leaf_15_clk_regs/A``,
329 ps at SS against 320 ps) with a BUFx4 beside it, which left bank 5's
free-row search registers 100 ps after the mean register at FF (hold
-8.6 ps). The slew step now sizes the driver of a clock tree net instead
(commit 3294d13); the ECO run again with it gave +10.5 ps of setup and
-0.6 ps of hold at FF, and a sign-off run of slack, electrical, clocks and
IR alone (``--only``) passed IR at 0.43% on VDD and 0.37% on VSS, the
worst spot now at ``clkbuf_1_1_0_clk_regs`` as in revision A, and failed::

    fail slew/func/SS: 2 pins over; worst clkbuf_leaf_16_clk_regs/A 0.347 ns (at most 0.32), clkbuf_leaf_15_clk_regs/A 0.3407 ns (at most 0.32)
    fail hold/func/FF: -0.00064 ns (at least 0), pending.entry[6].id[1]$_DFF_P_/QN to pending.entry[6].valid$_SDFF_PN0_/D; 2 of 7724 endpoints miss, by 0.000934 ns in all

The net is the register tree's level-1 net ``clknet_1_0_0_clk_regs``: one
BUFx12 drives nine leaf buffers over both channels. After the detailed
route it had 272 um of wire, 111 um on M5 and 155 um on M6; rerouted by
the ECO after its driver was sized, it had 287 um with 113 um on M3, and
its far leaves read 341 and 347 ps at every corner, so the slew is the
wire's. The tree builder clusters the register tree's 311 sinks into 18
leaves and stops its H-tree after one level once a region holds at most 15
leaves, so each of the two level-1 nets spans half the slice. Revision A's
tree has the same shape (300 sinks, 18 leaves; 234 um on that net, which
passed).

Run pass-slice-b6 (commit 28a28b5) built revision B's register tree from
leaves of at most 8 sinks: 42 leaves and a second H-tree level. Its global
route read -474.7 ps of setup before repair and, after the repair's
reroute, -153.0 ps with 46 slew violations (signal nets detoured to 765 ps
of slew, M3 at 72.9% of its resource), against pass-slice-b5's -58.0 and
-41.5 ps with none. It was stopped in its detailed route, and the setting
was taken out (commit 27a5507).

Run pass-slice-b7 (commit 6ccc3f6) keeps the tree builder's result and
splits each upper tree net that spans more than 120 um at the widest gap
between its loads in x, the far group on a second driver of the same size
beside the first. Four nets were split, among them
``clknet_1_0_0_clk_regs`` (158.9 um, three of its nine leaves moved, at a
gap of 31.0 um) and the two level-1 nets of the clock gates' tree. The
tree came out 18 ps faster at the registers (mean 278.9 ps against
296.1 ps at SS), and the SRAMs of banks 2 and 3, whose lead correction
found no tap between 112.6 and 222.8 ps, see the edge 52 ps earlier than
their target (103 ps ahead of the mean register against 50 ps); banks 0
and 9 are 32 and 19 ps early. Global route found three clock pins over
their slew limit and routed again clock first: -34.4 ps of setup and
-30.2 ps of hold at FF before repair, -0.3 ps and +2.1 ps after one round,
with no slew violation. The detailed route left no marker.

Not run or not checked
----------------------

- The router does not keep clock nets on M4 to M6 as the tree's layer
  setting asks: the signed-off slice's ``clknet_1_0_0_clk_regs`` has 71 um
  on M2 and 76 um on M3. The check above catches a detour only once a pin
  goes over its slew limit.
