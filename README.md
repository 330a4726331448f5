# Mazama-PXT

Mazama-PXT is the requester-ID proxy table of one port station in a
fabric-mode PCIe 6.0 switch. It sits beside the station's header pipeline,
gives each non-posted request that crosses host domains a proxy tag and the
destination domain's proxy Requester ID, and restores the original Requester
ID and Tag on the returning completions. It is built in ASAP7 for 1.06 GHz
(0.943 ns at the slow corner) as four identical hardened slices
(`pxt_slice`, ten 256x64 SRAM banks each) and a top (`mazama_pxt`) with two
256x32 domain tables.

![placed top, slices below the strip](runs/mazama_pxt_placed.png)

The picture is the placed top of the trial run (see runs/trial_netlist.rst).
The design is **not signed off**. Revision A has reached placement at both
levels. Clock trees, routing, GDS and the sign-off run are still to come.

## Targets and results

Figures come from the trial run at commit ec6b97e (top, run trial-top-2) and 85efc21 (slice, run trial-slice-2), unless a row says
otherwise. Timing is at placement with ideal clocks and placement
parasitics, so it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| clock, core | 0.943 ns at SS, 0.63 V, 100 C | -10.6 ps (slice), -107.4 ps (top) worst setup slack at SS | trial, detailed placement |
| mutants, top | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | signoff --only mutants, bench of commit 487cd5b |
| mutants, slice | 26 of 30 and 14 of 20 | 26 of 30 and 20 of 20 | signoff --only mutants, bench of commit 487cd5b |
| hold | at FF | not judged before the clock tree | |
| throughput, requests | at least 95% of cycles | 100% | bench run test=workload |
| throughput, completions | at least 95% of cycles | 100% | bench run test=workload |
| request latency | at most 8 cycles | 3, and 4 after a stall | every bench run |
| completion latency | at most 9 cycles | 7, and 8 after a stall | every bench run |
| SLVT share | at most 35% of cells | 14.8% (slice), 11.3% (top) | trial, detailed placement |
| slice utilization | 50% (revision A) | 51.4% (95.0 x 148.0 um) | trial, detailed placement |
| top outline | about 2:1, long side north | 410.3 x 198.7 um | trial, floorplan |
| channels between slices | at most 12 um | 10.0 um | trial, floorplan |
| static IR drop | 2.5% top, 0.5% slice | not measured | |
| sign-off | SIGNOFF PASS at every level | not run past placement | |

## Status

Closed:
- specification, interface and design review table (doc/)
- RTL of every unit at full size, BANKS set to 10 from the trial netlist
- top-level bench with a reference model, twelve runs passing under
  `signoff`, mutants meeting their bars at both levels
- two Murphi models of the tag lifecycle (`make model`)
- constraints for both levels in modes func and shift
- flow through detailed placement at both levels, with the floorplan rules
  check and both early constraint checks in CI

Open:
- top setup timing at placement: 107 ps short, mostly the release of a
  count crossing the strip into the quota (runs/trial_netlist.rst)
- surviving mutants that the bars allow but that still want tests, among
  them an SEC-DED case that the two-adjacent-bit error injection cannot reach
- the Murphi pipeline run that treats a stall for want of a tag as an error
  fails; the cause is not pinned down (doc/design_review.rst)
- clock trees, routing, GDS, hand-off views, full sign-off, IR drop, flat
  timing, scan shift simulation and the four-state simulation
- revision B (completion timeout)

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and, for `make model` only, Debian's `rumur`.

## Use

The test command is

    bash .ci/run

which runs the bench and mutants at both levels under `signoff`, the slice
flow through placement with the floorplan rules check, and the early
constraint checks of both levels. `make all` builds the slice through
placement, `make top-report` the top, and `make model` checks the Murphi
models. Build results go to `build/`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | bench, reference model, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| scripts/ | floorplan rules check, top pin order |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design descriptions for `signoff` |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures |
