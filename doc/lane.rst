Lane microarchitecture
======================

A lane (``ice_lane``) takes ops from the dispatcher, runs their blocks through an
iterative AES loop and returns ciphertext and tags toward the reorder buffer. Its
ports, ops and reset behaviour are specified in the interface note (sections Lane
ports, Lane ops, Requests that meet, Loading keys and Resets). This note describes
how the lane meets them.

The lane is built from these units:

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``ice_lane``
     - reset and wake registers, clock gate, ``busy``, wiring
   * - ``ice_lane_queue``
     - request register, 8-entry op queue, issue rules
   * - ``ice_lane_entry``
     - the two entry stages: context read, block input, side value, context updates, key writes
   * - ``ice_lane_loop``
     - the ring of four loop stages, its two ``ice_round`` units, position records and the exit stage
   * - ``ice_round``
     - one round unit of two pipeline stages
   * - ``ice_key_store``
     - round key 0 in flops, round-key SRAM, key pairing, key word register and unit 1 delay
   * - ``ice_context``, ``ice_context_bank``
     - the two context SRAMs, each with a write buffer, read bypass and exit forwarding
   * - ``ice_lane_out``
     - response buffer with reservations
   * - ``ice_lane_pkg``
     - block descriptor, stage summary and op decoding
   * - ``ice_scan_guard``
     - test access: ``scan_mode`` synchronizer, flush and scrub on entry, SRAM block, chain gates, exit reset

Pipeline
--------

An op leaves the queue as one block, or as two for a CCM data op and for an even
round key other than key 0. Each loop block
goes through two entry stages, a whole number of passes round the loop and one exit
stage. Counting from the cycle in which the issue logic picks the block (cycle 0),
a block of ``P`` passes (7 for AES-256, 5 for AES-128) sees:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - issue
     - the oldest ready queue entry is picked
   * - 1
     - entry 1
     - context SRAM read, places reserved in the context and response buffers
   * - 2
     - entry 2
     - context value resolved, block input xor round key 0, side value and exit record stored, entry writes, key SRAM read for pass 0
   * - 3 + 4p
     - unit 0, stage 1
     - map into GF((2^4)^2) and invert the norm (round 2p+1)
   * - 4 + 4p
     - unit 0, stage 2
     - rest of SubBytes, ShiftRows, MixColumns, AddRoundKey with key 2p+1
   * - 5 + 4p
     - unit 1, stage 1
     - as unit 0 (round 2p+2)
   * - 6 + 4p
     - unit 1, stage 2
     - as unit 0 with key 2p+2, without MixColumns in the last pass, key SRAM read for the next pass
   * - 3 + 4P
     - exit
     - context exit write and forwarding, response into the response buffer
   * - 4 + 4P
     - response
     - ``rsp_valid`` at the earliest

So an AES-256 block leaves the loop 31 cycles after issue and its response can be
taken at cycle 32. Round 0 is the xor with round key 0 at the second entry stage.
The last round (10 or 14) falls in unit 1 of the last pass.

The four loop stages hold four blocks. A block keeps its ring position for all its
passes, so a position is free for a new block when its block is in its last pass.
Its side value and exit record are written into a record of that position at entry
and read when it leaves. The read index is a register that moves only in the
cycle before a block leaves, so the 128-bit read does not follow the free-running
position counter. That register came after the RTL freeze, from the per-instance
power readings in the run records Quarter-load power and the size of the clock
gates and Quarter-load power and unit clock gates, which found the read toggling
in every cycle. Read selects qualified with the leaving flag alone did not help,
because synthesis factored the flag out of the multiplexer again.
With every position busy the loop takes one AES-256 block every 7 cycles and one
AES-128 block every 5.

S-box
~~~~~

We compute the S-box in the composite field GF((2^4)^2), with GF(2^4) on
``x^4 + x + 1`` and the extension ``y^2 + y + 8``. The first stage maps the byte
into the composite field, forms the norm and inverts it in GF(2^4) (a 16-entry
function). The second stage does the two GF(2^4) products and one 8x8 bit matrix
that holds both the inverse map and the affine step. We chose this form because:

* it has no 256-entry tables, so the 32 S-boxes of a lane stay small and their
  wiring local, which matters at 56% utilisation on six layers,
* the split after the inversion leaves about the same depth on both sides, and
  the second stage still has room for MixColumns and AddRoundKey,
* the register between the stages holds 12 bits a byte (both nibbles and the
  inverted norm), 192 bits a unit.

The constant 8 is one of the two that give the fewest ones in the two bit matrices.

Key store
---------

Round key 0 of the eight key slots is held in flops, read at the second entry
stage and cleared by reset. Round keys 1 to 14 sit in the 64x256 round-key SRAM:

.. list-table::
   :header-rows: 1

   * - word address
     - bits 255:128
     - bits 127:0
   * - ``{key slot, p}``, p = 0 to 6
     - round key 2p+1 (unit 0)
     - round key 2p+2 (unit 1)

Each block reads one word a pass, in the cycle before it enters unit 0: from the
second entry stage for pass 0, from unit 1's second stage for later passes. The
word arrives in the next cycle and is registered, and unit 0 adds its upper half
in the cycle after that. Unit 1 needs its half two cycles later still, while the
word register is reloaded in between for the next block. Unit 1's half is therefore
carried through two more registers, so it meets its own block. With a full loop the
SRAM is read in every cycle.

A key write op carries one round key. Key 0 goes to the flops. Because the SRAM
has no write mask, an odd key is written into the lower half of its slot's spare
word, pass 7, which the loop never reads. An even key issues two blocks: the
first reads the spare word into a holding register, and the second writes the
pair into the pass's word. Each pair is therefore made of its own slot's keys,
whatever the order in which slots are loaded. Key write blocks issue at least two
cycles apart, so the holding register is loaded before the second block writes.
Each SRAM access happens at the block's second entry stage, in the SRAM cycle of
the loop position that the issue logic kept empty for it.

Context
-------

Each lane slot has one word in each context SRAM:

.. list-table::
   :header-rows: 1

   * - SRAM
     - bits 255:128
     - bits 127:0
   * - ctx0
     - CBC-MAC value
     - CCM counter block
   * - ctx1
     - XTS tweak, or S0 for CCM
     - zero

The table gives what each block reads at entry, what it carries to the exit (the
side value) and what it writes.

.. list-table::
   :header-rows: 1

   * - op, block
     - input
     - reads
     - side value
     - writes at entry
     - writes at exit
     - response
   * - 1 XTS tweak
     - data
     -
     -
     -
     - ctx1 = {T, 0}
     -
   * - 2 XTS data
     - data xor T
     - ctx1
     - T
     - ctx1 = {T alpha, 0}
     -
     - out xor T
   * - 3 CCM A0
     - data
     -
     -
     - ctx0 = {0, A1}
     - ctx1 = {S0, 0}
     -
   * - 4 CCM B0
     - data
     - ctx0
     - counter
     -
     - ctx0 = {MAC, counter}
     -
   * - 5 CCM AAD
     - data xor MAC
     - ctx0
     - counter
     -
     - ctx0 = {MAC, counter}
     -
   * - 6 and 14, counter block
     - counter
     - ctx0
     - data
     -
     -
     - out xor data
   * - 6, MAC block
     - data xor MAC
     - ctx0
     - counter + 1
     -
     - ctx0 = {MAC, counter + 1}
     -
   * - 12, 13, 14 MAC block
     - as 4, 5, 6
     - ctx0 (13, 14), ctx1
     - S0
     -
     -
     - tag, out xor S0

The tweak is a little-endian integer (byte 0 of the block, bits 127:120 inside the
lane, is its least significant byte), and multiplication by alpha is done on that
integer as the XTS standard writes it. The CCM counter is the low three bytes of
the counter block.

