Release notes
=============

Release 1.2
-----------

Release 1.2 repairs four defects of release 1.1 at the block's ports and changes nothing
else in the function. The tile is that of 1.1, and the block's outline, pins, bump map and
abstract are those of 1.0. Both levels give SIGNOFF PASS on the repaired RTL with the lock
copied again (planned cells 25,000 a tile and 14,000 for the top), and every own script
passes (runs record signoff-repair-1, in the working tree on a build that started empty).

Changes:

- TAP: MBIST_CTRL and the instruction register are written on the falling edge of
  ``tck`` in Update-DR and Update-IR, so a start is taken while ``tck`` is stopped low.
- AXI port: every ready and valid is held at 0 from the fall of ``s_axi_aresetn`` until
  the plain reset stages behind the synchronizer have fallen, also after a pulse that holds
  no AXI clock edge.
- Memory BIST: ``pass`` crosses to ``tck`` through synchronizers beside those of ``done``,
  and changes only two core cycles away from a change of ``done``; a start no longer
  clears ``pass``.
- Clock unit: the AXI clock is ``clk`` passed by an ICG on every second cycle, with a 25%
  duty cycle, in place of the divider register's output and the test bypass mux. The
  AXI registers take core values from before a shared edge in RTL simulation as in the
  chip. The clock tree hangs the gate on its own link of the register chain.
- Flow: the top's sessions and the own scripts read the sequential libraries without the
  condition on one CLK-to-GCLK arc of the clock gates, as sign-off does.
- Documents: the interface specification closes thirteen outcomes at the ports that it had
  left open and gives the core cycle in which BIST sets ``slot_stale`` as the RTL sets it
  (Memory BIST start), and the plan's loader rule now matches the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Tile setup at SS, hold at FF (sign-off)
     - +3.5 ps, +8.6 ps
     - +3.5 ps, +8.6 ps
   * - Block setup at SS, hold at FF (sign-off)
     - +81.9 ps, +9.7 ps
     - +84.6 ps, +10.0 ps
   * - Flat setup at SS, hold at FF (own script)
     - +3.5 ps, +8.6 ps
     - +3.5 ps, +8.6 ps
   * - Insertion and skew across the hierarchy at SS (own script)
     - 548.9 ps, 91.9 ps
     - 547.9 ps, 90.4 ps
   * - Tile power on the workload (sign-off)
     - 16.86 mW
     - 16.75 mW
   * - Block power on the workload (sign-off)
     - 152.31 mW
     - 151.38 mW
   * - Full load, idle, quarter load (own script)
     - 150.24 mW, 5.9%, 27.7%
     - 152.81 mW, 5.8%, 27.6%
   * - Tile IR drop, VDD and VSS (sign-off)
     - 0.378%, 0.416%
     - 0.388%, 0.422%
   * - Block IR drop, VDD and VSS (sign-off)
     - 1.497%, 1.660%
     - 1.585%, 1.722%
   * - Bump to cell at 1.25 times full load, worst (own script)
     - 1.67%
     - 1.76%
   * - Mean arrival of ``clk`` at SS (sign-off)
     - 486.7 ps
     - 484.2 ps

The full load misses release 1.1's bar of 150.5 mW (README, Open items).

Release 1.1
-----------

Release 1.1 is a drop-in replacement of release 1.0 with lower full-load power. The
function and the locked testbench are those of 1.0; the tile's outline (118.8 x 59.4 um)
and pin positions, and the block's outline, pins and bump map are unchanged. The tile's
abstract differs from 1.0's only in its obstruction's rectangle, which follows the rows;
the block's abstract is unchanged. Release 1.1 is commit 32d89e0 (build inputs of
6367446). ``make signoff`` on a clean clone of that commit, with ``build/`` linked to an
empty folder and the lock judged, gave the verdicts below (runs record signoff-clean-3)
and rebuilt every committed view of both levels byte for byte.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off verdict
     - Checks
   * - ``stage_tile``
     - SIGNOFF PASS
     - 29 passed in a plain run on the clean build, ``lock``, ``rebuilt`` and ``record`` among them (28 in the ``--record`` run, where ``record`` writes). Not applicable: frozen, macros, antenna, levels, faults
   * - ``action_pipeline``
     - SIGNOFF PASS
     - 31 passed in a plain run on the clean build, ``lock``, ``rebuilt`` 4 of 4, ``record`` and ``levels`` on the tile's pass among them (30 in the ``--record`` run). Not applicable: frozen, antenna, faults

