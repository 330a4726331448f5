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
The registers see the edge 344 to 681 ps after ``clk`` at the slow corner
(mean 616 ps; 280 to 521 ps at TT; signed-off run pass-top-18, own clock
report), the core reset synchronizer's output register being clocked 250
ps ahead of the mean on purpose. The slices' clock pins see it 323 to 341
ps after ``clk`` at SS, and the two domain-table SRAMs 558 to 569 ps.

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
the power of the sustained-traffic workload. Our own analysis of the
signed-off runs pass-top-18 and pass-slice-19 reads 1.79% on VDD and 1.31%
on VSS at the top and 0.45% and 0.41% in a slice, 2.24% and 1.72%
together. Sign-off's own IR check passes at both levels.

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
Completion timeout, revision B). Its ports, outline, pin order, macro
placement and power grid are those of revision A, and its sign-off holds the
outline and pins to revision A's final databases, so the station's wiring
and floorplan do not change between the two.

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

The timing and power figures above are revision A's. Revision B's layout
has not been signed off yet, and its figures will be given here when it is.