Every context write is a whole word. The plan had the write buffer merge the two
halves of ctx0 written by different ops (the counter by one op, the MAC by a later
one), which would need a read of the other half before every such write. We merge
the halves in the pipeline instead. Each block that writes the MAC at its exit
reads the counter at entry and carries it (or the next counter) as its side value,
so the exit write holds both halves. The issue rules keep every other ctx0 writer
of the slot out of that window, so the carried half is never stale. A0 writes a
zero MAC with the new counter, which is safe because B0 sets the MAC before any op
reads it. The low half of ctx1 is not used.

Write buffer and bypass
~~~~~~~~~~~~~~~~~~~~~~~

Each context SRAM has one port, so a write waits in a 4-entry buffer until a cycle
without a read. The buffer takes up to two writes a cycle: the entry write from
the second entry stage and the exit write from the exit stage. A write to a word
that is already in the buffer joins its entry. When both writes of one cycle go to
the same word, the entry write wins, because it always belongs to the later op of
the slot.

The second entry stage takes each context value from, in order of priority:

#. the exit write of the same cycle (forwarding from the loop exit),
#. the buffer entry of the word,
#. the SRAM word read in the first entry stage.

Every writing block reserves its buffer place in the first entry stage, and the
issue logic counts that stage as reserved already, so a write always finds a place.
A buffer drains one entry in each cycle without a read. Reads come only from issued
blocks, at most four in any 20 cycles, so entries do not wait long.

Issue rules
-----------

The request register takes ``req_*`` and moves the request into a free queue entry
in the next cycle. When an entry is filled it records which older entries it must
wait for (a dependency matrix) and which are older (an age matrix). Each cycle the
oldest ready entry is issued. A CCM data op stays in the queue until its second
block has issued. An op waits while any rule below holds.

.. list-table::
   :header-rows: 1

   * - an op waits while
     - because
   * - an older queued op of the same lane slot exists
     - ops of a slot take effect in request order, while ops of other slots may pass
   * - a block of its slot in the entry stages or the loop will write a context half that the op reads or writes, unless that block is in unit 1 of its last pass
     - the op needs the value, or its write must come later. A block in unit 1 of its last pass reaches the exit exactly when the op reaches the second entry stage, and its value is forwarded.
   * - a block of its slot with the other key size is in the entry stages or the loop
     - blocks of different sizes leave the loop out of order, so a short block of a new record could write its context before a long block of the old record
   * - (key write) an older queued op uses its key slot, or any older key write is queued
     - earlier ops finish with the old key, and keys of a slot pair up in order
   * - (key write) a block with its key slot is in the entry stages or the loop
     - such a block still reads round keys
   * - (key write) a key write block is in the first entry stage
     - the second block of an even key needs the odd key that the first block read
   * - (op after a key write) the key write for its key slot is still queued
     - later ops use the new key
   * - the loop position that reaches unit 0 three cycles later is busy and not in its last pass
     - a block keeps its position for all passes. A key write takes the empty position, so the round-key SRAM is free in its second entry stage.
   * - the response buffer or a context buffer that it writes has no free place
     - the loop cannot stop, so places are reserved at entry

Blocks of one slot with the same key size leave the loop in issue order, so their
exit writes keep request order. With forwarding, a CCM MAC block can issue while
the previous MAC block of its slot is in unit 1 of its last pass. A CCM data op
issues its counter block first and its MAC block next, so at AES-256 the MAC blocks
of a slot enter the lane 30 cycles apart (22 at AES-128), within the 32 of the
chain budget.

Responses
---------

The plan had a two-entry response buffer. That cannot absorb a stall of the top's
reorder arbiter, because the loop cannot stop, so a block would be lost when
``rsp_ready`` stays low. We changed it:

* the buffer holds six responses, the ``rsp_*`` output register included,
* a place is reserved for every response block from the first entry stage until its
  response is taken, and a block that produces a response issues only while a place
  is free,
* while ``rsp_ready`` is low the lane stops issuing response blocks once six are
  reserved, and nothing is dropped however long the stall lasts,
