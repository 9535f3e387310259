Action pipeline plan
====================

The action pipeline is one block of the switch's packet pipeline. Each of the 16 packet
pipelines holds an ingress and an egress copy, so the chip holds 32 of them, and their
power and timing count 32 times over. The block applies a per-tenant program of container
moves and 16-bit ALU operations to every header vector, one vector per core clock cycle
(1.2 Gpps, eight 100GbE ports at 64-byte packets), and lets the control plane replace one
tenant's program without disturbing any packet in flight.

The block is built in ASAP7 for 1.2 GHz at the SS corner (0.63 V, 100 C). It has two
levels. ``stage_tile`` is hardened once and placed eight times. ``action_pipeline`` is the
top, with the tiles, its own logic and two staging SRAMs (``fakeram7_256x32``). What is
seen at the ports and registers is given in the interface specification (Action pipeline
interface). This document gives the structure, the floorplan, the clocking and the budgets.

Data path
---------

The parser delivers one header vector per cycle with no backpressure: a valid bit, a
2-bit tenant ID and 24 containers of 16 bits. The top registers it in the stamping
register, which adds the tenant's current epoch bit and the drain marker sideband. The
vector then passes tiles 0 to 7 in order and is registered once more in the output
register before it leaves.

Each tile holds, for every tenant slot, two images of 200 bits in flip-flops (bank 0 and
bank 1). A packet uses bank ``epoch`` of its tenant. The tile pipeline has four registers.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Stage
     - Work
     - Registered
   * - S0
     - input register at the west edge, image decode
     - header, sideband, one-hot image select
   * - S1
     - image select (8 to 1, 200 bits), crossbar source flags
     - image, header, source flags
   * - S2
     - 24 x 24 crossbar of 16-bit containers
     - operand A, operand B, opcodes, immediate
   * - S3
     - 24 ALUs
     - header out at the east edge

The image register in S1 keeps the fan-out of the tenant and epoch bits out of the
crossbar cycle. The tenant and epoch bits are decoded into a one-hot image select at the
input register, so that S1 holds only the 8-to-1 select and the source flags. A container's
source flag is set when any of the 24 sources of the header's image names it, and the
crossbar's input wires of a container whose flag is clear are held at zero (see Power
recovery). The crossbar cycle carries only the 32-to-1 selects, whose select bits come
straight from the image register. The second operand of the adder (B, the inverse of B,
or the immediate) is also chosen in the crossbar cycle, with the SUB carry in a register of
its own, because with that choice in the ALU cycle the ALU stage missed 0.833 ns by 117 ps
in trial synthesis. The ALU cycle then holds one 16-bit adder, shared by ADD, SUB and ADDI,
beside the three logic functions.

The block latency is 2 + 8 x 4 = 34 cycles, against the specification's limit of 45, and
a tile takes 4 cycles port to port, against 5.

The valid bit and the sideband are loaded at every edge. The tenant, container, image and
operand registers are loaded only when the slot is valid, through clock gates, so an empty
slot toggles only its valid and sideband bits. The image words are clock-gated for each
tenant, bank and word, so a configuration write clocks 32 flip-flops.

Program update
--------------

The host writes programs over AXI4-Lite into two staging SRAMs of 256 x 32. Each SRAM is
one program slot, with a full program for every tenant (4 x 8 x 8 words). UPDATE queues a
tenant, and the image loader serves the queue round-robin, one copy at a time. A copy reads
56 words from the slot and sends them down the configuration bus, which is registered once
in each tile and runs beside the header along the same path. Each write carries a 4-bit hop
count. A tile takes a write whose hop count is 0 and passes every other write on with the
count decremented. A closing token with hop count 8 follows the last write. No tile takes
it, so it leaves tile 7 and returns to the loader.

