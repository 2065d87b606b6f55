Release 1.1
===========

Release 1.1 keeps key material and key-dependent state away from the scan
ports (Caraway-ICE plan, Test access and key material; Caraway-ICE interface,
Test access). Its RTL changes after the freeze all name the reason given in the
integration notes of release 1.0, section Scan: round key 0 of every key slot,
the ring node's ``KEY_DATA`` and commit key, and the core's copy of a key in
transit sat in scan flops, so that a shift read key material out.

* A scan guard in each clock domain (one in each lane, two in the top) and the
  new input ``scan_mode`` on both levels. When ``scan_mode`` rises the guard
  flushes every chain from inside for 2,048 cycles, scrubs its domain's SRAMs
  in the last cycles of the count, and only then lets ``scan_en``,
  ``scan_in`` and ``scan_out`` through. While ``scan_mode`` is high every SRAM
  is disabled and reads as 0; when it falls the guard resets its domain for 32
  cycles. At the top each guard opens only once the other has flushed, and
  each exit reset is taken into the other clock domain.
* Scan insertion keeps the guards' 30 synchronizer and flag flops off the
  chains, puts the output flops at the chain heads, bounds each chain by the
  flush before the scrub, and gives the guards' counts, the top's reset
  synchronizers of the guards' chip resets and the lanes' reset register a
  shift enable that stays low during the flush.
* The power-up reset is 40 ns with ``scan_mode`` low (Caraway-ICE interface,
  Resets), since the guards' synchronizers settle in the first three edges.

The findings that shaped it (the review before the RTL, the benches' test
sessions, the gate-level runs and the four-state runs) are in the design
review and in the run record Scan guard checks.

The run
-------

``make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6`` ran once from a clean
checkout of 1aac3e4 with an empty build folder (run release_1_1). Release 1.1
is commit 32a4605, which adds only the ``runs/signoff.csv`` that this run
wrote. In the same checkout, with that file, ``signoff run --release`` ran at
each level in its own ``--out`` (runs release-ice_lane and
release-caraway_ice).

* SIGNOFF PASS at ``ice_lane`` (28 checks) and at ``caraway_ice`` (29 checks,
  ``levels`` among them). Not applicable at both: frozen, antenna, rebuilt,
  faults and record (written, not compared, under ``--record``), and at the
  lane also levels.
* ``--release``: SIGNOFF PASS at ``ice_lane`` (29 checks) and at
  ``caraway_ice`` (30 checks), record among them, with each level's own bench
  alone: mutants 29 of 30 and 17 of 20 at the lane, 28 of 30 and 18 of 20 at
  the top, against bars of 26 and 14. The lane took about 14 minutes and the
  top 55, the top's run beside the own checks of the first run.
* Own checks 9 of 9: the scan flush of all 24 chains after the entry sequence,
  the netlist key check at both levels (11,503 lane cycles; 11,506 and 14,060
  top cycles, the second pair with ``ring_clk`` stopped during entry), the
  four-state runs on RTL and netlists (40 ns of reset at power-up), flat
  timing (func SS setup +32.5 ps, FF hold +8.6 ps; shift +5,926.6 and +8.6 ps),
  the targets (lane utilisation 57.6%, channels 9.83 um, SLVT 1.1%, gated
  flops 99.1%) and power (idle 4.8% and quarter 32.5% of full load, no SRAM
  enabled in idle cycles).
* Hand-off reports: power and IR of the three workloads, combined drop at 1.25
  times full load 1.442% (VDD) and 1.348% (VSS) against 3%.
* The views' checks in ``make views`` (abstract and GDS inside the outline at
  both levels) and ``check-views-timing``, 8 of 8 within 1 ps of sign-off::

    level        mode   corner  setup views  sign-off    diff  hold views  sign-off    diff
    ice_lane     func   SS           36.946    36.946  -0.000      31.553    31.553  -0.000
    ice_lane     func   FF          159.132   159.132  +0.000       9.894     9.894  -0.000
    ice_lane     shift  SS         6621.607  6621.607  +0.000      31.553    31.553  -0.000
    ice_lane     shift  FF         6807.022  6807.022  -0.000       9.894     9.894  -0.000
    caraway_ice  func   SS           41.664    41.664  -0.000      37.124    37.124  +0.000
    caraway_ice  func   FF          274.196   274.196  -0.000       7.681     7.681  +0.000
    caraway_ice  shift  SS         5939.290  5939.290  +0.000      37.124    37.124  +0.000
    caraway_ice  shift  FF         6397.888  6397.888  -0.000       7.681     7.681  +0.000
    check_views_timing: 8 of 8 within 1 ps of sign-off (slacks in ps) PASS


