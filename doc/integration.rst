Action pipeline integration
===========================

The action pipeline is handed to chip integration as the hard block ``action_pipeline``,
552.96 x 130.95 um. It contains eight placed copies of the hard block ``stage_tile``
(118.8 x 59.4 um) in two rows, and a spine at its west end with the stamping and output
registers, the image loader with its two staging SRAMs (``fakeram7_256x32``), the drain
tracker, memory BIST and a TAP. The chip holds 32 copies, an ingress and an egress block in
each of its 16 packet pipelines. What is seen at the ports and registers is specified in the
interface specification (Action pipeline interface). Every figure here names the run that
made it (Runs).

These notes are at release 1.2. Both levels pass the sign-off command on its RTL, the tile
with the layout of tile-route-5, rebuilt from an empty build folder with every view byte
for byte, and the block, on the tile's views, in top-route-10 (signoff-repair-1). The
block's outline, pins and bump map are those of release 1.0. The remaining limits are
listed under `Known limits`_.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - View
     - File
     - Built by
   * - Layout of the tile
     - ``build/stage_tile/stage_tile.gds``
     - ``make tile-eco``
   * - Layout of the block, tiles included
     - ``build/action_pipeline/action_pipeline.gds``
     - ``make top-gds``
   * - Abstract and timing views of the tile at SS, TT and FF
     - ``views/stage_tile.lef``, ``views/stage_tile_{slow,typical,fast}.lib``
     - ``make tile-abstract``
   * - Abstract and timing views of the block at SS, TT and FF
     - ``views/action_pipeline.lef``, ``views/action_pipeline_{slow,typical,fast}.lib``
     - ``make top-abstract``
   * - Netlists
     - ``build/stage_tile/13_eco.v``, ``build/action_pipeline/action_pipeline.v``
     - ``make tile-eco``, ``make top-final``
   * - Parasitics at SS, TT and FF
     - ``build/stage_tile/13_eco_{ss,tt,ff}.spef``,
       ``build/action_pipeline/action_pipeline_{ss,tt,ff}.spef``
     - ``make tile-eco``, ``make top-final``
   * - Constraints of the modes ``func``, ``shift`` and ``mbist``
     - ``constraints/stage_tile.sdc``, ``constraints/action_pipeline.sdc``, with
       ``SIGNOFF_MODE`` set to the mode
     - committed
   * - Scan chain order
     - ``build/stage_tile/13_eco/scan_chains.txt``,
       ``build/action_pipeline/scan_chains.txt``
     - ``make tile-eco``, ``make top-scan-chains``

``make views`` copies the abstract and timing views of both levels into ``views/``, where
each file opens with a comment that names its generator and make command. ``make
manifest`` records the sha256 of every view above in ``views/manifest.csv``, and ``make
manifest-check`` rebuilds what is stale and compares. The GDS is compared with the dates of
its BGNLIB and BGNSTR records zeroed, and the SPEF without its ``*DATE`` line, because both
carry the time of writing. Two streams of each level's DEF differed in those dates only,
and two runs of ``make top-abstract`` on the same database gave identical files.

The timing views are written in one OpenROAD session a corner, from the routed database
with the extracted parasitics of that corner. They use the constraints without
``SIGNOFF_MODE`` (functional clocks, ``test_mode`` at 0) and with ideal input drivers, so
that a driving cell on ``clk`` is not counted into every arc.

The GDS of the block contains the tile's layout. In top-route-10 its ``stage_tile`` cell
holds the same 392,816 shapes and 124 child cells as the tile's own GDS and is placed eight
times (KLayout count, runs record signoff-repair-1). The SRAM cells are empty (see `Known
limits`_).

Pins of the block
-----------------

