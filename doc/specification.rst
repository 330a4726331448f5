Mazama-PXT specification
========================

Mazama-PXT is the requester-ID proxy table of one port station in a
fabric-mode PCIe 6.0 switch. The switch has four port stations of twelve x16
ports, and each station has one Mazama-PXT beside its header pipeline. The
block sees every request and completion header of its station, at most one of
each per cycle.

When a non-posted request crosses from one host domain into another, we take
a free proxy tag, keep the request's Requester ID, Tag and attributes in the
table entry that the tag names, and send the request on with the destination
domain's proxy Requester ID and the proxy tag. The completion comes back with
the proxy tag. We read the entry, put the original fields back, and free the
tag on the completion that ends the request. All other headers pass unchanged
through the same stages, so each stream keeps its order.

The block is built in ASAP7 for 1.06 GHz (0.943 ns) at the slow corner, with
about 120,000 placed cells. With the ten banks that the trial netlist set,
it holds 42 SRAMs. The ports, registers, header fields,
latency, quota rule, colliding requests and resets are defined in the
interface document, and this document does not repeat its tables. Here we
explain how the inside works and where the sizes come from. The RTL is not
frozen and no layout is final, so several figures below are estimates and are
marked as such.

Units
-----

Two designs are hardened. The slice ``pxt_slice`` is placed four times as
identical copies in R0, and the top ``mazama_pxt`` holds the slices and its
own logic.

.. list-table::
   :header-rows: 1

   * - module
     - level
     - contents
   * - ``pxt_req_path``
     - top
     - classification, ID take, entry build, Requester ID and Tag stamp
   * - ``pxt_cpl_path``
     - top
     - tag decode, lookup, restore, Completer ID stamp, drops
   * - ``pxt_hdr_queue``
     - top
     - output queue at the end of each path
   * - ``pxt_id_pool``
     - top
     - free-ID FIFO of each slice, choice of ID, write deferral
   * - ``pxt_quota``
     - top
     - headroom of the 32 sources and of the common pool, eligibility flops
   * - ``pxt_domain_table`` (two)
     - top
     - one 256x32 SRAM each, one copy for each path
   * - ``pxt_regs``, ``pxt_axi_slave``
     - top
     - AXI4-Lite slave on ``clk_axi``, register file and counters on ``clk``
   * - ``pxt_clkrst``
     - top
     - ``clk_axi`` gate, reset synchronizers, reset pipelines to the slices
   * - ``pxt_slice`` (four)
     - slice
     - ten 256x64 SRAM banks, busy bitmap, free-ID search, SEC-DED

SRAMs, clock gates and synchronizers sit behind wrappers:
``pxt_sram_256x64`` (``fakeram_256x64``), ``pxt_sram_256x32``
(``fakeram7_256x32``), ``pxt_clock_gate`` (``ICGx1_ASAP7_75t_R``) and
``pxt_sync`` (two flops). Sizes and field positions are in ``pxt_pkg``.
``BANKS`` may be set anywhere from 6 to 10, and the trial netlist set it to
10 (see Slice outline). Capacity follows it and throughput does not change.
Ten banks give 2,560 entries per slice and 10,240 in all.

Floorplan
---------

The top is a rectangle of 410.29 by 206.82 um with its long side north. The
four slices, 95.04 by 156.06 um each, stand in one row along the south edge
with 10.04 um channels between them (the limit is 12 um). A strip 50.76 um
high above the slices holds the top's own logic in the order of the pins
above it. The request path lies in the west half under the request pins, the
ID pool and the quota lie in the middle under the eligibility pins, and the
completion path lies in the east half under the completion pins. Each
domain-table SRAM sits beside the Requester ID and Tag columns of its path,
with its pins facing that logic. The AXI slave, the register file and the
reset logic are at the west end. Each slice reaches the strip across its own
north edge, so no slice route passes over another slice. The outlines were
set at RTL freeze and are derived under `Sizes and margins`_.

The four header buses and the eligibility vector have their pins on the north
edge, about 570 signals in all. From west to east come the request group, the
eligibility vector and the completion group. Within a group each input bit
sits beside its output bit (``req_in_hdr[i]`` beside ``req_out_hdr[i]``),
because the header pipeline next to us is bit-sliced, and the sideband and
handshake pins follow. North pins use M5, with M7 where more room is needed.
The AXI, clock, reset and scan pins are on the west edge in M4 and M6, with
the AXI pins and ``clk`` nearest the strip.

In a slice the ten SRAMs stand in rows of four along the south edge, flush
with the slice edges, with banks 0 to 3 in the lower row, 4 to 7 in the
middle row, and 8 and 9 in the two western columns of the upper row. The
rows stand 0.288 um (six M4 tracks) apart, because the lowest read-data pin
of each SRAM ends on its lower edge and would otherwise touch the obstruction
of the SRAM below. A
``fakeram_256x64`` has all its pins on its west edge in M4. Each row is
ordered MY, R0, MY, R0, which turns the pins of the first two macros toward a
vertical channel between them, and those of the last two toward a second
channel between those. Beside banks 8 and 9 the logic band reaches down over
the east half of the upper row. The channels hold each bank's address,
data and hold buffers. The busy bitmap, the free-ID search, the ID supply and
the SEC-DED logic fill the band above the macros, under the slice pins, which
are all on the north edge in M5.

Slices route on M1 to M6 and the top on M1 to M7, so the top crosses a slice
only on M7. M8 and M9 carry power. A slice grid has M1 and M2 rails with M5
and M6 straps, and it reaches each SRAM's M4 supply pins from M5. The top grid
adds M8 and M9 straps, which meet the slices' M6 straps.

Clocks and modes
----------------

``clk`` is the only clock input. The AXI4-Lite slave runs on ``clk_axi``, a
branch of the ``clk`` tree behind one ``pxt_clock_gate`` in ``pxt_clkrst``.
The gate's enable is ``s_axi_aclken`` and its SE pin is ``scan_en``. The
chip's clock controller drives ``s_axi_aclken`` high in the ``clk`` cycle
before each rising edge of ``clk_axi``, in the way ACLKEN is used in the AMBA
AXI and ACE Protocol Specification, so ``clk_axi`` rises on every other
``clk`` edge. The constraints define ``clk_axi`` as a generated clock on the
gate's output.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
   * - ``clk``
     - port ``clk``
     - 0.943 ns
     - 10 ns
   * - ``clk_axi``
     - output of the ``clk_axi`` gate
     - 1.886 ns
     - same as ``clk``, because SE holds the gate open

We keep a single tree on purpose. With ``clk_axi`` on a port of its own, the
tree builder would build the two clocks apart, and the small AXI tree would
arrive far earlier than the ``clk`` tree with its slice insertion delay. Each
path between the two would then need hold buffers. As a gated branch,
``clk_axi`` is balanced with the rest, and the paths between the clocks are
ordinary single-cycle paths with no synchronizer. The slave's request
registers change only at ``clk_axi`` edges, so ``clk`` flops can sample them
at any edge, and the slave sees the done flag of the ``clk`` side at its next
edge. ``clk_axi`` exists only while ``s_axi_aclken`` alternates, and a bench
assertion checks that it does.

Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners, with 5% on-chip variation on cells and nets and a further
10% on the SRAMs, whose models have only a typical view. Setup uncertainty is
28 ps and hold uncertainty 8 ps. The port budgets below come from the header
pipeline, which abuts the block.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - clock
   * - ``req_*`` and ``cpl_*`` inputs
     - 330 ps
     - ``clk``
   * - ``req_*`` and ``cpl_*`` outputs
     - 380 ps
     - ``clk``
   * - ``src_eligible``
     - 420 ps
     - ``clk``
   * - ``s_axi_*``
     - 50% of the period
     - ``clk_axi``
   * - ``scan_en``, and ``scan_in`` and ``scan_out`` in the ``shift`` mode
     - 50% of the period
     - ``clk``

Every group of eight or more flops that share an enable is clocked through a
``pxt_clock_gate``, for example each output-queue entry, the header register
of each pipeline stage, each bitmap word and each register group. The SE pin
of each gate is driven by ``scan_en``, so all gated clocks run while shifting.

Clock tree
~~~~~~~~~~

The clock structure follows the floorplan. The tree builder serves the
registers and clock gates alone. Given the macros as sinks, it built a tree
of their own that reached a slice's SRAMs well ahead of its registers, so
every SRAM and slice clock pin is taken off the clock net before the tree
is built, and after it each gets a buffer of its own.

A clock gate carries the latency of the tree behind it, so the tree
builder puts the gates on its macro tree, which it clusters by default in
fours over up to 84 um. In the slice of run pass-slice-7 that left the
gates' clock pins between 190 and 352 ps at the slow corner, and the
registers behind them 130 ps apart. The gates are now clustered like
registers, twelve at most within 25 um. In the slice a gate with more than
16 registers is also split into clones that take nearby groups of them, so
that every gate's own tree is about as deep. The lookup result registers,
57 behind one gate, had seen the edge 40 to 50 ps early, and they end the
SEC-DED stage. After routing (run pass-slice-12) the slice's gates stand
within 71 ps and its registers within 105 ps, against 162 and 130 ps
before.

