Build rc4
=========

Build rc4 lays out all four levels of the mended RTL again from the files
of commit fa676ca, since build rc3's databases are not on the machine
that builds it. It is made with ``make`` in this checkout's build folder
at 8 threads a layout run, two runs side by side on 15 cores: revision
A's slice and top up to its grid beside revision B's slice and views,
then revision B's top up to its port clock stage beside revision A's top
(run at nice 4) to its final database.

It differs from rc3 in its flow files: the slices' and tops' ECO stages
run the ECO script of commit fa676ca, where rc3's slices and first top
ECOs ran an earlier one (runs/top_eco_rc3.rst), and revision B's second
ECO pass chooses its early group before the useful skew step
(doc/specification.rst, the ECO).

Slices
------

Both slices' ECO logs end at rc3's figures (revision A: setup +11.4 ps at
SS, hold +5.8 ps; revision B: +5.4 ps and +1.2 ps), and sign-off with
the release bars, run by ``make signoff-slice-run`` at commit ffa9123 (4
threads each, side by side beside the tops' layouts), reads the same:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
     - record
   * - rc4-slice-a
     - SIGNOFF PASS, 29 checks
     - +11.4 ps
     - +5.8 ps
     - runs/signoff_pxt_slice_rc4.txt
   * - rc4-slice-b
     - SIGNOFF PASS, 30 checks (frozen included)
     - +5.4 ps
     - +1.2 ps
     - runs/signoff_pxt_slice_b_rc4.txt

Stage times in seconds, the two slices side by side at 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - rc4-slice-a
     - rc4-slice-b
   * - synthesis
     - 162
     - 115
   * - floorplan to scan swap
     - 108
     - 98
   * - placement (global, stitch, repair, detail)
     - 232
     - 281
   * - tree
     - 118
     - 138
   * - global route
     - 522
     - 1,161
   * - detailed route
     - 1,156
     - 1,070
   * - ECO
     - 1,864
     - 1,367
   * - fill and final
     - 44
     - 45

The slices' own checks, run by ``make -k`` at commit ffa9123, give rc3's
results: scan shift through 3,224 and 3,388 flops with both fault runs
failing, IR 0.448% / 0.411% and 0.337% / 0.495%, scan enable 3,415 and
3,596 pins in both modes with the fault run failing, the floorplan fault
runs failing on their item; targets pass on revision A and fail on
revision B's utilization (55.5%, pending); the clock report fails the
own register skew target on both (119.4 and 92.6 ps at SS in func mode,
pending). Revision B's slice against revision A's, final database to
final database: FLOORPLAN MATCH (runs/floorplan_compare_rev_b_slice_rc4.txt).

Tops
----

Revision A's top reproduces rc3-top-a's figures at every stage read:
+4.5 ps of setup at SS after the second repair round at global route,
+5.1 ps after the first ECO, the port clock stage taking the same three
buffers out of region 1 (worst port register then 35.3 ps, 75% of the
bound), and +6.0 ps after the second ECO pass. Revision B's top
reproduces rc3-top-b's up to its first ECO: -84.7 ps after the third
repair round at global route, no detailed route marker, -24.1 ps after
the first ECO.

Stage times in seconds at 8 threads (revision A's run at nice 4, the
slices' sign-off and own checks beside them):

.. list-table::
   :header-rows: 1

   * - stage
     - rc4-top-a
     - rc4-top-b
   * - slice views
     - 374
     - 421
   * - synthesis
     - 143
     - 94
   * - floorplan to scan swap
     - 149
     - 163
   * - placement
     - 477
     - 617
   * - tree
     - 355
     - 846
   * - global route
     - 2,071
     - 4,083
   * - detailed route
     - 1,061
     - 1,084
   * - first ECO
     - 3,025
     - 3,739
   * - port clock stage
     - 705
     - 679
   * - second ECO pass
     - 2,191
     -
   * - fill and final
     - 56
     -

Revision A's top, built to GDS and its hand-off views (``make REV=a
handoff``), passes sign-off with the release bars, run at commit 0ab7700
with 8 threads: ``SIGNOFF PASS mazama_pxt: 30 passed``, setup +12.0 ps at
SS and hold +4.8 ps, rc3-top-a's figures (runs/signoff_mazama_pxt_rc4.txt).
Its own checks were not run in rc4.

Revision B's port clock stage took the same two buffers out of region 1
as in rc3 and left the completion queue register
``u_cpl_path.u_queue.g_entry[3].u_data.q[94]`` 56.5 ps before the mean
(120% of the bound). Its second ECO pass, with the files of commit
fa676ca, made the same swaps, the same 8 repeaters and the same group
choice as rc3's last pass (14 gates, 2 buffers each, worst port register
41.3 ps, 88% of the bound), and then, new in fa676ca::

    eco: 9 endpoints outside the early group within 42.0 ps of the margin on paths from it
    eco: 23 registers and clock gates miss setup after the swaps
    eco: skew u_retire.rt_credit\[0\]$_SDFF_PN0_ misses by 35.6 ps: 2 buffers
    eco: skew u_retire.held\[2\]$_SDFF_PN0_ misses by 20.2 ps: 1 buffers
    eco: skew u_retire.rt_credit\[3\]$_SDFF_PN0_ misses by 20.0 ps: 2 buffers
    eco: skew u_retire.held\[3\]$_SDFF_PN0_ misses by 17.1 ps: 1 buffers
    eco: skew u_retire.error_tag_value\[7\]$_SDFFE_PN0P_ misses by 12.4 ps: 1 buffers
    ...
    eco: 11 clock pins get delay buffers, 6 scan inputs hold buffers
    eco: 132 hold endpoints get buffers

The retire unit's registers that the group's later launch leaves short
now get their clock pins delayed (``held[2]`` takes one buffer for 20.2 ps,
limited by its room). After the pass's incremental route (229 hold and
skew buffers, 7,638 nets routed again, no router marker) its own timing
reads -1.4 ps of setup at SS, against -40.9 ps at the same point of rc3's
last pass; its hold line (-140.9 ps) is the paths that sign-off leaves
out. The pass was in its hold round after the route when this record was
written; its result, the final database, GDS, sign-off
and own checks of revision B's top are not yet run, and nor is the
floorplan comparison of the tops.

Not run or not met
------------------

- rc4-top-b: the second ECO pass not finished; no sign-off, own checks,
  hand-off views or floorplan comparison of the top.
- rc4-top-a: own checks (flat timing, scan shift, scan enable, IR,
  targets, clock reports) not run on rc4; its sign-off figures equal
  rc3-top-a's, on which they were run.
- The slices' register skew and revision B's slice utilization stay
  pending, as in rc3.
