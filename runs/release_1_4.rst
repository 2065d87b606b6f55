Release 1.4
===========

Release 1.4 repairs five defects found at the ports of release 1.3 and lays
out both levels again. Outline, pins, floorplan, constraints and flow settings
are those of 1.3. The design review's last ten rows list the defects and the
review of the repair.

The defects and the repair
--------------------------

=====================================  ============================================  ==============================
defect                                 repair                                        test that fails on 1.3's RTL
=====================================  ============================================  ==============================
a table write is done while a header   the busy check reads the port register        top ``tablehold``
of its flow waits in the ingress port  behind the skid register, and a table write
register behind the skid register      is granted only in a cycle with
                                       ``s_axis_tready`` low
two slots of a lane loaded in turn     an odd key is parked in its slot's spare      lane ``keyslots``, top
share one odd-key register             word; an even key reads it and writes the     ``keyslots``
                                       pair as two blocks
a key write passes the last ops of a   the key write waits for queue entries held    top ``rekey``
record in the dispatch queue           at its arrival that are unclassified or of
                                       its lane and key slot
``read_valid`` set by an older         only the answer to the newest read in         top ``readpair``
``TABLE_READ``                         flight sets it and loads ``READ_DATA``
``STATUS.pending`` low an edge before  ``pending`` also high while the result is     top ``pending``
the result is applied                  on its way
=====================================  ============================================  ==============================

The benches with the new runs (e60e799) were run on 1.3's RTL (81d7297) and on
the repaired RTL. On 1.3's RTL every new run failed; the first line of each::

   tablehold  17 failure lines: table write of flow 5 changing the enable, output open one cycle
              in 15: the write was carried out although the header had been taken,
              STATUS.flow_busy 0 and TABLE_READ 00004024, the enabled entry is 00004025
   keyslots   11: output beat 1: tid 30 ... expected tid 30 ... (slot 0 of lane 2)
   rekey      26: flow 80 record 12 (XTS, before re-key 12, clk 1 ns, output stalled): beat 0 of 2
              is ... the keys in force when its last beat was taken give ...
   readpair   26: pair 0, second TABLE_READ 0 ring cycles after the first: READ_DATA 0001506d
              with read_valid set, flow 2's entry is 0000213b
   pending    26: pass 0, refused FLOW write: first STATUS word with pending low is 00000000,
              without flow_busy for the write to flow 9 in mid-record
   lane keyslots: AES-256 key slots 0, 5 in turn, lane idle between writes: 14 of 14 pairs
              split ... FAIL

On the repaired RTL every run of both benches passes, the new ones among them
(figures under Results).

The first repair of the key write order held a key write behind every beat
that the block held when it arrived, in the ingress and the dispatch queue, on
any lane. The review of the repair showed that with the output stalled and the
reorder buffer full a ``KEY_COMMIT`` to an unused slot then stayed pending for
as long as the stall, and the top's ``ring`` run failed ("traffic ended before
the key load"). The same version failed ``rekey``'s own reach check (0 of 100
stalled re-keys had round key 0 accepted before the last beat's reorder
entry), because each re-key waited for the stall and the reorder buffer never
refilled. The repair that stands flags only the queue entries held at arrival
and holds the key write while one of them is unclassified or of its lane and
key slot. Beats before the flow table need no flag, since every flow of the
slot is disabled first and that table write is refused while a beat of the
flow waits there. With it ``ring`` passes and ``rekey`` reached its case in
88 of 100 stalled re-keys and 50 of 50 on the slow clock.

The lane's first spare-word draft parked the odd key in the lower half of the
pass's own word. A lane reset that dropped the even key's second block then
left that word overwritten, and the lane bench's ``resets`` run failed 8
checks ("round key write met by a reset"). The spare word, pass 7, which the
loop never reads, keeps the word as it was.

Layouts
-------

The lane's RTL changed in the key store and the issue logic, and the top's in
the ingress, the flow table, the dispatcher and the ring node, so both levels
were synthesized and laid out again with 1.3's scripts and settings. The lane's
placed layout read 55.54% by the target check (5,281.0 um2 of cells, taps and
spares included, over 9,507.8 um2; 1.3: 55.62%). Its layout timing read +24.1
ps of setup and +11.3 ps of hold; the worst paths run from ``rsp_ready`` to
the response FIFO's count, through two HB1xp67 hold cells that hold repair put
there for the input's short hold path.

