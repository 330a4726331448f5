# Mazama-PXT

Mazama-PXT is the requester-ID proxy table of one port station in a
fabric-mode PCIe 6.0 switch. It sits beside the station's header pipeline,
gives each non-posted request that crosses host domains a proxy tag and the
destination domain's proxy Requester ID, and restores the original Requester
ID and Tag on the returning completions. It is built in ASAP7 for 1.06 GHz
(0.943 ns at the slow corner) as four identical hardened slices
(`pxt_slice`, ten 256x64 SRAM banks each) and a top (`mazama_pxt`) with two
256x32 domain tables. Revision A is the frozen RTL; revision B adds the
completion timeout as a patch (eco/).

![routed top, four slices along the south edge and the strip above](runs/mazama_pxt_routed.png)

The picture is the routed top of run pass-top-18 (runs/runs.csv), in the
outline frozen with the RTL; runs/pxt_slice_routed.png shows the slice.

**Revision A is signed off at both levels**: the slice of run pass-slice-19
(SIGNOFF PASS, 28 checks) and the top of run pass-top-18 (SIGNOFF PASS, 29
checks, its levels check reading that slice run), both judged from a
checkout of commit 4ef4747 (runs/signoff.csv). The release build rc1, `make
signoff` in a clean clone of commit 75fc7cb, repeats the slice exactly
(rc1-slice-a, SIGNOFF PASS with the release bars, 29 checks), and its top
(rc1-top-a) passes sign-off with the release bars too (SIGNOFF PASS, 30
checks, setup +5.2 ps, hold +4.8 ps at FF, levels against rc1-slice-a's
release run; runs/signoff_mazama_pxt_rc1.txt). The own checks on rc1-top-a
pass apart from the clock skew and strip utilization targets, which stay
pending.
**Revision B's slice is signed off** (rc1-slice-b, SIGNOFF PASS with the
release bars, 30 checks, its outline and pins frozen to revision A's and its
floorplan matching revision A's); **revision B's top is not**. Its first
build (rc1-top-b) reached GDS with setup +5.2 ps and hold +4.8 ps at FF,
and sign-off's layout and timing checks on it passed but for two: routing
(8 end-of-line markers against the slice abstract at `free_id[9]`) and
clocks (port skew 82.4 ps against 47.2 ps at SS, after the global route's
repair had moved clock buffers to SLVT). The second build on the fixed
flow (rc1-top-b2, commits 4f6de28 and 435093d) met setup after global
route (+5.2 ps, hold +10.0 ps at FF) and left no marker after detailed
route, but its port registers still spread too far (56 of 1,908 more than
47.2 ps from their mean, `req_in_ready` 105.8 ps late behind a chain of
tree-stage delay buffers), and it had not reached sign-off at this commit.
Release 1.0 is therefore not recorded. Each miss stands in signoff/pending
or in the list below with its figure (runs/release_build_rc1.rst).

## Targets and results

Revision A's figures come from the signed-off runs pass-slice-19 and
pass-top-18 (RTL of commit 0a0dc88, the ECO of commit c9301d9, sign-off
and own checks from a checkout of commit 4ef4747) and from the release
build rc1 (commit 75fc7cb, the top's ECO of commit e1662de, own checks
with the scripts as they stand at this commit); revision B's from rc1,
rc1-top-b2 and earlier runs where named. Sign-off's records are runs/signoff.csv,
runs/signoff_pxt_slice.txt, runs/signoff_pxt_slice_b.txt,
runs/signoff_mazama_pxt.txt and runs/signoff_mazama_pxt_rc1.txt. CI ran
`.ci/run` on a clean checkout of commit 45929e0 and passed in 1,930 s,
and a clean clone of commit 2771cc5 ran it on this machine with 10 passed
and 0 failed (beside no layout run); the commits after 2771cc5 change
records and documents only.

