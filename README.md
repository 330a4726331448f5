# Mazama-PXT

Mazama-PXT is the requester-ID proxy table of one port station in a
fabric-mode PCIe 6.0 switch. It sits beside the station's header pipeline,
gives each non-posted request that crosses host domains a proxy tag and the
destination domain's proxy Requester ID, and restores the original Requester
ID and Tag on the returning completions. It is built in ASAP7 for 1.06 GHz
(0.943 ns at the slow corner) as four identical hardened slices
(`pxt_slice`, ten 256x64 SRAM banks each) and a top (`mazama_pxt`) with two
256x32 domain tables.

![routed slice, SRAM banks in three rows](runs/pxt_slice_routed.png)

The picture is the routed slice of run pass-slice-7 (runs/runs.csv), in
the outline frozen with the RTL. The design is **not signed off**. The slice
is routed to GDS and has had its whole sign-off run, which passes 26 checks
and leaves setup and hold open in signoff/pending. The top (run
pass-top-5, on that slice) has its clock tree and a global route with no
overflow, and its detailed route was down to 8 violations when it was
stopped; its GDS and sign-off run are still to come.

## Targets and results

Slice figures come from run pass-slice-7 (flow of commit 5896201) and its
sign-off run (runs/signoff_pxt_slice.txt, runs/signoff.csv); top figures
from run pass-top-5 (flow of commit dc3b5ca, runs/freeze_pass.rst), read
with placement or global-route parasitics, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock, core, slice | 0.943 ns at SS, 0.63 V, 100 C | -57.0 ps worst setup slack, 86 endpoints | sign-off slack, pass-slice-7 |
| hold, slice | at SS, TT and FF | -7.2 ps at FF (9 endpoints), -3.6 ps at TT | sign-off slack, pass-slice-7 |
| clock, core, top | as above | -161.2 ps after the tree, -272.9 ps at global route; the top's setup is not repaired yet | pass-top-5 |
| hold, top | at SS and FF | -215.8 ps at FF after the tree and 5,434 hold buffers, -211.7 ps at global route | pass-top-5 |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | signoff --only mutants, 5130d22 |
| mutants, slice | 26 of 30 and 14 of 20 | passed (2 of 2 items) | sign-off run of the slice |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | CI on a clean clone of d1afcbe |
| throughput, requests | at least 95% of cycles | 100% | bench run test=workload |
| throughput, completions | at least 95% of cycles | 100% | bench run test=workload |
| request latency | at most 8 cycles | 3, and 4 after a stall | every bench run |
| completion latency | at most 9 cycles | 7, and 8 after a stall | every bench run |
| SLVT share | at most 35% of cells | 13.4% (slice); top not measured on this pass | targets-slice, pass-slice-7 |
| slice utilization | 50% (revision A) | 51.9% routed (46.4% placed), 95.04 x 156.06 um | targets-slice, pass-slice-7 |
| top outline | about 2:1, long side north | 410.3 x 206.8 um | pass-top-5 |
| channels between slices | at most 12 um | 10.03 to 10.08 um | pass-top-5 |
| static IR drop, slice | 0.5% | within 0.5% (sign-off); 1.04% VDD and 1.32% VSS by our own script at 0.2 activity | sign-off ir; ir-slice, pass-slice-7 |
| static IR drop, top | 2.5% | not measured on a routed top | |
| scan chains | shift through every chain | slice: 3,224 flops pass | scan-sim-slice, pass-slice-7 |
| routing, DRC, LVS, slice | clean | clean | sign-off, pass-slice-7 |
| slew, clock slew, slice | 320 ps, 60 ps at TT | within both | sign-off, pass-slice-7 |
| four-state simulation | no unknown control output after reset | pass | make xprop |
| sign-off | SIGNOFF PASS at every level | slice open on slack, top not run | runs/signoff_pxt_slice.txt |

## Status

Closed:
- specification, interface and design review table (doc/)
- RTL of every unit at full size, BANKS set to 10 from the trial netlist,
  and RTL freeze at commit 5130d22 with both outlines derived in the
  specification (slice 95.04 x 156.06 um, top 410.29 x 206.82 um)
- top-level bench with a reference model, twelve runs passing under
  `signoff`, mutants meeting their bars and coverage at 100% at both levels;
  coverage runs in CI from the freeze on
- two Murphi models of the tag lifecycle, all four runs passing (`make model`)
- constraints for both levels in modes func and shift
- slice flow to GDS: clock tree with buffered SRAM clocks and rehung far
  sinks, global and detailed route, Vt-swap ECO, fill, GDS, netlist, SPEF
  and views; its sign-off run passes every check but slack
- top clock tree: the slices on a balanced trunk of their own, the top's
  tree delayed to trail them by their latency, the reset synchronizer's
  output clocked early; pin access to the slices and a global route with no
  overflow (runs/freeze_pass.rst)
- own checks: scan shift simulation, four-state simulation, flat timing,
  IR drop and target scripts, each seen to fail on a bad input
- `make signoff`, which builds both levels and runs the sign-off command and
  the own checks

Open:
- the top's detailed route (8 violations left when stopped), GDS, views and
  sign-off run, and flat timing,
  ir-top, targets-top and scan-sim-top on the routed top
- the top's setup: repair after the tree did not end within 30 minutes, so
  the top repairs only slew, capacitance and hold, and misses setup by
  161.2 ps after the tree (clock gate enables, scan_in[3] and scan_out[3]
  to slice 3)
- the top's hold: -215.8 ps at FF after 5,434 hold buffers, and the clk_axi
  branch is not balanced against the clk registers
- slice setup -57.0 ps in the SEC-DED stage, where the SRAMs are clocked no
  more than 19 ps ahead of the registers against the planned 50 ps, and
  hold -7.2 ps at FF in the free-row search (signoff/pending)
- our own IR script reads 1.04% on the slice's VDD, against 0.5%, where
  sign-off passes
- our own shift-mode timing (flat and per level) leaves the registers behind
  clock gates untimed, since a gate whose SE is held at 1 passes no rising
  edge in OpenSTA; sign-off times them
- the free-row search gives fewer than one ID a cycle when every free row
  lies in one bank, so req_in_ready can fall for want of a tag then
  (doc/design_review.rst)
- revision B (completion timeout)

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, OpenSTA (`sta`) and, for `make model`
only, Debian's `rumur`.

## Use

The test command is

    bash .ci/run

which runs the bench, coverage and mutants at both levels under `signoff`, the slice
flow through placement with the floorplan rules check, and the early
constraint checks of both levels. `make all` builds the slice through
placement, `make slice-final-report slice-gds` to GDS, `make handoff` the
views of both levels, `make signoff` everything with the sign-off command
and the own checks, and `make model` checks the Murphi models. Build results
go to `build/`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | bench, reference model, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| scripts/ | floorplan rules, top pin order, scan shift, four-state, flat timing, IR drop and target checks |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design descriptions for `signoff` |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures |
