Runs
====

Each row is one run of the flow at one level. Slack is at the SS corner with 5% OCV and the
clock uncertainty, on estimated parasitics and ideal clocks unless the stage says
otherwise. Hold is at FF. Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 9 8 8 9 6 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - tile-synth-trials
     - tile
     - synthesis
     - -278 / -7.9 / +45
     - 
     - 
     - 
     - 
     - 23,584 / 22,894 / 23,248 cells
   * - tile-place-1
     - tile
     - detailed placement
     - -49.5
     - not kept
     - 
     - 
     - 
     - 3,608 um2 synthesized, 27,423 cells
   * - tile-place-2
     - tile
     - detailed placement
     - +3.5
     - 0
     - +11.4
     - 
     - 
     - 3,555 um2, 51.8% of 118.8 x 59.4 um
   * - top-place-1
     - top
     - detailed placement
     - +122 (estimate)
     - 0
     - +7.2
     - 
     - 
     - 529 um2 own logic, die 551.2 x 131.0 um

   * - tile-route-1
     - tile
     - detailed routing, final
     - -54.1
     - not kept
     - +1.2
     - 0
     - 0 router markers
     - 3,555 um2 placed, routed with fill
   * - top-route-1
     - top
     - routing rehearsal on stand-in tile views
     - -69.5 (not the design's)
     - -2,374
     - -388 (FF), -304 (SS), not the design's
     - 
     - not run
     - 808 um2 own cells
   * - tile-route-2
     - tile
     - ECO on the routed database, views, GDS
     - +10.2
     - 0
     - +7.9
     - 0
     - 0 router markers
     - 3,555 um2 placed, 55.4% after the tree
   * - top-route-2
     - top
     - final files and GDS on tile-route-2's views, sign-off without DRC
     - -55.3 (sign-off), +74.8 (flow)
     - 
     - -6.2 (sign-off, shift at FF)
     - 0
     - 0 router markers
     - 882 um2 own cells
   * - tile-route-3
     - tile
     - ECO by threshold swaps only, views, GDS
     - +9.0
     - 0
     - +8.9
     - 0
     - 0 router markers
     - 3,547 um2 placed, 51.7%
   * - top-route-3
     - top
     - final files and GDS on tile-route-3's views, full sign-off
     - met (sign-off), +91.2 (flow)
     - 
     - -51.3 (sign-off, shift at SS)
     - 0
     - 0 router markers
     - 957 um2 own cells
   * - tile-route-4
     - tile
     - placement to views with slew margins, smaller leaf clusters and a west-edge strap;
       sign-off PASS
     - +0.5 (sign-off), +18.7 (global route)
     - 0
     - +7.5 (sign-off), +9.5 (global route)
     - 0
     - 0 router markers
     - 3,834 um2 placed, 56.2% at global route
   * - top-route-4
     - top
     - shift-mode hold sessions, spine straps, hop check; sign-off stopped before DRC
     - met (sign-off), +70.3 (flow)
     - 0
     - met in every mode (sign-off)
     - 0
     - not run
     - 963 um2 own cells
   * - top-route-5
     - top
     - M7 at 5.4 um, M8 and M9 1.8 um at 6 um; sign-off stopped after IR
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - not run
     - 963 um2 own cells
   * - top-route-6
     - top
     - M8 and M9 1.96 um, bumps fed along the whole pad; full sign-off
     - +72.3 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - clean (sign-off)
     - 901 um2 own cells
   * - signoff-clean-1
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS, sign-off, own scripts,
       manifest check
     - +0.5 tile, +72.3 top (sign-off)
     - 0
     - +7.5 tile, +3.9 top (sign-off)
     - 0
     - clean (sign-off)
     - as tile-route-4 and top-route-6
   * - power-breakdown-1
     - tile
     - release 1.0's tile by unit, from the sign-off power check
     - 
     - 
     - 
     - 
     - 
     - 20.09 mW on the workload
   * - tile-power-trials
     - tile
     - release 1.1's changes, judged at the clock tree and global routing
     - -23.1 (global route)
     - -322.5
     - +10.0
     - 0
     - 
     - 3,530 um2, 51.4% placed
   * - top-power-trials
     - top
     - dummy loads and hold delay cells, with release 1.0's tiles, to global routing
     - +48.0
     - 0
     - +6.3
     - 0
     - 
     - 897 um2 own cells

Records: `tile-synth-trials`_, `tile-place-1 and tile-place-2`_, `top-place-1`_,
`tile-route-1`_, `top-route-1`_, `tile-clock-trials`_, `top-clock-trials`_,
`tile-route-2`_, `top-route-2`_, `own-check-probes`_, `tile-route-3`_, `top-route-3`_,
`tile-route-4`_, `tile-eco-probe`_, `top-route-4`_, `own-check-probes-2`_,
`top-route-5 and top-route-6`_, `signoff-clean-1`_, `power-breakdown-1`_,
`tile-power-trials`_ and `top-power-trials`_ below.

tile-synth-trials
-----------------

Three ORFS syntheses of ``stage_tile`` at the WC corner, timed on the unplaced netlist at
SS. The stock adder map put a full-adder chain (FAx1, HAxp5) into each of the 24 ALUs, and
the worst path, through the S3 adder, missed by 278 ps. An empty ``ADDER_MAP_FILE`` let ABC
build the adders from gates and left -7.9 ps. ``SYNTH_ARGS = -noabc`` on top of it (the
flow then maps once, with its own ABC script) gave +45 ps for 1% more area.

.. list-table::
   :header-rows: 1

   * - Settings
     - Slack (ps)
     - Cells
   * - stock adder map
     - -278
     - 23,584
   * - empty adder map
     - -7.9
     - 22,894
   * - empty adder map, -noabc
     - +45
     - 23,248

The third setting is in ``flow/tile/config.mk``.

tile-place-1 and tile-place-2
-----------------------------

The first placement of the full tile missed by 49.5 ps. The worst paths ended in the S3
registers and began at the S2 immediate register, which fanned out to all 24 ALUs:

.. code-block:: text

   s2_immediate -> 126 ps of buffers -> operand select (B, ~B, immediate) -> 16-bit add -> S3

The choice of the adder's second operand was moved ahead of the S2 register, with the SUB
carry in a register of its own, so the S3 cycle holds only the adder and the result select.
The tile then placed at +3.5 ps with no TNS. By stage: S1 image select +101 ps, S2 crossbar
+71 ps, S3 ALU +3.5 ps, inputs +81 ps, outputs +36 ps. The SDFHx1 scan flops cost 110 to 125
ps of clock-to-output and 45 ps of setup at SS. Vt mix: 24,066 RVT, 5 LVT, no SLVT.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Area (um2)
     - Utilization
   * - synthesis
     - 23,248
     - 3,175.7
     - 46.3%
   * - taps (868)
     - 24,116
     - 3,201.0
     - 46.6%
   * - scan swap
     - 24,116
     - 3,484.5
     - 50.8%
   * - global placement and repair
     - 24,071
     - 3,554.6
     - 51.8%

The growth from the scan-swapped netlist to placement was 2.8% (``TILE_GROWTH`` 1.028).
Not checked in this run: the clock tree, routing, and hold after the tree.

.. image:: stage_tile_placed.png

top-place-1
-----------

The top with the placed tile's abstract. Its own logic is 3,631 cells (529 um2, 1,138
flip-flops). Die 551.2 x 131.0 um, channels 9.07 um between tiles and 9.91 um between rows,
U-turn channel 21.2 um, spine 24.2 um at 38.9% utilization. Setup +122 ps on ``clk`` and +214
ps on ``axi_clk``, hold +24 ps at SS and +7.2 ps at FF. These rest on the typical-only SRAM
view (derated 10%) and on a tile abstract written before the tile's clock tree, whose clock
arcs (2.49 ns through an unbuffered clock net) make every path to or from a tile pin
meaningless. The figures are estimates until the tile's routed abstract is in.

