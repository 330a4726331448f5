Mazama-PXT design review
========================

The architecture plan was reviewed by reading it against the requirements,
before any RTL or layout existed. The review worked concrete cases through the
plan step by step (pin and area counts against the floorplan, timing budgets
across the boundaries, clock and power plans, and the design's own hazards),
recomputed its budgets and kept only faults that a case could show. The first
review found the 13 faults in rows 1 to 13, and the plan was fixed. A second
reading of the fixed plan found the six cases in rows 14 to 19. The two
Murphi models described in the specification, section Protocol models, found
the cases in rows 20 and 21. The routed top of run pass-top-12 gave the
timing fault in row 45.

A fault is high when it gives wrong data, loses a header or leaks a tag in
normal operation, or misses a target. It is medium when it needs a limit case
or costs area, timing or throughput. A bench run is named by its test (bench
run test=stalls) and a model run by its name in ``make model``. Runs marked
planned do not exist yet. The fixes are described in the specification.

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 32 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 1-byte read (Length 1, first byte enables 0001) returns one CplD with
       Length 1 and Byte Count 1. The plan freed the tag only when Byte Count
       equalled the 4-byte payload, so the tag and the source's count never
       came back. Zero-length and unaligned reads leaked the same way.
     - high
     - A CplD ends its request when Byte Count + Lower Address[1:0] <= 4 x
       Length, with Length 0 read as 1,024 DW and Byte Count 0 as 4,096
       bytes.
     - bench run test=completions, with split, partial, zero-length, Length 0
       and Byte Count 0 completions
   * - 2
     - A 512-byte read returns as eight completions. The first finds a
       double-bit error and the tag was freed, a new request took it, and
       completions 2 to 8 were restored to the new owner. The last one freed
       the new owner's tag.
     - high
     - An uncorrectable row stays busy and poisoned, and each completion that
       names it is dropped and counted. Software frees it with
       ``POISON_FREE`` and returns the count of the source found after
       draining.
     - bench run test=ecc, with a double-bit error on a split read followed
       by more completions and new allocations
   * - 3
     - ``cpl_out_ready`` stays low for several cycles while a completion
       arrives in each cycle. The lookup stages could not hold, because the
       SRAM read data lasts one cycle, so five results reached the restore
       stage with nowhere to go and their tags already freed.
     - high
     - Both paths are fixed-latency pipelines that do not hold. Each ends in
       an output queue (4 entries for requests, 8 for completions), and the
       registered input ready is given only against free queue space.
     - bench run test=stalls, with random and long stalls on both outputs
   * - 4
     - Counting each register through the slice input register, the SRAM, a
       slice output register and one more top-side register gave 8 or 9
       cycles for a completion against the limit of 9, with no room for a
       wire stage.
     - high
     - The bank multiplexer and the SEC-DED decode share one stage (about 780
       of 943 ps, estimate), and the slice output feeds the restore stage
       directly. A completion takes 7 edges and a request 3.
     - latency checked on each header in every bench run; the routed slack
       of completion edge 5 in run pass-slice-7 is -57.0 ps at the slow
       corner, where the SRAMs are clocked no more than 19 ps ahead of the
       registers after routing (open)
   * - 5
     - Software changes domain 5's proxy Requester ID. The request copy was
       written first, and a reset cut the waiting write to the completion
       copy. Requests were stamped with the new ID and completions compared
       with the old one, so they passed unrestored and their tags leaked.
     - high
     - One pending register writes both copies at the same edge, and both
       paths take a bubble. A domain's proxy Requester ID may change only when
       it has no proxied traffic outstanding.
     - bench run test=regs, with table writes under traffic and read-back of
       both copies, and bench run test=resets, with a reset in each cycle of
       a table write
   * - 6
     - In revision B four slices find old rows in one cycle while lookups and
       traffic fill the result ports and the completion queue. A retire that
       was not taken was lost with its tag freed, no Completer Abort and the
       count never returned. Holding it back needed a signal from the top,
       and revision B may add no port.
     - high
     - Revision A's slice carries ``lk_resp_retire``, ``epoch`` and
       ``rt_credit``, tied off. A slice scans only in idle cycles, holds one
       retire and sends it on a credit. The top queues one retire per slice
       and stalls ``cpl_in`` for a cycle when a retire has waited too long.
     - revision B bench run test=timeout, with many entries timing out under
       full completion traffic (planned)
   * - 7
     - With eight banks a slice the SRAMs alone drew 99 mW (123 mW with ten),
       most of it over the slice row. Scaled from a stock block of the kit
       (2.7% at 1.6 W/mm2), bumps taken as single points 50 um apart gave
       about 3.3% at the top before logic power, against a first top share
       of 2.0%.
     - high
     - The 3% limit is divided as 2.5% for the top and 0.5% for a slice. Each
       bump is modelled as a 16 um pad over the M9 straps, 50 um apart for
       each rail, and the pitch over the slices tightens to 40 um if the
       first analysis needs it.
     - ``ir_drop_pct`` of the routed slice in its sign-off run passes 0.5%
       with M5 straps every 2.7 um (run pass-slice-7), and the routed top's
       sign-off ir passes 2.5% with ideal supplies on its M9 pins (run
       pass-top-7). Our own script with the bump model reads 3.64% on VDD
       and 3.77% on VSS at the top, with the slices at 57 mW each, and 1.04%
       on the slice's VDD (open, signoff/pending)
   * - 8
     - In revision B tag X is retired, a new request takes X, and the late
       completion matches the new entry and goes to the wrong requester. A
       core reset does the same, since it frees every tag.
     - medium
     - A retired entry keeps its row busy with the retired flag, and a lookup
       of it returns not allocated (the quarantine is lengthened in row 16).
       For a core reset the specification states the integration rule that
       completions of earlier requests must not arrive after it.
     - message model run lifecycle, bench run test=resets, whose fabric model
       drops every completion still owed when a core reset arrives, and
       revision B bench run test=timeout (planned)
   * - 9
     - With request A in stage 1 and B in stage 0, a ``req_out`` stall held
       the stages, but the table SRAM sampled B's address and A was stamped
       with B's proxy Requester ID. Holding ``ce_in`` low does not help,
       because the SRAM model then drives its output unknown.
     - medium
     - No stage holds (row 3), and a table access takes a bubble.
     - bench run test=stalls, with mixed destination domains and each
       stamped ID checked
   * - 10
     - A source takes its last capped tag and its eligibility falls a cycle
       later, but the requests already granted by the arbiters still arrive.
       With all sources doing this, a source below its reserve found no free
       ID, and ``req_in`` stalled with posted writes behind a non-posted
       request.
     - medium
     - The arbiter latency is stated (L = 4), and software keeps sum(R) + P +
       32 x 6 within the table less its poisoned tags. Row 18 changes where
       eligibility falls.
     - bench run test=quota, with every source at its reserve and cap and the
       arbiter latency modelled
   * - 11
     - Source 3 has R = 16 with ten tags charged to its reserve, and software
       writes R = 4. Releases then refunded the pool for tags it never
       charged, and the pool was over-committed. An AXI reset alone also
       returned each limit and home domain to its reset value under traffic.
     - medium
     - Each entry records where it was charged, and its release follows that
       bit. A limit write changes the headroom by the difference. Limits and
       home domains are on ``clk`` and only the core reset resets them.
     - bench run test=quota, with limit and pool-size writes under traffic,
       and bench run test=resets, with an AXI reset alone in mid-traffic
   * - 12
     - With ``clk_axi`` on its own port the tree builder built each clock
       alone. The ``clk`` tree follows the slice insertion delay of about
       300 ps and the small ``clk_axi`` tree came out near 100 ps, so each bit
       read across the two needed about nine hold buffers, some 10,000 in
       all (estimates).
     - medium
     - ``clk`` is the only clock input. ``clk_axi`` is a gated branch of its
       tree, enabled by ``s_axi_aclken``, with a generated clock on the
       gate's output. A bench assertion checks that ``s_axi_aclken``
       alternates.
     - the assertion in every bench run. The routed slice has 947 hold
       buffers (run pass-slice-7). At the top the generated clock on the gate
       made the tree builder clock the gate at 865 ps, far behind the
       registers, so the tree is built for ``clk`` alone. After the tree the
       top took 5,434 hold buffers and still missed hold by 215.8 ps at FF,
       the worst into the ``clk_axi`` branch (run pass-top-5). That miss came
       from the timer giving ``clk_axi`` the slow corner's source latency at
       the fast corner with both corners loaded; the flow now times the AXI
       slave on ``clk`` and its gate is fed from the tap that puts its
       registers on the mean register (5.7 ps ahead of it at SS, run
       pass-top-8). The routed top has 6,877 hold buffers; hold passes in
       func mode at every corner and misses by 9.9 ps at FF in shift mode,
       on the AXI slave's write data inputs (run pass-top-8). With the
       regional trees (run pass-top-12) the top has 10,240 hold buffers and
       misses by 6.6 ps at FF in both modes on scan paths of the request
       path, while the AXI slave's inputs pass; the slice (run
       pass-slice-12) passes hold in both modes after the ECO's hold step,
       with 982 flow and 50 ECO buffers (open at the top)
   * - 13
     - Two rows of four 16.72 um SRAMs in a 90 um slice leave two channels of
       11.56 um. Rows shorter than 14 um beside a macro get no taps, and each
       bank's hold buffers must sit in those channels.
     - medium
     - Each channel is at least 14 um unless a tapcell trial shows shorter
       rows tapped. The slice grew to about 95 by 140 um and the die to about
       420 by 200 um.
     - channel widths in the floorplan check of the placed slice (``make
       slice-check``), and sign-off's placement check of the routed slice,
       which finds every cell within reach of a tap (pass)
   * - 14
     - A request from domain 1 proxied into domain 2 holds tag T. A stray
       completion from domain 3 with domain 3's proxy Requester ID and tag T
       was restored to the domain 1 requester, and if it ended the request it
       freed T while domain 2's completion was still due.
     - high
     - The entry stores the destination domain and the lookup carries
       ``lk_dom``. A mismatch returns not allocated, so the completion is
       dropped and counted and the row stays held.
     - bench run test=completions, with completions from the wrong domain
   * - 15
     - With three slices full, the fourth slice's 4-deep FIFO could not
       cover its credit loop and supply an ID in each cycle. When its only
       head was in the bank of the lookup reaching the SRAMs at the same
       edge, the write could neither go ahead nor wait, because the request
       path does not hold.
     - high
     - The FIFOs are 8 deep, so one slice can supply an ID in each cycle. A
       blocked write goes into a two-entry deferral buffer, and both input
       readies are low while it is not empty, which bounds the buffer at two
       and empties it within four cycles.
     - pipeline model runs pipeline_banks and pipeline_slices, and bench run
       test=full
   * - 16
     - In revision B a retired row freed on the scanner's next pass can be
       taken by a new request a few thousand cycles after the abort. A
       completion that is late by a little more than the timeout then reaches
       the new owner.
     - high
     - A retired row is freed only when its retire epoch is 8 intervals old,
       and the interval is chosen so that the fabric delivers no completion
       later than that.
     - message model run lifecycle, and revision B bench run test=timeout
       (planned)
   * - 17
     - In revision B a completion arrives after the retired-flag write and
       cancels the retire. The completion is dropped because the entry is
       retired and the abort is cancelled, so the requester gets no reply.
     - medium
     - A lookup may cancel a retire only before the retired-flag write is
       sent. After that the completion is dropped and the abort is always
       sent.
     - message model run lifecycle, and revision B bench run test=timeout
       (planned)
   * - 18
     - Eligibility fell while 6 of headroom were left. With the common pool
       full, a source with R = 4 was never granted, and each source lost the
       last 6 of its reserve.
     - medium
     - Eligibility falls at zero headroom. Counts may pass the limits for
       requests already granted, and the 32 x 6 entries that the
       configuration rule keeps free cover them.
     - bench run test=quota, with the pool full and ``src_eligible`` checked
       in each cycle against the model
   * - 19
     - In revision B the source's count was released when the abort was
       sent. The source then took new tags while its retired rows were still
       in quarantine, rows in use went past the configuration rule, and
       ``req_in`` stalled for want of an ID.
     - medium
     - The count is released when the row is freed, which the slice reports
       on the lookup-result port with a status of its own.
     - message model run lifecycle, and revision B bench run test=timeout
       (planned)
   * - 20
     - One slice supplies every ID and a write is deferred because the lookup
       at its edge reads its bank. The two completions already taken in name
       the same bank, so the write waits three cycles. The specification said
       that a deferred write issues in the next cycle.
     - medium
     - None needed. The wait is bounded because ``cpl_in_ready`` falls at the
       deferral, and the specification now states three cycles.
     - pipeline model runs pipeline_banks and pipeline_slices, and bench run
       test=full, which forces deferrals
   * - 21
     - The quota rule did not keep ``req_in_ready`` from falling for want of
       a tag. Late requests of a source with a used-up reserve were charged
       to the pool, beyond the cap if need be. One release of a reserve tag
       made the source eligible again while those pool tags were still held,
       so each round added up to 6 tags with no bound. With
       ``SRC_RESERVE[0]`` = 1, ``SRC_CAP[0]`` = 0, ``POOL_SIZE`` = 0 and only
       the first request of each burst completed, the pool count of source 0
       read 6, 12, 18 and so on.
     - medium
     - The pool takes a charge only when the source's reserve headroom is
       zero and the cap and the pool have headroom, and every other charge
       goes to the reserve. Eligibility is the reserve headroom above zero or
       that same pool condition. The configuration rule gains 1 for the tag
       that the ready keeps back. Still open is a single bank, which supplies
       at most 16 IDs in 17 cycles because the search loses a cycle at each
       change of 16-row group. When all free rows lie in one bank of one
       slice, ``req_in_ready`` can fall after about 30 back-to-back requests.
       A fix needs a change to the slice's search, which this revision does
       not make.
     - pipeline model run pipeline_quota, and bench run test=quota
   * - 45
     - After routing (run pass-top-12) the top missed setup by 177.2 ps at
       SS on 1,484 endpoints, the worst at the clock gate enables of the ID
       pool's FIFO entries and, at -164.6 ps, of its write registers. Each
       enable waited for the whole allocation. The deferred write's slice
       and bank picked a bit of the lookup vector, that bit blocked heads,
       the blocked heads set the rotating choice, and the choice set the
       pop and each entry's shift and fill, about 20 cells and 826 ps of
       logic. An enable has about 720 ps, because the gate sees the edge
       about 100 ps before its registers and the ICGx1 setup is about
       94 ps. The same chain also failed at D pins: the FIFO entries
       (-57.7 ps), ``wr_valid`` (-75.0 ps), the request stage register
       (-104.4 ps), the injection tag (-56.2 ps) and ``cpl_in_ready``
       (-42.1 ps).
     - medium
     - The FIFO entries (``pxt_hdr_queue`` with ``LATE_POP``) open their
       gates on any push and whenever an entry above is valid, and the
       write registers on any request in the input register or a deferred
       write of their slice, so no gate enable waits for the choice. The
       pop and the chosen slice select at the D pins instead. A deferred
       write carries its slice and bank one-hot, so that its conflict with
       the lookup is an AND-OR of flops, and the first candidate and the
       first valid head are picked side by side, with ``any_candidate``
       selecting last. The request path also holds the source one-hot,
       loaded with its input register, so that ``pool_alloc_valid`` no
       longer waits for a multiplexer of the 32 home domains. On the
       synthesized top at SS with ideal clocks the FIFO gate enables went
       from 184.5 to 490.9 ps of slack and the write gate enables from
       210.4 to 604.9 ps. The FIFO data pins gained least, 24.5 ps (to
       238.7 ps), ``wr_valid`` 117.1 ps and the stage and injection tag
       registers 130.5 ps, and the worst path to ``cpl_in_ready`` no longer
       starts in the pool. Routed slack is still to be measured (open).
     - every bench run, with deferred writes in test=full, coverage and
       mutants at the top; proofs by k-induction (SymbiYosys) that the new
       pool and request path give the earlier RTL's outputs in every cycle,
       in both revisions, with the other registers equal and the deferral
       buffer holding the same writes, the clock gates read as enables,
       ``scan_en`` low and ``alloc_valid`` high only with
       ``request_pending``
   * - 47
     - After routing (run pass-top-14) the top missed setup by 135.4 ps at
       SS on 1,334 endpoints. Most of them were the quota's headroom
       registers: their D pins (-80.6 ps) and gate enables (-137.0 ps)
       from the request input register at the west end, through the
       request's classification and a source compare, and their D pins
       from the quota's adjust register through a multiplexer of all 64
       headroom registers and the shared adders. The register block's
       limit and home registers (306 endpoints, -58.5 ps) merged a write
       into a value taken through a 32-way multiplexer behind the request
       address.
     - medium
     - The quota registers the allocation as it registers a release, and a
       charge waiting there counts in the sign tests, the pool route, the
       eligibility flops and the register read, so that each output keeps
       its value in every cycle. Each headroom register adds its own
       addend to its own value (one up, one down or the limit delta with
       either), so no step passes a multiplexer of the sources. Each limit
       and home register in ``pxt_regs`` merges the written bytes into its
       own value. On the synthesized top at SS with ideal clocks the
       headroom registers' D pins went from 201.5 to 242.6 ps of slack, their
       gate enables from 267.9 to 500.5 ps and the register block's limit
       registers from 122.6 to 604.5 ps. Routed, with the fix of row 48, the
       top met setup (run pass-top-16, sign-off slack passes).
     - every bench run at both levels in both revisions, coverage and
       mutants at the top; proofs by k-induction (SymbiYosys) that the new
       quota and register block give the earlier RTL's outputs in every
       cycle, in both revisions
   * - 48
     - After the fix of row 47 the top's worst setup after global route
       (run pass-top-15) was the register read: ``read_data`` at -90.0 ps
       at SS, from the register block's quota source register through the
       quota's 32-way multiplexer and an adder that added the waiting
       release and charge, back across the strip, and from the request
       address through the address decode and the 32-way limit
       multiplexers. After the ECO's Vt swaps 26 endpoints still missed,
       14 of them ``read_data`` bits (-66.5 ps).
     - medium
     - The address decode is registered at the access's start as one-hot
       picks, so the read data is an AND-OR of values and picks. The quota
       sends the headroom with its waiting release and charge as two flags,
       which the register block parks in the read data register's spare
       bits and adds in the ``SRC_USED`` subtraction one edge later.
       Routed, the top met setup (run pass-top-16, sign-off slack passes).
     - every bench run at the top in both revisions, coverage and mutants;
       a proof by k-induction (SymbiYosys) that the register block and
       quota together give the earlier RTL's outputs at every port in every
       cycle, in both revisions, with the AXI slave itself in the proof; a
       read of ``SRC_HOME[31]`` with bit 1 set is reached by no bench run
       (a mutant survives)

