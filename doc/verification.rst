Caraway-ICE verification
========================

The top-level testbench drives Caraway-ICE through its ports alone and checks
every output beat against a reference model written from the interface
specification. It takes no parameter override, uses no DPI, writes no file and
reaches nothing inside the design. Each run is chosen by one plusarg
(``+test=NAME``), and ``+period_ns`` sets the core clock.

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
state.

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
sections of the Caraway-ICE interface that each run covers.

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
       then one record on each lane.
     - idle power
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
   * - ``ring``
     - A 60-word AES-256 key load with filler packets between the writes, so
       that ``ring_in_valid`` is high in every cycle, while 16 flows run on all
       lanes. Each round key is committed to four slots in a row, which fills
       the FIFO, and at least one refusal must be seen and resent. Then table
       reads of written entries (a CCM entry reads its tweak key field as zero),
       a table write in mid-record (``flow_busy``, entry
       unchanged, write 1 to clear, rewrite taking effect on the next record),
       flow 9 configured while flow 5 is in mid-record and its header held back,
       and writes during a core reset.
     - review (ring writes lost, resend order, table write deadlock),
       specification (register ring, requests that meet)
   * - ``resets``
     - A core reset in mid-traffic with the next beat waiting, so that it is
       taken in the first cycle after the reset. A ring reset in mid-traffic
       with words sent during it and a read queued for the first cycle after
       it. Both resets at 20 ns alone and together. A core reset started in
       each nanosecond of a ring-to-core table write, in 48 passes. Then every
       key slot of lane 2 is loaded with a whole AES-128 key and used, and used
       again after a core reset and a load of round keys 1 to 10 alone. Round
       key 0 must then be zero in every slot, so a reset that leaves it set
       and a write of another round key that reaches it both show.
     - review (lane reset), specification (resets, loading keys)
   * - ``rates``
     - One XTS-AES-256, XTS-AES-128, CCM AES-256 and CCM AES-128 flow, each
       alone, and four XTS-AES-256 flows on one lane. The cycles per block over
       the steady part of each record must be within 1% of the specified 7, 5,
       32, 24 and 7.
     - review (round key 0 read slot, records sent whole), specification
       (rates)
   * - ``keysize``
     - A CCM AES-256 record followed at once, on the same flow and lane slot, by
       an AES-128 record and then an AES-256 record, and an XTS flow switched
       from AES-256 to AES-128 in the same way. Every tag and ciphertext is
       checked.
     - review (key size change on a lane slot)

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

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - event simulator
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
     - 10 us
     -
   * - ``ccm``
     - pass
     - pass
     - 91 us
     -
   * - ``mixed``
     - pass
     - not rerun
     - 26 us
     - at most 522 output beats outstanding
   * - ``keys``
     - pass
     - pass
     - 20 us
     -
   * - ``ring``
     - pass
     - pass
     - 17 us
     - ``ring_refusals`` 66
   * - ``resets``
     - pass
     - not rerun
     - 31 us
     - sweep: 23 carried, 20 lost, 5 carried and marked lost (18, 25 and 5 in
       the event simulator, whose random traffic differs)
   * - ``rates``
     - pass
     - pass
     - 11 us
     - 7.04, 5.00, 30.0, 22.0 and 7.01 cycles a block
   * - ``keysize``
     - pass
     - pass
     - 4 us
     -

All eleven runs take about 5 s of Verilator run time together, and the Verilator
build takes several minutes. The ``ccm`` run is the longest, because an AAD of
0xfeff bytes is 4,081 chained MAC blocks. The ``mixed`` and ``resets`` runs have
not been repeated in the event simulator since their last phases were added.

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
* Scan is not exercised here. ``scan_en`` and ``scan_in`` are held low.
* The lane clock gate saves power only, and no port shows it. An enable held
  high keeps the lane clock running while it is idle, and a lane that reports
  itself busy while idle does the same. A lane that drops ``busy`` while its
  context write buffer still holds words stops its clock with the words
  buffered. Lookups read them from the buffer, and they drain when the lane
  wakes for its next op. A core reset drops them, but it also ends every
  record that could read them, and the next record of a slot writes its
  context anew at its header. Such faults show only in the power of the
  ``idle`` run.