Every signal pin lies on the west edge, in bands from north to south, and pins alternate
between M4 and M6. Positions are the pin centers above the south edge in the block's
abstract, which top-route-10 wrote equal to that of top-route-6.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 12 30

   * - Pins
     - Dir
     - Side
     - Layer
     - Position (um)
   * - ``clk``
     - in
     - west
     - M6
     - 129.9 (north-west corner)
   * - ``hdr_in_valid``, ``hdr_in_tenant[1:0]``, ``hdr_in_data[383:0]``
     - in
     - west
     - M4, M6
     - 81.6 to 118.8
   * - ``axi_phase``
     - in
     - west
     - M6
     - 81.5
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - in
     - west
     - M4, M6
     - 70.8 to 72.6
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - in, out
     - west
     - M4, M6
     - 70.5 to 70.9
   * - ``rst_n``, ``s_axi_aresetn``
     - in
     - west
     - M6, M4
     - 70.4, 70.2
   * - AXI write address and data (``s_axi_aw*``, ``s_axi_w*``)
     - in, out
     - west
     - M4, M6
     - 65.2 to 70.2
   * - AXI write response (``s_axi_b*``)
     - in, out
     - west
     - M4, M6
     - 64.9 to 65.1
   * - AXI read address and data (``s_axi_ar*``, ``s_axi_r*``)
     - in, out
     - west
     - M4, M6
     - 60.0 to 64.8
   * - ``update_irq``
     - out
     - west
     - M6
     - 59.9
   * - ``scan_out[15:0]``
     - out
     - west
     - M4, M6
     - 58.4 to 59.9
   * - ``hdr_out_valid``, ``hdr_out_tenant[1:0]``, ``hdr_out_data[383:0]``
     - out
     - west
     - M4, M6
     - 11.9 to 49.4
   * - ``VDD``, ``VSS``
     - supply
     - whole die
     - M8, M9
     - straps

Pins of the tile
----------------

Inputs lie on the west edge and outputs on the east edge at the same heights, so that
abutting tiles connect straight across a channel. In the mirrored south row the tile
receives on its east edge. Positions are the pin centers above the south edge in the
tile's abstract of tile-route-5, whose pins are those of tile-route-4.

.. list-table::
   :header-rows: 1
   :widths: 42 10 14 10 24

   * - Pins
     - Dir
     - Side
     - Layer
     - Position (um)
   * - ``hdr_in_data[383:0]``, ``hdr_out_data[383:0]``
     - in, out
     - west, east
     - M4, M6
     - 2.3 to 57.3
   * - ``hdr_in_valid``, ``hdr_in_tenant[1:0]``, ``hdr_in_epoch``, ``hdr_in_drain_valid``,
       ``hdr_in_drain_tenant[1:0]`` and the same ``hdr_out_*``
     - in, out
     - west, east
     - M4, M6
     - 26.7 to 27.4
   * - ``rst_in``, ``rst_out``
     - in, out
     - west, east
     - M6
     - 27.5
   * - ``cfg_in_*``, ``cfg_out_*`` (valid, hop, tenant, word, bank, data)
     - in, out
     - west, east
     - M4, M6
     - 27.7 to 33.0
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - west, east
     - M4, M6
     - 0.8 to 58.3
   * - ``clk``
     - in
     - west
     - M4
     - 29.7
   * - ``scan_en``, ``test_mode``
     - in
     - west
     - M6, M4
     - 2.2, 2.1
   * - ``VDD``, ``VSS``
     - supply
     - whole tile
     - M6
     - straps

Clock arrival
-------------

The header ports are timed against the mean clock arrival at the block's own registers
(interface specification, Integration requirements). The parser's launching flip-flops and
the deparser's capturing flip-flops must be clocked at that arrival within the clock
uncertainty of 25 ps for setup and 8 ps for hold. A parser flip-flop may therefore be
clocked from 8 ps before to 25 ps after the arrival, and a deparser flip-flop from 25 ps
before to 8 ps after it. The arrival below is measured from an ideal edge at ``clk`` in the
sessions that write the timing views. Sign-off drives ``clk`` through a BUFx4 and measures
4 to 9 ps later.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 20 20 20

   * - Corner
     - Arrival (ps)
     - Sign-off (ps)
     - Parser window (ps)
     - Deparser window (ps)
     - ``axi_clk`` arrival (ps)
   * - SS
     - 474.8
     - 484.2
     - 466.8 to 499.8
     - 449.8 to 482.8
     - 472.3
   * - TT
     - 383.9
     - 389.9
     - 375.9 to 408.9
     - 358.9 to 391.9
     - 374.6
   * - FF
     - 335.8
     - 340.1
     - 327.8 to 360.8
     - 310.8 to 343.8
     - 322.5