The hop from tile 3 to tile 4 across the U-turn channel carries 12.8 fF against 2.4 fF across
a plain channel, and adds 15.5 ps of wire and 112 ps of slew at tile 4. The tile budget leaves
32 ps for the channel, so this hop needs watching at routing.

.. image:: action_pipeline_placed.png

tile-route-1
------------

The first pass of the tile from placement to GDS: lockup latches at the chain exits, clock
tree, global routing, detailed routing and the final stage. Global routing had no overflow
(M2 62%, M3 51%, M4 55%, M5 24%, M6 38% of the tracks). The detailed router started from
15,815 markers after its first iteration, came to 4,434, 3,961 and then 0, and took 9,125 s
on 8 threads on a shared machine. It was not stopped because the markers fell at every
iteration.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - clock tree
     - +1.7
     - +9.9
   * - global routing
     - -1.2
     - +9.1
   * - final, extracted
     - -54.1
     - +1.2

The tree has 351 buffers. Insertion at SS runs from 332 to 440 ps (mean 385 ps) with 108
ps of skew, and 205 ps mean at FF. The tree's skew inside the tile is already above the
whole design's 100 ps, and the S3 stage lost its 3.5 ps of margin to it, so the next run
must balance the gated branches and reclaim the setup loss in the ECO stage, which has
not run on this database yet. No sign-off run was made on it.

top-route-1
-----------

A rehearsal of the top's back end (scan chains through the tiles, clock tree, routing, ECO,
final files and GDS), not a run of the real design. The routed tile's views were not
written in time, so the top ran on stand-in tile views: the tile's LEF with a copy of its
Liberty whose clock pin was set to 1.5 fF and 230 to 270 ps of insertion. Global routing had
no overflow and detailed routing ended with 0 markers (37 min), and the ECO stage resized or
swapped 48 cells and rerouted clean. The setup and hold figures (-69.5 ps setup at SS, -304
ps hold at SS and -388 ps at FF before ECO) come from the stand-in data arcs and say nothing
about the real design. The clock figures do: the top's registers arrive at 815 to 844 ps
and the tile pins at 489 to 536 ps. With the routed tile's own insertion of 334 to 447 ps,
insertion across the hierarchy is about 990 ps against the specification's 595 ps, and the
skew at least 113 ps against 100 ps. A tree that meets the limit needs a shorter route to
the tile pins and less insertion inside the tile, not only balancing. Not run: the sign-off
command on this layout (only placement, grid and macros on a copy), DRC and LVS.

tile-clock-trials
-----------------

Clock-tree trials on the placed tile of commit 7d13e2a, tree only, no repair, at
the SS corner on placement parasitics. Arrivals are the late arrivals at every flop and
latch clock pin; the spread is their range.

.. list-table::
   :header-rows: 1

   * - Tree buffer
     - Clock gates
     - Mean arrival (ps)
     - Spread (ps)
   * - BUFx12, RVT
     - ICGx1, RVT
     - 386
     - 113
   * - BUFx12, LVT
     - ICGx1, LVT
     - 305
     - 87
   * - BUFx12, LVT, clusters of 30 within 50 um
     - ICGx1, LVT
     - 297
     - 90
   * - BUFx16f, LVT
     - ICGx2, LVT
     - 271
     - 46

The tree builder's ``-balance_levels`` gave the same tree as without it. Every gated
branch lies two or three buffers below its gate, and the 39 ungated registers (lockup
latches and the configuration flops) lie eleven levels deep so that they land with the
gated ones. With ICGx1 the gates of the image words 4 and 6 and the stage gates came 30 to
40 ps apart; the stronger gate brought the spread to 46 ps. The last row is in
``flow/tile/9_clock_tree.tcl``.

top-clock-trials
----------------

The top's tree on the tile views of the tile's clock-tree stage (tile insertion 209 to
266 ps in the view), each trial taken through global routing. The tile pins are the
eight tile clock pins at SS; insertion is to the latest core-clock register across the
hierarchy.

.. list-table::
   :header-rows: 1

   * - Trunk and tile drivers
     - Clock layers
     - Tile pins (ps)
     - Insertion (ps)
     - Skew (ps)
   * - RVT BUFx24 and BUFx16f (top-route-1)
     - M4 to M7
     - 489 to 536
     - about 990
     - 125
   * - LVT
     - M4 to M7
     - 500 to 513
     - 804
     - 95
   * - LVT
     - M6 to M7
     - 378 to 389
     - 656
     - 68
   * - SLVT
     - M6 to M7
     - 322 to 342
     - 609
     - 77

The farthest tile clock pin lies about 600 um of trunk from the clock port at the north-west
corner, and the tree balances the other taps to it. With RVT and LVT buffers every BUFx24
stage took 42 to 48 ps at SS and its wire another 22 ps. M6 and M7 have about half the RC
of M4 and M5 per micron. The last row is in ``flow/top``; the tile's ECO stage swaps the
tile's own tree to SLVT in the same way.

