Caraway-ICE design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the plan. They worked concrete
cases through it step by step (area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards), recomputed its budgets, and reported only faults that
they could show, each with its failing case. The plan was then fixed.

The fixed plan was reviewed again in the same way. A case of that second review
is entered only where it held for the plan. Six held, and each was fixed.

The table keeps the result. The first fifteen rows come from the first review
and the next six from the second. The last three are changes that the
implementation forced (the lane's response buffer, the upright spine SRAMs and
the meaning of ``STATUS.lost``). They have not yet had a review of their own,
which later architecture changes need, and that review is open.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - A full loop reads one two-key word of the key store in every cycle, so
       round key 0 of AES-256 needs an eighth read a block. One block every 8
       cycles gives 64 Gb/s, and 62.1 Gb/s of XTS with a tweak op in every
       512-byte data unit, which is below 63 Gb/s.
     - serious
     - Round key 0 of each key slot is held in flops at the loop entry. The SRAM
       holds keys 1 to 14 in 7 words.
     - ``+test=workload`` with FIGURE ``xts_mbps`` at 63,000 or more, and a
       directed check of one AES-256 block every 7 cycles on a lane with a full
       loop
   * - The key word register is loaded again in every cycle. When a block
       reaches unit 1's AddRoundKey, two cycles after unit 0's, the register
       holds the word of the block behind it, so unit 1 adds another block's
       key.
     - serious
     - Unit 1's half of the word is delayed two cycles to meet its block.
     - Four blocks of four different key slots in the loop at once, checked
       against the reference model
   * - A key-write op brings one 128-bit round key, and the 64x256 SRAM has no
       write mask, so the write destroys the other key of its word. At full load
       the port is also read in every cycle and has no cycle for the write.
     - serious
     - The lane pairs the two keys of a word in a holding register and writes
       the whole word. The issue logic leaves one loop slot empty for a pass so
       that the write gets a cycle. The write waits for the earlier ops of its
       slot, which the second review widened to queued ops.
     - ``+test=keys`` (keys loaded into one slot under full traffic on the
       others, then every slot checked against the model)
   * - During reset the dispatcher holds ``clk_en`` low, so the flops behind a
       lane's gate keep their power-up state and ``rsp_valid`` can write a
       random reorder entry. Ops without a response (key write, tweak, B0 and
       AAD) also froze when the outstanding count reached zero and the gate
       closed.
     - serious
     - The lane registers ``rst_n`` on the ungated clock, and its gate opens on
       ``clk_en`` or that reset. The lane's ``busy`` output holds ``clk_en``
       high while anything is in the lane.
     - The four-state reset run with the lanes idle, a reset in mid-traffic
       followed by a request in the first cycle after it, and an assertion that
       the gate is open while ``busy`` is high
   * - A flow stays on its lane and dispatch keeps input order, so 4 KB records
       sent whole, one after another, run at one lane's rate of about 18 Gb/s.
     - serious
     - Caraway-ICE interface, Rates, states that full rate needs beats
       interleaved over flows on all four lanes, and gives the single-flow
       rates. The workload interleaves beat by beat over 16 flows, four a lane.
     - ``+test=workload``, and a single-flow run that measures the stated rate
   * - The ring has no ready and the handshake holds one request, while a key
       write can wait about 84 core cycles in its lane. Key words sent back to
       back overwrite each other, and a write taken just before ``rst_n`` falls
       is cleared by it.
     - serious
     - A write FIFO in the ring node, an accept bit set only when the FIFO has
       room and the core is out of reset, a resend by the ring master, and the
       sticky ``STATUS.lost`` bit.
     - ``+test=ring`` (a 60-word key load at full ring rate, and writes during
       core reset that come back without the accept bit)
   * - The SP 800-38C length prefix shifts the AAD by two bytes, so one 16-byte
       AAD beat can need two MAC blocks, and a header with a 13-byte nonce is 17
       bytes. A record with no payload had no place for its tag.
     - serious
     - A 12-byte nonce and two-byte AAD and payload lengths in the header. The
       host aligns the AAD beats and the formatter fills their first two bytes
       with the length. A record with no payload ends on its header or last AAD
       beat and gives the tag beat alone.
     - ``+test=ccm`` (AAD of 0, 14, 16 and 30 bytes with payloads of 0, 1 and
       many blocks, against the model and typed-in SP 800-38C figures)
   * - Enable bits in the table SRAM are unknown at power-up, so a first beat
       goes to a random lane. A table write in mid-record sends the rest of the
       record to another lane's context.
     - serious
     - The enable and in-record bits are flops cleared by ``rst_n``. A table
       write to a flow in mid-record first waited for the record's end, and
       the second review replaced that with ``STATUS.flow_busy``.
     - A beat on a flow never written after reset (error record), and
       ``+test=ring`` for the write in mid-record
   * - The 64x256 SRAM's pins sit on every M4 track of one edge. Turned R90, each
       needs a via, and neighbouring vias break M4 spacing, so about half the
       pins cannot connect.
     - serious
     - The lane SRAMs stay upright (R0 or MY) with their pin edges facing
       logic. The top's SRAMs may turn, since their pins are 288 nm and 528 nm
       apart.
     - The runs/ record of the trial placement and route of the lane floorplan,
       with no pin-access or router violation at the SRAMs
   * - With VDD and VSS bumps alternating on a 50 um array, each rail's bumps are
       71 um apart. That gives about 2.6% of drop at 1.6 W/mm2, against a top
       share of 1.8%.
     - serious
     - Top 2.1% and lane 0.3% at full load (3% at 1.25 times full load), wide M8
       and M9 straps, and a full-load power estimate in the plan.
     - The runs/ record of the early IR run of the top grid on the real bump
       pattern, then sign-off's IR at both levels
   * - Three round units need three round keys a cycle from a two-key port, and
       their chain is 34 cycles.
     - minor
     - ``ROUND_UNITS`` is fixed at 2, with the reason in the plan.
     - The runs/ record of the first synthesis, whose count is compared with
       24,000 a lane
   * - The lane area left out the round key 0 registers and the hold buffers at
       the SRAM inputs.
     - minor
     - Cells of about 3,630 um2, a lane of about 150 x 77 um and a die of about
       310 x 194 um.
     - The runs/ record of the utilisation script on the placed lane
   * - Only lanes wrote the reorder buffer, so the entries of a disabled flow's
       record never completed and the egress stalled.
     - minor
     - The dispatcher completes the entry of an error record itself, with the
       error bit.
     - A disabled-flow record in mid-traffic
   * - Without a write mask, a counter update can overwrite a newer MAC value in
       the same context word.
     - minor
     - The context write buffer merges the two halves of a word.
     - Long interleaved CCM records checked against the model
   * - The request bus was counted as 155 bits. It has 151.
     - minor
     - Corrected in the plan.
     - No test needed. The interface's lane ports and the request struct of
       the RTL package both give 151 bits.
   * - The key-write fix waited only for blocks of its slot in the loop. An op
       of a record that had already passed the top, still queued in the lane,
       then ran after part of a new key load, with old and new round keys mixed.
     - serious
     - A key write waits for every earlier op of its slot, queued or in the
       loop. Software keeps every flow of the slot disabled from the first to
       the last commit of a key load.
     - ``+test=keys``
   * - The ring master's resend reorders configuration writes. A refused K4
       resent after K5 pairs K3 with K5, and an enable can overtake K14, so a
       flow starts before its key is complete.
     - serious
     - The master sends the next write to the node only after the previous one
       came back accepted (Caraway-ICE interface, Register ring).
     - ``+test=ring``
   * - A table write that waits for the end of a record holds the only
       handshake. If the host lets the DMA send the rest of the record only
       after that write is done, neither side moves.
     - serious
     - A table write to a flow in mid-record completes at once, leaves the
       entry unchanged and sets ``STATUS.flow_busy``. Software writes again
       after the record's last beat.
     - ``+test=ring``
   * - With CCM flows interleaved, the ingress must know for each flow whether
       its next beat is the first AAD beat, a later one, the last one or
       payload. One in-record bit a flow cannot hold that.
     - serious
     - The position is kept in the flow table SRAM's spare bits, with one flop
       a flow for the first AAD beat, and written back after each header and
       AAD beat. The next lookup waits a cycle, and a lookup of the same flow
       takes the written value by bypass.
     - ``+test=ccm``, ``+test=mixed``
   * - An AES-128 block spends 20 cycles in the loop and an AES-256 block 28. An
       AES-128 record on a context slot that the previous AES-256 record still
       uses leaves the loop first and corrupts that record's tag.
     - serious
     - An op waits while a block of its slot with the other key size is in the
       loop.
     - ``+test=keysize``
   * - An AAD length of 0xff00 or more needs CCM's six-byte length encoding,
       which the two-byte prefix cannot carry, so the tag would be wrong.
     - serious
     - Such a header is a bad header and gives an error record.
     - ``+test=ccm`` (AAD lengths 0xfeff and 0xff00)
   * - The loop cannot stop, so while the reorder arbiter stalls a lane, blocks
       keep leaving the loop and overflow the two-entry response buffer.
     - serious
     - The lane reserves a buffer entry when it issues an op that gives a
       response, and the buffer is deeper.
     - ``+test=mixed`` (back-pressure on the output)
   * - The top's SRAMs, turned 90 degrees to fit a 40 um spine, have 24 nm M4
       pins on an edge parallel to M4. The router can reach each only by a via
       whose M4 landing runs into the macro's blockage and supply bars: 1,669
       violations were left at those pins and extraction refused the layout.
     - serious
     - Every spine SRAM stands upright (R0 or MY) with its pin edge facing
       logic, and the spine grows to 87.48 um. The die grows from
       310 x 235 um to 309.85 x 281.88 um.
     - The runs/ record of the upright spine SRAMs, and the floorplan check,
       which holds the top's SRAMs to the lane's orientation rules
   * - A request whose completion is still crossing back to the ring when the
       core resets cannot be told apart from one that was dropped, so a
       ``lost`` bit that claims "not carried out" is sometimes wrong.
     - minor
     - ``lost`` now means "may not have been carried out"; every request is
       safe to repeat, and software repeats its last requests.
     - ``+test=resets`` (reset sweep over a ring-to-core transfer)
