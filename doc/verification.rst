Caraway-ICE verification
========================

The top-level testbench drives Caraway-ICE through its ports alone and checks
every output beat against a reference model written from the interface
specification. It takes no parameter override, uses no DPI, writes no file and
reaches nothing inside the design, except in its probe build (section Probe
build of the top). Each run is chosen by one plusarg
(``+test=NAME``), and ``+period_ns`` sets the core clock. The lane has a testbench of its own, which
is also the lane's sign-off bench (section Lane testbench).

Bench
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/caraway_ice_tb.sv``
     - clocks, resets, stream source and sink, ring master, scoreboard and the
       runs
   * - ``tb/ice_ref_pkg.sv``
     - AES-128 and AES-256 with key expansion, the XTS tweak and its doubling,
       CCM formatting, and the record model that turns accepted input beats into
       expected output beats
   * - ``tb/ice_vector_pkg.sv``
     - published figures and the check of the model against them
   * - ``tb/ice_axis_checker.sv``
     - AXI4-Stream assertions at one stream port
   * - ``tb/run.sh``
     - builds and runs the bench in Verilator and in the event simulator

The core clock runs at ``+period_ns`` (1 ns by default). The ring clock runs at
5.003 ns with a first edge at 1.37 ns, so the two domains drift through every
phase and stay within 1% of their stated periods. Both resets are held for
20.3 ns at the start of every run, which is the minimum length, so a
gate-level run from a random state also shows that the minimum suffices.

Stimulus and checking
~~~~~~~~~~~~~~~~~~~~~

* Records are built per flow and released onto the input by round robin over a
  list of flows, by random choice among flows, or whole. A beat may carry idle
  cycles before it. Idle input cycles carry random data, id and last.
* The model takes every beat at the edge where it is accepted, so the order of
  the expected beats is the order of the input beats that produce them. Each
  output transfer is compared with the head of that queue (data, ``tid``,
  ``tlast`` and ``tuser``). An output with nothing expected is an error, and
  every phase of a run ends by waiting for the queue to empty and then for a
  quiet spell of 200 cycles.
* The model evaluates the keys and the flow table as they stand when a beat is
  accepted. Table writes are applied to the model once ``STATUS.pending`` reads
  low after their acceptance, and no header of that flow is sent meanwhile.
  Round keys are applied when their ``KEY_COMMIT`` is accepted, while every flow
  of the slot is disabled. A core reset sets round key 0 of every slot to zero
  in the model, because the specification lists it among the state that the
  core reset clears.
* The ring master sends a write to the node only after the previous one has
  come back accepted, and resends a refused one. Reads and filler packets for
  another node (node 2) may go out in between. Every returned packet is matched
  in order with the sent one: a packet for another node must come back
  unchanged, a read must come back with the accept bit, a write to ``KEY_DATA``
  or ``STATUS`` must be taken, and the latency through the node must not change.
* The output is either always ready, ready with a given probability in each
  cycle, or (in ``mixed``) also held low now and then for 200 to 1500 cycles,
  which fills the reorder buffer.
* Every run has a watchdog of 40 to 250 us of simulated time.

Resets
~~~~~~

We read the reset rule of the specification as follows for both domains. For
the core, the fourth ``clk`` edge after ``rst_n`` falls is the first at which
``s_axis_tready`` and ``m_axis_tvalid`` must be low, and they must stay low
through the fourth edge after it rises. A transfer seen in that window is an
error, and the model is flushed at its first edge. The ring uses the same window
on ``ring_clk`` for ``ring_out_valid``. Before the first window of a domain no
output of that domain is judged, because a gate-level run starts from a random
state. At power-up the window opens at the seventh edge of each clock instead,
since the scan guards' synchronizers take three edges to settle and the chains
may shift until then (Caraway-ICE interface, Resets); both resets are held for
40 ns then.

STATUS after a reset
~~~~~~~~~~~~~~~~~~~~

Every read of ``STATUS`` must have bits 31:6 clear. Every run starts by waiting
until the ring sees the core out of reset, and ``STATUS`` must then read exactly
0x21 (``lost`` and ``reset_seen``). The bench clears the sticky bits and reads
them back clear. The ``ring`` and ``resets`` runs compare the whole word after
every later reset:

.. list-table::
   :header-rows: 1

   * - after
     - ``STATUS``
     - bits set
   * - power-up
     - 0x21
     - ``lost``, ``reset_seen``
   * - a quiet core reset, in mid-traffic or 20 ns alone
     - 0x20
     - ``reset_seen``
   * - a ring reset, in mid-traffic or 20 ns alone
     - 0x21
     - ``lost``, ``reset_seen``
   * - both resets at 20 ns together
     - 0x21
     - ``lost``, ``reset_seen``
   * - a core reset during which ``FLOW``, ``TABLE_READ`` and ``KEY_COMMIT``
       writes were refused
     - 0x30
     - ``reset_seen``, ``read_valid``
   * - the 20 ns core reset before the round key 0 check
     - 0x30
     - ``reset_seen``, ``read_valid``
   * - a test session left with both resets asserted (``scan``)
     - 0x21
     - ``lost``, ``reset_seen``

A core reset leaves ``read_valid`` alone, so it still shows an earlier
``TABLE_READ`` in the last two rows. The refused writes were never accepted, so
``lost`` stays clear. The read after the ring reset in mid-traffic is queued
while the reset is held and goes out in the first cycle after it. While the core
is in reset, ``core_reset`` and ``reset_seen`` must both read 1, and each pass
of the reset sweep must leave ``reset_seen`` set. Configuration with no reset
must leave ``STATUS`` at 0x10.

The sticky bits are also cleared one at a time. After the quiet core reset in
mid-traffic, a write of 0 and a write of 1 to ``lost`` alone must both leave
0x20, and a write of 1 to ``reset_seen`` must leave 0. After the ring reset in
mid-traffic, a write of 1 to ``reset_seen`` alone must leave 0x01, and a write
of 1 to ``lost`` then 0. A ``flow_busy`` set by a table write in mid-record
must survive a write of 0 and clear with a write of 1.

After each reset the bench recovers as the interface prescribes for software,
by a full reload in order. It disables every enabled flow (a flow found in
mid-record is an error), then writes every round key that was committed to any
slot, each with its four ``KEY_DATA`` words followed by its ``KEY_COMMIT``, and
then writes every flow entry as it was last written. New records start only
after the reload. The load of round keys 1 to 10 alone at the end of ``resets`` checks
the key store and is not a recovery.

A ring node that does not set ``reset_seen`` on a core reset fails ``ring``
(``STATUS.reset_seen low during a core reset``) and ``resets`` (``STATUS
00000000 after a quiet core reset``). The top unit test (Caraway-ICE top level,
section Unit test) makes the same kind of checks: 0x21 after power-up and after
a ring reset, ``reset_seen`` during a core reset, 0x30 after it, and a reload of
every key slot and flow before its next record.

Port assertions
~~~~~~~~~~~~~~~

``ice_axis_checker`` is placed on both streams. Once reset has acted it checks
that valid and ready are known, that the payload is known while valid is high,
that valid stays high until ready, and that the payload does not change while
valid waits. In the reset window it checks that the design's side of the
handshake is low (``s_axis_tready`` and ``m_axis_tvalid``).

Reference model
---------------

The model is checked at the start of the ``vectors`` run before the design is
judged, so a wrong model cannot pass a wrong design. The XTS and CCM checks run
whole records through the same record model that the scoreboard uses.

.. list-table::
   :header-rows: 1

   * - figure
     - source
   * - round key 10 of the AES-128 example, round key 14 of the AES-256 example
     - FIPS 197, Appendix A.1 and A.3
   * - AES-128 and AES-256 ciphertext
     - FIPS 197, Appendix C.1 and C.3
   * - XTS-AES-128, 32-byte data units
     - IEEE Std 1619-2007, Annex B, vectors 1 and 2
   * - XTS-AES-256, 512-byte data unit
     - IEEE Std 1619-2007, Annex B, vector 10
   * - the first 24 bytes of CCM ciphertext
     - NIST SP 800-38C, Appendix C, example 3
   * - three CCM records with a 12-byte nonce and a 16-byte tag
     - computed with the CCM of the OpenSSL library

No published CCM example uses a 12-byte nonce with a 16-byte tag, so the tags
of example 3 cannot be reached. Its counter blocks do not depend on the tag
length, so its ciphertext can. CCM record A is example 3 with the payload padded
to 32 bytes, and records B and C cover AES-256, a record with no AAD and no
payload, and an AAD of 30 bytes.

Runs
----

The last column names the failing cases of the Caraway-ICE design review and the
sections of the Caraway-ICE interface that each run covers. Sign-off takes at
most twelve runs a level, so the runs added for release 1.4 are parts of
``keys`` and ``ring``, which run them after their own checks. Each part also
runs alone under its own name (``+test=rekey``).