At the top a trunk of large buffers runs from the clock pin at the west end
along the strip, split in halves and quarters, to one leaf above each
slice. In revision B's top each trunk buffer more than 100 um from the
one that drives it gets a repeater halfway (three: before the centre and
before each half's split). Revision B's retire queue fills the channel
between the completion table's SRAM and slice 2, and in build rc2 the
router took the unrepeated trunk net that crosses the SRAM around its
north end, with 397 to 503 ps of slew at the trunk buffers against
320 ps. Each leaf feeds the slice's clock pin and, through a root buffer
just above it, the tree of the strip region above that slice. The regions
are bounded halfway between the slices' clock pins. The tree builder grows
the four regional trees, gated branches included, and each region's root
and each slice's leaf then gets the delay buffers that bring every
region's mean register to the same arrival and each slice's pin ahead of
it by the mean latency of the slice's registers (284.9 ps at SS on run
pass-slice-12's routed slice), which the slice's views write beside its
timing model. The model's longest clock path (343.2 ps) served before and
left the slices' registers 49 to 100 ps ahead of the top registers that
they talk to. A slice and the strip above it
therefore share the trunk down to the same split, which takes the 5%
derate off that part of a path between them. Every clock gate at the top
is then fed from the tap that puts its registers on the mean register. The
ID pool's write gates hold 72 registers each, and the tree builder left
them up to 47 ps ahead of the mean, with the gates 250 ps ahead of the
registers that launch their enables. The top does not split gates: the
clones' trees came out as deep, and each enable then drove up to nine
gates.

A gate that sees the edge this early leaves its enable little of the
cycle, so the ID pool keeps its allocation decision off its gates. A
free-ID FIFO entry's gate opens on any push and whenever an entry above
it is valid, and a write register's gate opens for any request in the
input register and for a deferred write of its slice. The pop then
chooses hold, shift or fill at the entries' D pins, and the slice that
the allocation takes chooses the new write or hold at the write
registers' D pins. This clocks a FIFO entry in every cycle in which an
entry above it holds an ID, and every write register on every request.

Some pins are fed from the finished tree at a planned lead, from the
ungated net whose arrival is nearest their target:

* an SRAM sees the edge 50 ps ahead of the mean register, which gives the
  read path time and leaves its inputs less hold to repair;
* a domain table SRAM at the top likewise;
* the core reset synchronizer's output register at the top leads by 250 ps,
  because it fans out over the whole strip.

Each fed pin is measured once it is hooked up, and one that misses its
target by more than 8 ps moves to the tap that makes up the difference, in
up to two rounds, after which it keeps the tap that brought it nearest.
A fed pin's buffer always stands beside the pin. A tap farther than 50 um
drives the wire to it through a driver buffer of its own, since a buffer
moved to the tap left an SRAM clock pin at 150 ps of slew (run
pass-slice-11). The SRAMs of run pass-slice-7 led by 19 ps, and those of
run pass-slice-12 by 52 ps on average (21 to 77 ps). The driver stands at
its tap, except in revision B's slice, where it stands where the wire
turns from the tap's row toward the SRAM: there the four drivers of the
lower SRAM row stood at the tap with the register tree's root buffers
within 1 x 2 um, the worst static drop of run pass-slice-b4 (0.595% on
VDD against 0.5%). Revision A's slice, signed off with its drivers at the
tap and 0.45% there, keeps its tree.

The tree is estimated on M5 and built without wide-spacing rules, which
freed tracks over the SRAM rows. It is built for ``clk`` alone: with
``clk_axi`` defined on the gate's output, the tree builder clocked that
gate far behind the registers. Port budgets count from the mean register
arrival once the tree is built, so the constraints are read again before
setup and hold are repaired at both corners. The global route's setup
repair leaves every cell that drives a clock net as it is: in revision
B's first top (run rc1-top-b) it moved the trunk and one region's buffers
to SLVT, and that region's registers on port paths came out 44 ps ahead
of the rest, over sign-off's port skew bound.

After routing, the ECO may delay the clock pin of a register or clock gate
that still misses setup once its path is all SLVT, by one or two buffers
beside the pin (useful skew). It does so only where hold at every input
but the scan input, in both modes and at SS, TT and FF, and the setup of
every path leaving the register (or every register behind the gate) keep
their margins with a buffer costed at 30, 24 and 22 ps, and a register on
a port path stays within 40 ps of the mean register (sign-off allows
47.2 ps). A scan input that would then fall short of hold gets buffers in
the chain. The delayed pins count in the register skew below like any
other. Cells on a path that is SLVT throughout and still misses are sized
up first, and after its route the ECO buffers loads over their slew limit
and clock pins over a bound at SS (90 ps in the slice, 60 ps at the top,
where a pin's TT slew came to 95% of its SS slew), and sizes up a driver
whose own output stays over the limit. At the top it then times the
rerouted layout again in each mode and corner and buffers every endpoint
under 5 ps of hold in one more route. A pin that the detailed route finds
without an access point restarts the stage, in a session of its own, with
that pin left without ECO buffers and the wires of its cell's signal nets
removed, so that the router looks for the pin's access again.

The ECO reads its constraints before its parasitics, so the register that
its port budgets count from is chosen on unannotated arrivals and can stand
a few picoseconds off the one that sign-off chooses. At the top two more
stages follow it. The port clock stage reads the parasitics first, as
sign-off does, measures the core reset register apart from the mean (it
is set early by design), and takes single-load buffers out of the clock
branches of port registers that stand more than 40 ps after the mean
register, as long as no port register then stands more than 42 ps before
it. It writes the constraints with the reference registers chosen on the
trimmed layout, and the ECO then runs once more on that layout with them.

In revision B's top that second pass takes four more steps, which the
other levels leave off. After the rounds on the worst path, each endpoint
still under the setup margin takes its own worst path in turn (Vt swaps,
then sizing). A net on a missing path whose wire takes more than 25 ps
over more than 60 um gets a BUFx12f halfway, driving the loads beyond the
half. The clock gates of the completion header pipeline, from its input
register through its stages to the queue's entries, get the same number
of delay buffers at their clock pins (up to two), the number that leaves
the port registers nearest the mean register as sign-off measures it;
paths inside the group keep their hold, and hold at the group's edge is
left to the hold round after the route. The group is chosen before the
useful skew step, and a register or gate outside the group that a path
from the group reaches with less than the setup margin plus the group's
shift (21 ps a buffer at SS) enters that step with the shift taken off the
path's slack, so that its clock pin is delayed where its hold and its own
outgoing paths leave room. The slew repair then runs again after the hold
round, followed by one more hold round where it changed a cell.

At the top, each loaded slice output gets a buffer at its pin in the
repair stage, so that the slice's timing model sees a short load. In the
slice, a clock pin over its slew limit after the first global route sends
that stage through a second route that takes the clock nets first (run
pass-slice-b3 had detoured an SRAM clock net over 440 um of route for 66 um
of pin spread).

The targets at the slow corner, measured by the project's clock report on
the routed design, are:

.. list-table::
   :header-rows: 1

   * - measure
     - target
   * - skew over the slice's registers, gated ones included
     - at most 50 ps
   * - skew over the top's own registers, gated ones included
     - at most 80 ps
   * - a slice's mean register against the mean of the top registers that
       it exchanges paths with (flat)
     - within 25 ps
   * - clock pin slew at the typical corner, both levels
     - at most 60 ps (the specification's limit)

Scan
~~~~

The modes are ``func``, with ``scan_en`` at 0, and ``shift``, with ``scan_en``
at 1 and ``clk`` at 10 ns. Every flop is a scan flop. The flow swaps in the
kit's scan flops (SDFHx*) and stitches eight chains by placement in our own
stages.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
   * - 0 to 3
     - slice 0 to slice 3, through each slice's ``scan_in`` and ``scan_out``
   * - 4 to 7
     - the top's own flops, divided by placement

A slice has one chain of 3,224 flops. The top's own 6,509 flops make
chains 4 to 7, and chains 0 to 3 carry a slice each.

Scan data is never captured in the ``func`` mode. ``scan_en`` is held at 0
there, and the SE pin of every scan flop and clock gate follows it, so the
top's functional constraints exclude the paths from ``scan_in`` and to
``scan_out``, which are timed in the ``shift`` mode only. The scan enable
check proves the premise on the routed netlists of both levels: under each
mode's case analysis every SE pin must read a constant (0 in ``func``, 1 in
``shift``), and the check fails on a netlist in which one SE pin is driven
from another net. We chose this over a register per chain beside each
slice, which would add eight flops and a shift cycle to every chain for a
path that the mode never uses. Without the exclusion, ``scan_in[3]`` into
slice 3 was the top's worst functional path (-119.8 ps in run pass-top-8),
since its budget of half a period meets a 400 um wire and the slice's own
setup behind a clock pin that leads the top's registers. The slice keeps
its scan ports in its own ``func`` constraints, because its timing model for
the top is written from them and must keep the shift arcs. No chain ends on the first
flop of a synchronizer, because that flop may be metastable when it is
captured. All resets are synchronous, since the kit's scan flops have no
asynchronous reset. A synchronous reset sits in the D logic, which the scan
path bypasses, so shifting needs no reset control.

Formats
-------

The proxy tag fills the 14-bit Tag field of the flit-mode header.

.. list-table::
   :header-rows: 1

   * - tag bits
     - field
   * - 13:12
     - slice
   * - 11:8
     - bank
   * - 7:0
     - row

The low 12 bits are the slice-local ID (``free_id``, ``wr_id``, ``lk_id``).
With ten banks, a tag whose bank field is 10 or more names no entry.

An entry is 57 bits. All of them are used.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - original Requester ID
   * - 29:16
     - original Tag
   * - 32:30
     - Attr
   * - 35:33
     - TC
   * - 40:36
     - source index
   * - 41
     - pool bit (1 when the tag was charged to the common pool)
   * - 49:42
     - destination domain
   * - 51:50
     - request kind, as listed in the interface document
   * - 55:52
     - epoch (0 in revision A)
   * - 56
     - retired (0 in revision A)

Each 64-bit SRAM word holds an entry in bits 56:0 and its check bits in bits
63:57, as described under `SEC-DED and poisoned tags`_.

A domain-table entry holds the domain's proxy Requester ID in bits 15:0, which
is stamped on requests sent into the domain, and its proxy Completer ID in
bits 31:16, which is stamped on completions that come back from it.

Request path
------------

A request is proxied when its Type is one of the non-posted types in the
interface document and its destination domain differs from the home domain of
its source (``SRC_HOME``). No stage of the path holds. In the table an edge
is counted from the input register, so edge 0 is the edge at which the header
transfers in.

.. list-table::
   :header-rows: 1

   * - edge
     - top
     - slice
   * - 0
     - ``req_in`` register loaded (header, source, domain). It drives the
       address of the request copy of the domain table.
     -
   * - 1
     - Classification, a free ID taken from the pool, the allocation counted
       in ``pxt_quota``, the entry built and loaded into the write register
       of the chosen slice. The table SRAM samples its address.
     -
   * - 2
     - Requester ID replaced by bits 15:0 of the domain entry, Tag replaced
       by the proxy tag, header loaded into the output queue.
     - Write loaded into the slice input register.
   * - 3
     - Header can transfer out (``req_out_valid`` comes from the queue head
       flop).
     - SEC-DED encode, SRAM written.

The table data is valid from edge 1 until the SRAM samples again at edge 2.
This is why the stamp is made in the cycle that ends at edge 2, and why no
stage may hold. The entry is built from the request header (Requester ID,
Tag, Attr, TC), the sideband (source, destination domain), the charge that
``pxt_quota`` decides in the same cycle and the request kind from the Type.
Requests that are not proxied pass through the same registers unchanged.

Completion path
---------------

A completion is proxied when it is a Cpl or CplD and its Requester ID equals
the proxy Requester ID of the domain it came from, so no header flag is
needed. Note that a domain's proxy Requester ID must therefore not be used by
any requester inside that domain, or that requester's completions would be
taken for proxied ones.

.. list-table::
   :header-rows: 1

   * - edge
     - top
     - slice
   * - 0
     - ``cpl_in`` register loaded (header, domain). It drives the address of
       the completion copy of the domain table.
     -
   * - 1
     - Tag decoded into slice, bank and row. The table SRAM samples its
       address.
     -
   * - 2
     - Requester ID compared with bits 15:0 of the domain entry, and the
       end-of-request flag computed. The lookup register of the slice named
       by tag bits 13:12 is loaded (``lk_valid``, ``lk_id``, ``lk_dom``,
       ``lk_release``). Bits 31:16 of the domain entry are kept in the stage
       register for the restore.
     -
   * - 3
     -
     - Slice input register loaded.
   * - 4
     -
     - Entry SRAM samples the address.
   * - 5
     -
     - Bank multiplexer, SEC-DED decode and status loaded into ``lk_resp_*``.
   * - 6
     - Restore or drop, header loaded into the output queue, release counted
       in ``pxt_quota`` with the entry's source and pool bit.
     -
   * - 7
     - Header can transfer out.
     -

A completion that is not proxied sends no lookup. A tag whose bank field is
``BANKS`` or more sends no lookup either, and is marked not allocated at edge
2, so it is dropped at edge 6 like any other not-allocated completion. All
headers take the same stages, so the latency is fixed and the order is kept.

At edge 6 the top reads the result of the slice that the tag names.

.. list-table::
   :header-rows: 1

   * - status
     - slice condition
     - completion
     - counters
   * - 0 hit
     - row busy and written, word correct, entry domain equals ``lk_dom``
     - restored
     - ``CPL_RESTORED``
   * - 1 corrected
     - as for a hit, after a single-bit correction
     - restored
     - ``CPL_RESTORED``, ``ECC_CORRECTED``
   * - 2 not allocated
     - row not busy, or pushed to the pool and not yet written, or entry
       domain differs from ``lk_dom``
     - dropped
     - ``CPL_DROP_UNALLOC``
   * - 3 uncorrectable
     - row busy and written, word uncorrectable
     - dropped
     - ``CPL_DROP_POISON``, ``ECC_UNCORRECTABLE``

An uncorrectable word takes precedence over the domain check, because its
domain field cannot be trusted. The counters move once for each lookup. A
corrected word is not written back, so each later completion of a split read
is corrected and counted again. A lookup with ``lk_release`` frees the row
only with status 0 or 1, and each completion that frees a row adds one to
``CPL_RELEASED``. With status 2 a busy row stays busy, and with status 3 the
row stays busy and poisoned.

End of a request
~~~~~~~~~~~~~~~~

The completion that ends its request carries ``lk_release`` and frees the tag.
The interface document gives the rule. A Cpl, or a status other than
Successful Completion, always ends the request, and a CplD ends it when Byte
Count plus Lower Address bits 1:0 is at most four times Length. Length 0 is
read as 1,024 DW and Byte Count 0 as 4,096 bytes. The rule holds because Byte
Count is what remains of the request from the completion's first byte, and
Lower Address bits 1:0 are that byte's offset in the first DW of the payload.
Both together fit in the payload only when nothing is left for a later
completion. Comparing Byte Count alone with the payload fails whenever the
first or last DW is partial.

.. list-table::
   :header-rows: 1

   * - request
     - completion
     - Length
     - Byte Count
     - LA[1:0]
     - test
     - ends
   * - 1-byte read, byte 0 of a DW
     - single CplD
     - 1
     - 1
     - 0
     - 1 <= 4
     - yes
   * - 1-byte read, byte 3 of a DW
     - single CplD
     - 1
     - 1
     - 3
     - 4 <= 4
     - yes
   * - zero-length read (byte enables 0000)
     - single CplD
     - 1
     - 1
     - 0
     - 1 <= 4
     - yes
   * - 8-byte read at byte offset 2
     - single CplD
     - 3
     - 8
     - 2
     - 10 <= 12
     - yes
   * - 512-byte read, eight 64-byte completions
     - first
     - 16
     - 512
     - 0
     - 512 > 64
     - no
   * -
     - second to seventh
     - 16
     - 448 to 128
     - 0
     - > 64
     - no
   * -
     - eighth
     - 16
     - 64
     - 0
     - 64 <= 64
     - yes
   * - 4,096-byte read in one completion
     - single CplD
     - 0 (1,024)
     - 0 (4,096)
     - 0
     - 4,096 <= 4,096
     - yes
   * - 4,096-byte read in two completions
     - first
     - 512
     - 0 (4,096)
     - 0
     - 4,096 > 2,048
     - no
   * -
     - second
     - 512
     - 2,048
     - 0
     - 2,048 <= 2,048
     - yes
   * - I/O or configuration write
     - Cpl
     - 0
     - 4
     - 0
     - Cpl
     - yes

Reading Length 0 as zero would leave the 4,096-byte read held forever, and
reading Byte Count 0 as zero would free the tag at the first of its two
completions while the second is still due.

Allocation
----------

Each SRAM has a single port, and the block makes at most one allocation and
one lookup per cycle. An entry write and a lookup pass through the same number
of registers from the top to the SRAM (a top-side register, the slice input
register, then the SRAM), so a write loaded into its register at edge n meets
the lookup loaded at edge n. The ID pool uses this to keep a write and a
lookup out of one bank at one edge.

Slice side
~~~~~~~~~~

A slice keeps a busy bit for each of its 2,560 rows in flops. A search that
rotates over the banks picks a free row, sets its busy bit and pushes the ID
to the top with ``free_valid`` and ``free_id``. The slice holds 8 credits
after reset, spends one on each push and gets one back with each
``free_credit`` pulse. The search must push one ID per cycle while it has
credits and two or more banks have free rows, and consecutive pushes then come
from different banks. The search has two stages. Stage 1 picks a bank and
stage 2 picks a free row in it and sets its busy bit. Stage 1 skips the bank
that stage 2 holds, so that no row is pushed twice. The busy bit is cleared by
a lookup with ``lk_release`` that hits, or by ``lk_force``.

Between the push and the arrival of its write, a row is busy but its SRAM word
still holds an old entry. The slice therefore keeps these IDs in a small table
and answers a lookup of one of them with status 2. A lookup tests the busy bit
and this table in its decode cycle, and an ID leaves the table at the edge at
which the SRAM writes its entry. Clearing it earlier would let a lookup take
the old word for a hit, and clearing it later would drop a completion whose
entry is already written. A credit comes back only with the entry write (see
below), so at most 8 pushed IDs wait unwritten, in the pool FIFO, a write
register, the deferral buffer or the slice input register. The table has 12
places.

Pool and conflicts
~~~~~~~~~~~~~~~~~~

``pxt_id_pool`` keeps one FIFO of free IDs for each slice, 8 deep
(``FREE_FIFO_DEPTH``). The slices fill them on credit and cannot overflow
them. A slice's credit comes back with each entry write, on the same flop as
``wr_valid``, and not when the ID is popped, so a deferred write returns its
credit only when it leaves the buffer. For each allocation the pool takes a
FIFO head, rotating among the slices, whose
(slice, bank) differs from the lookup that is loaded at the same edge as the
write, and whose slice is not taking a deferred write at that edge. The lookup
is known one cycle ahead from the tag in completion stage 1. The completion
path registers it as a one-hot vector of (slice, bank), 40 bits with ten
banks, so that the pool, in the middle of the strip, decides from local flops
and not across the strip from the completion path's tag decode. The pool treats
each Cpl and CplD in that stage as a lookup, because whether it is proxied is
known only at edge 2. A forced lookup from ``POISON_FREE`` is treated the same
way.

Heads of different slices cannot all conflict with one lookup, so all heads
are blocked only when a single FIFO holds IDs, which happens when the other
slices are full, or while a deferred write is leaving. If all heads are
blocked, the allocation still takes the head of that FIFO, and its write goes
into a deferral buffer of two entries. Writes leave the buffer oldest first at
the first edge at which their bank is not being looked up. This can take up
to three cycles and not just one, because the two completions already taken
in may name the same bank as the lookup that caused the deferral. Nothing
later can, since ``cpl_in_ready`` is low from the deferral on.

While the buffer holds a write, ``cpl_in_ready`` and ``req_in_ready`` are
both low. They fall at the edge at which the write is deferred, so at most
two more lookups (from completions already taken in) and one more allocation
(from the request already in stage 0) can follow. The buffer therefore holds
at most two writes, and it is empty again within four cycles. Both readies
are needed. With only ``cpl_in_ready`` held, one slice with free rows left in
a single bank, three completions in a row to that bank and three proxied
requests in a row defer three writes. A completion for a deferred ID cannot
overtake its write, because ``cpl_in_ready`` is low until the write has left.

``req_in_ready`` is also low while fewer than two IDs are ready in all the
FIFOs together. Because the ready is registered, one ID is needed for the
request in stage 0 and one for a request that may transfer at the next edge.
This holds after a core reset too, so requests wait until the slices have
pushed two IDs into the pool. A FIFO of 8 lets one slice supply an ID in each
cycle, which matters when the other three slices are full. The depth is
derived under `Sizes and margins`_.

Quota and eligibility
---------------------

Each source has a reserve R, a cap C on its share of the common pool, and the
pool has a size P. The rules for charging, releasing and eligibility are in
the interface document. Inside ``pxt_quota`` we keep headroom instead of
counts, so that the next eligibility is a sign test of values that move by
one. For each source the reserve headroom is R minus ``res_used`` and the cap
headroom is C minus ``pool_used``, and the pool has a total headroom of P
minus ``pool_total``. All three are signed and may go negative. From the
registered headrooms we form, for each source,

``pool_open = reserve_headroom == 0 and cap_headroom > 0 and pool_headroom > 0``

and the eligibility flop of the source is loaded with

``eligible = reserve_headroom > 0 or pool_open``

An allocation is counted at request edge 1. It is charged to the reserve
while the reserve headroom is positive, to the pool when ``pool_open`` holds,
and to the reserve in every other case, which is a late request that drives
the reserve headroom negative. The charge goes into the entry's pool bit. A
request whose source these headrooms show as ineligible is counted in
``REQ_INELIGIBLE``. The headrooms hold every allocation and release counted
before the request, while ``src_eligible`` shows them one edge later, so the
counter follows the charge and not the output. A release is counted at
completion edge 6 by that pool bit, after the slice has freed the row. Both
can happen for one source in one cycle, and the eligibility flop shows both
one edge later.

``pool_open`` is formed for each source from the registered headrooms and
the waiting release, beside the sign tests. The allocation's source and
strobe only select it, so the late strobes pass through no more logic on the
way to the headroom registers than with the sign test alone.

The charge then passes an input register in ``pxt_quota``, as a release
does. The request input register stands at the west end of the strip, and
its strobe settles last, after the Type and the home domain are decoded, so
the headroom registers step one edge later, each adding its own addend (one
down, one up, or the limit delta, with the step folded in) to its own value.
A charge waiting in that register already counts in the sign tests, the
pool route, the eligibility flops and the register read, so every output
shows the same value in the same cycle as if the headroom had stepped at
edge 1. For the same reason each limit and home register in ``pxt_regs``
merges the written bytes into its own value, and the multiplexer behind the
request address serves only the delta.

A plain read loads the read data register one edge after the access starts.
The request address is held through the access, so its decode is registered
at the start as one-hot picks (word, space, counter and source), and the
read data is an AND-OR of values and picks. ``SRC_USED`` is the limit minus
the headroom. The quota sends the selected source's headroom as it stands,
with its waiting release and charge as two flags beside it, and the register
block parks all three in the read data register (the flags in the spare bits
[15:14] and [31:30]) and subtracts one edge later. The read thus crosses the
strip to the quota and back without an adder.

Limits, the pool size and the home domains are registers in ``pxt_regs`` on
``clk``, and only the core reset resets them. A limit write changes the
headroom by the difference between the new and the old limit. For example,
if source 3 has R = 16 with 10 tags charged to its reserve and software
writes R = 4, the reserve headroom goes from 6 to -6. Source 3 is then
ineligible, and the pool is closed to it as well, because its reserve
headroom is not zero. Any of its requests still on the way are charged to the
reserve and take the headroom further down. Each release of one of its
reserve tags raises the headroom by one, and once 6 have come back the
headroom is 0 and the source may use the pool again. The adjustment crosses
the strip from the register block at the west end, so ``pxt_quota`` registers
it once on arrival. The register block therefore ends each plain access three
edges after it starts, which keeps the write response behind the change of
the headroom and of ``src_eligible``.

The ingress arbiters take L = 4 cycles from ``src_eligible`` to the request at
``req_in``, and eligibility falls two edges after the transfer that used the
last headroom. A source can therefore still send L + 2 = 6 requests after its
eligibility has fallen. These are proxied and charged to the reserve beyond
R. The table must have room for them, and for the one tag that the ready
keeps back, which gives the configuration rule of the interface document:

``sum(R) + P + 32 * 6 + 1 <= 10,240 - (poisoned tags)``

With the reset values this is 4,096 + 5,888 + 192 + 1 = 10,177, which leaves
room for 63 poisoned tags. The last 1 is there because ``req_in_ready`` needs
two IDs in the FIFOs. The last free tag therefore goes out only to a request
that transfers in at the edge after the one that brought in the request taking
the next-to-last tag. Otherwise it waits until a tag is freed. The rule keeps
``req_in_ready`` from falling for want of an ID, which matters because posted
requests must be able to pass a stalled non-posted request in the header
pipeline.

An earlier rule charged every allocation past the reserve to the pool,
beyond the cap if need be, and the pipeline model found ``req_in`` stalled
with the configuration rule kept (the design review, row 21). The late
requests of a source with a used-up reserve went to the pool. One release of a
reserve tag then made the source eligible again through its reserve while
those late pool tags were still held, and each such round added up to 6 more
tags, with no bound. For example, take ``SRC_RESERVE[0]`` = 1,
``SRC_CAP[0]`` = 0, ``POOL_SIZE`` = 0 and all other reserves 0. If source 0
sends a non-posted request to a foreign domain whenever ``src_eligible[0]``
was high 4 cycles earlier, and only the first request of each burst is
completed, the pool count in ``SRC_USED[0]`` reads 6, 12, 18 and so on,
although the limits allow 0. Charging late requests to the reserve keeps
``pool_used`` within C and ``pool_total`` within P, and bounds ``res_used``
at R + 6 while the limits stay unchanged. A source whose reserve count is
above R gets no pool tags until it is back at R.

Eligibility falls at zero headroom and not earlier. If it fell while 6 were
still left, a source with R = 4 could never use its reserve once the common
pool was full, and all sources would lose the last 6 of their reserves.
Falling at zero lets each source use all of its reserve. The 6 late requests
drive its reserve headroom down to -6, and the 32 x 6 entries that the rule
keeps free cover them.

One limit is not fixed in this revision. The slice's free-row search loses a
cycle at each change of 16-row group, so a single bank supplies at most 16
IDs in 17 cycles. When every free row of the table lies in one bank of one
slice, back-to-back requests can pull that slice's FIFO below the ready
threshold after about 30 requests, and ``req_in_ready`` falls. The promise
of no stall for want of an ID therefore holds only while the free rows lie in
two or more banks, in one slice or several.

Domain table
------------

Each path reads the domain table at its own address in each cycle, so we
keep two copies, each a ``fakeram7_256x32`` behind ``pxt_sram_256x32``. The
request copy sits by the request path and the completion copy by the
completion path. The table lies in SRAM and is not reset.

An AXI write to either window is held in one pending register on ``clk`` and
written into both copies at the same edge. It takes the address slot of both
paths for one cycle, so both input readies are low for the cycle whose slot it
uses. The copies cannot differ, even when a reset cuts a write, because there
is only one pending write. An AXI read takes one bubble on the path of the
copy it reads (``DOMAIN_REQ`` or ``DOMAIN_CPL``). A table access takes a
bubble instead of holding a stage, because the SRAM's read data lasts only
until its next read, and the model drives it unknown after a cycle with
``ce_in`` low.

A domain's proxy Requester ID may change only when it has no proxied traffic
outstanding, because completions still owed would no longer match and would
pass unrestored.

SEC-DED and poisoned tags
-------------------------

Each 64-bit word is a (64,57) extended Hamming code. The 63 bits below the
top bit are Hamming positions 1 to 63. The check bits are at the positions
that are powers of two, and the entry bits fill the other positions in
ascending order. The word stores the entry first, so Hamming position p is not
word bit p.

.. list-table::
   :header-rows: 1

   * - word bits
     - contents
   * - 56:0
     - entry bits 0 to 56, at Hamming positions 3, 5 to 7, 9 to 15, 17 to 31
       and 33 to 63
   * - 62:57
     - check bit k in word bit 57 + k, the XOR of the entry bits whose
       Hamming position has bit k set
   * - 63
     - overall parity, so that the XOR of all 64 bits is 0

The decoder recomputes the six check bits. Their XOR with the stored ones is
the syndrome, which is the Hamming position of a single flipped bit.

.. list-table::
   :header-rows: 1

   * - syndrome
     - parity of all 64 bits
     - meaning
     - status
   * - 0
     - 0
     - no error
     - 0
   * - 0
     - 1
     - bit 63 flipped
     - 1
   * - not 0
     - 1
     - one bit flipped at that position, corrected when it is an entry bit
     - 1
   * - not 0
     - 0
     - two bits flipped
     - 3

``ECC_INJECT`` flips one bit, or two adjacent bits, of the stored word after
encoding, so the bench can reach every row of this table.

An uncorrectable row stays busy and is not rewritten, so each later lookup
finds the same error and the completion is dropped as poisoned. This matters
for split reads. If the row were freed on the first error, a new request
could take the tag while the rest of the split read is still due, and those
completions would be restored to the new owner. The requester of a poisoned
tag gets no completion from us and relies on its own completion timeout.

Software frees a poisoned tag through ``POISON_FREE``. The source of the lost
entry is unknown, so its count stays charged until software returns it. Once
traffic has drained, all ``SRC_USED`` registers should read zero, and the
source that still shows a count owns the poisoned tag. The field that shows
the count gives the pool bit. For example, if source 7 still reads
``pool_used`` 1, software writes ``POISON_FREE`` with the tag in bits 13:0, 7
in bits 20:16, bit 24 set and bit 31 set. With several poisoned tags it does
not matter which tag goes with which source, because the count is returned by
source and pool bit. If traffic cannot be drained, software writes bit 31
clear and the count stays charged until the next core reset.

``POISON_FREE`` frees the tag whatever its state, so it must only name a
poisoned tag. Freeing a tag that is held, or one that waits in the pool,
would let it be given out twice. For an injected error the tag is in
``ECC_INJECT_TAG``. For a real error no register names the tag in revision A,
which is an open point of the interface. Revision B adds ``ECC_ERROR_TAG``
for it (section Revision B).

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` resets the AXI slave.
Both are asynchronous inputs. ``rst_n`` passes through a ``pxt_sync`` on
``clk`` and ``axi_rst_n`` through one on ``clk_axi``. The synchronized core
reset drives the top's flops, and a two-flop pipeline for each slice carries
it to the slice's ``rst_n``. A core reset clears the bitmaps, the pool, the
pipelines, the queues, the headroom, the counters and the registers. It keeps
the SRAM contents. The header ports hold their readies low during a core
reset. ``req_in_ready``, ``cpl_in_ready``, ``req_out_valid``,
``cpl_out_valid`` and ``src_eligible`` each come from a flop through an AND
gate with the synchronized core reset, which falls one edge before the flops
behind the ports take it. They are therefore low at the edge at which the
logic behind them enters reset, and no header is taken at that edge. The
synchronizer's first stage feeds only its second, so the flops themselves
cannot learn of the reset any earlier. Every AXI output comes straight from a ``clk_axi`` flop, so the
AXI slave and the register block see the core reset through one more flop,
``core_axi_rst_n``, loaded at every ``clk_axi`` edge. The slave's ready flops
look one edge ahead at the core reset and at the AXI synchronizer, so they are
low from the same ``clk_axi`` edge at which the register block enters reset,
and no port accepts a transfer while the logic behind it is in reset. A
transfer that lands on that very edge was taken while the register block still
ran. It is not applied and ends with SLVERR. Driving the readies from a gate
on the core reset instead would leave no time under the AXI output budget,
because the core reset can change on a ``clk`` edge between two ``clk_axi``
edges.

Core reset
~~~~~~~~~~

``rst_n`` must stay low for at least 8 edges. The table follows a reset of
exactly that length, where edge 1 is the first edge that samples ``rst_n``
low.

.. list-table::
   :header-rows: 1

   * - edge
     - top
     - slices
   * - 1 to 2
     - synchronizer output falls after edge 2
     - running
   * - 3 to 4
     - in reset (readies low, ``src_eligible`` zero, headers in flight
       discarded)
     - running, reset pipeline falls after edge 4
   * - 5 to 10
     - in reset
     - in reset
   * - 11 to 13
     - running
     - in reset
   * - 14
     - running
     - running

The 8 edges are enough for these reasons.

* The synchronizer delays the reset by two edges and does not shorten it, so
  the top is in reset for 8 edges. A slice's reset pipeline is cleared at
  once but released one flop after the other, and the slice registers its
  ``rst_n`` pin again, so each slice is in reset for 9.
* Whatever a slice sends at edges 3 and 4, while it still runs, is caught by
  top-side registers that are in reset.
* The top runs from edge 11 and the slices from edge 14. In between the top
  sends them nothing. Its pool is empty, so there is no write and no credit,
  and the earliest completion transfers at edge 12 and reaches a slice input
  register at edge 15.
* The AXI slave samples the core reset at four of its edges whatever the
  phase of ``s_axi_aclken``. It needs two of them, one to end a transaction in
  progress with SLVERR and one for the exchange with the register file to
  settle.

The tightest of these needs asks for 4 edges, so the 8 edges of the interface
document give a factor of two.

Completions for requests taken before a core reset must never reach
``cpl_in`` after it, because the reset frees their tags. This is a rule for
the integration, since the block cannot tell such a completion from a new
one.

AXI reset
~~~~~~~~~

``axi_rst_n`` must stay low for at least 4 rising edges of ``clk_axi``, which
is 8 edges of ``clk`` as long as ``s_axi_aclken`` alternates. It resets only
the slave. The register file, the limits and the header traffic run on. The
slave is in reset for 4 of its edges, starting two edges after the first one
that samples ``axi_rst_n`` low. Its outputs read low from the third rising
edge of ``clk_axi`` after the first one that samples ``axi_rst_n`` low. A
write whose address and data transferred before then is seen by the ``clk``
side at its next edge and applied. Its done flag reaches the slave within one
``clk_axi`` period and is discarded, so it cannot answer the next transaction.
This needs two edges in reset, and the 4-edge minimum gives a factor of two.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each reset runs as above. The slave's readies stay low until both have ended,
and the header readies until the core reset has ended. The two may end in
either order, and the first access after them is taken at the first edge at
which its ready is high.

RTL freeze
----------

Revision A's RTL was frozen at commit 5130d22, and the outlines below
were derived from it. Before the freeze the last changes came from a report
or a failing run.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - release registered at the quota, ``cpl_out_ready`` and
       ``req_out_ready`` selected late, quota adjust precomputed
     - placed top of the trial netlist, setup -107.4 ps on 494 endpoints
   * - late requests charged to the reserve, pool open only at zero reserve
       headroom
     - Murphi pipeline model, tags piling up beyond a source's limits

The first full pass brought no RTL change. Its slice misses (setup
in the SEC-DED stage, slew, clock slew, IR drop) and the top's clock tree are
taken up in the flow first. The known weakness of the free-row search,
which gives 16 IDs in 17 cycles when every free row lies in one bank, is kept
and listed in the design review.

Since the freeze the RTL has changed only for the reasons below. The first
change came from a routed run's report and is in the design review table
(row 45, commits 09e504b and 3b62c2e), made with the bench, coverage, mutants
and a proof of equal outputs against the earlier RTL.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ID pool clock gate enables, one-hot source in the request path
     - routed run's report
   * - header ports' ready and valid outputs and ``src_eligible`` gated by
       the synchronized core reset
     - a header taken in at the edge at which the core entered reset was lost
   * - DMWr (``8'h5B``, ``8'h7B``) proxied as a non-posted request of kind 0
     - DMWr passed through as a posted request
   * - revision B: the completion ready rule and the abort decision count an
       abort entering in its slot
     - the completion queue could overflow by one and lose a completion

From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and CI measures coverage at both levels. The
outlines set at the freeze are derived under `Slice outline`_ and
`Top outline`_.

Revision B
----------

Revision B adds a completion timeout. It is applied as a patch in ``eco/`` to
a copy of revision A and selected with the sign-off variable ``rev``
(``-D rev=b``), and it is not built yet. It keeps revision A's outlines, pins,
macro placement and power grid at both levels, and the slice utilization
rises to about 54%. It needs no new port, because revision A's slice already
carries ``lk_resp_retire`` (1 bit, driven 0), ``epoch`` (4 bits) and
``rt_credit`` (1 bit), and revision A reads neither input.

A 4-bit epoch counter at the top advances once per interval, which software
sets in ``TIMEOUT_INTERVAL``. Each entry records the epoch of its allocation.
A slice scans its rows in cycles in which its read path is idle, and it
retires an entry two intervals old. That is between one and two intervals
after the request, plus the time until the scanner reaches the row. To
retire, it rewrites the word with the retired flag set and the current epoch,
and keeps the row busy. A lookup of a retired entry returns status 2, so a
late completion is dropped. The slice then sends the retire to the top on its
lookup-result port, and the top sends a Completer Abort to the original
requester through the completion output queue. When the retire is 8
intervals old, the scanner frees the row and reports the free, and the top
returns the source's count.

With ``TIMEOUT_INTERVAL`` at 0 since the core reset, the epoch stays at 0,
nothing is retired, and revision B behaves at the header ports exactly as
revision A. Only the ``ID`` register and the registers that revision B adds
read differently, so revision A's bench runs apply to revision B unchanged
except for those registers.

Epoch and interval
~~~~~~~~~~~~~~~~~~

``TIMEOUT_INTERVAL[19:0]`` holds the interval in units of 4,096 cycles. One
unit is 3.86 us and the largest value, 1,048,575, is 4.05 s. The unit is
coarse on purpose. With the value in cycles, an interval of 1 would wrap the
epoch every 16 cycles, and each visit of the scanner would read a random age.
With this unit the smallest interval is longer than a scanner pass at full
traffic (3,501 cycles, see `Timeout budgets`_).

While the register holds N above 0, the epoch advances by one, modulo 16,
every 4,096 x N cycles. Every write to the register restarts the interval,
whatever its strobes. If the register takes the new value at edge x, the
epoch advances at edges x + 4,096 N, x + 8,192 N and so on. The register
changes before the write response is given, as a limit write does. Only the
core reset resets the register and the epoch, both to 0.

The value 0 stops the epoch. No row grows older, so a retired row that has
not reached 8 intervals stays held until a non-zero value is written. A row
that was already old enough when the epoch stopped is still retired or freed
at the scanner's next visit, because a slice sees only the epoch and cannot
tell that the timeout is off. No value is refused or raised. The limits on
the value are rules for software, given under `Choosing the interval`_.

An entry takes the counter's value in request cycle 1, when it is built. Each
slice's ``epoch`` input is driven by a top-side register that loads the
counter at every edge, and the slice registers it on entry like every input.
If the counter ticks at edge T, a slice's copy changes at T + 2. An entry
carries the new value only if it is built in a cycle after T, so its SRAM is
written at T + 3 or later and the scanner reads it at T + 4 or later. A slice
therefore never reads an entry whose epoch is ahead of its own copy. One
more register on the epoch path would break this, since the entry would then
read as 15 intervals old and be retired at once.

The age of an entry is the slice's epoch copy minus the entry's epoch, taken
as a 4-bit difference. The scanner retires a live entry whose age is 2 or
more, and frees a retired entry whose age is 8 or more. The retired-flag
write stores the slice's epoch copy of the cycle that ends at the write edge,
so the quarantine counts from the write and not from the scan. A wrapped
reading is never above the true age, so a late visit can only delay. For
example, an entry of epoch 14 reads age 1 at epoch 15 and age 2 at epoch 0.
If it is retired at epoch 0, it may be freed from epoch 8 to epoch 15. A live
row is retired if the scanner sees it within 14 intervals after it reaches
age 2, and a retired row is freed if seen within 8 intervals after age 8. A
row missed in that window waits 16 more intervals.

A retired row is held for 8 intervals rather than freed at the scanner's next
visit, which can come a few thousand cycles later. A completion that is late
by little more than the timeout would otherwise reach the tag's next owner.

Scanner
~~~~~~~

Each slice has one scanner. Its pointer steps through the local IDs 0 to
2,559 in order (row first, then bank) and wraps, and the slice's reset sets it
to 0. The scanner issues a read at an edge when, in the cycle that ends at
that edge,

* the slice's input register holds no lookup,
* the input register holds no entry write to the pointer's bank, and
* the slice's retire register is empty.

A scan read takes the lookup's path and the lookup's allocation test at the
same stages. The busy bit is read in the cycle before the SRAM samples, and
the table of unwritten IDs and both clears in flight are checked in the read
stage. A row that fails the test is skipped, whatever its word holds. This
matters after a core reset, because the SRAMs still hold entries from before
it, and a row that waits in the pool or in the table of unwritten IDs may
look old. The word is corrected in the read stage and registered, and the
scanner compares the age in the next cycle from the registered entry. This
keeps the subtraction out of completion edge 5, which is the critical stage.

.. list-table::
   :header-rows: 1

   * - allocation test
     - word
     - retired flag and age
     - action
   * - fails
     - any
     - any
     - none
   * - passes
     - correct or corrected
     - flag 0, age below 2
     - none
   * - passes
     - correct or corrected
     - flag 0, age 2 or more
     - retire
   * - passes
     - correct or corrected
     - flag 1, age below 8
     - none
   * - passes
     - correct or corrected
     - flag 1, age 8 or more
     - free
   * - passes
     - uncorrectable
     - any
     - report

The scanner counts no corrected word and writes none back, except as part of
a retired-flag write. An action loads the slice's retire register at the
second edge after the scan read. Up to two later scan reads may be in flight
by then. If one of them also needs an action, the pointer is set back to that
row, and that read and every later one in flight are dropped, so the row is
read again once the register is empty.

Retire against lookup
~~~~~~~~~~~~~~~~~~~~~

A lookup of a retired entry returns status 2, like a domain mismatch. The row
stays busy, ``lk_release`` frees nothing, and an uncorrectable word still
returns status 3. The slice takes the retired flag from the raw word and
applies the correction of that bit alone, as it does for the domain compare,
so the flag meets the late syndrome in a single XOR in completion edge 5.

The slice makes the retired-flag write at the first edge at which

* the input register holds neither a lookup nor an entry write to the row's
  bank, and
* no lookup of the same ID is in the read stage.

A lookup of the same ID in the input register is in the same bank, so the
first rule holds the write for it as well. The write stores the corrected
entry with bit 56 set and bits 55:52 set to the slice's epoch copy. It has an
encoder of its own, so an entry write to another bank does not hold it, and it
takes no error injection.

A lookup cancels the retire when it reads the word before the write and
frees the row, by a hit with ``lk_release`` or by ``lk_force``. The cancel
takes effect at the edge that loads the lookup's result. It empties the retire
register, and a retire that would load the register at that same edge is not
loaded. The hold on the read stage makes sure that the result is known before
the write can be chosen. A hit that does not end its request, such as an
early part of a split read, leaves the retire pending, and so does a lookup
that returns status 2 because of a domain mismatch. ``lk_force`` cancels
because it frees a row whatever its state. ``POISON_FREE`` names only
poisoned rows, which are never retired, so this matters only when software
breaks that rule, and it keeps a stale rewrite off a row given out again.
From the edge of the write nothing cancels the retire.

A lookup that returns status 3 and reads the word before the write cancels
in the same way, at the same edge, but frees nothing. It empties the retire
register when it holds a retire, a free or a report of that row, and a
message of that row that would load the register at that edge is not
loaded. The row
stays held and poisoned, the scanner reports it at its next visit, and only
``POISON_FREE`` frees it. The write stores the entry of the scan read, so
without this cancel it would mend a word that went bad after that read. A
completion in between had already named the tag in ``ECC_ERROR_TAG``, the
timeout freed the mended row 8 intervals later, a new request took it, and
software's ``POISON_FREE`` 10 ticks after reading the tag freed the new
owner's tag (design review, row 43). A held free of a quarantined row that
went bad gave the row away in the same way. Emptying a held report loses
nothing, because the completion loads ``ECC_ERROR_TAG`` with the same tag at
its edge 6.

A completion that transfers at ``cpl_in`` at edge t reads the SRAM at t + 4.
With the write at edge w, the two rules leave only these cases.

.. list-table::
   :header-rows: 1

   * - completion transfers at
     - its SRAM read
     - outcome
   * - w - 6 or earlier
     - w - 2 or earlier
     - A hit that ends the request cancels the retire and the completion is
       restored, so the requester gets one reply. A hit that does not end it
       is restored and the abort follows later. Status 3 cancels the retire
       and the completion is dropped as poisoned, so no abort is sent.
   * - w - 3 or later
     - w + 1 or later
     - The word reads retired, status 2. The completion is dropped and
       counted in ``CPL_DROP_UNALLOC``, and the abort is sent. A word that
       went bad after the write reads status 3 instead, and the abort is
       still sent.

A completion that would read at w - 1 holds the write until its result is
known, and one that would read at w is in the write's bank, so neither edge
can carry a write and a read of the same ID.

A free has no write, but it is sent only at an edge that loads no lookup
result. A lookup of the row that reads before the send therefore has its
result while the free is held or about to load, and one that reads at the
edge of the send or later finds the row not allocated through the clear in
flight.

Retire register and credit
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's retire register holds one message, a retire, a free or a report.
The slice sends it on the lookup-result port at the first edge at which

* it holds a credit,
* no lookup result loads the port at that edge, and
* for a retire, the retired-flag write has been made at that edge or earlier.

The message empties the register at the edge at which it is sent. A free
also clears the row's busy bit through the clear register of a released
lookup, which loads at the same edge, so the row can be pushed to the pool
again from then on. A lookup that frees a row or returns status 3 empties the
register when it holds a free or a report of that row, as it cancels a
retire. The port carries a message as follows.

.. list-table::
   :header-rows: 1

   * - ``lk_resp_valid``
     - ``lk_resp_retire``
     - ``lk_resp_status``
     - message
     - ``lk_resp_entry``
   * - 1
     - 0
     - 0 to 3
     - lookup result, as in revision A
     - entry read
   * - 0
     - 1
     - 0
     - retire
     - entry as written, with the retired flag and the retire epoch
   * - 0
     - 1
     - 2
     - free
     - entry as read
   * - 0
     - 1
     - 3
     - report of an uncorrectable row
     - local ID in bits 11:0, all other bits 0

``lk_resp_valid`` and ``lk_resp_retire`` are never high together, and status
1 is never sent with ``lk_resp_retire``.

``rt_credit`` is a pulse of one cycle. The slice holds one credit after its
reset, spends it on each message and gets it back with each pulse. The top
keeps a retire register for each slice, loaded at the edge after the slice's
message. It pulses that slice's ``rt_credit`` for the cycle after the edge at
which the register empties, and sends no pulse when it leaves reset. For an
abort the loop is 5 edges. A message sent at edge x loads the top's register
at x + 1, the abort slot is decided in the next cycle, and the abort loads the
completion input register at x + 3. The credit is high in the cycle after
that edge, the slice registers it at x + 4, and it can send its next message
at x + 5. A level would not work here. It reaches the slice two edges after
the top's register fills, so a slice could send up to three more messages
into a register of one entry.

Abort at the top
~~~~~~~~~~~~~~~~

An abort enters the completion path in an input slot of its own, as the
forced lookup of ``POISON_FREE`` does. The top decides the slot in one cycle,
holds ``cpl_in_ready`` low in the next, and at the edge that ends that cycle
loads the abort into the input register in place of a completion. It decides
a slot only when

* one of its retire registers holds a retire,
* no domain-table access, ``POISON_FREE`` slot or deferred write needs that
  cycle, since these go first,
* the ready rule has room for one more header, which is the test that would
  raise ``cpl_in_ready``, and
* either no completion was offered at the edge that starts the deciding cycle,
  or the retire has waited 32 cycles in the top's register and no forced slot
  was decided in the 19 cycles before.

A slot taken under the second part of the last rule is a forced slot. The
slices' retires are served in rotation. The ready rule counts the abort like
any header that transferred in, so the 8-entry queue still covers every
header in flight. Taking a slot in a cycle with ``cpl_in_ready`` high would
break this, because that ready was formed from a count without the abort, and
so would pushing the abort into the queue in the place of a dropped
completion. The abort reads the domain table in its own slot, so it needs a
slot at stage 0 in any case.

In the input register the abort carries a header built from the entry and,
as its domain, the entry's destination domain, which addresses the completion
copy of the domain table. A flag marks it through the stages. It sends no
lookup, sets no bit of the pool's lookup vector, and is not compared as
proxied, since the original Requester ID may equal the proxy Requester ID of
the domain. At edge 2 it takes bits 31:16 of the domain entry as its
Completer ID. At edge 6 it enters the queue and is counted in
``TIMEOUT_ABORTS``, and not in ``CPL_PASSED``. Its header is given in the
interface document. Byte Count 4 and Lower Address 0 are our own convention
for every request kind, because the entry holds neither the length nor the
address. For a split read that has already returned some parts, the
requester therefore gets those parts and then the abort.

An abort leaves after every completion of its request that hit. Such a hit
read the word at w - 2 or earlier, so its result reached the top at w - 1 or
earlier and its header entered the queue by edge w. The retire is sent at w or
later, and the abort enters the queue at least 9 edges after that.

A free returns one count of the entry's source, to the pool when the pool bit
is set and otherwise to the reserve, through the quota's adjust input, as a
``POISON_FREE`` count return does. The release input cannot take it, because
most completions in the workload end their request and use that input. A
register access that needs the adjust input in the same cycle goes first and
the free waits, so the register block keeps its timing. The count comes back
at the free and not at the abort. A source that took new tags while its
retired rows still filled the table would break the configuration rule. Frees
of several slices are served one per cycle in rotation. The top's register
empties when the quota's adjust register loads, ``src_eligible`` follows the
count as it does for a ``POISON_FREE`` return, and ``TIMEOUT_FREED`` counts
the free.

A report loads ``ECC_ERROR_TAG`` with the slice number and the local ID at
the edge after the top's register loads, and empties the register at that
edge. A completion whose lookup returns status 3 loads the same register with
its tag at edge 6, and if both come at one edge the completion's tag is
taken. Reports are not counted in ``ECC_UNCORRECTABLE``, because the scanner
finds the same row on every pass and the slice keeps no record of rows
already reported.

Forced stalls
~~~~~~~~~~~~~

A slice whose lookup register is loaded in every cycle can neither scan nor
write nor send, so the top makes room. It counts, for each slice, the
consecutive cycles in which it loaded that slice's lookup register. While
``TIMEOUT_INTERVAL`` is not 0, a count that reaches 64 makes the top hold
``cpl_in_ready`` low for the next two cycles, with no ``POISON_FREE`` slot in
them, and the count restarts. An abort may use either cycle, since it sends
no lookup. Three edges later the slice's input register holds no lookup at two
consecutive edges. Two are needed because one of them may carry an entry
write into the bank that the slice wants, and consecutive entry writes into
one slice come from different banks unless every free row lies in one bank
(`Quota and eligibility`_). In that single-bank case the pass has no bound.

Each forced abort slot is a cycle without a lookup, so it also restarts the
counts. Forced slots cost at most one cycle in 20 and the windows at most two
in 66, and a window needs 64 cycles without a slot before it, so
``cpl_in`` keeps at least 95% of cycles during a drain at full traffic.

Timeout budgets
~~~~~~~~~~~~~~~

These figures were computed from the rules above at 0.943 ns per cycle. A
slice with no lookup and no write reads one row per cycle. With one
completion a cycle spread over four slices, a slice has a lookup in a quarter
of the cycles, and with one request a cycle the pointer's bank takes an entry
write in 1 cycle of 40. The abort loop of 5 edges lets four slices send at
most 0.8 aborts a cycle.

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
     - basis
   * - scanner pass, slice idle
     - 2,560 cycles (2.41 us)
     - one read a cycle
   * - scanner pass at full traffic
     - 3,501 cycles (3.30 us)
     - 0.75 x 0.975 = 0.731 reads a cycle
   * - scanner pass, every lookup to one slice
     - 168,960 cycles (159 us)
     - one read in each window of 66 cycles
   * - wait of one abort at full traffic, no other retire waiting
     - about 60 cycles (0.06 us)
     - 32 cycles in the top's register, up to 19 for the cap, the slot and
       6 stages
   * - tags held by a failed domain, reset limits, six sources
     - 6,692
     - 6 x 128 + 5,888 + 6 x 6
   * - drain of their aborts, ``cpl_in`` idle
     - about 10,600 cycles (10 us)
     - about 0.63 aborts a cycle (estimate)
   * - drain of their aborts, a completion offered in every cycle
     - 133,840 cycles (126 us), ``cpl_in`` at 95%
     - one forced slot in 20 cycles
   * - smallest interval
     - 4,096 cycles (3.86 us)
     - above the pass at full traffic
   * - largest interval
     - 4.05 s
     - 1,048,575 units

The scanner stops while its retire register is full, so during a drain a pass
takes longer than these figures. It reads the next row only after the send,
and every row without an action between two retired rows costs a cycle, so a
slice sends a message every 5 edges only where retired rows lie side by side.
The idle drain figure is an estimate of about 0.63 aborts a cycle, with each
slice sending one message in 5.5 to 7.8 cycles. The bench does not measure
it.

Choosing the interval
~~~~~~~~~~~~~~~~~~~~~

A request's abort comes between I and 2I after it, plus the pass P and the
wait W of the abort. Its row is freed at the tenth tick after the request at
the earliest, which is at least 9I after it, so a completion must reach
``cpl_in`` within 9I of its request. A completion that comes later than I
may already have been aborted and is then dropped. Two rules follow, where D
is the longest completion delay that the fabric allows and C is the shortest
Completion Timeout of any requester.

``D / 9 <= I`` and ``2I + P + W < C``

The first keeps a late completion away from the tag's next owner. The second
makes the abort arrive before the requester gives up, since a requester that
has given up and reused the Tag would take the abort as the reply to its new
request. For D = 45 us and C = 50 us, with P = 3.30 us and W = 0.06 us, the
interval may be 2 to 6 units (7.7 to 23.2 us), and a value of 30 us would be
too long. The first rule must hold for every value written while rows are
retired. Lowering the interval from 1 ms to one unit frees every row retired
under 1 ms within about 31 us. The second rule assumes no backlog. A mass
timeout delays the last aborts by up to the drain time of `Timeout budgets`_,
about 10 us with ``cpl_in`` idle, and a starved slice by up to its pass.

A domain that stops answering holds tags for a long time. With the reset
limits, six sources that keep sending to it reach 6 x 128 + 5,888 + 6 x 6 =
6,692 tags within about 6,700 cycles, and their counts stay charged until each
row is freed, 9 to 11 intervals after its request. These six sources are then
ineligible for their healthy domains too, and the other 26 run on their
reserves of 3,328 tags with the pool empty, which still carries one request a
cycle at a round trip below about 3 us. Software can cap the sources that
address a domain it does not trust.

Errors and poisoned tags
~~~~~~~~~~~~~~~~~~~~~~~~

The scanner never retires or frees an uncorrectable row. It reports it on
every pass, and ``ECC_ERROR_TAG`` then names the tag, which settles the open
point of revision A. A retired row that goes bad in quarantine is reported
the same way and stays held. A completion that finds a row uncorrectable
cancels a retire or free still held for it (`Retire against lookup`_), so
the timeout never frees a row once a completion or the scanner has found it
uncorrectable. Software frees a poisoned tag with ``POISON_FREE`` as in
revision A. Because every completion must reach ``cpl_in`` within 9
intervals of its request, the tag is safe to free once 10 ticks have passed
since it was read from ``ECC_ERROR_TAG``. While the interval is 0, revision
A's rule applies.

A forced lookup also ends the reports of its row that have left the slice.
At completion edge 6 of a forced lookup the top empties its retire register
for the tag's slice if it holds a report of that tag, and pulses
``rt_credit`` as for any emptying, so no report of that tag is loaded into
``ECC_ERROR_TAG``. At the same edge it clears bit 31 of ``ECC_ERROR_TAG`` if
bits 13:0 name the tag and nothing loads the register at that edge. Bits
13:0 keep their value. Reports of other tags, in the same slice or another,
are served as before.

Without this, a report of tag X that was on the lookup-result port or in the
top's register when software freed X loaded ``ECC_ERROR_TAG`` with X again
afterwards. Software then took it for a new error and freed X a second time,
after a new request had taken it, and the new owner's completion was lost
(design review, row 42). Edge 6 catches every such report. The forced
lookup's edges are counted as a completion's, so it reads the SRAM at edge 4
and its result loads the lookup-result port at edge 5, when the slice can
send no message. A report sent at edge 4 is in the top's register at edge 6,
and one sent earlier is still there or has already loaded
``ECC_ERROR_TAG``. A report still in the slice is cancelled at edge 5 as
before. A completion of X that read the row before the forced lookup reaches
edge 6 ahead of it, so its load of ``ECC_ERROR_TAG`` is cleared too, and one
that reads later finds the row free. Each stage of the completion path holds
one header or one forced lookup, so no completion loads the register at the
forced lookup's edge 6. Another slice's report can, and the register then
names that tag and stays valid.

The write response of ``POISON_FREE`` comes after edge 3 of its forced
lookup, and the AXI slave takes no other access until the response has been
accepted. A read of ``ECC_ERROR_TAG`` after the write therefore loads its
data at edge 8 or later and sees the clear. A tag that the register names
with bit 31 set after its ``POISON_FREE`` belongs to a new error.

Resets in revision B
~~~~~~~~~~~~~~~~~~~~

A core reset discards every held retire, free and report, in the slices and
at the top, and every abort in the completion stages. Those requesters get no
reply from the block and rely on their own timeout. Rows in quarantine are
freed like every other row, and the reset clears ``TIMEOUT_INTERVAL``, the
epoch, the counters and ``ECC_ERROR_TAG``. After its reset a slice holds one
credit, its retire register is empty and its pointer is 0. The 8 edges of
`Core reset`_ still suffice. A message that a slice sends at edges 3 and 4 is
caught by top-side registers in reset. The credit needs no pulse after the
reset, because each slice starts with one, and a pulse that the top sent
before edge 3 is overwritten by the slice's own reset. The epoch register at
the top is in reset from edge 3 and each slice's copy from edge 5. The AXI
reset leaves ``TIMEOUT_INTERVAL``, the epoch and all retires alone.

Verification of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench has twelve runs at most. Under ``rev=b`` it runs workload, stalls,
full, quota, regs, ecc, completions and resets with seed 1, with
``TIMEOUT_INTERVAL`` at 0 except where a run writes it, and the four runs
below. The regs run checks the ``ID`` value, the read-back of
``TIMEOUT_INTERVAL`` and the new registers. The ecc run also frees a tag
that ``ECC_ERROR_TAG`` names, once after a completion found it and once
after the scan reported it, and reads the register against the model, which
clears the valid bit and keeps the tag. It reads it again after a further
scanner pass, when no report of the freed tag may have loaded it. It then
looks up a poisoned row in every other cycle for a whole scanner pass, so
that the lookup after the scanner's read of the row cancels the report at
the edge that would load it. In every revision B run the bench checks that
no request gets both the completion that ends it and an abort, or two
aborts, that an abort leaves after every restored completion of its request,
that no completion or abort is lost while ``cpl_out`` stalls, and every bit
of every abort.

The four runs exist and pass on the current patch (sign-off's bench check
at the top, 15 of 15 items). Offsets across the write, resets in each cycle
of a retire and each cycle of the credit loop are reached by random offsets
and three reset points only.

A word that goes bad after the scanner has read it cannot be made at the
ports. A word changes only through an entry write, the retired-flag write
takes no injection, and the bench may not write the SRAM model's array. The
race of the design review's row 43 is therefore covered by the model run
lifecycle_b alone. timeout_race writes its errors with ``ECC_INJECT`` into
the entries of requests that then time out, as described below.

The bench cannot see which row a free names, so it does not follow a single
free past eight intervals. timeout_interval instead holds ``cpl_out`` while
retires and frees are both due, so that frees wait in the slices behind
retires that get no abort slot. In the current run ``TIMEOUT_FREED`` read
290 before the hold, 293 after its 2,800 cycles and 311 another 800 cycles
later.

The failed-domain drain of the timeout run is not the case of the budgets
above. Its 402 tags are few and lie about ten to a bank in each slice, so
the slices' retires often come one at a time. Under a completion in every
cycle a slice sends at most one abort in 37 cycles. Its next message
reaches the top's register 4 edges after a slot is decided for it and must
then wait 32 cycles, so its next slot comes 37 cycles after the last. One
abort in 20 cycles therefore needs retires waiting in two or more slices.
From the second tick the run gives 393 aborts in 12,884 cycles, one in
32.8. The figure of one in 41 that the run also prints counts from the
domain's first abort, which comes while its requests still arrive. The run
test=timeout_drain, which is kept out of the twelve runs because it takes
170,000 cycles, builds a failed domain of the budgets' size from six
sources at the reset limits. It drained 6,428 aborts in 128,672 cycles, one
in 20.0, with ``cpl_in`` taking 95.01% of cycles.

.. list-table::
   :header-rows: 1

   * - test
     - contents
   * - timeout
     - Many requests time out under full completion traffic, four slices
       retiring back to back, with frees during full traffic and
       ``src_eligible`` and ``SRC_USED`` checked against the model. A phase
       with ``cpl_out_ready`` low for 1,000 cycles while retires wait. A
       phase with every completion to one slice and dead requests in that
       slice. A mass timeout of a failed domain, printing the accepted share
       of ``cpl_in`` and the spacing of the aborts during the drain, with
       aborts at least 20 cycles apart and those of one slice at least 37.
       Each abort is checked to leave after the second tick following its
       request, and before the third when no retire waits and completions
       are spread over the slices, and no tag is given out again before the
       tenth tick after its request.
   * - timeout_race
     - Completions of a timed-out request offered at every cycle offset
       across the retired-flag write, in a slice kept otherwise idle so that
       the scanner's timing is known, with ending and non-ending completions
       and split reads timed out after each of their parts. Credits are
       returned around the write by varying the abort slots. Each round
       adds three requests whose entries are written with an error. One has
       a single-bit error in a field that the abort or the free reads back
       and races its retire like the others. One has a double-bit error and
       is looked up in every third cycle across the scanner's pass, so that
       a lookup of the row follows the scanner's read of it by one or two
       cycles and can cancel the report as a poisoned lookup. One has a
       double-bit error and is left to the scanner, and in the first round
       its report must reach ``ECC_ERROR_TAG`` past the row's timeout.
       Neither double-bit row may be retired or aborted, and both are then
       freed through ``POISON_FREE``. The run prints the lookups restored
       after correction, dropped as retired and dropped as poisoned, and
       the reports read. A last phase makes two rows of one slice
       uncorrectable while the other slices hold retires behind a stalled
       ``cpl_out``, so that the scanner's reports are taken at the top while
       retires wait; both tags must load ``ECC_ERROR_TAG`` and every dead
       request must still get exactly one abort.
   * - timeout_interval
     - ``TIMEOUT_INTERVAL`` at 0, 1 and 1,048,575, writes under traffic in
       each cycle around a tick, lowering and raising the value with rows
       retired, requests taken in each cycle around a tick, and entries of
       every epoch retired and freed across the wrap. ``cpl_out`` is held
       for 2,800 cycles while retires and frees are due, so that frees wait
       in slices without a credit, and ``TIMEOUT_FREED`` is read before, at
       the end of and after the hold.
   * - timeout_reset
     - Entries left in every row before a core reset, with no abort allowed
       for a tag not given out since. A core reset in each cycle of a retire,
       from the scan read to the queue, and in each cycle of the credit loop.
       An AXI reset during a ``TIMEOUT_INTERVAL`` write. A double-bit error
       in a live row, checked through ``ECC_ERROR_TAG``. A retired row cannot
       be made uncorrectable at the ports.

The Murphi models of revision B, runs lifecycle_b and pipeline_retire, are
described under `Protocol models`_. The placed revision B slice must show the
retired flag's path through completion edge 5 at the slow corner in its run
record.

Sizes and margins
-----------------

Slice outline
~~~~~~~~~~~~~

A ``fakeram_256x64`` is 16.72 by 42 um, or 702 um2. Two rows of four macros
with two pin channels of at least 14 um give a width of 4 x 16.72 + 2 x 14 =
94.9 um, so the slice is about 95 um wide. The channels must be 14 um at
least, because rows shorter than that beside a macro get no tap cells unless a
tapcell trial shows otherwise, and the bank buffers in the channels need taps.
The three rows take the lower 126 um, and the third holds only banks 8
and 9.

Utilization is the standard-cell area, taps included and fill excluded, over
the core area left by the macros. At 50% that area is twice the cell area, so
the height is

``height = (BANKS x 702 um2 + 2 x cell area) / 95 um``

The plan's first estimate of 140 um, with eight banks, gave 13,300 um2, or
0.145 um2 a cell for the expected 26,500 cells. The trial netlist came out
leaner. With eight banks ORFS synthesis gave 18,844 cells and the placed slice
19,382 cells besides taps, and with ten banks synthesis gave 22,891 cells, so
each bank costs about 2,000 cells. Ten banks bring the slice nearest the
planned 26,500 placed cells, so ``BANKS`` is 10. The floorplan stage derives
the height from the synthesized cell area, scan flops and taps included, for
50%, and the run record of the trial netlist gives the result.
Revision B's 8% more logic gives about 54% in the same outline.

At RTL freeze the outline was set from the first full pass (run
pass-slice-6), in which the floorplan height of 148.50 um gave 51.4% after
placement and 54.9% after routing. The tree, its delay buffers, 1,042 hold
buffers and the repairs added 11% to the cell area, which reached
3,894.6 um2 with taps. The height that gives 50% for that area is

``height = (10 x 702.24 um2 + 3,894.6 um2 / 0.5) / 95.04 um = 155.85 um``

which rounds up to a whole pair of rows as 156.06 um. The frozen slice is
95.04 by 156.06 um, or 14,832 um2, and the floorplan stage takes that height
instead of deriving one. The same cell area gives 49.9% in it, and the area
placed before the tree about 46.7%.

Top outline
~~~~~~~~~~~

Four slices of 95 um with three channels of 10 um make 410 um, and 420 um
leaves a margin at both ends. The height is 140 um of slices, 50 um of strip
and 10 um of margin for the slices to grow from the trial netlist, or 200 um.
This gives a ratio of 2.1. The strip must hold the two table SRAMs, which are
8.36 by 42 um, beside the paths' columns, with the logic lined up under the
pins above it.

The floorplan stage derives the outline from the slice's abstract. The
slices stand flush with the west and east edges, so the width is four slices
and three channels, 4 x 95.04 + 3 x 10.044 = 410.29 um, with no end margin.
The strip would hold the top's cells at 50% in 30.86 um, but a table SRAM
with its halos and 16 rows above it needs 50.32 um, which rounds up to
50.76 um in whole pairs of rows, so the SRAM sets the strip. At RTL
freeze the top is 410.29 by 156.06 + 50.76 = 206.82 um, or 84,857 um2, with a
ratio of 1.98. A slice's M5 pins meet the top's tracks only where the slice
stands on a multiple of the M5 pitch (0.048 um), so global route moves
slices 1 to 3 by 12 to 24 nm, and the channels come out at 10.032, 10.080
and 10.032 um.

Planned and measured size
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan sized the slice at about 26,500 placed cells and the top at about
14,500 cells of its own. The figures below are the synthesized netlists of
the release build (run rc1, ``make signoff`` in a clean clone of commit
75fc7cb) and the routed databases of the signed-off runs; they
replace the plan's estimates for the integration of either level.

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - synthesized, revision A
     - synthesized, revision B
     - routed, revision A
   * - slice
     - 26,500 placed
     - 23,051 cells and 10 SRAMs
     - 25,566 cells (+10.9%)
     - 26,402 cells (pass-slice-19)
   * - top, own cells
     - 14,500
     - 42,012 cells, 2 SRAMs, 4 slices
     - 43,561 cells (+3.7%)
     - 53,638 cells (pass-top-18)

The slice came out near its plan. The top has almost three times the
planned cells. Its netlist is flat, so logic cells cannot be told apart by
unit, but its 6,623 registers and 248 clock gates can: the completion path
1,979 registers (the completion output queue and its stage registers), the
register block 1,812 (the per-source and per-domain registers and the read
data path), the quota 1,073 (headroom, used and reserve counts of every
source), the ID pool 884 and the request path 854 (the request output queue
and its stages), the clock and reset block 13 and the two domain tables' access 8. The plan had counted the
queues and the per-source registers as a few hundred flops each; with
their write enables, read multiplexers and clock gates they make most of
the top's logic. The routed top adds 8,265 hold buffers from the flow
(design review, fault 12) and the tree, which is most of the difference
between its synthesized and routed counts. Revision B adds the retire queue
(285 registers) and the timeout interval register at the top, and the
scanner, the retire stage and the entry's epoch and retired-flag logic in
each slice.

Timing of the lookup stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

Completion edge 5 is the critical stage, from the SRAM clock to the slice
output register. The estimate below is at the slow corner.

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - SRAM clock to output, 218 ps typical with 10% derate
     - 240
   * - wire from the lower SRAM row to the decoder
     - 50
   * - 10-to-1 bank multiplexer
     - 70
   * - SEC-DED syndrome, correction and status
     - 340
   * - setup
     - 30
   * - setup uncertainty
     - 28
   * - 5% on-chip variation on the 460 ps of cells and wire
     - 23
   * - total
     - about 780
   * - period
     - 943

This leaves about 160 ps, and placed timing of this stage will be recorded
with the trial netlist. The free-ID search and the eligibility update are the
other stages expected to be close. They are split in the RTL if placed timing
shows they must be.

Slice port budget
~~~~~~~~~~~~~~~~~

Each slice port is registered inside the slice, with no logic between the pin
and its flop, and on the top side. The longest crossing runs from the far
slice to the far path across the strip, about 350 um, and costs about 150 ps
at the slow corner with buffers. We give the top side 55% of the period (519
ps) and the slice side 45% (424 ps).

.. list-table::
   :header-rows: 1

   * - top side of a slice port
     - ps
   * - flop clock to output
     - 45
   * - strip crossing of 350 um
     - 150
   * - setup
     - 30
   * - setup uncertainty
     - 28
   * - on-chip variation
     - 10
   * - total
     - about 263
   * - budget
     - 519

The rest covers differences in clock arrival between the top and the slices
and routing detours. The slice side holds only a pin-to-flop or flop-to-pin
path, well within 424 ps. These figures are estimates until the first placed
top.

Output queues
~~~~~~~~~~~~~

The input ready is registered, so at the edge that loads it, the queue must
have room for the headers in the stages ahead of it, for one header that may
transfer in at the next edge, and for the head, which cannot yet count as
gone. With the output always ready the queue holds one header in steady
state, so a queue of that size keeps the input ready in every cycle.

.. list-table::
   :header-rows: 1

   * - path
     - stage registers ahead of the queue
     - depth
   * - request
     - 2 (edges 0 and 1)
     - 4
   * - completion
     - 6 (edges 0 to 5)
     - 8

When the output stalls, the queue fills to its depth and the input ready
falls, and nothing already taken in is lost.

ID FIFO depth
~~~~~~~~~~~~~

The credit of an ID rides on its entry write. An ID taken at edge n loads the
write register at the same edge, and its credit reaches the slice input
register at edge n + 1. The slice's credit flag rises at edge n + 2, a slice
that already has a row found pushes at edge n + 3, and the ID enters the FIFO
at edge n + 4, so it can be taken at edge n + 5. One slice can supply an ID in
each cycle when its FIFO covers this loop of 5 edges, and the depth of 8
leaves three edges for the slice's search pipeline. A deferred write holds its
credit back for up to three more cycles, but both readies are low for that
time, and the pool serves at most one more request meanwhile.

Power and IR drop
~~~~~~~~~~~~~~~~~

For analysis each ``fakeram_256x64`` draws 3 mW and each ``fakeram7_256x32``
1.5 mW, so the 42 SRAMs draw 40 x 3 + 2 x 1.5 = 123 mW. The 120 mW of the
slice SRAMs lie under the four slices, about 2.2 W/mm2 over 53,200 um2.

Static drop must stay within 3% on each rail, and the drops of the two levels
add, so the limit is divided as 2.5% for the top and 0.5% for a slice. A slice
is small and its straps meet the top's grid over its whole area, so its own
drop is small. Most of the drop is in the top's M8 and M9 grid between the
bumps and the slice row.

The top is fed from bumps on a 50 um pitch for each rail, about 32 per rail
over the die (estimate). Each bump is a 16 um pad that feeds the M9 straps
under it, which spreads its current better than a single point would. If the
first analysis is over the top's share, the pitch over the slice row tightens
to 40 um. The integration notes state this bump assumption.

Protocol models
---------------

Two Murphi models check the ID life cycle for every order of events, at sizes
far below the block's. ``make model`` checks them with rumur on two threads,
and a run passes only when rumur reports no error within 300 s.

The message model (``pxt_lifecycle.m``) follows each tag through take, entry
write, request, split completions, release, poisoning, ``POISON_FREE``, stray
completions, the revision B retire and quarantine, and the core reset. It has
2 tags, 2 sources and 2 domains, with one request outstanding per source. It
does not model cycles.

The pipeline model (``pxt_pipeline.m``) fires one rule per edge of ``clk``. It
holds the free-ID FIFOs and their credits, the pool's choice of a head against
the lookup's bank, the deferral buffer, the table of pushed IDs not yet
written, the busy bitmap with its two-stage search, and single-ported banks.
It leaves out revision B, resets, poisoning and ``POISON_FREE``, output
stalls, domain-table bubbles, more than one source, and tags whose bank is
``BANKS`` or more. Its FIFOs are 4 deep (2 in run pipeline_slices) rather
than 8. It returns a slice's credit when the ID is popped, which matches the
RTL except for a deferred write, whose credit the RTL holds back until the
write leaves. A request that waits at ``req_in`` for want of a tag is an
error unless the run allows it.

The pipeline model has one source with R = 1, C = 0 and P = 0 and no arbiter
delay, so the source has 2 late requests and at most 3 tags held. Its 4 tags
meet the configuration rule exactly (1 + 0 + 2 + 1), so with these limits no
run fills the table or stalls a request. The two runs that allow a stall
therefore take R = 2, which breaks the rule on purpose and lets the table
fill, so that they still reach full tables and stalled requests. An
invariant checks that the pool
counts stay within C and P and that ``res_used`` stays within R + 2. The
search covers 2 rows a bank and has no 16-row groups, so the model
cannot show the one-bank limit of `Quota and eligibility`_.

.. list-table::
   :header-rows: 1

   * - run
     - model and size
     - states
     - time
     - result
   * - lifecycle
     - message, 2 tags, 2 sources, 2 domains
     - 4,047,780
     - 170 s
     - no error
   * - pipeline_banks
     - pipeline, 1 slice of 2 banks and 2 rows, reserve of 2, stall for a
       tag allowed
     - 567,911
     - 32 s
     - no error
   * - pipeline_slices
     - pipeline, 2 slices of 2 banks and 1 row, reserve of 2, stall for a
       tag allowed
     - 263,613
     - 15 s
     - no error
   * - pipeline_quota
     - pipeline, 1 slice of 2 banks and 2 rows, stall for a tag an error
     - 142,585
     - 7 s
     - no error

``make model REV=b`` runs the two revision B models instead. The message
model of revision B (``pxt_lifecycle_b.m``) keeps each row's age as the
epoch counter minus the row's epoch, modulo 16, and a tick ages every
allocated row. It holds the scanner's retire, free and report, the
retired-flag write, the slice's retire register with its credit, the
lookup-result port, the top's register, the aborts, ``ECC_ERROR_TAG``,
words that go bad at any time, completers that answer within 9 ticks or
never, software that polls ``ECC_ERROR_TAG`` and writes ``POISON_FREE`` 10
ticks after it read a tag or once a poisoned request has drained, and the
core reset. It checks that no request gets two replies, that no completion
reaches a tag's next owner or finds its own request's tag free, that the
counts match the tags charged, that one credit is in the retire loop, and
that every request can end and every tag return. It has 1 tag, 1 source and
2 domains, with reads split in two parts. Two tags did not finish within the
time limit, so the cases that need two tags, such as a forced lookup of one
tag while another is reported, are argued in `Errors and poisoned tags`_
and not checked.

Run pipeline_retire sets ``REVISION_B`` in the pipeline model. It adds the
scanner, the retire register, the retired-flag write and its hold, the
credit pulse, the top's register, the abort slots and the core reset, at
one slice of 2 banks and 2 rows, one source and one completion at a time in
the lookup stages. It checks that a request gets exactly one reply, that a
lookup's status matches the tag's state, that one bank takes one access per
edge, that no tag is given out before its request's reply, the counts and
the credit loop. It leaves out uncorrectable words and reports.

.. list-table::
   :header-rows: 1

   * - run
     - model and size
     - states
     - time
     - result
   * - lifecycle_b
     - message, revision B, 1 tag, 1 source, 2 domains
     - 278,418
     - 4 s
     - no error
   * - pipeline_retire
     - pipeline, revision B, 1 slice of 2 banks and 2 rows, one lookup in
       flight
     - 2,248,476
     - 96 s
     - no error

The models forced these decisions, which the sections above describe.

* A lookup tests the busy bit and the table of unwritten IDs in its decode
  cycle, and an ID leaves that table at the edge of its SRAM write.
* A deferred write issues at the first edge without a conflict, at most three
  cycles after it was deferred (design review, row 20).
* Stage 1 of the free-ID search skips the bank held in stage 2.
* After a core reset, requests wait until the pool holds two IDs.
* A release reaches the counts at completion edge 6, after its row is freed.
* The pool takes a charge only from a source whose reserve is used exactly
  up, and a late request is charged to the reserve (design review, row 21).
* In revision B a retire is cancelled only by a lookup that frees its row or
  returns status 3 (design review, row 43), and the retire goes on the
  lookup-result port behind every earlier lookup result.
* In revision B software writes ``POISON_FREE`` only once no completion can
  still name the tag, and the scanner skips uncorrectable rows.
* In revision B a completion must reach ``cpl_in`` within 9 epoch ticks of its
  request.
* In revision B a forced lookup ends the reports of its tag that have left
  the slice and clears the valid bit of ``ECC_ERROR_TAG`` (design review,
  row 42).

Verification
------------

The top-level bench ``tb/mazama_pxt_tb.sv`` drives both header links, the AXI
slave and both resets, and a reference model predicts every header, counter
and register. In every run the bench checks each header that leaves against
the model, the latency of each header against the limits of the interface
document, ``src_eligible`` in each cycle, and that ``s_axi_aclken``
alternates. A run is chosen with ``+test=`` and ``+seed=``.

.. list-table::
   :header-rows: 1

   * - test
     - seeds
     - contents
   * - workload
     - 1
     - random traffic over 12 domains with both outputs always ready,
       accepted cycles measured over 8,000 edges against the 95% target
   * - stalls
     - 1, 2
     - random and long stalls on both outputs, split reads, Completer ID
       changes under traffic
   * - full
     - 1
     - the table filled to its last tag with one tag poisoned, then one slice
       at a time turned over while the other three stay full, which forces
       deferred writes, then a second fill
   * - quota
     - 1
     - every source at its reserve and cap with sum(R) + P + 32 x 6 + 1
       equal to the table, bursts of late requests held while one reserve
       tag is released, a reserve cut below what a source holds, limit and
       pool-size writes under traffic
   * - regs
     - 1
     - reset values over the map, writes with random strobes and read-back,
       domain-table writes under traffic, a write and a read offered together
   * - ecc
     - 1, 2
     - a single-bit error at every word position in every slice, double-bit
       errors on split reads, ``POISON_FREE`` in each of its forms
   * - completions
     - 1, 2
     - the end-of-request rule at its limits, tags in the pool or never given
       out, banks of 10 or more, completions from the wrong domain, duplicates
   * - resets
     - 1, 2
     - each reset alone and both together under traffic, and a reset in each
       cycle of a domain-table write and read

All twelve runs pass under the sign-off command at the current RTL, and the
workload run takes a header in 100% of cycles on each link. The design review
table lists which run covers each of its cases, and which flow runs are still
to come.

Reference documents
-------------------

* PCI Express Base Specification, Revision 6.0
* AMBA AXI and ACE Protocol Specification
