Caraway-ICE top level
=====================

The top level ``caraway_ice`` takes the write stream in, looks each beat up in the
flow table, sends lane requests over one shared bus, puts the lane results back in
input order and sends them out. A register ring node on ``ring_clk`` loads the flow
table and the round keys through a toggle handshake. The four lanes are instances of
``ice_lane`` and are described on their own. Ports, registers and outcomes seen from
outside are in the Caraway-ICE interface note, and this note gives the structure
behind them.

.. list-table:: Units, west to east
   :header-rows: 1

   * - unit
     - contents
     - flops
   * - ``ice_ingress``
     - port register and skid register of the input stream
     - 277
   * - ``ice_flow_table``
     - 256x32 table SRAM, enable and in-record flags, stages F and G, beat classification
     - 613
   * - ``ice_dispatch``
     - four-entry queue, ``ice_ccm_format``, request register, lane clock enables
     - 877
   * - ``ice_rob``
     - two banks of a 256x128 data SRAM and a 256x32 tag SRAM, done bits, two ``ice_rob_arbiter``
     - 588
   * - ``ice_egress``
     - output register and a three-entry buffer
     - 422
   * - ``ice_ring_node``
     - ring pass-through, ``KEY_DATA``, commit key, request FIFO, ``STATUS``, ``READ_DATA``
     - 442
   * - ``ice_cfg_cdc``
     - toggle handshake in both directions, core copy of the request and key
     - 229
   * - ``ice_cfg``
     - table requests and key writes on the core side
     - 1
   * - ``ice_scan_guard`` (two)
     - test access of each clock domain, ``u_core_guard`` on ``clk`` and ``u_ring_guard`` on ``ring_clk``
     - 25 each

Flop counts are from the first synthesis (see Size and timing). The egress buffer
has since grown to three entries, and the egress holds 563 flops in the final netlist.
The scan guards came with release 1.1.

Stream path
-----------

Bytes are reversed at the port register of the ingress and at the output register of
the egress, so that every block inside is in AES order. A beat takes the following
cycles when nothing stalls. Cycle 0 is the edge at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high.

.. list-table::
   :header-rows: 1

   * - edge
     - register written
     - work in the cycle before the edge
   * - 0
     - ingress port register
     - none (the port goes straight to the flop)
   * - 1
     - stage F, queue entry data
     - issue: flags read by ``s_axis_tid``, table SRAM read, beat data written to the queue
   * - 2
     - stage G
     - table word arrives, bypass, write-back decision
   * - 3
     - queue entry control
     - classification, CCM state write-back
   * - 4
     - request register
     - head of the queue formatted and chosen for the bus
   * - 5
     - lane input register
     - the lane takes the request with ``req_ready``

On the way out, a lane response taken at edge ``r`` writes the data SRAM and toggles
the done bit at that edge. The egress decides the read during the next cycle, reads
both SRAMs of the bank at ``r + 2`` and loads the output register at ``r + 3``, so
``m_axis_tvalid`` rises three edges after the response.

Every stage after the issue moves on each cycle. The issue is the only stall point of
the input path, and it holds a beat while the queue has four entries in use, while
stage G writes the table SRAM back, or while a configuration request owns the SRAM.
Four queue entries cover the three cycles from issue to the bus with a count that
does not see the pop of the same cycle, so an XTS stream issues a beat every cycle.

Ingress
~~~~~~~

``s_axis_tready`` is a flop. The port register loads a beat when the ready flop and
``s_axis_tvalid`` are both high, and a beat that the issue does not take moves into the
skid register.
Ready falls as the skid register fills and rises the cycle it empties. The head of the
ingress is the skid register when it is full and the port register otherwise, and the
port register behind a full skid register is the second beat. A waiting table write
holds ready low, so that no beat is taken at the edge at which the write is done.

Until after the RTL freeze the port register loaded in every cycle with ready high,
whatever ``s_axis_tvalid`` was, and so took the stream's idle data. The quarter-load
power record (Quarter-load power and the size of the clock gates) put that at about
0.2 mW at quarter load, so the load now waits for ``s_axis_tvalid``. The port valid
flop still follows ``s_axis_tvalid`` in every cycle with ready high.

