Mazama-PXT integration notes
============================

These notes are for the station that places Mazama-PXT beside its header
pipeline. The ports and registers are defined in the interface document and
the design in the specification. Here we collect what the surroundings must
provide and what they can rely on.

Placement and pins
------------------

The block is a rectangle of 410.29 by 206.82 um with its long side north.
Every header bus and ``src_eligible`` leave the north edge on M5, west to east
in the order request, eligibility, completion, with each input bit beside its
output bit (``req_in_hdr[i]`` beside ``req_out_hdr[i]``). The AXI4-Lite,
clock, reset and scan pins are on the west edge on M4 and M6. The block routes
signals on M1 to M7 and carries power on M8 and M9, so the station may route
over it only above M9.

Clock and AXI clock enable
--------------------------

``clk`` is the only clock input. The chip's clock controller drives
``s_axi_aclken`` high in the ``clk`` cycle before each rising edge of the AXI
clock and low in the other cycles, and must keep it alternating through both
resets. The block's AXI clock is a gated branch of ``clk``, so the AXI
master must run on a clock derived from ``clk`` with the same phase.
In release 1.0 (run rc2-top-a, own clock report) the registers see the
edge 403 to 740 ps after ``clk`` at the slow corner (mean 660 ps; 324 to
569 ps at TT, mean 508 ps), the core reset synchronizer's output register
being clocked 250 ps ahead of the mean on purpose. The slices' clock pins
see it 358 to 403 ps after ``clk`` at SS, and the two domain-table SRAMs
619 to 628 ps. Revision B's top (rc2-top-b) reads 389 to 731 ps (mean
649 ps; 306 to 562 ps at TT), its slices' pins 365 to 379 ps and its
SRAMs 595 to 610 ps. Each level's views give the mean latency from its
clock pin to its registers at SS: 630.2 ps (revision A's top), 619.4 ps
(revision B's top), 287.9 ps (revision A's slice) and 284.5 ps (revision
B's slice).

Port budgets
------------

The constraints of both levels give each port a budget outside the block,
counted from the clock at the level's register nearest the mean arrival of
its registers (``at_mean_arrival`` of the sign-off command), not from the
clock pin. A difference between the edge at the station's registers and
at the block's mean register therefore comes off the budget or adds to it
(the top's mean is 660 ps after ``clk`` at SS in run rc2-top-a, see
`Clock and AXI clock enable`_). Every input is driven by
a ``BUFx2_ASAP7_75t_L`` and every input and output carries 4 fF, at both
levels and in both modes. Setup uncertainty is 28 ps and hold uncertainty
8 ps, with 5% on-chip variation on cells and nets and 10% on the SRAMs,
whose models have only a typical view. Every minimum delay is 0. The
sign-off configurations state the same budgets, and their locked limits
the same periods and uncertainties.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - ports
     - budget outside (max)
     - share of the period
     - clock
   * - top
     - func
     - ``req_*`` and ``cpl_*`` inputs
     - 330 ps
     - 35.0% of 943 ps
     - ``clk``
   * - top
     - func
     - ``req_*`` and ``cpl_*`` outputs
     - 380 ps
     - 40.3% of 943 ps
     - ``clk``
   * - top
     - func
     - ``src_eligible``
     - 420 ps
     - 44.5% of 943 ps
     - ``clk``
   * - top
     - func
     - ``s_axi_*`` inputs and outputs but ``s_axi_aclken``
     - 943 ps
     - 50% of 1,886 ps
     - ``clk_axi``
   * - top
     - func
     - ``s_axi_aclken``, ``scan_en``
     - 471.5 ps
     - 50% of 943 ps
     - ``clk``
   * - top
     - func
     - ``scan_in``, ``scan_out``
     - untimed (see `Scan`_)
     -
     -
   * - top
     - func and shift
     - ``rst_n``, ``axi_rst_n``
     - input delay 0, at most 943 ps to the first synchronizer flop
       whatever the clock latency, no hold check
     -
     - ``clk``; ``axi_rst_n`` on ``clk_axi`` in func
   * - top
     - shift
     - every other input and every output
     - 5,000 ps
     - 50% of 10 ns
     - ``clk``
   * - slice
     - func
     - every input and output but ``clk``, scan ports included
     - 519 ps
     - 55% of 943 ps
     - ``clk``
   * - slice
     - shift
     - every input and output but ``clk``
     - 5,000 ps
     - 50% of 10 ns
     - ``clk``

The slice's budget is the top side of each slice port, a register across
the strip. The slice keeps the other 45% (424 ps) for a path from its pin
to its first flop or from its last flop to its pin (the specification,
section Slice port budget). The AXI slave is timed on ``clk_axi`` and
``s_axi_aclken`` on ``clk``, because the gate samples it at the next
``clk`` edge. The resets carry no port budget: sign-off times them by the
maximum delay alone. Sign-off's clocks check keeps every register on a
port path within 47.2 ps of the level's mean register, and passes at both
levels of both revisions in release 1.0 (at SS 42.9 and 37.9 ps in
revision A's slice and top, 33.2 and 33.5 ps in revision B's). Between the
top and the slices the flat timing of run rc2-top-a reads +29.9 ps of
setup at SS and +16.0 ps of hold at FF; that of rc2-top-b reads -0.9 ps
of setup at SS on two paths from slice 0 into the completion queue (an
open item, see `Open items`_) and +16.1 ps of hold at FF.

Resets
------

``rst_n`` must be held low for at least 8 ``clk`` edges and ``axi_rst_n`` for
at least 4 AXI clock edges. Both may be asserted and released asynchronously.
Completions for requests taken before a core reset must never reach
``cpl_in`` after it, because the reset frees their tags. The fabric must
therefore drain or discard the station's outstanding non-posted requests
before it releases ``rst_n``.

Software rules
--------------

* Every domain table entry that traffic can name must be written before
  that traffic starts. The table is not reset.
* A domain's proxy Requester ID may change only when the domain has no
  proxied traffic outstanding, and no requester inside a domain may use that
  domain's proxy Requester ID.
* The ingress arbiters take 4 cycles from ``src_eligible`` to the request at
  ``req_in``. With that latency, the limits must satisfy
  ``sum(R) + P + 32 * 6 + 1 <= 10,240 - (poisoned tags)``. The reset values
  meet it with 63 tags to spare. Even then, ``req_in_ready`` can fall for
  want of a tag while every free tag lies in one bank of one slice (the
  specification, section Quota and eligibility).
* ``POISON_FREE`` may name only a poisoned tag, and only once no completion
  can still name it.

Power
-----

Analysis assumes bumps on a 50 um pitch for each rail, each a 16 um pad over
the M9 straps, with the two rails' bumps 25 um apart. The block's supply
pins are its M9 straps: 1.6 um wide on a pitch of 50/7 um, the first (VSS)
at the west edge, so that every bump of either rail lies over straps of
its own rail. M8 straps are 2.0 um on a 10 um pitch. Static drop is shared
as 2.5% for the top and 0.5% for each slice. The SRAMs are taken at 3 mW
for each 256x64 macro and 1.5 mW for each 256x32 macro, and the slices at
the power of the sustained-traffic workload. Our own analysis of release
1.0 reads 1.61% on VDD and 1.31% on VSS at revision A's top (rc2-top-a)
and 0.45% and 0.41% in its slice, 2.06% and 1.72% together; revision B
reads 1.48% and 1.41% at the top and 0.34% and 0.50% in the slice, 1.82%
and 1.90% together. Sign-off's own IR check passes at both levels of both
revisions (0.67% to 0.75% at the tops with ideal supplies on the M9
pins).

Scan
----

There are eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 3
run through slices 0 to 3 and chains 4 to 7 through the top's own flops. Each
stage of a chain inverts, because the kit's scan flops have only an inverted
output. ``scan_en`` is 0 in functional operation and 1 while shifting, at
10 ns. The functional constraints leave ``scan_in`` and ``scan_out``
untimed, since no scan flop captures its scan input while ``scan_en`` is 0;
the shift constraints time them at half the shift period.

Revision B
----------

Revision B adds the completion timeout of the interface document (section
Completion timeout, revision B). Its ports, outline, pin order and macro
placement are those of revision A, and its sign-off holds the outline and
pins to revision A's final databases, so the station's wiring and
floorplan do not change between the two. Its power grid is revision
A's shape for shape at both levels (the own floorplan comparison of
release 1.0 reads FLOORPLAN MATCH at both). Its top's clock trunk has
three repeaters that revision A's lacks (the specification, section
Clock tree), so its clock arrivals differ from revision A's top.

