Scan guard checks
=================

Release 1.1 must let no key material out through scan (Caraway-ICE plan,
section Test access and key material). We checked the scan guard in three
ways. The benches of both levels run test sessions through the RTL, the scan
flush check shifts every chain of each routed netlist after the entry sequence,
and the new key check compares what two test sessions of each routed netlist
show after traffic with other keys and data. The netlists are the guard's final
layouts of both levels, and the release-1.0 netlists come from the clean build
of e85a696.

Netlist key check
-----------------

Each run loads keys, runs XTS and CCM traffic and enters test, with ``scan_en``
and ``scan_in`` at random until the guards open. It records every output port
and ``scan_out`` in every cycle from the rise of ``scan_mode``, through a
complete shift-out, a capture that reads the round-key SRAM, the same capture
with a short low pulse on ``scan_mode`` that the synchronizers miss, and a
shift-out after each. A second run does the same with other keys and data, and
the two records must be equal and known. At the top a second pair runs with
``ring_clk`` stopped for the first 2,554 cycles of entry and 500 more.

On release 1.0 the records differ from the first cycle, since its chains shift
with ``scan_en`` at once and its SRAMs are read in the captures. The check was
given release 1.0's final netlists in ``CHECK_LANE_NETLIST`` and
``CHECK_TOP_NETLIST``::

   scan_keys ice_lane keys1.txt: 3912 cycles with an unknown bit, first cycle 14: ...
   scan_keys ice_lane 2579 of 11478 cycles differ between the key sets, first cycle 0 in scan_out
   scan_keys ice_lane FAIL
   scan_keys caraway_ice 720 of 11481 cycles differ between the key sets, first cycle 0 in scan_out
   scan_keys caraway_ice 434 of 14035 cycles differ between the key sets, first cycle 0 in scan_out
   scan_keys caraway_ice FAIL

On the guard's netlists every record is equal and known::

   scan_keys ice_lane 11503 cycles of outputs and scan_out compared PASS
   scan_keys ice_lane every record equal and known PASS
   scan_keys caraway_ice 11506 cycles of outputs and scan_out compared PASS
   scan_keys caraway_ice 14060 cycles of outputs and scan_out compared PASS
   scan_keys caraway_ice every record equal and known PASS

A copy of the guard's lane netlist with the A input of its four ``scan_out``
gates tied high, so that ``scan_out`` follows the chain ends during the flush,
fails as it should (``754 of 11503 cycles differ ... first cycle 0 in
scan_out``). The lane's two runs take 14 s and the top's four about a minute.

The netlists' registers start at 0 in this check. From the four-state start the
top's netlist never left its unknown state after the reset, and the ring node
refused every ``KEY_COMMIT`` (see below).

Scan flush check
----------------

The check now holds ``scan_mode`` low for 8 cycles and high for 2,051 (lane) or
2,054 (top) before it shifts. It traces each chain through the guard's chain
input and ``scan_out`` gates and requires both, takes the ``noscan_*`` flops as
the only flops off the chains, and bounds each chain by the flush before the
scrub.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
   * - release 1.0, lane and top
     - ``chain 0: scan_in[0] reaches the first flop without a guard's chain input gate FAIL``
   * - guard, lane
     - 4 chains of 1,879 and 1,880 flops, 4 guard flops off the chains, no
       mismatch, PASS
   * - guard, top
     - 20 chains (lane chains of 1,879 and 1,880, the top's of 1,040, 1,041,
       1,041 and 515), 14 guard flops of the top off the chains, no mismatch,
       PASS
   * - guard lane, ``noscan_open`` renamed
     - ``1 flops or latches of ice_lane have no scan input, first u_guard.guard_open$_DFF_P_ FAIL``
   * - guard lane, one flop's ``SE`` tied low
     - ``chain 1: 1879 flops, inverted, 258 mismatches in 258 bits``, FAIL
   * - guard lane, 2,050 entry cycles
     - one bit or every bit of three chains lost, ``SCAN FAIL 3 chains``
   * - guard lane, bound of 1,800 and 5 guard flops given
     - ``chain 0 holds 1879 flops of ice_lane, more than the 1800 ...`` and
       ``4 flops of ice_lane match the guard pattern, 5 expected``, FAIL

RTL benches
-----------

Both benches have a new ``scan`` run (Caraway-ICE verification, sections Runs
of each bench), and their probe builds check the guards, the SRAM pins and the
macro models' arrays.

.. list-table::
   :header-rows: 1

   * - bench
     - result
   * - lane, sign-off's bench group (run ``guardtb-lane-bench2``)
     - 15 of 15 items, with 12 runs; ``scan`` 256 checks in 131 us
   * - lane, probe build, ``scan``
     - 6 failures, all of one kind: ctx0 and ctx1 word 24 kept through the
       scrub in three sessions (2 of 176 loaded words each)
   * - top, sign-off's bench group (run ``guardtb-top-bench3``)
     - 15 of 16 items; ``scan`` fails once (below) in 236 us, the other 11 runs
       pass, ``mixed`` now in 97 us
   * - top, probe build, ``scan``
     - the same failure, and 12 loaded words kept through the scrub (tag words
       11 and 23 of the reorder buffer, word 9 of lane 0's ctx0)

Both sign-off bench groups built the benches with the probes off, as sign-off
always does.

Gate-level runs and the power-up reset
--------------------------------------

Later runs on the guard's routed netlists found four more faults, all fixed at
commit 7c549ff and after. Runs ``s5-*`` are sign-off runs with their own
``--out``; the simulator runs are of the benches on both routed netlists.

.. list-table::
   :header-rows: 1

   * - found by
     - fault
     - fix
   * - four-state check on both netlists (20 ns of reset at power-up)
     - ``X at clk edge 4 ... X at clk edge 5`` (lane) and ``m_axis_tvalid``
       unknown from edge 31 until the time-out (top): the guards'
       synchronizers are unknown for three edges, the chains may shift, and
       the ring domain is reset only after the core's reset has ended
     - 40 ns of both resets at power-up with ``scan_mode`` low, outputs
       defined from the seventh edge (Caraway-ICE interface, Resets); both
       four-state runs pass on RTL and netlists
   * - sign-off's gate-level runs of the lane, ``scan`` (run ``s5-lane-bench``)
     - ``BENCH FAIL 1474.500 ns: unexpected response at 482`` from every start
       state: the bench judged ``rsp_valid`` during entry, which the flushed
       flops drive
     - the bench ignores outputs from the rise of ``scan_mode`` to the chip's
       reset in the session, and allows up to two cycles of ``req_ready`` low
       for the flush cycle of a pulse; run ``s5-lane-bench2``: gate-level
       runs 24 of 24
   * - top bench ``scan`` on the routed netlists in the simulator
     - ``s_axis_tready low for 4 cycles after a pulse across a clk edge, 33
       expected``: the one flush cycle loaded zeros into ``u_core_reset_sync``,
       whose false chip reset cleared the exit count after two cycles
     - the guards' reset synchronizers and ``lane_rst_n`` take the count shift
       enable (not flushed, still on the chains); the run gives 34 cycles, and
       the bench allows the flush cycle
   * - sign-off's gate-level runs of the top (run ``s5-top-gate``)
     - ``BENCH FAIL 3500 m_axis: valid high while the port is in reset`` from
       the random start of seed 3 in all 12 runs: the bench judged the ports
       from the fourth edge of the power-up reset
     - the bench judges them from the seventh edge at power-up, as the
       interface now gives; run ``s5-top-gate2``: gate-level runs 24 of 24

The top's ``scan`` run passes on RTL (run ``s5-top-bench``) and on both routed
netlists from zero and all-ones registers. The four-state, scan flush and
netlist key checks pass on the new netlists; sign-off's logic and timing groups
pass at the top (run ``s5-top-lt2``: +41.7 ps setup, +7.7 ps hold) and flat
timing passes.

Mutants
-------

Sign-off's lane draw with the ``scan`` run (run ``guardtb-lane-mutants2``)
caught 29 of 30 and 16 of 20, against bars of 26 and 14. Its survivors are in
Caraway-ICE verification, section Sign-off of the lane. Applied by hand to a
copy of the RTL, 91 (the guard never opens) and 106 (it keeps flushing once
open) fail the probe build's checks of the guard::

   BENCH FAIL 21879.500 ns: guard open 0 after entry edge 2051
   BENCH FAIL 21879.500 ns: shift enable 1 with scan_en 0 once open

The top's mutant group was not run. We applied the three mutants that the top
bench left alive at release 1.0 by hand to a copy of this release's RTL, in
``u_lane1`` alone as sign-off's draw had them, and ran the bench built with
its probes:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - result
   * - 29, ctx1 buffer match on entry ``i ^ 1``, every entry
     - ``mixed``
     - caught, first at output beat 275 (flow 135)
   * - 29, on entry 0 alone
     - ``mixed``
     - caught by the bursts, first at output beat 3,955 (flow 60)
   * - 29, on entry 1 alone
     - ``mixed``
     - caught, first at output beat 275
   * - 29, on entry 2 alone
     - ``mixed``
     - caught by the tweaks that meet data ops, first at output beat 4,083
       (flow 66)
   * - 29, on entry 3 alone
     - ``mixed``
     - survived
   * - 25, a lane's context ``pending`` inverted
     - ``idle``, probe build
     - caught: ``lane clock gates 0010 open in the idle window``
   * - 114, a lane's root gate enable held high
     - ``idle``, probe build
     - caught: ``lane clock gates 0010 open in the idle window``

Sign-off's draw of release 1.0 names the match of one entry without saying
which, so we applied it to each. On entry 3 it needs all four entries of the
ctx1 buffer valid and a second write of a slot held in entry 2 or 3 before
they drain, which the top's traffic did not reach; the lane bench's ``buffer``
run fills that buffer from the lane's ports. With every port of the top, 25
and 114 change only power, so the sign-off bench, which has no probes, still
leaves them alive.

All runs with the hand-applied mutants started from all-ones registers, as
sign-off's mutant runs do, and without a mutant every run passed but ``scan``,
whose failures are below.

RTL faults and open points
--------------------------

* Fixed: a pulse on ``scan_mode`` that only the ``clk`` domain's guards saw
  reset the core for 32 cycles without setting ``STATUS.reset_seen``. Each
  guard's exit reset is now taken into the other domain, and the ``scan`` run
  passes.
* In RTL nothing flushes the registers before the scrub, which writes whatever
  the write data registers hold, so the word last written through a context
  write buffer or into a reorder tag bank keeps its value. The netlist key check
  shows no such word leaving in the netlists, where the chains flush those
  registers first. The top's ``scan`` run starts each session after a
  ``TABLE_READ``, so that the flow table's held word is no entry.
* Fixed: the guard's netlists failed the four-state check at 20 ns of reset
  from power-up (table above).
* Fixed in the design review and the interface: the review's finding on pulses
  gave a full entry as the fix, while the RTL and the interface end the flush
  with the pulse.
* With the chip's resets asserted on exit, as the interface asks, the chip's
  reset holds the exit count at 0, so the guard's own 32-cycle reset does not
  run; the domain is in the chip's reset throughout.
* The entry count is cleared only while the synchronized ``scan_mode`` is low.
  A netlist that starts unknown with ``scan_mode`` already high never opens, and
  one that starts from random values may open after fewer or more cycles than
  2,051. Nothing has been loaded then; the interface asks the chip to hold
  ``scan_mode`` low through the power-up reset, and the flush check holds it
  low for 8 cycles first.

Not checked
-----------

* No sign-off mutant group at the top on the final benches until the whole
  runs of release 1.1.
* The netlist checks ran in zero-delay simulation only, and the key check from
  registers at 0.
* Lane mutants 3, 95 and 103 have no better test, and 91 and 106 are caught by
  the probe build alone, since in RTL the guard's open flag and shift enable
  show in no port.
