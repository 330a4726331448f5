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

The picture is revision A's routed top of release 1.0 (run rc2-top-a);
runs/pxt_slice_routed.png shows its slice (rc2-slice-a), and
runs/pxt_slice_b_routed.png and runs/mazama_pxt_b_routed.png revision B's
(rc2-slice-b, rc2-top-b).

## After release 1.0

The main branch carries three mends to release 1.0's RTL at the header
ports (commit fc7dcf9, with a bench run for each in commit 0a9b815): the
link flags (`req_in_ready`, `cpl_in_ready`, `req_out_valid`,
`cpl_out_valid`) and `src_eligible` pass through an AND gate with the
synchronized core reset, so that no header is taken at the edge at which
the core enters reset; DMWr (Types 8'h5B and 8'h7B) is proxied like every
other non-posted request; and revision B's completion ready rule counts an
abort in its slot, so that the completion queue cannot overflow. The
bench, coverage and mutants pass at both levels of both revisions on the
mended RTL.

**The last signed-off revision B is release 1.0's, of commit ae259de,
which carries all three faults.** Revision B's top of the mended RTL has
no signed-off layout yet. The tables below, Release 1.0 and Targets and
results, give release 1.0's figures, from the RTL before the mends.

Layouts of the mended RTL (8 threads a layout run):

| level | run | layout files of commit | state |
|---|---|---|---|
| revision A, slice | rc3-slice-a | fc7dcf9 | SIGNOFF PASS with the release bars (run at 8f6abd7), 29 checks, setup +11.4 ps, hold +5.8 ps |
| revision B, slice | rc3-slice-b | fc7dcf9 | SIGNOFF PASS with the release bars (run at 8f6abd7), 30 checks, +5.4 ps and +1.2 ps |
| revision A, top | rc3-top-a | fc7dcf9 through the first ECO, 671c550 from the port clock stage on | SIGNOFF PASS with the release bars (run at 671c550), 30 checks, setup +12.0 ps, hold +4.8 ps; own checks: flat timing, scan shift (19,519 flops), scan enable and IR (1.559% and 1.370%) pass and the slices stand within 20.1 ps of their top partners; register skew 292.8 ps and strip utilization 36.2% stay pending |
| revision B, top | rc3-top-b | fc7dcf9 through the first ECO, 671c550 for the port clock stage, 52a00ba for the second ECO pass | not finished and not signed off: -1.4 ps of setup at SS in the ECO's own timing after its second pass |
| revision A, slice | rc4-slice-a | fa676ca | SIGNOFF PASS with the release bars (run at ffa9123), 29 checks, +11.4 ps and +5.8 ps, rc3's figures |
| revision B, slice | rc4-slice-b | fa676ca | SIGNOFF PASS with the release bars (run at ffa9123), 30 checks, +5.4 ps and +1.2 ps; FLOORPLAN MATCH with rc4-slice-a (runs/floorplan_compare_rev_b_slice_rc4.txt) |
| revision A, top | rc4-top-a | fa676ca | SIGNOFF PASS with the release bars (run at 0ab7700), 30 checks, setup +12.0 ps, hold +4.8 ps, rc3-top-a's figures; own checks not run in rc4 |
| revision B, top | rc4-top-b | fa676ca | not finished and not signed off: the second ECO pass, which now delays the retire unit's registers behind the completion pipeline's later group, read -1.4 ps of setup at SS in its own timing after its route (rc3: -40.9 ps there) and was stopped in its hold rounds |
| revision A, slice | rc5-slice-a | fa676ca | SIGNOFF PASS with the release bars (run at a18573f), 29 checks, +11.4 ps and +5.8 ps, rc4's figures |
| revision B, slice | rc5-slice-b | fa676ca | SIGNOFF PASS with the release bars (run at a18573f), 30 checks, +5.4 ps and +1.2 ps, rc4's figures |
| revision A, top | rc5-top-a | fa676ca | routed, stopped in its first ECO; +4.5 ps of setup at SS after global route, rc4's figure, and no router marker after detailed route |
| revision B, top | rc5-top-b | fa676ca | stopped in its global route |