While ``TIMEOUT_INTERVAL`` is 0, its reset value, revision B behaves at the
header ports as revision A. Once software writes N above 0, a tick comes
every 4,096 x N cycles (3.86 us x N at 1.06 GHz), and the station must be
ready for the following.

* ``cpl_out`` carries aborts, Completer Abort completions that no header at
  ``cpl_in`` caused. They go to the requester like any completion, in free
  order against other headers, and are counted in ``TIMEOUT_ABORTS``.
* A completion must reach ``cpl_in`` within 9 intervals of its request, or
  it is dropped as not allocated. The interval must meet ``D / 9 <= I`` and
  ``2I + 3.4 us < C``, where D is the longest completion delay of the fabric
  and C the shortest Completion Timeout of any requester. For D = 45 us and
  C = 50 us, N may be 2 to 6 (7.7 to 23.2 us).
* A tag whose entry is uncorrectable is never aborted or freed by the
  timeout. It appears in ``ECC_ERROR_TAG``, and software frees it with
  ``POISON_FREE`` once 10 ticks have passed since it read the tag there.
* While a failed domain drains, the block sends about one abort in 20 cycles
  and still takes a header at ``cpl_in`` in 95% of cycles (bench run
  test=timeout_drain, 6,428 aborts in 128,672 cycles, on the RTL of this
  checkout).

