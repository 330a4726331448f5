Top on a closed slice abstract, and its whole sign-off run
==========================================================

This record follows runs/top_pass.rst. Run pass-top-7 rebuilds the top
from its floorplan on the slice of run pass-slice-7 (same GDS, same timing
models) with a new slice abstract, three rounds of repair at global route
and far clock sinks moved, and takes it through the whole sign-off run
with ``--record``. Runs pass-top-8 and pass-top-9 start from its detailed
placement with changes to the clock tree (sections below); pass-top-8 is
the top's current result, and runs/signoff.csv holds its sign-off figures.
Top stages ran with 8 threads (``NUM_CORES=8``); the top's synthesis was
run again and its netlist is byte for byte that of pass-top-6.

Why the abstract changed
------------------------

The slice abstract kept every shape of the slice, bloated by its spacing:
695,911 rectangles, 617,599 of them on M1 to M4. Sign-off's routing check
runs the router's checker strip by strip over the top, and on pass-top-6
its first strip (x < 137.8 um) took 72 minutes with 4 threads.

A scratch script (not part of the flow, not committed) timed
``drt::check_drc`` on 20 x 20 um boxes of pass-top-6's routed database,
with 2 threads and the gcell grid that the check uses:

.. list-table::
   :header-rows: 1

   * - box (lower left, um)
     - over
     - abstract of pass-top-6
     - closed abstract
   * - (40, 60)
     - slice 0
     - 30.4 s (37.9 s read from the DEF)
     - 3.3 s
   * - (60, 60)
     - slice 0
     - 211.0 s
     - 6.0 s
   * - (60, 175) and (40, 180)
     - the strip
     - 12.7 s and 8.9 s
     - 8.0 s