The first of these trials stopped in hold repair with RSZ-0060 (buffer cap) after 1,412
buffers. The hold paths at FF ran from ``scan_in`` ports into AXI scan flops, and the AXI
clock's capture path carried SS delays up to the divider:

.. code-block:: text

   15.6   18.1 ^ clock_root/Y (BUFx24_ASAP7_75t_L)      launch, clk at FF
   30.7   36.9 ^ clock_root/Y (BUFx24_ASAP7_75t_L)      capture, axi_clk at FF
  -254.2   slack (VIOLATED)

Setup at SS showed the mirror image (FF delays up to the divider, -235 ps). With both
corners loaded, OpenSTA gives a generated clock the other corner's source latency, so
every stage after the tree now loads one corner: setup is repaired in an SS session and
hold in an FF session after it (``flow/top/hold.tcl``). At the FF session the header port
registers still needed about 1,700 hold buffers, since the ports give nothing outside the
block for hold, and the buffer cap was lifted for it. With one corner a session the
trial reached global routing at +77 ps setup at SS, +20 ps hold at SS and +4.6 ps at FF.

tile-route-2
------------

The tile from placement to its views at commit d98e685, with the clock tree of
`tile-clock-trials`_, 20 ps of setup margin in the repairs after the tree and at global
routing, and global routing that keeps 45% of M2 and 35% of M3 free (20% above).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Mean clock arrival at SS (ps)
   * - clock tree
     - +20.1
     - +9.3
     - 271
   * - global routing
     - +2.5
     - +7.0
     - 
   * - final, extracted
     - -14.2 (TNS -23.1)
     - +6.3
     - 277
   * - ECO, extracted
     - +10.2
     - +7.9
     - 240

Global routing had no overflow (M2 64%, M3 57%, M4 63%, M5 32%, M6 43% of the tracks). The
detailed router started from 11,421 markers and reached 0 in 2,309 s on eight threads,
against 9,125 s for `tile-route-1`_ at a flat adjustment of 0.25.

The ECO stage swapped the tree's 431 buffers and gates to SLVT, which took the mean arrival
from 277 to 240 ps and the setup slack from -14.2 to -8.6 ps, and eight cells on the failing
paths to LVT, which gave +4.9 ps. The final stage's report listed 74 slew violations (365
ps against 320 ps at worst). On the parasitics loaded in the ECO session the repair found
10 and added 15 buffers. The router then took 1,439 s over the 25 nets that lost their
wires, because its first pass found 688 markers around the new cells. After extraction
four slew violations remain, the worst 322.6 ps against 320 ps at ``place5531/A``.

The tile's slow view gives 180 to 239 ps from the clock pin to its registers.

.. image:: stage_tile_routed.png

top-route-2
-----------

The top from synthesis to GDS at commit d98e685 on the views of `tile-route-2`_, then a
sign-off run of every check but DRC. The detailed router needed 648 s. After extraction
the flow's own report gave +74.8 ps setup and +7.1 ps hold at SS and -0.7 ps hold at FF,
with the tile pins at 290 to 308 ps and, with the tile's view, 564.5 ps insertion and 94.7
ps skew across the hierarchy. The top's clock pin slew reached 59.6 ps at TT against 60.

The sign-off run passed 22 checks and failed six:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.055335 ns, u_tile3/scan_out[4] to u_tile4/scan_in[4]
                 hold/func/FF: -0.003471 ns, scan_in[6] to u_header_input.stamp_data[100]/SI
                 hold/shift/FF: -0.006163 ns, s_axi_araddr[7] to u_axi_slave.ar_address[7]/D
   FAIL  equiv   16 of 3734 macro inputs differ from the synthesised netlist: u_tile0/scan_in[0] ...
   FAIL  structure  constant outputs s_axi_bresp[0], s_axi_rresp[0]; unread inputs s_axi_araddr[1:0] ...
   ERROR ir      power.sources: ['M9', 22.5, 131.0] lies on no wire of VDD
   FAIL  levels  stage_tile: build/stage_tile/signoff/report.json says FAIL

The setup miss is a chain hop between tiles in the functional mode. Sign-off times the tile
by its Liberty view, where the lockup latches are not visible, so the false path from them
did not apply; the functional modes now also exclude setup through the tiles' scan_out
pins, which the scan-enable script covers. The tiles' scan_in pins are held at 0 in the
equivalence check together with scan_en, since inside a tile they reach only SI pins. The
constant response bit and the unread address bits follow from the interface specification
(Address map) and are listed with that reason. The bump feed points now stop short of the
die edge. The ECO stage repaired hold on placement estimates and saw none of the FF misses;
it now repairs on the extracted parasitics with a 5 ps margin and adds a third session in
the shift mode, where the AXI registers take clk through the divider's test bypass.

own-check-probes
----------------

Each of the project's own checks written or changed up to then was run once on a bad
input, on the netlists of `top-route-2`_ with one edit to a copy of the top's netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make scan-enable``
     - ``u_tile3``'s ``scan_en`` tied to 1
     - FAIL, 16 failures, for example ``u_tile3/s0_data[143]$_DFF_P_/SE comes from
       nothing, not from scan_en through buffers``
   * - ``make scan-shift``
     - ``u_tile3``'s ``scan_in[5]`` tied to 0
     - FAIL, ``scan shift chain 5: 2016 flops, inverted 0, 29 of 64 bits wrong``, the
       other 15 chains PASS
   * - ``make ir-map``
     - no SAIF; a sources table without VDD points; a wrong scope
     - FAIL in each case (``FAIL: missing ...``, ``FAIL: no VDD point in ...``, ``FAIL: no
       pin of stage_tile is annotated ...``), on development databases

On the unedited netlists ``make scan-enable`` passed: 139 lockup latches reach 139 scan
flops at SI, each with SE from ``scan_en`` through buffers.

tile-route-3
------------

The tile again from its power grid, at commit 35fc85c and the ECO script of the
commit after it, with the fixes from the sign-off run of `tile-route-2`_ (clocks: 61
clock pins at up to 93 ps against 60 ps at TT; IR: VSS 0.640% against 0.6% at the east
edge; electrical: four slew violations 1% over). The tree's leaves now take 30 flops within
60 um and clock nets over 60 um get a buffer; the M5 straps start half a pitch in from
each edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - clock tree
     - +13.7
     - +9.8
   * - global routing
     - +20.0
     - +10.0
   * - final, extracted
     - -22.4
     - +5.9
   * - ECO, extracted
     - +9.0
     - +8.9