Revision B's slice (run rc2-slice-b) draws 63.1 mW at the workload's
activity against revision A's 62.2 mW, with a static drop of 0.497% in
sign-off. Revision B's top (run rc2-top-b) passes sign-off with the
release bars: setup +2.1 ps at SS, hold +4.5 ps at FF, port skew 33.5 ps
against 47.2 ps at SS, 277.6 mW against revision A's 273.7 mW. The port
budgets above hold for both revisions.

Registers by revision
---------------------

The register map is the interface document's (section Registers). The
registers below read or act differently in the two revisions. While
``TIMEOUT_INTERVAL`` is 0, only ``ID`` and the registers that revision B
adds read differently (the specification, section Revision B).

.. list-table::
   :header-rows: 1

   * - address
     - register
     - revision A
     - revision B
   * - ``0x000``
     - ``ID``
     - ``0x5058_0A01``
     - ``0x5058_0B01``
   * - ``0x00C``
     - ``TIMEOUT_INTERVAL``
     - RO, reserved: reads zero and ignores writes
     - RW, reset 0: [19:0] interval in units of 4,096 cycles, 0 turns the
       timeout off. Only the core reset resets it, and every write restarts
       the count of ticks
   * - ``0x04C``
     - ``TIMEOUT_ABORTS``
     - outside the map, reads zero
     - RO, reset 0: Completer Aborts sent
   * - ``0x050``
     - ``TIMEOUT_FREED``
     - outside the map, reads zero
     - RO, reset 0: tags of aborted requests freed
   * - ``0x054``
     - ``ECC_ERROR_TAG``
     - outside the map, reads zero
     - RO, reset 0: [13:0] proxy tag of the last uncorrectable entry found
       by a completion or by the timeout's scan, [31] valid. When both find
       one at the same edge, it takes the completion's tag
   * - ``0x018``
     - ``POISON_FREE``
     - WO: [13:0] tag, [20:16] source, [24] pool bit, [31] release a count
     - the same fields. The write also clears bit 31 of ``ECC_ERROR_TAG``
       when that register names its tag. Naming an aborted tag frees it at
       once, and its count comes back only if the write returns one
   * - ``0x038``
     - ``CPL_DROP_UNALLOC``
     - completions dropped as not allocated
     - also counts the completions of aborted requests, which are dropped
       as not allocated
   * - ``0x280 + 4s``
     - ``SRC_USED[s]``
     - a count returns when a completion that ends its request frees the
       tag, or with a ``POISON_FREE`` that returns one
     - the count of an aborted request returns when the timeout frees its
       tag, as a ``POISON_FREE`` count return does, and not when the abort
       is sent

