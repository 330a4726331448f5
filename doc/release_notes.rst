Mazama-PXT release notes
========================

Release 1.0
-----------

Release 1.0 gives the figures of commit ae259de. Its four layouts come
from release build rc2, a clean clone of the repository built with
``make`` (runs rc2-slice-a, rc2-top-a, rc2-slice-b and rc2-top-b in
runs/runs.csv; the build's record is runs/release_build_rc2.rst). The
slices were built from their tree stage on at commit e5a5571 and the tops
at commit 82ec15c; between those commits and ae259de no input of the
slices' stages changed and, of the tops', only revision B's settings
file, and at ae259de ``make`` finds every stage of the four layouts up to
date.

Contents
~~~~~~~~

- RTL of revision A (rtl/) and revision B as a patch (eco/, ``make
  rev-b-rtl``), with the bench, the reference model and the two Murphi
  models (``make model``, ``make model REV=b``).
- Constraints of both levels in the functional and the shift mode
  (constraints/).
- The flow: ORFS synthesis and the project's own stages from floorplan to
  final database (flow/), the own checks (scripts/) and the sign-off
  configurations (signoff/).
- Hand-off views of each level and revision (``make handoff``, and
  ``make REV=b handoff``): GDS, abstract LEF closed below its pin bands,
  Liberty at SS, TT and FF, the final netlist, SPEF, and the SDC of each
  mode. doc/integration.rst tells chip integration how to use them.

Sign-off
~~~~~~~~

Each level passes the machine's sign-off command with the release bars
(``--release``):

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - setup, hold
   * - revision A, slice
     - rc2-slice-a
     - SIGNOFF PASS, 29 checks
     - +11.4 ps, +5.8 ps
   * - revision A, top
     - rc2-top-a
     - SIGNOFF PASS, 30 checks
     - +8.4 ps, +5.2 ps
   * - revision B, slice
     - rc2-slice-b
     - SIGNOFF PASS, 30 checks, frozen to revision A
     - +5.4 ps, +1.2 ps
   * - revision B, top
     - rc2-top-b
     - SIGNOFF PASS, 31 checks, frozen to revision A
     - +2.1 ps, +4.5 ps

The slices' runs were made at commit 82ec15c, the tops' at ae259de, each
top's levels check reading its slice's release run
(runs/signoff_pxt_slice_rc2.txt, runs/signoff_pxt_slice_b_rc2.txt,
runs/signoff_mazama_pxt_rc2.txt, runs/signoff_mazama_pxt_b_rc2.txt). The
project's floorplan comparison of revision B against revision A reads
FLOORPLAN MATCH at both levels: outlines, rows, macros with their masters,
places and orientations, halos, blockages, routing obstructions and every
shape of the power grid (runs/floorplan_compare_rev_b_slice.txt,
runs/floorplan_compare_rev_b_top.txt). The bench's workload run gives 100%
of cycles for requests and completions on both revisions.

Changes since the first signed-off layouts (build rc1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Revision B's top takes revision A's power grid from revision A's grid
  stage, so that the grids match (rc1's revision B top had its own, cut
  around revision B's slice wires along the slices' north edge).
- Revision B's clock trunk gets a repeater wherever a trunk buffer stands
  more than 100 um from its driver: with revision B's retire queue in the
  channel beside the completion table's SRAM, the router had taken the
  trunk net across the SRAM around its north end (397 to 503 ps of slew at
  the trunk buffers against 320 ps).
- The ECO takes delay out of late clock branches where a port register is
  over sign-off's port skew bound, halves long single-load clock nets,
  times the registers behind clock gates that a mode holds open, and runs
  a second hold pass on its own route in the slice too.
- At the top a clock pin over its slew limit after global route sends the
  stage through a second, clock-first route; the top holds its clock
  tree's cells during setup repair at global route.
- ``make signoff`` runs the own checks once the layout and views of their
  revision are built, and the scan shift checks share one chain order per
  level, so they run side by side under ``make -j``.

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

- The own flat timing check fails on revision B's top: -0.9 ps of setup
  at SS on two paths from slice 0's lk_resp_entry[23] into the completion
  queue, where sign-off, timing the slices by their Liberty views, reads
  +2.1 ps. The check passes on revision A's top in every mode and corner.
  It gives its verdict from commit 12ad807 on, which changes no layout;
  before, it printed figures only.
- In revision A's top, slice 1's registers see the edge 35.9 ps after the
  top registers they exchange paths with, against the project's 25 ps.
- The project's register skew targets (slice 50 ps, top 80 ps) are
  missed: 119.4 and 92.6 ps in the slices, 336.8 and 341.3 ps in the tops.
- The top's strip utilization is 36.5% and 37.6% against 40% to 60%;
  revision B's slice is 55.5% full against the own check's band of 46% to
  54%, which is revision A's.
- ``make signoff`` has not run to its end in one go; from rc2's stage
  times it takes about 5 hours 20 minutes on 15 cores.
- The ECO's own timing reads the constraints before the parasitics, so
  its port budgets can differ from sign-off's (revision B's ECO ended at
  -6.1 ps in its own timing).

signoff/pending and the README list these with their figures.

Faults found after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults at the header ports were found in release 1.0's RTL and are
mended on the main branch after it, with a bench run for each. The mended
RTL has not been released, and revision B's top of it is not yet signed
off (README):

- A request and a completion that transfer in at the second edge after
  the first edge that samples ``rst_n`` low are lost, since both links
  still read ready there (both revisions). The same happens at power-up.
- Deferrable Memory Write (Types ``8'h5B`` and ``8'h7B``) passes as a
  posted request and is never proxied (both revisions).
- In revision B the completion ready rule does not count an abort in its
  slot, so under long ``cpl_out`` stalls with aborts waiting the
  completion queue can overflow and lose a completion.