Build rc3's databases are not on the machine that builds rc4, so rc4 lays
out all four levels again from commit fa676ca, whose ECO counts, in
revision B's second pass, the group shift on paths that leave the group
(doc/specification.rst, the ECO); up to that pass every rc4 stage read
gives rc3's figures (runs/build_rc4.rst). Build rc5 lays them out once
more from the same files on a machine without rc4's databases, whose
stages take 1.5 to 2.5 times as long; every figure read equals rc4's
(runs/build_rc5.rst). runs/runs.csv,
runs/rtl_mends_rc3.rst and runs/top_eco_rc3.rst hold rc3's runs; the
picture runs/mazama_pxt_rc3_routed.png shows rc3-top-a (made by
flow/common/layout_image.py). The mends go into new layout runs of every
level, not into an ECO or metal change of release 1.0's layouts.

## Release 1.0

**Release 1.0 gives the figures of commit ae259de**: all four layouts
of release build rc2, a clean clone built with `make` (8 threads a layout
run, two runs side by side on 15 cores), pass the machine's sign-off
command with the release bars (`--release`):

| level | run | verdict | setup | hold |
|---|---|---|---|---|
| revision A, slice | rc2-slice-a | SIGNOFF PASS, 29 checks | +11.4 ps | +5.8 ps |
| revision A, top | rc2-top-a | SIGNOFF PASS, 30 checks | +8.4 ps | +5.2 ps |
| revision B, slice | rc2-slice-b | SIGNOFF PASS, 30 checks (frozen included) | +5.4 ps | +1.2 ps |
| revision B, top | rc2-top-b | SIGNOFF PASS, 31 checks (frozen included) | +2.1 ps | +4.5 ps |

The slices were built from their tree stage at commit e5a5571 and the
tops from theirs at commit 82ec15c; the commits after them up to ae259de
change no input of the slices' stages and only revision B's top's
settings file, and at ae259de `make` finds every stage of the four
layouts up to date. The slices' sign-off runs were made at 82ec15c, the
tops' and the own checks at ae259de, and the flat timing check, which
gives a verdict from commit 12ad807 on, again at 12ad807. Revision B's outlines, pins, pin
order, macros, halos, blockages and power grid match revision A's at both
levels (sign-off's frozen check, and the own comparison: FLOORPLAN MATCH,
runs/floorplan_compare_rev_b_slice.txt and
runs/floorplan_compare_rev_b_top.txt). The release notes are
doc/release_notes.rst; the build's record is runs/release_build_rc2.rst,
and the sign-off records runs/signoff_pxt_slice_rc2.txt,
runs/signoff_pxt_slice_b_rc2.txt, runs/signoff_mazama_pxt_rc2.txt and
runs/signoff_mazama_pxt_b_rc2.txt. CI ran `.ci/run` on a clean checkout of
commit 14a0441 and passed in 1,525 s, and `.ci/run` on a clean clone of
commit 310f90b with an empty HOME passed on this machine; the commits
after it change the flat timing check (which `.ci/run` does not run),
records and documents.

Release 1.0's RTL has the three header port faults mended after it
(above, and the release notes). What release 1.0 leaves open besides, each
with its figure below and in signoff/pending: the own flat timing check fails on revision B's top,
whose setup misses by 0.9 ps between slice 0 and the completion queue
(sign-off, with the slice's Liberty view, reads +2.1 ps on the same
path); slice 1's registers
in revision A's top see the edge 35.9 ps after the top registers they talk
to, against the own 25 ps; the own register skew targets; the top's strip
utilization and revision B's slice utilization; and `make signoff` has
not yet run to its end in one go.

## Targets and results

Figures from release build rc2 (runs/runs.csv, runs/release_build_rc2.rst)
unless another run is named.