The closed abstract was read with the DEF of pass-top-6 for that test. The
top's global route already keeps its nets out of the slices on M1 to M6
below a 1 um band along their north edge (``block_keepouts``), where the
slices' signal pins lie on M5. ``flow/common/views.tcl`` now replaces
every obstruction on M1 to M4 that ends below a 2 um band along the north
edge by one rectangle a layer (``abstract_merged_layers``,
``abstract_pin_band`` in the slice's settings); shapes reaching into the
band, and all of M5 and M6 (where the top's M7 straps land on the slice's
supply pins), stay as they were. The abstract has 78,316 rectangles; the
three timing models came out byte for byte as before.

Other changes (commit 8a6dc29)
------------------------------

- Global route repairs again after its incremental route, up to
  ``route_repair_rounds`` (top 3, slice 1 as before), while hold at either
  corner or slew still misses. In pass-top-6, hold at FF went from +10.0 ps
  as repair left it to -47.8 ps after the incremental route, and one pin's
  slew to 368 ps (the pin that later failed sign-off's electrical check).
- The top moves clock sinks more than 40 um from their leaf buffer to the
  nearest leaf of the same tree, as the slice did from pass-slice-7 on
  (``clock_leaf_reach``); a sink that no leaf reaches gets a buffer beside
  it.
- Slice 3 now snaps inwards onto the M5 tracks (fixed after pass-top-6's
  route): it moved -0.036 um and ends inside the die.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global placement, repair, detailed placement
     - 467 s, 248 s, 14 s
   * - clock tree (1,079 s with hold repair)
     - 22 sinks moved to a nearer leaf and 12 buffered (the slice 0 reset
       register 86.4 um from its leaf); setup -128.2 ps before repair, 142
       endpoints over the repair bound of 50, so setup was not repaired;
       5,927 hold buffers; after repair setup -124.2 ps, hold +21.3 ps (SS)
       and +8.7 ps (FF)
   * - global route (788 s), no overflow
     - before repair setup -307.8 ps, hold -9.9 / -29.7 ps (SS / FF);
       round 1: 97 slew buffers, 698 hold buffers, then hold -35.7 /
       -26.5 ps and 13 slew violations; round 2: hold +16.2 / +9.2 ps, 4
       slew violations; round 3: hold +16.2 / +4.7 ps, none; setup
       -192.4 ps (pass-top-6: -205.5 ps), not repaired (1,413 endpoints)
   * - detailed route (903 s; pass-top-6 1,300 s)
     - 0 markers after its last iteration
   * - ECO (Vt swaps only, 69 s)
     - setup -204.2 to -181.0 ps in two rounds, after which the worst path
       was SLVT throughout
   * - final report, one mode and corner a session
     - func: setup -174.3 ps (TNS -50.6 ns) and hold +12.5 ps at SS, setup
       +25.4 ps and hold +0.7 ps at FF; shift: hold +16.3 ps at SS and
       +5.4 ps at FF; 7,293 hold buffers; 48,022 cells, SLVT 12.1%;
       standard cells with taps 25.9% of the core left by the macros

Clock arrival at the slow corner, from the final report: registers 451.4
to 782.1 ps (mean 703.7), clk_axi registers mean 703.1 ps (0.6 ps ahead of
the mean register), the four slices' clock pins 293.9 to 322.2 ps, largest
clock pin slew at SS 87.4 ps at ``u_clkrst.g_slice_reset[0].stage_q``.

Sign-off of pass-top-7
----------------------

The whole run (``-j 8 --record``, 31 minutes; excerpt in
``signoff_mazama_pxt.txt``) passed 23 checks, among them routing (its
check took 478 s against 72 minutes a strip before, and found no marker),
LVS, DRC on the 177 of 882 windows drawn, macros (every macro inside the
die), electrical, equivalence, gate-level simulation, crossings, grid,
power, ir, the bench, coverage and the mutants. It wrote 16 figures to
runs/signoff.csv (since replaced by pass-top-8's). Open, each under its
pending row:

- ``slack``: setup -174.3 ps at SS on 1,107 endpoints (TNS -50.5 ns), the
  ID pool's write clock gate enable from the request input stage; setup
  -36.4 ps at TT on ``scan_in[3]`` into slice 3; hold in shift mode -1.2 ps
  at SS, -4.1 ps at TT and -9.3 ps at FF (11 endpoints), ``s_axi_wdata``
  into the AXI slave's ``request_data`` registers. Hold in func mode
  passes at SS, TT and FF (pass-top-6: -36.7 ps at FF).
- ``clocks``: port skew 76.6 ps at SS on ``u_clkrst.g_slice_reset[0].reset_q``
  against 47.2 ps, and 4 clock pins over 60 ps at TT, the worst 72.0 ps at
  ``u_clkrst.g_slice_reset[0].stage_q`` (pass-top-6: 46 pins, 112.2 ps).
  The reset register is the one buffered 86.4 um from its leaf; its wire
  loads the leaf net of its neighbour.
- ``levels``: the slice's own run on this GDS is OPEN on slack.

It also failed ``macros``, ``routing``, ``electrical`` and ``record``, each
only because its pending row had nothing left to cover; those rows are
removed.

The shift-mode hold misses are not seen by the flow, whose own report of
the shift mode reads +5.4 ps at FF: the flow times the AXI slave on clk
(``::flow_axi_on_clk``), sign-off on the clk_axi gate's generated clock.

Own checks on pass-top-7
------------------------

- ``make flat-timing`` (both levels' final netlists, each slice copy with
  its SPEF, one mode and corner a session), worst slack in ps and failing
  endpoints:

  .. list-table::
     :header-rows: 1

     * - mode, corner, check
       - all
       - inside a slice
       - top and slice
       - top only
     * - func, SS, setup
       - -229.5 (1,441)
       - -51.5 (336)
       - -229.5 (6)
       - -174.3 (1,099)
     * - func, SS, hold
       - -47.3 (8)
       - +7.7
       - +11.2
       - -47.3 (8)
     * - func, FF, setup
       - -32.7 (1)
       - +239.0
       - -32.7 (1)
       - +240.1
     * - func, FF, hold
       - -20.0 (197)
       - -5.4 (36)
       - +5.5
       - -20.0 (161)
     * - shift, SS, setup / hold
       - +208.3 / -68.6 (6)
       -
       -
       -
     * - shift, FF, setup / hold
       - +460.0 / -21.5 (4)
       -
       -
       -

  The top-only hold misses are input ports (``cpl_in_valid``, -47.3 ps at
  SS; ``scan_in[6]``, -20.0 ps at FF). Their budgets count from the mean
  register arrival (``at_mean_arrival``), and in flat timing that mean
  takes in the slices' 29,000 registers, which see the edge about 140 ps
  before the top's, so the input delays move earlier than in sign-off's
  top run, which passes them. The ``scan_in[3]`` setup path into slice 3
  is timed on the functional budget, which the flow does not aim at.
  Inside the slices, as in the slice's own run: setup -51.5 ps (SEC-DED
  stage) and hold -5.4 ps at FF (free-row search).
- ``make scan-sim-top``: PASS, 8 chains, 19,405 flops with the slices'
  chains, the longest 3,224, 6,476 shift cycles (27 minutes).
- ``make targets-top``: FAIL on the strip utilization alone (31.9% against
  40% to 60%); SLVT 12.1%, aspect ratio 1.98, channels 10.03, 10.08 and
  9.98 um, layers, all pass.
- ``make ir-top``: FAIL, 22.90 mV (3.64%) on VDD and 23.72 mV (3.77%) on
  VSS against 2.5%, as in pass-top-6; the worst VSS node lies in slice 0's
  footprint.

Run pass-top-8: far clock sinks fed from a tap
----------------------------------------------

Pass-top-7's port skew came from the slice 0 reset register, which no leaf
buffer reached within 40 um: it got a buffer beside it, hung on its
nearest leaf net by 86.4 um of wire, saw the edge 76.6 ps after the mean
port register, and that wire slowed the clock slew of its neighbours on
the leaf. From commit 30d7950 such a sink of an ungated tree leaves the
tree and is fed like a macro, by a buffer of its own from the tap that puts
it on the mean register; behind a clock gate it is still buffered from
its nearest leaf. Pass-top-8 is pass-top-7 from its clock tree on with
that change (9 sinks fed from taps, 3 behind gates buffered).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree (905 s)
     - 5,923 hold buffers; after repair setup -124.6 ps, hold +16.5 ps
       (SS) and +8.7 ps (FF)
   * - global route (607 s), no overflow
     - setup -294.4 ps before repair, -237.2 ps after three rounds; hold
       +20.0 / +8.9 ps (SS / FF), no slew violation
   * - detailed route (830 s)
     - 0 markers
   * - ECO (Vt swaps, 83 s)
     - setup -181.1 to -120.0 ps in seven rounds
   * - final report
     - func: setup -119.8 ps (TNS -24.8 ns) and hold +12.2 ps at SS, setup
       +79.7 ps and hold +2.6 ps at FF; shift: hold +13.8 ps at SS and
       +3.1 ps at FF; 6,877 hold buffers; 47,572 cells, SLVT 12.3%; 25.8%
       of the core left by the macros

Its whole sign-off run (``-j 8 --record``) is OPEN: 26 checks pass
(routing, DRC, LVS, electrical, macros and the rest); open on

- ``slack``: setup -107.9 ps at SS on 890 endpoints (TNS -24.7 ns), the
  worst ``scan_in[3]`` into slice 3 on its functional budget, then the
  clock gate enables of the ID pool's write registers and the completion
  queue (about -105 ps); setup at TT passes; hold in shift mode -3.2 ps at
  SS, -7.5 ps at TT and -9.9 ps at FF (16 endpoints), ``s_axi_wdata`` into
  ``request_data``; hold in func mode passes at every corner.
- ``clocks``: port skew passes at every corner; 22 clock pins over 60 ps
  at TT, worst 96.0 ps at ``u_cpl_path.lk_valid[2]``, all on one leaf net
  (``clknet_leaf_5_clk_regs``, 30 sinks, 109.6 ps at SS) that spans the ID
  pool's FIFO registers, the completion path and the reset registers of
  slices 1 to 3.
- ``levels``, as before.

The setup gain over pass-top-7 (-107.9 against -174.3 ps) comes with a
different tree below the trunk and a mean register 26 ps earlier at SS
(677.3 against 703.7 ps); it is not known how much of it the change
itself makes.

Own checks on pass-top-8, run after its sign-off:

- ``make flat-timing``, worst slack in ps (failing endpoints):

  .. list-table::
     :header-rows: 1

     * - mode, corner, check
       - all
       - inside a slice
       - top and slice
       - top only
     * - func, SS, setup
       - -160.8 (1,224)
       - -51.6 (336)
       - -160.8 (12)
       - -105.6 (876)
     * - func, SS, hold
       - -47.1 (7)
       - +7.6
       - -4.5 (1)
       - -47.1 (6)
     * - func, FF, setup
       - +28.1
       - +239.0
       - +28.1
       - +236.4
     * - func, FF, hold
       - -19.2 (238)
       - -5.5 (36)
       - -1.8 (5)
       - -19.2 (197)
     * - shift, SS, setup / hold
       - +232.2 / -65.4 (6)
       -
       -
       -
     * - shift, FF, setup / hold
       - +483.2 / -22.2 (7)
       -
       -
       -

  Setup: ``scan_in[3]`` into slice 3 (-160.8 ps), ``u_slice0/lk_resp_status[1]``
  into the completion queue's clock gate enables (-107.9 ps), and top only
  the request input stage into the ID pool's write gate (-105.6 ps). Hold
  at SS between the levels: ``u_slice1/free_id[7]`` into an ID pool FIFO
  register (-4.5 ps), which sign-off's top run, with the slices as models,
  passes; top only, the input ports as in pass-top-7.
- ``make scan-sim-top``: PASS, 8 chains, 19,405 flops, 6,476 shift cycles
  (29 minutes).
- ``make targets-top``: FAIL on the strip utilization alone (31.8%); SLVT
  12.3% (5,845 of 47,572 cells), aspect ratio 1.98, channels 10.03, 10.08
  and 9.98 um, layers, all pass.
- ``make ir-top``: FAIL, 22.90 mV (3.64%) on VDD and 23.72 mV (3.77%) on
  VSS against 2.5%, as in pass-top-7.
- ``make handoff``: the top's GDS, LEF, Liberty at slow, typical and fast
  (each in a session of its own), netlist, SPEF and SDC. The top's own
  abstract keeps every shape (56 MB); it is not closed below its pins as
  the slice's is.

Run pass-top-9: the slices' reset registers fed from taps (not kept)
--------------------------------------------------------------------

Pass-top-9 took pass-top-8 from its clock tree on with the slices' eight
reset registers also fed from taps at the mean register, before the tree
was built (``early_clock_registers`` naming ``u_clkrst.g_slice_reset*`` at a
lead of 0; the setting was not committed). The tree then had 6 sinks to
move and 2 to feed from taps, but hold at FF stayed at -15.9 ps after the
three repair rounds at global route (RSZ-0064, scan paths between quota
registers behind different gates, 84 ps apart), and the final report read
setup -146.9 ps at SS, hold -14.0 ps at FF and 7,130 hold buffers. The
largest clock pin slew was still 101.6 ps at SS, now at
``u_cpl_path.lk_valid[3]``: the completion path's per-slice lookup valid
registers also stand beside the slices' pins across the strip and share a
leaf. The run was not signed off and is not kept; pass-top-8 stands as
the top's result. Next: feed every register that drives a slice pin from
a tap (or cluster those registers by slice before the tree), and mend
hold endpoints that repair leaves (RSZ-0064) with a delay cell on the
load pin.