Release 1.1 was first landed at commit d2f6c66, which a clean run also rebuilt with SIGNOFF
PASS on both levels (signoff-clean-2), but whose block kept a hold slack of +3.6 ps at FF,
0.3 ps under 1.0's. Commit 6367446 raised the top's hold margin from 5 to 10 ps and changed
nothing else (top-route-8).

Changes against 1.0, each with its reason in the plan (section Power recovery):

- RTL of the tile (commit 04c67d2): crossbar source flags hold an unread container's
  crossbar input wires at zero; the image select decodes tenant and epoch one-hot at S0.
- Tile clock: BUFx8 leaves, no dummy loads, LVT leaves after the ECO.
- Tile hold repair with the kit's HB delay cells; the top keeps buffers, since delay cells
  there took 36 ps of the header inputs' setup slack.
- Top clock trees without dummy loads.
- Tile ECO: a 300 ps slew target at SS, repeaters half way along long nets of one or two
  loads, stronger drivers elsewhere, reroute of the changed and moved cells' nets with
  ``unroute_split_pins``, and a threshold swap on the setup paths after the reroute.
- Top ECO: setup repaired to an 80 ps margin, threshold swaps kept on their wires, the
  router run only where a wire is missing; the BIST enable's driver is kept through
  placement, so that the mbist mode's case analysis finds ``bist_active``.
- Top hold margin of 10 ps at the tree and at global routing (5 ps in 1.0 and d2f6c66).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Change
   * - Tile sign-off power (workload)
     - 20.09 mW
     - 16.86 mW
     - -16.1%
   * - Block sign-off power (workload)
     - 178.3 mW
     - 152.31 mW
     - -14.6%
   * - Block full load (own power script, TT)
     - 167.2 mW
     - 150.24 mW
     - -10.1%
   * - Tile setup at SS, hold at FF
     - +0.5 ps, +7.5 ps
     - +3.5 ps, +8.6 ps
     - +3.0 ps, +1.1 ps
   * - Block setup at SS, hold at FF
     - +72.3 ps, +3.9 ps
     - +81.9 ps, +9.7 ps
     - +9.6 ps, +5.8 ps
   * - Flat setup at SS, hold at FF (own script)
     - +0.5 ps, +4.2 ps
     - +3.5 ps, +8.6 ps
     - +3.0 ps, +4.4 ps
   * - Tile IR drop, VDD and VSS
     - 0.544%, 0.499%
     - 0.378%, 0.416%
     - -0.166, -0.083 points
   * - Block IR drop, VDD and VSS
     - 1.777%, 1.615%
     - 1.497%, 1.660%
     - -0.280, +0.045 points
   * - Tile clock pin slew at TT
     - 44.9 ps
     - 42.6 ps
     - -2.3 ps
   * - Tile mean clock arrival at SS
     - 254.7 ps
     - 246.3 ps
     - -8.4 ps
   * - Block mean clock arrival at SS
     - 460.2 ps
     - 486.7 ps
     - +26.5 ps

The own scripts pass on the final files of tile-route-5 and top-route-8 (own-checks-12
and own-checks-13), and again in the clean clone of the release commit on its own build,
with the same figures, followed by the manifest check (signoff-clean-3): idle 5.9% and quarter load 27.7% of full load, flat setup +3.5 ps and
hold +8.6 ps in every mode, insertion 548.9 ps and skew 91.9 ps across the hierarchy,
SLVT 1.6%, bump to cell 1.67% at 1.25 times full load, scan shift and capture of all 16
chains, four-state, BIST and TAP on the netlist. A chip clock tree balanced to 1.0's block
must be balanced again (integration notes, Clock arrival).

Release 1.0
-----------

Release 1.0 of the action pipeline is commit 5b6291e. It holds the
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
found every rebuilt view equal to its row. Its main figures stand beside release 1.1's
under `Release 1.1`_.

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

Open items of release 1.0
-------------------------

``signoff/pending`` was empty. The limits that the chip team must know are listed in the
integration notes (Known limits), and the project's own weaknesses in the README of that
release: the netlist simulations run without delays, the routed ECO stages change
thresholds only, four mutants survive by reasoning, and the top's VDD drop of 1.777%
leaves 0.02 points to the 1.8% limit.
