Action pipeline interface
=========================

The action pipeline applies a per-tenant program of container moves and 16-bit ALU
operations to one header vector per core clock cycle. This document gives what is seen at
the ports of ``action_pipeline`` and ``stage_tile`` and at the registers of the host
interface. It is complete enough to verify the block from its ports.

Every core-clock signal is sampled on the rising edge of ``clk``. Every AXI signal is
sampled on the rising edge of the AXI clock. Every TAP signal is sampled on the rising
edge of ``tck``, except ``tdo``, which changes on the falling edge.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     - 
     - Core clock, 1.2 GHz (0.833 ns). Enters at the north-west corner.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``axi_phase``
     - in
     - ``clk``
     - Phase of the host's AXI clock (see `AXI clock`_).
   * - ``hdr_in_valid``
     - in
     - ``clk``
     - A header vector is present.
   * - ``hdr_in_tenant[1:0]``
     - in
     - ``clk``
     - Tenant ID of the header.
   * - ``hdr_in_data[383:0]``
     - in
     - ``clk``
     - 24 containers of 16 bits. Container k is ``hdr_in_data[16*k+15:16*k]``.
   * - ``hdr_out_valid``
     - out
     - ``clk``
     - A processed header vector is present.
   * - ``hdr_out_tenant[1:0]``
     - out
     - ``clk``
     - Tenant ID, unchanged.
   * - ``hdr_out_data[383:0]``
     - out
     - ``clk``
     - Processed containers.
   * - ``s_axi_aresetn``
     - in
     - async
     - AXI reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - AXI
     - Write address channel.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - AXI
     - Write data channel.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - AXI
     - Write response channel.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - AXI
     - Read address channel.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - AXI
     - Read data channel.
   * - ``update_irq``
     - out
     - AXI
     - Level interrupt, high while any enabled bit of IRQ_STATUS is set.
   * - ``tck``
     - in
     - 
     - Test clock, 25 MHz, asynchronous to ``clk``.
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - Test mode select and test data in.
   * - ``tdo``
     - out
     - ``tck``
     - Test data out, changes on the falling edge of ``tck``. Driven 0 outside the shift states.
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low, acts directly on the TAP controller.
   * - ``test_mode``
     - in
     - static
     - 0 in functional use, 1 in scan (see `Test mode`_).
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``
     - Sixteen scan chains. They are stitched after placement. In the RTL ``scan_out`` is 0.
       ``scan_out`` carries no data outside scan shift.

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``. The block would ignore them, so they are
left out.

Header path
-----------

A header presented with ``hdr_in_valid`` at 1 at edge n leaves at ``hdr_out`` so that it
is sampled with ``hdr_out_valid`` at 1 at edge n + 34. The block takes one header every
cycle and never stalls, drops or reorders a header outside reset. The latency is fixed at
34 cycles, against the specification's limit of 45.

The top stamps each header with the current epoch bit of its tenant. Each of the eight
tiles then applies bank ``epoch`` of that tenant's image. Tile k (0 to 7) applies its
image to the result of tile k - 1.

``hdr_out_tenant`` equals the input tenant. While ``hdr_out_valid`` is 0,
``hdr_out_tenant`` and ``hdr_out_data`` hold the values of the last valid header (they are
undefined until the first header after power-up).

Image
~~~~~

An image holds 200 bits (``img[199:0]``) for one tile and one tenant.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Bits
     - Meaning
   * - ``source[j]``, j = 0..23
     - ``img[5*j+4:5*j]``
     - Input container routed to operand A of output container j. 24 to 31 give A = 0.
   * - ``opcode[j]``, j = 0..23
     - ``img[120+3*j+2:120+3*j]``
     - Operation of output container j.
   * - ``immediate``
     - ``img[199:192]``
     - Constant for ADDI, zero-extended to 16 bits.

Operand B of output container j is input container j. All results are modulo 2\ :sup:`16`.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Opcode
     - Name
     - Output container j
   * - 0
     - NOP
     - B (unchanged)
   * - 1
     - MOVE
     - A
   * - 2
     - ADD
     - A + B
   * - 3
     - SUB
     - A - B
   * - 4
     - AND
     - A & B
   * - 5
     - OR
     - A | B
   * - 6
     - XOR
     - A ^ B
   * - 7
     - ADDI
     - A + immediate