Global routing had no overflow (M2 63%, M3 55%, M4 61%, M5 31%, M6 40%), and the detailed
router reached 0 markers in 2,333 s. The clock-net repair made the tree later and wider
than in `tile-route-2`_: 382 buffers, mean arrival 245 ps at SS after the SLVT swap, and
201 to 299 ps from the clock pin with the 5% derates.

The ECO stage could not add cells on this database. Its repair added 13 buffers for nine
slew violations, and the detailed router then stopped each time on a pin that no change
had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin container\[17\].alu.operand_b\[11\]$_DFF_P_/SI does not have access point

It stopped so with only the changed cells' nets rerouted, again with the nets of every cell
within 0.5 um and within 5 um rerouted (11,976 markers to clear), and again with the new
buffers padded by a site on each side. Each attempt cost 20 to 25 minutes, so the ECO now
changes thresholds only, which needs no new wires: 467 clock cells to SLVT, 39 cells on
failing setup paths to LVT and two slew drivers to a faster flavor. Fifteen slew
violations remain, the worst 345.7 ps against 320 ps at ``place5531/A``. Why that pin loses
its access point after an ECO on this database, and not on that of `tile-route-2`_, was
not found.

.. image:: stage_tile_routed.png

top-route-3
-----------

The top from synthesis to GDS on the views of `tile-route-3`_, with every clock cell SLVT
and the registers aimed 30 ps ahead of the tiles' registers. After extraction the flow's
report gave +91.2 ps setup and +35.9 ps hold at SS and +2.0 ps hold at FF. The ECO's hold
session at FF added buffers and the router then stopped with DRT-1231 on
``u_header_input.stamp_data[238]$_DFF_P_/D``, a pin it had not touched, so the ECO stage
now runs its setup session alone, which found nothing to change.

The project's own scripts on the final netlists of both levels:

.. code-block:: text

   clock tree SS insertion delay: 530.5 ps, limit 595 ps: PASS
   clock tree SS skew across the hierarchy (spread over all core-clock flops): 83.7 ps, limit 100 ps: PASS
   flat timing func SS setup: register to register WNS 9.0 ps, limit 0 ps: PASS
   flat timing func FF hold: register to register WNS 5.7 ps, limit 0 ps: PASS
   power idle: 5.8 % of full load, limit 15 %: PASS
   power quarter: 29.8 % of full load, limit 40 %: PASS
   vt mix: SLVT 1.9 % of 210189 instances, limit 35 %: PASS
   ir map action_pipeline VDD: worst 27.7 mV (3.96 %) at 1.25 times full load, limit 2.25 %: FAIL

Against top-route-2, the SLVT chain and the lead took the flat skew from 112.1 to 83.7 ps
at SS and cleared the flat hold miss from tile 7 into the header output register (-20.7
ps at FF before).

The sign-off run passed 26 checks, DRC (1,561 s) and LVS among them, and failed on hold in
the shift mode, where ``scan_en`` reaches the AXI
registers' SE pins up to 51 ps early, on IR drop (3.98% VDD, 4.12% VSS against 1.8%, at
spine cells beside the SRAMs and tile 0), and on ``levels``, because the tile's own run
fails. The drop map of the own script:

.. image:: action_pipeline_ir.png

and the tile's, at its straps:

.. image:: stage_tile_ir.png

tile-route-4
------------

The tile from its power grid to its views, with three changes aimed at the misses of
`tile-route-3`_, judged before detailed routing started.

Slew. The 15 data pins over 320 ps at SS were loads of scan flops' QN nets, whose routed
wires came out longer than the placement estimate. ``repair_design`` now runs with 15%
slew and capacitance margins after placement, after the tree and at global routing. The
worst data slew at global routing was 270.2 ps, inside the 272 ps that the margin aims at.

Clock slew. The 11 clock pins over 60 ps at TT sat at the far end of two leaf nets (two
flops 93.4 ps on ``clknet_leaf_28``, 28 sinks up to 60 um apart, with 16 ps at the
driver). Leaves now take at most 24 flops within 40 um, and clock nets over 45 um get a
buffer. At global routing the worst clock pin read 55.0 ps at SS (the flow has no TT
corner), which left room for the routed wires.

IR drop. The drop of 0.65% sat over the input buffers in the first 3 um of the west edge,
2.7 um from the first M5 strap pair. One more pair now runs 0.3 um inside the core. The own
IR script on the placed tile (parasitics estimated from the placement) read the worst
drop in that band at 1.25 times full load as:

.. list-table::
   :header-rows: 1

   * - West band, 1.25 times full load
     - VDD
     - VSS
   * - tile-route-3 grid, placed
     - 0.43%
     - 0.41%
   * - tile-route-4 grid, placed
     - 0.27%
     - 0.27%

The worst drop of the placed tile lies at the clock gates, which drive their registers
unbuffered until the tree is built, so only the band was compared.

Global routing had no overflow (usage M2 63.4%, M3 55.2%, M4 61.8%, M5 31.7%, M6 40.4%,
296,858 um of wire), setup +18.7 ps at SS and hold +9.5 ps at FF. Detailed routing took
2,566 s on 8 threads and ended with no marker. On the extracted parasitics the flow read
-23.8 ps at SS before the ECO, which moved 497 clock cells to SLVT and 22 cells of failing
paths to LVT (+0.5 ps). No slew violation was left for it.

Sign-off, whole run with the pending rows of the tile removed: **SIGNOFF PASS**, 28 checks.

.. list-table::
   :header-rows: 1

   * - Check
     - tile-route-3
     - tile-route-4
   * - IR drop (0.6%)
     - 0.653% VDD, 0.620% VSS
     - 0.544% VDD, 0.499% VSS
   * - Clock pin slew at TT (60 ps)
     - 93.4 ps, 11 pins over
     - 44.9 ps, none over
   * - Data slew at SS (320 ps)
     - 345.7 ps, 15 pins over
     - 307.7 ps, none over
   * - Setup at SS, hold at FF
     - +4.2 ps, +6.0 ps
     - +0.5 ps, +7.5 ps
   * - Mean clock arrival at SS
     - 245.3 ps
     - 254.7 ps