Flow table
----------

The table SRAM is single port and holds one word for each flow.

.. list-table:: Table SRAM word
   :header-rows: 1

   * - bits
     - XTS flow
     - CCM flow
   * - 0
     - mode
     - mode
   * - 1
     - key size
     - key size
   * - 3:2
     - lane
     - lane
   * - 9:4
     - lane slot
     - lane slot
   * - 12:10
     - data key slot
     - data key slot
   * - 13
     - tweak key slot bit 0
     - first AAD beat next
   * - 14
     - tweak key slot bit 1
     - bad record
   * - 15
     - tweak key slot bit 2
     - unused
   * - 31:16
     - unused
     - AAD bytes left

The enable bit and the in-record bit of each flow are flops, cleared by the core
reset. They sit in groups of sixteen, each group behind an ``ice_clock_gate`` that
opens for the one beat or table write that touches it. The in-record bit of a flow is
written at issue with the inverse of ``s_axis_tlast``, so it tells whether the next
beat of the flow is a header. A beat that finds its flow disabled at the header and
every later beat of that record see enable low with in-record high, which can only be
an error record, because a table write is never done to a flow in mid-record.

Read-modify-write of the CCM state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CCM header and each CCM AAD beat that is not the record's last change the flow's
state, which is written back to the SRAM in stage G. The decision to write back is
made in stage F from the table word and registered, so the issue knows one cycle ahead
that the SRAM is taken and holds the ingress head for that cycle. A header costs one
such cycle, each AAD beat one, and payload beats none.

The beat issued in the cycle after a beat that writes back read the SRAM before the
write. When both are of one flow, stage F takes the word that stage G is writing
instead of the SRAM output. One bypass is enough, since the write-back cycle itself
issues nothing and every later beat reads the written word.

The state holds the AAD bytes left (``a`` after the header), a flag for the first AAD
beat and a flag for a bad header. The first AAD beat carries 14 AAD bytes and a later
one 16, so a beat is the last AAD beat when the bytes left are at most 14 or 16. On
that beat the formatter keeps the first ``left + 2`` or ``left`` bytes and clears the
rest.

Port order and table requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM goes to the write-back first, then to a configuration request, then to the
issue. A configuration request is done in the cycle it is granted and never waits for
a record. A table write is refused (the entry and enable stay, ``flow_busy`` is set)
when its flow is in mid-record, or has a beat in either ingress register, in stage F
or in stage G. A table write is granted only in a cycle with ``s_axis_tready`` low, and
asks the ingress for one a cycle ahead, so every beat taken before the write is in
one of those places when the check is made. A header taken in the cycle that a table
write arrives therefore uses the old entry, and the write counts as mid-record. A
``TABLE_READ`` returns the SRAM word a cycle later, with the enable flop beside it and
the tweak key field of a CCM flow cleared.

Classification
~~~~~~~~~~~~~~

Stage G turns each beat into one queue item.

.. list-table::
   :header-rows: 1

   * - beat
     - item
   * - any beat of a disabled flow
     - dropped, or an error entry on ``tlast``
   * - XTS header
     - ``OP_XTS_TWEAK`` with the tweak key, or an error entry on ``tlast``
   * - XTS payload
     - ``OP_XTS_DATA`` with the data key
   * - CCM header, bad or with ``a`` > 0 and ``tlast``
     - dropped, or an error entry on ``tlast``
   * - CCM header
     - ``OP_CCM_A0``, then ``OP_CCM_B0``, or ``OP_CCM_B0_FINAL`` on ``tlast``
   * - CCM beat of a bad record
     - dropped, or an error entry on ``tlast``
   * - CCM AAD beat
     - ``OP_CCM_AAD``, ``OP_CCM_AAD_FINAL`` if it is the last AAD beat and has ``tlast``, an error entry if only ``tlast``
   * - CCM payload beat
     - ``OP_CCM_DATA``, or ``OP_CCM_DATA_FINAL`` on ``tlast``

Dispatcher
----------

