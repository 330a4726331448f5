Release build rc1
=================

Run rc1 is ``make -j2 signoff NUM_CORES=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit 75fc7cb, with an empty
build folder, both revisions side by side at 8 threads each on the
machine's 15 cores. It is the first build of the release candidate from
committed files alone, and the first in which revision B's top was built
on a revision B slice that passes sign-off. Its runs are rc1-slice-a,
rc1-top-a, rc1-slice-b and rc1-top-b in runs/runs.csv.

Slices
------

Both slices took 83 minutes from synthesis to the final database.
Revision A's repeats the signed-off slice exactly: global route read
-73.9 ps before repair as pass-slice-15 did, the ECO delayed the same eight
clock pins and buffered the same 81 scan inputs and 43 hold endpoints, and
the final database has pass-slice-19's 26,402 cells, setup +5.1 ps and hold
+5.5 ps. Revision B's slice is pass-slice-b7's flow carried through its
ECO, which had been cut off: 101 hold and skew buffers, no pin over its
slew limit after the ECO route, setup +5.4 ps and hold +1.1 ps at FF.

Each slice was then judged with the release bars while the tops were
built (runs/signoff_pxt_slice.txt and runs/signoff_pxt_slice_b.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - rc1-slice-a
     - rc1-slice-b
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (frozen included)
   * - setup, worst
     - +5.1 ps
     - +5.4 ps
   * - hold, worst
     - +5.5 ps
     - +1.1 ps
   * - static IR drop (sign-off)
     - 0.448%
     - 0.497%
   * - power
     - 62.2 mW
     - 63.1 mW
   * - placed cells
     - 26,402
     - 28,466
   * - mutants
     - 86.7%
     - 90.0%
   * - whole run at 4 threads
     - 29 minutes
     - 39 minutes

The own floorplan comparison of rc1-slice-b against rc1-slice-a reads
FLOORPLAN MATCH (macros, grid shapes on every layer, blockages, halos,
rows and pins). Revision B's IR figure passes by 0.003 points: the SRAM
clock drivers stand where pass-slice-b5 put them (0.43% there), and the
split upper clock nets of pass-slice-b7 add two drivers beside the first.

Revision B's top: global route overflow
---------------------------------------

The first global route of rc1-top-b stopped after its 50 congestion
iterations::

    M2   618264  217253  35.14%   2 / 0 /  71
    M4   738446  218896  29.64%   2 / 0 / 169
    M6   485175   88141  18.17%   3 / 0 / 623
    Total                        7 / 4 / 896
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing edge lay within x = 270 to 290 um and y = 150 to 206 um,
over the east part of slice 2's strip, where the completion table's SRAM
stands (x = 276.2 to 284.5 um, y = 158.2 to 200.2 um). East-west traffic
there has M6 above the SRAM and a few rows beside it. Revision A's top
had come through the same spot after 19 iterations. Revision B adds the
retire queue at the top (285 registers), and the placement put 102 of them
and their gated clock tree against the west side of the SRAM, where
revision A had 84 ID pool cells; the nets named most often in the
congestion report are the retire queue's gated clock nets, the region-2
clock tree and the completion path's gated clocks.

Revision B's top now keeps 5% of the M4 and M6 tracks back instead of 15%
(route settings, revision B only; revision A's route is unchanged). With
that, global route ended after 47 iterations with no overflow, M6 at
18.7% and M4 at 25.4% of their resources, from the same clock tree
database.

After the change, rc1-top-b's global route read -189.4 ps of setup and
-70.1 ps of hold at FF before repair, and -45.0 ps and +9.6 ps after three
rounds with no slew violation. Its worst path is ``s_axi_aclken`` into the
AXI clock gate (``u_clkrst.u_axi_gate.u_icg``) on the port's budget,
which revision A's top meets. Its detailed route left 8 markers for the
ECO, which was running when this record was written.

Revision A's top
----------------

rc1-top-a repeats pass-top-16 up to the tree (+4.6 ps of setup, +8.4 ps of
hold at FF after repair) but not its global route: -158.8 ps before repair
against pass-top-16's -153.7 ps, and -29.1 ps after three rounds on
``scan_out[3]``, a path that the flow's constraints time and sign-off's
func mode does not. The slice views differ from pass-top-16's although the
slice's figures and cell count are the same, and the difference was not
traced.

The ECO stopped in its slew step::

    eco: 520 hold and skew buffers, 0 sized cells, 10282 nets routed again, 0 router markers left
    Error: eco.tcl, 820 invalid command name "NULL"

The step looked a load pin's net up by its escaped name, which ``findNet``
does not take. It had run only in slices, where no such net was over its
limit. The step now asks the timer for the net (commit e1662de), and the
ECO ran again from the detailed route, unchanged up to that point: 44 pins
over their slew limit got 6 cells, the second hold pass 138 buffers, and
the last swaps left -6.1 ps in the flow's constraints. The final report in
sign-off's modes:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +5.2 ps
     - +12.6 ps
   * - func, FF
     - +225.9 ps
     - +4.8 ps
   * - shift, SS
     - +46.8 ps
     - +35.7 ps
   * - shift, FF
     - +378.4 ps
     - +12.6 ps

It has 53,286 cells, 7,493 hold buffers from the flow (pass-top-18:
8,265) and 11.2% SLVT. Its largest clock pin slew is 118.3 ps at SS, on
the clock gate of completion lookup 3, after the ECO's slew step had left
no pin over 60 ps: the second hold pass reroutes 2,248 nets after that
step, and nothing checks clock pins again. Sign-off's clocks check, which
bounds clock pins at TT, passes.

rc1-top-a's release run of sign-off, with the levels check reading
rc1-slice-a's release run, ends in SIGNOFF PASS with 30 checks (setup
+5.2 ps, hold +4.8 ps, 273.4 mW; 45 minutes at 8 threads;
runs/signoff_mazama_pxt_rc1.txt). Revision A is therefore signed off at
both levels from a clean build of committed files, apart from the ECO's
net lookup of commit e1662de.

Not run or not checked
----------------------

The own checks (flat timing, scan shift, scan enable, IR, clock report,
targets) were not run on rc1-top-a or rc1-top-b; those of pass-top-18
stand for revision A. The slice release runs were started by hand while
the tops were built, and the top's release run by hand after its ECO ran
again, so ``make signoff`` has not yet run to its end in one go; its
plain runs with ``--record`` were not made.

Revision B's top placement was not changed, so the cause (a new unit
placed against the SRAM's wall) stays, and its route rests on fewer
reserved tracks in that spot.
