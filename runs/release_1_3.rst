Release 1.3
===========

Release 1.3 is a new implementation of release 1.2's function with spare
cells at both levels and the lane's cells back within 56% of its outline.
Function, benches, outline, pins and the top's floorplan are those of 1.2.
The plan's section Release 1.3 gives the design, and the design review's last
ten rows its review.

The fold
--------

The locked benches are 1.2's as they ran in its sign-off, and the ECO's RTL
patches are now the sources. A copy of f40e9ef's ``rtl/``, ``tb/``,
``tests/`` and ``eco/``, patched in name order as 1.2's ``make eco-src`` did
it, equals 4fc13ab's ``rtl/``, ``tb/`` and ``tests/``::

   git archive f40e9ef rtl tb tests eco | tar x
   for p in eco/*.patch; do patch -s -p1 < $p; done
   diff -r rtl head/rtl && diff -r tb head/tb && diff -r tests head/tests   # head/ from 4fc13ab
   EMPTY DIFF

Both level configurations time ``func``, ``shift`` and ``entry`` with 1.2's
entry constraints, and the lane's keeps the drop goal of 0.25%. Every layout
stage now times ``entry`` by name, so the ECO's logs that labelled it
``shift`` are gone with the ECO. The lane's edge straps are drawn by its grid
script after ``pdngen`` (5 straps, 447 rail stacks and 19 edge rail stubs,
as in 1.2). The ECO's patches, scripts, ``[frozen]`` tables and
configurations left the head.

The lane's area
---------------

``scripts/area_classes.py`` wrote 1.2's lane by class from its routed layout
(runs/area_1_2_lane.rst). By the plan's definition 1.2 stood at 58.5%, not
58.0%: the own target check had left the 48.6 um2 of taps out, and now counts
them. Two thirds of the 275 um2 of hold buffers sat on scan links between a
flop's QN and the next flop's SI, and synthesis maps only to whole drives.

Each change was judged on the lane at the clock stage and after routing
(utilisation by the plan's definition, spares included):

=============================================  ========  =========  ==========  =======
layout                                         hold um2  logic um2  repair um2  final
=============================================  ========  =========  ==========  =======
1.2 (ECO on 1.1)                               275       1,961      245         58.5%
1.3 trial: sources, spares, chains by leaf     135       2,034      222         57.4%
1.3 trial: and hold cells, fractional drives   79                               55.6%
1.3 release                                    77        1,841      289         55.6%
=============================================  ========  =========  ==========  =======

The release adds to the second trial the spare flops on gated clocks, the
``scan_out`` timing below, the heads' order and a slew repair after hold.
Its figures come from the area script (runs/area_1_3_lane.rst). The trials'
totals came from a quick count that took XOR2xp5 at a tenth of its area;
the second trial's count of that cell (1,353) was kept, and its total here is
corrected by it, but its logic and repair could not be split again. The
trials between it and the release were counted the same way and their
XOR2xp5 counts were not kept, so they are left out of the table.

* Chains by leaf: at the clock stage the hold buffers fell from 2,056
  (163 um2, 1.1's layout) to 997 (83 um2), and links into SI pins from 1,899
  of the routed 1.2 lane to 205.
* Hold cells and fractional drives: the first attempt at freeing the HB
  cells used a bracket pattern that the timer's ``set_dont_use`` does not
  read, so it freed every fractional drive. That run showed what repair does
  with them: the lane's cells fell by 172 um2 (5,459 to 5,287 um2) as cells
  off the late paths were sized down (XOR2xp5, XNOR2xp5, INVxp33), and hold
  repair took HB1xp67 to HB4xp67. Routing stayed clean and the flow's setup slack rose to +39.6 ps.
  The change was then written as what it is: only ``*x1p*`` stays barred.
* Spare flops on gated clocks: on the free clock the spare flops would draw
  about 0.16 mW at idle, some 8% of the chip's idle power (review). On the
  nearest gated clock the tree grew by 14 um2.
* ``scan_out`` in the layout: the top's trial layout then read -19.5 ps at
  its ``scan_out`` ports in the layout's own timing. The lane's guard holds
  ``scan_out`` at 0 in ``func``, so the lane's constraints leave the cone
  untimed, and repair had sized it down: on lane 0 the last flop's QN went
  through a repair inverter with nine loads (92 ps) and a downsized INVxp33
  (64 ps) before the scan_out gate. The lane's layout stages now give
  ``scan_out`` in ``func`` an output delay of 330 ps, which bounds its
  arrival to 640 ps after the clock edge at the lane's clock pin (this record
  first said "330 ps after the clock edge", which the constraint does not
  bound; see Caraway-ICE plan, Release 1.3), and the top's worst setup in the
  layout's timing went to +45.2 ps. Sign-off's constraints are unchanged.

Spare cells
-----------

The lane holds 21 clusters on its 27 um grid (48 um2, 42 flops), every cell
within 19.2 um of one. The top holds 70 clusters, 36 on its 44 um grid and 34
of the smaller mix at the farthest cells (81 um2, 70 flops), every cell
within 22.7 um of one. The top's share is 2.8% of its cell area, above the
1% aimed at, because its cells stand along the spine and down the channels
between the lanes; it is 0.3% of the chip's cell area. A first top trial
with the full mix at every added site took 62 clusters and 98.5 um2, and a
hold buffer added at routing stood 27.7 um from the nearest cluster; the
reach at placement is now 20 um at the top.

``make check-spares`` failed on 1.2's layouts, which have no spares (every
check FAIL, "no spare cells"), and on planted faults in a copy of 1.2's lane
DEF with added clusters: a connected output, an untied input, a spare not
FIXED, SE on a logic net, a tied clock, an input on another cluster's tie, a
cluster without a NOR2, and clusters too sparse.

The clean run
-------------

``make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6`` ran from a clean
checkout of 6a28b9c with an empty build folder (run release_1_3). Its layouts
equal those of the working build (the final DEFs' checksums agree).

::

   SIGNOFF PASS ice_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS caraway_ice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing caraway_ice func_SS setup 40.9 ps >= 20 PASS
   flat_timing caraway_ice func_FF hold 10.0 ps >= 5 PASS
   check_targets lane_utilisation 55.62% (5288.2 um2 of cells, taps and spares included, over 9507.8 um2) <= 56% PASS
   power caraway_ice idle_cell_power 4.5% of full load (1.813 of 39.853 mW) <= 15% PASS
   power caraway_ice quarter_cell_power 32.5% of full load (12.965 of 39.853 mW) <= 40% PASS
   spare_report caraway_ice distance 22.70 um from output4726 (BUFx2_ASAP7_75t_R) at (309.50, 155.66) um to cluster 25 at (308.64, 132.98) <= 25 um PASS

Two own checks failed in that run, on a fault of the project's script, not
of the design: the netlist key check called the scan trace's chain reader
without the spare-flop arguments that 1.3 had added, and stopped with a
TypeError at both levels. e739f4b mends the call; both checks were then run
again on the same build, from the checkout moved to e739f4b (no layout input
changed), and passed:

::

   scan_keys ice_lane 11523 cycles of outputs and scan_out compared PASS
   scan_keys ice_lane every record equal and known PASS
   scan_keys caraway_ice 11526 cycles of outputs and scan_out compared PASS
   scan_keys caraway_ice 14080 cycles of outputs and scan_out compared PASS
   scan_keys caraway_ice every record equal and known PASS

The other eight own checks passed in the run (scan flush at both levels,
four-state runs on RTL and netlists, flat timing, targets, power, spares), as
did the reports (power, IR, area), the worst-path page and the views' timing
check (12 of 12 within 1 ps of sign-off). The run took 114 minutes.

Before and after
----------------

Release 1.2's column is read from its clean run release_1_2b (its ECO
configurations' runs and its hand-off reports); 1.3's from release_1_3.
Written by ``scripts/release_compare.py --before 1.2 BUILD_1_2 --before-runs=-eco
--before-reports BUILD_1_2/eco/work/build/reports --after 1.3 BUILD_1_3 --area
AREA_1_2.json AREA_1_3.json``, where the area files are those that
``scripts/area_classes.py --json`` writes from each release's routed lane.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - ``ice_lane`` synthesized cells
     - 26,616
     - 26,616
   * - ``ice_lane`` registers
     - 7,523
     - 7,523
   * - ``ice_lane`` placed cells
     - 33,391
     - 31,508
   * - ``ice_lane`` cell area
     - 5,514 um2
     - 5,240 um2
   * - ``ice_lane`` func SS setup / hold slack
     - +37.8 / +31.5 ps
     - +44.3 / +31.7 ps
   * - ``ice_lane`` func TT setup / hold slack
     - +115.8 / +17.9 ps
     - +127.2 / +18.7 ps
   * - ``ice_lane`` func FF setup / hold slack
     - +158.1 / +9.9 ps
     - +167.3 / +9.9 ps
   * - ``ice_lane`` shift SS setup / hold slack
     - +6620.9 / +31.5 ps
     - +6633.0 / +31.7 ps
   * - ``ice_lane`` shift TT setup / hold slack
     - +6741.9 / +17.9 ps
     - +6738.0 / +18.7 ps
   * - ``ice_lane`` shift FF setup / hold slack
     - +6808.1 / +9.9 ps
     - +6798.4 / +9.9 ps
   * - ``ice_lane`` entry SS setup / hold slack
     - +37.8 / +31.5 ps
     - +44.3 / +31.7 ps
   * - ``ice_lane`` entry TT setup / hold slack
     - +115.8 / +17.9 ps
     - +127.2 / +18.7 ps
   * - ``ice_lane`` entry FF setup / hold slack
     - +158.1 / +9.9 ps
     - +167.3 / +9.9 ps
   * - ``ice_lane`` power, sign-off workload
     - 21.6 mW
     - 20.9 mW
   * - ``ice_lane`` static drop, worse rail
     - 0.177%
     - 0.178%
   * - ``caraway_ice`` synthesized cells
     - 12,429
     - 12,429
   * - ``caraway_ice`` registers
     - 3,659
     - 3,659
   * - ``caraway_ice`` placed cells
     - 22,141
     - 20,411
   * - ``caraway_ice`` cell area
     - 3,134 um2
     - 2,945 um2
   * - ``caraway_ice`` func SS setup / hold slack
     - +32.7 / +37.1 ps
     - +45.4 / +42.6 ps
   * - ``caraway_ice`` func TT setup / hold slack
     - +199.4 / +21.1 ps
     - +194.3 / +24.1 ps
   * - ``caraway_ice`` func FF setup / hold slack
     - +268.3 / +7.7 ps
     - +273.9 / +10.8 ps
   * - ``caraway_ice`` shift SS setup / hold slack
     - +5939.4 / +37.1 ps
     - +5968.0 / +42.6 ps
   * - ``caraway_ice`` shift TT setup / hold slack
     - +6236.2 / +21.1 ps
     - +6259.3 / +24.1 ps
   * - ``caraway_ice`` shift FF setup / hold slack
     - +6397.8 / +7.7 ps
     - +6419.1 / +10.8 ps
   * - ``caraway_ice`` entry SS setup / hold slack
     - +32.7 / +37.1 ps
     - +45.4 / +42.6 ps
   * - ``caraway_ice`` entry TT setup / hold slack
     - +199.4 / +21.1 ps
     - +194.3 / +24.1 ps
   * - ``caraway_ice`` entry FF setup / hold slack
     - +268.3 / +7.7 ps
     - +273.9 / +10.8 ps
   * - ``caraway_ice`` power, sign-off workload
     - 114.7 mW
     - 111.7 mW
   * - ``caraway_ice`` static drop, worse rail
     - 1.797%
     - 1.788%
   * - lane's own static drop at full load, VDD (hand-off report, estimate)
     - 0.202%
     - 0.188%
   * - lane's own static drop at full load, VSS (hand-off report, estimate)
     - 0.191%
     - 0.182%
   * - combined static drop at 1.25 times full load, VDD (hand-off report, estimate)
     - 1.319%
     - 1.243%
   * - combined static drop at 1.25 times full load, VSS (hand-off report, estimate)
     - 1.349%
     - 1.154%
   * - whole chip, full load (estimate)
     - 64.37 mW
     - 60.97 mW
   * - whole chip, quarter load (estimate)
     - 19.36 mW
     - 18.27 mW
   * - whole chip, idle (estimate)
     - 2.09 mW
     - 1.81 mW
   * - lane area, taps
     - 48.6 um2 (1,667)
     - 48.6 um2 (1,667)
   * - lane area, ties
     - 5.6 um2 (128)
     - 5.6 um2 (128)
   * - lane area, spare cells
     - 0.0 um2 (0)
     - 48.1 um2 (378)
   * - lane area, hold buffers
     - 274.5 um2 (3,387)
     - 77.2 um2 (1,150)
   * - lane area, repair buffers
     - 245.3 um2 (2,909)
     - 289.2 um2 (3,518)
   * - lane area, clock-tree buffers
     - 115.2 um2 (746)
     - 117.1 um2 (767)
   * - lane area, port buffers
     - 31.1 um2 (305)
     - 27.0 um2 (305)
   * - lane area, write-data gates
     - 58.8 um2 (640)
     - 22.1 um2 (259)
   * - lane area, ECO repair
     - 10.0 um2 (119)
     - 0.0 um2 (0)
   * - lane area, clock gates
     - 70.9 um2 (256)
     - 70.9 um2 (256)
   * - lane area, flops
     - 2,741.7 um2 (7,523)
     - 2,741.8 um2 (7,523)
   * - lane area, logic: u_loop
     - 1,102.8 um2 (8,921)
     - 982.3 um2 (8,515)
   * - lane area, logic: u_context
     - 307.8 um2 (2,724)
     - 332.2 um2 (3,071)
   * - lane area, logic: u_entry
     - 128.1 um2 (1,190)
     - 118.2 um2 (1,127)
   * - lane area, logic: u_out
     - 84.3 um2 (731)
     - 81.7 um2 (726)
   * - lane area, logic: u_queue
     - 50.7 um2 (598)
     - 49.6 um2 (613)
   * - lane area, logic: u_key_store
     - 48.0 um2 (672)
     - 48.3 um2 (676)
   * - lane area, logic: u_guard
     - 6.1 um2 (70)
     - 6.8 um2 (76)
   * - lane area, logic: u_clock_gate
     - 0.1 um2 (2)
     - 0.1 um2 (2)
   * - lane area, logic: top-level glue
     - 232.7 um2 (2,470)
     - 221.3 um2 (2,418)
   * - lane standard-cell area
     - 5,562.4 um2 (35,058)
     - 5,288.2 um2 (33,175)
   * - lane utilisation (taps and spares included)
     - 58.50%
     - 55.62%

The top's own cells fell from 3,134 to 2,945 um2 with its 81 um2 of spares
in them. Power is lower at all three workloads, since the lanes lost most of
their hold buffers and repair sized cells down: 60.97 against 64.37 mW at
full load, 18.27 against 19.36 at quarter load and 1.81 against 2.09 at
idle (estimates, SRAMs at their assumed figures).

Release runs
------------

``signoff run --release`` of d672b88 (e739f4b with the run's
``runs/signoff.csv``), each level in its own ``--out`` and side by side::

   SIGNOFF PASS ice_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS caraway_ice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Mutants 29 of 30 and 17 of 20 at the lane (survivors 3, 91, 103, 106) and 28
of 30 and 18 of 20 at the top (10, 26, 99, 100). Release 1.3 is still not
closed: no single clean run of the final commit has passed every own check,
since the key check's script was mended after the clean run.