The dispatcher writes the beat data into a queue entry at issue and the item two
cycles later, in the same order. The head item goes to the request register, which
drives the 151-bit ``lane_req_t`` bus of all four lanes and one ``req_valid`` for the
item's lane. The register loads when it is empty or its request is taken in the same
cycle, so the bus carries one request a cycle. A CCM header leaves the head in two
steps, A0 first and B0 next.

``ice_ccm_format`` sits between the queue head and the request register. From a header
it builds A0 (flags ``0x02``, ``N``, count 0) or B0 (flags ``0x3a`` or ``0x7a``, ``N``,
``p`` in three bytes). On the first AAD beat it writes ``a`` into bytes 0 and 1, and
on the last AAD beat it clears the pad.

Reorder entries are allocated at the head in input order, one for each output beat:
one for ``OP_XTS_DATA``, ``OP_CCM_DATA``, ``OP_CCM_B0_FINAL`` and ``OP_CCM_AAD_FINAL``,
two (``rob`` and ``rob + 1``) for ``OP_CCM_DATA_FINAL``, and one for an error entry.
The head waits while the buffer lacks the entries or the tag write of a bank it needs
is still pending. The flow, ``tlast``, tag beat and error bits of each entry go to the
tag SRAM. An error entry needs no lane, and the reorder buffer completes it when its
tag word is written.

A key write from ``ice_cfg`` takes the bus ahead of the queue, as ``OP_KEY`` to the lane
named by ``KEY_COMMIT``, with the round key number in ``req_flow[3:0]``. It never passes an
op of its lane and key slot that the queue held when the key write arrived, since that
op may be the last of a record under the old key. The dispatcher flags the entries held
at arrival, from issue on, and the key write waits while a flagged entry is not yet
classified or uses its lane and key slot. It also never goes between the two ops of a
CCM header of its slot. Beats before the flow table need no flag, because every flow of
the slot must be disabled first and that table write is refused while a beat of the
flow waits there. Ops of other slots and later beats do not hold the key write.

Lane clock enables
~~~~~~~~~~~~~~~~~~

``clk_en`` of a lane is a flop. It is high while any of these holds in the cycle
before:

* the lane is in reset, or the core is;
* the lane reports ``busy``;
* stage G, a queue entry or the request register holds a request for the lane;
* a key write for the lane is waiting;
* a request went to the lane in either of the last two cycles.

An item is in stage G at least one cycle before it can reach the bus, and a key write
waits one cycle before it may take the bus, so ``clk_en`` always leads a request by a
cycle. The two cycles after a transfer cover a registered ``busy`` in the lane.

Reorder buffer
--------------

The 512 entries are split by the low index bit into an even and an odd bank. Each bank
has one 256x128 data SRAM and one 256x32 tag SRAM, both single port. The allocation
pointer and the read pointer have a tenth bit that counts passes. The done bit of an
entry toggles when the entry completes, so an entry is complete when its done bit
differs from the pass bit of the read pointer, and the egress never clears a bit. The
done bits sit in groups of sixteen behind clock gates, like the flow flags.

Lanes write through one round-robin arbiter in each bank, whose order starts after the
lane last granted. ``rsp_ready`` of a lane is the grant of the bank that its
``rsp_rob`` names. Allocation info waits in a one-entry buffer for each bank until the
bank's tag SRAM is free.

The egress reads entries in order, one a cycle, so each bank is read at most every
other cycle. At full load a bank then sees at most half a read and half a tag write a
cycle, and under half a lane write (four lanes at one block in seven cycles for
AES-256, one in five for AES-128, spread over two banks). A lane write or a tag write
that meets a read waits one cycle and then finds the bank free, because the next read
goes to the other bank.

Egress
------

The output register drives the port. It loads from the three-entry buffer, or straight
from the SRAM outputs when the buffer is empty, whenever it is empty or its beat is
taken. An error entry leaves with zero data. ``m_axis_tready`` is the one input that
reaches logic before a flop: it goes to the load enable of the output register and to
the buffer pop, which AXI4-Stream needs to move on at the edge of the transfer. Its
cone is a few gates deep against 600 ps of budget.