The first whole run, release_1_4a of 465cebf, gave SIGNOFF PASS at the lane
and failed the top's ``electrical`` check alone::

   FAIL  electrical   25 of 28 items passed, 538 s
           fail slew/func/SS: 5 pins over; worst hold7339/A 0.2931 ns (at most 0.25),
           hold10611/Y 0.2923 ns (at most 0.25)
   SIGNOFF FAIL caraway_ice (not signed off): 28 passed; failed: electrical

The top's ECO stage repaired slew after its first hold repair and then
repaired hold once more, which chained HB cells onto long nets again; the
layout's own final report listed the same five pins at up to 306 ps. The
stage now repairs slew after the second hold repair too (c86d89c). On a copy
of that run's build with the stage redone, the final report listed no
violation, and sign-off's ``electrical`` and ``slack`` passed (setup +68.5 ps,
hold +11.4 ps).

The same run's own checks failed ``check-scan-top`` on its expected count:
"67 spare flops of caraway_ice off the chains, 70 expected". The top's spare
clusters, one flop each, follow its placement, which moved with the new
dispatcher logic; the check now expects 67 (30ad65d). Every other own check of
that run passed, flat timing at +25.5 ps of setup and +11.3 ps of hold.


The run release_1_4
-------------------

``make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6`` ran from a clean
checkout of d49169d with an empty build folder (run release_1_4). It gave
SIGNOFF PASS at both levels::

   SIGNOFF PASS ice_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS caraway_ice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==============  ==============
figure                 ``ice_lane``    ``caraway_ice``
=====================  ==============  ==============
setup, func SS         +20.1 ps        +68.5 ps
hold, func FF          +11.3 ps        +11.4 ps
setup, shift SS        +6,656.1 ps     +5,850.7 ps
port skew, clock slew  20.7, 28.1 ps   15.4, 33.3 ps
static drop VDD, VSS   0.177, 0.177%   1.79, 1.65%
coverage, lines        100%            99.6%
coverage, branches     99.5%           99.1%
mutants                29/30, 17/20    28/30, 18/20
synthesized cells      26,620          12,479
cell area              5,232 um2       2,897 um2
sign-off power         20.8 mW         111.3 mW
=====================  ==============  ==============

The lane's worst setup path in sign-off is the one that the layout showed,
``rsp_ready`` to ``u_out.fifo_count[0]``, with its two hold cells. Flat timing
across both levels read +25.5 ps of setup and +11.3 ps of hold in ``func`` and
``entry``, above the release's +20 and +5 ps.

Own checks of that run, in the order they ran::

   SCAN PASS  scan_flush ice_lane 4 chains shifted PASS
   scan_flush caraway_ice broken: 67 spare flops of caraway_ice off the chains, 70 expected FAIL
   scan_keys ice_lane every record equal and known PASS
   scan_keys caraway_ice every record equal and known PASS
   xcheck lane_rtl, top_rtl, lane_netlist, top_netlist PASS
   flat_timing caraway_ice func_SS setup 25.5 ps >= 20 PASS
   flat_timing caraway_ice func_FF hold 11.3 ps >= 5 PASS
   check_targets lane_utilisation 55.54% (5281.0 um2 of cells, taps and spares included,
     over 9507.8 um2) <= 56% PASS
   check_targets every check PASS

The top's scan flush failed on the count that 1.3's layout set, since 30ad65d
came after the run had started. The power check was still building its
gate-level model of the top when these records were written, and the spare
report, the hand-off reports, the views' timing check and the worst-path page
come after it in the run. On the same build with 30ad65d's scripts::

   scan_flush caraway_ice 20 chains shifted PASS   (67 spare flops off the chains)
   spare_report ice_lane distance 19.10 um ... <= 25 um PASS; area_share 0.92% PASS
   spare_report caraway_ice distance 23.70 um ... <= 25 um PASS; area_share 2.69% PASS
   check_views_timing: 12 of 12 within 1 ps of sign-off (slacks in ps) PASS
   worst_paths caraway_ice: the session's worst setup 70.23 ps is not within 1 ps of
     sign-off's 68.5 ps FAIL

Sign-off's worst top path starts at ``u_lane1/rsp_valid``, an output of the
lane's timing view; in 1.3 the worst top path lay between the top's own
registers. The cause of the 1.7 ps between the page's session and sign-off
was not found, and the page was not rewritten.



Own checks mended after run release_1_4
---------------------------------------

- The top's scan trace expected 1.3's 70 spare flops; the new placement has
  67 (30ad65d).
- The power check's gate-level model of the top did not build in 50
  minutes: the simulator puts every waiting task into the bench's main
  block, which with 1.4's new runs was one 170 MB source file. The check now
  builds from a copy of the locked bench in its build folder whose test
  dispatch keeps only ``workload``, ``quarter`` and ``idle`` (d799007; an
  11 MB file, 16 minutes to build).
- The worst-path page's session read 70.23 ps at the top against sign-off's
  68.5 ps. The worst path passes a NAND gate whose other input case analysis
  holds constant (the guard's scrub enable in ``func``). The router's timer
  gives that net no slew, so the gate's output slew was 56.7 ps against
  sign-off's 63.3 ps. The sessions now run in OpenROAD, which read 68.46 ps
  on the same files (cd8030a; tools/README.rst).

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6`` ran from a clean
checkout of d799007 with an empty build folder (run release_1_4b; its
generated pages name it signoff-d799007 and reports-d799007). It took 119
minutes, and every step passed::

   SIGNOFF PASS ice_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS caraway_ice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan_flush ice_lane 4 chains shifted PASS
   scan_flush caraway_ice 20 chains shifted PASS
   scan_keys ice_lane every record equal and known PASS
   scan_keys caraway_ice every record equal and known PASS
   flat_timing caraway_ice every check PASS
   check_targets every check PASS
   power caraway_ice idle_cell_power 4.5% of full load (1.821 of 40.208 mW) <= 15% PASS
   power caraway_ice quarter_cell_power 32.8% of full load (13.181 of 40.208 mW) <= 40% PASS
   power idle sram_enables 0 cycles on 0 of 17 SRAMs == 0 PASS
   own-checks: 10 passed, 0 failed
   reports: 0 failed
   worst_paths caraway_ice func SS worst setup 68.46 ps
   check_views_timing: 12 of 12 within 1 ps of sign-off (slacks in ps) PASS
   signoff: 0 steps failed

Sign-off's figures equal those of run release_1_4 (the layouts are the same),
so ``runs/signoff.csv`` did not change. The hand-off reports give 61.33 mW at
full load, 18.48 mW at quarter load and 1.82 mW at idle for the whole chip,
and a combined static drop of 1.227% (VDD) and 1.155% (VSS) at 1.25 times
full load (estimates; runs/power_report.rst, runs/ir_report.rst).

In the same checkout, ``signoff run --release`` gave SIGNOFF PASS at
``ice_lane`` (29 checks) and ``caraway_ice`` (30 checks), with the same
mutant survivors as the whole run (lane 3, 91, 103, 106; top 9, 26, 99, 100).

Before and after
----------------

1.3's column is read from the table of run record Release 1.3 and from 1.3's
committed power and IR reports; 1.4's from run release_1_4b. Written by
``scripts/release_compare.py --before 1.3 - --before-table
runs/release_1_3.rst --before-reports DIR_1_3 --after 1.4 BUILD_1_4``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - ``ice_lane`` synthesized cells
     - 26,616
     - 26,620
   * - ``ice_lane`` registers
     - 7,523
     - 7,526
   * - ``ice_lane`` placed cells
     - 31,508
     - 31,367
   * - ``ice_lane`` cell area
     - 5,240 um2
     - 5,232 um2
   * - ``ice_lane`` func SS setup / hold slack
     - +44.3 / +31.7 ps
     - +20.1 / +35.5 ps
   * - ``ice_lane`` func TT setup / hold slack
     - +127.2 / +18.7 ps
     - +109.1 / +18.8 ps
   * - ``ice_lane`` func FF setup / hold slack
     - +167.3 / +9.9 ps
     - +155.4 / +11.3 ps
   * - ``ice_lane`` shift SS setup / hold slack
     - +6633.0 / +31.7 ps
     - +6656.1 / +35.5 ps
   * - ``ice_lane`` shift TT setup / hold slack
     - +6738.0 / +18.7 ps
     - +6756.1 / +18.8 ps
   * - ``ice_lane`` shift FF setup / hold slack
     - +6798.4 / +9.9 ps
     - +6805.4 / +11.3 ps
   * - ``ice_lane`` entry SS setup / hold slack
     - +44.3 / +31.7 ps
     - +20.1 / +35.5 ps
   * - ``ice_lane`` entry TT setup / hold slack
     - +127.2 / +18.7 ps
     - +109.1 / +18.8 ps
   * - ``ice_lane`` entry FF setup / hold slack
     - +167.3 / +9.9 ps
     - +155.4 / +11.3 ps
   * - ``ice_lane`` power, sign-off workload
     - 20.9 mW
     - 20.8 mW
   * - ``ice_lane`` static drop, worse rail
     - 0.178%
     - 0.177%
   * - ``caraway_ice`` synthesized cells
     - 12,429
     - 12,479
   * - ``caraway_ice`` registers
     - 3,659
     - 3,666
   * - ``caraway_ice`` placed cells
     - 20,411
     - 20,294
   * - ``caraway_ice`` cell area
     - 2,945 um2
     - 2,897 um2
   * - ``caraway_ice`` func SS setup / hold slack
     - +45.4 / +42.6 ps
     - +68.5 / +34.3 ps
   * - ``caraway_ice`` func TT setup / hold slack
     - +194.3 / +24.1 ps
     - +214.5 / +21.3 ps
   * - ``caraway_ice`` func FF setup / hold slack
     - +273.9 / +10.8 ps
     - +293.2 / +11.4 ps
   * - ``caraway_ice`` shift SS setup / hold slack
     - +5968.0 / +42.6 ps
     - +5850.7 / +34.3 ps
   * - ``caraway_ice`` shift TT setup / hold slack
     - +6259.3 / +24.1 ps
     - +6179.9 / +21.3 ps
   * - ``caraway_ice`` shift FF setup / hold slack
     - +6419.1 / +10.8 ps
     - +6364.0 / +11.4 ps
   * - ``caraway_ice`` entry SS setup / hold slack
     - +45.4 / +42.6 ps
     - +68.5 / +34.3 ps
   * - ``caraway_ice`` entry TT setup / hold slack
     - +194.3 / +24.1 ps
     - +214.5 / +21.3 ps
   * - ``caraway_ice`` entry FF setup / hold slack
     - +273.9 / +10.8 ps
     - +293.2 / +11.4 ps
   * - ``caraway_ice`` power, sign-off workload
     - 111.7 mW
     - 111.3 mW
   * - ``caraway_ice`` static drop, worse rail
     - 1.788%
     - 1.786%
   * - lane's own static drop at full load, VDD (hand-off report, estimate)
     - 0.188%
     - 0.173%
   * - lane's own static drop at full load, VSS (hand-off report, estimate)
     - 0.182%
     - 0.177%
   * - combined static drop at 1.25 times full load, VDD (hand-off report, estimate)
     - 1.243%
     - 1.227%
   * - combined static drop at 1.25 times full load, VSS (hand-off report, estimate)
     - 1.154%
     - 1.155%
   * - whole chip, full load (estimate)
     - 60.97 mW
     - 61.33 mW
   * - whole chip, quarter load (estimate)
     - 18.27 mW
     - 18.48 mW
   * - whole chip, idle (estimate)
     - 1.81 mW
     - 1.82 mW

The lane lost 24 ps of setup at SS to the hold cells on the ``rsp_ready``
paths, and the top gained 36 ps. Power rose 0.6% at full load and 1.1% at
quarter load against 1.3, with the new ingress and key-store logic, and stays
below 1.2's at all three workloads.

Not run or not checked
----------------------

- the event simulator on the new runs;
- the first re-keys of ``rekey`` start before the reorder buffer is full, so
  its stalled case is reached in 89 of 100 (at least 50 are asked).