.. list-table::
   :header-rows: 1
   :widths: 12 56 32

   * - run
     - what it checks
     - covers
   * - ``workload``
     - Sustained XTS-AES-256 over 16 flows, four a lane, interleaved beat by
       beat, with 512-byte data units and the output always ready. The payload
       rate is measured between the first and last eighth of the output beats
       and must reach 63,000 Mb/s. Its window gives the activity for power.
     - throughput goal, review (round key 0 read slot, records sent whole)
   * - ``quarter``
     - The same traffic with six idle cycles before each beat, a quarter of the
       full rate.
     - quarter-load power
   * - ``idle``
     - Keys and flows loaded, then 4,000 cycles with no traffic and no output,
       then one record on each lane. The probe build requires every lane's root
       clock gate closed from the 200th idle cycle on.
     - idle power, lane clock gate
   * - ``vectors``
     - The model against the published figures, then the design's output of the
       same records against the figures. FIPS 197 blocks pass through XTS with
       the plaintext masked by the model's first tweak, so that the design's
       ciphertext xor that tweak is the published ciphertext.
     - AES, XTS and CCM against their standards
   * - ``ccm``
     - AAD of 0, 14, 16 and 30 bytes with payloads of 0, 1 and 8 blocks at both
       key sizes. Error records with AAD lengths of 0xff00 and 0xffff, payload
       lengths that are not a multiple of 16, records that end before their
       last AAD beat, and headers alone. Payloads shorter and longer than the
       header states. An AAD length of 0xfeff (4,081 AAD beats) is accepted.
     - review (AAD alignment, long AAD lengths), specification (bad header,
       output, limits)
   * - ``mixed``
     - 400 random XTS and CCM records at both key sizes on 12 flows, randomly
       interleaved, with error records of every kind among them (disabled and
       never-written flows, bad AAD and payload lengths, short AAD, XTS header
       alone). The output is ready in 60% of cycles and stalls for up to 1,500
       cycles, which fills the reorder buffer. Then 640 short XTS and CCM
       records (one to three XTS blocks, or an AAD of up to 30 bytes and up to
       two CCM blocks) on eight slots of every lane, randomly interleaved, so
       that context words leaving the loop and those of entering blocks keep
       the words of several slots in a lane's context write buffers at once.
       Last, on every lane at both key sizes, two XTS flows and then two CCM
       flows on slots one address bit apart: once their headers are done their
       data beats go in alternately, at 0, 1 and 2 idle cycles apart, so that
       their ops enter an empty loop in consecutive cycles and the context
       writes of one flow wait in a write buffer beside those of the other.
       Then four XTS flows whose data beats follow their headers at once, so
       that the data ops enter as the tweaks leave. Last, two or four XTS
       tweaks leave the loop while data ops of two other flows, in
       mid-record, enter 8 to 40 cycles after the headers, so that the tweak
       writes wait in the ctx1 buffer behind the reads.
     - review (error records, context halves, AAD position, response
       buffer), context write buffer
   * - ``keys``
     - Four XTS flows with four key slots of one lane in the loop at once. A new
       slot and a reloaded slot are written under full traffic on the other
       slots, and then every slot is used. A key write arrives while a CCM
       record of its slot, whose flow was then disabled, is still in the lane.
       That record must finish with the old key, and its tag must leave after
       the commit was taken, or the case was not reached.
     - review (unit 1 key, key write pairing, key write behind queued ops)
   * - ``keys``, part ``keyslots``
     - Two key slots of one lane (0 and 5, then 3 and 6) loaded in turn, round
       key ``r`` of one slot and then of the other, each with its own key
       words, and then a CCM-AES-256 record on each slot. Every beat must match
       the model.
     - review (key pairs of slots loaded in turn), specification (loading keys)
   * - ``keys``, part ``rekey``
     - Flow 80 shares lane 2 with three busy XTS flows. Right after each of its
       records' last beat is taken, it is disabled (again while the write comes
       back with ``flow_busy``), slot 0 (and slot 1 for XTS) gets new round
       keys, and the flow is enabled again, alternating XTS and CCM. 100
       re-keys run with the output ready one cycle in 160 to 400 and the
       reorder buffer full, and 50 with the output always ready and ``clk`` at
       20 ns or 10 ns against the 5 ns ``ring_clk``. Every record must come out
       under the keys in force when its last beat was taken. Round key 0 must
       be accepted before the last beat's reorder entry (stalled) or before its
       last output beat (slow clock) in at least half the re-keys, or the case
       was not reached.
     - review (key write behind ops in the dispatch queue), specification
       (loading keys, requests that meet)
   * - ``ring``, part ``tablehold``
     - Flows 5 and 6 on lane 0. Flow 6 fills the reorder buffer with the output
       stopped, and the output then opens one cycle in 15 or 25 until flow 5's
       header is taken behind a beat of flow 6 and waits in the ingress. Flow
       5's entry is then written with its enable, lane, lane slot, keys or key
       size changed. The write must come back with ``flow_busy`` and leave the
       entry, and flow 5's record must come out under the old entry.
     - review (table write against a header in the ingress), specification
       (requests that meet, records)
   * - ``ring``
     - A 60-word AES-256 key load with filler packets between the writes, so
       that ``ring_in_valid`` is high in every cycle, while 16 flows run on all
       lanes. Each round key is committed to four slots in a row, which fills
       the FIFO, and at least one refusal must be seen and resent. Then table
       reads of written entries (a CCM entry reads its tweak key field as zero),
       a table write in mid-record (``flow_busy``, entry
       unchanged, write 1 to clear, rewrite taking effect on the next record),
       flow 9 configured while flow 5 is in mid-record and its header held back,
       and writes during a core reset with ``STATUS`` read during and after
       it. A full reload follows before flow 9 is used again.
     - review (ring writes lost, resend order, table write deadlock, ring reset
       that drops requests), specification (register ring, requests that meet)
   * - ``ring``, part ``readpair``
     - 320 pairs of ``TABLE_READ`` of flows 1 and 2, the second sent 0 to 10
       ring cycles after the first came back accepted, each followed by
       ``STATUS`` and ``READ_DATA`` read in turn. Whenever ``read_valid`` is set,
       ``READ_DATA`` must hold the second read's entry. Pairs 0 and 1 ring cycles
       apart must occur, or the case was not reached.
     - review (``read_valid`` from an earlier read), specification (``STATUS``)
   * - ``ring``, part ``pending``
     - Flow 9 held in mid-record. A refused ``FLOW`` write, a ``TABLE_READ`` and
       a ``KEY_COMMIT`` are each followed at once by 20 ``STATUS`` reads back to
       back, 24 times each at ring phases spread over the ``clk`` period. The
       first word with ``pending`` low must show ``flow_busy`` or ``read_valid``
       as the request's result, ``READ_DATA`` the entry, and ``pending`` must not
       rise again.
     - review (``pending`` before the result), specification (``STATUS``,
       integration notes' register ring)
   * - ``resets``
     - A core reset in mid-traffic with the next beat waiting, so that it is
       taken in the first cycle after the reset. A ring reset in mid-traffic
       with words sent during it and a read queued for the first cycle after
       it. Both resets at 20 ns alone and together. A core reset started in
       each nanosecond of a ring-to-core table write, in 48 passes. Then every
       key slot of lane 2 is loaded with a whole AES-128 key and used, and used
       again after a core reset and a load of round keys 1 to 10 alone. Round
       key 0 must then be zero in every slot, so a reset that leaves it set
       and a write of another round key that reaches it both show. Each reset
       is followed by the ``STATUS`` checks and a full reload.
     - review (lane reset, quiet core reset, repeated ``KEY_COMMIT``),
       specification (resets, register ring, loading keys)
   * - ``rates``
     - One XTS-AES-256, XTS-AES-128, CCM AES-256 and CCM AES-128 flow, each
       alone, and four XTS-AES-256 flows on one lane. The cycles per block over
       the steady part of each record must be within 1% of the specified 7, 5,
       32, 24 and 7.
     - review (round key 0 read slot, records sent whole), specification
       (rates)
   * - ``ratetable``
     - The rates of Caraway-ICE interface, section Rates: one XTS flow at both key
       sizes with 512-byte and 1,024-block records, four lanes of XTS-AES-256
       with one, three and eight flows a lane in turn and in a seeded random
       order, one CCM flow at both key sizes and four lanes of CCM-AES-256. The
       payload rate of each is taken between the first and last eighth of its
       payload beats, and each must stay within 3% of a floor set from its
       measurement. ``tb/run.sh`` runs it; sign-off's bench list leaves it out,
       because its length would be repeated on the netlists and for every
       mutant. Its rate check was seen to fail once, with a floor set 10% above
       the measured rate.
     - specification (rates)
   * - ``keysize``
     - A CCM AES-256 record followed at once, on the same flow and lane slot, by
       an AES-128 record and then an AES-256 record, and an XTS flow switched
       from AES-256 to AES-128 in the same way. Every tag and ciphertext is
       checked.
     - review (key size change on a lane slot)
   * - ``scan``
     - Test sessions on the 100 MHz scan clock, each followed by the same
       checks: ``STATUS`` 0x21, no flow entry as written, records with round
       key 0 alone loaded again whose data must not come out as with the old
       keys, then a full reload and records checked against the model. The
       sessions are an entry as the interface gives it, with ``scan_en`` and
       ``scan_in`` at random and ``scan_out`` 0 until the lanes open, a chip
       reset and a record in test; the exit reset alone, which must hold
       ``s_axis_tready`` low for 33 cycles (it rises on the edge after a core
       reset), then an entry after it and one while it runs; both resets during
       entry; ``ring_clk`` stopped for the first 2,551 cycles of entry; and a
       session left after 1,700 cycles, before the scrub starts, after which
       every flow entry and key must be as written. Last, a pulse on
       ``scan_mode`` between edges of both clocks must change nothing in
       traffic and set no sticky bit of ``STATUS``, and one across a ``clk``
       edge must hold
       ``s_axis_tready`` low for the 33 cycles of the exit reset (up to two
       more on the netlists, where the flush cycle shows as a forced zero) and
       set ``reset_seen``. Outputs are not judged from the rise of
       ``scan_mode`` to the end of the exit reset, since on the netlists the
       flushed flops drive them. Every session starts after a ``TABLE_READ``, because in
       RTL the scrub writes whatever the registers hold (only the netlist's
       chains flush them first), and the held request word is then no entry.
     - specification (test access and its hazards), review (scan guard)

The reset sweep classifies each pass by the entry read back and
``STATUS.lost``. A write that was dropped must set ``lost`` and leave the old
entry. A carried-out write may also set ``lost``, when its completion was still
crossing back as the reset came, and it must then have lost its enable to the
reset. A carried-out write whose enable survived was sent after the reset began
and carried out after it ended, and one whose enable was cleared was sent before
the reset began. At least one pass must lose the write, or the sweep missed the
transfer.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
   * - ``xts_mbps``
     - ``workload``
     - sustained XTS-AES-256 payload rate in Mb/s
   * - ``quarter_xts_mbps``
     - ``quarter``
     - payload rate of the quarter load in Mb/s
   * - ``window_start_ns``, ``window_end_ns``
     - ``workload``, ``quarter``, ``idle``
     - the steady window for power
   * - ``rate_xts256_flow_mbps`` and four more
     - ``rates``
     - measured rate of each single-flow case in Mb/s
   * - ``ring_refusals``
     - ``ring``
     - writes refused during the key load
   * - ``reset_sweep_carried``, ``reset_sweep_lost``,
       ``reset_sweep_carried_lost``, ``reset_sweep_refused``
     - ``resets``
     - outcome counts of the reset sweep

Running
-------

``tb/run.sh`` takes the simulator (``verilator``, ``event`` or ``both``) and
optionally a list of runs. It reads the RTL list from the design's
configuration, adds the SRAM and clock-gate models from ``sim/``, builds in
``build/tb`` with two threads, and prints one line a run with its verdict, wall
time and figures. The event simulator's command lies in ``tools/``.

.. code-block:: sh

   tb/run.sh verilator
   tb/run.sh event vectors ccm
   SEED=7 tb/run.sh both

A run passes when its last line, after the simulator's own report, is
``BENCH PASS``, with no ``BENCH FAIL`` and no failed assertion.

Results
-------

The Verilator column and the figures come from the bench check of sign-off run
``bench-top-bench``, but for ``mixed`` and ``scan``, which come from run
``guardtb-top-bench3`` on the RTL with the scan guard, and ``scan`` again from
run ``s5-top-bench`` after the fix. The rows of ``keys`` and ``ring`` come from
the bench check of the whole run release_1_4a (465cebf), and ``ratetable``
from a Verilator run of the bench on that RTL. The event simulator column was taken before
the ``STATUS`` checks and the full reloads were added.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - event simulator, earlier bench
     - simulated time
     - figures
   * - ``workload``
     - pass
     - pass
     - 18 us
     - ``xts_mbps`` 70,796
   * - ``quarter``
     - pass
     - pass
     - 23 us
     - ``quarter_xts_mbps`` 17,731
   * - ``idle``
     - pass
     - pass
     - 12 us
     -
   * - ``vectors``
     - pass
     - pass
     - 11 us
     -
   * - ``ccm``
     - pass
     - pass
     - 91 us
     -
   * - ``mixed``
     - pass
     - not rerun
     - 97 us
     - at most 522 output beats outstanding
   * - ``keys``
     - pass
     - pass, before the parts ``keyslots`` and ``rekey``
     - 791 us
     - ``rekey_records_checked`` 150, ``rekey_stalled_commits`` 89 of 100,
       ``rekey_open_commits`` 50 of 50, ``keyslots_commits_in_turn`` 60
   * - ``ring``
     - pass
     - pass, before the parts ``tablehold``, ``readpair`` and ``pending``
     - 381 us
     - ``ring_refusals`` 83, ``tablehold_reached`` 10 of 10,
       ``readpair_spacing0`` 40 and ``readpair_spacing1`` 40 of 320 pairs,
       ``pending_high_first`` 72 of 72
   * - ``resets``
     - pass
     - not rerun
     - 54 us
     - sweep: 24 carried, 20 lost, 4 carried and marked lost, none refused
       (18, 25 and 5 in the event simulator on the earlier bench, whose random
       traffic differs)
   * - ``rates``
     - pass
     - pass
     - 11 us
     - 7.04, 5.00, 30.0, 22.0 and 7.01 cycles a block
   * - ``ratetable``
     - pass
     - not run
     - 174 us
     - Gb/s: 16.19, 22.63, 18.21, 25.49 for one flow; 64.80, 70.01, 70.24 in
       turn and 58.34, 63.40 in random order for four lanes; 4.27, 5.82 and
       35.79 for CCM
   * - ``keysize``
     - pass
     - pass
     - 4 us
     -
   * - ``scan``
     - pass (after each exit reset was taken into the other clock domain; it
       failed before with ``STATUS 00000010 after a pulse across a clk edge,
       without reset_seen``)
     - not run on RTL; in the simulator on the routed netlists of both levels,
       from zero and all-ones registers, pass
     - 236 us
     -

The eleven runs before ``scan`` took about 5 s of Verilator run time together, and the
Verilator build takes several minutes. The ``ccm`` run is the longest, because
an AAD of 0xfeff bytes is 4,081 chained MAC blocks. The ``ring`` and ``resets``
runs grew from 17 and 31 us, mostly in the full reloads, which rewrite every key
slot and flow in use over the ring. Every run now checks ``STATUS`` after
power-up, so no run of the current bench has been repeated in the event
simulator. The ``mixed`` and ``resets`` runs had not been repeated there since
their last phases were added, even before.

Notes on the results
~~~~~~~~~~~~~~~~~~~~

* Under the master's rule the FIFO fills only with requests back to back. A key
  load with one table write and one table read between its round keys is
  drained as fast as it arrives, so the ``ring`` run commits each round key to
  four slots in a row.
* The single CCM flows run faster than specified (30 and 22 cycles a block
  against 32 and 24), which the checks allow.

Not covered
~~~~~~~~~~~

* A table write and a header of the same flow in one cycle cannot be aimed at
  from the ports, because the ring-to-core latency is not specified.
* The chains exist only in the netlists, so in RTL ``scan_out`` stays 0 and a
  session does not change the flops. The ``scan`` run judges the guards through
  the resets, the SRAM contents and the SRAM reads that they cause, and the
  probe build judges the guards' outputs. What a session lets out is judged on
  the netlists (section Test access in the netlists).
* The lane clock gate and the lane SRAM enables save power only, and no port of
  the top shows them. Through the top, a gate held open or an SRAM enabled
  while the lane is idle shows only in the power of the ``idle`` run and in the
  probe build. The lane
  testbench catches a lane that stays busy while idle, one that drops ``busy``
  with words still in a context write buffer, a buffer entry that comes back
  with its old word after the buffer has drained, and a round-key SRAM that is
  enabled while reset takes effect. Its probe build catches the gate and the
  SRAM enables in idle cycles (section Lane testbench).

Probe build of the top
~~~~~~~~~~~~~~~~~~~~~~

``PROBES=1 tb/run.sh`` builds the bench with ``TOP_PROBES`` defined, which adds
checks that reach inside the design. Sign-off builds the bench without them, so
these checks come from that build alone.

* ``idle``: every lane's root clock gate must be closed in the idle window. A
  lane whose gate stays open, or whose ``busy`` stays high while it is idle,
  changes only power.
* ``scan``, entry: no guard of the ``clk`` domain may be open before the
  2,051st edge, the four lanes' must be open after it and the top's not, and
  every guard, the ring guard too, must be open after 2,055 edges of both
  clocks, with the core's shift enable following ``scan_en``. With ``ring_clk`` stopped the lanes open and the core guard stays
  closed with its shift enable high, and both top guards open once
  ``ring_clk`` has run.
* ``scan``, SRAMs: while its guard blocks it, each of the 17 SRAM wrappers
  must read 0 and each macro's chip enable must be the scrub's. Every entry must
  write every word of every SRAM exactly once, and the first entry of a session
  must leave no word as it was before the session (the macro models' arrays).
  From release 1.2 every word of every SRAM must also read 0
  after each entry's scrub.
  The record in test must ask lane 0's round-key SRAM for data.
* ``scan``, exit: without the chip's resets the core's exit reset must be high
  from the third to the 34th edge after ``scan_mode`` falls, and the core must
  be in reset over those edges in any case.

Test access in the netlists
---------------------------

The chains exist only in the routed netlists, so two of our own sign-off checks
judge test access there, in the simulator with the kit's cell models. Each is
part of ``make own-checks``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - what it checks
   * - ``check-scan-lane``, ``check-scan-top``
     - Traces every chain from its ``scan_in`` port through the guard's chain
       input gate to its ``scan_out`` gate. The guards' flops (``noscan_*``)
       must be the only flops off the chains, 4 a lane and 14 in the top's own
       logic, and no chain may hold more of its level's flops than the flush
       covers before the scrub starts, 1,983 in a lane and 1,791 at the top.
       Then ``scan_mode`` is low for 8 cycles and high for the interface's
       entry, 2,051 cycles for the lane and 2,054 for the top with both clocks
       on the scan clock, and random bits shifted through every chain must come
       out after the chain's length, with its polarity.
   * - ``check-scan-keys-lane``, ``check-scan-keys-top``
     - Two runs of the netlist load other keys and data and run XTS and CCM
       traffic, whose last output words are the same in both. Then
       ``scan_mode`` rises on the scan clock, with ``scan_en`` and ``scan_in``
       from one fixed sequence until the guards open. Every output port and
       ``scan_out`` are recorded in every cycle from the rise of ``scan_mode``,
       through a complete shift-out of every chain and two captures, each set
       up by shifting in the flop states of the traffic cycle that first read
       the round-key SRAM (of lane 0 at the top) and followed by a complete
       shift-out. Both captures hold ``scan_en`` low for two edges, so that the
       first reads the SRAM and the second takes what was read. In the second,
       ``scan_mode`` is low for 2 ns across the first edge while the guards'
       first synchronizer stages are held high, as if they had missed it. At
       the top two more runs hold ``ring_clk`` low for the first 2,554 cycles
       of entry and 500 more. The two records of each pair must be equal bit
       for bit and hold no unknown bit. The registers start at 0, since the
       four-state start is the four-state check's concern.

Lane testbench
--------------

The lane testbench drives one lane (``ice_lane``) through its ports alone. It
sees ``busy`` and the timing of the context write buffers, neither of
which reaches the top's ports. The expected responses are computed
with the cipher, key schedule and tweak doubling of the reference package
(``tb/ice_ref_pkg.sv``), applied to the ops in request order. Each run is
chosen by ``+test=NAME``, and without it the twelve runs follow each other in
one simulation. ``+seed=N`` changes the random traffic and ``+period_ns`` the clock.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tests/lane/ice_lane_tb.sv``
     - request driver, response and ``busy`` monitor, model, probes and the
       runs
   * - ``tests/lane/run.sh``
     - builds the probe build in Verilator and runs it, passing its arguments
       to the simulation

Checks
~~~~~~

These apply in every run:

* Every response is compared with the model by reorder index and data. A response that nothing expects is an error.
* From the fourth cycle after reset, ``busy``, ``req_ready`` and ``rsp_valid``
  must be known. While reset is held, ``req_ready`` and ``rsp_valid`` must be
  low.
* ``busy`` must be high in every cycle after one in which the lane took a
  request or still owed a response. Because it is registered, a request taken
  at an edge must set it at once.
* Every phase ends by draining the lane. Every request must be taken, every
  expected response must come and ``busy`` must fall within 4,000 cycles
  (20,000 in ``mixed``).

The lane interface does not say when ``busy`` must fall after the last piece of
work. The bench therefore checks only that it is high while the lane holds work
and low when the lane is idle after a drain.

Runs
~~~~

Slot 0 holds the AES-128 key and slot 1 the AES-256 key of FIPS 197,
Appendix C. The other key slots hold random keys, AES-256 in even slots and
AES-128 in odd ones.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - run
     - what it checks
   * - ``workload``
     - The lane's share of the top's ``workload`` run. Four XTS-AES-256 slots
       each get ten 512-byte data units, interleaved op by op and offered in
       every cycle. Each unit is a tweak under key slot 4 and 32 data blocks
       under key slot 2. The rate over the window between the first and last
       eighth of the responses must reach one op (tweak or block) every 7
       cycles, within 1%. The run gives the lane's activity for power.
   * - ``fips``
     - The model against FIPS 197, Appendix C.1 and C.3, then the same blocks
       through the lane as the counter block of a CCM data op, with A0 set to
       the plaintext less one.
   * - ``keys``
     - XTS blocks of four key slots in the loop at once, then a key slot
       reloaded with a key of the other size under XTS traffic on other slots.
       Then, as part ``keyslots``, two idle slots (0 and 5) and three (1, 6 and
       3) loaded in turn, round key by round key, once with the lane drained
       between writes and once back to back, at both key sizes, after which
       XTS and CCM ops on every slot must match the model. The run fails when
       another slot's write does not come between each odd key and its even
       key, or when back-to-back writes are not taken while the lane holds
       the one before; that check was seen to fail once with every write
       drained first.
   * - ``rates``
     - 400 XTS data blocks a case, with the steady rate taken over the last 352
       (a whole number of loop turns). XTS-AES-256 on four flows and on one
       flow must reach one block every 7 cycles, XTS-AES-128 on one flow every
       5, and XTS-AES-256 on four flows every 7 with ``rsp_ready`` low one
       cycle in 50.
   * - ``ccm``
     - A CCM chain at each key size (one AAD and 24 payload blocks at AES-256,
       two and 12 at AES-128). Then CCM and XTS records of both key sizes back
       to back on one slot.
   * - ``stall``
     - ``rsp_ready`` low for 600 cycles with 48 responses due. None may be
       taken during the stall and all 48 must come after it.
   * - ``mixed``
     - 200 random XTS and CCM records on six slots, interleaved op by op as the
       dispatcher may send them, with ``rsp_ready`` low in about a third of the
       cycles.
   * - ``buffer``
     - Two XTS tweaks leave the loop back to back while XTS data ops of two
       other slots enter, so four tweak writes wait in the ctx1 buffer behind
       the reads. Two CCM tag ops then read ctx1 around the drains. The data
       ops are offset over a loop turn, 48 offsets in all over both key sizes.
       Then a MAC chain with the A0 writes of the two neighbouring slots placed
       at 112 offsets (64 at AES-256, 48 at AES-128) over two chain steps.
       Last, a B0 leaves the loop in the cycle in which the second of two A0
       ops of other slots writes its counter, one cycle after the first, so
       that A0 takes the third entry of the ctx0 buffer (16 offsets over two
       loop turns, both key sizes). That slot's B0 then runs alone on a
       drained buffer, and the tag of a final data op shows that the SRAM
       kept the B0's MAC.
   * - ``collide``
     - 840 pairs of records (XTS and XTS, CCM and CCM, CCM and XTS) on one slot
       or on two slots one address bit apart, for each of the six bits, at both
       key sizes. Their requests alternate with one of 20 gaps between 0 and
       31 idle cycles. Each gap sets the writes of one record at another
       distance from the reads of the other, on ctx0 and ctx1, through the
       buffer and the exit forwarding. The longest gaps reach from the reads of
       an op to the exit writes of the op before.
   * - ``busy``
     - The response latency of a lone XTS data op at each key size. Then lone
       ops without a response (XTS tweak, CCM A0, B0 and AAD, and a tweak of a
       slot two apart) on an idle lane. Such an op's exit write lands in its
       buffer in the cycle in which a response would appear, and ``busy`` must
       stay high until one cycle after that. Last, a response held by
       ``rsp_ready`` low for 120 cycles must keep ``busy`` high, and the lane
       must drain within 40 cycles of its release.
   * - ``resets``
     - Contexts of an XTS and a CCM slot written, the lane idle for 20 cycles,
       then a reset. Round key 0 is reloaded and data ops must find the
       contexts kept. A reset in traffic with ``clk_en`` low and a request
       offered in the first cycle after it. Then 20 idle cycles with ``busy``
       low and a request. Last, round key 8 of a slot, which completes the SRAM
       word of keys 7 and 8, met by a reset at eight offsets after its take,
       so that its write falls from the second cycle of the reset to six cycles
       before it. The last cycle that holds a lone key write is measured as the
       cycle before ``busy`` falls. A reset that takes effect after that cycle
       must keep the word, and one that takes effect in it or earlier must drop
       it (Lane microarchitecture, section Clock gate and reset). Data ops
       after each reset show which keys the slot holds.
   * - ``scan``
     - Test sessions on the 100 MHz scan clock, with ``scan_en`` and
       ``scan_in`` at random and ``scan_out`` 0 until the guard opens, and a
       chip reset in each session, which takes the lane from its flushed state
       to a defined one. In the first, after every context word has been
       written, a key load and XTS data ops run in test: their responses must
       come out as from round key 0 alone with every SRAM word and the tweak
       read as 0. After it, data ops with round key 0 alone loaded again, and
       then data and tag ops on contexts written before the session, must not
       give the responses of the old words. The others are the exit reset
       alone, which must hold ``req_ready`` low for its 32 cycles, then an
       entry after it and one while it runs, a chip reset during entry, and a
       session left after 1,900 cycles, before the scrub starts, after which
       every key must be as loaded. Last, at 1 ns, a pulse on ``scan_mode`` between two edges must change
       nothing in traffic, and one across an edge must hold ``req_ready`` low
       for the 32 cycles of the exit reset, or up to two more on the
       netlist, where the flush cycle shows as a forced zero. Responses are
       not judged from the rise of ``scan_mode`` to the chip's reset in the
       session, since on the netlist the flushed flops drive them.

Probe build
~~~~~~~~~~~

``tests/lane/run.sh`` builds the bench with ``LANE_PROBES`` defined, which adds
checks that reach inside the lane. They exist in that RTL build only. The probe
build also fails:

* the lane clock gate closed while ``busy`` is high, or open in the idle cycles
  of ``resets``,
* the chip enable of any of the three lane SRAMs high in a cycle in which
  ``busy`` is low, outside the scrub,
* in ``scan``: the guard open before the 2,051st edge after ``scan_mode``
  rises or closed after it, its shift enable low or a chain input high in the
  flush or not following ``scan_en`` once open, the SRAMs not blocked from the
  third edge, an SRAM wrapper that reads
  data or a macro enabled outside the scrub while they are blocked, a word not
  written exactly once by an entry's scrub, a word left as it was before the
  session by its first entry, a read port that does not hold scrubbed word 0
  when the guard opens, no read asked of the blocked round-key SRAM by the ops
  in test, a synchronizer that takes a pulse between two edges, an exit reset
  that is not high from the third to the 34th edge after ``scan_mode`` falls
  (without the chip's reset) or after a pulse across an edge, and a lane out
  of reset over those edges.

From release 1.2 the probe build also fails a word of any of the
three SRAMs that does not read 0 after an entry's scrub. Its check of words
left as they were compares only words that held a value other than 0 before
the session, since a word that held 0 cannot show whether the zero scrub wrote
it, and it forgets at each scrub which words traffic had written.

It also reports the most key slots in the loop at once in ``keys``, the writes
that reach the third entry of the ctx0 buffer in the last part of ``buffer``
(at least one), and in ``ccm`` the longest spacing of MAC blocks of the chain
entering the lane, which must be at most 32 cycles at AES-256 and 24 at
AES-128. Sign-off builds the
bench without the probes, so these checks and figures come from
``tests/lane/run.sh`` alone. The results of both builds are listed in the lane
note (Lane microarchitecture, section Verification).

Sign-off
~~~~~~~~

The lane's sign-off takes this bench as the lane's own bench
(``designs/ice_lane.json``), with its twelve runs and ``workload`` first. The
lane's power settings take their activity from that run, and at the top each
lane copy counts with its power. The top-level testbench is not listed for the
lane. As an extra bench it would count for nothing at a release, the lane bench
meets both bars alone, and it would add about ten minutes of build and four
seconds a mutant run to the lane's checks. The lane is still tested in place by
the top's sign-off, which runs the top bench on all four lanes.

At a release only the design's own bench counts for coverage and the mutant
draws, so this bench must meet both bars alone. In run ``bench2-lane-mutants``,
on the RTL with the unit clock gates, it covered 375 of 375 lines and 154 of 156
branches. The branches that it does not reach are an exit write that joins a
word already waiting in a context write buffer, and an edge of the queue's
matrix clock with no request moving in. The eleven runs took 1.6 s of
simulation.

.. list-table::
   :header-rows: 1

   * - draw
     - counted
     - bar
     - caught by the lane bench
     - caught by the top bench alone, earlier draw
     - survivor
   * - all
     - 30 (one of 31 proved equivalent)
     - 26
     - 30
     - 22
     -
   * - control
     - 20 (one of 22 proved equivalent, one set aside by rule)
     - 14
     - 20
     - 16
     -

The top bench's counts come from run ``lane-mutants-top-bench``, whose draw
still held two mutants of ``rsp_tag``. The lane bench catches the mutants of the
context buffers' pending flags, which feed ``busy``, and of the buffer entries,
their lookup and their drain, which the top bench missed. Mutant 11 holds the
chip enable of the round-key SRAM high (``enable & ~scan_en`` stuck at 1). In
idle cycles that costs power alone, but it also lets a key write that is in the
entry stage when reset takes effect reach the SRAM. The last part of ``resets``
catches it.

Mutant 24 holds entry 2 of the ctx0 write buffer valid wherever it would keep
its value, so after a drain the entry comes back with its old word, which is
then written over a newer one. The last part of ``buffer`` fills that entry on
purpose and catches it. In the earlier draw of ``bench-lane-mutants``,
survivor 90 inverted bit 1 of the loop position counter, and changed no output.
That only renames the four position records. A block's record is written at
entry and read at exit a whole number of four-cycle turns later, at the same
counter value, so the block still reads its own record. Its proof did not
finish in time.

A second draw (run ``bench-lane-mutants-seed2``, ``--seed 2``) caught 27 of 30 and
19 of 20. Its survivors are listed in the run record Lane mutants at a release.

With the scan guard and the ``scan`` run, the draw of run
``guardtb-lane-mutants2`` caught 29 of 30 (one of 31 proved equivalent) and 16
of 20, against bars of 26 and 14. Mutant 8 starts the entry count at 1,024, so
the guard scrubs and opens about 1,024 cycles early, before the chains are
flushed. The session left before the scrub catches it, since that session
must keep every key. Its survivors are:

* 3, bit 1 of the ctx0 SRAM's address inverted outside the scrub, which moves
  every functional word alike;
* 91 and 106, a guard that never opens or that keeps flushing once open. In RTL
  they change only the shift enable and the chain ends, which the RTL does not
  use, and the probe build catches both;
* 95 and 103, the response buffer's clock enable and the ctx0 SRAM's enable
  held, which change only power.
