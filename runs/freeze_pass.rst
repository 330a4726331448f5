Pass on the frozen outline
==========================

This pass builds revision A in the outlines set at RTL freeze: the slice
95.04 by 156.06 um, and the top around four of them. It took the slice to
GDS and through its whole sign-off run, and rebuilt the top's clock tree.
The slice runs used 6 threads, as did the top's stages.

Slice
-----

Three changes came with the new outline, each from a miss of pass-slice-6.

.. list-table::
   :header-rows: 1

   * - pass-slice-6 miss
     - change
     - pass-slice-7
   * - static drop 0.68% on VDD at the clock delay buffers
     - M5 straps every 2.7 um instead of 5.4 um
     - sign-off ir passes (0.5%)
   * - 50 pins over the 320 ps slew limit after extraction
     - slew margin of 50% at global route instead of 30%
     - sign-off electrical passes
   * - clock pin slew 122.5 ps at TT on 4 port registers of one leaf
     - a sink more than 40 um from its leaf buffer moves to the nearest leaf
       buffer of its tree, or gets a buffer beside it (9 moved, 1 buffered)
     - sign-off clocks passes, largest clock pin slew 77.7 ps at SS
   * - utilization 54.9% after routing
     - the taller outline
     - 51.9% after routing, 46.4% placed

The tree builder had hung ``lk_resp_entry[40]``, at the top of the west
edge, on a leaf buffer near the bottom, 128.7 um away, while the leaf's
other six registers lie within 17 um of it.

The sign-off run (``signoff_pxt_slice.txt``) passes 26 checks and leaves
slack open. Setup misses by 57.0 ps on 86 endpoints, in the SEC-DED stage
from the SRAM read data to ``lk_resp_status``, and the ECO found the worst
path SLVT throughout. Hold misses by 7.2 ps at FF on 9 endpoints in the
free-row search of bank 3. The final report shows why the read path lost
time::

  clock arrival at slow (late, ps)
    macro fakeram_256x64             10 pins  min  348.6  mean  357.6  max  369.9
    registers                      3224 pins  min  327.2  mean  376.6  max  457.3
    registers on port paths         176 pins  min  330.7  mean  354.6  max  381.3

The SRAMs were to see the edge 50 ps ahead of the registers. Each hangs on
a BUFx4 beside its tap that drives the long wire to the SRAM's pin, and
after routing they led the registers by 19 ps on average and trailed the
port registers, which capture the lookup result.

Pass-slice-8 tried BUFx12f for the SRAM clocks, with a hold margin of 20 ps
against the 7.2 ps miss. The SRAMs then led the registers by 52 ps and setup
came to -10.3 ps (TNS -95.0 ps), but the hold buffers went from 947 to
2,079 and hold at FF to -33.5 ps, on scan paths in the free-row search that
cross 98 ps of clock skew at FF between clock-gated word registers and
their neighbours. The pass was not kept, and the top was built on pass-slice-7.
The own checks on pass-slice-7:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - targets-slice
     - utilization 51.9%, SLVT 13.4%, layers M1 to M6: pass
   * - ir-slice
     - VDD 6.53 mV (1.04%), VSS 8.30 mV (1.32%) at 0.2 activity, against
       0.5%: FAIL (slice_ir_drop), worst at placement buffers near (31.4,
       146.1) and (28.5, 79.4) um
   * - scan-sim-slice
     - pass: 3,224 flops in one chain, 28 reads, 6,476 shift cycles, 260 s

Top clock tree
--------------

The tree of pass-top-4 was read again at the slow corner alone, before
repair. The top's own registers were no longer the problem: the 202
registers on ungated branches arrived at 518 to 559 ps, and the 6,307
behind clock gates at 480 to 593 ps. The gates themselves sat 85 to 160 ps
ahead of their registers, 85 ps for the 217 small ones and 140 to 160 ps
for those that clock a 128-bit queue entry. Setup failed at 894 endpoints,
and the worst paths showed three causes.

* The core reset's synchronizer output register hung behind a chain of 13
  delay buffers, so it launched at 557 ps, and the reset reached the clock
  gate enables through 450 ps of placement buffers. The gate of request
  queue entry 0 was clocked at 288 ps and missed by 192.7 ps.
* ``scan_en`` had no budget outside the top, and each slice's model asks it
  491 to 547 ps ahead of the slice's clock pin (-213.9 ps at slice 0).
* The slices' clock buffers hung on taps of the top's tree. The early nets
  are at the west end, so the eastern slices were fed over long wires, and
  slice 3's clock pin saw the edge at 311 ps against its target of 122 ps.

Splitting the large clock gates into copies of 16 or 32 registers was tried
and not kept: with every copy on the same enable net, the worst slack went
to -414.0 and -341.2 ps, and to -217.1 and -241.1 ps after repair_design.

.. list-table::
   :header-rows: 1

   * - tree, slow corner, before repair
     - worst setup
     - failing endpoints
   * - pass-top-4 (tree for ``clk`` alone)
     - -192.7 ps
     - 894
   * - reset synchronizer output 250 ps early, ``scan_en`` one period early
     - -188.7 ps
     - 871
   * - and the slices on a trunk of their own, the tree 6 buffers later
     - -173.3 ps
     - 1,077