Revision B
----------

Revision B's specification was reviewed before its RTL, by working cases by
hand against its text and against revision A's RTL (``pxt_slice``,
``pxt_cpl_path``, ``pxt_id_pool``, ``pxt_quota``, ``pxt_regs`` and
``pxt_pkg``). The 20 cases are in rows 22 to 41. Nothing was simulated, and
every revision B run below is planned. A fault is low when the text left a
rule open that the RTL needs. Edges are counted as in the specification, so a
completion that transfers at ``cpl_in`` at edge t reads the slice's SRAM at
t + 4. The fixes are in the specification, section Revision B, and in the
interface document. Where the adopted fix differs from the one first
proposed, the fix column says so. The revision B message model (run
lifecycle_b) found the cases in rows 42 and 43 after the review, and the
first layout of revision B's slice (run pass-slice-b1) the timing fault in
row 44.

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 32 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - A completion of tag X transfers at edge w - 5, where w is the edge of
       X's retired-flag write. Its lookup reads at w - 1 and hits, but the
       hit is known only at w, too late to stop the write. The completion
       was restored and the abort sent as well, and a requester that had
       reused the Tag took the abort for its new request.
     - high
     - The write is held while a lookup of the same ID is in the slice's
       input register or read stage, and a lookup that frees the row and
       reads before the write cancels the retire at the edge of its result.
       A completion now reads either at w - 2 or earlier, or at w + 1 or
       later.
     - revision B bench run test=timeout_race, showing one final reply per
       request for completions at every cycle offset across the write, and
       model run pipeline_retire (row 41)
   * - 23
     - A slice held a retire of X with a credit and a free port, and sent it
       before its retired-flag write found a cycle. A completion that ended
       X's request then hit and cancelled the retire in the slice, but the
       top already had it, so the requester got two replies.
     - high
     - A retire goes on the result port at the edge of its write or later,
       and from the write on nothing cancels it.
     - bench run test=timeout_race, with credits returned at each edge
       around the write, and model run pipeline_retire
   * - 24
     - After a core reset the SRAMs keep their words. A scanner that tested
       the busy bit alone took a row pushed to the pool, still holding an
       entry from before the reset, for an old live entry. Its rewrite
       could land after the new allocation write, so the new request's
       completion was dropped, the abort went to a requester from before
       the reset, and the later free returned a count never charged.
     - high
     - The scanner uses the lookup's allocation test at the same stages, the
       busy bit, the table of unwritten IDs and both clears in flight, and
       skips a row that fails it.
     - bench run test=timeout_reset, with old entries in every row before a
       core reset and no abort allowed for a tag not given out since
   * - 25
     - A request just after a tick stored the new epoch, and the slice's
       epoch input, one register longer than the entry write, still showed
       the old one when the scanner read the row. The age read 15, and the
       request was aborted a few microseconds after it left.
     - high
     - The entry takes the counter in request cycle 1 and the slice's input
       comes from one top-side register loaded from the same counter, so a
       slice sees a tick at T + 2 and reads an entry with the new value at
       T + 4 at the earliest.
     - bench run test=timeout_interval, with requests in each cycle around
       a tick and no abort before a request's second tick
   * - 26
     - With ``cpl_out_ready`` low for 1,000 cycles the queue held 8 headers
       and the stages were empty. By the text every cycle then had no
       completion taken in, and an abort pushed at edge 6 was a ninth
       header in the 8-entry queue.
     - high
     - An abort takes an input slot of its own with ``cpl_in_ready`` low, as
       the ``POISON_FREE`` slot does, only when the ready rule has room for
       one more header, and rides the stages as a counted header that sends
       no lookup and is not compared as proxied. We did not adopt the
       proposed second route through the edge-6 place of a dropped
       completion, because the abort must read the domain table for its
       Completer ID in a slot at stage 0.
     - bench run test=timeout, with the stall above and a retire waiting in
       each slice, and no header lost
   * - 27
     - ``rt_credit`` was described only as "the top can take one retire". As
       a level it reaches the slice two edges after the top's register
       fills, so three more retires could be sent into one place. As a pulse
       sent when the top leaves reset it arrives while the slice is still
       in reset, and that slice never retires.
     - high
     - ``rt_credit`` is a pulse of one cycle after the top's register for
       that slice empties. A slice holds one credit after its reset, and
       the top sends no pulse when it leaves reset.
     - bench run test=timeout, four slices retiring back to back, and
       test=timeout_reset, with a core reset in each cycle of the credit
       loop
   * - 28
     - A slice freed a quarantined row in the cycle in which completion
       edge 6 released another tag. ``pxt_quota`` takes one release per
       cycle, so one count was lost, and the 2-bit status had no spare code
       for a free.
     - high
     - A free is ``lk_resp_retire`` with status 2, a retire status 0, and a
       report of an uncorrectable row status 3. A free uses a credit and
       the top's register like a retire, and its count goes back through
       the quota's adjust input. Unlike the proposed fix, a register access
       that needs that input goes first and the free waits, so the register
       block keeps its three-edge accesses.
     - bench run test=timeout, with frees during full completion traffic
       and ``src_eligible`` and ``SRC_USED`` checked against the model
   * - 29
     - ``TIMEOUT_INTERVAL`` had no width, unit or meaning of 0. Compared
       against a counter, 0 gave a tick in every cycle or one in 2^32
       cycles, and a write below the count already run let the counter run
       on for 4.05 s.
     - high
     - ``TIMEOUT_INTERVAL[19:0]`` counts units of 4,096 cycles (3.86 us to
       4.05 s), resets to 0 on the core reset only, and every write
       restarts the interval. 0 stops the epoch. The proposed fix also
       stopped all retires and frees at 0, but a slice sees only the epoch,
       so rows already old enough when it stops are still retired or freed.
     - bench run test=timeout_interval, with 0, 1 and the largest value and
       writes in each cycle around a tick
   * - 30
     - ``TIMEOUT_INTERVAL`` = 1 read as one cycle wrapped the epoch every 16
       cycles against a pass of about 3,500 cycles, so each visit read a
       random age, most live requests were aborted, and retired rows were
       freed within microseconds.
     - high
     - The unit of row 29 makes the smallest interval 4,096 cycles, above
       the pass at full traffic (3,501 cycles). The rule D / 9 <= I must
       hold for every value written while rows are retired.
     - bench run test=timeout_interval with the value 1, with no abort
       before a request's second tick and no tag given out again before its
       tenth
   * - 31
     - Completion delays of up to 45 us gave an interval of at least 5 us,
       and software picked 30 us. Against a requester timeout of 50 us many
       aborts came after the requester had given up.
     - high
     - The specification gives both bounds, D / 9 <= I and 2I + P + W < C,
       with the example of 2 to 6 units. The integration notes do not carry
       them yet.
     - bench run test=timeout, with each abort between the second and third
       tick after its request when no backlog exists
   * - 32
     - Every completion named one slice, one a cycle. That slice had a
       lookup in every cycle, so it never scanned and a held retire never
       found its port free.
     - medium
     - After 64 consecutive cycles of lookups into one slice the top holds
       ``cpl_in_ready`` low for two cycles while the timeout is on. The
       proposed fix had one cycle, which could carry an entry write into
       the very bank the slice needs. The pass is then at most 168,960
       cycles (159 us), except when every free row lies in one bank.
     - bench run test=timeout, with every completion to one slice and dead
       requests in that slice
   * - 33
     - A domain failed with 6,692 tags outstanding and a completion offered
       in every cycle. "Waited too long" had no number, and with no cap the
       aborts took almost every ``cpl_in`` cycle during the drain.
     - medium
     - An abort takes a slot at once after a cycle without an offered
       completion. Otherwise it waits 32 cycles, and forced slots come at
       most once in 20 cycles, so ``cpl_in`` keeps 95%. The drain takes
       133,840 cycles (126 us) at full traffic and 8,365 cycles (7.9 us)
       with ``cpl_in`` idle.
     - bench run test=timeout, mass timeout, printing the accepted share of
       ``cpl_in`` during the drain
   * - 34
     - Six sources sent part of their traffic to a domain that stopped
       answering. Their tags grew to 6,692, and their counts stayed charged
       until each row was freed, so they were ineligible for their healthy
       domains and the other 26 ran on their reserves.
     - medium
     - The specification states this with the figures, so that software can
       cap the sources that address a domain it does not trust. The
       integration notes do not carry it yet.
     - bench run test=timeout, mass timeout, with ``src_eligible`` of the
       other 26 sources checked against the model
   * - 35
     - A lookup of a retired row must return status 2, so the retired flag
       joins the status in completion edge 5, about 780 of 943 ps and
       already short of setup in the first full pass. Taken after
       correction, and with the age compare beside it, it adds the decode
       and a subtraction to that stage.
     - medium
     - The flag is taken from the raw word with the correction of its own
       bit, as the domain compare is, and the scanner compares ages in the
       next cycle from the registered entry.
     - placed timing of the revision B slice at the slow corner in its run
       record, and the bench runs under ``rev=b``
   * - 36
     - An entry of epoch 14 was retired at epoch 0, and a backlog kept the
       scanner away until epoch 0 came round again, so the age read 0. The
       text did not say whether the tests were "at least" or "equal", nor
       which epoch the rewrite stores.
     - low
     - The tests are age 2 or more and age 8 or more on the 4-bit
       difference, the rewrite stores the slice's epoch at the write edge,
       and a wrapped age is never above the true age, so a late visit only
       delays.
     - bench run test=timeout_interval, with entries of every epoch
       retired and freed across the wrap, and frees held in slices without
       a credit while ``cpl_out`` is held
   * - 37
     - Parts 1 to 3 of a 512-byte read had hit when the scanner found the
       entry two intervals old. The text did not say whether a hit that does
       not end the request cancels the retire.
     - low
     - Only a hit that ends the request, or ``lk_force``, cancels. Earlier
       parts are restored and the abort follows them. Byte Count 4 and
       Lower Address 0 are our convention for every abort, because the
       entry holds neither the length nor the address.
     - bench run test=timeout_race, with a split read timed out after each
       of its parts
   * - 38
     - The scanner read an uncorrectable word. The row stayed held with its
       count charged and no register named the tag, and a retired row that
       went bad in quarantine was never freed.
     - medium
     - The scanner reports such a row on every pass with status 3, and
       ``ECC_ERROR_TAG`` names it, which also names a real error's tag for
       software. The proposed fix also counted each row once in
       ``ECC_UNCORRECTABLE``, which we dropped, because the slice keeps no
       record of rows already reported and would count the row on every
       pass.
     - bench run test=timeout_reset, with a double-bit error in a live row
       checked through ``ECC_ERROR_TAG``, and test=timeout_race, with
       double-bit rows left to the scanner past their timeout. A retired row
       cannot be made uncorrectable at the ports.
   * - 39
     - The bench checks every header at ``cpl_out``, but the abort's
       Completer ID, Length and other bits, its counter, its latency and its
       order were not given, and the interface document had no revision B
       text.
     - low
     - The interface document gives every field of the abort, with the
       Completer ID from the completion copy of the domain table read in
       the abort's slot and all other bits 0, the order after every restored
       completion of its request, the counters and the new registers.
     - every revision B bench run, checking every bit of every abort
   * - 40
     - A core reset came with a retire held in a slice, one in the top's
       register and an abort in the stages. The text did not say what became
       of them, and the reset-length argument left out the retire, credit
       and epoch paths.
     - low
     - All three are discarded, those requesters rely on their own timeout,
       and quarantined rows are freed like every row. The 8 edges still
       suffice, and the AXI reset leaves ``TIMEOUT_INTERVAL``, the epoch and
       the retires alone.
     - bench run test=timeout_reset, with a core reset in each cycle of a
       retire and an AXI reset during a ``TIMEOUT_INTERVAL`` write
   * - 41
     - Rows 22 to 24 are races between a read and a later write of one row.
       The message model is atomic and the pipeline model leaves revision B
       out.
     - medium
     - The pipeline model gains the scanner, the retire register, the
       retired-flag write, the credit and the top's register, at one slice
       of 2 banks and 2 rows, with an error on a second reply.
     - model run pipeline_retire
   * - 42
     - The scanner reported uncorrectable tag X, and the report was on the
       lookup-result port or in the top's retire register when software
       freed X with ``POISON_FREE``. Only a report still in the slice was
       cancelled, so this one loaded ``ECC_ERROR_TAG`` with X after the
       free. Software took it for a new error and freed X again after a new
       request had taken it, and the new owner's completion was lost. A
       completion's earlier load of X, still shown with bit 31 set after
       the free, led to the same second free.
     - high
     - At completion edge 6 of a forced lookup the top empties its retire
       register if it holds a report of that tag, pulses ``rt_credit``,
       loads no report of that tag into ``ECC_ERROR_TAG``, and clears bit
       31 of ``ECC_ERROR_TAG`` if bits 13:0 name the tag and nothing loads
       the register at that edge.
     - model run lifecycle_b, which finds the case when either half of the
       fix is taken out, and bench run test=ecc, with ``POISON_FREE`` of a
       tag that ``ECC_ERROR_TAG`` names after a completion and after a scan
       report, read again after a further scanner pass. A free aimed at a
       report on the port or in the top's register is planned for
       test=timeout_reset.
   * - 43
     - The scanner read tag X as due for retire, and X's word then went
       bad. A completion read it with status 3, so ``ECC_ERROR_TAG`` named
       X, but the retired-flag write stored the entry of the scan read and
       mended the word. The timeout freed X after its quarantine, a new
       request took it, and software's ``POISON_FREE``, 10 ticks after it
       read X, freed the new owner's tag. A free held for a quarantined row
       that went bad gave the row away in the same way.
     - high
     - A lookup that returns status 3 and reads the word before the
       retired-flag write cancels as a lookup that frees the row does. It
       empties the slice's retire register when that holds a message of the
       row, and a message of the row due to load at the same edge is not
       loaded. It frees nothing, so the row stays held and poisoned until
       ``POISON_FREE``.
     - model run lifecycle_b, which finds the case with the new cancel
       taken out, and the held free when only retires are cancelled. A word
       that goes bad after the scan read cannot be made at the ports, so the
       bench (test=timeout_race) reaches only rows written with an error and
       then timed out, with poisoned lookups across the scanner's report
   * - 44
     - In run pass-slice-b1 the retire register's clock gate missed setup by
       120.4 ps at SS after the tree. Its enable took the scan cancel, which
       compares the lookup's row and needs the lookup's SEC-DED decode
       (``read_uncorrectable`` through ``frees_row``), so the whole read
       stage ended at a gate enable, and the gate saw the edge 163 ps before
       the register that launched the path.
     - medium
     - The gate opens on the claim (``scan_action`` with the register empty)
       or a retired-flag write. The cancel only selects at the registers'
       inputs, where a cancelled claim keeps every register's value, so the
       registers load in exactly the same cycles as before.
     - bench runs test=timeout_race and test=timeout, coverage and mutants
       on revision B
   * - 46
     - After row 44, run pass-slice-b2 still missed setup by 99.3 ps at SS,
       all on one path. A lookup's SRAM read passed the bank multiplexer and
       the SEC-DED decode to ``read_uncorrectable``, then ``frees_row``, the
       scan cancel and ``retire_load``, which selected at the D pins of
       ``retire_status``, ``retire_id`` and ``retire_entry`` (about 80 flops
       behind ``retire_gate``). The worst endpoint was the D input of
       ``retire_entry[30]``.
     - medium
     - The three registers load on the claim alone, and ``retire_written``
       clears on it, so only ``retire_valid`` waits for the cancel. A
       cancelled claim leaves ``retire_valid`` low, and while it is low the
       register contents reach no retired-flag write, message or clear. They
       show only on ``lk_resp_status`` in cycles with neither
       ``lk_resp_valid`` nor ``lk_resp_retire``, which the top does not read.
       In the synthesized slice timed at SS with ideal clocks, the worst
       slack at the registers' D pins went from 106.3 ps to 398.0 ps and at
       ``retire_valid`` from 125.8 ps to 207.4 ps.
     - the four-state run, which drives a slice's ``lk_resp_status`` and
       ``lk_resp_entry`` to X at the top whenever both qualifiers are low
       (its interval stays 0, so it sends no messages), and bench run
       test=ecc, whose poisoned lookups in every other cycle over a scanner
       pass cancel a report's claim at its own edge. The bench cannot see
       the cancel at the ports, and a run with counters inside the slice
       found one. A completion that ends its request read at the edge of
       a retire's claim is planned for test=timeout_race.
