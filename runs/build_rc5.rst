Build rc5
=========

Build rc5 lays out all four levels again from the layout files of commit
fa676ca, which are unchanged at commit a18573f, since build rc4's
databases are not on the machine that builds it. It is made with ``make``
at 8 threads a layout run, as rc4 was: revision A's slice and top up to
its grid beside revision B's slice and top up to its tap cells, then
revision B's top beside revision A's top (run at nice 4). The slices'
sign-off and own checks ran at nice 10 beside the tops.

The machine that builds rc5 has 15 cores of a 2.0 GHz Xeon, and every
stage takes 1.5 to 2.5 times its rc4 time. The figures are rc4's wherever
rc4 recorded them, so the flow gave the
same results on both machines at 8 threads.

Slices
------

The ECO logs end at rc4's figures (revision A: setup +11.4 ps at SS, hold
+5.8 ps; revision B: +5.4 ps and +1.2 ps). Sign-off with the release bars,
run by ``make signoff-slice-run`` at commit a18573f with 4 threads, gives
the same records as rc4 but for their times:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
     - record
   * - rc5-slice-a
     - SIGNOFF PASS, 29 checks
     - +11.4 ps
     - +5.8 ps
     - runs/signoff_pxt_slice_rc5.txt
   * - rc5-slice-b
     - SIGNOFF PASS, 30 checks (frozen included)
     - +5.4 ps
     - +1.2 ps
     - runs/signoff_pxt_slice_b_rc5.txt

Stage times in seconds at 8 threads, rc4's beside them:

.. list-table::
   :header-rows: 1

   * - stage
     - rc5-slice-a
     - rc4-slice-a
     - rc5-slice-b
     - rc4-slice-b
   * - synthesis
     - 247
     - 162
     - 211
     - 115
   * - tree
     - 219
     - 118
     - 250
     - 138
   * - global route
     - 913
     - 522
     - 1,797
     - 1,161
   * - detailed route
     - 2,324
     - 1,156
     - 2,508
     - 1,070
   * - ECO
     - 4,201
     - 1,864
     - 3,019
     - 1,367

Revision A's slice own checks, run by ``make -k`` at commit a18573f, give
rc4's results::

    scan shift: PASS (1 chains, 3224 flops, longest 3224, 28 reads, 6476 shift cycles, 356 s)
    SCAN ENABLE PASS: 3415 pins constant 0
    SCAN ENABLE PASS: 3415 pins constant 1
    CLOCK FAIL: pxt_slice register skew 119.4 ps over 50.0 ps
    XPROP PASS

with IR drop 0.448% on VDD and 0.411% on VSS and utilization 52.1%.
Revision B's give scan shift through 3,388 flops, scan enable on 3,596
pins in both modes and the four-state run passing; its register skew
(92.6 ps) and utilization (55.5%) fail as in rc4. Its IR drop check had
not finished its activity run when this record was written. The register
skew and revision B's utilization stay pending.

Tops
----

Revision A's top reads rc4's +4.5 ps of setup at SS after the second
repair round at global route, and its detailed route ends with no
marker. Stage times in seconds:

.. list-table::
   :header-rows: 1

   * - stage
     - rc5-top-a
     - rc4-top-a
     - rc5-top-b
     - rc4-top-b
   * - slice views (slow corner)
     - 730
     - 374
     - 759
     - 421
   * - placement
     - 951
     - 477
     - 1,197
     - 617
   * - tree
     - 757
     - 355
     - 2,119
     - 846
   * - global route
     - 4,844
     - 2,071
     - running
     - 4,083
   * - detailed route
     - 2,819
     - 1,061
     -
     - 1,084

At these rates revision B's top needs about seven hours from the start of
its global route to its final database (rc4: 3.3 hours) and its sign-off
about 1.5 hours more, so it can't be finished in the run that this record
covers.

Not run or not met
------------------

- rc5-top-b: stopped in its global route; no later stage, sign-off, own
  checks, hand-off views or floorplan comparison of the tops.
- rc5-top-a: routed, stopped in its first ECO; no sign-off or own checks.
- The slices' register skew and revision B's slice utilization stay
  pending, as in rc4.