Worst paths of the sign-off run::

    func setup SS    0.5 ps  s1_image[28] -> container[5].alu.operand_a[13]
                     5.8 ps  s1_image[59] -> container[11].alu.operand_a[13]
                     8.0 ps  s1_image[23] -> container[4].alu.operand_a[14]
    func hold FF     7.5 ps  s0_data[203] -> s1_data[237] (SI)
                     7.7 ps  s0_data[204] -> s1_data[234] (SI)
                     8.5 ps  hdr_in_data[380] -> s0_data[380]
    shift setup SS   4364.7 ps  scan_lockup_7 -> scan_out[7]
    shift hold SS      32.8 ps  hdr_in_data[380] -> s0_data[380]
    shift hold FF    as func (the same three paths)

The setup slack of 0.5 ps is the thinnest margin of the tile. It holds only while the
flow repeats exactly, which it does at a fixed thread count.

.. image:: stage_tile_routed.png

tile-eco-probe
--------------

The ECO sequence ran on a copy of the routed tile of `tile-route-3`_ with a single BUFx2 on
``_07841_`` at (17.0, 14.3) um, about 70 um from the flop that stopped that run. Fillers
were removed, the buffer's two nets lost their wires, and detailed routing ran with the
detailed-route stage's settings on 4 threads. Detailed placement moved no other cell. The
router stopped in its third iteration on the same pin, and it stopped there again with no
buffer at all:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 396.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin container\[17\].alu.operand_b\[11\]$_DFF_P_/SI does not have access point

The wire of ``_00100_`` reaches SI on the flop's M2 pin shape (x 80.819 to 80.942 um) and
was cut by the router at x = 80.940 um, a gcell line. The third iteration's work areas are
7 gcells wide and shifted by 5, so one of them begins on that line. It takes in the pin
under the wire's end but none of its access points, which lie at x = 80.865 um (M1) and
80.937 um. The flop's place, orientation and preferred access points are the same before
and after the change, so the fault lies in the router and not in the edit. Each router run
on the unchanged wires reports 396 metal spacing violations between clock nets and the
rails on M1 and M2, and the first three iterations do not reroute existing wires, so every
run reaches the third iteration. The routed tile holds 22 nets cut in this way over one of
their own pins (SI, SE and D of SDFHx1), and the top's final layout of `top-route-3`_ holds
5, among them ``u_header_input.stamp_data[238]$_DFF_P_/D``, the pin that stopped the top's
hold ECO.

Destroying the wires of those nets too before routing (``unroute_split_pins`` in
``flow/tile/eco_probe.tcl``) lets them route again on their stored guides:

.. list-table::
   :header-rows: 1

   * - Case
     - Violations after iterations 0 to 4
     - Result
     - Detailed route (s)
   * - one buffer
     - 396, 396, stop
     - DRT-1231
     - 1,874
   * - no change
     - 396, 396, stop
     - DRT-1231
     - 1,864
   * - one buffer, 22 cut nets unrouted
     - 423, 400, 396, 12, 0
     - clean, no net unrouted
     - 2,400

The times were taken at 4 threads while other routing ran on the machine. An ECO route
visits every work area in its first two iterations, so even one buffer costs as long as a
full route. The routed ECO database was neither extracted nor timed, the rerouted clock
nets were not held to the clock targets, the cause of the 396 violations was not found,
and the top was not routed again. After the ECO route the tile held 14 new cut nets, so
the procedure must run in every ECO round. The flow's ECO stages still change thresholds
only, because after `tile-route-4`_ and top-route-4 they had nothing to add.

top-route-4
-----------

The top on the views of `tile-route-4`_, from the floorplan to GDS, with three changes.

Shift hold. The ``flow`` constraints now keep the hold check of ``scan_en``. A first try
with ``set_multicycle_path 11 -hold`` stopped the tree stage: the AXI registers' capture
period is two core periods, and a hold multiplier counted in launch periods put the check
9.2 ns early (WNS -9,160 ps at FF). It is ``-hold 11 -end`` now. Re-reading the
constraints in one session in another mode also failed (an input delay with a reference
pin cannot be replaced), so each hold repair runs in a session of its own mode and corner:
the flow mode at FF, then the shift mode at FF and at SS, after the tree and again at
global routing. After the tree the shift sessions found 56 endpoints at FF (116 buffers)
and none at SS.

Spine grid. The top's straps came within 5 um of every tile edge, which left the last 12
um of the spine beside tiles 0 and 7 on one M5 strap. They now come within 1 um on the
spine's side of those two tiles. The own IR script on the placed top put the spine at 6 to
10 mV at full load (1.4% at most) against 16 to 28 mV in top-route-3's sign-off, apart from
one clock gate that drives 384 registers unbuffered before the tree.

Hops. The final stage reports the hops into tile 0 and out of tile 7 and fails below 10 ps
(setup at SS, hold at FF). Setup +418.7 and +307.0 ps, hold +26.5 and +38.9 ps.

The sign-off run was stopped before DRC. Met: slack in every mode and corner (63 items,
``shift`` hold among them), clocks, electrical, equivalence, LVS, bench, coverage, mutants.
Missed:

- gatesim: every test of seed 1 failed at edge 7 with ``update_irq 1, expected 0``. The
  bench judged ``update_irq`` from the start of the AXI reset, which reaches IRQ_STATUS
  and IRQ_ENABLE through a synchronizer and two plain stages, so a random initial state
  showed for up to four AXI cycles. The new netlist only reordered the random values. The
  bench now judges ``update_irq`` from the fifth AXI cycle of a reset, as the interface
  specification now states, and gate simulation then passed (22 of 22).
- IR: 3.32% (VDD) at the centre of tile 7's pins and 3.90% (VSS) at the spine beside tile 7
  (23.0, 40.5 um), against 1.8%. The drop at the tiles' pins, 18 to 23 mV at the centre of
  every tile against 4 to 9 mV in the channels, pointed at the mesh between the bumps.

own-check-probes-2
------------------

The own checks added for the hand-off were each run on the final files of `top-route-3`_
and `tile-route-3`_ (kept aside while the closure runs went on) and once on a bad input.
The netlist simulations run without delays: the cell models come from the kit's Liberty
and hold no timing, so an SDF file from the routed parasitics has nothing to annotate in
Icarus or Verilator.