| target | limit | revision A | revision B | run |
|---|---|---|---|---|
| clock, slice | 0.943 ns at SS, 0.63 V, 100 C | +11.4 ps worst setup, every mode and corner | +5.4 ps | sign-off slack, rc2-slice-a, rc2-slice-b |
| hold, slice | at SS, TT and FF, both modes | +5.8 ps | +1.2 ps | sign-off slack, rc2-slice-a, rc2-slice-b |
| clock, top | as above | +8.4 ps worst setup, every mode and corner | +2.1 ps | sign-off slack, rc2-top-a, rc2-top-b |
| hold, top | at SS, TT and FF, both modes | +5.2 ps (FF) | +4.5 ps (FF) | sign-off slack, rc2-top-a, rc2-top-b |
| flat timing across the levels | as above | setup at SS +17.0 ps inside the slices, +29.9 ps between top and slices, +6.9 ps top only; hold at FF +7.6, +16.0 and +5.2 ps; shift mode met | setup at SS +5.5 ps, **-0.9 ps** (2 endpoints) and +11.2 ps; hold at FF +4.4, +16.1 and +4.5 ps; shift mode met | flat-timing, rc2-top-a, rc2-top-b |
| clock skew, slice registers | at most 50 ps at SS | 119.4 ps (eight clock pins delayed on purpose by the ECO); sign-off's own skew figure 111.0 ps | 92.6 ps; sign-off's 85.8 ps | clock-report-slice; sign-off |
| clock skew, top registers | at most 80 ps at SS | 336.8 ps (403.0 to 739.8 ps; the core reset synchronizer's output register is set 250 ps early by design) | 341.3 ps | clock-report-top |
| slice registers against their top partners | within 25 ps at SS | slices 0, 2, 3 within 12.1 ps; **slice 1 35.9 ps late** | within 13.7 ps | clock-report-flat |
| clock pin slew | 60 ps at TT | slice 43.9 ps, top 47.6 ps | slice 40.1 ps, top 45.8 ps | sign-off clocks |
| port skew | registers on port paths within 47.2 ps of their mean | slice 42.9 ps, top 37.9 ps at SS | slice 33.2 ps, top 33.5 ps | sign-off clocks |
| hold buffers (design review fault 12) | counted | slice 980, top 9,548 from the flow | slice 1,014, top 8,388 | final reports |
| mutants | 26 of 30 and 14 of 20 | slice 26 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | slice 27 of 30 and 19 of 20; top 27 of 30 and 19 of 20 | sign-off runs |
| coverage | 90% of lines and branches | slice 100%; top 99.85% of lines, 99.55% of branches (one line of the quota not reached) | slice 100%; top 99.88% and 99.68% | sign-off runs |
| throughput, requests | at least 95% of cycles | 100% | 100% | bench run test=workload |
| throughput, completions | at least 95% of cycles | 100% | 100%; 95.01% while a failed domain drains | bench runs test=workload, test=timeout_drain |
| request latency | at most 8 cycles | 3, and 4 after a stall | as A | every bench run |
| completion latency | at most 9 cycles | 7, and 8 after a stall | as A | every bench run |
| SLVT share | at most 35% of cells | slice 12.9%, top 12.1% | slice 12.1%, top 11.3% | final reports |
| slice utilization | 50% (A), about 54% (B) | 52.1% routed, 95.04 x 156.06 um | 55.5% routed (28,467 cells) in the same outline; the own check's band (46% to 54%) is revision A's and fails it | final reports; targets-slice |
| top utilization | 40% to 60% of the strip | 36.5% (fails) | 37.6% (fails) | targets-top |
| die area | slice 14,832 um2, top 84,857 um2 at most | 14,832 and 84,857 um2 | same outlines, held by sign-off's frozen check | sign-off goals and frozen |
| top outline | about 2:1, long side north | 410.3 x 206.8 um | as A | targets-top |
| channels between slices | at most 12 um | 9.98 to 10.08 um | as A | targets-top |
| static IR drop, slice | 0.5% | sign-off 0.450% VDD, 0.411% VSS; own analysis 0.448%, 0.411% at the workload's activity | sign-off 0.338%, 0.497%; own 0.337%, 0.495% | sign-off ir; ir-slice |
| static IR drop, top | 2.5% | sign-off 0.668%, 0.740%; own analysis with the bump model 1.611%, 1.308% | sign-off 0.678%, 0.751%; own 1.481%, 1.409% | sign-off ir; ir-top |
| static IR drop, both levels | 3% per rail | 2.06% VDD, 1.72% VSS (own analyses added) | 1.82%, 1.90% | ir-slice and ir-top added |
| power | (reported) | slice 62.2 mW, top 273.7 mW at TT on the workload run | 63.1 mW, 277.6 mW | sign-off power |
| scan enable held by the mode | every SE pin constant | slice 3,415 pins, top 20,531 (slices included) in both modes | slice 3,596, top 21,738 | scan-enable-slice, scan-enable-top |
| scan chains | shift through every chain | slice 3,224 flops; top 8 chains, 19,519 flops (slices included) | slice 3,388 flops; top 8 chains, 20,649 flops | scan-sim-slice, scan-sim-top |
| routing, DRC, LVS | clean | clean at both levels | clean at both levels | sign-off runs |
| four-state simulation | no unknown control output after reset | pass | pass | make xprop |
| floorplan of revision B | outlines, pins, macros and grid as revision A | (reference) | FLOORPLAN MATCH at both levels; sign-off's frozen check passes at both | floorplan-compare-rev-b, sign-off frozen |
| sign-off | SIGNOFF PASS at every level | slice and top PASS with the release bars | slice and top PASS with the release bars | runs/signoff_*_rc2.txt |

`make -j4 signoff NUM_CORES=8` builds both revisions side by side at 8
threads a layout run; each level is signed off once, with the release
bars, the slice's run (4 threads) beside the top's layout and the top's (8
threads) after it, and the own checks run beside the top's sign-off.
`RELEASE=0 SIGNOFF_FLAGS=--record` gives plain runs that renew
runs/signoff.csv instead. From the stage times of rc2 it takes about 5
hours 20 minutes on this machine's 15 cores, bound by revision B's top
(slice 68 minutes, views 7, top 170, its views 15, sign-off 56); rc2 was
stopped and resumed at several commits, so that figure is a sum of stage
times, not one measured run.