A read is issued when the head entry is complete and every beat that is held, arriving
or requested would still fit in the output register and the buffer if
``m_axis_tready`` stayed low from now on. The read decision therefore does not depend
on ``m_axis_tready``, which keeps the port out of the paths into the reorder SRAMs
and the bank arbiters. The third buffer entry covers the beat that this count does not
see leave, so with ``m_axis_tready`` high the egress still sends a beat every cycle.

Register ring node
------------------

The node is on ``ring_clk``. Every word leaves through the output register one cycle
after it arrives. A word is a command when the word before it was not, so a lone word
after a gap counts as a command. The accept bit and the read data are decided on the
incoming word before its first flop, because the pass-through has one cycle. The ring
budget of 2.0 ns at each side leaves 3 ns of the 5 ns cycle for that decode.

A write acts in the cycle after its data word, from the copy in the output register.
``KEY_DATA`` and ``STATUS`` writes act on the node's registers. ``FLOW``,
``TABLE_READ`` and ``KEY_COMMIT`` enter a four-entry FIFO. The node counts FIFO room
from the accepted command word on, so room is never promised twice. A ``KEY_COMMIT``
copies the four ``KEY_DATA`` words into the commit key register, which stays in use
until the core has taken the key, and a second ``KEY_COMMIT`` is refused until then.

Handshake
---------

``ice_cfg_cdc`` sends the FIFO head to the core with a request toggle and holds the
request in ring flops until the acknowledge toggle returns. The core sees the toggle
through an ``ice_sync``, copies the request into core flops in the same cycle and the
key one cycle later, and starts ``ice_cfg``. When ``ice_cfg`` is done, the core holds
the result (refused flag and read data) in flops and toggles the acknowledge, which the
ring side sees through an ``ice_sync`` before it copies the result. Every path of held
data starts at a flop that is stable while the other side reads it, and is bounded by
the 1.0 ns limit of the crossing.

``ice_cfg`` grants a table request through the flow-table port and a key write
through the bus. A table request is done one cycle after its grant, a key write when
the request register takes it.

The ring node applies a result to ``STATUS`` and ``READ_DATA`` one ``ring_clk`` edge
after the handshake clears, so ``STATUS.pending`` stays high in that cycle too. The
node counts the ``TABLE_READ`` requests taken and not yet answered. A new one clears
``read_valid``, and only the answer that brings the count to zero sets it and loads
``READ_DATA``, so an earlier read's answer that comes back after a later read was
taken is dropped.

Resets
------

``rst_n`` and ``ring_rst_n`` each pass an ``ice_sync`` on their own clock and become a
synchronous reset there. Each also passes an ``ice_sync`` on the other clock to clear
that side of the handshake. Every flop after the synchronizers has a synchronous reset
or none, so every flop can be a scan flop. The lanes get the core reset registered once
more.

Each scan guard's exit reset joins both resets of its own domain: ``u_core_guard``'s
the core reset and the core's view of the ring reset, ``u_ring_guard``'s the ring
reset and the ring's view of the core reset. The lanes' ``rst_n`` follows the core
reset, exit reset included, so that a lane is held in reset as long as the top is.
Each guard's exit count is cleared by its own domain's synchronizer output, never by
the exit reset.

A pulse on ``scan_mode`` may be seen by one guard alone. Each exit reset is therefore
also registered in its own domain (``core_exit_held``, ``ring_exit_held``) and taken
through an ``ice_sync`` into the other domain (``u_core_exit_ring_sync``,
``u_ring_exit_core_sync``), where it joins that domain's view of the reset. After a
core exit reset the ring node sets ``STATUS.reset_seen`` (and ``lost`` where a request
was in flight), and after a ring exit reset the core clears its half of the
handshake, as after ``rst_n`` or ``ring_rst_n`` alone.

The flops of ``u_core_reset_sync`` and ``u_ring_reset_sync``, which form the guards'
chip resets, and the lanes' reset register ``lane_rst_n`` take their guard's count
shift enable, as the guards' counts do. They stay on the chains and shift once the
guard is open, but the flush leaves them alone. Flushed by a pulse on ``scan_mode``
across one edge, they asserted a false chip reset for two cycles, which cleared the
exit count and cut the exit reset to 4 cycles in the routed netlist.