Hand-off views
--------------

``make handoff`` writes the views of both levels of one revision, and
``make signoff`` makes them before it signs off. Revision A's land in
``build/pxt_slice/views/`` and ``build/mazama_pxt/views/``. Revision B's
(``make REV=b handoff``) land in ``build/rev_b_layout/pxt_slice/views/``
and ``build/rev_b_layout/mazama_pxt/views/`` under the same file names.
The slice's abstract and models are the ones that the top is built and
signed off on.

.. list-table::
   :header-rows: 1

   * - view
     - slice
     - top
     - made from
   * - layout
     - ``pxt_slice.gds``
     - ``mazama_pxt.gds``
     - the final DEF with the kit's cell layouts; the top's holds the
       slice's. The kit has no layout for its SRAMs, so their cells are
       empty in both
   * - abstract
     - ``pxt_slice.lef``
     - ``mazama_pxt.lef``
     - the routed database, slow session (see below)
   * - timing model, SS
     - ``pxt_slice_slow.lib``
     - ``mazama_pxt_slow.lib``
     - the routed database and SPEF, SS libraries (0.63 V, 100 C)
   * - timing model, TT
     - ``pxt_slice_typical.lib``
     - ``mazama_pxt_typical.lib``
     - as above, TT libraries (0.70 V, 25 C); it serves sign-off's
       typical corner and power
   * - timing model, FF
     - ``pxt_slice_fast.lib``
     - ``mazama_pxt_fast.lib``
     - as above, FF libraries (0.77 V, 0 C)
   * - mean register latency
     - ``pxt_slice_latency.tcl``
     - not a target (see below)
     - the slow session (see `The slice as a block`_)
   * - netlist
     - ``pxt_slice.v``
     - ``mazama_pxt.v``
     - the final database, without physical-only cells (taps, fill) and
       without supply connections; the top's instantiates ``pxt_slice``
       four times as a cell
   * - parasitics
     - ``pxt_slice.spef``
     - ``mazama_pxt.spef``
     - extracted from the final database; one file serves SS, TT and FF,
       because the kit has one set of extraction rules for all corners.
       The top's file holds the top's nets and the slice's the inside of a
       slice
   * - constraints, func
     - ``pxt_slice.sdc``
     - ``mazama_pxt.sdc``
     - ``constraints/<level>/func.sdc``
   * - constraints, shift
     - ``pxt_slice_shift.sdc``
     - ``mazama_pxt_shift.sdc``
     - ``constraints/<level>/shift.sdc``

The abstracts keep every pin, the supply pins included, and each layer's
shapes bloated by their spacing, and they close the layers below the pin
bands. The slice's closes M1 to M4 with one obstruction each over the
whole outline below a band of 2 um along its north edge, and keeps its
shapes on M5 and M6. The top's closes M1 to M7 with one obstruction each
below a band of 2 um along its north edge and east of a band of 2 um along
its west edge, and keeps its shapes on M8 and M9. A level's own wire
that overlaps one of its pins is left out of the obstructions where it
lies within 30 nm of the pin, because the pin's spacing covers it and the
top's router otherwise kept an end-of-line marker against it.