Arrival, windows and ``axi_clk`` come from the timing view sessions on the final files of
top-route-10, the sign-off column from the sign-off run of top-route-10 (runs record
signoff-repair-1). A chip clock tree balanced to the arrival of an earlier release must be
balanced again to this table; the release notes give each release's arrival at SS.

Each timing view also states a clock tree path. The block's follows the arrival at the
tiles' clock pins, which the final stage of top-route-10 put at 291.1 to 307.4 ps at SS
with the BUFx4 driver and the 5% late derate. It is not the arrival at the block's own
registers, which is part of the view's arcs. A chip clock tree that balanced the parser
and deparser against the clock tree path would clock them 192 to 213 ps early at SS, so
they must be balanced against the arrival in the table above.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Block view, clock tree path (ps)
     - Tile view, clock tree path (ps)
     - Tile registers, sign-off mean (ps)
   * - SS
     - 261.7 to 282.6
     - 193.8 to 276.6
     - 246.3
   * - TT
     - 218.1 to 239.1
     - 153.8 to 214.6
     - 186.6
   * - FF
     - 191.5 to 216.5
     - 132.0 to 182.3
     - 155.1

The view figures are rising edges from the committed views of top-route-10 and
tile-route-5, and the tile's mean comes from the sign-off run of tile-route-5.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival of its
clock. Inputs are driven by BUFx4_ASAP7_75t_R and outputs carry 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Outside the block
     - Clock
   * - ``hdr_in_*``, ``axi_phase``
     - at most 333 ps, at least 0
     - ``clk``
   * - ``hdr_out_*``
     - at most 375 ps, at least 0
     - ``clk``
   * - ``s_axi_*``, ``update_irq``
     - at most 833 ps, at least 0
     - ``axi_clk`` (``clk`` in scan shift)
   * - ``scan_en``, ``scan_in[15:0]``
     - 40% of the period (333 ps, 4 ns in shift)
     - ``clk``
   * - ``scan_out[15:0]``
     - 45% of the period (375 ps, 4.5 ns in shift)
     - ``clk``
   * - ``tms``, ``tdi``
     - at most 5 ns after the falling edge
     - ``tck``
   * - ``tdo``
     - at most 5 ns before the rising edge
     - ``tck``
   * - ``rst_n``, ``s_axi_aresetn``, ``trst_n``
     - at most one core period to every flip-flop, no hold check
     - asynchronous

Inside the block every tile port has 420 ps outside the tile, with a BUFx4 driver and a
4 fF load. A hop from tile to tile then has 388 ps in each tile and 32 ps in the channel,
which fill the core period less the setup uncertainty (2 x 388 + 32 = 808 ps).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Reset
     - Domain
     - Rule at the port
   * - ``rst_n``
     - core
     - Asserted asynchronously at any time and for any length. The first header, AXI
       transfer and BIST start accepted after it are given in the interface specification
       (Core reset, Memory BIST start).
   * - ``s_axi_aresetn``
     - AXI
     - Asserted asynchronously at any time and for any length. The first AXI transfer
       accepted after it is given in the interface specification (AXI reset).
   * - ``trst_n``
     - TAP
     - Acts directly on the TAP. It must rise while ``tck`` is low and at least 10 ns
       before the next rising edge of ``tck``, and must be held at 0 during scan shift.

At power-up both ``rst_n`` and ``s_axi_aresetn`` are asserted together, which clears
``slot_stale``. A reset of one domain leaves the others running (interface specification,
Resets).

Host port
---------

The AXI4-Lite port runs on ``axi_clk``, which the block makes from ``clk`` at half its rate
and in phase with the host's AXI clock as ``axi_phase`` marks it (interface specification,
AXI clock). Every access is 32 bits wide with all four strobes set. A program is loaded as
follows (interface specification, Host interface and Program update).

1. Write the tenant's 56 image words, 7 for each tile, into slot 0 (0x000 to 0x3FC) or
   slot 1 (0x400 to 0x7FC) at the words that the program layout gives.
2. Write UPDATE (0x800) with the tenant and the slot. OKAY means that the update is
   queued and SLVERR that it was refused.