The bus is in order and never stalls, so when the token returns, every write has landed.
The loader then flips the tenant's epoch at the stamping register. The first slot stamped
after the flip carries the tenant's drain marker. Every older packet is ahead of the
marker, because the pipeline never stalls or reorders, and every newer packet is behind it.
A stage's old image is free once the marker has left the stage, and the update is complete
when the marker leaves tile 7. A second UPDATE of a tenant is refused until completion, so
the next copy for a tenant never writes a bank that a packet can still read. With one epoch
bit per tenant, the protocol depends on that refusal.

The loader sends the writes in ascending tile order, 7 words a tile on consecutive cycles,
and the token after the last write. The first packet stamped after the flip reaches tile k
about 59 - 4k cycles after that tile's last write has landed, 31 cycles at tile 7.

Protocol model
~~~~~~~~~~~~~~

The update protocol was model-checked in Murphi before its RTL was written. ``make model``
runs the models. Their findings are given in the section Model check of the program update
below.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Clock
     - Source
     - Period
   * - ``clk``
     - top port at the north-west corner
     - 0.833 ns, 10 ns in scan shift
   * - ``axi_clk``
     - ``clk`` gated on every second cycle in the top's clock unit
     - 1.667 ns
   * - ``tck``
     - top port, asynchronous
     - 40 ns

The AXI clock is ``clk`` passed by an integrated clock gate in the clock unit, which a
divide-by-two register opens on every second cycle. Each AXI edge is then an edge of
``clk``, in simulation as in the chip, so at a shared edge the AXI registers take the core
registers' values from before it. ``axi_phase`` is captured by an ordinary port register
with the other core-clock inputs, and the divider loads its phase from that register, so
the AXI clock is in phase with the host's. An AXI period can only stretch by whole core
cycles, so no short pulse can occur. The gate is clocked from an early link of the spine's
register chain, ahead of the core leaves by its own delay and the depth of the AXI tree, so
that the AXI registers are clocked together with the core registers.

The core and AXI clocks are synchronous, so the paths between them are timed. Their
protocol respects the 2:1 ratio: an event raised on the core side is held until the AXI side
acknowledges it, and a strobe from the AXI side is qualified by the phase so that the core
acts on it once. ``tck`` crossings use two-stage synchronizers. The BIST start bit crosses
from TCK to the core clock, with the SRAM select held stable around it, and the BIST done
and pass bits cross from the core clock to TCK side by side, with ``pass`` changed only two
core cycles away from a change of ``done``.

Each domain has its own reset. ``rst_n`` and ``s_axi_aresetn`` are asserted
asynchronously and released through two-stage synchronizers. Each synchronizer output then
passes through two plain flip-flops of its own domain, so that every D-input reset is both
asserted and released synchronously. A reset that was asserted asynchronously straight into
D-input logic could, near a clock edge, leave part of a register reset and part not, for
example half of an SRAM address or an AXI ready that the host has already seen. The TAP takes
``trst_n`` directly, as IEEE 1149.1 does.

The core reset travels down the tiles with the header (``rst_in`` to ``rst_out``, one register
a tile). The spine stretches it to at least 64 core cycles and holds its output register and
drain tracker in reset until tile 7's ``rst_out`` is released. No slot from before a reset
can then leave the block after it, and no drain marker from before it can report a
completion.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``clk`` 0.833 ns, ``axi_clk``, ``tck``
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``clk`` 10 ns
     - ``test_mode`` 1, ``trst_n`` 0. ``scan_en`` is left free, so that shift and capture
       paths are both timed with the AXI clock's gate open.
   * - ``mbist``
     - ``clk`` 0.833 ns, ``axi_clk``, ``tck``
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 1

In scan capture the AXI registers are clocked by ``clk`` through the open gate, on the same
tree as in functional mode. The ``shift`` mode covers capture as well because ``scan_en`` is
not held in it.

Test
----