## Status

Closed:
- release 1.0 (above): both revisions signed off at both levels with the
  release bars from one build at one commit's inputs, revision B's
  floorplan matching revision A's, and the hand-off views built for each
  level and revision (`make handoff`)
- the three header port mends after release 1.0 in rtl/ and
  eco/rev_b.patch, each with a bench run that fails on the RTL before it;
  both slices and revision A's top of build rc3 signed off with the release
  bars
- CI applies eco/rev_b.patch and runs revision B's bench, coverage and
  mutants at both levels beside revision A's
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
  mutants meeting their bars and coverage over 99% at both levels; coverage
  runs in CI from the freeze on
- two Murphi models of the tag lifecycle, all four runs passing (`make model`)
- constraints for both levels in modes func and shift; the scan data ports
  are out of the top's func-mode timing, proved by the scan enable check
- revision B (completion timeout) as a patch in eco/ (`make rev-b-rtl`,
  `signoff ... -D rev=b`): bench with five timeout runs (test=timeout_drain
  kept out of the sign-off set), coverage and mutants pass at both levels;
  `make model REV=b` passes
- the ECO: Vt swaps, sizing, useful skew, hold in every mode and corner, a
  second hold pass on its own route, slew repair with driver sizing and a
  clock pin bound per level, and a restart in a new session that leaves
  alone a pin that the router finds without an access point and routes its
  cell's nets again; at the top it also takes single-load buffers out of
  late clock branches where a port register is over sign-off's port skew
  bound, and halves a clock net of one load that runs more than 150 um;
  its hold plans read the parasitics before the constraints and time the
  registers behind clock gates that a mode holds open; at the top a port
  clock stage then times the layout as sign-off does (reference registers
  chosen on the parasitics, the early core reset register measured apart)
  and trims late port branches, and a second ECO pass runs with its
  constraints
- clock trees built from the floorplan: gates clustered like registers,
  gates of more than 16 registers split in the slice, fed pins measured and
  corrected, and at the top regional trees from the slices' trunk with
  every ungated gate fed from the tap that puts its registers on the mean;
  in revision B's top the trunk gets a repeater wherever a trunk buffer
  stands more than 100 um from its driver (the trunk net across the
  completion table's SRAM had gone around it); at both levels a clock pin
  over its slew limit after global route sends the stage through a
  second, clock-first route
- the top's power grid sized for its current (M8 and M9 as dense as the
  kit's deck allows), revision B's top on revision A's grid, and the
  top's hand-off abstract closed below its pin bands
- own checks, each seen to fail on a bad input: scan shift simulation,
  four-state simulation, flat timing (with 300 ps of setup uncertainty on
  every clock), IR drop, targets, scan enable, clock report, floorplan
  comparison

Open (signoff/pending and below):
- revision B's top of the mended RTL is not signed off, so the signed-off
  revision B layouts are still release 1.0's, which carry the three
  faults; revision B's top's own checks, the floorplan comparison of the
  tops and the top's hand-off views wait for that top (builds rc4 and
  rc5, above), and revision A's top's own checks are not yet run on rc4
  or rc5; on the machine that builds rc5, revision B's top takes about
  eight hours from its grid to its final database