3. Wait for ``update_irq`` with the tenant's bit set in IRQ_ENABLE (0x80C), or poll STATUS
   (0x804) until the tenant's state is DONE. The interface specification bounds the wait
   (Program update).
4. Clear the tenant's bit of IRQ_STATUS (0x808) by writing 1.

Test
----

Scan
~~~~

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]`` through the spine and all eight
tiles in pipeline order, with a lockup latch where each chain leaves a tile. The chain
order files list every flip-flop and whether it inverts. In top-route-10 the chains hold
2,032 to 2,040 flip-flops each. All sixteen shifted in the project's scan shift simulation
of the final netlists, and a random load, one capture and the unload matched every one of
the 32,532 scan flip-flops (own scripts, signoff-repair-1, without delays).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - During scan
   * - ``test_mode``
     - 1 (clock gates open, resets from their ports)
   * - ``trst_n``
     - 0 (the TAP and the TCK side of its synchronizers are not in the chains)
   * - ``clk``
     - 10 ns (100 MHz)
   * - ``scan_en``
     - 1 to shift, 0 to capture

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and no boundary
scan register. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 15 20 10 55

   * - Code
     - Instruction
     - Length
     - Data register
   * - 4'b0001
     - IDCODE
     - 32
     - 0x15A7_0001. The manufacturer field is 0 and is assigned at chip integration.
   * - 4'b1000
     - MBIST_CTRL
     - 2
     - bit 0 ``start``, bit 1 ``select`` (SRAM 0 or 1)
   * - 4'b1001
     - MBIST_STATUS
     - 4
     - bits 0 and 1 ``done[0]`` and ``pass[0]``, bits 2 and 3 ``done[1]`` and ``pass[1]``
   * - others
     - BYPASS
     - 1
     - captures 0

Memory BIST
~~~~~~~~~~~

The BIST runs March C- over one staging SRAM at the core clock, with ``test_mode`` at 0.

1. Load MBIST_CTRL with ``start`` 0 and ``select`` naming the SRAM.
2. Load MBIST_CTRL with ``start`` 1 and the same ``select``. The run waits until the loader
   is idle and no update is queued. A start that reaches the core during a core reset is
   dropped and must be written again (interface specification, Memory BIST start).
3. Load MBIST_STATUS and shift it out until ``done`` of the SRAM reads 1, and take
   ``pass`` from the same capture (interface specification, Test access port).
4. Load MBIST_CTRL with ``start`` 0 before the next run.

The run leaves the SRAM contents undefined. The host must rewrite the whole slot before an
UPDATE names it, and host accesses to either slot answer SLVERR while the BIST waits or
runs. A core reset stops a run and clears MBIST_STATUS for both SRAMs (interface
specification, Test access port).

Supply
------

Supply enters from bumps of 16 um on a 50 um grid on M9, in rows 25, 75 and 125 um above
the south edge and in columns every 50 um from 25 um east of the west edge. VDD sits where
the column and row numbers add up to an even number and VSS elsewhere, which gives 17 VDD
and 16 VSS bumps on this die. Each pad feeds every M9 strap of its net beneath it, at a
point every 2 um along the strap. The supply is 0.63 V at SS, 0.70 V at TT and 0.77 V at
FF.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Layer
     - Straps
     - Extent
   * - M9, M8
     - 1.96 um wide, 6 um pitch for each net
     - whole die
   * - M7
     - every 5.4 um
     - whole core, across the tiles' M6 straps
   * - M5, M6
     - every 5.4 um, as in the tile
     - spine and channels
   * - M1, M2
     - followpins
     - spine and channels

The block's M5 and M6 straps keep 5 um (half a channel) from the tile edges, because the
hops between tiles run straight across the channels on M4 and M6. On the spine's side of
tiles 0 and 7 they come within 1 um, so that the spine's rows beside those tiles reach a
strap. The tile's own grid has M1 and M2 followpins and M5 and M6 straps, and its M6
straps are its supply pins.

Static IR drop may reach 3% at 1.25 times full load, which is 2.4% at full load. It is
shared as 1.8% in the block (bumps to tile pins) and 0.6% in the tile, because the drops
of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 22 26

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - Tile
     - 0.6%
     - 0.388% (2.71 mV)
     - 0.422% (2.95 mV)
     - sign-off, signoff-repair-1
   * - Block
     - 1.8%
     - 1.585% (11.1 mV)
     - 1.722% (12.1 mV)
     - sign-off, top-route-10

