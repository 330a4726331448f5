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

The pictures are the routed top of run pass-top-14 and the routed slice of
run pass-slice-19 under it (runs/runs.csv), in the outlines frozen with the
RTL. **The slice (revision A) is signed off**: its whole sign-off run on
pass-slice-19 ends in SIGNOFF PASS with 28 checks passed in both modes
(setup +5.1 ps and hold +5.5 ps at the worst corner), recorded in
runs/signoff.csv and runs/signoff_pxt_slice.txt. **The top is not signed
off.** Its run pass-top-14 was built in a folder of its own on the views
of an earlier slice run (pass-slice-14). Its whole sign-off run ends in
SIGNOFF FAIL with 23 checks passed: open on slack (setup -135.4 ps at SS,
hold -34.5 ps at SS on scan inputs) and levels, failing electrical on one
pin (326.5 ps of slew against 320 ps), and power and IR could not run
there, because that folder holds no sign-off report of its slice (clocks
failed only on a pending row that it showed to be stale). The top must be
built on the signed-off slice. Revision B's slice has been routed once
(-99.3 ps); its layout and sign-off are open. Each miss stands in
signoff/pending with its figure (runs/closure_a2.rst). The best top setup
recorded is still pass-top-8's (-107.9 ps, flow of commit 30d7950, with
hold passing in func); pass-top-14 is better than pass-top-12 (-177.2 ps)
and worse than pass-top-8 on hold.

## Targets and results