| target | limit | revision A | revision B | run |
|---|---|---|---|---|
| clock, slice | 0.943 ns at SS, 0.63 V, 100 C | +5.1 ps worst setup, every mode and corner | +5.4 ps | sign-off slack, rc1-slice-a, rc1-slice-b |
| hold, slice | at SS, TT and FF, both modes | +5.5 ps | +1.1 ps | sign-off slack, rc1-slice-a, rc1-slice-b |
| clock, top | as above | +7.8 ps worst setup, every mode and corner (rc1-top-a +5.2 ps) | rc1-top-b +5.2 ps; sign-off slack passes | sign-off slack, pass-top-18, rc1-top-a, rc1-top-b |
| hold, top | at SS, TT and FF, both modes | +5.9 ps (FF); rc1-top-a +4.8 ps | rc1-top-b +4.8 ps (FF) | sign-off slack, pass-top-18, rc1-top-a; final report, rc1-top-b |
| flat timing across the levels | as above | rc1-top-a: setup at SS +5.2 ps inside the slices, +2.9 ps between top and slices, +5.2 ps top only; hold at FF +8.7, +26.0 and +4.8 ps; shift mode met | not run | flat-timing, rc1-top-a |
| clock skew, slice registers | at most 50 ps at SS | 119.4 ps (eight clock pins delayed on purpose by the ECO); sign-off's own skew figure 111.0 ps | 92.7 ps (300.6 to 393.4 ps); sign-off's skew figure 86.0 ps | clock-report-slice, pass-slice-19, rc1-slice-b; sign-off, rc1 |
| clock skew, top registers | at most 80 ps at SS | 335.6 ps (420.0 to 755.6 ps, mean 685.0 ps; the core reset synchronizer's output register is set 250 ps early by design) | final report of rc1-top-b: 419.0 ps | clock-report-top, rc1-top-a |
| clock pin slew | 60 ps at TT | slice 44.0 ps, top passes | slice 39.8 ps | sign-off clocks, rc1-slice-a, rc1-slice-b, pass-top-18 |
| port skew | registers on port paths within 47.2 ps of their mean | slice 42.2 ps, top passes | slice 33.2 ps; top 82.4 ps at SS in rc1-top-b (fails); rc1-top-b2 after detailed route: 56 registers over, the latest 105.8 ps after the mean (own reading) | sign-off clocks; runs/release_build_rc1.rst |
| hold buffers (design review fault 12) | counted | slice 980 from the flow and 43 endpoints in the ECO; top 8,265 from the flow, then 139 and 90 buffers in the ECO's two hold passes (pass-top-18) | slice 101 hold and skew buffers in the ECO | final reports, ECO logs |
| mutants | 26 of 30 and 14 of 20 | slice 26 of 30 and 20 of 20 (rc1-slice-a); top 27 of 30 and 19 of 20 (pass-top-18) | slice 27 of 30 and 19 of 20 (rc1-slice-b); top 26 of 30 and 19 of 20 (signoff --only mutants, before the bench's SRC_HOME step) | sign-off runs |
| coverage | 90% of lines and branches | 100% at both levels | 100% at both levels | sign-off runs |
| throughput, requests | at least 95% of cycles | 100% | 100% | bench run test=workload |
| throughput, completions | at least 95% of cycles | 100% | 100%; 95.01% while a failed domain drains | bench runs test=workload, test=timeout_drain |
| request latency | at most 8 cycles | 3, and 4 after a stall | as A | every bench run |
| completion latency | at most 9 cycles | 7, and 8 after a stall | as A | every bench run |
| SLVT share | at most 35% of cells | slice 12.9%, top 11.6% (pass-top-18) | slice 12.1% (pass-slice-b4) | final reports |
| slice utilization | 50% (A), about 54% (B) | 52.1% routed, 95.04 x 156.06 um | 55.5% routed (28,466 cells, 4,266.9 um2, +6.6% over A) in the same outline; the own check's band (46% to 54%) is revision A's and fails it | final report, pass-slice-19; targets-slice, rc1-slice-b |
| top utilization | 40% to 60% of the strip | 35.9% of the strip in rc1-top-a (fails) | not run | targets-top, rc1-top-a |
| die area | slice 14,832 um2, top 84,857 um2 at most | 14,832 and 84,857 um2 | same outlines, held by sign-off's frozen check | sign-off goals and frozen |
| top outline | about 2:1, long side north | 410.3 x 206.8 um | as A | targets-top |
| channels between slices | at most 12 um | 9.98 to 10.08 um | as A | targets-top |
| static IR drop, slice | 0.5% | sign-off 0.448%; own analysis 0.45% VDD, 0.41% VSS at the workload's activity (1.01% and 1.21% at 0.2) | sign-off 0.497%; own analysis 0.337% VDD, 0.495% VSS | sign-off ir, rc1; ir-slice, pass-slice-19, rc1-slice-b |
| static IR drop, top | 2.5% | sign-off passes; own analysis 2.00% VDD, 1.31% VSS with the bump model (rc1-top-a) | sign-off passes (rc1-top-b) | sign-off ir; ir-top, rc1-top-a |
| static IR drop, both levels | 3% per rail | 2.45% VDD, 1.72% VSS (rc1-slice-a and rc1-top-a) | not run | ir-slice and ir-top added |
| scan enable held by the mode | every SE pin constant | slice 3,415 pins, top 20,531 (slices included, rc1-top-a) in both modes | slice 3,596 pins (rc1-slice-b); top not run | scan-enable-slice, scan-enable-top |
| scan chains | shift through every chain | slice 3,224 flops; top 8 chains, 19,519 flops (slices included, rc1-top-a) | slice 3,388 flops (rc1-slice-b); top not run | scan-sim-slice, scan-sim-top |
| routing, DRC, LVS | clean | clean at both levels | slice clean; top rc1-top-b: 8 router markers at the slice pins, DRC and LVS not run; rc1-top-b2 on the corrected abstract: no marker after detailed route | sign-off runs, detailed route |
| four-state simulation | no unknown control output after reset | pass | pass | make xprop |
| floorplan of revision B | outlines, pins, macros and grid as revision A | (reference) | slice: FLOORPLAN MATCH, and sign-off's frozen check passes (rc1-slice-b against rc1-slice-a); top: sign-off's frozen check passes (rc1-top-b against rc1-top-a), own comparison not run | floorplan comparison, sign-off frozen |
| sign-off | SIGNOFF PASS at every level | slice PASS (rc1-slice-a with the release bars; pass-slice-19), top PASS (pass-top-18); rc1-top-a PASS with the release bars (30 checks, +5.2 ps, +4.8 ps) | slice PASS (rc1-slice-b, release bars); top not signed off (rc1-top-b: routing and clocks fail in a run of the layout checks) | runs/signoff_*.txt, runs/release_build_rc1.rst |

`make -j4 signoff NUM_CORES=8` builds both revisions side by side at 8
threads a layout run. Each level is signed off once, with the release bars;
the slice's run (4 threads) goes beside the top's layout, and the top's
(8 threads) follows it. `RELEASE=0 SIGNOFF_FLAGS=--record` gives plain
runs that renew runs/signoff.csv instead. In run rc1 on this machine's 15
cores each slice took 83 minutes from synthesis to its final database,
revision A's top 2 hours 45 minutes more (its stopped ECO left out, the
ECO that ran again 50 minutes) and revision B's top about 3 hours 50
minutes (a global route of 103 minutes and an ECO of 110 minutes in two
sessions); the slices' sign-off runs took 29 and 39 minutes at 4 threads
and the top's 45 minutes at 8. From these stage times the whole of it
should end in about 6 hours, bound by revision B's top. It has not yet
run to its end in one go (runs/release_build_rc1.rst).

## Status

Closed:
- specification, interface and design review table (doc/), with revision
  B's section settled by a review (rows 22 to 41) and two faults that the
  revision B lifecycle model found (rows 42 and 43); rows 44 to 48 from the
  layout runs; the planned and measured size of each level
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
  pass, apart from the clock skew and strip utilization targets below; the
  slice rebuilt from a clean clone (rc1-slice-a) is the same layout and
  passes sign-off with the release bars, and so does the top rebuilt on it
  (rc1-top-a, 30 checks), whose own checks pass with the same two
  exceptions
- revision B's slice: rc1-slice-b passes sign-off with the release bars
  (30 checks, IR 0.497% against 0.5%), its floorplan matches revision A's,
  and its own checks pass (scan shift 3,388 flops, scan enable 3,596 pins,
  IR 0.337% and 0.495% at the workload's activity) apart from the clock
  skew and utilization targets
- the ECO: Vt swaps, sizing, useful skew, hold in every mode and corner, a
  second hold pass on its own route, slew repair with driver sizing and a
  clock pin bound per level, and a restart in a new session that leaves
  alone a pin that the router finds without an access point and routes its
  cell's nets again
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
  kept out of the sign-off set), coverage and mutants pass at both levels;
  `make model REV=b` passes
- `make signoff`, which builds both revisions at both levels, the hand-off
  views (with the shift-mode SDC), a release run of sign-off at each level
  (the slice's beside the top's layout) and the own checks; its sign-off
  step ran once on its own (`make signoff-slice-run` on rc1-slice-a, SIGNOFF
  PASS with the release bars in 35 minutes at 4 threads)

Open (signoff/pending and below):
- revision B's top: rc1-top-b reached GDS (58,123 cells, setup +5.2 ps,
  hold +4.8 ps at FF), and in a sign-off run of its layout and timing
  checks routing failed on 8 end-of-line markers against the slice
  abstract at `free_id[9]` and clocks on port skew (82.4 ps against 47.2
  ps at SS). The abstract and the global route's repair are fixed (commits
  4f6de28 and 435093d); rc1-top-b2, built on them, has no marker after
  detailed route and meets setup at global route, but its port registers
  still spread over the bound (56 of 1,908, `req_in_ready` 105.8 ps late
  behind region 1's seven tree-stage delay buffers), and no flow step yet
  takes delay out of a late branch after routing. Its whole sign-off, own
  checks, floorplan comparison and hand-off views are open, and its global
  route still needs 5% of M4 and M6 kept back beside the completion
  table's SRAM
- revision B's slice utilization: 55.5% routed, over the own check's band
  of 46% to 54%, which is revision A's; the requirements give about 54%
- the release build from a clean clone: `make signoff` has not yet run to
  its end in one go (rc1's release runs were started by hand)
- release 1.0, which waits for revision B's top
- the ECO reads the SDC before the parasitics, so its figures for port
  paths rest on a reference register chosen on unannotated clock arrivals
  (off by up to 68 ps in rc1-top-b), and it never buffers a port; its
  second hold pass reroutes nets after its slew step with no second check
  of clock pins (largest clock pin slew 118.3 ps at SS in rc1-top-a and
  112.5 ps in rc1-top-b, both on clock gates; sign-off's clocks check, at
  TT, passes on rc1-top-a)
- the own clock report's skew targets: slice 119.4 ps against 50 ps (with
  the ECO's delayed clock pins), top 335.6 ps against 80 ps (rc1-top-a,
  one register set 250 ps early by design)
- the top's strip utilization (35.9% against 40% to 60% in rc1-top-a), the
  strip's height being set by the domain tables
- the top's hold buffers (8,265 from the flow in pass-top-18, 7,493 in
  rc1-top-a, 10,387 in rc1-top-b)
- revision B's slice passes IR by 0.003 points (0.497% against 0.5%)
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