The block's worst drop at sign-off lies on both rails at a drain tracker register of the
spine (``u_drain_tracker.done[1]``), and the tile's at the S1 clock tree's buffers and
registers near its middle. The project's own map at 1.25 times full load, with the tile
fed where the block's M7 straps cross its pins, puts the tile at 0.54% (VDD) and 0.55%
(VSS) against 0.75% and the block at 1.72% and 1.76% against 2.25%. Summed from the bump
to a cell, the worst supply path runs to 1.76% (VSS, a top cell) against 3%, and to a tile
cell 0.86% (own script, signoff-repair-1).

Power
-----

Power is given at TT from testbench activity, with 2 mW for each active SRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Load
     - One block
     - 32 blocks
     - Run
   * - Full load (random headers every cycle, all four tenants, a copy running)
     - 152.8 mW
     - 4.89 W
     - own script, signoff-repair-1
   * - Quarter load (one packet every four cycles, one tenant updating)
     - 42.1 mW
     - 1.35 W
     - own script, signoff-repair-1
   * - Idle (no packets, no writes)
     - 8.9 mW
     - 0.28 W
     - own script, signoff-repair-1
   * - Whole testbench workload
     - 151.4 mW
     - 4.84 W
     - sign-off, top-route-10

At full load the eight tiles take 142.2 mW (up to 18.6 mW each), the block's own standard
cells 6.6 mW and the two SRAMs 4 mW, and the clock network (buffers, inverters and clock
gates of both levels) 22.5 mW of the whole (own script, signoff-repair-1). In the sign-off
figure each tile counts with 16.75 mW, the result of its own run. The full load misses
release 1.1's bar of 150.5 mW for one block (README, Open items).

Known limits
------------

* ``fakeram7_256x32`` has no layout in the kit, so its cells in the block's GDS are
  empty. Its timing view is typical only and is used at every corner with a 10% derate,
  so SRAM timing, power and IR drop are estimates.
* In the block's GDS, 123 of the tile's 124 child cells (kit cells and vias) hold every
  shape twice (KLayout count, signoff-repair-1). KLayout merges cells of one name when it
  reads both the kit's GDS and the tile's, and the duplicates lie exactly on top of each
  other. Sign-off's DRC and LVS passed on this GDS (signoff-repair-1).
* The block's timing view has no arcs on the AXI ports (``s_axi_*``, ``update_irq``) and
  on ``scan_in[2:0]``, whose registers run on the AXI clock, nor on ``test_mode``,
  which the views hold at 0. The AXI ports must be timed on the netlist with its SPEF and
  the hand-off constraints.
* The setup arc of ``scan_en`` in the slow view asks for 1.93 ns, because its tree is
  buffered for the scan clock only. ``scan_en`` is 0 in functional use and switches only
  at the 10 ns scan period.
* ``update_irq`` is undefined for the first four AXI cycles after ``s_axi_aresetn`` falls,
  because the reset reaches IRQ_STATUS and IRQ_ENABLE through a synchronizer and two plain
  stages (interface specification, Resets). The interrupt controller must ignore it over
  those cycles.
* The netlist simulations of scan shift, scan capture and memory BIST run without delays.
  Their cell models are made from the kit's Liberty, which carries no timing, so an SDF
  file from the routed parasitics has nothing to annotate. Timing rests on static analysis
  alone.
* The tile's ECO on the routed database adds repeaters and stronger buffers for slew and
  swaps thresholds; the top's swaps thresholds and sizes cells. Before each reroute both
  take out the wires that the router cut over one of their own pins, which otherwise
  stopped the router with DRT-1231 on untouched pins (Runs, tile-eco-probe, tile-route-5
  and top-route-7).
* The hand-off constraints source the sign-off command's ``sdc.tcl`` for the mean clock
  arrival. A chip-level timer without it must set the port delays against the arrivals
  tabled above.
* The kit has one set of extraction rules, so the three SPEF files of each level hold the
  same values.