A core reset sets every opcode of every image of every tenant to NOP and every epoch to 0,
so all tenants pass headers unchanged until they are programmed. Sources and immediates are
undefined after a reset. ``TENANT_SLOTS`` (2 to 4,
4 in this design) sets how many tenants have images. A header whose tenant ID is
``TENANT_SLOTS`` or more passes unchanged.

Host interface
--------------

Address map
~~~~~~~~~~~

Address bits [1:0] are ignored. Every access is 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Address
     - Name
     - Access
   * - 0x000 to 0x3FC
     - Slot 0
     - Read and write, staging SRAM 0, word ``addr[9:2]``
   * - 0x400 to 0x7FC
     - Slot 1
     - Read and write, staging SRAM 1, word ``addr[9:2]``
   * - 0x800
     - UPDATE
     - Write only. A read returns 0 with OKAY.
   * - 0x804
     - STATUS
     - Read only
   * - 0x808
     - IRQ_STATUS
     - Read, write 1 to clear
   * - 0x80C
     - IRQ_ENABLE
     - Read and write
   * - 0x810
     - ID
     - Read only
   * - 0x814 to 0xFFC
     - 
     - Unmapped. Reads and writes answer SLVERR.

A write to STATUS or ID answers SLVERR and changes nothing. A write with ``s_axi_wstrb``
other than 4'b1111 answers SLVERR and changes nothing, whatever the address. A read that
answers SLVERR returns ``s_axi_rdata`` = 0.

Program layout
~~~~~~~~~~~~~~

Each staging SRAM holds one program: an image for every tenant and every tile. The image
of tenant t for tile k lies in words t*64 + k*8 + w of the slot, w = 0 to 6. Word w holds
``img[32*w+31:32*w]``, and word 6 holds only ``img[199:192]`` in bits [7:0]. Bits [31:8]
of word 6 and word 7 of each group are not used.

Registers
~~~~~~~~~

.. list-table:: UPDATE (0x800)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``tenant``
     - Tenant to update
   * - 8
     - ``slot``
     - Staging SRAM that holds the program
   * - others
     - 
     - Ignored

.. list-table:: STATUS (0x804)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 4t+2:4t, t = 0..3
     - ``state[t]``
     - 0 IDLE, 1 QUEUED, 2 COPYING, 3 DRAINING, 4 DONE. A tenant without a slot reads 0.
   * - 16+t
     - ``epoch[t]``
     - Current epoch bit of tenant t
   * - 20
     - ``bist_busy``
     - A memory BIST request is waiting or running
   * - 21
     - ``slot_stale[0]``
     - Memory BIST of slot 0 was requested, and the host has not written the slot since
   * - 22
     - ``slot_stale[1]``
     - The same for slot 1
   * - others
     - 
     - 0

.. list-table:: IRQ_STATUS (0x808) and IRQ_ENABLE (0x80C)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - t = 0..3
     - ``done[t]``
     - IRQ_STATUS: set when an update of tenant t completes, cleared by writing 1. It stays
       0 for a tenant without a slot.
       IRQ_ENABLE: enables the bit onto ``update_irq``. All four bits can be written.
   * - others
     - 
     - 0, ignored on write

ID (0x810) reads 0x4150_0104: bits [31:16] are 0x4150, bits [15:8] the version (1) and
bits [7:0] ``TENANT_SLOTS``.

Program update
--------------

The host writes a program into one slot and then writes UPDATE with a tenant and the
slot. The update of tenant t runs as follows.

1. UPDATE is accepted (OKAY) only when ``state[t]`` is IDLE or DONE, t is below
   ``TENANT_SLOTS``, no memory BIST is waiting or running, and ``slot_stale`` of the slot
   is 0. Otherwise it answers SLVERR and nothing changes. An accepted UPDATE sets
   ``state[t]`` to QUEUED.
2. Queued tenants are served one copy at a time, round-robin, starting from the tenant
   after the one served last (from tenant 0 after a core reset). The served tenant goes to
   COPYING.
3. The image loader reads the 56 words of tenant t from the slot and sends them down the
   configuration bus into the shadow bank (bank ``~epoch[t]``) of every tile. A closing
   token follows the last write.
4. When the token returns from tile 7, every write has landed. The epoch of tenant t is
   flipped at the stamping register, and ``state[t]`` goes to DRAINING. The first slot
   stamped after the flip, valid or not, carries the drain marker of tenant t. Headers
   stamped before it use the old image in every tile and headers stamped after it use the
   new image in every tile.