Every core and AXI flip-flop is scanned, except the clock divider and the reset and bit
synchronizers. ASAP7 scan flip-flops (``SDFHx*``) have no reset, so the RTL resets
synchronously except in those synchronizers. In test mode every clock gate, the AXI
clock's among them, is held open, and each synchronized reset is driven from its port. The TAP and the TCK side of its synchronizers are left out of the chains and are
tested through the TAP, and ``trst_n`` is held low during shift. Sixteen chains pass through
the tiles in pipeline order, with a lockup latch where each chain leaves a tile. The chains
are stitched after placement by the project's own script.

The memory BIST runs March C- on one staging SRAM at a time at the core clock, started
through the TAP. It starts only while the loader is idle and nothing is queued, and while it
waits or runs, UPDATE and host SRAM accesses answer SLVERR.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Plan
   * - Tile
     - 2:1 wide, 52% placed utilization with scan flip-flops, taps and repair buffers. The
       outline is computed in the floorplan script from the scan-swapped synthesized area and
       the growth seen at the first placement.
   * - Arrangement
     - tiles 0 to 3 in the north row, west to east (R0), and tiles 4 to 7 in the south row,
       east to west, mirrored about the y axis (MY)
   * - Channels
     - at most 10 um between tiles and between the rows. A U-turn channel east of tiles 3 and
       4 carries the header, configuration and scan nets from the north row to the south row.
   * - Spine
     - west of both rows. The stamping register faces tile 0, the output register faces tile
       7, and both SRAMs stand with their pin edge toward the loader.
   * - Top pins
     - headers on the west edge (input in the north half, output in the south half), clock at
       the north-west corner, AXI, TAP and scan on the west edge between the header bands
   * - Layers
     - tiles route to M6 with power straps on M5 and M6. The top routes to M7 with power on
       M8 and M9, and M7 power straps over the tile footprints.

The tile's header, sideband and configuration pins lie on M4 and M6 at the same heights on
the west and east edges, so that abutting tiles connect straight across a channel. The
mirrored south row then receives on its east edge and sends on its west edge, so the
pipeline snakes back west toward the output register. The tile's clock pin lies at
mid-height of its west edge. The top's clock runs from the north-west corner along the
channel between the rows and reaches each tile's clock pin through the channel beside it,
half a tile height in both rows.

The SRAMs are 8.36 x 42 um with every pin on one long edge (M4). Both stand in the spine
with that edge facing east toward the loader, one beside the stamping register band and one
beside the output register band.

Clock trees
~~~~~~~~~~~

Inside the tile the tree is built of LVT BUFx16f on M4 to M6, with LVT BUFx8 at the
leaves and no dummy loads. Each leaf buffer takes up to 24 registers within 40 um, and a
clock net longer than 45 um gets a buffer, so that every clock pin stays under the kit's
60 ps slew limit at TT. The clock gates stand near the root, each with its own subtree, and
are LVT ICGx2, which drive their subtree 25 ps sooner than the netlist's ICGx1. After
routing the tree's buffers and gates are swapped to their SLVT twins, which have the same
layout, so the swap needs no new wires.

At the top a trunk of SLVT BUFx24 runs from the clock port at the north-west corner down
the spine to the channel between the rows and along it to the middle tap, and from there
west and east through the other taps. Each tap's SLVT BUFx16f drives the clock pins of the
tiles on both sides of its channel. Taps that are reached early are delayed by small
buffers until all tile pins agree within a buffer's delay. The trunk and the tile pins
route on M6 and M7, whose resistance per micron is about a third below that of M4 and M5.
The spine's registers hang on a chain of small buffers that starts at the westmost tap.
Each register group (plain, gated, and the AXI registers behind their gate) takes
the link that lands its registers 30 ps before the tile pins' arrival plus the tile's own
insertion delay, because the register trees come out about that much slower after
routing. Every clock cell of both levels is SLVT once the tile's ECO has run, so that the
two levels' arrivals track each other from corner to corner.

