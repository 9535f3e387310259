Release notes
=============

Release 1.0
-----------

Release 1.0 of the action pipeline is the commit that carries these notes. It holds the
frozen RTL (commit fb46cba), the flow and constraints that build both levels from it, the
committed abstract and timing views of both levels under ``views/``, and the manifest of
every hand-off view (``views/manifest.csv``). Its build inputs are those of commit
decb2ee. ``make signoff`` from a clean checkout, with ``build/`` linked to an empty folder,
rebuilt both levels and gave the verdicts below (runs record signoff-clean-1).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off verdict
     - Checks
   * - ``stage_tile``
     - SIGNOFF PASS
     - 28 passed. Not applicable: lock (see below), frozen, macros, antenna, levels, faults
   * - ``action_pipeline``
     - SIGNOFF PASS
     - 30 passed, ``levels`` on the tile's pass. Not applicable: lock (see below), frozen, antenna, faults

The lock check compares the project's copies of the locked limits with the originals,
which lie beside the working tree only, so it had nothing to compare in the clean
checkout. It passed in the runs on the working tree (tile-route-4, top-route-6), whose
files equal the clean run's.

``signoff run --release`` on the working tree's build of the same files, where the lock
check can compare, gave SIGNOFF PASS on ``stage_tile`` (29 checks) and on
``action_pipeline`` (31 checks), with the tile's own bench left out as the release bars
require (runs record signoff-clean-1).

Each own script passed on the final netlists of the clean run, and the manifest check
found every rebuilt view equal to its row. The main figures are in the README.

Changes since the first routed pass
-----------------------------------

Closure
~~~~~~~

- The tile's repairs keep 15% slew and capacitance margin after placement, after the tree
  and at global routing, and its clock leaves take at most 24 flops within 40 um. One more
  M5 strap pair runs over the west edge's input buffers. The tile signs off (tile-route-4).
- The top's flow keeps the hold check of ``scan_en`` and repairs hold in sessions of the
  shift mode at FF and SS, so that ``scan_en`` no longer reaches the AXI registers early.
- The top's straps reach the spine beside tiles 0 and 7, M7 straps run every 5.4 um, and
  M8 and M9 straps are 1.96 um wide at a 6 um pitch for each net.
- The top's final stage fails when the hops into tile 0 and out of tile 7 keep less than
  10 ps.
- The cause of the router's DRT-1231 stops after an ECO was found (runs record
  tile-eco-probe).

Hand-off
~~~~~~~~

- Abstract and timing views of the top at SS, TT and FF (``make top-abstract``), and the
  committed copies of both levels' views, which sign-off compares with each build.
- A manifest of every hand-off view with its sha256 (``make manifest``, ``make
  manifest-check``).
- Own scripts on the final netlists: memory BIST and TAP (``make bist-netlist``), scan
  capture (``make scan-capture``), power by case, level and clock network (``make power``)
  and IR drop from bump to cell (``make ir-map``).
- Integration notes for the chip team (doc/integration.rst).
- The testbench judges ``update_irq`` from the fifth AXI cycle of an AXI reset, as the
  interface specification now states.

Open items
----------

``signoff/pending`` is empty. The limits that the chip team must know are listed in the
integration notes (Known limits), and the project's own weaknesses in the README: the
netlist simulations run without delays, the routed ECO stages change thresholds only, four
mutants survive by reasoning, and the top's VDD drop of 1.777% leaves 0.02 points to the
1.8% limit.