The timing models are written one corner a session, since a session with
both corners loaded gave the fast model the slow clock-to-output. Each is
written from the level's functional SDC without ``set_driving_cell``,
which the model would otherwise count into every arc. ``scan_en`` is left
free, so the models keep the shift arcs, and the top's model keeps the
``scan_in`` and ``scan_out`` paths that its functional SDC leaves untimed.
The supply pins are left out of the models, as in the kit's SRAM models,
and stay in the abstracts. Paths through the SRAMs are estimates at every
corner, because the SRAMs have a typical view only. Each session also
writes ``<level>_views.sdc``, the constraints that the models were written
from, and the top's slow session ``mazama_pxt_latency.tcl``; neither is a
hand-off target.

The SDC files are Tcl for OpenROAD and OpenSTA. They source the sign-off
command's ``sdc.tcl`` for ``at_mean_arrival``, and they propagate the
clocks only where ``::clock_tree_built`` is set to 1, as the project's
timing of a routed level sets it. The top's functional SDC takes
``scan_in`` and ``scan_out`` out of timing unless ``::scan_paths_timed``
is set, and defines ``clk_axi`` on the output of the clock gate that
``s_axi_aclken`` enables.

The views of release 1.0 come from its four signed-off layouts (runs
rc2-slice-a, rc2-top-a, rc2-slice-b and rc2-top-b); ``make handoff``
builds revision A's and ``make REV=b handoff`` revision B's.

The slice as a block
--------------------

``pxt_slice`` is hardened once and placed four times in R0 along the top's
south edge. It is a block of 95.04 by 156.06 um (14,832 um2), the outline
frozen with the RTL (the specification, section Slice outline), with ten
``fakeram_256x64`` SRAMs. Release 1.0's slice (run rc2-slice-a) holds
26,407 cells at 52.1% utilization, revision B's (rc2-slice-b) 28,467 at
55.5%. Revision B's slice keeps the outline,
pins and pin order, which its sign-off holds to revision A's final
database.

Every signal pin is on the north edge on M5, 0.4 um deep, on the M5 tracks
that the power straps leave free and at least 2 um from either end of the
edge, in this order from west to east:

.. list-table::
   :header-rows: 1

   * - part of the edge
     - pins
   * - west of the clock
     - ``wr_inject``; ``wr_entry`` and ``lk_resp_entry`` bit by bit;
       ``lk_resp_status``, ``lk_resp_valid``, ``lk_resp_retire``
   * - middle
     - ``clk``, on the free track nearest the middle of the edge
   * - east of the clock
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``free_valid``,
       ``free_credit``, ``wr_valid``; ``wr_id`` and ``free_id`` bit by bit;
       ``lk_valid``, ``lk_id``, ``lk_dom``, ``lk_release``, ``lk_force``,
       ``epoch``, ``rt_credit``

The other edges carry no signal pin. The supply pins ``VDD`` and ``VSS``
are the slice's M6 straps, 0.288 um wide, a pair every 5.4 um across the
whole width; sign-off's IR check of rc2-slice-a found 87 pin shapes of
each rail on M6. The top's grid meets them from above (the specification,
section Floorplan). The slice routes signals on M1 to M6 and carries its
rails on M1 and M2 and its straps on M5 and M6, so the top crosses a slice
on M7 alone. Sign-off's power check of rc2-slice-a gives 62.2 mW a
slice, with the SRAMs at 3 mW each and glitch power left out, and the top's
check of rc2-top-a counts each slice at that figure, 273.7 mW in all
(revision B 63.1 mW and 277.6 mW).

