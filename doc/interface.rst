Caraway-ICE interface
=====================

Caraway-ICE encrypts the write stream of an SSD controller. Records arrive on a
128-bit AXI4-Stream input, are encrypted with AES-XTS or AES-CCM under keys that
software loads over a register ring, and leave in input order on a 128-bit
AXI4-Stream output. This note gives what is seen at the ports and registers. The
sizes, floorplan and clocking are in the plan.

Conventions
-----------

Byte lane ``k`` of a stream beat (``tdata[8k+7:8k]``) carries byte ``k`` of a
16-byte block, byte 0 being the first byte of the block as the AES, XTS and CCM
standards write it. Inside the block (request bus, response bus, lanes) a block
is held in the order of the AES standard, byte 0 in bits ``[127:120]``. The
ingress reverses the bytes of each beat and the egress reverses them back.

A transfer on a stream or on a lane bus happens at a rising edge of ``clk``
where both valid and ready are high. A valid never waits for its ready. On the
lane buses too, a valid stays high and its payload unchanged until the transfer.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     -
     - register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - ``clk``
     - input stream handshake
   * - ``s_axis_tdata[127:0]``
     - in
     - ``clk``
     - header, AAD or payload block
   * - ``s_axis_tid[7:0]``
     - in
     - ``clk``
     - flow number
   * - ``s_axis_tlast``
     - in
     - ``clk``
     - last beat of a record
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - ``clk``
     - output stream handshake
   * - ``m_axis_tdata[127:0]``
     - out
     - ``clk``
     - ciphertext, tag or zero
   * - ``m_axis_tid[7:0]``
     - out
     - ``clk``
     - flow number of the record
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - last beat of an output record
   * - ``m_axis_tuser[1:0]``
     - out
     - ``clk``
     - bit 0: CCM tag beat; bit 1: error record
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - ``ring_clk``
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - ``ring_clk``
     - ring words to the next node
   * - ``scan_mode``
     - in
     - static
     - test session: low in functional use, high for a whole test session (Test access)
   * - ``scan_en``
     - in
     -
     - scan shift enable once the block has opened for test; ignored while ``scan_mode`` is low
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     -
     - scan chains; 0 to 15 are lane ``n`` chain ``c`` at ``4n+c``, 16 to 19 the top's own

Every port is registered on the block side: an input goes to a flop before any
logic, and an output comes from a flop. ``scan_en``, ``scan_in`` and ``scan_out``
are the exception, since they pass the scan guard's gates.

Records
-------

A record is a header beat followed by its AAD and payload beats, all with one
``s_axis_tid``, and ``s_axis_tlast`` on its final beat. The first beat on a flow
that is not in mid-record is a header. Beats of different flows may interleave
in any way.

XTS header
   The 16-byte tweak value of the data unit, as the XTS standard defines it (the
   data unit number in little-endian byte order). The engine encrypts it with the
   tweak key to get the first tweak ``T0``. Block ``j`` of the data unit uses
   ``Tj = T0`` multiplied by ``alpha`` ``j`` times in GF(2^128).

CCM header
   .. list-table::
      :header-rows: 1

      * - bytes
        - field
      * - 0 to 11
        - nonce ``N`` (12 bytes, so the CCM length field ``q`` is 3)
      * - 12 to 13
        - AAD length ``a`` in bytes, most significant byte first
      * - 14 to 15
        - payload length ``p`` in bytes, most significant byte first

   The tag is 16 bytes. The formatter builds ``B0`` with flags ``0x3a`` (``0x7a``
   when ``a`` is not zero), ``N`` and ``p`` in three bytes, and the counter
   blocks ``Ai`` with flags ``0x02``, ``N`` and ``i`` in three bytes.

CCM AAD beats
   A record with ``a`` greater than zero carries ``ceil((a + 2) / 16)`` AAD beats
   after its header. The host leaves bytes 0 and 1 of the first AAD beat free and
   puts AAD byte 0 at beat byte 2. The formatter writes ``a`` into those two bytes,
   most significant first, and zeroes every byte of the last AAD beat past the
   end of the AAD.

Payload beats
   Whole 16-byte blocks. An XTS record has one or more. A CCM record has
   ``p / 16``; the engine does not count them against ``p`` (see Limits).

Bad header
   A CCM header with ``a`` of ``0xff00`` or more (CCM would need the six-byte
   length encoding) or with ``p`` not a multiple of 16.

Output
~~~~~~

.. list-table::
   :header-rows: 1

   * - input
     - output beats
   * - XTS record
     - one ciphertext beat for each payload beat, ``tlast`` on the last, ``tuser`` 0
   * - CCM record
     - one ciphertext beat for each payload beat (``tuser`` 0, ``tlast`` 0), then the
       tag beat (``tuser[0]`` 1, ``tlast`` 1)
   * - CCM record with no payload
     - the tag beat alone
   * - error record
     - one beat: ``tdata`` 0, ``tuser`` ``2'b10``, ``tlast`` 1

Every output beat carries its record's flow number on ``m_axis_tid``. Output
beats leave in the order of the input beats that produce them: a ciphertext beat
in the place of its payload beat, and a tag or error beat in the place of the
record's last input beat. Header and AAD beats produce no output of their own.

A record is an error record when:

* its flow is not enabled when its header arrives;
* it is CCM with a bad header;
* it is CCM and ends (``s_axis_tlast``) before its last AAD beat;
* it is XTS and ends on its header.

The rest of an error record's beats are taken and dropped.

Rates
~~~~~

A flow stays on the lane that its table entry names. A lane takes one AES-256
block every 7 cycles and one AES-128 block every 5. The rates below are payload
taken at ``s_axis`` with the output always ready, on 512-byte XTS records (a
header and 32 payload beats) and on CCM records of 32 payload blocks without
AAD, as measured by the top testbench runs ``ratetable`` and ``workload`` (16
flows) and, for one lane, the lane testbench run ``workload``.

.. list-table::
   :header-rows: 1

   * - traffic
     - rate at 1.0 GHz
   * - one XTS-AES-256 flow, records back to back
     - 16.2 Gb/s, one payload block each 7.91 cycles
   * - one XTS-AES-128 flow, records back to back
     - 22.6 Gb/s, one payload block each 5.66 cycles
   * - one XTS-AES-256 flow, records of 1,024 blocks
     - 18.2 Gb/s, one payload block each 7.03 cycles
   * - one XTS-AES-128 flow, records of 1,024 blocks
     - 25.5 Gb/s, one payload block each 5.02 cycles
   * - one lane, XTS-AES-256, four flows, beats in turn (a tweak op in every unit)
     - 17.7 Gb/s, one payload block each 7.23 cycles, over ten units a flow between the first
       and last eighth of the responses, a window that takes in the end of the run
   * - four lanes, XTS-AES-256, one flow a lane, beats in turn
     - 64.8 Gb/s
   * - four lanes, XTS-AES-256, four flows a lane, beats in turn over all 16 (the workload of the 63 Gb/s target)
     - 70.8 Gb/s over ten units a flow between the first and last eighth of the output beats,
       a window that takes in the end of the run, where the lanes finish their last units
       with no tweak ops among them
   * - four lanes, XTS-AES-256, three flows a lane, beats in turn over all 12
     - 70.0 Gb/s
   * - four lanes, XTS-AES-256, eight flows a lane, beats in turn over all 32
     - 70.2 Gb/s
   * - four lanes, XTS-AES-256, one flow a lane, beats in random order
     - 58.3 Gb/s
   * - four lanes, XTS-AES-256, eight flows a lane, beats in random order
     - 63.4 Gb/s
   * - one CCM-AES-256 flow
     - 4.27 Gb/s, one payload block each 30 cycles
   * - one CCM-AES-128 flow
     - 5.82 Gb/s, one payload block each 22 cycles
   * - four lanes, CCM-AES-256, three flows a lane, beats in turn over all 12
     - 35.8 Gb/s over eight records a flow between the first and last eighth of the payload
       beats, a window that takes in the end of the run; the op count bounds it at 35.5
       (Caraway-ICE plan, Throughput)

The first data block of a record waits for its tweak, so one flow alone takes
about 29 cycles a record (21 at AES-128) on top of its data blocks. Full rate
needs beats of several flows interleaved, with flows on every lane. Records sent
whole, one after another, run at one lane's rate. Beats in random order lose rate,
because the input stops whenever the beat at its head is for a lane whose queue is
full. The rate for other traffic is not specified.

Flow table
----------

Each of the 256 flows has an entry. The enable bit and an in-record bit of each
flow are flip-flops cleared by the core reset, so a beat on a flow that was
never written after reset starts an error record.

.. list-table:: Flow entry, as written over the ring
   :header-rows: 1

   * - bits
     - field
   * - 0
     - enable
   * - 1
     - mode: 0 XTS, 1 CCM
   * - 2
     - key size: 0 AES-128, 1 AES-256
   * - 4:3
     - lane
   * - 10:5
     - lane slot: the flow's context words in that lane
   * - 13:11
     - data key slot
   * - 16:14
     - tweak key slot (XTS)

Software gives no two enabled flows the same lane and slot. XTS uses the data
key for the payload and the tweak key for the header, both of the entry's size.
CCM uses the data key. The tweak key slot of a CCM flow is not kept: the engine
holds the flow's position in a record in that field, and ``TABLE_READ`` returns
it as zero.

Register ring
-------------

The ring carries two-word packets: a command word and a data word on
consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. The node passes
every word on after one ``ring_clk`` cycle, changed only as below.

.. list-table:: Command word
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - node; Caraway-ICE answers to ``4'h1``
   * - 27
     - accept: set by the node when it takes a write
   * - 26
     - 1 write, 0 read
   * - 25:16
     - zero
   * - 15:0
     - register address

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - action
   * - ``0x0000`` + flow
     - ``FLOW``
     - write
     - table write of that flow's entry
   * - ``0x0100`` to ``0x0103``
     - ``KEY_DATA``
     - write
     - words 0 to 3 of a round key (word ``j`` holds key bytes ``4j`` to ``4j+3``, byte ``4j`` in bits 31:24)
   * - ``0x0104``
     - ``KEY_COMMIT``
     - write
     - data bits 1:0 lane, 4:2 key slot, 8:5 round key number 0 to 14: writes ``KEY_DATA`` as that round key
   * - ``0x0105``
     - ``TABLE_READ``
     - write
     - data bits 7:0 flow: loads that flow's entry into ``READ_DATA``
   * - ``0x0106``
     - ``STATUS``
     - read, write 1 to clear
     - see below
   * - ``0x0107``
     - ``READ_DATA``
     - read
     - the entry fetched by ``TABLE_READ``, in the layout of ``FLOW``

A read packet to this node comes back with its data word replaced by the
register and the accept bit set. A write to ``KEY_DATA`` or ``STATUS`` is always
taken. A write to ``FLOW``, ``KEY_COMMIT`` or ``TABLE_READ`` is a request to the
core and enters a four-entry FIFO. The node sets the accept bit only when the FIFO
has room and the core is out of reset. A ``KEY_COMMIT`` also needs the previous
``KEY_COMMIT`` to have reached the core, because the node keeps one copy of the
key words for the FIFO. A packet that comes back without it was not taken, and the
master sends it again. A read of any other address, and a write to an address not
listed, passes on unchanged without the accept bit. A write to ``READ_DATA`` and a
read of a write-only register pass on unchanged without the accept bit. Data bits
that a register does not use are ignored, and ``READ_DATA`` returns bits 31:17 as
0.

The master sends a write to this node only after its previous write to this
node has come back accepted. Requests therefore reach the core in the order the
master sent them, and a refused round key cannot be overtaken by a later word.

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``lost``
     - sticky: a core reset came while an accepted request was in the FIFO or the handshake, or the ring was reset, so a request may not have been carried out
   * - 1
     - ``flow_busy``
     - sticky: a table write found its flow in mid-record and left the entry unchanged
   * - 2
     - ``pending``
     - a request is in the FIFO or the handshake; ``pending`` stays high until the request's result is in ``STATUS`` and ``READ_DATA``
   * - 3
     - ``core_reset``
     - the core is in reset
   * - 4
     - ``read_valid``
     - ``READ_DATA`` holds the result of the last ``TABLE_READ``; cleared by the next ``TABLE_READ``
   * - 5
     - ``reset_seen``
     - sticky: the core has been reset, or the ring was reset

Round keys are write-only.

Writing 1 to a sticky bit of ``STATUS`` clears it. A ring reset sets ``lost`` and
``reset_seen``, so both read 1 after power-up until software clears them.

A request whose completion had not crossed back to the ring when the core reset
came may or may not have been carried out, and ``lost`` is set in both cases.
Because a core reset also clears every flow enable and round key 0 of every
slot, software that finds ``reset_seen`` set recovers by a full reload in order:
each key slot in use, every round key with its four ``KEY_DATA`` words and its
``KEY_COMMIT``, and then every flow. A ``KEY_COMMIT`` is never repeated without
its ``KEY_DATA`` words, since those may have been overwritten since. ``lost`` set
after a ring reset alone calls for the same reload.

Loading keys
~~~~~~~~~~~~

A key slot holds round keys 0 to 14 (AES-256) or 0 to 10 (AES-128) of the
expanded key. Software writes each with four ``KEY_DATA`` words and a
``KEY_COMMIT``. The lane keeps round key 0 in flip-flops and stores keys 1 to 14
in pairs, one SRAM word for keys ``2p+1`` and ``2p+2``. Keys must be committed in
increasing number, so that each pair is complete when its even key arrives. An
odd key waits in a spare SRAM word of its own slot, and its even key reads it
from there and writes the pair, so several slots may be loaded in turn.

Every flow that uses a key slot must stay disabled from the first ``KEY_COMMIT``
of that slot to the last. A key write waits until every earlier op that uses that
slot has finished, so records whose last beat has passed before the flow was
disabled still finish with the old key. In the top it waits for every op of
that slot taken before it reached the core, and in its lane for every queued op
of that slot and every block of it in the loop. Ops of other slots do not hold
it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table write to a flow in mid-record
     - done at once without changing the entry, and ``flow_busy`` is set. The write is refused in the same way while a beat of the flow that ``s_axis`` has taken still waits before the flow table, which can last as long as the output is stalled. Software writes again until the write leaves ``flow_busy`` clear.
   * - table write and a header of the same flow in one cycle
     - the header is taken first; the write is treated as mid-record. A table write holds ``s_axis_tready`` low for the cycle in which it is done.
   * - key write against ops of the same slot
     - the key write waits for all earlier ops of that slot, in the top and in the lane; later ops wait for it
   * - two lanes finishing into one reorder bank in one cycle
     - the order of their writes is free; each entry is written once
   * - egress read and a lane write on one reorder bank
     - the read goes first and the write waits a cycle
   * - context read and write-back of one flow
     - the read sees the write-back (the write buffer is bypassed)
   * - key size change on a lane slot with blocks in the loop
     - the new op waits until those blocks have left and written their context
   * - ring write while the FIFO is full or the core is in reset
     - refused: passed on without the accept bit

Resets
------

Both resets are asynchronous inputs, synchronized inside to each clock that they
reset. Each must be held low for at least 20 ns and at least four cycles of the
slower clock, with both clocks running. That covers the two-flop synchronizers of
both domains and the clearing of the other domain's half of the ring handshake.

At power-up both resets must be held low for at least 40 ns and at least eight
cycles of the slower clock, from when both clocks run, with ``scan_mode`` low. The scan guards'
synchronizers of ``scan_mode`` take the first three edges of each clock to
settle, and until then the chains may shift, the reset synchronizers among
them. The outputs are in their reset state from the seventh edge of each clock.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` alone
     - flow enables and in-record bits, every record in flight, the reorder buffer,
       lane queues, loops and write buffers, round key 0 of every slot, the core half of
       the ring handshake, and the ring FIFO (setting ``lost`` for accepted requests)
     - the ring node's registers, round keys 1 to 14 and the context and table SRAMs
   * - ``ring_rst_n`` alone
     - the ring node, its FIFO, ``STATUS``, ``READ_DATA``, the ring half of the
       handshake
     - ``KEY_DATA`` and all core state; a request that the core has started is
       finished

While ``scan_mode`` is high the resets have no effect on the entry flush, and
the exit reset of a test session acts as both resets (Test access).

While the core is in reset ``s_axis_tready`` and ``m_axis_tvalid`` are low. The
ring node refuses ``FLOW``, ``KEY_COMMIT`` and ``TABLE_READ`` writes from the third
``ring_clk`` edge after ``rst_n`` falls to the third after it rises, and a request
accepted before that is cleared with ``lost`` set. While the ring is in reset ``ring_out_valid`` is low and
arriving words are dropped. The core is in reset from the third ``clk`` edge
after ``rst_n`` falls until the third edge after it rises; ``s_axis_tready`` may
rise on the following edge, and a beat taken in that first cycle is handled
normally. Because the enables are cleared, the first record after a core reset
is an error record until software writes its flow again, and every key slot
must be loaded again.

Test access
-----------

The block is full scan, with 20 chains (Caraway-ICE integration notes, Scan).
It keeps everything that was loaded or processed before a test session away
from ``scan_out`` by itself, so the chip only has to follow the sequence below.
``scan_mode`` must be glitch-free and static in functional use.

Entry:

1. Hold ``scan_en`` low and raise ``scan_mode`` with ``clk`` and ``ring_clk``
   at any frequency up to their functional ones (1.0 GHz and 200 MHz).
   ``scan_mode`` must stay high for the whole session. Entry is timed at those
   frequencies, so the flush and the scrub hold at any rate up to them.
2. Run each clock until it has given at least 2,051 cycles, then three more
   cycles of each. At 1.0 GHz and 200 MHz that is set by ``ring_clk`` (about
   10.3 us), since the core domain opens only after the ring domain. The block
   flushes every chain from inside and overwrites every SRAM with zeros.
   ``scan_in`` is ignored, ``scan_out`` is 0, and the other outputs toggle and
   must be ignored. A domain opens only once it has seen through a two-stage
   synchronizer that the other domain has finished, so the top's chains stay
   closed while either clock is stopped.
3. Switch both clocks to the scan clock (at most 100 MHz) before ``scan_en``
   rises for the first shift. From then on ``scan_en``, ``scan_in`` and
   ``scan_out`` work as in any full-scan design, on both clocks, and only the
   scan clock is timed for them. Every SRAM is disabled and reads as 0, so
   capture cycles see SRAM read data as 0.

Exit:

1. With both clocks at the scan clock and ``scan_en`` low for at least three
   cycles of each, assert ``rst_n`` and ``ring_rst_n``. The guards' open flags
   fall when ``scan_mode`` falls, and their paths are timed only at the scan
   clock.
2. Lower ``scan_mode`` and run both clocks for at least 40 cycles with the
   resets still asserted. The block resets each domain for 32 cycles, three
   cycles after ``scan_mode`` falls.
3. Release the resets as at power-up, and load every key slot and write every
   flow again, since every SRAM was overwritten on entry.

The flush reaches every flop only through the shift enables and the clock
gates' test enables. A part whose shift-enable or test-enable network is broken
can keep key bits in the flops that it fails to reach, so the guarantee holds
for a part whose scan network passes its structural test.

A lane used on its own follows the same steps with its one clock. Its
``scan_out`` opens 2,051 cycles after ``scan_mode`` rises.

.. list-table:: Hazards
   :header-rows: 1

   * - event
     - result
   * - entry at the functional clocks, or at any rate up to them
     - the flush, the scrub and the guards' sequencing are timed in the mode
       ``entry`` at 1.0 GHz and 200 MHz, so every chain is flushed and every
       SRAM word is written with zeros
   * - the clocks switched between entry and the first shift
     - nothing from before the session is left in the flops or SRAMs once the
       domain has opened, so a glitch of the switch cannot let it out
   * - a reset during entry
     - the flush and scrub go on; resets have no effect on the guard
   * - ``scan_en`` high or a capture cycle during entry
     - ignored until the domain has opened, but a domain that opens with
       ``scan_en`` high shifts at the clock it runs at, which is timed only at
       the scan clock; nothing from before the session is left to shift
   * - one clock stopped or slow during entry
     - no domain of the top opens until both have finished; the lane opens on
       its own count
   * - ``scan_mode`` lowered and raised again
     - the exit reset runs if the synchronizer saw the low, then a new entry
       with a new flush and scrub; a low that it missed has no effect
   * - a pulse on ``scan_mode`` in functional use
     - a pulse that a guard's synchronizer sees starts an entry: that domain
       flushes while the pulse lasts, scrubs its SRAMs if it lasts into the
       scrub, and is then reset, so its keys are lost and the chip must reset
       the block; a shorter pulse has no effect. At the top the other domain
       takes each domain's exit reset as its own view of that reset, so a
       pulse that only the ``clk`` domain sees still sets
       ``STATUS.reset_seen``, and one that only the ``ring_clk`` domain sees
       also clears the core's half of the ring handshake
   * - ``scan_mode`` high from power-up
     - the entry count starts from an unknown value, so the guard may open
       before its flush has ended; only power-up state can then be shifted
       out, since nothing was loaded, but the chip must hold ``scan_mode``
       low through the power-up reset, as under Resets
   * - leaving without the chip's resets
     - the guard's own exit reset runs; nothing from before the session
       remains, but the chip's resets are still required for the ring
       handshake across the domains
   * - a key load on the ring during a session
     - the key is held in flops and can be shifted out, and it never reaches
       an SRAM; the chip must not load keys while ``scan_mode`` is high

Lane ports
----------

A lane (``ice_lane``) is hardened once and placed four times. All its ports face
the spine. Every input and output is registered inside the lane.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock, ungated
   * - ``rst_n``
     - in
     - synchronous reset, active low, from the top; low for at least four ``clk`` cycles, which the top gives it
   * - ``clk_en``
     - in
     - wake: the top raises it one cycle before the lane's first request and holds it while ``busy``
   * - ``busy``
     - out
     - the queue, the loop, the response buffer or the context write buffer holds anything
   * - ``req_valid``, ``req_ready``
     - in, out
     - request handshake
   * - ``req_op[3:0]``, ``req_flow[5:0]``, ``req_key[2:0]``, ``req_aes256``, ``req_rob[8:0]``, ``req_data[127:0]``
     - in
     - request: 151 bits shared by the four lanes
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - response handshake
   * - ``rsp_rob[8:0]``, ``rsp_data[127:0]``
     - out
     - reorder index, block
   * - ``scan_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - test session and scan, as at the top; the lane has its own scan guard

.. list-table:: Lane ops
   :header-rows: 1

   * - ``req_op``
     - name
     - action
     - response
   * - 0
     - key write
     - ``req_flow[3:0]`` is the round key number, ``req_key`` the slot, ``req_data`` the key
     - none
   * - 1
     - XTS tweak
     - ``T = E(K, data)`` into the slot's tweak
     - none
   * - 2
     - XTS data
     - ``C = E(K, P xor T) xor T``, then ``T = T * alpha``
     - ``C`` at ``req_rob``
   * - 3
     - CCM A0
     - ``S0 = E(K, A0)`` stored, counter set to ``A1``
     - none
   * - 4
     - CCM B0
     - ``MAC = E(K, B0)``
     - none
   * - 5
     - CCM AAD
     - ``MAC = E(K, MAC xor data)``
     - none
   * - 6
     - CCM data
     - ``C = P xor E(K, Ai)``, counter incremented, ``MAC = E(K, MAC xor P)``
     - ``C`` at ``req_rob``
   * - 12, 13, 14
     - CCM B0, AAD, data, final
     - as 4, 5, 6, then the tag ``MAC xor S0``; the final MAC and counter are not stored, so the slot's next op is an A0
     - tag at ``req_rob`` (12, 13) or ``req_rob + 1`` (14)

Ops of one lane slot take effect in request order. An op of another slot may
pass one that waits for its chaining value.

Limits
------

* The engine does not count a CCM record's payload beats against the header's
  payload length. A record that disagrees gets a tag over the beats that came and
  a ``B0`` as the header states, which the read path rejects.
* Round keys are not checked against each other. An even key is stored with the
  odd key last committed to its slot, so a slot loaded in the wrong order, or an
  even key committed again without its odd key, encrypts with the keys so
  paired.