With the trunk, all four slice clock pins see the edge at 316 ps, and six
buffers at the tree's root bring the top's registers to 663 ps, one slice
latency (345 ps) later. The failing endpoints rise, because paths from the
top into the slices lost the slack that the late slice clocks had lent
them. What remains are clock gate enables fed from the request input
register (391 endpoints), the quota's release and adjust registers (302 and
200) and the deferral queue (133), and ``scan_in[3]`` and ``scan_out[3]``,
whose 360 um wires to slice 3 start at the west edge with half the period
spent outside.

Run pass-top-5 builds the top on the views of pass-slice-7. The slice lead
there is 370.7 ps, so seven root buffers bring the registers from 515.5 to
672.3 ps, with the slice pins at 316.3 to 317.4 ps. Before repair it misses
setup by 167.4 ps on 1,632 endpoints and hold by 261.5 ps at SS and 218.0 ps
at FF.

Setup repair after the tree did not end. Unbounded, a probe ran 790
iterations in 30 minutes, and the worst slack, ``scan_in[3]`` to slice 3,
stayed at -66 ps after the first 100. ``-max_iterations 500`` did not bound
it (a probe with 20 ran past 87 iterations), and with ``-repair_tns 10`` it
had done 200 iterations in 20 minutes at -120.7 ps. The top now repairs only
slew, capacitance and hold after the tree and at global route, and leaves
setup to the ECO.

.. list-table::
   :header-rows: 1

   * - pass-top-5 after the tree, placement parasitics
     - slow
     - fast
   * - setup WNS, no setup repair
     - -161.2 ps
     - +107.1 ps
   * - hold WNS
     - -39.1 ps
     - -215.8 ps
   * - hold buffers
     - 5,434, and the resizer could not repair every hold check (RSZ-0064)
     -

The worst hold misses read are on scan paths: from ``scan_in[5]`` into the
first register of its chain at FF, and, in the trunk trial at SS, from the
early reset register into its chain neighbour ``u_regs.read_data[10]``
(-196.9 ps).

Top routing
-----------

Global route stopped at pin access::

  [ERROR DRT-0073] No access point for u_slice1/clk (pxt_slice).

Two causes were found. With channels of 10.044 um, slices 1 and 3 stood off
the top's M5 tracks (pitch 0.048 um), and the router warned that no track
passes through the centre of any of their pins. Global route now moves each
slice onto a multiple of the M5 pitch, by 12 to 24 nm. Then the slice
abstract: written with ``-bloat_occupied_layers``, it covers M1 to M6 with
one obstruction over the whole outline, pins included, and extends it
23 nm past the north edge. No slice pin had an access point. Editing the
obstructions in the database had no effect, because ``dbBox_destroy``
leaves a master's obstructions in place. With windows cut around the pins
on M5 in the LEF and the tree's database moved onto it by DEF, ``clk``
gained access and ``epoch[0]`` still had none. An abstract written with
``-bloat_factor 1``, each layer's shapes bloated by their spacing, passed
pin access. The views now use it, and pass-top-5 went on from the tree's
database, moved by DEF onto that abstract. Nothing before global route
reads the slice's obstructions, since the slice rows and channels hold no
cells, and the slow model came out the same.

With that abstract, global route put top nets into the gaps between the
slice's shapes and overflowed on 4 edges inside slice 1, where the gcells
had no capacity::

  violation type: Vertical congestion
    srcs: net:net5317
    comment: capacity:0 usage:1 overflow:1
    bbox = (121.4100, 149.3400) - (121.9800, 149.9100) on Layer -

Global route now closes M1 to M6 over each slice, except for a 1 um band
along its north edge that holds the pins, and routed with no overflow after
13 extra iterations. Before its repair the top read, with global-route
parasitics, setup -222.2 ps at SS and hold -29.0 ps at SS and -218.7 ps at
FF, the worst hold from ``scan_in[5]`` into the AXI slave's first register
on ``clk_axi``. The ``clk_axi`` branch is not yet balanced against the
``clk`` registers by the flow.

After repair at global route the top read setup -239.2 ps at SS and hold
-6.8 ps at SS and -206.8 ps at FF, with 48,678 cells besides the taps.
Detailed route then stopped after 5 minutes, with 6,232 violations left at
60% of the first iteration::

  [ERROR DRT-0255] Maze Route cannot find path of net table_cpl_data\[9\]
  in worker of routeBox ( 283290 159600 ) ( 287280 163590 ).

All six failing nets end on pins of the completion table. Both tables stood
at y = 158.22 um, 12 nm off the M4 track grid, and the router had warned
that no track passes through the centre of any of their 75 pins. Global
route now moves each table onto a multiple of the M4 pitch in y as well.

With the tables on the tracks, global route again had no overflow, and
after its repair the top read setup -272.9 ps at SS and hold -31.5 ps at SS
and -211.7 ps at FF. Detailed route passed the first iteration (14,631
violations) and was down to 8 after ten iterations and 42 minutes, when the
run was stopped at the end of the session. The top therefore has no routed
database, ECO, GDS, views or sign-off run yet, and flat timing, ir-top,
targets-top and scan-sim-top did not run on it.