From power-up the guards' synchronizers take three edges of each clock to settle, and
until then the shift enables are unknown, so the reset synchronizers may shift too.
The interface therefore asks for at least 40 ns and eight cycles of the slower clock of
both resets at power-up.

.. list-table:: Core reset, counted in ``clk`` edges after ``rst_n`` changes
   :header-rows: 1

   * - edge
     - after ``rst_n`` falls
     - after ``rst_n`` rises
   * - 2
     - synchronizer output low
     - synchronizer output high
   * - 3
     - first reset edge of the top, ``s_axis_tready`` and ``m_axis_tvalid`` low, lane ``rst_n`` low
     - first normal edge of the top, lane ``rst_n`` high
   * - 4
     -
     - ``s_axis_tready`` high

The ring side sees the core reset within three ``ring_clk`` edges (15 ns). It then
drops the request in the handshake and empties the FIFO, setting ``lost`` if either
held an accepted request, and refuses writes. The core, in reset for at least the
20 ns of ``rst_n`` and two edges more, meanwhile sees the request toggle return to
zero. A request that the core finished within the few cycles before the reset, whose
answer had not yet crossed, is counted as lost too. Every core reset that the ring side
sees sets ``reset_seen``. A ring reset alone clears the ring side and sets ``lost`` and
``reset_seen``, since the FIFO it empties may have held accepted requests. The core side forces its acknowledge to
zero and ignores requests while it sees the ring reset, and a request it has started
is finished without an answer.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - decided in
   * - table write to a flow in mid-record or with a beat in flight
     - done at once without change, ``flow_busy`` set
     - ``ice_flow_table``, port grant
   * - table write and a header of the same flow in one cycle
     - the header keeps the old entry, the write counts as mid-record
     - ``ice_flow_table``, port grant with ``s_axis_tready`` held low
   * - CCM write-back, configuration request and issue on the table SRAM
     - write-back first, then configuration, then the issue waits a cycle
     - ``ice_flow_table``, port grant
   * - key write and a queue item for the bus in one cycle
     - the key write goes first, unless an op of its lane and key slot held when it arrived is still ahead of it
     - ``ice_dispatch``
   * - two lanes finishing into one reorder bank
     - round-robin from the lane after the last granted, each entry written once
     - ``ice_rob_arbiter``
   * - egress read and a lane write on one bank
     - the read goes first, the write waits a cycle
     - ``ice_rob``, arbiter enable
   * - egress read and a tag write on one bank
     - the read goes first, the tag write waits a cycle in its buffer
     - ``ice_rob``
   * - ring write while the FIFO is full or the core is in reset
     - passed on without the accept bit
     - ``ice_ring_node``
   * - ``KEY_COMMIT`` while the previous one has not reached the core
     - passed on without the accept bit
     - ``ice_ring_node``

Test and clock gating
---------------------

``scan_in[4n+c]`` and ``scan_out[4n+c]`` go to chain ``c`` of lane ``n``, and
``scan_mode`` and ``scan_en`` go to every lane, whose own scan guard gates them. The
top has a scan guard for each clock domain, which follows the sequence of
Caraway-ICE plan, Test access and key material:

.. list-table::
   :header-rows: 1

   * - guard
     - clock
     - chains
     - SRAMs it blocks and scrubs
   * - ``u_core_guard``
     - ``clk``
     - 16 to 18
     - flow table, both reorder data and both reorder tag SRAMs (256 words each)
   * - ``u_ring_guard``
     - ``ring_clk``
     - 19
     - none

Both guards count to 2,048, and the core guard scrubs in the last 257 cycles of
its count, so they finish together when both clocks run at one rate. Each then sets its flushed flag,
which the other guard takes through a two-flop synchronizer, and opens only once it
has seen the other's flag. In an RTL run with both clocks at 100 MHz the core
guard opened 2,053 or 2,054 ``clk`` cycles after ``scan_mode`` rose, against
2,051 for a lane alone (run record Scan guard).