.. list-table::
   :header-rows: 1

   * - Check
     - Good input
     - Bad input and result
   * - ``make bist-netlist``
     - IDCODE 0x15A70001, BYPASS, March C- passes on both SRAMs; a stuck-at bit and a
       coupling fault in each SRAM's model fail that SRAM only (5 runs, Icarus)
     - an expected IDCODE of 0x15A70002 and an unexpected fault: ``bist netlist: 2 runs
       FAIL``; a missing netlist: ``FAIL: bist netlist: ... is missing``
   * - ``make scan-capture``
     - 16 chains, 32,274 flops loaded, captured (16,020 changed) and unloaded as captured
       (Verilator)
     - one expected bit flipped in the load and in the unload check: ``scan capture:
       FAIL``; a chain file naming a flop that does not exist: the bench does not build,
       FAIL
   * - ``make power``
     - idle 5.8% and quarter load 30.7% of 162.7 mW, both SRAMs counted while a copy runs
     - the idle activity given as the full load: four ``FAIL: power workload`` lines and
       both shares FAIL
   * - ``make ir-map``, sum from bump to cell
     - tile path 1.75% (VDD) and 2.13% (VSS) against 3%; top cells 3.96% and 3.81%, FAIL
     - a tile report edited to 2.5%: ``bump to tile cell 3.27 %, limit 3.00 %: FAIL``; a
       missing tile report: ``FAIL: missing ...``
   * - hop check of the top's final stage
     - hops into tile 0 and out of tile 7 met at 10 ps
     - a margin of 500 ps: both hops ``missed`` at SS and at FF
   * - ``make manifest-check``
     - 25 views match
     - a deleted netlist and a changed chain file: ``manifest check: FAIL, 23 of 25``; a
       GDS streamed again and a SPEF written again passed, since dates are not compared

top-route-5 and top-route-6
---------------------------

The sign-off of `top-route-4`_ put the worst VDD drop at the centre of every tile's
pins, 18 to 23 mV against 4 to 9 mV in the channels beside them. Sign-off draws each
tile's current from the centre of its M6 pin shapes, which the top's M7 straps cross, and
the current reaches them over the M8 and M9 mesh from bumps up to 45 um away. Two runs
widened that path, each from the power grid stage with the bump table written again from
the new straps (``make top-power-sources``).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
   * - top-route-3
     - M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 10 um, straps 5 um from every tile
     - 3.98%
     - 4.12%
   * - top-route-4
     - straps within 1 um of tiles 0 and 7 on the spine's side
     - 3.32% (tile 7)
     - 3.90% (spine)
   * - top-route-5
     - M7 at 5.4 um, M8 and M9 1.8 um at 6 um
     - 2.01% (tile 4)
     - met
   * - top-route-6
     - M8 and M9 1.96 um at 6 um, each pad fed every 2 um along its straps
     - 1.777% (tile 4)
     - 1.615% (tile 6)

The M8 and M9 straps of top-route-6 are as wide as the deck allows (2 um), 1.04 um apart
(the wide-metal spacing is 1 um). The pad of a bump covers 16 um of each strap of its net
beneath it, and the table now feeds each such strap at a point every 2 um instead of at
three points 6 um apart.

Sign-off of top-route-6, whole run on the views of `tile-route-4`_: **SIGNOFF PASS**, 29
checks (``rebuilt`` had no entries in that run, because they had been lost with the old
bump table; restored, it passed 4 of 4 on the same build). Setup +72.3 ps and hold +3.9 ps
over every mode and corner, ``shift`` hold among them, DRC clean on the judged rules (1,061
s), LVS traced, ``levels`` on the tile's pass. IR 1.777% (VDD) and 1.615% (VSS) against
1.8%, so the VDD margin is 0.02 points. The hops into tile 0 and out of tile 7 kept +416.9
and +304.4 ps of setup at SS and +24.6 and +52.6 ps of hold at FF.

Worst paths of the sign-off run::

    func setup SS    72.3 ps  hdr_in_tenant[0] -> u_header_input.stamp_epoch
                    132.9 ps  u_tile3 -> u_tile4
                    133.6 ps  u_reset_stretcher.reset_hold -> u_axi_slave.rdata[4]
    func hold FF      4.2 ps  u_ram_arbiter.port1_address[0] -> u_ram1.u_macro
                      4.6 ps  u_ram_arbiter.port0_we -> u_ram0.u_macro
                      5.1 ps  u_ram_arbiter.port1_address[3] -> u_ram1.u_macro
    mbist            as func (the same paths)
    shift setup SS  510.1 ps  u_memory_bist.pass[0] -> u_tap.data_shift[1] (tck)
    shift hold SS    30.9 ps  u_header_input.stamp_tenant[1] -> u_header_input.stamp_valid
                     31.6 ps  u_header_input.stamp_data[198] -> u_image_loader.fetch_tile[1]
                     32.1 ps  scan_en -> u_axi_slave.w_data[25] (SE)
    shift hold FF     3.9 ps  scan_en -> u_axi_slave.w_data[25] (SE)
                      4.2 ps  u_ram_arbiter.port1_address[0] -> u_ram1.u_macro
                      4.4 ps  scan_en -> u_axi_slave.aw_address[8] (SE)

Global routing of top-route-6 had no overflow, with usage of M2 5.6%, M3 10.5%, M4 11.9%,
M5 9.9%, M6 15.4% and M7 7.4% (147,876 um of wire); M7 lost 12% of its capacity to the
denser straps. Detailed routing took 1,033 s on 8 threads.

.. image:: action_pipeline_routed.png

.. image:: action_pipeline_ir.png

The drop map (VDD, M6, own script at 1.25 times full load, signoff-clean-1) and the
tile's map fed at the top's M7 straps:

.. image:: stage_tile_ir.png

The flow mode's own report at SS shows -4.6 ps of hold from ``scan_en`` to six AXI
registers on the divided clock. No sign-off mode has that path: ``func`` and ``mbist``
hold ``scan_en`` at 0, and ``shift`` clocks the AXI registers from ``clk``.

signoff-clean-1
---------------

``make signoff`` ran in a fresh clone of the repository with ``build/`` linked to an
empty folder, at 15 cores. The clone was made at f74eea2 and fast-forwarded while the run
went on: to cb08a65 before the top's power grid stage, to 3adeb69 and 9ccdda9 (the top's
committed views, its ``[[rebuilt]]`` entries and the recorded figures of top-route-6)
before the top's sign-off, and to decb2ee (the own IR script's tile feed) before that
script ran. Each stage ran from the content of decb2ee, since every stage that ran before a
pull has the same inputs in both commits, and the sign-off command read the files of
decb2ee except the project's own row of ``signoff/pending``, which names no sign-off check.