* ``make worst-paths`` on this run wrote runs/worst_paths.rst. Its first try
  failed its own check: with the constraints' port delays, its session gave
  the top's worst setup as +14.15 ps (the lanes' ``scan_out`` arc to the top's
  ``scan_out[7]`` in func) against sign-off's +41.7 ps. The sessions now read
  the hand-off SDC of func at SS, whose port delays are those that sign-off
  resolves, and give +36.47 ps (lane) and +41.47 ps (top), within 1 ps of
  sign-off's +36.9 and +41.7 ps.

What moved
----------

Release 1.0.1 against release 1.1, each from its own clean ``make signoff``
(runs release_1_0_1 and release_1_1). The table is written by
``scripts/release_compare.py`` from the sign-off reports and the hand-off
power reports of the two build folders; whole-chip power is at TT with the
assumed SRAM power, and so an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1 (run release_1_0_1)
     - 1.1 (run release_1_1)
   * - ``ice_lane`` synthesized cells
     - 25,681
     - 26,080
   * - ``ice_lane`` registers
     - 7,499
     - 7,521
   * - ``ice_lane`` placed cells
     - 33,305
     - 33,161
   * - ``ice_lane`` cell area
     - 5,458 um2
     - 5,473 um2
   * - ``ice_lane`` func SS setup / hold slack
     - +43.8 / +32.2 ps
     - +36.9 / +31.6 ps
   * - ``ice_lane`` func TT setup / hold slack
     - +123.9 / +18.1 ps
     - +117.2 / +17.9 ps
   * - ``ice_lane`` func FF setup / hold slack
     - +167.3 / +9.4 ps
     - +159.1 / +9.9 ps
   * - ``ice_lane`` shift SS setup / hold slack
     - +6664.2 / +32.2 ps
     - +6621.6 / +31.6 ps
   * - ``ice_lane`` shift TT setup / hold slack
     - +6759.0 / +18.1 ps
     - +6740.3 / +17.9 ps
   * - ``ice_lane`` shift FF setup / hold slack
     - +6816.8 / +9.4 ps
     - +6807.0 / +9.9 ps
   * - ``ice_lane`` power, sign-off workload
     - 21.6 mW
     - 21.6 mW
   * - ``ice_lane`` static drop, worse rail
     - 0.207%
     - 0.275%
   * - ``caraway_ice`` synthesized cells
     - 12,053
     - 12,315
   * - ``caraway_ice`` registers
     - 3,601
     - 3,657
   * - ``caraway_ice`` placed cells
     - 20,133
     - 21,758
   * - ``caraway_ice`` cell area
     - 2,924 um2
     - 3,099 um2
   * - ``caraway_ice`` func SS setup / hold slack
     - +20.3 / +34.6 ps
     - +41.7 / +37.1 ps
   * - ``caraway_ice`` func TT setup / hold slack
     - +186.6 / +20.3 ps
     - +204.4 / +21.0 ps
   * - ``caraway_ice`` func FF setup / hold slack
     - +270.9 / +10.3 ps
     - +274.2 / +7.7 ps
   * - ``caraway_ice`` shift SS setup / hold slack
     - +5902.3 / +34.6 ps
     - +5939.3 / +37.1 ps
   * - ``caraway_ice`` shift TT setup / hold slack
     - +6214.3 / +20.3 ps
     - +6236.3 / +21.0 ps
   * - ``caraway_ice`` shift FF setup / hold slack
     - +6386.2 / +10.3 ps
     - +6397.9 / +7.7 ps
   * - ``caraway_ice`` power, sign-off workload
     - 114.3 mW
     - 114.5 mW
   * - ``caraway_ice`` static drop, worse rail
     - 1.795%
     - 1.796%
   * - whole chip, full load (estimate)
     - 63.67 mW
     - 64.19 mW
   * - whole chip, quarter load (estimate)
     - 18.76 mW
     - 19.31 mW
   * - whole chip, idle (estimate)
     - 1.65 mW
     - 2.07 mW

Not run or not judged
---------------------

* The requirements ask that a change requested as an ECO leave the frozen
  design's RTL and scripts as they are, with the change as a patch in ``eco/``
  applied to a copy, a script on the frozen database and a sign-off
  configuration of its own with a ``[frozen]`` table. Release 1.1 was
  re-synthesised, scan-inserted and laid out from the changed RTL instead, as
  its change request asks, keeping the floorplans, grids and clock structure;
  no ``[frozen]`` comparison with the release 1.0.1 database was run.
* The flush and scrub paths are not timed, since case analysis holds the
  guards' outputs in both modes; entry must run at the 100 MHz scan clock.
* The 30 guard flops off the chains are tested only by the entry and exit
  sequence, not by scan.
* In RTL the scrub writes the write data registers' last word, so the lane
  probe build's check that every old context word is gone fails for that word
  (6 of 256 checks, a listed miss); in the netlists the flush clears those
  registers first, and the netlist key check passes.
* The netlist checks run in zero-delay simulation.