The farthest tile pin lies about 600 um of trunk from the clock port. At SS an SLVT stage
with its wire covers about 130 um in 60 ps, so the trunk alone takes about 300 ps, and the
tile's own tree adds 180 to 240 ps. The limit of 595 ps on the insertion delay therefore
leaves no room for a slower trunk or an RVT tree.

Every OpenROAD session after the top's tree loads a single corner. With both corners loaded,
OpenSTA gives the generated AXI clock the other corner's latency up to its gate, which
corrupts setup and hold on every AXI path. Setup is therefore repaired in a session at SS
and hold in a following session at FF, and the ECO stage adds a hold session in the shift
mode.

Sizes
~~~~~

The first tile estimate is 128 x 64 um. The synthesized tile is recounted at every run. The
die follows from the tiles: two rows of 64 um with a 10 um channel, four tiles of 128 um with
three 10 um channels, the U-turn channel and the spine. The runs table gives the current
outline of both levels.

Power
-----

Supply enters from bumps on a 50 um grid on M9, with VDD and VSS alternating. The top's
grid runs M8 and M9 over the whole die and M7 straps over the tile footprints, which cross
every tile M6 strap, so both rows are fed whatever their pitch. The tile's grid has M1
followpins and straps on M5 and M6, with its supply pins on M6.

Static IR drop at 1.25 times full-load power may be 3% per rail. Drop scales with current,
so this is 2.4% at full load. It is shared as 1.8% for the top (bumps to tile pins) and 0.6%
for the tile, because the drops of the two levels add.

Power recovery
~~~~~~~~~~~~~~