The slice presents its clock tree behind ``clk``. The slow session of the
views writes the mean late rising arrival at the slice's register clock
pins, from its clock pin at SS, as ``register_latency`` in
``pxt_slice_latency.tcl``, and the top leads each slice's clock pin by that
figure, so that the slice's registers meet the top's on the mean (the
specification, section Clock tree). The timing models also carry the
shortest and longest clock paths into the slice (``min_clock_tree_path``
and ``max_clock_tree_path`` on ``clk``), but the longest ends at the
latest register and is not the figure to balance on: in run pass-top-12 a
lead of the model's 343.2 ps was 58 ps more than the registers' mean, and
left the slices' registers 49 to 100 ps ahead of the top registers that
they talk to. The views of release 1.0 give a mean of 287.9 ps over the
3,224 registers of revision A's slice at SS (rc2-slice-a) and 284.5 ps
over the 3,388 of revision B's (rc2-slice-b). The slice's own clock report
on rc2-slice-a reads its registers 302.4 to 421.8 ps after its clock pin
at SS, eight of them delayed on purpose by the ECO, and in the top of run
rc2-top-a the four slices' clock pins see the edge 357.5 to 402.6 ps after
``clk`` at SS (own flat clock report; rc2-top-b 364.6 to 378.8 ps).

Open items
----------

These are open in the project's own checks. Sign-off passes at both
levels of both revisions in release 1.0 (runs rc2-slice-a, rc2-top-a,
rc2-slice-b and rc2-top-b).

* Flat timing of revision B's top (rc2-top-b): -0.9 ps of setup at SS on
  two paths from slice 0's ``lk_resp_entry[23]`` register into entries 6
  and 4 of the completion queue, where sign-off, timing the slices by
  their Liberty views, reads +2.1 ps on the same path. An integration
  that times the block flat should expect this path.
* In revision A's top (rc2-top-a) slice 1's registers see the edge
  35.9 ps after the top registers they exchange paths with, against the
  project's 25 ps; its clock pin reads 402.6 ps at SS against 357.5 to
  384.7 ps for the other slices, because a domain-table SRAM's clock
  buffer hangs on the net that feeds slice 1's trunk leaf.
* Clock skew against the project's own targets (the specification,
  section Clock tree), while sign-off's clocks checks pass: 119.4 ps over
  the slice's registers at SS (302.4 to 421.8 ps) against 50 ps, eight
  clock pins being delayed on purpose by the ECO (run rc2-slice-a;
  revision B's 92.6 ps); 336.8 ps over the top's registers at SS (403.0
  to 739.8 ps, mean 660.3 ps; rc2-top-a) against 80 ps, the core reset
  synchronizer's output register being set 250 ps ahead of the mean by
  design, and its own spread not separated (rc2-top-b 341.3 ps).
* The top's strip is at 36.5% utilization against 40% to 60% (rc2-top-a;
  37.6% in rc2-top-b). Its height is set by the domain-table SRAMs (42 um)
  and 16 rows above them, so the outline stays as it is.
* Hold buffers from the flow: 9,548 at the top (rc2-top-a; 8,388 in
  rc2-top-b), 980 in revision A's slice and 1,014 in revision B's.
* The project's own shift-mode timing, flat and at each level, leaves the
  registers behind clock gates untimed, because OpenSTA passes no rising
  edge through a gate whose SE is held at 1. Sign-off times them, and so
  do the ECO's hold plans, which set each gate's SE to 0 before reading
  the constraints. A shift analysis with the handed-off shift SDC in
  OpenSTA has the same gap unless it does the same.
* The free-row search gives fewer than one ID a cycle from a single bank:
  at most 16 IDs in 17 cycles. When every free row lies in one bank of one
  slice, ``req_in_ready`` can fall for want of a tag after about 30
  back-to-back proxied requests, and the cycles are counted in
  ``REQ_NOTAG_STALL`` (the interface document, section Quota and
  eligibility; the specification, section Quota and eligibility). This
  revision does not change the search.
* Mutants that the bench leaves alive, within the sign-off bars (runs
  pass-slice-19 and pass-top-18): in the slice a candidate bit of bank 4's free-row search, one
  syndrome bit into the SEC-DED uncorrectable flag, a pending entry's ID
  compare and the select of the pending table's second pick; at the top
  (pass-top-18) a pending entry's ID bit, a reset term in the clock gate
  enable of an ID pool write register, the completion path's bank check
  and a slice clear gate's reset term. Release 1.0's runs catch 26
  (revision A) and 27 (revision B) of 30 in the slices and 27 of 30 at
  both tops; which mutants survive there was not compared with these.