5. When the marker leaves tile 7, ``state[t]`` goes to DONE. ``done[t]`` of IRQ_STATUS is
   set at the first rising edge of the AXI clock after that.

An update takes at most 110 core cycles from the UPDATE's acceptance to DONE when no copy
runs, no other tenant is queued, no host access to the slot waits and no earlier host
request is still being served. A host that polls STATUS must allow for queued tenants ahead
of its own.

Collisions
~~~~~~~~~~

The core acts on host requests one at a time, in the order in which the AXI port accepted
them. A write counts as accepted when both its address and its data have been accepted. A
write and a read accepted in the same AXI cycle are served write first, so a read of the
written address returns the new value.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Host access and loader on one SRAM
     - The loader goes first. A host access to the SRAM that the loader is reading waits until
       the copy's last read, and goes before the next copy's first read. A host write to the
       slot that is being copied is therefore not seen by that copy. A host access to the
       other SRAM is not delayed.
   * - Host access to an SRAM and memory BIST
     - While ``bist_busy`` is 1, host reads and writes of either slot answer SLVERR and change
       nothing.
   * - UPDATE and memory BIST
     - UPDATE answers SLVERR while ``bist_busy`` is 1. An UPDATE that the core serves in the
       cycle in which the start request arrives is still judged without it, and BIST then
       waits for that copy.
   * - UPDATE of a slot after memory BIST
     - UPDATE naming a slot whose ``slot_stale`` is 1 answers SLVERR until the host writes
       any word of the slot (see `Memory BIST start`_). The host must rewrite the whole
       program.
   * - UPDATE while the tenant is QUEUED, COPYING or DRAINING
     - SLVERR, and nothing changes. This includes an UPDATE that is served in the same core
       cycle as the tenant's completion.
   * - UPDATE of several tenants
     - All are queued and served round-robin.
   * - Write of 1 to an IRQ_STATUS bit in the cycle in which that bit is set again
     - The bit stays set.
   * - Read and write of one address accepted in the same AXI cycle
     - The write is served first.
   * - Partial ``s_axi_wstrb``
     - SLVERR, nothing is written. The SRAMs have no byte mask.

Memory BIST start
~~~~~~~~~~~~~~~~~

A BIST start request (see `Test access port`_) sets ``bist_busy`` in the core cycle in which
it arrives. BIST sets ``slot_stale`` of its SRAM one core cycle after it sets ``bist_busy``.
It then waits until the loader is idle and no tenant is queued, and runs. Because UPDATE is
refused meanwhile, the wait ends. Tenants that are draining do not hold it back.

A start request that arrives while the core is in reset (until the 70th rising edge of
``clk`` after ``rst_n`` rises) is dropped. The tester must then write ``start`` 0 and then 1
again.

Clocks
------

AXI clock
~~~~~~~~~

The AXI clock of the block runs at 600 MHz. The clock unit makes it by gating ``clk`` with
an integrated clock gate, which a divide-by-two register enables on every second core
cycle. Each rising edge of the AXI clock is therefore a rising edge of ``clk``, and the AXI
clock is high for the first half of that core cycle (25% duty). The AXI ports are timed
against this clock.

The AXI clock is in phase with the host's AXI clock. The host drives ``axi_phase`` so that
it is sampled at 1 at the ``clk`` edge that comes one core period before each rising edge
of the host's AXI clock, and at 0 at the other edges, and the divide-by-two register loads
its phase from it. After a change of phase one AXI period is stretched by a whole core
cycle, and the clock is then in phase again. No short pulse occurs. A change of phase is
allowed only while no AXI transfer is outstanding and no valid signal is high. Without
``axi_phase`` pulses the divide-by-two register runs free.

Test clock
~~~~~~~~~~

``tck`` runs at up to 25 MHz and has no phase relation with ``clk``.

Resets
------