Both levels were rebuilt from synthesis. The tile's netlist, abstract and timing views
came out byte for byte equal to those of `tile-route-4`_, and the top's to those of
top-route-6. Stage times: tile detailed route 2,935 s, top detailed route 768 s, with the
tile's sign-off beside the top's flow and the top's beside the own scripts.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``stage_tile``
     - SIGNOFF PASS
     - 28 passed, ``record`` 23 of 23 and ``rebuilt`` 4 of 4 among them
   * - ``action_pipeline``
     - SIGNOFF PASS
     - 30 passed, ``levels`` on the tile's pass, ``record`` 24 of 24, ``rebuilt`` 4 of 4

``lock`` was not applicable in the clone, which lies outside the working tree, where the
originals of the locked limits are kept. It passed in the working tree's runs on the same
files.

Own scripts on the clean run's final netlists, all PASS:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``flat-timing``
     - register to register setup +0.5 ps at SS, hold +4.2 ps at FF, every mode
   * - ``clock-tree``
     - insertion 515.0 ps and skew 81.0 ps at SS, 362.0 ps and 62.8 ps at FF
   * - ``vt-mix``
     - SLVT 2.0% of 213,574 instances
   * - ``scan-enable``
     - 139 lockup latches reach 139 SI pins, each SE from ``scan_en`` through buffers
   * - ``power``
     - full load 167.2 mW, quarter load 30.6%, idle 5.7%
   * - ``ir-map``
     - tile 0.70% and 0.66% against 0.75%, top 1.76% and 1.55% against 2.25%; bump to cell 1.76% and 1.55% (top cells), 0.98% and 1.00% (tile cells) against 3%
   * - ``scan-shift``
     - all 16 chains (2,016 to 2,023 flops each)
   * - ``scan-capture``
     - 32,274 flops loaded, 15,986 changed by the capture, all unloaded as captured, without delays
   * - ``four-state``
     - 0 of 300 idle cycles with an unknown control output, limit 0
   * - ``bist-netlist``
     - IDCODE 0x15A70001 and BYPASS; March C- passes on both SRAMs, and each planted fault fails its own SRAM only (5 runs), without delays
   * - ``manifest-check``
     - 25 views match their rows

The Verilator benches of ``scan-shift`` and ``scan-capture`` were built in the clone beside
the own scripts' loop, which then found them up to date, to save an hour of serial
builds.

``signoff run --release`` then ran on the working tree's build, whose files equal the
clean run's, since there the lock check can compare: SIGNOFF PASS on ``stage_tile`` (29
checks, the tile's own bench left out as the release bars require; the main bench alone
met the mutant and coverage bars) and on ``action_pipeline`` (31 checks).

power-breakdown-1
-----------------

Release 1.0's tile (tile-route-4 files) by unit, from the per-instance table of the
sign-off power check (20.09 mW on the workload ``test=workload``, TT, extracted
parasitics) and the tile's netlist, by ``flow/power_breakdown.py``. A buffer that repair
added is charged to the unit of the cell ahead of its chain, and other logic to the
registers that it feeds.

.. code-block:: text

   unit                                           cells   int mW    sw mW  total mW  share
   repair buffers: after data register S1           876    0.447    3.415     3.862  19.2%
   clock network                                    643    1.987    1.316     3.339  16.6%
   logic: ALUs                                     5467    0.972    0.994     1.966   9.8%
   flops: data register S1                          391    0.823    0.525     1.348   6.7%
   flops: operand B                                 384    0.805    0.347     1.153   5.7%
   logic: crossbar                                 7243    0.346    0.798     1.144   5.7%
   flops: operand A                                 384    0.791    0.335     1.126   5.6%
   flops: output register S3                        391    0.814    0.140     0.955   4.8%
   flops: input register S0                         391    0.822    0.100     0.922   4.6%
   hold buffers                                    1919    0.430    0.257     0.687   3.4%
   repair buffers: in crossbar                      784    0.069    0.539     0.608   3.0%
   port buffers                                     903    0.237    0.333     0.570   2.8%
   flops: selected image S1                         200    0.341    0.096     0.438   2.2%

The S1 data register and the buffers behind it, which carry each data bit to the 24
crossbar destinations, take 5.2 mW, a quarter of the tile. Their switching power is the
wires' (about 83 fF a bit with pins) at half the clock rate. The clock network is next:
its 111 BUFx16f leaves (SLVT after the ECO) burn as much internal power as the switching
of their loads, and its 159 dummy loads only add capacitance. The 1,919 hold buffers end
at D pins (562), SI pins (473) and logic (792). The image banks' 1,600 flops take
0.12 mW, since their gates open only for configuration writes. Toggle rates in the
activity of the same check: the outputs of the data registers (S0, S1, operand A, S3)
0.44 to 0.49 a cycle, the clock and the gated clocks of the data registers 2 a cycle
(every slot is valid), and the gated clock of an image word 0.001 a cycle.

tile-power-trials
-----------------

Each idea was judged before routing with the own power script (``make power`` with the
tile's netlist and placement-estimated parasitics of the stage, and release 1.0's top),
against release 1.0 at the same stage with the same estimate. The full-load figures:

.. list-table::
   :header-rows: 1

   * - Tile database
     - Tiles (8), mW
     - Block, mW
   * - release 1.0, clock tree stage
     - 140.22
     - 150.95
   * - release 1.0, global route stage
     - 141.27
     - 152.00
   * - source flags, BUFx8 leaves, no dummy loads, hold delay cells; clock tree stage
     - 129.23 (-7.8%)
     - 139.97
   * - the same with the one-hot image select; global route stage
     - 126.45 (-10.5%)
     - 137.18

The clock trees were compared on release 1.0's placed tile, with the clock power from
placement estimates and every data register's gate open:

.. list-table::
   :header-rows: 1

   * - Leaves
     - Clock cells, mW
     - Mean arrival SS, ps
     - Worst clock pin slew, ps
   * - BUFx16f (release 1.0)
     - 2.46
     - 279.4
     - 41.6
   * - BUFx16f, no dummy loads
     - 2.37
     - 283.0
     - 41.6
   * - BUFx8
     - 1.87
     - 286.2
     - 50.5
   * - BUFx6f
     - 1.78
     - 280.3
     - 59.7
   * - BUFx4f
     - 1.66
     - 300.6
     - 84.3 (356 pins over 60)

