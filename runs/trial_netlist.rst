Trial netlist and first placement
=================================

These runs took both levels of revision A from ORFS synthesis through our own
stages to detailed placement, with the real clock of 0.943 ns at the slow
corner. Timing below is at placement, with placement parasitics and ideal
clocks, both corners loaded, in functional mode. Hold at that point only says
that no path is grossly short, because the clock tree is not built yet. The
run table is runs.csv.

Bank count
----------

With eight banks the slice synthesized to 18,844 cells and placed to 19,382
cells besides 1,720 taps, well short of the planned 26,500. A trial synthesis
with ten banks gave 22,891 cells, so each bank costs about 2,000 cells, and ten
banks bring the slice nearest the plan. ``BANKS`` is 10 (commit 529f4d7), which
makes 2,560 entries a slice and 42 SRAMs in all. Banks 8 and 9 stand in a
third row in the two western columns, so the slice stays 95 um wide and the
top about 2:1.

From the synthesis report (eight, then ten banks)::

    18814 8.15E+03 cells
    22891 1.01E+04 cells

Slice
-----

Run trial-slice-2 (commit 85efc21), from ``build/pxt_slice/reports/placed.txt``::

    slow       -10.6 ps     -33.0 ps       4.1 ps
    fast       285.1 ps       0.0 ps      -3.2 ps
    core 14062.1 um2, SRAMs 7022.4 um2, standard cells with taps 3616.6 um2
    utilization 51.4%
    total 23106: flops 3224, clock gates 187, buffers and inverters 3286, other logic 16409
    LVT 5950, RVT 13738, SLVT 3418 (SLVT 14.8% of cells)

The outline is 95.04 by 147.96 um, derived by the floorplan stage for 50%
utilization, and both SRAM pin channels are 14.08 um. The worst path is the
lookup stage, from an SRAM's read data through the bank multiplexer and the
SEC-DED decode to ``lk_resp_status``: 240 ps of derated SRAM clock-to-output,
about 180 ps of multiplexer and buffering, then the syndrome tree. That stage
is within 11 ps of the period, inside the 47 ps allowed at this point. The
floorplan rules check passes (one chain of 3,224 flops).

The first run of the rules check on ten banks failed on the scan chain::

    FAIL scan: scan_in chain stops after 1187 flops without reaching scan_out
    FAIL scan: 2043 of 3230 scan flops are on no chain

Repair had buffered a flop output that feeds both logic and the next SI, and
the check stopped at the buffer. The check now walks through buffers and
inverters, and it still fails on a database with one SI disconnected.

Top
---

Run trial-top-1 (commit 766e23c, without timing repair) missed setup by
128 ps on 1,406 endpoints. Reading the paths gave two groups of strip
crossings: about 900 endpoints on the quota's headroom registers fed from
the register block's limit adjustment at the west end, and about 450 on the
ID pool's registers fed from the completion path's tag decode at the east
end. Flat synthesis had also merged the four slice reset pipelines into one
pair. The fixes in commit ec6b97e register the adjustment at the quota,
give the pool a one-hot (slice, bank) register of the coming lookup, and keep
the four reset pairs. The flow also runs ``repair_timing`` after
``repair_design`` now.

Run trial-top-2 (commit ec6b97e), from ``build/mazama_pxt/reports/placed.txt``::

    slow      -107.4 ps  -14610.2 ps      11.9 ps
    fast       192.4 ps       0.0 ps      -8.5 ps
    slow setup: 494 failing endpoints
    die 410.292 x 198.720 um, strip 50.760 um high
    strip utilization 25.6%
    total 33960: flops 6474, clock gates 246, buffers and inverters 7291, other logic 19949
    LVT 10562, RVT 19565, SLVT 3833 (SLVT 11.3% of cells)

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - TNS
     - failing endpoints
   * - trial-top-1
     - -128.0 ps
     - -79.26 ns
     - 1,406
   * - trial-top-2
     - -107.4 ps
     - -14.61 ns
     - 494

The adjustment and pool groups are gone. Of the 494 failing paths, 464 now
run from the completion path's stage registers at the east end to the
quota's headroom registers in the middle: the release of a count at
completion edge 6. The next fix is to register the release at the quota and
let the eligibility and the charge decision allow for a registered release,
so that ``src_eligible`` keeps its timing at the ports. The rest are a few
deferral-buffer paths and ``cpl_out_ready`` into ``cpl_in_ready``. The top
misses the 47 ps allowed at this point, and this stays open.

The strip is 50.76 um high, set by the 42 um domain-table SRAMs, so its
utilization is 25.6% rather than 50%. The top has about 34,000 cells of its
own against the plan's 14,500, mostly flops of the two output queues, the
pipelines and the register block.

A first look at static drop in the report stage gave 1.91% on VDD and 1.37%
on VSS. It counts only the top's cells and the domain tables, with the tool's
default feed points, so it is no sign-off figure.

What was not run
----------------

Clock trees, routing, GDS, shift-mode timing, flat timing across the levels,
the scan shift and four-state simulations, IR drop with the bump model, and
the whole ``signoff`` run. The slice views that the top reads come from the
placed slice with ideal clocks.