The block sits 32 times on the chip, so release 1.1 cuts its full-load power by at least
10% against release 1.0, with the function, the outline, the pins and every sign-off bar of
1.0 kept. The causes were ranked from release 1.0's tile on its final netlist and
parasitics, with the per-instance power of the sign-off power check (20.09 mW on the
bench's workload) and the tile's netlist, by ``flow/power_breakdown.py``. Each unit takes
its flops, the logic that feeds them and the buffers that repair added behind them.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Unit of the release 1.0 tile
     - mW
     - Share
   * - repair buffers on the crossbar's input wires (behind the S1 data register)
     - 3.86
     - 19%
   * - clock network (423 tree buffers, 159 dummy loads, 61 clock gates)
     - 3.34
     - 17%
   * - ALU logic
     - 1.97
     - 10%
   * - S1 data register, which drives the crossbar's input wires
     - 1.35
     - 7%
   * - operand registers A and B
     - 2.28
     - 11%
   * - crossbar logic and its repair buffers
     - 1.75
     - 9%
   * - S0 and S3 registers
     - 1.88
     - 9%
   * - hold buffers (1,919)
     - 0.69
     - 3%
   * - port buffers
     - 0.57
     - 3%
   * - all other units
     - 2.41
     - 12%

The crossbar's input wires are the largest load: each of the 384 data bits reaches 24
destinations across the tile, about 83 fF with its pins, and toggles at half the clock
rate on random headers. The changes of release 1.1 follow from that ranking.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - crossbar source flags
     - A container that no destination reads (47% of them on a random program) holds its
       crossbar input wires at zero. S1 registers a flag for each container, set when any
       of the 24 sources of the header's image names it. A second, gated copy of the S1
       data register for the crossbar would save more toggles but raised the placed
       utilization to 56.8%, beyond the tile's 52% target within its fixed outline.
   * - one-hot image select at S0
     - The source flags lengthen the S1 cycle (image select, compare, OR over 24), so the
       tenant and epoch bits are decoded at the input register.
   * - BUFx8 clock leaves, no dummy loads
     - A BUFx16f leaf burnt as much internal power as its load's switching. BUFx8 keeps
       every clock pin under 60 ps; BUFx6f reached 59.7 ps before routing and BUFx4f broke
       the limit.
   * - LVT clock leaves after routing
     - The SLVT twin takes a quarter more internal power at TT, and the leaves give only
       about 40 ps of the insertion delay.
   * - delay cells for hold repair in the tile
     - The kit's HB cells give a hold buffer's delay for less area and power; the tile's
       hold cells fell from 1,816 to 1,009. At the top, where hold is repaired on the
       header inputs, they took 36 ps of the inputs' setup slack and are not used.
   * - no dummy loads at the top
     - The top's register trees carried 104 dummy loads (0.28 mW).

Each idea was judged before routing with the own power script on both levels' netlists,
with parasitics estimated from placement at the tile's clock-tree and global-route
stages, against release 1.0 at the same stage. The runs table gives the figures (runs
record tile-power-trials).

The tile's ECO mends slew on the routed database: every net over 300 ps at SS gets a
repeater half way to its loads (nets of one or two loads over 40 um) or a stronger driver,
the changed and moved cells' nets are routed again, and a second threshold swap on the
extracted parasitics takes back the setup that a longer rerouted net costs (runs record
tile-route-5). The top's ECO repairs setup to an 80 ps margin, so that the block keeps
its setup slack behind the header inputs' hold buffers (runs record top-route-7), and the
top repairs hold to a margin of 10 ps at the tree and at global routing (runs record
top-route-8).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Target
     - Measured by
   * - Core clock
     - 0.833 ns at SS, 25 ps setup and 8 ps hold uncertainty, 5% OCV
     - sign-off
   * - Hold
     - also at FF
     - sign-off
   * - Ports
     - header in 333 ps, header out 375 ps, AXI 833 ps outside the block
     - sign-off
   * - Insertion delay
     - at most 595 ps to any core-clock flip-flop
     - project script on flat timing
   * - Skew
     - at most 100 ps across the hierarchy
     - project script on flat timing
   * - SLVT
     - at most 35% of instances
     - project script
   * - Idle power
     - at most 15% of full load, at TT
     - project script
   * - Quarter-load power
     - at most 40% of full load, at TT
     - project script
   * - IR drop
     - 1.8% top and 0.6% tile at full load
     - sign-off
   * - Throughput
     - one packet per cycle
     - testbench
   * - Latency
     - 45 cycles block, 5 a tile
     - testbench

Full load is random headers every cycle across all four tenants while a copy runs, with
2 mW for each active SRAM. Quarter load is one packet every four cycles while one tenant
updates. Idle is no packets and no writes.

Tile port budgets
~~~~~~~~~~~~~~~~~

A tile-to-tile hop runs from a flip-flop in tile k through its east output pin, a channel of
at most 10 um and the west input pin of tile k + 1 to a flip-flop there. Each tile is given
the same external delay on its inputs and its outputs, so that the two internal halves and
the channel fit in one period less the setup uncertainty. With an external delay D on both
sides, each half has 833 - D - 25 ps, and the hop needs 2 x (833 - D - 25) + channel
<= 808 ps. With D = 420 ps each half has 388 ps and the channel keeps 32 ps.

Top port budgets
~~~~~~~~~~~~~~~~

The header input budget leaves 833 - 333 - 25 = 475 ps inside the block from the pin to the
stamping register, and the output budget leaves 833 - 375 - 25 = 433 ps from the output
register to the pin. Both registers therefore stand at the west edge. The ports are timed
against the mean clock arrival at the block's port registers, and the neighbours must clock
their flip-flops at the same arrival (interface specification, Integration requirements).

Sizing parameter
----------------

``TENANT_SLOTS`` (2 to 4) sets the tenant slots in each tile and moves the size most. It is
4. The requirements planned 25,000 cells a tile, 14,000 for the top's own logic and 214,000
in all. The runs table records the synthesized counts.

RTL freeze
----------

Release 1.0's RTL was frozen at commit fb46cba. Release 1.1 changes the tile's RTL once,
for power, at commit 04c67d2 (crossbar source flags and the one-hot image select, see
Power recovery), with the reason from the power breakdown of release 1.0 and the review
rows P1 to P4. Release 1.2 changes the top's RTL once, at commit 2515fa2 (the TAP's update
edge, the AXI port's reset masking, the BIST pass crossing and the AXI clock gate), each
change with a testbench check that failed before it. The tile's RTL is unchanged, so only
the top was laid out again. A later RTL change needs a reason from a report, a review or a failing
test, and then reruns both levels from synthesis.

Model check of the program update
---------------------------------

The program update is checked with two Murphi models, ``model/update_messages.m``
and ``model/update_pipeline.m``. ``make model`` runs them with rumur outside CI and
writes the logs and counterexample traces to ``build/model/``. Both models hold two
tenants, two stages and one copy engine, with two header registers per stage. This
is the smallest size at which a copy, a queued request and packets of both epochs
of one tenant meet.

The message model lets the host, the loader, every bus register and every header
position move on its own, so its results do not depend on the relative speed of
the bus and the header. A copy there has one write per stage. The pipeline model
computes every register of the stamping register, the header slots, the bus, the
banks, the loader with its queue and the drain tracker from its value before the
clock edge. It has no stall and no bypass, as the plan has none. A copy there has
two writes per stage. A third run of the message model holds three tenants on one
stage of one register, which is the smallest size at which a fixed priority
starves a tenant.

Image contents are reduced to a program version per tenant, counted modulo 4.
Every write carries the version of its copy, and every packet carries the version
that was current when it was stamped.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - Check
   * - Ownership
     - A write lands only on a bank that its stage has retired. No packet that
       has still to select its image in that stage has the bank's tenant and
       epoch, and the bank is not the tenant's current epoch at the stamping
       register.
   * - Data
     - At every image select the bank holds a complete copy of the packet's
       version, so a packet sees one program in every stage.
   * - Order
     - The epoch flips only when every stage holds the whole copy and no write of
       the copy is on the bus. A stage retires only when no packet of the old
       epoch remains in that stage or before it, and completion follows only
       when every stage has retired.
   * - Messages
     - A write that returns to the loader, a message that returns with a nonzero
       hop count or to a loader that does not wait for it, a closing token with
       hop count 0 at a tile, a write for a tenant that is not copying and a
       drain marker for a tenant that is not draining are errors.
   * - Progress
     - From every reachable state, a state in which the tenant is idle can be
       reached (a rumur liveness property). This shows that every accepted
       update can complete, but it is not a proof under fairness.
   * - Queue
     - A queued tenant is passed over by at most TENANTS - 1 other copies.

The pipeline model also bounds each phase. The loader waits exactly STAGES cycles
from the closing token to the flip, counted from the edge at which stage 0 (tile 0)
takes the token, and a drain lasts exactly STAGES x DEPTH + 2 cycles from the flip
to completion. Either bound made one cycle shorter fails.
For eight tiles of four registers this gives 8 and 34 cycles.

Rules fixed by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan leaves the following open. The models fix them as below, and the RTL
follows them.

1. UPDATE is judged on the status registered before the edge. An UPDATE in the
   cycle in which the loader picks that tenant is refused, because the tenant is
   queued. In the cycle in which the token returns, UPDATE for that tenant is
   refused (copying), and UPDATE for an idle tenant is accepted and can be picked
   at the next edge. In the cycle in
   which the marker leaves tile 7, UPDATE for that tenant is refused (draining),
   and it is accepted from the next cycle.
2. The loader sees the token as tile 7 passes it on with hop count 0, and the
   epoch flips at that edge. The slot stamped at the same edge carries the old
   epoch. The next slot, valid or not, carries the drain marker and the new epoch.
3. The stamping register holds one marker. A flip while a marker is still
   unstamped is an error, which cannot occur because flips are a whole copy apart.
4. A write with hop count 0 in a tile's bus register is written into the bank at
   the next edge. A header in S0 at that edge still selects the old value.
5. The loader picks at the edge after the flip, round-robin from the tenant after
   the one last served. Tile 0 takes its writes on consecutive edges from the
   fourth edge after the pick, in ascending tile order, because an SRAM read takes
   two cycles and the loader registers its output. The token follows the last
   write.
6. A stage's old image is retired when the marker leaves its last register, and
   the update completes when the marker leaves tile 7. The tiles need no state for
   this, and only the drain tracker acts.
7. The drain tracker keeps one draining bit per tenant. Markers of two tenants can
   be in flight together in the message model, and the protocol holds there. In
   the design they cannot, because flips are at least 69 cycles apart and a drain
   lasts 34. Two markers of one tenant are excluded by the refusal of UPDATE.
8. After reset every epoch is 0, bank 0 holds the NOP image and bank 1 is free,
   the queue is empty, and the round-robin pointer stands at the last tenant, so
   tenant 0 is served first.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - pipeline
     - 452,709
     - 4,074,381
     - 39 to 49 s
     - no error
   * - messages
     - 1,189,242
     - 6,035,094
     - 12 to 15 s
     - no error
   * - messages, 3 tenants, 1 stage
     - 1,059,936
     - 5,817,143
     - 9 to 12 s
     - no error

Most of the pipeline time is spent on the liveness property. Covers confirm that
UPDATE is refused in each of the three states, that the token returns in the
cycle of an UPDATE for the same and for another tenant, that one tenant is updated
twice, and that packets of both epochs of one tenant are in flight together.

Faulty plans
~~~~~~~~~~~~

The two faulty plans of the design review are switches in both models, and
``make model`` fails unless each of them gives its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Plan
     - Model
     - Counterexample
   * - R1, no closing token
     - pipeline
     - UPDATE(0) after reset. The last write lands in stage 1 and nothing
       returns, so the loader is still waiting after 3 cycles (9 steps).
   * - R1
     - messages
     - After UPDATE(0) is accepted no state with tenant 0 idle can be reached.
   * - R3, UPDATE accepted while queued
     - pipeline
     - UPDATE(0) in two consecutive cycles. The first copy flips, and the second
       copy writes bank 0 of stage 0 while the marker is still in that stage
       (12 steps).
   * - R3
     - messages
     - The same sequence as messages (15 steps).

In the pipeline model the second copy of R3 never reaches a packet, because its
writes trail the last packet of the old epoch. The same holds in the design,
where a copy advances one tile every 8 cycles and a header every 4 cycles. A copy
in descending tile order would write tile 7 about 10 cycles after the flip, while
the last old packet selects its image there about 30 cycles after it. In the
message model, with the retirement check taken out, the second copy writes bank 0
of stage 0 while a packet stamped just before the flip is still in the stamping
register. The refusal of UPDATE is therefore what protects the packets, and the
bench test for R3 checks the SLVERR response and the count of completions, since
packet data cannot show the fault.

Limits of the models
~~~~~~~~~~~~~~~~~~~~

* Two registers per stage stand for the tile's four. S2 and S3 do not read the
  image, so only the time between image select and leaving the tile is shorter.
  The header moves at half the bus speed in the model and at a quarter in the
  design, and the timing results above scale with that ratio.
* Two stages stand for eight and two tenants for four, except in the queue run.
  A copy has one or two writes per stage instead of seven.
* The loader sends its first write at the edge after the pick, so stage 0 takes
  it three edges sooner than tile 0 does in the design (rule 5). Only the time
  from the pick to the flip is shorter.
* The AXI side is left out: the SLVERR response itself, STATUS, ``update_irq``,
  the 2:1 clock ratio and the phase qualification. The model allows an UPDATE in
  every core cycle, which is more than the port can give.
* The staging SRAM contents, host writes to the slot being copied, BIST, tenant
  IDs without a slot and a core reset during traffic are not modelled. Reset is
  only the initial state.