BUFx8 was taken, since BUFx6f left no margin to the 60 ps limit before routing.

A second, gated copy of the S1 data register for the crossbar, loaded only for a source
that the header's program reads, was synthesized and placed first. It placed at 56.8%
utilization against the tile's 52% (plus or minus 3) within the fixed outline, and was
dropped. The AND of each container's data with its source flag took its place, at 52.7%.

The kit's HB delay cells in hold repair took the tile's hold cells from 1,816 to 1,009 at
the clock tree stage and its cell area from 3,886 to 3,857 um2.

The one-hot image select at S0 moved the worst path of global routing from s0_tenant[0]
to s1_source_used[13] (-2.7 ps) to s0_image[3] to s1_source_used[15] (-23.1 ps), but cut
the placed area from 3,615 to 3,530 um2 and the tiles' power at global routing by a
further 2.8 mW. The path is left to the routed tile's threshold swap, which now leaves
3 ps on every path that it reaches.

A placement density of 0.70 in place of 0.60 shortened the global route by 0.5% (315.7
against 317.2 mm) and was not taken. ``repair_timing -recover_power`` was tried on the
global-routed tile, but the session found no constrained path (slack INF) and resized
nothing; it was not pursued.

top-power-trials
----------------

The top's flow from the clock tree to global routing, on release 1.0's tile views, with
the register trees built without dummy loads and hold repaired with the kit's HB delay
cells. Hold cells and hold slack at FF after the fast session at global routing:

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Hold cells
     - Hold at FF, ps
   * - BUFx2, margin 5 ps (release 1.0)
     - 1,860
     - +5.4
   * - HB cells, margin 5 ps
     - 585 (clock tree stage)
     - +3.1
   * - HB cells, margin 8 ps
     - 739
     - +4.6
   * - HB cells, margin 10 ps
     - 
     - +6.3

With release 1.1's first routed tile (16.81 mW in the sign-off power check) and the
margin of 10 ps, the top's flow ran to its final stage: hold at FF +8.1 ps, but setup at
SS +34.7 ps (hdr_in_tenant[0] to the stamping register), against +70.2 ps in release
1.0's final report, because the HB cells on the header inputs carry more delay than the
hold fix needs. The top therefore keeps release 1.0's hold repair (BUFx2, 5 ps margin) and
drops only the dummy loads. LVT register trees in place of SLVT spread the top's register
arrivals over 62.4 ps at SS (22.5 ps with SLVT) and were not taken.

tile-route-5
------------

Release 1.1's tile (crossbar source flags, one-hot image select, BUFx8 leaves, hold delay
cells) was routed three times (5a to 5c), and the routed database of 5b was then mended by
three versions of the ECO stage (5d to 5f), each run on the same ``12_final.odb``.

.. list-table::
   :header-rows: 1

   * - Route
     - Change
     - Slew over 320 ps
     - Setup SS / hold FF after the ECO
   * - 5a
     - as in tile-power-trials
     - 16 pins on 3 crossbar input nets (BUFx6f, 16 to 24 loads), up to 341 ps
     - +3.3 / +6.3 ps
   * - 5b
     - global-route slew margin 25%, hold margin 12 ps
     - 5 pins on 2 nets (BUFx3, about 44 fF of wire), up to 359 ps
     - +3.5 / +8.7 ps
   * - 5c
     - 5b with the ECO's stronger buffers and a reroute of 13 nets
     - 2 pins, 328.2 and 321.0 ps
     - +3.2 / +8.6 ps (sign-off)
   * - 5d
     - ECO on 5b: every net over 300 ps mended; a repeater half way to the loads where the
       farthest load is over 40 um away, else a stronger driver
     - 12 pins, up to 358.6 ps, all on one crossbar input net of 24 loads whose repeater
       (BUFx4f) drove 49.5 fF of wire
     - -1.2 ps / hold not read
   * - 5e
     - 5d with repeaters on nets of one or two loads only (3 repeaters, 3 stronger
       drivers, 29 nets routed again)
     - none
     - -12.6 / +8.6 ps
   * - 5f
     - 5e with a second threshold swap on the setup paths after the reroute (28 cells)
     - none
     - +3.5 / +8.6 ps (sign-off)

The placement estimate put the offending nets at 120 to 137 ps; routed, they carried
about twice their half-perimeter in wire. The two pins left in 5c sat on point-to-point
nets of about 110 um (30.7 and 32.7 fF of wire) from the west edge's buffers to the east
half, where a driver twice as strong gained little: the wire's own resistance set the
slew. Cutting every net at 80 um at global routing (641 buffers in 526 nets) left -4.6 ps
before routing but raised the tile's estimated power by 3.9%, and was stopped for time.
In 5e the worst path (``s1_data[339]`` to ``container[8].alu.operand_a[3]``) lost about
15 ps to a net that was routed again beside a moved cell and came out longer (the NOR2x1
ahead of four crossbar input buffers, 7.7 fF of wire before and 13.1 fF after); the late
swap in 5f takes it back without a wire change, and the fillers are placed again.

Sign-off of 5c: SIGNOFF FAIL on ``electrical`` (the two pins), ``rebuilt`` and ``record``
(release 1.0's views and figures were still committed); 26 checks passed, power 16.86 mW
(20.09 in 1.0), IR drop 0.416%. The own power script on route 5a with a trial top gave
149.05 mW at full load (idle 5.9%, quarter 27.8%).

Sign-off of 5f: a run with ``--record`` wrote the figures to ``runs/signoff.csv`` and
failed only on the tile's three pending rows, under which nothing failed any more; with
those rows removed, the next run gave **SIGNOFF PASS** (29 checks). Power 16.86 mW on the workload (20.09 in
1.0, -16.1%), setup +3.5 ps at SS, hold +8.6 ps at FF, IR drop 0.378% VDD and 0.416% VSS
(0.544% and 0.499% in 1.0), worst data slew 297.4 ps at SS, clock pin slew 42.6 ps at TT,
mean clock arrival 246.3 ps at SS (254.7 in 1.0), 259,460 um of wire. The abstract keeps
1.0's outline and pins; only the obstruction's rectangle follows the new rows (0.091 to
59.309 um for 0.085 to 59.123).
