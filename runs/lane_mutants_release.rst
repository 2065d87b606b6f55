Lane mutants at a release
=========================

At a release, sign-off counts only the design's own bench for coverage and the
mutant draws, and an extra bench does not count. The lane's own bench was the
top bench, which reaches the lane as ``dut.u_lane0`` and caught 22 of 30 of the
lane's draw (bar 26) in run ``lane-mutants-top-bench``. The lane bench brought
the count to 29 of 30, but only as an extra bench.

We made the lane bench the lane's own bench and dropped the top bench from the
lane's configuration. Sign-off describes an extra bench as another bench of the
same top, and none of its keys names an instance. It did take the top bench as
an extra bench in a trial configuration outside the repository (run
``bench-lane-top-extra``, coverage alone), but there it counts for nothing at a
release, and it costs about ten minutes of build and four seconds a mutant run.
The lane is still tested in place by the top's sign-off, which runs the top
bench on all four lanes.

Workload run
------------

The lane's power settings take their activity from the run named
``test=workload``, and the top counts each lane copy with that run's power. The
top's workload gives each lane four XTS-AES-256 flows, with the data units of
all flows interleaved beat by beat, so the lane bench's new ``workload`` run
offers the same ops in every cycle: four slots, ten 512-byte units a slot, a
tweak under one key at the start of each unit and 32 data blocks under another.
Every response is checked against the reference package.

.. code-block:: text

   FIGURE window_start_ns 1345
   FIGURE window_end_ns 8275
   FIGURE xts_mbps 17713
   FIGURE cycles 9311
   RESULT XTS-AES-256 full load on four slots: 1280 blocks, 7.226 cycles a block in the window, 17713 Mb/s, pass

A tweak takes a loop turn like a block, so 33 ops carry 32 blocks and 7.226
cycles a block is 7.0 cycles an op. The top's ``workload`` run reached 70,796
Mb/s over four lanes, 17,699 Mb/s a lane. The run lasts 9.4 us, of which reset and
the key loads take under 0.2 us, and no power window is set, as at the top.

The run fails above 7.07 cycles an op. In a copy of the RTL whose loop takes a
new block only behind an empty first stage, it failed:

.. code-block:: text

   BENCH FAIL 13783.500 ns: workload at 10.635 cycles a block
   RESULT XTS-AES-256 full load on four slots: 1280 blocks, 10.635 cycles a block in the window, 12036 Mb/s, FAIL

Survivors
---------

Run ``bench-lane-mutants`` drew the earlier mutants again, except the two of
``rsp_tag``, which has been removed, and drew others in their place. With the
lane bench alone, one mutant survived in each draw before the last test was
added:

* Mutant 11 holds the round-key SRAM's chip enable high. In idle cycles this
  only reads, and no output uses the read. It shows at the ports in one case:
  a key write in the entry stage when reset takes effect. The lane clears that
  write, but the mutant's SRAM takes it.
* Mutant 90 inverts bit 1 of the loop position counter, which then counts 2,
  1, 0, 3. A block's position record is written at entry and read at exit a
  whole number of four-cycle turns later, at the same count, so no output
  changes. The proof did not finish within its time, and no test can reach it.

The ``resets`` run now writes round key 8, which completes the SRAM word of keys
7 and 8, and starts a reset at eight offsets after its take, so that the write
falls anywhere from the second cycle of the reset to six cycles before it. The
last cycle that holds a lone write is measured first, as the cycle before
``busy`` falls. A reset whose first cycle comes after it must keep the
word, and one that comes earlier must drop it. The data ops after each reset
show which key the slot holds. With the chip enable tied high in a copy of the
RTL, the run failed on two responses at the offset where the write and the
first reset cycle meet:

.. code-block:: text

   BENCH FAIL 985.500 ns: response 58: got 26d3dc821e6679bcb80811a7aaeca6bb, expected 94295abcbd313e799f5bb1b04d7b7bbc
   RESULT round key write met by a reset: held 4 cycles, 6 kept, 2 dropped, FAIL

