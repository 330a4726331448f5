# Mazama-PXT

Mazama-PXT is the requester-ID proxy table of one port station in a
fabric-mode PCIe 6.0 switch. It sits beside the station's header pipeline,
gives each non-posted request that crosses host domains a proxy tag and the
destination domain's proxy Requester ID, and restores the original Requester
ID and Tag on the returning completions. It is built in ASAP7 for 1.06 GHz
(0.943 ns at the slow corner) as four identical hardened slices
(`pxt_slice`, ten 256x64 SRAM banks each) and a top (`mazama_pxt`) with two
256x32 domain tables.

![routed top, four slices along the south edge and the strip above](runs/mazama_pxt_routed.png)

![routed slice, SRAM banks in three rows](runs/pxt_slice_routed.png)

The pictures are the routed top of run pass-top-18 and the routed slice of
run pass-slice-19 under it (runs/runs.csv), in the outlines frozen with the
RTL. **Revision A is signed off at both levels.** The slice's whole
sign-off run on pass-slice-19's layout ends in SIGNOFF PASS with 28 checks
passed (setup +5.1 ps and hold +5.5 ps at the worst corner), and the top's
whole run on pass-top-18 in SIGNOFF PASS with 29 checks passed (setup
+7.8 ps and hold +5.9 ps), its levels check reading that slice run; both
were run from a checkout of commit 4ef4747 and are recorded in
runs/signoff.csv, runs/signoff_pxt_slice.txt and runs/signoff_mazama_pxt.txt.
**Revision B is not signed off**: its slice (run pass-slice-b4) passed 28
sign-off checks and failed IR; with its SRAM clock drivers moved (run
pass-slice-b5) IR passes, and two leaf inputs of its register tree are
over their slew limit and one register misses hold by 0.64 ps at FF; run
pass-slice-b6, with a deeper register tree, was not finished at this
commit, and revision B's top has not been built on a signed-off slice.
Each miss stands in signoff/pending with its figure (runs/closure_a3.rst).

## Targets and results

Slice figures come from run pass-slice-19 (flow of commit 05faf94; the
tree stage and routes of commit eee47dd) and its whole sign-off run on the
RTL and bench of commit 4ef4747. Top figures come from run pass-top-18 (RTL
of commit 0a0dc88 on pass-slice-19's views, pass-top-16's detailed route
through the ECO of commit c9301d9), its whole sign-off run and the own
checks run on it from the same checkout (runs/signoff.csv,
runs/signoff_pxt_slice.txt, runs/signoff_mazama_pxt.txt,
runs/closure_a2.rst, runs/closure_a3.rst). A clean clone of commit 84dc6a4 with the bench of commit c39925a applied ran `.ci/run`: 10 passed, 0 failed (1,934 s of steps, beside layout and sign-off runs); the commits after it change the flow (revision B's clock tree settings, where the tree stage stands SRAM clock drivers, the ECO's slew step on clock nets and its second hold pass), records, the README, pending and the documents.