The guards' outputs are as in a lane (Caraway-ICE lane, Test access). The shift
enable of each goes to the ``SE`` of every scan flop and the test enable of every
clock gate in its domain, the ``ice_clock_gate`` instances of the RTL and the gates
that synthesis infers alike. The core guard's SRAM controls go to the five SRAM
wrappers of the flow table and the reorder buffer. Each guard keeps seven plain
flops off the chains: three synchronizer stages, the open and flushed flags and the
two stages that synchronize the other guard's flushed flag. The chains of the top's
own flops are at most 1,791 flops long, the flush ahead of the scrub, and the flops
that drive ``s_axis_tready``, the output stream and the ring output stand at their
heads. No SRAM is enabled in a cycle without an access, apart from the scrub.

Size and timing
---------------

We synthesized the top at the slow corner with the lane as a black box and the SRAM
views last.

.. list-table::
   :header-rows: 1

   * - figure
     - lane as a bare black box
     - lane with an estimated timing view
   * - cells of the top
     - 11,686
     - 11,633
   * - flops
     - 3,458
     - 3,458
   * - flops behind a clock gate
     - 91.2%
     - 97.6%
   * - clock gates (64 in the RTL)
     - 210
     - 228
   * - clock of 1,000 ps by the estimate
     - met, 6 ps to spare
     - met, 3 ps to spare

The top's own cells come to about 11,700 against the 13,000 planned. With no timing for
the lane pins, synthesis takes lane outputs to arrive at 400 ps and leaves the enables
of the request register, the tag write buffers and the result copy as multiplexers
(206 flops). The estimated view gives lane outputs at 120 ps, and these enables then get
gates. The worst paths are the done-bit lookup of the egress into a clock gate enable
and the lane response into the done bits.

Unit test
---------

``tests/top/run.sh`` builds ``tests/top/ice_top_tb.sv`` with the lane in the simulator
and runs it from the project root. The lane is every source in ``rtl/`` that is not the
top's, unless ``LANE_FILES`` names other files, and ``SEED`` sets the random seed. The
testbench checks output beats against AES results that it computes itself, and against
these typed-in vectors:

* XTS-AES-128 from IEEE Std 1619-2007, Annex B, vector 1;
* XTS-AES-128 and XTS-AES-256 records and CCM records (AAD of 14, 16 and 20 bytes, no
  AAD, no payload) computed with an independent AES-CCM and AES-XTS implementation.

It covers:

* the release of each reset, with ``s_axis_tready`` rising four edges after ``rst_n``;
* an error record on an unwritten flow, and every other kind of error record;
* round-key loads, table writes and ``TABLE_READ`` over the ring;
* records interleaved beat by beat over four lanes, and tag-only records;
* heavy output back-pressure, with a check that a waiting output beat never changes;
* a table write to a flow in mid-record, refused, with the record finishing on the old
  entry and ``flow_busy`` cleared by a write of 1;
* about 3,000 interleaved beats of mixed XTS and CCM traffic on sixteen flows;
* ``STATUS`` reading 0x21 after power-up and 0 once cleared;
* a core reset in mid-traffic, with closed ports, refused ring writes, ``reset_seen``
  high during the reset, ``STATUS`` 0x30 after it, a beat in the first open cycle and
  a full reload of every key slot and flow;
* a ring reset alone, with the core state kept and ``STATUS`` 0x21 after it.

.. list-table:: Results with the lane of ``rtl/`` (seed 1)
   :header-rows: 1

   * - run
     - input beats
     - output beats
     - cycles
   * - mixed XTS and CCM, ``m_axis_tready`` high
     - 764
     - 583
     - 2,368
   * - mixed XTS and CCM, ``m_axis_tready`` high half the time
     - 828
     - 613
     - 2,342
   * - XTS, eight blocks a record, flows at random
     - 720
     - 640
     - 1,399
   * - XTS, eight blocks a record, lanes in turn
     - 720
     - 640
     - 1,443

Lanes 0 and 1 run AES-128 and lanes 2 and 3 AES-256 in these runs. In the last run the
request bus was idle with a head ready in 1 cycle of 1,443 and waited for a lane's
``req_ready`` in 627, so the lanes set the rate. The test also passed with a behavioural
lane model, not kept in the repository, that takes a request every cycle. There 720 XTS
beats took 762 cycles, so the top itself carries a beat a cycle.
