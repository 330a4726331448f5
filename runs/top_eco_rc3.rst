Tops of build rc3: port clock stage and second ECO pass
======================================================

Build rc3 laid out both revisions again after the header port mends
(runs/rtl_mends_rc3.rst). Its slices were signed off there. This record
covers the tops from their routed databases on: runs rc3-top-a and
rc3-top-b in runs/runs.csv, built in this checkout's build folder at 8
threads a run.

Revision A: two misses at sign-off
----------------------------------

rc3-top-a's first ECO ended at +5.1 ps of setup at SS in its own timing.
Sign-off's timing checks, run alone on that layout, found two misses::

    FAIL  slack   ... setup/func/SS: -0.004722 ns (at least 0), cpl_in_valid to
                  u_cpl_path.u_input.u_gate.u_icg/ENA; 4 of 13966 endpoints miss
    FAIL  clocks  ... port_skew/func/SS/clk: 0.078636 ns (at most 0.04715),
                  u_req_path.u_queue.entry_valid[3]$_SDFFE_PN0P_/CLK at 0.6846,
                  mean 0.6059; 21 of 1637 port registers over

Both came from the ECO stage itself, not from the layout.

* The ECO reads its constraints right after the database, before the
  parasitics, so ``at_mean_arrival`` chose the port budgets' reference
  register on unannotated arrivals. Annotated, that register saw the edge
  at 637.5 ps (late, SS), where sign-off's reference saw it at 647.4 ps.
  Every input path read 9.9 ps better in the ECO than at sign-off, which is
  the gap between +5.1 ps and -4.7 ps.
* The ECO's port clock trim takes the worst port register first and stops
  when that register is early. With the link flags gated by the core
  reset, the core reset synchronizer's output register, clocked 250 ps
  ahead of the mean on purpose, became a port register::

      eco: worst port register u_clkrst.u_core_sync.sync_out$_DFF_P_/CLK
           -239.6 ps from the mean at slow (508% of the bound): 0 buffers to take out

  so the 21 late registers of region 1's register branch, behind seven
  delay buffers that the tree stage had put there, were never looked at.

Fix
---

The ECO script is an input of both slices' ECO stages, whose layouts were
already signed off, so the fix went into two new stages of the top
(commit dfc0c55), after the first ECO:

* ``5_3_1_port_clock`` reads the parasitics, then the constraints, then the
  parasitics again, as sign-off does. The registers of
  ``early_clock_registers`` get a clock of their own there, so that the
  trim measures them apart from the mean, as sign-off's
  ``[[timing.offset]]`` entry does. The trim then runs until every port
  register is within 40 ps of the mean (the ECO's own port window). With
  the trim's default target of 70% of the bound it went on, after the
  three buffers that were needed, to take 41.6 ps out of the whole of
  region 1 (2,238 registers) and then the completion input gate's own
  clock buffer, so that run was stopped. The stage writes the constraints
  with the reference registers chosen on the trimmed layout.
* ``5_3_2_eco`` runs the ECO again on that layout, with those constraints
  (flow/mazama_pxt/eco_pass_settings.tcl).

Revision B's first ECO stopped at its hold plan with ``Error: eco.tcl,
787 integer value too large to represent``: two scan inputs of the AXI
slave (``u_regs.u_slave.s_axi_rdata[10]`` and ``request_data[28]``, SI)
miss hold in shift mode at TT and have no setup check in the functional
constraints, so their setup slack read about 1e30 ps. Commit 671c550
limits the hold buffer count by setup only where setup is timed. The count
is unchanged wherever it was finite, so every ECO run that had ended (both
slices, rc3-top-a's first ECO) gives the same result under the new script.
Those three databases were kept (``make -o``) rather than built again.

Results
-------

.. list-table::
   :header-rows: 1

   * - rc3-top-a
     - first ECO
     - port clock stage
     - second ECO pass
   * - setup at SS, own timing
     - +5.1 ps
     - -2.5 ps before the trim, -15.4 ps after (reference as sign-off)
     - +6.0 ps
   * - worst port register at SS
     - 78.6 ps late (sign-off)
     - 35.3 ps (75% of the bound)
     -
   * - buffers
     - 196 hold and skew, 40 after its route
     - 3 clock buffers out (89, 89 and 112 registers behind them)
     - 94 hold and skew, 8 after its route
   * - router markers
     - 0
     - 0
     - 0
   * - time
     - 6,883 s
     - 1,566 s
     - 5,453 s

On that layout sign-off with the release bars, at commit 671c550, ends in
``SIGNOFF PASS mazama_pxt: 30 passed`` (runs/signoff_mazama_pxt_rc3.txt),
with setup +12.0 ps and hold +4.8 ps; its figures were first recorded in
runs/signoff.csv by a run with ``--record --only`` on the same layout.
The own checks on it: flat timing passes in both modes at SS and FF
(setup +17.0, +11.8 and +12.0 ps inside the slices, between the levels
and in the top; hold +7.6, +19.4 and +5.1 ps), the slices see the edge
within -9.2 to +20.1 ps of their top partners (slice 1 was 35.9 ps late
in rc2-top-a), scan shift passes through 8 chains and 19,519 flops, scan
enable holds 20,531 pins, and the own IR analysis reads 1.559% on VDD and
1.370% on VSS. The register skew (292.8 ps against 80 ps) and the strip
utilization (36.2% against 40% to 60%) stay pending.

rc3-top-b's first ECO, with the fix, ended at -24.1 ps of setup at SS in
its own timing (697 hold endpoints buffered, one restart for a scan enable
pin without an access point, 0 router markers). Its port clock stage took
two buffers out of region 1's register branch (worst late port register
82.6 ps, ``u_quota.eligible_q[17]``), and then found its worst port
register early, not late: ``u_cpl_path.u_queue.g_entry[3].u_data.q[94]``
at -56.5 ps from the mean at SS (120% of the bound), which the trim cannot
mend. The 29 endpoints that miss setup after the swaps are mostly the
completion queue's gate enables, whose clock pins cannot be delayed for
hold at FF (``skew u_cpl_path.u_queue.g_entry[3].u_data.u_gate.u_icg
misses by 29.1 ps: 0 buffers (limited by hold fast)``). Revision B's mean
register sees the edge at 693.4 ps at SS against 645.9 ps in revision A,
so the clk_axi gate and the registers fed ahead of the mean stand further
ahead of it.

Revision B: the second pass and sign-off's reading of it
--------------------------------------------------------

The second pass (files of commit 671c550) ended at -24.7 ps of setup at SS
in its own timing (196 hold and skew buffers, 108 after its route, 0 router
markers), and its hand-off was built. Sign-off, run on that layout with
``--only`` and without DRC (commit 8c8e16a's files), failed three checks::

    FAIL  slack       setup/func/SS: -0.024709 ns (at least 0), u_slice0/lk_resp_status[1] to
                      u_cpl_path.u_queue.g_entry[3].u_data.u_gate.u_icg/ENA;
                      53 of 14959 endpoints miss, by 0.3951 ns in all
    FAIL  clocks      port_skew/func/SS/clk: 0.05751 ns (at most 0.04715),
                      u_cpl_path.u_queue.g_entry[3].u_data.q[94]$_SDFF_PN0_/CLK at 0.5933,
                      mean 0.6509; 497 of 1648 port registers over
    FAIL  electrical  slew/func/SS: 3 pins over; worst eco_route_hold_14623110/A 0.392 ns (at most 0.32)

and passed placement, structure, frozen, parasitics, corners, grid, power,
constrained, exceptions, sdc, macros and ir. Read from its databases:

* The eight queue gates' enables come from slice 0's lookup status through
  ``place10031`` (BUFx12f at x = 116.7 um) and a 132 um wire to a NAND2 at
  x = 248.4 um: 74.9 ps of wire, 224.9 ps of slew at the NAND2's input.
  Each gate sits about 180 ps ahead of its registers in the tree (at
  454 ps at SS), and each gate alone has 19 to 28 ps of hold room at FF,
  at its registers' inputs from the entry above and from the last
  completion stage (``hold fast`` in the ECO's skew plan).
* Hold into the queue's data inputs at FF comes from the queue itself (896
  inputs, 10 to 50 ps) and from the last stage ``g_stage[5]`` (887 inputs,
  mostly 50 to 80 ps), 37 from ``cpl_out_ready``: the pipeline's own
  registers, which would keep that hold if their gates moved together.
* The two slew misses are hold buffers of the last hold round at the far
  end of a BUFx5's 130 um net; the slew repair ran before that round.
* The ECO's Vt swap rounds stop at the first path that offers nothing
  more, so endpoints behind the all-SLVT worst path kept R and L cells.

Commit 52a00ba adds four steps for revision B's second pass
(flow/mazama_pxt/eco_pass_settings.tcl): swaps over every missing
endpoint, repeaters on long wires, the completion pipeline's 14 clock
gates delayed as one group, and the slew repair after the last hold round.
With the queue's eight gates alone the plan read the input register
``u_cpl_path.u_input.q[111]`` at -49.8 ps from the mean (106% of the
bound), since the group's shift moves the mean; the group was widened to
the pipeline from its input register on, and the run started again.

The pass again from the port clock stage's layout, at commit 52a00ba::

    eco: to SLVT on 5 of 29 endpoints under the margin, 38 cells, setup -24.1 ps
    eco: place10031/Y drives _62856_/B over 135.5 um in 74.9 ps of wire: repeater for 2 loads
    eco: 8 repeaters on long signal wires
    eco: 14 early gates with 0 buffers each: worst port register
         u_cpl_path.u_queue.g_entry[3].u_data.q[94]$_SDFF_PN0_/CLK -56.5 ps from the mean at slow (120% of the bound)
    eco: 14 early gates with 2 buffers each: worst port register
         u_cpl_path.u_input.q[80]$_SDFF_PN0_/CLK 41.3 ps from the mean at slow (88% of the bound)
    eco: 207 hold and skew buffers, 0 sized cells, 7218 nets routed again, 0 router markers left
    after hold and skew buffers
      slow   setup    -40.9 ps
    eco: 236 hold buffers after the ECO route, 4979 nets routed again, 0 router markers left
      slow   setup    -25.2 ps
    after slew repair
      slow   setup    -31.9 ps

One restart came from a pin without an access point
(``u_cpl_path.u_queue.g_entry[6].u_data.q[30]``/D). Timed on the layout
after the first route, the queue's gate enables met; the worst paths now
run from the moved stage registers into the retire unit, whose registers
did not move::

    u_retire.rt_credit[0]/D       -40.87  (from u_cpl_path.g_stage[5].u_stage.q[77],
                                            clock 709.6 ps, capture 643.6 ps at SS)
    u_retire.held[2]/D            -23.30
    u_retire.rt_credit[3]/D       -21.04
    u_retire.error_tag_value[7]/D -15.62

The group step counts the port registers and the hold inside the group,
not the setup of paths that leave it. The pass then ran to its end: a
final hold round (122 endpoints under the margin after the slew repair)
and the last Vt swaps left the ECO's own timing at -1.4 ps of setup at
SS; its hold lines at -143 and -203 ps are the paths that sign-off leaves
out, as in revision A's pass. The final database, GDS and a sign-off run
with ``--only`` on it were started, and the machine that held build rc3
was replaced before their results were read, so this pass has no
sign-off reading.

The retire unit's ``rt_credit`` and ``held`` registers are clocked from
the tree without a gate, so they cannot join the group, and a count
bounded by the setup of paths leaving the group would give back the port
registers' lead (120% of the bound at no buffer). Commit fa676ca chooses
the group first and lets the useful skew step count the group's shift on
every path that leaves it, so that registers such as the retire unit's
get their clock pins delayed where their hold and outgoing paths allow.
That step runs in build rc4 (runs/build_rc4.rst).


Not run or not met
------------------

Revision B's top is not signed off and has no own checks. Revision B's
floorplan comparison with revision A was not run on rc3. The hand-off
views of rc3-top-a were built (``make handoff``); revision B's were not.
The slices' and rc3-top-a's first ECO databases were built by the ECO
script before commit 671c550 and kept, as said above.