Each of the three domains has its own reset. A reset of one domain leaves the state of the
other domains as it is, except as stated here. No port accepts a transfer while the logic
behind it is in reset.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` may be asserted at any time, for any length. Headers are dropped from 4 core
cycles after ``rst_n`` falls at the latest. Headers in flight may leave the block during
those cycles, and none leaves after them until new headers arrive. The core leaves reset
at a fixed time: a header sampled at the 70th rising edge of ``clk`` after ``rst_n``
rises, or later, is accepted, and a header sampled earlier is dropped. ``rst_n`` must rise
at least 100 ps away from a rising edge of ``clk`` for that count to hold.

``slot_stale`` is cleared while the core and AXI resets are asserted together, as at
power-up. The core reset returns every tenant to IDLE with epoch 0 and every image to NOP, cancels a
queued or running copy and a waiting or running memory BIST, and clears ``bist_busy``.
Neither ``done[t]`` nor ``update_irq`` is raised for a cancelled update. The staging SRAM
contents and ``slot_stale`` survive a core reset.

The AXI port holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` at 0 while the
core is in reset. They rise at the first rising edge of the AXI clock from the 70th rising
edge of ``clk`` after ``rst_n`` rises, so a request that is valid at the next AXI edge is
accepted. A transfer that was accepted before the core reset and has not been answered is
answered with SLVERR (and ``s_axi_rdata`` = 0). Such a write may or may not have taken
effect. A write of which only the address or only the data was accepted before the core
reset is also answered SLVERR, and has no effect. IRQ_STATUS and IRQ_ENABLE keep their
values.