In ``bench-lane-mutants`` sign-off's mutant 11 failed ``test=resets``. Mutant 110
(``valid_q[2]`` stuck at 1 as the enable of the loop's pass register) was set
aside by rule and redrawn as 111, which ``test=busy`` caught.

Counts
------

.. list-table::
   :header-rows: 1

   * - draw
     - top bench alone, ``lane-mutants-top-bench``
     - lane bench alone, ``bench-lane-mutants``
     - bar
   * - all modules
     - 22 of 30
     - 30 of 30 (one of 31 proved equivalent)
     - 26
   * - control logic
     - 16 of 20
     - 19 of 20 (two of 22 set aside)
     - 14

Coverage with the lane bench alone is 365 of 365 lines and 144 of 145 branches.
The branch left is the exit write that joins a word already waiting in a
context write buffer (``ice_context_bank.sv``, line 87), as before. The eleven
runs took 1.2 s of simulation together.

A second draw
-------------

Run ``bench-lane-mutants-seed2`` drew another 30 and 20 (``--seed 2``), with the
lane bench alone. It caught 27 of 30 (two proved equivalent, one set aside) and
19 of 20 (three set aside), so both bars hold there too. The survivors are open:

* 12 reads bit 1 of each ctx0 buffer address as 0 where an entry write (the
  counter of an A0) looks for its word, so the A0 of slot 40 can join a waiting
  MAC write of slot 42. The MAC write is lost only if that happens behind a
  read. In a cycle without a read the entry drains as it is overwritten, and
  nothing is lost. We tried an A0 of slot 40 sent at 144 offsets beside two MAC
  writes leaving the loop back to back, and the A0's write never met the
  waiting entry behind a read, so that sweep is not in the bench.
* 15 keeps the next tweak of an XTS data op from joining its waiting word in
  the ctx1 buffer, so the word gets a second entry. A stale value is read only
  if a newer entry lands below an older one, which needs three writes of one
  slot while the first still waits. Reads are at most four in 20 cycles, so we
  expect no input to reach it.
* 32 inverts one bit of the constant that clears a queue dependency when an
  entry is filled. It has not been analysed.
* 109 is the position counter again (bit 1 inverted at the adder's input).

Survivor 24 after the unit clock gates
--------------------------------------

The lane's whole sign-off run from a clean checkout, after the unit clock gates
were added, passed both bars with one survivor in the draw over all modules:

.. code-block:: text

   24 (all): rtl/ice_context_bank.sv:127: u_context.u_ctx0.entry_valid[2] stuck at 1 in 'entry_valid[i] <= 1'b0;', in the logic of u_context.u_ctx0.entry_valid

The stuck bit is the hold input of the multiplexer that clears entry 2 of the
ctx0 write buffer. Entry 2 therefore becomes valid again at every edge of the
bank clock that neither writes nor drains it, with the address and data it
took last. ``busy`` still falls, because the entry drains and the bank clock
then closes. The fault shows when the word of that slot is written again on a
drained buffer:

* the write finds entry 2 empty and takes entry 0, and the same edge brings
  entry 2 back with the old word,
* the buffer drains entry 0 and then entry 2, so the SRAM keeps the old word,
  and the lookup returns it as well, since the higher entry wins.

Before this change the bench filled entry 2 only in ``mixed`` and in the MAC
chain of ``buffer``, and in neither did the old word reach a response.

The ``buffer`` run now ends with the third entry filled on purpose. A B0 of slot
16 leaves the loop in the cycle in which the second of two A0 ops (slots 17
and 18) writes its counter, one cycle after the first. Slot 18's A0 takes entry
2, and once the lane has drained, slot 18's B0 runs alone and a final data op
reads its MAC back through the tag. The A0 ops are sent at 16 offsets, eight a
key size over two loop turns. The probe build counts the writes that reach the
third entry and fails if there are none. It saw four, at two offsets of each
key size. With the offsets moved eight cycles later in a copy of the bench, no
A0 reached the third entry and the probe build failed:

.. code-block:: text

   BENCH FAIL 24939.500 ns: no write reached the third entry of the ctx0 buffer
   RESULT B0 after a write in the third ctx0 buffer entry: 16 offsets, 0 writes in that entry, FAIL

In a copy of the RTL whose entry 2 of ctx0 is set wherever it would have held
its value, the new part of the run failed at every offset while the earlier
parts passed:

.. code-block:: text

   RESULT MAC chain with A0 ops of neighbouring slots: 112 offsets, pass
   BENCH FAIL 23049.500 ns: response 183: got bca98230c32f4233b58d1c3984fbb377, expected 68b3fee098c8ba407463277340208037

In run ``bench2-lane-mutants`` (design, bench, coverage and mutants) sign-off's
mutant 24 failed ``test=buffer`` with 18 errors on the tags, and its
``.cmd`` file repeated that:

.. code-block:: text

   RESULT B0 after a write in the third ctx0 buffer entry: 16 offsets, not probed, FAIL
   BENCH FAIL 18 errors

.. list-table::
   :header-rows: 1

   * - draw
     - whole run from a clean checkout
     - ``bench2-lane-mutants``
     - bar
   * - all modules
     - 29 of 30, survivor 24
     - 30 of 30 (one of 31 proved equivalent)
     - 26
   * - control logic
     - 20 of 20
     - 20 of 20 (one proved equivalent, one set aside)
     - 14

Mutants 13, 21 and 30 also fail ``test=buffer``, but in its earlier parts, so
they were caught before. No mutant of the control draw fails in ``buffer``, so
its count before the change is taken to be the same as after, and it was not
run again. Coverage is 375 of 375 lines and 154 of 156
branches. The branches left are the exit write that joins a waiting word in a
context write buffer, as before, and the ``else`` of the queue's matrix
update, an edge of the matrix clock with no request moving in. The eleven runs
took 1.6 s of simulation together, and ``buffer`` 0.19 s of it. The probe build (``tests/lane/run.sh``) passed all
eleven runs in one simulation, 212 us simulated in 2.7 s.

The top and the probe build
---------------------------

The top's configuration is unchanged. Run ``bench-top-bench`` (design, bench,
coverage and mutants) passed with its eleven runs, 890 of 894 lines, 401 of 405
branches, 28 of 30 mutants and 19 of 20 in control logic. The lane bench's
probe build (``tests/lane/run.sh``) passed all eleven runs in one simulation,
209 us simulated in 2.4 s. Each of the eleven also passed alone in the
four-state event simulator (``tools/simulate.sh``, seed 1).

Not run
-------

* Sign-off refuses ``--only`` with ``--release``, so these counts come from a
  run without it. With no extra bench listed, every count is the lane bench's
  own, which is what a release judges.
* The lane's ``power`` check needs the routed lane (``build/ice_lane/final.def``),
  which this build did not have, so no power figure comes from the new
  workload run yet.