* while ``rsp_ready`` is high, six places keep the full rate in steady state for
  one key size. A place is held 33 cycles at AES-256 and 25 at AES-128, so evenly
  spaced blocks need five. Four blocks issued back to back into freed positions
  could need up to eight, so the reservations now and then hold an issue back by
  one turn of the loop, after which the positions spread out again. The testbench
  measures one AES-256 block every 7.000 cycles over 352 blocks, also with
  ``rsp_ready`` low one cycle in 50. With five places that case came out at 7.011
  cycles,
* with AES-128 and AES-256 flows on one lane the positions come round every 20
  and 28 cycles and bunch, and six places lose some rate against eight. A
  simplified model in Caraway-ICE design review puts the loss at up to about 2% (6.12
  cycles a block against 6.00 for an even mix). It has not been measured.

A CCM final data op produces two responses, the ciphertext at ``req_rob`` and the
tag at ``req_rob + 1`` (modulo 512).

Clock gates and reset
---------------------

``rst_n`` and ``clk_en`` are registered on the ungated clock. The lane's clock gate
(``ice_clock_gate`` at the clock pin, test enable from the scan guard) opens when the
registered wake, the registered reset or ``busy`` is high. The lane is therefore
reset whatever the top holds on ``clk_en``, and it never stops with work inside.
Every other flop runs on the gated clock with a synchronous reset, and only control
flops are reset.

Below the root gate, each unit that works only a few cycles for every block has a
unit gate of its own (``ice_clock_gate``, test enable from the scan guard), and the gates
that synthesis infers for register enables sit below it. The root gate's tree then
reaches the unit gates, the loop's ring stages, the key word registers and the
request register, and the trees below the unit gates toggle only while their unit
works.

.. list-table::
   :header-rows: 1

   * - gate
     - registers behind it
     - opens on
   * - ``u_queue.u_queue_gate``
     - queue entries, their valid and second-block flags, ``req_ready``
     - reset, a request in the request register, a queued entry, ``req_ready`` low
   * - ``u_queue.u_matrix_gate`` (below the queue gate)
     - order and dependency matrices
     - a request in the request register
   * - ``u_entry.u_stage_gate``
     - both entry stages
     - reset, a queued entry, a block in either stage
   * - ``u_context.u_ctx0.u_bank_gate``, ``u_context.u_ctx1.u_bank_gate``
     - write buffer, reservation count and the context SRAM's clock
     - reset, a read, a reservation, an entry or exit write, a buffered write
   * - ``u_key_store.u_write_gate``
     - round key 0 of every slot, the odd-key register
     - reset, a key write at the second entry stage, the cycle after an even key's read
   * - ``u_loop.u_record_gate``
     - position records, exit stage
     - reset, a block entering the loop, a block leaving it, ``exit_valid``
   * - ``u_out.u_buffer_gate``
     - response buffer and the ``rsp_*`` output register
     - reset, a reservation, a push, ``rsp_valid``, a queued response

Every enable is formed from register outputs through a few gates, because a unit
gate sits near the root and sees the clock early. Where a
unit loads on a decision of the same cycle (an issue, a drain, a pop), the enable
uses the register state that the decision needs, such as a queued entry for an
issue. The matrices have their own gate because each of their bits is written
under its own enable, and synthesis gives no gate to a set of fewer than eight
bits.

In simulation each unit asserts, in every cycle with its gate closed, that none of
its registers would load. The testbench runs stop on such an assertion, and with
``!req_ready`` left out of the queue gate's enable the lane testbench stops at the
end of reset.

These gates were added after the RTL freeze. The per-instance power readings in
the run records Quarter-load power and the size of the clock gates and
Quarter-load power and unit clock gates found each lane's tree above the register
gates and the queue matrices clocked in every cycle at quarter load, while the
units around the loop work a few cycles for every block.

``busy`` is registered and is high while the request register, the queue, the
entry stages, the loop, the exit stage, a context buffer or the response buffer
holds anything. A request taken in a cycle sets ``busy`` at once, so the gate stays
open when the top drops ``clk_en`` right after its last request.

Reset, from ``rst_n`` or from the scan guard's exit reset, clears the queue, the
pipeline, both context buffers (their pending writes are lost), the response
buffer and round key 0 of every slot. Round keys 1 to 14
and the context SRAMs keep their contents, and no SRAM is enabled during reset.
Counted in ``clk`` edges, ``req_ready`` is low from the second edge after
``rst_n`` falls. It rises at the second edge after ``rst_n`` rises if the first
edge samples ``clk_en`` high, since the root gate then passes that edge, and
otherwise at the edge after the first edge that samples ``clk_en`` high. A
request offered from the rise of ``rst_n`` is taken at the third edge. The top's
dispatcher holds ``clk_en`` high through a lane reset and the cycle after it.
``rst_n`` must be held low for at least four ``clk`` cycles, which the top gives
it.

Reset takes effect in the second cycle after ``rst_n`` falls. A key write that
the lane still holds in that cycle is dropped, so the SRAM word that it would
complete keeps its old keys, and an odd key parked in the spare word stays there.
``busy`` stays high until the SRAM access of a key write's last block, which
comes at the end of the cycle before ``busy`` falls, so no key write waits in the
lane once ``busy`` is low.

The SRAMs are enabled only for an access: the round-key SRAM for a block's pass or
a key word, a context SRAM for a read or a buffer drain. An idle lane enables none.

Test access
-----------

The lane's scan guard (``u_guard``) runs on the ungated clock and is the only
reader of ``scan_mode``. It follows the sequence of Caraway-ICE plan, Test access
and key material, on its own count: ``scan_out`` opens 2,051 cycles after
``scan_mode`` rises. Its outputs are kit cells instantiated with ``keep``, so that
the stitcher finds them by name and the constraints can hold them.

.. list-table::
   :header-rows: 1

   * - guard output
     - goes to
     - closed
     - entry (count 0 to 2,047)
     - open
   * - ``u_shift_enable``
     - ``SE`` of every scan flop, test enable of every clock gate
     - 0
     - 1
     - ``scan_en``
   * - ``u_count_shift_enable``
     - ``SE`` of the 18 flops of the entry and exit counts
     - 0
     - 0
     - ``scan_en``
   * - ``g_chain[c].u_chain_in``
     - ``SI`` of the first flop of chain ``c``
     - 0
     - 0
     - ``scan_in[c]``
   * - ``g_chain[c].u_scan_out``
     - ``scan_out[c]``, from the last flop of chain ``c``
     - 0
     - 0
     - the chain end
   * - ``g_srams.u_sram_block``
     - the three SRAM wrappers: read data to 0, chip enable low
     - 0
     - 1
     - 1
   * - ``g_srams.u_scrub_enable``, ``g_srams.u_scrub_write``
     - the three SRAM wrappers: chip enable and write enable forced, address from the count
     - 0
     - 1 at counts 1,983 to 2,047, write to 2,046
     - 0

The SRAM block lasts until the exit reset ends. At count ``n`` the scrub writes
word ``n - 1,983`` of every SRAM, and it reads word 0 in its last cycle. When
the synchronizer sees ``scan_mode`` low, the guard closes and its exit count holds
the ``reset`` register high for 32 cycles, as ``rst_n`` would. ``rst_n`` clears the
exit count.

The three synchronizer stages and the open flag (``noscan_*``) stay plain flops and
are on no chain. The counts are scan flops with their own shift enable, so they
count through the flush. Every other flop is on one of four chains of at most
1,983 flops, the flush that comes before the scrub. The 140 flops that drive
output ports stand at the heads of their chains.

Area
----

Synthesis at the slow corner (LVT cells, 1.0 GHz, 30 ps uncertainty) gives:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells, the three SRAMs included
     - 25,550
   * - standard-cell area
     - 3,990 um2
   * - SRAM area (3 x 64x256)
     - 4,552 um2
   * - flops
     - 7,510
   * - flops behind gates inferred from enables
     - 7,311 (97.3%), and all but the reset and wake registers sit behind the lane's gate
   * - worst setup slack, layout estimate
     - met by 2 ps, as cells are sized down to the clock, and internal paths still meet 750 ps

The flops are spread as follows: queue 1,505, key store 1,665 (1,024 of them round
key 0), context buffers 1,598, loop and exit 1,574, response buffer 841, entry
stages 324. The cell count is within the planned 24,000 to 48,000. The standard-cell
area is about 10% above the plan's 3,630 um2 (which includes the SRAM hold
buffers), so at 56% utilisation the lane needs about 12,300 um2 against the
11,550 um2 of a 150 x 77 um outline. The largest items that could be cut are the
context buffers (a ctx0 entry is 262 flops) and the position records.

Verification
------------

The lane has its own testbench, which drives the lane's ports alone and checks
``busy`` and the context write buffers, which the top hides. It is the lane's
sign-off bench. Its eleven runs, its checks and its part in the lane's
sign-off (coverage and the mutant draws, run ``bench-lane-mutants``) are
described in Caraway-ICE verification, section Lane testbench.
``tests/lane/run.sh`` builds it with the probes and runs the eleven in one
simulation (209 us simulated, about 2 s). Every run passes in that
build, and each passes alone in sign-off's build without the probes.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - result
   * - ``workload``
     - four XTS-AES-256 slots at full load, 1,280 blocks, rate over the
       middle three quarters
     - 7.226 cycles a block (17,713 Mb/s), 7.0 cycles an op
   * - ``fips``
     - FIPS 197, Appendix C.1 and C.3, through key loads and the counter block
       of a CCM data op
     - pass
   * - ``keys``
     - key slots in the loop at once
     - 4 (probe build)
   * - ``keys``
     - key slot reloaded under traffic on other slots
     - pass
   * - ``rates``
     - XTS-AES-256, four flows and one flow, steady rate
     - one block every 7.000 cycles
   * - ``rates``
     - XTS-AES-128, one flow, steady rate
     - one block every 5.000 cycles
   * - ``rates``
     - XTS-AES-256, four flows, ``rsp_ready`` low one cycle in 50
     - one block every 7.000 cycles
   * - ``ccm``
     - CCM chain, most cycles between MAC blocks entering the lane
     - 30 at AES-256 over 25 steps, 22 at AES-128 over 14 (probe build)
   * - ``ccm``
     - records of both key sizes back to back on one slot
     - pass
   * - ``stall``
     - ``rsp_ready`` low for 600 cycles with 48 responses due
     - 48 of 48, none taken during the stall
   * - ``mixed``
     - 200 XTS and CCM records on six slots, interleaved op by op
     - pass
   * - ``buffer``
     - four tweak writes waiting in the ctx1 buffer behind reads
     - pass at 48 offsets
   * - ``buffer``
     - MAC chain with A0 writes of neighbouring slots
     - pass at 112 offsets
   * - ``collide``
     - record pairs meeting in the context write buffers
     - 840 of 840 pass
   * - ``busy``
     - response latency of a lone XTS data op, from the take
     - 34 cycles at AES-256, 26 at AES-128
   * - ``busy``
     - ``busy`` around lone ops without a response and a held response
     - pass
   * - ``resets``
     - contexts kept through a reset after the lane went idle
     - pass
   * - ``resets``
     - reset in traffic with ``clk_en`` low, request in the first cycle after
     - taken two cycles after ``rst_n`` rises, result correct
   * - ``resets``
     - idle with the gate closed, then a request
     - pass
   * - ``resets``
     - round key 8 met by a reset at eight offsets after its take
     - a lone write held 4 cycles, 6 offsets kept and 2 dropped as predicted

Every run also passes alone in the four-state event simulator, without the
probes (``tools/simulate.sh`` on the lane's RTL and the bench, seed 1).
