Design review
=============

Before design work began, the plan was read against the requirements. Concrete cases
were worked through the plan, its budgets were recomputed, and only faults that a failing
case could show were kept. Each row gives that case, its severity, the fix that the plan
took, and the testbench run (``test=NAME`` of the top-level bench) or flow run that covers
it. Rows S1 to S4 come from a second reading of the plan against the requirements. Rows
C1 to C7 come from a reading of the routed design of both levels against its first whole
sign-off runs (tile-route-3 and top-route-3), and their last column names the runs that
show the fix. Rows P1 to P4 come from a reading of release 1.1's tile change for power
(crossbar source flags and the one-hot image select) against the requirements and the
plan, with release 1.0 and 1.1 simulated side by side in Icarus (200,000 cycles each with
random sources, configuration writes at both S0 and S1 offsets, resets, test mode and
tenants without a slot, at 2, 3 and 4 tenant slots), where no output differed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After reset, UPDATE of tenant 0. Every one of the 56 writes is taken by its tile and
       none returns to the loader, so the epoch never flips and every later update hangs.
     - serious
     - A closing token with hop count 8 ends each copy. No tile takes it, and the flip waits
       for its return.
     - ``test=updates`` (back-to-back updates of every tenant, flip and completion checked),
       and the protocol model's no-token variant, which deadlocks
   * - R2
     - Quarter load, one packet and then three empty slots. A valid register enabled by its
       own valid never clears, and the packet leaves four times.
     - serious
     - Valid and sideband load at every edge. Only tenant, containers, image and operands are
       enabled by valid.
     - ``test=quarter`` and ``test=idle``, counting packets out against packets in
   * - R3
     - Tenant 0 copying, then two UPDATEs of tenant 1. Both are accepted while tenant 1 is
       only queued, and a second copy overwrites a bank that is still being drained. A fixed
       priority can also starve tenant 3.
     - serious
     - UPDATE answers SLVERR while the tenant is queued, copying or draining. The queue is
       served round-robin.
     - ``test=updates`` (second UPDATE while queued, copying and draining; four tenants at
       once), and the protocol model's variant that accepts the second UPDATE, which breaks
       ownership
   * - R4
     - BIST started through the TAP during a copy or with an UPDATE queued. The loader copies
       March patterns into a live tenant and reports done.
     - serious
     - BIST starts only with the loader idle and nothing queued. UPDATE and host SRAM access
       answer SLVERR while it waits or runs, and UPDATE of a slot answers SLVERR after BIST
       until the host has written the slot.
     - ``test=bist``
   * - R5
     - TAP flip-flops on ``tck`` in chains with ``clk`` flip-flops. In shift the clocks are
       unrelated, so bits are repeated or lost.
     - serious
     - The TAP and the TCK side of its synchronizers stay out of scan, and ``trst_n`` is held
       low in shift.
     - scan shift simulation on the final netlist (not run yet)
   * - R6
     - A one-cycle done event on the core side is missed by an AXI register at half of the
       completions, and a two-core-cycle AXI strobe acts twice on the core side. Timing
       analysis passes both.
     - serious
     - Core-to-AXI events are held until acknowledged. AXI-to-core strobes are qualified by
       the phase.
     - ``test=updates`` (completions at both phases, each UPDATE acting once) and
       ``test=phase``
   * - R7
     - A short ``rst_n`` pulse mid-traffic. Slots in tiles 6 and 7 leave after the top's
       output side is out of reset, and a drain marker among them reports a completion for a
       tenant that the reset returned to NOP.
     - serious
     - The spine stretches the core reset to at least 64 cycles and holds its output register
       and drain tracker in reset until tile 7's ``rst_out`` returns.
     - ``test=core_reset`` (short reset mid-traffic and mid-drain, header at the first
       accepted edge)
   * - R8
     - The divider loads from ``axi_phase`` and sits at the clock entry. It is then a port
       register about 400 ps early, or, if balanced, the AXI registers arrive 235 ps late.
     - serious
     - ``axi_phase`` goes to an ordinary port register first, and the divider enables a clock
       gate that is clocked from an early link, so that AXI registers land with the core
       registers.
     - sign-off port skew, and the insertion and skew script on flat timing (not run yet)
   * - R9
     - Tile sized at 52% of synthesized area. Scan swap and repair take the routed tile to 61
       to 70%.
     - serious
     - 52% is the placed utilization with scan flip-flops, taps and repair buffers, and the
       outline comes from the scan-swapped area plus the growth at first placement.
     - the floorplan check in CI on the placed tile
   * - R10
     - Top power on M8 and M9 only. With mirrored rows, M8 straps over the north row's VDD
       fall on the south row's VSS, and south tiles get no VDD.
     - minor
     - M7 power straps over the tile footprints cross every tile M6 strap.
     - sign-off grid check at the top (not run yet)
   * - R11
     - Host writes one byte of a staging word. The SRAM has no byte mask, so the other bytes
       are overwritten.
     - minor
     - WSTRB other than all ones answers SLVERR.
     - ``test=collisions``
   * - R12
     - BIST done and pass cross to TCK through separate synchronizers, so a good SRAM can read
       as failed.
     - minor
     - done and pass cross through synchronizers side by side, and the core changes pass only
       two core cycles away from a change of done. select is held stable around start.
     - ``test=bist``, and the BIST run on the final netlist (not run yet)
   * - R13
     - Reset synchronizer stages cannot be both asynchronously cleared and scanned with ASAP7
       cells.
     - minor
     - Synchronizers stay out of scan, and in test mode each synchronized reset is driven from
       its port.
     - scan shift simulation (not run yet) and sign-off crossings
   * - R14
     - A tester drives TMS low on the first TCK edge after ``trst_n`` rises, and the TAP steps
       one state off.
     - minor
     - The TAP takes ``trst_n`` directly, and the interface specification states when
       ``trst_n`` must rise and that the first edge with TMS low leaves Test-Logic-Reset.
     - ``test=tap``
   * - S1
     - A copy is running and the host's read of slot 0 waits in the core. A core reset alone
       makes the core forget it, so no response ever comes and the host's bus hangs. An AXI
       reset alone leaves the core's answer pending, and the next read after it returns the
       old read's data.
     - serious
     - On a core reset the AXI side answers each accepted, unanswered transfer with SLVERR.
       On an AXI reset the core discards unserved requests and undelivered responses before
       ready rises.
     - ``test=core_reset`` and ``test=axi_reset``
   * - S2
     - The reset synchronizer's output falls asynchronously and feeds D-input logic. Near a
       clock edge some SRAM control flip-flops take the reset and others do not, and a wrong
       word is written, or AXI ready falls between the host's and the block's view of a
       handshake.
     - serious
     - Each synchronizer output passes through two plain flip-flops of its own domain, and
       only that reset reaches D-input logic.
     - sign-off crossings (reset scheme) and ``test=core_reset``
   * - S3
     - No timing mode covers scan capture (``test_mode`` 1, ``scan_en`` 0). In capture the
       AXI registers take ``clk`` with the gate held open, so an AXI-to-core hold path met in
       ``func`` can fail in capture.
     - serious
     - The ``shift`` mode holds only ``test_mode`` and leaves ``scan_en`` free, so shift and
       capture are timed together at SS and FF.
     - sign-off timing in mode ``shift``
   * - S4
     - The header port budgets have no stated clock reference. Measured from the ``clk`` pin,
       the output budget ends before the output register is clocked, and measured from the
       registers, the neighbours are never told to match.
     - serious
     - The ports are timed against the mean clock arrival at the port registers, and the
       interface specification requires the parser and deparser to clock their flip-flops at
       that arrival, which the hand-off SDC states.
     - sign-off port budgets and clocks (port register skew)
   * - C1
     - The top's ``flow`` constraints pair the 12-cycle setup multicycle on ``scan_en`` with
       a false path for hold, so no stage repairs the hold of ``scan_en``, and sign-off in
       ``shift`` finds 87 endpoints up to 51 ps short at the AXI registers' SE pins.
     - serious
     - The ``flow`` mode keeps the hold check at the launch edge (``-hold 11 -end``, since
       the AXI registers' period is two core periods there), and the hold repair after the
       tree and at global routing runs in a session of the ``shift`` mode at FF and at SS
       as well. The tile's constraints already held the check.
     - top-route-4 and later, signoff-clean-1: sign-off ``shift`` hold met at SS, TT and FF
       at both levels (top +30.9 ps at SS, +3.9 ps at FF)
   * - C2
     - The tile leaves 15 data pins over 320 ps at SS and 11 clock pins over 60 ps at TT to
       a routed ECO that cannot add cells.
     - serious
     - ``repair_design`` keeps 15% slew and capacitance margin after placement, after the
       tree and at global routing. Leaves take at most 24 flops within 40 um, and clock
       nets over 45 um get a buffer. Both figures are read at global routing.
     - tile-route-4: 270.2 ps and 55.0 ps (SS) at global routing, 307.7 ps and 44.9 ps (TT)
       at sign-off
   * - C3
     - Whenever the ECO added cells, the detailed router stopped with DRT-1231 on a pin
       that no change touched, at both levels.
     - serious
     - Reproduced on a copy of the routed tile with one buffer far from the flop, and
       with no change at all: the router cuts a wire on a gcell line over its own pin and
       a later work area holds none of that pin's access points. Destroying the wires of
       every net so cut lets one buffer route clean (``unroute_split_pins``). The repair
       also runs before detailed routing with margins (C1, C2), so the routed ECO stages
       had only thresholds to change.
     - tile-eco-probe
   * - C4
     - The tile drops 0.653% (VDD) against 0.6% over the band of input buffers on the west
       edge, 2.7 um from the first M5 strap pair.
     - serious
     - One more M5 strap pair runs 0.3 um inside the west edge. The own IR script on the
       placed tile judged it before routing (0.43% to 0.27% in the band at 1.25 times).
     - tile-route-4: 0.544% (VDD) and 0.499% (VSS) at sign-off
   * - C5
     - The top drops 3.98% (VDD) and 4.12% (VSS) against 1.8% in the spine, where the rows
       between the SRAM halos and tile 0's keep-away have no strap.
     - serious
     - The top's straps come within 1 um of tiles 0 and 7 on the spine's side (half a
       channel elsewhere), so the spine's last columns reach an M5 strap and M7. M7 straps
       run every 5.4 um, and M8 and M9 straps are 1.96 um wide at a 6 um pitch a net, each
       bump pad feeding its straps every 2 um. The spine's columns were judged on the
       placed top with the own IR script; the mesh needed two more runs.
     - top-route-4 to top-route-6: 3.32%, 2.01% and 1.777% (VDD) at sign-off, 1.615% (VSS)
   * - C6
     - The top's register tree is aimed a constant 30 ps ahead of the tiles' registers, a
       figure measured on one run.
     - moderate
     - The flow's final stage fails when the hops into tile 0 and out of tile 7 keep less
       than 10 ps of setup slack at SS or hold slack at FF, and reports them at global
       routing.
     - top-route-6: +416.9 and +304.4 ps setup at SS, +24.6 and +52.6 ps hold at FF
   * - C7
     - No whole sign-off run has read the pending list, and ``make signoff`` has never run
       from a clean checkout.
     - serious
     - ``make signoff`` ran from a clean checkout with ``build/`` linked to an empty folder,
       with the pending list empty.
     - signoff-clean-1: SIGNOFF PASS on both levels, own scripts and manifest check pass
   * - P1
     - The S1 cycle gains the compare of 24 sources and an OR over 24 behind the image
       select: s0_image[3] to s1_source_used[15] was -23.1 ps at global routing, against
       +101 ps for this stage in release 1.0 at placement.
     - serious
     - The routed tile's threshold swap now leaves 3 ps of setup slack on every path that
       it reaches, and the runs table gives the routed slack.
     - tile-route-5
   * - P2
     - The AND of each crossbar input sits on release 1.0's worst extracted path (S1 data
       to operand A), as a NOR2x1 behind the inverted register outputs.
     - serious
     - No change; repair sizes the gate, and the sign-off slack of the routed tile decides.
     - tile-route-5
   * - P3
     - The comment's "about half of the containers unread" overstates the saving: the
       wires' toggle rate falls from 0.50 to 0.36 a cycle (28%), since a container that
       turns from read to unread toggles its wires to zero, and the flags and gates take
       power of their own.
     - moderate
     - The saving is measured, not estimated: the own power script on both levels'
       netlists at the clock-tree and global-route stages, against release 1.0 at the same
       stages.
     - tile-power-trials
   * - P4
     - Mutants of the flags that keep every wire open (a flag stuck at 1, the compare
       inverted, the AND removed) change no output, so no bench can kill them.
     - minor
     - None in the design. Such a mutant, if drawn, is listed as a survivor by reasoning.
     - mutant check of both levels
