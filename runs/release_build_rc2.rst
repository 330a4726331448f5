Release build rc2
=================

Run rc2 is ``make -j4 signoff NUM_CORES=8`` in a clean clone of the
repository with an empty build folder, so that all four layouts, their
hand-off views and their sign-off come from one commit's files. Its runs
are rc2-slice-a, rc2-slice-b, rc2-top-a and rc2-top-b in runs/runs.csv.
The clone began at commit 72bec09 with the two slices alone (``make REV=a
signoff-slice-run`` and ``make REV=b signoff-slice-run``, 8 threads each)
and was brought to each later commit by ``git pull``; ``make`` then
restarted each level from the first stage whose inputs' content had
changed. Those commits changed the top's grid stage (37ff904), the ECO's
clock trim (cd806d2, before either slice's ECO had started), the records
and, in e823523, the global route of both slices (below).

First slices (commit b32587c)
-----------------------------

Both slices' trees came out as rc1's (the same databases after the tree
stage). Their global route differed from rc1's: commit 435093d, made for
revision B's top after rc1, holds the clock tree's cells during the setup
repair at global route, and in revision A's slice that moved the repair
elsewhere:

.. list-table::
   :header-rows: 1

   * - revision A's slice
     - rc1-slice-a (cells free)
     - rc2, first try (cells held)
   * - global route, after repair, setup at SS
     - -73.9 ps
     - -25.2 ps
   * - global route, after repair, hold at FF
     - -9.3 ps
     - -18.4 ps
   * - after detailed route, setup at SS
     - -92.8 ps
     - -38.7 ps
   * - ECO, end, setup at SS
     - +5.1 ps
     - -8.2 ps (a clock gate enable of bank 2's free-row search)
   * - ECO, end, hold at SS and FF
     - +15.2 ps and +5.5 ps
     - -2.7 ps and -4.8 ps

The ECO of the first try delayed 15 clock pins, buffered 136 scan inputs
and 65 hold endpoints (276 buffers), and then lost its hold margin when its
slew step sized one cell and routed two nets again; its last Vt swap round
was taken back for hold. Revision B's slice read the same figures as
rc1-slice-b at every step with the cells held (setup +5.4 ps, hold +1.1 ps
at FF after its ECO). Both slices were stopped as their sign-off runs
began. From commit e823523 on, only the top holds its clock tree's cells
at global route (route_hold_clock_tree), and both slices were built again
from the tree stage.

A trial of the ECO of commit e823523 on rc1-slice-a's detailed route,
which the slice's stages make again from that commit on, ended at
+11.3 ps of setup and +0.1 ps of hold at FF: its hold and skew step
(8 clock pins delayed, 81 scan inputs and 35 hold endpoints buffered, 153
buffers) left +8.3 ps at FF, and its slew step (three cells for 18 pins
over their limit, six nets routed again) took that to +0.1 ps. From commit
e5a5571 on, the slice's ECO runs the second hold pass on its own route
with a 5 ps margin, as the top's does, and both slices were built again
from the tree stage with it.

Slices (commit e5a5571)
-----------------------

Both slices' global routes then read rc1's figures again (revision A's
slice -73.9 ps of setup and -9.3 ps of hold at FF after its repair), and
their ECOs ended as follows:

.. list-table::
   :header-rows: 1

   * - ECO
     - rc2-slice-a
     - rc2-slice-b
   * - after hold and skew buffers, setup at SS, hold at FF
     - -12.1 ps, +8.3 ps (8 clock pins delayed, 81 scan inputs and 35
       endpoints buffered, 153 buffers)
     - +5.4 ps, +1.1 ps
   * - after the slew step
     - -12.5 ps, +0.1 ps
     - (no pin over its limit)
   * - second hold pass (5 ps margin)
     - 12 endpoints under the margin, 12 buffers; hold at FF +5.8 ps
     - 2 endpoints under the margin, 1 buffer (the other's setup slack
       allowed none); hold at FF +1.2 ps
   * - end, after the last Vt swaps
     - setup +11.4 ps, hold +8.0 ps at SS and +5.8 ps at FF
     - setup +5.4 ps, hold +21.0 ps at SS and +1.2 ps at FF

The ECO of revision A's slice repeated the trial above up to its slew
step.

Both slices were then judged with the release bars, beside the tops'
layout (4 threads each; runs/signoff_pxt_slice_rc2.txt and
runs/signoff_pxt_slice_b_rc2.txt, written from each run's report by
scripts/signoff_summary.py, since the two runs shared one make log):

.. list-table::
   :header-rows: 1

   * - figure
     - rc2-slice-a
     - rc2-slice-b
   * - verdict
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
     - SIGNOFF PASS, 30 checks passed (frozen included), 4 not
       applicable
   * - setup, worst
     - +11.4 ps
     - +5.4 ps
   * - hold, worst
     - +5.8 ps
     - +1.2 ps
   * - cells, power, IR
     - 26,407 cells, 62.2 mW, 0.450%
     - 28,467 cells, 63.1 mW, 0.497%
   * - clock skew, port skew (sign-off's figures)
     - 111.0 ps, 42.9 ps
     - 85.8 ps, 33.2 ps
   * - mutants, control set
     - 86.7%, 100%
     - 90.0%, 95.0%

The order of make signoff
-------------------------

Under ``make -j4`` each revision has two slots. With the own checks
listed beside the top's sign-off run, both revisions' slice checks (the
own IR analysis's activity runs among them) took a slot as soon as the
slices were built, so revision B's top stood still after its synthesis
and revision A's slice sign-off after its views. The make was stopped
(the two slice sign-off runs were 20 minutes in), and from commit 057bd30
on the own checks start once the revision's layout and views are built;
the make went on from there at that commit.

The grids of the tops
---------------------

Revision B's top copied revision A's grid from rc2-top-a's grid stage
(7,319 VDD and 7,321 VSS wires, 24,324 and 24,400 vias, 477 and 519 pin
shapes), and the own comparison of the two grid stage databases reads
FLOORPLAN MATCH. rc2-top-a's own grid is not rc1-top-a's: pdngen cut its
M6 straps along the slices' north edge around rc2-slice-a's wires, and the
comparison of the two reads FLOORPLAN DIFFER on 4 items (VDD M6 105 shapes
against 101, V6 1,506 vias against 1,497; VSS M6 102 against 105, V6
1,485 against 1,493). The top's grid along that edge therefore follows
the slice's own routing in its abstract.

Tops: first global route (commit 057bd30)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - global route
     - rc2-top-a
     - rc2-top-b
   * - before repair, setup at SS, hold at FF
     - -128.3 ps, -84.1 ps
     - -136.8 ps, -54.9 ps
   * - after the last repair round
     - +1.0 ps, +9.6 ps (round 2)
     - -69.0 ps, +10.0 ps (round 3; round 3 changed nothing)
   * - clock pins over their slew limit
     - none
     - clock_trunk_0_0/A 502.5 ps, clock_trunk_0_1/A 479.6 ps,
       clock_trunk_0/A 397.3 ps against 320 ps
   * - worst paths
     - setup met on every path; rst_n's path to the core reset
       synchronizer +60.2 ps (input delay at the mean register arrival,
       709.0 ps at SS)
     - rst_n to the core reset synchronizer's first stage (its max delay
       of 943 ps, after an input delay at the mean register arrival,
       922.5 ps at SS), then s_axi_aclken to the clk_axi gate's enable
       (-39.8 ps)

The clock tree's cells were held during the repair, so the clock did not
change there; the mean register arrival at SS had been 627 ps after the
tree stage (rc1-top-b2's global route: 741.8 ps). The router's guides of
revision B's clock nets, read from the database, show the cause: the
trunk's first net, clock_trunk_0_net, took 485 um of guides for 210 um
between its pins, 38% of them on M2 and M3, and clock_trunk_net 324 um for
213 um; revision A's trunk nets took 1.5 to 2 times their span on M4 to
M6. Both tops were stopped in their detailed routes. From commit 9825206
on the top runs the slice's clock route check: a clock pin over its slew
limit after the first global route sends the stage through a second route
in the router's resistance-aware mode, clock nets first. Both tops were
started again from their tree stage, since the setting is one of its
inputs (revision A's top has no clock pin over its limit, so its route is
expected to repeat).

Tops: global route at commit 9825206
------------------------------------

Revision A's top came out of its tree stage and first global route as
before (setup -128.3 ps and hold -84.1 ps before repair, no clock pin over
its limit). Revision B's first route again left clock_trunk_0/A at
397.3 ps against 320 ps, and its second route, clock nets first, stopped
after its 50 congestion iterations with one edge over (GRT-0116): M3 at
x = 282.72 to 283.29 um, y = 155.61 to 156.18 um, one track for two
nets. That spot is slice 2's north edge under the completion table's SRAM
(x = 276.16 to 284.52 um, standing from y = 158.22 um, 2.16 um above the
slices), the only low-layer way east and west past the SRAM besides M6
over it. Both nets that met there cross the SRAM: one from the retire
queue's message registers west of it to those east of it. Two trials on
the tree stage's database (the stage's script up to its first route, 4
threads each) gave the router more room beside the SRAM (M4 and M6 with
no tracks kept back, the vertical layers with 20% instead of 25%), one in
each mode: both stopped on the same edge. The trunk's nets, read from the
first route's guides, run past the SRAM in that channel in revision A and
around the SRAM's north end in revision B (up to y = 205 um), so the
trunk net that crosses the SRAM is the one that goes long.

Tops at commit 82ec15c
----------------------

Revision B's routing settings moved to a file of their own (7549faa), so
that they are inputs of revision B's top only, and from commit 82ec15c
on a trunk buffer more than trunk_repeater_um from its driver gets a
repeater halfway; revision B's top sets 100 um and gets three (before the
strip's centre, 213.8 um from the port's buffer, and before each half's
split, 105.1 um each), so that each trunk net that crosses the SRAM is
about 53 um long. The slice's tree stage no longer lists
flow/common/clock_trunk.tcl among its inputs, since it never reads it, so
the slices were not built again. Both tops started again from their tree
stage (8 threads each, side by side):

.. list-table::
   :header-rows: 1

   * - stage
     - rc2-top-a
     - rc2-top-b
   * - tree (628 to 758 s)
     - mean register arrival 645.5 ps at SS (placement parasitics)
     - 626.7 ps
   * - global route, first route
     - no overflow, no clock pin over its limit; setup -128.3 ps, hold
       -84.1 ps at FF before repair (as at commit 9825206)
     - no overflow after 40 congestion iterations, no clock pin over its
       limit; setup -151.0 ps, hold -90.5 ps at FF before repair
   * - global route, after repair
     - +1.0 ps, hold +9.6 ps at FF (round 2); 2,891 s
     - -13.9 ps, hold +10.0 ps at FF (round 3), no slew violation;
       2,848 s
   * - trunk nets' guides
     - (not read)
     - the repeated net across the SRAM (x = 258 to 310 um) 52 um on M6
       and the via stacks at its ends; the port's net 108 um on M4 for
       103 um, the centre's net 110 um on M4 for 106 um
   * - detailed route
     - no marker, 1,709 s
     - no marker, 1,718 s
   * - ECO
     - one clock repeater (the 213 um trunk net), Vt swaps to +5.0 ps,
       99 hold endpoints buffered, 7 cells for slew, 151 hold buffers
       after its route, last swaps +5.5 ps at SS; 3,345 s
     - port clock trim (3 buffers of region 1), one restart on a pin
       without an access point, 53 clock pins delayed, 52 scan inputs
       and 373 endpoints buffered (534 buffers), 4 cells for slew, 69 hold
       buffers after its route; ends at -6.1 ps at SS in its own timing
       (s_axi_aclken into the AXI clock gate; req_out_ready into a request
       queue register -2.5 ps); 3,939 s

Revision B's ECO ends short in its own timing because its session reads
the constraints before the parasitics (a listed weakness): the port
budgets' reference register, chosen on unannotated arrivals, reads
703.3 ps at SS against the mean register's 648.0 ps, so every input
budget starts 55 ps late there; revision A's reference read 661.9 ps
against 656.2 ps. Sign-off reads the parasitics first.

Sign-off and own checks (commits 82ec15c and ae259de)
-----------------------------------------------------

Each level ran once with the release bars. The slices' runs were made
again at commit 82ec15c (``make REV=a signoff-slice-run`` and ``make
REV=b signoff-slice-run``, 4 threads each, beside the tops' global route)
and read as before: rc2-slice-a SIGNOFF PASS, 29 checks, setup +11.4 ps,
hold +5.8 ps; rc2-slice-b SIGNOFF PASS, 30 checks, +5.4 ps, +1.2 ps. The
tops' runs are the Makefile's signoff-top-run command, started by hand
once each top's hand-off views were built, so that the slices' runs were
not made a third time (runs/signoff_mazama_pxt_rc2.txt and
runs/signoff_mazama_pxt_b_rc2.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - rc2-top-a
     - rc2-top-b
   * - verdict
     - SIGNOFF PASS, 30 checks passed, 4 not applicable (44 minutes at
       8 threads)
     - SIGNOFF PASS, 31 checks passed (frozen included), 3 not
       applicable (56 minutes)
   * - setup, worst
     - +8.4 ps (req_in_valid into the request input stage's clock gate)
     - +2.1 ps (u_slice0/lk_resp_entry[23] into the completion queue)
   * - hold, worst
     - +5.2 ps at FF
     - +4.5 ps at FF
   * - port skew at SS, clock pin slew at TT
     - 37.9 ps against 47.2 ps; 47.6 ps against 60 ps
     - 33.5 ps; 45.8 ps
   * - cells (buffers and ties aside), power, IR
     - 36,927, 273.7 mW, 0.668% VDD and 0.740% VSS
     - 38,326, 277.6 mW, 0.678% and 0.751%
   * - mutants, control set, coverage
     - 27 of 30, 19 of 20; lines 99.85%, branches 99.55%
     - 27 of 30, 19 of 20; lines 99.88%, branches 99.68%

The project's own checks (``make -k`` on each target of own-checks-run,
2 jobs at a time, at commit ae259de):

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - scan shift, slice and faults
     - PASS, 3,224 flops; the broken and the reordered chain fail
     - PASS, 3,388 flops; both faults fail
   * - scan shift, top
     - PASS, 8 chains, 19,519 flops (2,599 s)
     - PASS, 8 chains, 20,649 flops (2,918 s)
   * - four-state simulation and its fault
     - XPROP PASS; the run without the AXI reset fails
     - the same
   * - IR, slice (workload activity)
     - 0.448% VDD, 0.411% VSS
     - 0.337% VDD, 0.495% VSS
   * - IR, top (bump model)
     - 1.611% VDD, 1.308% VSS
     - 1.481% VDD, 1.409% VSS
   * - scan enable, slice and top, and its fault
     - 3,415 and 20,531 pins in both modes; the fault fails
     - 3,596 and 21,738 pins; the fault fails
   * - flat timing, setup at SS (inside the slices, between, top only)
     - +17.0, +29.9, +6.9 ps
     - +5.5, -0.9 (2 endpoints), +11.2 ps
   * - flat timing, hold at FF
     - +7.6, +16.0, +5.2 ps; shift mode met
     - +4.4, +16.1, +4.5 ps; shift mode met
   * - targets, slice and top
     - pass; strip 36.5% (pending)
     - slice 55.5% (pending); strip 37.6% (pending)
   * - clock report, slice and top
     - register skew 119.4 ps and 336.8 ps (pending)
     - 92.6 ps and 341.3 ps (pending)
   * - flat clock report
     - slice 1's registers 35.9 ps after their top partners against
       25 ps (its clock pin at 402.6 ps, the others 357.5 to 384.7 ps)
     - every slice within 13.7 ps of its partners
   * - floorplan comparison faults, and revision B against A
     - a moved SRAM and a deleted strap fail
     - FLOORPLAN MATCH at both levels (runs/floorplan_compare_rev_b_*.txt)

Revision B's flat miss is the path on which sign-off reads its worst
setup (+2.1 ps with the slice's Liberty view): the slice's register
lk_resp_entry[23] into entries 6 and 4 of the completion queue. The flat
timing script printed figures only, so the make target passed with it.
From commit 12ad807 on each of its runs ends in FLAT PASS or FLAT FAIL,
and make flat-timing fails unless all four pass; a run with 300 ps of
setup uncertainty on every clock must fail (make flat-timing-faults). At
that commit rc2-top-a passes in every mode and corner, rc2-top-b fails
(FLAT FAIL: func slow: setup 2 endpoints (worst -0.9 ps)), and the fault
run fails on both (19,295 and 19,910 endpoints).

Under make -j2 the slice's scan shift check and its fault check each
wrote the slice's chain order, and one read a file cut short (IndexError).
From commit ae259de each level's order and netlist are file targets
written once; the checks were run again on fresh files.

Times
-----

The last run of each stage in rc2, at 8 threads with another layout run
beside it on 15 cores: slices from synthesis to their final database 67
minutes (revision A) and 68 minutes (revision B), their views about 7
minutes; tops from synthesis to their final database 160 minutes
(revision A: tree 13, global route 48, detailed route 28, ECO 56) and 170
minutes (revision B: 10, 47, 29, 66); the top's views, GDS and SPEF
about 15 minutes; the slice's sign-off run 20 to 25 minutes at 4 threads
and the top's 44 and 56 minutes at 8. Revision B's top is the long pole:
68 + 7 + 170 + 15 + 56 minutes, about 5 hours 20 minutes for ``make -j4
signoff NUM_CORES=8``, with the own checks (the top's scan shift 43
minutes) beside the top's sign-off. rc2 was not one uninterrupted make,
so that figure is a sum of stage times, not a measured run.

Not run or not checked
----------------------

- ``make -j4 signoff NUM_CORES=8`` has not run to its end in one go: rc2
  was stopped and started again at each of the commits named above, each
  level's stages from its first changed input on ran at the last commit
  named for it, and its sign-off runs and own checks were started by
  target (above). At commit ae259de ``make`` finds every layout stage of
  all four levels up to date.
