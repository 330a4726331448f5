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

The pictures are the routed top of run pass-top-8 and the routed slice of
run pass-slice-7 under it (runs/runs.csv), in the outlines frozen with the
RTL. The design is **not signed off**. Both levels are routed to GDS and
have had their whole sign-off run in both modes, each recorded in
runs/signoff.csv: the slice is open on slack alone; the top is open on
slack (setup at SS, and hold in shift mode), on clocks (22 clock pins'
slew on one leaf net) and on levels, which waits for the slice to pass.
Its routing, DRC, LVS, electrical and macro checks pass, and 26 of its
checks in all. Each miss stands in signoff/pending with its figure
(runs/top_pass7.rst).

## Targets and results

Slice figures come from run pass-slice-7 (flow of commit 5896201) and its
sign-off run, repeated on the same database in the top's build; top figures
from run pass-top-8 (flow of commit 30d7950, on pass-slice-7's views with
the abstract of aa5d268) and its sign-off run (runs/signoff.csv,
runs/signoff_mazama_pxt.txt, runs/top_pass7.rst), and the own checks on
it. A clean clone of 30d7950 ran `.ci/run`: 10 passed, 0 failed (about 21 minutes of steps, beside a routing run).

| target | limit | measured | run |
|---|---|---|---|
| clock, core, slice | 0.943 ns at SS, 0.63 V, 100 C | -57.0 ps worst setup slack, 86 endpoints | sign-off slack, pass-slice-7 |
| hold, slice | at SS, TT and FF | -7.2 ps at FF (9 endpoints), -3.6 ps at TT | sign-off slack, pass-slice-7 |
| clock, core, top | as above | -107.9 ps at SS, 890 endpoints (scan_in[3] into slice 3 on its functional budget, clock gate enables across the strip, quota values); passes at TT | sign-off slack, pass-top-8 |
| hold, top | at SS, TT and FF | func mode passes at every corner; shift mode -9.9 ps at FF (16 endpoints), -7.5 ps at TT, -3.2 ps at SS | sign-off slack, pass-top-8 |
| flat timing across the levels | as above | setup -160.8 ps at SS (scan_in[3] into slice 3; -51.6 ps inside the slices, -105.6 ps top only), hold -47.1 ps at SS and -19.2 ps at FF on input ports (budgets from a mean that takes in the slices' registers), -4.5 ps at SS from slice 1 into the ID pool | flat-timing, pass-top-8 |
| clk_axi branch against the clk registers | balanced | AXI registers' mean 671.6 ps against 677.3 ps at SS | final report, pass-top-8 |
| hold buffers (design review fault 12) | counted | slice 947, top 6,877 | final reports, pass-slice-7 and pass-top-8 |
| mutants, top | 26 of 30 and 14 of 20 | passed | sign-off run, pass-top-8 |
| mutants, slice | 26 of 30 and 14 of 20 | passed (2 of 2 items) | sign-off run of the slice |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | sign-off runs |
| throughput, requests | at least 95% of cycles | 100% | bench run test=workload |
| throughput, completions | at least 95% of cycles | 100% | bench run test=workload |
| request latency | at most 8 cycles | 3, and 4 after a stall | every bench run |
| completion latency | at most 9 cycles | 7, and 8 after a stall | every bench run |
| SLVT share | at most 35% of cells | slice 13.4%, top 12.3% | targets-slice, targets-top (pass-slice-7, pass-top-8) |
| slice utilization | 50% (revision A) | 51.9% routed (46.4% placed), 95.04 x 156.06 um | targets-slice, pass-slice-7 |
| top utilization | 40% to 60% of the strip | 31.8% of the strip (25.8% of the core left by the macros) | targets-top, pass-top-8 |
| top outline | about 2:1, long side north | 410.3 x 206.8 um | pass-top-8 |
| channels between slices | at most 12 um | 9.98 to 10.08 um | targets-top, pass-top-8 |
| static IR drop, slice | 0.5% | within 0.5% (sign-off); 1.04% VDD and 1.32% VSS by our own script at 0.2 activity | sign-off ir; ir-slice, pass-slice-7 |
| static IR drop, top | 2.5% | within 2.5% (sign-off, ideal supplies on M9); 3.64% VDD and 3.77% VSS by our own script with the bump model | sign-off ir; ir-top, pass-top-8 |
| scan chains | shift through every chain | slice: 3,224 flops pass; top: 8 chains, 19,405 flops (slices included) pass | scan-sim-slice, scan-sim-top (pass-top-8) |
| routing, DRC, LVS | clean | clean at both levels (DRC on the 177 of 882 windows drawn at the top) | sign-off runs, pass-slice-7 and pass-top-8 |
| slew, clock slew | 320 ps, 60 ps at TT | slice within both; top: slew within, 22 clock pins over 60 ps on one leaf net (96.0 ps) | sign-off electrical, clocks, pass-top-8 |
| port skew | registers on port paths within 47.2 ps of their mean | slice and top pass | sign-off clocks, pass-top-8 |
| four-state simulation | no unknown control output after reset | pass | make xprop |
| sign-off | SIGNOFF PASS at every level | slice OPEN (slack, 27 checks pass); top OPEN (slack, clocks, levels; 26 checks pass) | runs/signoff_pxt_slice.txt, runs/signoff_mazama_pxt.txt |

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
- the first full pass: both levels routed to GDS with their hand-off views
  (`make handoff`: GDS, LEF, Liberty a corner, netlist, SPEF, SDC), the
  whole sign-off run at both levels in both modes, recorded in
  runs/signoff.csv, and the own checks run on the routed netlists (flat
  timing, scan shift, IR drop, targets) and on the RTL (four-state
  simulation); runs/top_pass.rst, runs/top_pass7.rst
- the slice abstract closes M1 to M4 below its pin band, which took the
  top's sign-off routing check from 72 minutes a strip to 8 minutes in all
- top clock tree: the slices on a balanced trunk of their own, the top's
  tree delayed to trail them by their latency, the reset synchronizer's
  output clocked early, and the clk_axi gate fed from the tap that puts
  its registers on the mean register
- own checks: scan shift simulation, four-state simulation, flat timing,
  IR drop and target scripts, each seen to fail on a bad input
- `make signoff`, which builds both levels and runs the sign-off command and
  the own checks

Open (signoff/pending):
- the top's setup (-107.9 ps): scan_in[3] into slice 3 on its functional
  budget, clock gate enables of the ID pool and the completion queue fed
  across the strip, and the quota's cap and reserve values from its adjust
  register; setup repair after the tree does not end in reasonable time
  with more than 50 failing endpoints
- the top's hold in shift mode (-9.9 ps at FF, s_axi_wdata into the AXI
  slave), which the flow, timing the slave on clk, does not see; the ECO's
  hold step is written and was tried on the slice (run pass-slice-9: hold
  passes at every corner, but 13 clock gate enable pins go over the slew
  limit), and is off at both levels
- the top's clock slew: 22 clock pins over 60 ps at TT (96.0 ps), all on
  one leaf net whose registers stand beside the slices' pins across the
  strip; feeding the slices' reset registers from taps (run pass-top-9)
  moved the worst pin to the next such register and cost hold, and was not
  kept
- the top's strip utilization (31.8% against 40% to 60%) and our own IR
  figure (3.64% VDD, 3.77% VSS against 2.5%)
- the top's own hand-off abstract keeps every shape (56 MB); it is not
  closed below its pins as the slice's is
- levels, which waits for the slice's own run to pass
- slice setup -57.0 ps in the SEC-DED stage, where the SRAMs are clocked no
  more than 19 ps ahead of the registers against the planned 50 ps, and
  hold -7.2 ps at FF in the free-row search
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
