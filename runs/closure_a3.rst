Revision A closure, part 3: the quota, the register read, revision B's clock routes
===================================================================================

This record follows runs/closure_a2.rst. It covers the RTL changes that
took the quota's headroom registers and the register read off the top's
critical paths (review rows 47 and 48), the global route overflow of run
pass-top-15, the ECO's second hold pass, and the clock detours that broke
revision B's slice at global route. Top stages ran with 8 threads and slice
stages with 6.

Top: the quota's headroom registers
-----------------------------------

Cause read
~~~~~~~~~~

Run pass-top-14 missed setup by 135.4 ps at SS on 1,334 endpoints. Grouped
by endpoint and start point (flow constraints, routed parasitics), 900 of
them were the quota's headroom registers::

    195 u_id_pool FIFO entries (D)            from u_req_path.u_input
    189 u_quota reserve_value (D)             from u_quota.u_adjust
    183 u_quota cap_value (D)                 from u_quota.u_adjust
    158 u_quota cap_value (D)                 from u_req_path.u_input
    153 u_quota reserve_value (D)             from u_req_path.u_input
    118 u_regs home_value (D)                 from u_regs.u_slave.request_address
    115 u_regs cap_value (D)                  from u_regs.u_slave.request_address
     73 u_regs reserve_value (D)              from u_regs.u_slave.request_address
     64 u_cpl_path queue entries (D)          from u_slice0/lk_resp_entry
     32 u_quota reserve gate enables          from u_req_path.u_input
     32 u_quota cap gate enables              from u_req_path.u_input

The worst path started at the request input register (clocked at 645 ps),
decoded the Type and compared the home domain (about 520 ps of logic to
``proxied``), selected the source's headroom through a 32-way multiplexer,
stepped it and ended at a headroom register clocked at 543 ps, 100 ps
earlier. The adjust register's paths went through a 64-way multiplexer and
the shared adders to every headroom register.

Fix
~~~

The quota registers the allocation as it registers a release, and each
headroom register adds its own addend to its own value (review row 47). A
charge waiting in the new register counts in every sign test and read, so
the outputs keep their cycle. The register block's limit and home registers
merge a write into their own value. SymbiYosys proved by k-induction that
the new quota and register block give the earlier RTL's outputs in every
cycle in both revisions, and failed on a copy with one term flipped.

Run pass-top-15
---------------

Built from synthesis on pass-slice-19's views with the RTL and flow of
commit f3351c9 (the ECO's second hold pass of commit f4f176d and the
driver sizing came in before its ECO stage).

.. list-table::
   :header-rows: 1

   * - stage
     - pass-top-14
     - pass-top-15
   * - placement, before and after repair
     - -249.0 / -58.5 ps, 1,661 endpoints left
     - -106.1 / +4.9 ps, 1 endpoint left
   * - clock tree, after repair
     - -137.0 ps
     - +6.9 ps (hold +8.4 ps at FF)
   * - global route, before repair
     - -263.7 ps
     - -74.2 ps
   * - global route, after the last round
     - -178.0 ps
     - -90.0 ps (hold +8.1 ps at FF)
   * - ECO, routed and after swaps
     - -203.6 / -164.3 ps
     - -100.1 / -61.5 ps

The first global route of pass-top-15 stopped on 11 edges over by one
track on M4 and M6 (GRT-0116), all in a 7 x 27 um patch over the ID
pool's FIFO and write registers of slices 2 and 3, with the layers 26% and
20% used. The two horizontal layers now keep 15% of their tracks back
instead of 25%, and the stage, started again from the tree, routed with no
overflow.

After the swaps 26 endpoints still missed: 14 ``read_data`` bits of the
register block (-66.5 ps) and 11 completion queue entries fed from slice
0's ``lk_resp_entry`` (-16.7 ps on q[66] of entry 2). The first came from
the quota source register through the quota's multiplexer and the adder
that the new waiting charge had added to the read, back across the
strip, and from the request address through the decode and the limit
multiplexers. The second came from a slice pin that drove 26.3 fF to the
first repair buffer, 591 ps after the slice's clock pin with 177 ps of
slew.

Fixes for run pass-top-16
-------------------------

- The register read (review row 48): the decode is registered at the
  access's start as one-hot picks, and the quota sends the headroom with
  its waiting release and charge as flags that ``SRC_USED`` adds in its
  subtraction.
- Each loaded slice output gets a buffer at its pin in the repair stage
  (212 outputs on pass-top-15's placement).

Revision B's slice: clock routes at global route
------------------------------------------------

Run pass-slice-b3 met setup after the tree (+17.8 ps), but its global
route read -173.6 ps of setup and -165.5 ps of hold at FF before repair,
and after one repair round three leaf buffers of the register tree read
560 to 600 ps of slew. The tree and the lead correction were not the
cause: the nets upstream of the failing leaves read 17 and 30 ps, and
revision A's tree ends its stage with the same structure. The router had
sent the net from the register tree's root to bank 1's SRAM clock buffer
over about 440 um of route for 66 um between its pins::

    macro_clock_drive_1 hpwl 66.4 | load arr 396.8 slew 536.8 | route M2:13.7 M3:99.2 M4:211.5 M5:98.0 M6:20.5

so bank 1 saw the edge 156 ps after the mean register instead of 50 ps
before it, and the reroute after repair detoured ``clknet_1_0_0_clk_regs``
(about 470 um for 159 um of pin spread). Revision B's routing demand is
higher than revision A's (410,710 against 385,830 um of wire, M5 at 47.8%
against 42.9%), and the router detours whichever clock nets cross the
crowded channels.

Where a level sets ``clock_route_check`` (the slice), the global route
stage now looks for clock pins over their slew limit after its first
route, and if there are any it routes again in the router's
resistance-aware mode, which takes clock nets first, and keeps that mode
in the repair rounds. On revision B's tree:

.. list-table::
   :header-rows: 1

   * - global route
     - before repair, setup / hold SS / hold FF
     - after repair round 1
     - slew violations after round 1
   * - pass-slice-b3
     - -173.6 / -119.4 / -165.5 ps
     - -251.5 / -70.0 / -113.7 ps
     - 31
   * - with the check (pass-slice-b4)
     - -26.9 / -4.2 / -18.9 ps
     - -4.7 / +13.2 / +3.9 ps
     - 0

On revision A's tree (pass-slice-19) the check does not fire, and the
stage's database matched the signed-off one in instances, placement,
connections and guides.

Not run or not checked
----------------------

- The router does not keep clock nets on M4 to M6 as the tree's layer
  setting asks: the signed-off slice's ``clknet_1_0_0_clk_regs`` has 71 um
  on M2 and 76 um on M3. The check above catches a detour only once a pin
  goes over its slew limit.