- CI takes longer than the 20 minutes aimed at: `.ci/run` on a clean
  checkout of commit a2144ca passed in 2,094 s
- the own flat timing check fails on revision B's top (rc2-top-b): setup
  at SS -0.9 ps on two endpoints between slice 0's lk_resp_entry[23] and
  the completion queue's entries 6 and 4, where sign-off, timing the
  slices by their Liberty views, reads +2.1 ps; the check had printed
  figures only, and gives its verdict from commit 12ad807 on (FLAT FAIL
  at func, SS on rc2-top-b, FLAT PASS in every mode and corner on
  rc2-top-a)
- slice 1's registers in revision A's top (rc2-top-a) see the edge
  35.9 ps after the top registers they exchange paths with, against the
  own 25 ps (its clock pin 402.6 ps at SS against 357.5 to 384.7 ps for
  the other slices); revision B's top is within 13.7 ps. The databases
  show why: the tree stage hooked a domain-table SRAM's clock buffer onto
  the last net of slice 1's delay chain, which feeds slice 1's trunk leaf
  (its tap search leaves out the trunk's nets but not the delay chains')
- `make signoff` has not yet run to its end in one go; its length from
  rc2's stage times is about 5 hours 20 minutes, over the five hours
  asked
- revision B's slice utilization: 55.5% routed, over the own check's band
  of 46% to 54%, which is revision A's; the requirements give about 54%
- the own clock report's skew targets: slice 119.4 ps (revision B 92.6 ps)
  against 50 ps, with the ECO's delayed clock pins; top 336.8 ps and
  341.3 ps against 80 ps, one register set 250 ps early by design
- the top's strip utilization (36.5% and 37.6% against 40% to 60%), the
  strip's height being set by the domain tables
- the top's hold buffers (9,548 from the flow in rc2-top-a, 8,388 in
  rc2-top-b)
- revision B's slice passes IR by 0.003 points (0.497% against 0.5%) and
  hold by 1.2 ps
- the ECO's own session reads the constraints before the parasitics, so
  its port budgets rest on a reference register chosen on unannotated
  clock arrivals: in rc2-top-b that register read 703.3 ps against a mean
  of 648.0 ps, and the ECO ended at -6.1 ps in its own timing where
  sign-off reads +2.1 ps; it never buffers a port; its second hold pass
  reroutes nets after its slew step with no second check of clock pins
  (largest clock pin slew at SS 107.9 ps in rc2-top-a and 109.9 ps in
  rc2-top-b, on clock gates; sign-off's clocks check, at TT, passes)
- the top's grid along the slices' north edge follows revision A's slice
  wiring in its abstract (rc2-top-a's grid differs from rc1-top-a's in its
  M6 straps there); revision B's top copies revision A's grid
- our own shift-mode timing (flat and per level) leaves the registers behind
  clock gates untimed, since a gate whose SE is held at 1 passes no rising
  edge in OpenSTA; sign-off times them, and so do the ECO's hold plans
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

Earlier builds and their records: runs/release_build_rc1.rst (rc1, the
first signed-off layouts of both revisions, among them rc1-top-b4 on a
grid of its own), runs/closure_a*.rst and runs/top_pass*.rst.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, OpenSTA (`sta`) and, for `make model`
only, Debian's `rumur`.

## Use

The test command is

    bash .ci/run

which applies eco/rev_b.patch and runs the bench, coverage and mutants at
both levels of both revisions under `signoff` (revision A on 8 threads and
revision B with `-D rev=b` on 7, beside the layout steps), the slice flow
through placement with the floorplan rules check, and the early constraint
checks of both levels. On a clean checkout of commit a2144ca it passed
in 2,094 s on this machine, over the 20 minutes aimed at. `make all` builds the slice through
placement, `make slice-final-report slice-gds` to GDS, `make handoff` the
views of both levels, `make signoff` everything with the sign-off command
and the own checks, and `make model` checks the Murphi models (`make model
REV=b` those of revision B). Revision B's RTL is made by `make rev-b-rtl`
and judged with `signoff run signoff/NAME.toml -D rev=b`. The same targets
with `REV=b` (`make REV=b slice-final`) build revision B's layout in
revision A's floorplan under `build/rev_b_layout/`; revision B's top
copies revision A's power grid from `build/mazama_pxt/2_5_pdn.odb`, which
`make REV=b` brings up to date first. `make signoff-b` signs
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