| target | limit | measured | run |
|---|---|---|---|
| clock, core, slice | 0.943 ns at SS, 0.63 V, 100 C | +5.1 ps worst setup slack at SS, every mode and corner met | sign-off slack, pass-slice-19 |
| hold, slice | at SS, TT and FF, both modes | +5.5 ps worst | sign-off slack, pass-slice-19 |
| clock, core, top | as above | +7.8 ps worst setup slack at SS, every mode and corner met | sign-off slack, pass-top-18 |
| hold, top | at SS, TT and FF, both modes | +5.9 ps worst (FF) | sign-off slack, pass-top-18 |
| flat timing across the levels | as above | setup at SS +5.2 ps inside the slices, +25.7 ps between top and slices, +7.8 ps top only; hold at FF +8.7, +27.2 and +5.9 ps; shift mode met at SS and FF | flat-timing, pass-top-18 |
| clock skew, slice registers | at most 50 ps at SS | 119.4 ps (eight clock pins delayed on purpose by the ECO) | clock-report-slice, pass-slice-19 |
| clock skew, top registers | at most 80 ps at SS | 336.8 ps (344.4 to 681.2 ps, mean 616.4 ps; the core reset synchronizer's output register is set 250 ps early by design) | clock-report-top, pass-top-18 |
| clock pin slew | 60 ps at TT | slice and top pass (pass-top-18; pass-top-16 had 21 pins at 74.7 ps) | sign-off clocks |
| port skew | registers on port paths within 47.2 ps of their mean | slice and top pass | sign-off clocks |
| hold buffers (design review fault 12) | counted | slice 980 from the flow and 43 endpoints in the ECO; top 8,265 from the flow, then 139 and 90 buffers in the ECO's two hold passes (pass-top-18) | final reports |
| mutants, revision A | 26 of 30 and 14 of 20 | slice 26 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | sign-off runs |
| mutants, revision B (top) | as above | 26 of 30 and 19 of 20 (before the bench's SRC_HOME step, which catches one more in revision A) | signoff --only mutants -D rev=b |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, revision A and revision B | sign-off runs |
| throughput, requests | at least 95% of cycles | 100% (revision A and B) | bench run test=workload |
| throughput, completions | at least 95% of cycles | 100% (revision A and B); 95.01% while a failed domain drains (revision B) | bench runs test=workload, test=timeout_drain |
| request latency | at most 8 cycles | 3, and 4 after a stall | every bench run |
| completion latency | at most 9 cycles | 7, and 8 after a stall | every bench run |
| SLVT share | at most 35% of cells | slice 12.9%, top 11.6% (pass-top-18) | final reports |
| slice utilization | 50% (revision A) | 52.1% routed, 95.04 x 156.06 um | final report, pass-slice-19 |
| top utilization | 40% to 60% of the strip | 36.1% of the strip (fails) | targets-top, pass-top-18 |
| die area | slice 14,832 um2, top 84,857 um2 at most | 14,832 and 84,857 um2 | sign-off goals |
| top outline | about 2:1, long side north | 410.3 x 206.8 um | targets-top |
| channels between slices | at most 12 um | 9.98 to 10.08 um | targets-top |
| static IR drop, slice | 0.5% | 0.45% VDD, 0.41% VSS at the workload's activity (1.01% and 1.21% at 0.2); sign-off passes; revision B 0.595% VDD in sign-off on pass-slice-b4 (fails), 0.43% VDD and 0.37% VSS on pass-slice-b5 (signoff --only) | ir-slice, pass-slice-19; sign-off, pass-slice-b4 and -b5 |
| static IR drop, top | 2.5% | sign-off passes; own analysis 1.79% VDD, 1.31% VSS with the bump model | sign-off ir; ir-top, pass-top-18 |
| static IR drop, both levels | 3% per rail | 2.24% VDD, 1.72% VSS (pass-slice-19 and pass-top-18) | ir-slice and ir-top added |
| scan enable held by the mode | every SE pin constant | slice 3,415 pins, top 20,531 (slices included, pass-top-18) in both modes | scan-enable-slice, scan-enable-top |
| scan chains | shift through every chain | slice: 3,224 flops pass (pass-slice-19); top: 8 chains, 19,519 flops (slices included) pass (pass-top-18) | scan-sim-slice, scan-sim-top |
| routing, DRC, LVS | clean | clean at both levels | sign-off runs |
| four-state simulation | no unknown control output after reset | pass | make xprop |
| revision B floorplan | outlines, pins, macros and grid as revision A | slice: FLOORPLAN MATCH (pass-slice-b4 against pass-slice-19); top not built | floorplan comparison |
| sign-off | SIGNOFF PASS at every level | revision A: slice PASS (28 checks, pass-slice-19's layout), top PASS (29 checks, pass-top-18); revision B: slice FAIL on IR alone (28 pass, pass-slice-b4), pass-slice-b5 fails slew and hold at FF (-0.64 ps) in a run of four checks; top not built on a signed-off slice | runs/signoff_pxt_slice.txt, runs/signoff_mazama_pxt.txt, runs/signoff_pxt_slice_b.txt |

## Status

Closed:
- specification, interface and design review table (doc/), with revision
  B's section settled by a review (rows 22 to 41) and two faults that the
  revision B lifecycle model found (rows 42 and 43); rows 44 to 48 from the
  layout runs
- RTL of every unit at full size, BANKS set to 10 from the trial netlist,
  and RTL freeze at commit 5130d22 (changed since only by review rows 45,
  47 and 48, each with bench, coverage, mutants and a proof of equal
  outputs) with both outlines derived in the specification (slice 95.04 x
  156.06 um, top 410.29 x 206.82 um)
- top-level bench with a reference model, runs passing under `signoff`,
  mutants meeting their bars and coverage at 100% at both levels; coverage
  runs in CI from the freeze on
- two Murphi models of the tag lifecycle, all four runs passing (`make model`)
- constraints for both levels in modes func and shift; the scan data ports
  are out of the top's func-mode timing, proved by the scan enable check
- revision A at both levels: the slice SIGNOFF PASS on pass-slice-19's
  layout, the top SIGNOFF PASS on pass-top-18 (levels against that slice
  run), both run on the RTL and bench of commit 4ef4747; the own checks on
  pass-top-18 (flat timing, scan shift, scan enable, IR at both levels)
  pass, apart from the clock skew and strip utilization targets below
- the top's setup: the quota's headroom registers and the register read
  were taken off the critical paths in the RTL (review rows 47 and 48)
- the ECO: Vt swaps, sizing, useful skew, hold in every mode and corner, a
  second hold pass on its own route, slew repair with driver sizing and a
  clock pin bound per level, and a restart that leaves alone a pin that the
  router finds without an access point
- clock trees built from the floorplan: gates clustered like registers,
  gates of more than 16 registers split in the slice, fed pins measured and
  corrected, and at the top regional trees from the slices' trunk with
  every ungated gate fed from the tap that puts its registers on the mean;
  in the slice a clock pin over its slew limit after global route sends the
  stage through a second, clock-first route
- the top's power grid sized for its current (M8 and M9 as dense as the
  kit's deck allows), and the top's hand-off abstract closed below its pin
  bands
- own checks, each seen to fail on a bad input: scan shift simulation,
  four-state simulation, flat timing, IR drop, targets, scan enable, clock
  report, floorplan comparison
- revision B (completion timeout) as a patch in eco/ (`make rev-b-rtl`,
  `signoff ... -D rev=b`): bench with five timeout runs (test=timeout_drain
  kept out of the sign-off set), coverage and mutants pass at the top; `make
  model REV=b` passes; its slice's layout (pass-slice-b4) passes every
  sign-off check but IR, and its floorplan matches revision A's; with its
  SRAM clock drivers standing where their wires turn (pass-slice-b5) its
  IR passes (0.43% on VDD)
- `make signoff`, which builds both levels and runs the sign-off command and
  the own checks

Open (signoff/pending):
- the own clock report's skew targets: slice 119.4 ps against 50 ps (with
  the ECO's delayed clock pins), top 336.8 ps against 80 ps (pass-top-18,
  one register set 250 ps early by design)
- the top's strip utilization (36.1% against 40% to 60%), the strip's
  height being set by the domain tables
- the top's hold buffers (8,265 from the flow in pass-top-18)
- revision B: pass-slice-b5 passes IR but leaves two leaf inputs of its
  register tree at 341 and 347 ps against 320 ps, on a level-1 net that
  spans both channels and that the ECO rerouted partly on M3, and one
  pending-entry register at -0.64 ps of hold at FF; run pass-slice-b6
  (leaves of at most 8 sinks, a second tree level) was not finished at
  this commit. Revision B's top was not built on a signed-off slice, so its
  sign-off at both levels, the top's floorplan comparison, the hand-off
  views of revision B and release 1.0 are open
- our own shift-mode timing (flat and per level) leaves the registers behind
  clock gates untimed, since a gate whose SE is held at 1 passes no rising
  edge in OpenSTA; sign-off times them
- the free-row search gives fewer than one ID a cycle when every free row
  lies in one bank, so req_in_ready can fall for want of a tag then
  (doc/design_review.rst)
- mutant survivors: a write register's reset clear (not seen at any port,
  and the bench may not reach inside the design), a pending entry's ID bit,
  the completion path's bank check and a slice clear gate's reset term; a
  word that goes bad after the scanner has read it cannot be made at the
  bench's ports, so that race (design review, row 43) rests on the Murphi
  model alone
- the global router does not keep clock nets on M4 to M6 as the tree's
  layer setting asks (the signed-off slice has clock wire on M2 and M3)
- the top's sign-off needs a checkout whose build folder holds the layout:
  a slice run given the build folder by an absolute path lists no GDS among
  its inputs, and the top's levels check then finds no run that judged the
  slice's GDS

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
and the own checks, and `make model` checks the Murphi models (`make model
REV=b` those of revision B). Revision B's RTL is made by `make rev-b-rtl`
and judged with `signoff run signoff/NAME.toml -D rev=b`. The same targets
with `REV=b` (`make REV=b slice-final`) build revision B's layout in
revision A's floorplan under `build/rev_b_layout/`. `make signoff-b` signs
it off there, holding its outline and pins to revision A's final databases
and comparing the floorplans (`make floorplan-compare-rev-b`), and `make
signoff` runs `signoff-a` and `signoff-b`. Build results go to `build/`.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (revision A, frozen) |
| eco/ | revision B as a patch to rtl/ |
| tb/, model/ | bench, reference model, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| scripts/ | floorplan rules, top pin order, scan shift, four-state, flat timing, IR drop, target, scan enable, clock and floorplan comparison checks |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design descriptions for `signoff` |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures |
