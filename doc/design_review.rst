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
and the next six from the second. The three after them are changes that the
implementation forced (the lane's response buffer, the upright spine SRAMs and
the meaning of ``STATUS.lost``). These changes were then reviewed in the same
way by two more reviewers who had no part in the design and were given only the
requirements and the plan, one on function and one on the floorplan. Their
findings fill the next thirteen rows. The rows after them are findings of the
review of the implementation after RTL freeze: the unused ``rsp_tag``, then
four from a reviewer who had no part in the design and was given the
requirements and the plan, on the changes after the freeze (unit clock gates,
the ``rsp_ready`` budget, the removed ``rsp_tag`` and the 13.6 um mesh). Where a finding or a figure in it
did not hold, the row says why. The next eleven rows are the review of the scan
guard for release 1.1, before any RTL, by a reviewer who had no part in it and
was given only the requirements, the plan and the interface. The two after
them were found by the project's own checks once the guard's RTL was in: the
four-state runs on its netlists, and reading the entry count's reset.
The seven rows after them are the review of release 1.2 (entry timed at the
functional clocks, and the scrub that writes zeros) by a reviewer who had no
part in it and was given only the requirements, the plan and the interface.
That review came after the RTL patches had been drafted and first applied to
the layouts, not before them. The six rows after those are the review of the lane's
write-data gates of release 1.2's second round, which take the place of the
bits' last buffers and inverters, by a reviewer who had no part in them and
was given the layout scripts, both lane netlists, the plan and the
requirements. It came after the release run. The reviewer found every gated
bit 0 in the scrub and equal to 1.1's outside it, the replaced cells all plain
buffers and inverters, and hold at the SRAM pins at least 20.8 ps at FF.

The ten rows after those are the review of release 1.3's spare-cell plan and the
lane's area plan, by a reviewer who had no part in them and was given only the
requirements, the plan and the interface. The plan was given after the first
trial layouts of the lane and the top had run, and before the release's
layouts.

The last ten rows are release 1.4. The first six are the defects found at the
ports after release 1.3, each with the test that fails on 1.3's RTL. The four
after them are the review of the repair by a reviewer who had no part in it and
was given the interface, the integration notes, the defects and the repaired
RTL. The reviewer found no case of wrong data, a lost beat, a hang or a counter
out of range, and found the spare-word pairing, the table write's hold and both
ring fixes sound.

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
   * - The plan derived six response places from an op that also gives a tag,
       and reserved two places for it at issue. A tag comes from the op's
       second loop block, so evenly spaced blocks still need five places. Six
       are needed because four blocks issued back to back can need eight.
     - minor
     - The plan reserves one place for each response block, counted from issue,
       as Caraway-ICE lane does, and derives six from the back-to-back case.
     - document
   * - On a lane with both AES-128 and AES-256 flows the loop positions come
       round every 20 and 28 cycles and bunch, so six places lose up to about
       2% against eight (by the reviewer's model, 6.12 cycles a block against
       6.00 for an even mix). The lane note claimed the full rate for any mix.
     - minor
     - The plan and Caraway-ICE lane claim the full rate for one key size and
       give the mixed loss as the reviewer's estimate.
     - document. The mixed rate is not measured.
   * - Software loads key slot 2 and enables flow 7 on it. A core reset finds
       the ``FLOW`` write in the FIFO and sets ``lost``. Sending the last
       requests again enables flow 7, but the reset cleared round key 0 of
       every slot, so the flow runs under a wrong key schedule with no report.
     - serious
     - After a reset software reloads in order: each key slot in use, every
       round key with its four ``KEY_DATA`` words, then every flow
       (Caraway-ICE interface, Register ring).
     - ``+test=resets``
   * - Repeating a request is not safe for ``KEY_COMMIT``. After the commit of
       round key 5 is accepted, software writes key 6's ``KEY_DATA`` words. A
       core reset then sets ``lost``, and a repeated commit 5 writes key 6 as
       key 5.
     - serious
     - A ``KEY_COMMIT`` is never repeated without its ``KEY_DATA`` words.
     - ``+test=resets``
   * - ``lost`` is set only when a core reset meets an accepted request. A
       20 ns core reset with the ring idle is over before a ring read, and
       ``lost`` stays 0 while every flow is disabled and round key 0 is clear.
     - serious
     - ``STATUS`` bit 5, ``reset_seen``, is sticky and set by every core reset
       and by a ring reset.
     - ``+test=resets``
   * - A ring reset alone empties the FIFO and clears ``STATUS``, so accepted
       requests are dropped with ``lost`` at 0.
     - serious
     - A ring reset sets ``lost`` and ``reset_seen``, and software reloads as
       after a core reset.
     - ``+test=ring``
   * - One ``lost`` bit cannot say which requests to repeat.
     - minor
     - Removed by the full reload, which repeats every request.
     - ``+test=resets``
   * - The plan had both sides of every lane port registered and gave the top
       500 ps to the pin. The top writes a response into the data SRAM and its
       done bit at the edge it is taken, and ``rsp_ready`` is the bank grant,
       combinational on every lane's ``rsp_valid`` and ``rsp_rob``. The top's
       part of a response path was about 850 ps in synthesis, so a lane within
       its own budget could fail flat while both levels pass alone.
     - serious
     - The plan states the boundary as built and leaves the paths across it to
       the flat timing check, since the levels' budgets do not cover them. The
       proposed response registers and skid buffers were not added.
     - The flat timing check, passed at +22.8 ps setup and +10.6 ps hold. Its
       worst path is the ``rsp_valid`` to ``rsp_ready`` loop from lane 1 to
       lane 3.
   * - The same finding had the egress read decision count the beat leaving on
       ``m_axis_tready``, which would then have to reach a lane's
       ``rsp_ready`` 204 um away. This did not hold.
     - none
     - The read decision has ignored ``m_axis_tready`` since the egress buffer
       grew to three entries. Caraway-ICE top (Egress) still described the old
       decision and is corrected.
     - The flat timing check
   * - The busiest-cut figures were from the 40 um spine. The upright data SRAMs
       block M1 to M4 over 84 of the spine's 87.48 um, so only M6 (1,366 tracks
       before straps) carries east-west wires across them, and about 600 cross
       at x = 260 um.
     - minor
     - The plan gives that cut as M6 with the reviewer's counts. The reviewer
       left 0.24 um of M4, counting the halos as blocked, but halos only keep
       cells out and 3.48 um of M4 remain. The routed top has about 400 wires
       on M6 there.
     - document, and the top route with no overflow or DRC (Top floorplan with
       upright spine SRAMs)
   * - The plan gave the channel between lanes as 9.83 um and as 10 um.
     - minor
     - The plan gives 9.83 um throughout. The reviewer's 9.84 um takes the
       lane as 150 um, but its abstract is 150.012 um (2,778 sites), so lanes 1
       and 3 at x = 159.84 um leave 9.83 um in a 309.852 um die.
     - The own check of the channels (9.83 um in both rows)
   * - The plan put the flow table SRAM's pins north. The 256x32 SRAM has its
       signal pins on M4 at its x = 0 edge, so R0 puts them west and MY east,
       and north would need R90.
     - minor
     - The plan keeps MY with the pins east.
     - document
   * - Stale geometry: clock branches of 80 + 20 um, lane 1 and 3 pins over the
       reorder SRAMs where no cell can stand, and an old die in the power
       density.
     - minor
     - Branches are 79.9 + 43.74 = 123.7 um and equal. With the pins as built
       (0.288 um pitch), 19 response and 2 request pins of each east lane lie
       over a data SRAM or its halo, not the reviewer's 49 and 54, and their
       first top cells stand beside the macros. The 1.6 W/mm2 was over the first
       310 x 194 um estimate, not 310 x 235 um. The plan gives 1.1 W/mm2 over
       the die as built.
     - document
   * - ``rsp_tag`` leaves every lane and is declared at the top, but nothing
       reads it: the egress takes the tag beat from the reorder entry's
       information, written by the dispatcher. Its port, its output register
       and its bit in the response buffer serve no function in four lanes.
     - minor
     - ``rsp_tag`` is removed from the lane, its response buffer and the issued
       block's record. The lane has 305 pins.
     - Both testbenches on the changed RTL (the tag beat is still checked at
       the output stream by the top bench), and the lane's equivalence check
       in the flow
   * - After reset the lane's root gate stays closed unless ``clk_en`` is high,
       so ``req_ready`` cannot rise in the second cycle after ``rst_n`` rises
       as the lane description said. A dispatcher that waits for
       ``req_ready`` before raising ``clk_en`` would wait for ever.
     - minor
     - The lane description now says when ``req_ready`` rises. The top's
       dispatcher holds ``clk_en`` high through a lane reset and the cycle
       after it, so the top is not affected. No RTL change.
     - document; the top bench's ``resets`` run
   * - The plan kept the 16.668 um mesh and the 2.25% drop after the mesh
       changed to 13.6 um.
     - minor
     - The plan gives the 13.6 um mesh, the rule that keeps a strap of each
       net under every pad (straps at most 2.4 um wide), and the 1.78% drop.
     - Top drop with the lanes' own power; the top's whole run
   * - The unit gates change the lane's insertion delay and the ``rsp_ready``
       budget rebuilds the response path, but the plan's flat timing figure is
       from the first final layouts.
     - minor
     - The flat timing check runs again on the final layouts in ``make
       signoff``.
     - own check of flat timing in the whole run
   * - Stale pin figures after ``rsp_tag`` left: 280 response wires, request
       pins to 209.6 um, response pins from 264.3 um, 19 and 2 pins over the
       data SRAMs.
     - minor
     - The plan gives 278 wires, 215.0 and 259.3 um, and 31 response pins over
       data 1 or its halo and 18 request pins over data 0 or its halo, counted
       from the lane abstract and the top's layout.
     - document, and the top route with no violation
   * - The guard's own flops sit on chains and shift once it is open. Within
       about 20 shifts a 0 reaches its synchronizer or count, the guard closes,
       forces a new flush and holds ``scan_out`` at 0, so no pattern can be
       loaded or unloaded and the flush check fails on every chain.
     - serious
     - The synchronizer stages, the open flag and the top's flushed flags are
       kept off the chains (30 flops), and the guard ignores its entry count
       once open. The plan states the exception to full scan.
     - the scan flush check on both netlists with the entry sequence
   * - During the flush every output flop passes on the flops ahead of it, so
       ``ring_out_data`` shows ``KEY_DATA`` and the lane's ``rsp_data`` shows
       round key 0, while only ``scan_out`` is gated.
     - serious
     - The stitcher puts every flop that drives an output port at the head of
       its chain, so an output shows only forced zeros and values that outputs
       already showed. The interface tells the chip to ignore outputs during a
       session.
     - the netlist comparison records every output port during entry as well as
       ``scan_out``
   * - The SRAM masks came from the pin. A low pulse on ``scan_mode`` just
       before a capture edge, which the synchronizer misses, lifts them, and
       the read port still holds an old word.
     - serious
     - Masks and enable overrides come from the guard's synchronized state and
       hold until the exit reset ends. The scrub ends with a read of a
       scrubbed word.
     - netlist case with a short low pulse on ``scan_mode`` before a capture
       that reads the key SRAM
   * - With ``ring_clk`` stopped, the ``clk`` domain opens while the ring node
       still holds ``KEY_DATA``, and a capture through the ring crossing loads
       the key into core flops.
     - serious
     - At the top each guard opens only after the other domain's guard has
       finished its flush, through a synchronizer.
     - netlist case with ``ring_clk`` stopped during entry
   * - Only the address and chip enable were forced in the scrub; the write
       enable comes from flushed registers, so the scrub could write nothing,
       and no check reads the SRAMs afterwards.
     - moderate
     - The scrub forces chip enable and write enable, and covers the top's
       SRAMs too.
     - bench case on RTL that reads every word of every SRAM after entry
   * - A sub-cycle pulse on ``scan_mode`` in functional use zeroes SRAM reads
       for one edge (fault injection on the last round keys), or resets one
       lane mid-traffic.
     - moderate
     - Nothing but the synchronizer reads the pin, and masks, flush and exit
       reset all follow its third stage. A pulse that a guard sees flushes
       that domain while it lasts (output flops show only forced zeros),
       scrubs the SRAMs if it lasts into the scrub, and is followed by the
       exit reset, so the keys are gone. The first answer said a full entry;
       the RTL ends the flush when the pulse ends, and the interface gives
       that. At the top each domain takes the other's exit reset as its view
       of that reset, so ``STATUS.reset_seen`` is set after a pulse that only
       the ``clk`` domain sees (found by the top bench's ``scan`` run).
     - bench case with a pulse in functional use; the top bench's ``scan`` run with pulses that one domain sees
   * - The guard's outputs would be timed at 1 GHz in ``func`` into 8,000 shift
       enables, and entry could run at any clock rate while the flush and
       scrub are timed only at 100 MHz.
     - moderate
     - Case analysis holds the guard's outputs at their closed values in
       ``func`` and open values in ``shift``, with an assertion in every guard.
       Entry runs at the scan clock.
     - the guard's assertion in every bench run
   * - The exit count had no defined state at power-up, which leaves the
       domain reset unknown in the four-state runs.
     - minor
     - The exit count is cleared by the chip's synchronized reset.
     - four-state runs
   * - Eight exit cycles are 8 ns at 1 GHz, below the 20 ns reset minimum, and
       the re-entry row ignored the synchronizer delay.
     - minor
     - 32 cycles, three after the synchronizer sees the low; the interface
       asks for 40 cycles with the resets asserted.
     - document, bench case of the exit reset
   * - Interface statements that the first draft made untrue (no pattern
       reads an SRAM, nothing survives) and missing obligations (glitch-free
       ``scan_mode``, ignoring outputs, entry clock rate, the lane on its own).
     - minor
     - Interface, Test access, rewritten with the fixes above.
     - document
   * - Numbers: the chain bound is the start of the scrub, not 2,048; the
       cell estimate left out the enable forcing and the top's 352 read gates;
       the utilisation effect was not stated.
     - minor
     - The plan gives the scrub start as the bound, the corrected estimate and
       the utilisation. The scan flush check fails on a chain longer than the
       flush before the scrub.
     - scan flush check
   * - From power-up the guards' synchronizers of ``scan_mode`` are unknown
       for three edges of each clock, and the chains may shift in them, the
       reset synchronizers among them. With the 20 ns reset of release 1.0.1
       (four ``ring_clk`` cycles) the ring domain is reset only after the
       core's reset has ended, the core's half of the ring handshake takes
       unknown values, and ``m_axis_tvalid`` stays unknown.
     - moderate
     - The interface asks for 40 ns of both resets at power-up, with
       ``scan_mode`` low, and gives the outputs as defined from the seventh
       edge; a later reset keeps its 20 ns. The benches hold the resets so
       long at power-up.
     - four-state runs on RTL and on both netlists
   * - The entry count clears only while the synchronized ``scan_mode`` is
       low, so a session entered straight from power-up starts from an
       unknown count and may open before its flush has ended.
     - minor
     - Nothing has been loaded at power-up, so only power-up state can leave.
       The interface asks the chip to hold ``scan_mode`` low through the
       power-up reset, and lists the case among the hazards.
     - document
   * - The open flag's edges are timed in no mode at 1.0 GHz: ``entry`` holds
       the flag at 0 and ``shift`` at 1. A session that ends at 1.0 GHz with
       ``scan_en`` high drops the shift enables and the count shift enable on
       untimed paths, so the exit count and the reset synchronizers can take a
       shifted value at the first exit edge.
     - moderate
     - The interface's exit asks for both clocks at the scan clock and
       ``scan_en`` low for three cycles of each before the resets and
       ``scan_mode`` fall, where ``shift`` times those paths.
     - document; ``shift`` timing in sign-off
   * - At 1.0 GHz and 200 MHz the core domain opens only after the ring's
       2,051 cycles (10.3 us), but the entry text read as 2,054 cycles of
       each clock, after which a tester could shift while the top's own
       chains are still closed.
     - moderate
     - The interface asks each clock to run until it has given 2,051 cycles
       and states that ``ring_clk`` sets the time at the functional rates.
     - document; the top bench's ``scan`` run checks that no guard opens
       early
   * - The new AND gate on the reorder data SRAM's write data sits on the
       top's tightest boundary path, which had about 22 ps in flat timing.
     - moderate
     - Repair of the ECO may size the new gates and their trees. The flat
       timing check times the ECO's layouts in ``func``, ``shift`` and
       ``entry``.
     - flat timing check with ``entry``
   * - The zero write protects the SRAMs only. A stuck-at-0 on the test
       enable of a round-key clock gate keeps that gate's 32 flops out of the
       flush with their key bits, and a capture after opening moves them on.
     - moderate
     - The interface states that the guarantee holds for a part whose
       shift-enable and test-enable network passes its structural test.
     - document
   * - The scrub enables come from flops, so if ``scan_mode`` falls at the
       edge where the scrub starts, the enable stays high for one cycle after
       the guard has closed. A cycle-by-cycle comparison of the drafted guard
       with 1.1's over 4.5 million random cycles found 1,728 differing cycles,
       184 of them with the SRAMs not blocked (``scan_mode`` falling while the
       chip's reset holds the exit count at 0), and the four-state lane run
       failed on the guard's assertion at the fourth edge after power-up.
     - moderate
     - Each enable is decided from what the next cycle's flush will be (the
       second synchronizer stage and the ready flag) and the count, so the
       SRAMs see 1.1's scrub controls in every cycle: 0 differing cycles over
       4.5 million cycles for each of four seeds, at the lane and the top.
       1.1's assertion of the closed outputs holds unchanged.
     - the guard's assertion in every bench run; four-state runs on RTL and
       netlists
   * - The plan said the open flag is held at four gates, but a lane's flag
       drives ten and the top core guard's eight, and the count of flops off
       the chains was still 30 where it is now 40.
     - minor
     - The entry constraints hold the flag at the gates of every chain by
       pattern. The plan gives the gates and 40 flops.
     - ``entry`` timing in sign-off; document
   * - The interface allowed ``scan_en`` high during entry, so a domain that
       opens with it high shifts at the clock it runs at, which is timed only
       at the scan clock. Nothing from before the session is left to shift.
     - minor
     - The interface asks for ``scan_en`` low until the clocks have been
       switched, and the hazards table gives the case.
     - document
   * - The gates' scrub inputs come only from the scrub enable flop, which is
       off the chains and 0 in shift and capture. A stuck-at fault on an AND
       gate's inverted-enable input, a NOR gate's enable input or a buffer of
       that tree lets some bits write live data during the scrub, and no
       scan pattern sees it. This holds for the top's gates too.
     - moderate
     - Open. The README lists the faults as not testable by scan; a
       production test that reads back every SRAM word as 0 after a session
       would cover them, and none is given yet.
     - not covered
   * - Tied write data pins are skipped for any tie cell or an undriven net,
       so a pin tied high or left floating would write 1 or X in the scrub.
       Every tied pin today is tied low.
     - minor
     - Closed in release 1.3, whose gates come from synthesis of the
       wrappers' RTL; the ECO script is gone.
     - ECO log (128 pins tied low); equivalence check against the patched RTL
   * - A driver is replaced on its cell name alone, with no check of its
       don't-touch or fixed status, net type or function.
     - minor
     - Closed in release 1.3, which has no ECO script. In 1.2 the reviewer
       found all 522 replaced cells plain buffers and inverters on signal
       nets.
     - equivalence check against the patched RTL
   * - The run record said that the 118 bits with a gate beside the pin all
       feed the key store's registers; one is a ctx0 bit driven by an OAI21,
       and the replaced buffers are mostly repair's, not hold buffers.
     - minor
     - The run record now says so.
     - document
   * - The ECO's final report and the views' SDC logs of ``entry`` label the
       mode ``shift`` and time only ``func`` and ``shift``.
     - minor
     - Closed in release 1.3: every layout stage times ``entry`` by name, and
       the views' constraints are written for it by name.
     - ``entry`` in sign-off and in ``check-views-timing``
   * - The lane meets its utilisation tolerance by 1.1 um2 of cells, and gates
       in the old buffers' places stand up to 83 um from their pins, so the
       scrub enable's tree spans the lane.
     - minor
     - Closed in release 1.3: the gates are synthesised with the wrappers and
       placed with the logic, and the lane stands at 55.6%.
     - the target check in ``make signoff``
   * - Repair may size the cells between a lane port and its first or last
       flop down to fractional drives, since the lane's own port budgets leave
       them hundreds of ps. The top sees those arcs through the lane's view,
       and a slower scan_out or rsp_ready arc takes flat setup below +20 ps.
     - high
     - The top's sign-off and the flat check judge the arcs. On the trial
       with downsizing the top's sign-off setup at SS read +30.5 ps, and the
       flat check now fails below +20 ps of setup and +5 ps of hold in each of
       ``func``, ``shift`` and ``entry``.
     - sign-off slack at the top; ``check-flat-timing``
   * - A spare flop on the free clock draws clock power in every cycle: about
       0.16 mW for the four lanes' and the top's spare flops, some 8% of the
       chip's idle power, against the release's 1% ceiling, and it lowers the
       gated share.
     - high
     - Each spare flop hangs on the gated clock of the nearest clock gate of
       the core clock, and counts as gated. The clock pin is the one spare
       input that is not tied, as the plan states. The flop loads 0 at the
       first edge its gate passes and in every flush. No run shows the spare
       flops' state after reset alone.
     - power reports and ``check-power``; gated share with and without the
       spare flops in ``check-targets``; ``check-spares`` (flop clocks)
   * - A fix that turns a spare flop into a register keeps SE and SI tied, so
       the flush never reaches it and it may hold key-derived state into
       capture.
     - moderate
     - The integration notes ask a fix that uses a spare flop to join it to a
       chain and the shift enable, and to run the flush check on the changed
       netlist.
     - ``check-scan-lane`` and ``check-scan-top`` on the changed netlist
   * - Keeping each leaf's flops together could break the stitch's rules:
       output flops at the head, no chain ending on a synchroniser's first
       stage, the flush length, spares off the chains.
     - moderate
     - The stitch by leaf runs the same stitch as placement, which keeps all
       four rules, and the plan states them.
     - ``check-scan-lane`` and ``check-scan-top`` (chain lengths, guard and
       spare flops off the chains); the flow stops on a longer chain
   * - A 40 um grid at the top leaves corners 28 um from a cluster, and the
       top's cells down the channels need more clusters than the 20 planned.
     - moderate
     - A 44 um grid over the spine and smaller clusters at the farthest cells
       until every cell is within 20 um at placement; straight-line distance
       is stated, and the report measures the final layout.
     - ``check-spares``
   * - HB4xp67 spends 2.75 ps of setup at SS for each ps of hold at FF, so a
       hold fix on an SRAM input with little setup slack can break setup.
     - moderate
     - Hold repair in this flow sizes rather than break setup, and sign-off
       and the flat check hold setup at +20 ps.
     - sign-off slack; ``check-flat-timing``
   * - The Clocking section said hold is repaired with 10 ps of margin where
       the flow uses 6 ps, and the flat check failed only below 0.
     - moderate
     - The plan gives the 6 ps and 1.2's figures, and the flat check holds
       +5 ps of hold and +20 ps of setup.
     - ``check-flat-timing``
   * - The utilisation base is not stated, and the class table did not sum to
       the total.
     - minor
     - The base is the rows' box less the SRAMs, 9,507.8 um2, as the target
       check has taken it since release 1.0; the table now sums to 5,562 um2.
     - ``check-targets``; document
   * - The trial that reached 53.9% (55.6% once its count was corrected) gave
       no timing, drop or power figures.
     - minor
     - The release's run record gives them for the release layouts.
     - runs/release_1_3.rst
   * - One tie cell drives every input of a cluster, and a fix must cut one
       pin off it; nothing checks that no spare input is left floating.
     - minor
     - The integration notes give the steps. The spare report fails on any
       spare input that is not on its cluster's tie.
     - ``check-spares`` on the changed layout
   * - A table write is checked against the ingress head only, so a header
       that ``s_axis`` took and that waits in the port register behind a full
       skid register is missed. Disabling its flow turns the record into an
       error beat.
     - serious
     - The busy check also reads the port register behind the skid register,
       and a table write is done only in a cycle with ``s_axis_tready`` low, so
       no beat is taken at the write's edge.
     - top bench ``tablehold``
   * - One odd-key register serves all eight slots of a lane, so two slots
       loaded in turn pair one slot's even keys with the other's odd keys.
     - serious
     - An odd key is parked in its slot's spare word (pass 7). An even key
       reads it back and then writes the pair, as two blocks.
     - lane bench ``keyslots``, top bench ``keyslots``
   * - A key write takes the lane bus ahead of the dispatch queue, so a re-key
       right after a record's last beat overtakes that record's last ops when
       they wait for a reorder entry or for the lane.
     - serious
     - The key write waits for every op of its lane and key slot that the
       queue held when it arrived.
     - top bench ``rekey``
   * - ``read_valid`` is set by every ``TABLE_READ`` answer, so the first of
       two reads in flight sets it while ``READ_DATA`` holds the older entry.
     - moderate
     - The node counts reads in flight, and only the answer to the newest
       sets ``read_valid`` and loads ``READ_DATA``.
     - top bench ``readpair``
   * - ``STATUS.pending`` falls one ``ring_clk`` edge before the result is
       applied, so the first word with ``pending`` low can lack ``flow_busy``
       or ``read_valid``.
     - serious
     - ``pending`` is also high while the result is on its way to ``STATUS``.
     - top bench ``pending``
   * - The lane's layout constraint on ``scan_out`` and its description
       disagree: an output delay of 330 ps bounds arrival to 640 ps after the
       clock edge, not 330 ps.
     - minor
     - The constraint stays, and the plan and the layout script state what it
       bounds and that 330 ps after the edge is missed.
     - Caraway-ICE plan, Release 1.3
   * - A key write first waited for every beat held in the ingress and the
       queue, on any lane. With the output stalled and the reorder buffer
       full, a ``KEY_COMMIT`` to an unused slot stayed pending for as long as
       the stall, the ring requests behind it were refused, and the top
       bench's ``ring`` and ``rekey`` runs failed.
     - serious
     - Only entries of the queue held at arrival count, and only while they
       are unclassified or of the key write's lane and key slot. Beats before
       the flow table cannot be of a slot being loaded, because the disable
       of each of its flows is refused while one waits there.
     - top bench ``ring``, ``rekey``
   * - The lane description still said an op leaves the queue as one block
       or two for a CCM data op.
     - minor
     - Even round keys other than key 0 are named there too.
     - Caraway-ICE lane, Pipeline
   * - An even key pairs with the odd key last committed to its slot, so
       committing one even key again without its odd key stores the wrong
       pair. Limits said only that a slot loaded in the wrong order encrypts
       with the keys as written.
     - minor
     - Limits states the pairing.
     - Caraway-ICE interface, Limits
   * - An odd key write fills the upper half of its slot's spare word with
       whatever the holding register last held, which may be another slot's
       key.
     - none
     - None needed: the loop never reads the spare word, round keys cannot be
       read back, and the scrub at test entry clears it.
     - reasoning only