AXI reset (``s_axi_aresetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axi_aresetn`` may be asserted at any time, for any length. The AXI reset clears
IRQ_STATUS and IRQ_ENABLE and drops every unanswered transfer (no response is given for
it). It reaches IRQ_STATUS and IRQ_ENABLE through its synchronizer and two plain stages, so
``update_irq`` is undefined for the first four AXI cycles after ``s_axi_aresetn`` falls,
and 0 from then on until a bit of IRQ_ENABLE and the same bit of IRQ_STATUS are set again.
The core discards every host request that it has not yet served, and every response that
it has not yet delivered, before the ready signals rise. A request that the core has
already served stays done. An update completion that occurs while the AXI domain is in
reset does not set IRQ_STATUS, although STATUS shows DONE. Copies, drains and memory BIST go
on.

Every ready and valid output of the AXI port is at 0 from the fall of ``s_axi_aresetn``
until the ready signals rise, even after a pulse that holds no AXI clock edge. The ready
signals rise at the fifth rising edge of the AXI clock after ``s_axi_aresetn`` rises, if it
rises at least 100 ps away from an AXI edge, so a request that is valid at the sixth is
accepted.

TAP reset (``trst_n``)
~~~~~~~~~~~~~~~~~~~~~~

``trst_n`` low puts the TAP controller into Test-Logic-Reset at once, loads IDCODE into
the instruction register, clears the BIST control register (so the start bit is 0) and
drives ``tdo`` to 0. Test-Logic-Reset reached through ``tms`` also loads IDCODE and clears
the BIST control register. A BIST run in progress in the core goes on, and its result can
be read after the TAP reset. ``trst_n`` must rise while ``tck`` is low and at least 10 ns
before the next rising edge of ``tck``. The TAP then leaves Test-Logic-Reset on the first
rising edge of ``tck`` with ``tms`` at 0, which may be the first edge after ``trst_n``
rises.

Test access port
----------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. It has no boundary
scan register.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Code
     - Instruction
     - DR length
     - Data register
   * - 4'b0001
     - IDCODE
     - 32
     - 0x15A7_0001: version 1, part 0x5A70, manufacturer field 0 (assigned at chip
       integration), bit 0 = 1.
   * - 4'b1000
     - MBIST_CTRL
     - 2
     - Bit 0 ``start``, bit 1 ``select`` (0 slot 0, 1 slot 1). Capture loads the current
       value. Update writes it.
   * - 4'b1001
     - MBIST_STATUS
     - 4
     - Bit 0 ``done[0]``, bit 1 ``pass[0]``, bit 2 ``done[1]``, bit 3 ``pass[1]``, as loaded at
       Capture-DR. ``pass`` reads 0 while ``done`` of the same SRAM reads 0. Update does
       nothing.
   * - 4'b1111 and every other code
     - BYPASS
     - 1
     - Captures 0.

Capture-IR loads 4'b0001. Data registers shift least significant bit first, from ``tdi``
towards ``tdo``. The instruction register is loaded, and MBIST_CTRL is written, on the
falling edge of ``tck`` in Update-IR and Update-DR.

A BIST run starts when ``start`` goes from 0 to 1 (Update-DR of MBIST_CTRL), with
``select`` naming the SRAM. ``select`` must not change while ``start`` is 1. To start
another run, the tester writes ``start`` = 0 and then ``start`` = 1. At the start, the
core clears ``done`` of the selected SRAM. At the end it sets ``pass`` and then ``done``, so
``pass`` is stable whenever ``done`` reads 1. A run takes at most 2,600 core cycles from the
start request when the run need not wait. The test is March C- (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0) over all 256 words, with all-zero and all-one data. It
leaves the SRAM contents undefined.

The start bit travels from TCK to the core clock through a two-stage synchronizer, and
``select`` crosses as a held value. ``done`` and ``pass`` of each SRAM cross to TCK through
two-stage synchronizers side by side. The core changes ``pass`` only while ``done`` of that
SRAM has been 0 for at least two core cycles, and sets ``done`` two core cycles after
``pass``, so a capture that reads ``done`` at 1 reads the run's ``pass``.

A core reset stops a run, and MBIST_STATUS then reads ``done`` and ``pass`` 0 for both
SRAMs, as after power-up.

Test mode
---------

With ``test_mode`` at 1 every clock gate is open, so the AXI clock is ``clk``, and the reset
synchronizers pass ``rst_n`` and ``s_axi_aresetn`` straight through. The plain reset stages
and the stretcher behind them are scan flip-flops. ``trst_n`` must be held at 0 during scan
shift. The TAP and the TCK side of its synchronizers are not in the scan chains.

Stage tile
----------

The tile is hardened once and placed eight times. It has the ports below. The header,
sideband and configuration buses enter at the west edge and leave at the east edge, at the
same heights, so abutting tiles connect straight across a channel.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock
   * - ``rst_in``, ``rst_out``
     - in, out
     - Synchronous core reset, active high. It is registered once in the tile and passed on.
   * - ``hdr_in_valid``, ``hdr_in_tenant[1:0]``, ``hdr_in_data[383:0]``
     - in
     - Header from the west
   * - ``hdr_in_epoch``, ``hdr_in_drain_valid``, ``hdr_in_drain_tenant[1:0]``
     - in
     - Sideband, carried with every slot, valid or not
   * - ``hdr_out_*``
     - out
     - The same six fields, to the east
   * - ``cfg_in_valid``, ``cfg_in_hop[3:0]``, ``cfg_in_tenant[1:0]``, ``cfg_in_bank``,
       ``cfg_in_word[2:0]``, ``cfg_in_data[31:0]``
     - in
     - Configuration bus from the west
   * - ``cfg_out_*``
     - out
     - The same six fields, to the east
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, in, out
     - Test controls and sixteen scan chain segments

A header sampled at ``hdr_in`` at edge n is sampled at ``hdr_out`` at edge n + 4. Every
output comes from a flip-flop. While ``hdr_out_valid`` is 0, ``hdr_out_tenant`` and
``hdr_out_data`` hold the values of the last valid header. The sideband is passed on for
every slot, valid or not.

The configuration bus is registered once in the tile. A write whose hop count is 0 is
taken into word ``cfg_in_word`` of bank ``cfg_in_bank`` of tenant ``cfg_in_tenant`` and is
not passed on. Every other write is passed on one cycle later with its hop count
decremented. Word index 7, and a tenant ID of ``TENANT_SLOTS`` or more, write nothing. The
loader sends a write for tile k with hop count k, and the closing token with hop count 8,
which no tile takes and which leaves tile 7 with hop count 0. A header sampled at
``hdr_in`` at edge m sees every write sampled at ``cfg_in`` at edge m - 1 or earlier. While
``cfg_out_valid`` is 0 the other ``cfg_out`` fields hold undefined values.

A header sampled at ``hdr_in`` at edge n leaves valid only if ``rst_in`` was sampled at 0
at edges n - 1 to n + 2. A configuration write sampled while the tile's registered reset is
high is dropped.

Integration requirements
------------------------

The header ports are timed against the mean clock arrival at the block's port registers.
The parser's launching flip-flops and the deparser's capturing flip-flops must be clocked
at that same arrival within the clock uncertainty, and the parser's data must arrive within
333 ps and the deparser must capture within 375 ps, as the specification's budgets state.
The hand-off SDC gives that arrival at each corner. ``axi_phase`` is budgeted as a header
input. The AXI ports are timed against the block's AXI clock, which arrives with its core
clock, with 833 ps outside the block for inputs and outputs.