Slice figures come from run pass-slice-19 (flow of commit 05faf94; the
tree stage and routes of commit eee47dd, which the later commits leave
unchanged) and its whole sign-off run. Top figures marked pass-top-14 come
from that run (flow and RTL of commit 6582eea, ECO of 5b5f917, on the
views of pass-slice-14's slice) and its sign-off run; figures marked
pass-top-12 are from the earlier top, whose own checks were not repeated
(runs/signoff.csv, runs/signoff_pxt_slice.txt, runs/signoff_mazama_pxt.txt,
runs/closure_a.rst, runs/closure_a2.rst). A clean clone of 5f54bcb ran `.ci/run`: 10 passed, 0 failed (1,525 s of steps, beside layout and sign-off runs); the commits after it change records, the README, pending and the specification's text only.

| target | limit | measured | run |
|---|---|---|---|
| clock, core, slice | 0.943 ns at SS, 0.63 V, 100 C | +5.1 ps worst setup slack at SS, every mode and corner met | sign-off slack, pass-slice-19 |
| hold, slice | at SS, TT and FF, both modes | +5.5 ps worst | sign-off slack, pass-slice-19 |
| clock, core, top | as above | -135.4 ps at SS, 1,334 endpoints, TNS -47.1 ns (the quota's gate enables and values from the request input register, the register file from the AXI request) | sign-off slack, pass-top-14 |
| hold, top | at SS, TT and FF, both modes | -34.5 ps at SS and -21.9 ps at TT on scan inputs behind clock gates that the ECO delayed (41 and 51 endpoints) | sign-off slack, pass-top-14 |
| flat timing across the levels | as above | setup at SS -26.2 ps inside the slices, +36.4 ps between top and slices, -177.2 ps top only; hold at FF +9.3, +10.5 and -6.7 ps; shift mode passes | flat-timing, pass-top-12 |
| clock skew, slice registers | at most 50 ps at SS | 119.4 ps (eight clock pins delayed on purpose by the ECO) | clock-report-slice, pass-slice-19 |
| clock skew, top registers | at most 80 ps at SS | 335.0 ps (one register 250 ps early by design) | clock-report-top, pass-top-12 |
| slices' registers against the top registers they talk to | within 25 ps at SS | -49.4 to -100.4 ps | clock-report-flat, pass-top-12 |
| clock pin slew | 60 ps at TT | slice and top pass (pass-slice-19, pass-top-14) | sign-off clocks |
| port skew | registers on port paths within 47.2 ps of their mean | slice and top pass (pass-slice-19, pass-top-14) | sign-off clocks |
| hold buffers (design review fault 12) | counted | slice 980 from the flow and 43 endpoints in the ECO; top 10,240 (pass-top-12) | final reports |
| mutants, revision A | 26 of 30 and 14 of 20 | passed at both levels; top 27 of 30 after the ID pool change (a write register's reset clear survives, seen at no port) | sign-off runs |
| mutants, revision B (top) | as above | 27 of 30 and 19 of 20 | signoff --only mutants -D rev=b |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, revision A and revision B | sign-off runs |
| throughput, requests | at least 95% of cycles | 100% (revision A and B) | bench run test=workload |
| throughput, completions | at least 95% of cycles | 100% (revision A and B) | bench run test=workload |
| request latency | at most 8 cycles | 3, and 4 after a stall | every bench run |
| completion latency | at most 9 cycles | 7, and 8 after a stall | every bench run |
| SLVT share | at most 35% of cells | slice 12.9%, top 11.3% (pass-top-12) | targets-slice, targets-top |
| slice utilization | 50% (revision A) | 52.1% routed, 95.04 x 156.06 um | final report, pass-slice-19 |
| top utilization | 40% to 60% of the strip | 33.0% of the strip | targets-top, pass-top-12 |
| die area | slice 14,832 um2, top 84,857 um2 at most | 14,832 and 84,857 um2 | sign-off goals |
| top outline | about 2:1, long side north | 410.3 x 206.8 um | targets-top |
| channels between slices | at most 12 um | 9.98 to 10.08 um | targets-top |
| static IR drop, slice | 0.5% | 0.45% VDD, 0.41% VSS at the workload's activity (1.01% and 1.21% at 0.2); sign-off passes | ir-slice, pass-slice-19 |
| static IR drop, top | 2.5% | 1.91% VDD, 1.56% VSS with the bump model; sign-off passes | ir-top, pass-top-12 |
| static IR drop, both levels | 3% per rail | 2.36% VDD, 1.97% VSS (pass-slice-19 and pass-top-12) | ir-slice and ir-top added |
| scan enable held by the mode | every SE pin constant | slice 3,415 pins, top 20,399 (slices included) in both modes | scan-enable-slice, scan-enable-top |
| scan chains | shift through every chain | slice: 3,224 flops pass (pass-slice-19); top: 8 chains, 19,405 flops (slices included) pass (pass-top-12) | scan-sim-slice, scan-sim-top |
| routing, DRC, LVS | clean | clean at both levels | sign-off runs |
| four-state simulation | no unknown control output after reset | pass | make xprop |
| sign-off | SIGNOFF PASS at every level | slice PASS (28 checks, pass-slice-19); top FAIL (23 pass; open slack and levels, electrical one pin, power and IR not run in its folder; pass-top-14) | runs/signoff_pxt_slice.txt, runs/signoff_mazama_pxt.txt |

## Status

Closed:
- specification, interface and design review table (doc/), with revision
  B's section settled by a review (rows 22 to 41) and two faults that the
  revision B lifecycle model found (rows 42 and 43); rows 44 to 46 from the layout runs
- RTL of every unit at full size, BANKS set to 10 from the trial netlist,
  and RTL freeze at commit 5130d22 (changed since only by review row 45) with both outlines derived in the
  specification (slice 95.04 x 156.06 um, top 410.29 x 206.82 um)
- top-level bench with a reference model, twelve runs passing under
  `signoff`, mutants meeting their bars and coverage at 100% at both levels;
  coverage runs in CI from the freeze on
- two Murphi models of the tag lifecycle, all four runs passing (`make model`)
- constraints for both levels in modes func and shift; the scan data ports
  are out of the top's func-mode timing, proved by the scan enable check
- both levels routed to GDS with their hand-off views (`make handoff`), the
  whole sign-off run at both levels in both modes, recorded in
  runs/signoff.csv, and the own checks on the routed netlists
- the slice (revision A): SIGNOFF PASS on run pass-slice-19, with the
  ECO's hold step in every mode and corner, its sizing and useful-skew
  steps and the bank select registers fed 50 ps early; own IR at the
  workload's activity within 0.5% (pass-slice-12), scan shift and targets
  pass
- clock trees built from the floorplan: gates clustered like registers,
  gates of more than 16 registers split in the slice, fed pins measured and
  corrected, and at the top regional trees from the slices' trunk with
  every ungated gate fed from the tap that puts its registers on the mean
- the top's power grid sized for its current (M8 and M9 as dense as the
  kit's deck allows), and the top's hand-off abstract closed below its pin
  bands
- own checks, each seen to fail on a bad input: scan shift simulation,
  four-state simulation, flat timing, IR drop, targets, scan enable, clock
  report, floorplan comparison
- revision B (completion timeout) as a patch in eco/ (`make rev-b-rtl`,
  `signoff ... -D rev=b`): bench with four timeout runs, coverage and
  mutants pass at the top; `make model REV=b` passes
- `make signoff`, which builds both levels and runs the sign-off command and
  the own checks

Open (signoff/pending):
- the top's setup (-135.4 ps at SS on 1,334 endpoints, pass-top-14): the
  quota's gate enables and cap and reserve values from the request input
  register, the register file from the AXI request, the completion queue
  from slice 0. The ID pool's gate enables no longer appear. The quota's
  enables are the same kind of path as the pool's were
- the top's hold (-34.5 ps at SS, -21.9 ps at TT): scan inputs of the
  quota's registers behind clock gates that the ECO delayed by more than
  its plan counted; the ECO does not yet check hold after its route
- one pin of the top at 326.5 ps of slew against 320 ps (electrical)
- levels: the top must be built on the signed-off slice (pass-top-14 used
  pass-slice-14's views)
- the own clock report's skew targets: slice 119.4 ps against 50 ps (with
  the ECO's delayed clock pins), top 335.0 ps against 80 ps (pass-top-12,
  not rerun); the top's slice pin lead now follows the slice registers'
  mean (284.9 to 288.0 ps)
- the top's hold buffers (10,240 in pass-top-12; pass-top-14's ECO added
  4,674 hold, scan-input and skew buffers) and its strip utilization (33.0%
  against 40% to 60%)
- our own shift-mode timing (flat and per level) leaves the registers behind
  clock gates untimed, since a gate whose SE is held at 1 passes no rising
  edge in OpenSTA; sign-off times them
- the free-row search gives fewer than one ID a cycle when every free row
  lies in one bank, so req_in_ready can fall for want of a tag then
  (doc/design_review.rst)
- mutant survivor at the top: with a write register's reset clear removed
  the ports never differ (the register is read only with its valid), so no
  bench can catch it, and the bench may not reach inside the design
- revision B: its slice was routed once (pass-slice-b2, -99.3 ps); the fix
  that takes the SEC-DED decode out of the retire registers (review row 46)
  met setup after the tree (+17.8 ps, pass-slice-b3), but that run's global
  route left hold at -165.5 ps into the SRAMs and was stopped, cause not
  read; the top, its sign-off at both levels, the floorplan comparison
  report and release 1.0 are open; a word that goes bad after the scanner
  has read it cannot be made at the bench's ports, so that race (design
  review, row 43) rests on the Murphi model alone; the hand-off notes are
  not yet updated for it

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
