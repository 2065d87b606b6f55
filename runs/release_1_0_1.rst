Release 1.0.1
=============

Release 1.0.1 keeps the RTL, the benches and the function of release 1.0. It
changes what is handed over: the hand-off views now stand alone, every shape of
both levels lies inside its outline, and the worst paths of the release run are
on record.

* The views carry plain SDC of each level, mode and corner, written from the
  constraints as the timer resolved them on the final layout, and the parasitics
  as the sign-off run extracts them (run record Hand-off SDC without the
  sign-off command). ``make check-views-timing`` times each level from the views
  alone in a fresh OpenSTA session.
* The rows of the lane stop one row (0.27 um) and those of the top two rows
  short of the south and north edges, so the edge rows' rails, cut layers and
  strap ends stay inside. The abstract check fails on any LEF shape outside the
  outline, and a new check fails on any shape of the merged GDS outside it (run
  record Shapes inside the outlines). The lane keeps its 150.012 x 95.04 um
  outline and has 350 rows of cells in place of 352.
* ``make worst-paths`` writes the page Worst paths of a sign-off run from the
  release run's timing reports, with notes on each path (Worst paths at release
  1.0.1).

The run
-------

``make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6`` ran once from a clean
checkout of ef3eaf0 with an empty build folder, beside other work, in 116
minutes (run release_1_0_1). Release 1.0.1 is commit 64c26f8, which adds only
the ``runs/signoff.csv`` that this run wrote.

* SIGNOFF PASS at ``ice_lane`` (28 checks) and at ``caraway_ice`` (29 checks,
  ``levels`` among them). Not applicable at both: frozen, antenna, rebuilt,
  faults and record (written, not compared, under ``--record``), and at the
  lane also levels.
* Own checks 7 of 7: the scan flush of all 24 chains (lane 1,874 or 1,875 flops,
  top 1,034, 1,035, 1,035 and 497), the four-state runs on RTL and netlists,
  flat timing, the targets, idle and quarter-load power and idle SRAM enables.
* Hand-off reports: power and IR of the three workloads, combined drop at 1.25
  times full load 1.279% (VDD) and 1.247% (VSS) against 3%.
* The views' checks in ``make views``: abstract and GDS inside the outline at
  both levels (0 of 1,113 lane and 0 of 1,862 top LEF shapes outside, 0 of 37
  and 0 of 51 GDS layers with a shape outside), and ``check-views-timing`` 8 of
  8 within 1 ps of sign-off.
* ``.ci/run`` passed 9 of 9 steps on 1f60f2f, which adds this record to the
  release commit, in a fresh clone with an empty HOME (README, Use).

::

  level        mode   corner  setup views  sign-off    diff  hold views  sign-off    diff
  ice_lane     func   SS           43.827    43.827  +0.000      32.177    32.177  -0.000
  ice_lane     func   FF          167.327   167.327  +0.000       9.373     9.373  +0.000
  ice_lane     shift  SS         6664.230  6664.230  -0.000      32.177    32.177  -0.000
  ice_lane     shift  FF         6816.835  6816.835  -0.000       9.373     9.373  +0.000
  caraway_ice  func   SS           20.306    20.306  +0.000      34.563    34.563  -0.000
  caraway_ice  func   FF          270.863   270.863  +0.000      10.350    10.350  -0.000
  caraway_ice  shift  SS         5902.333  5902.333  -0.000      34.563    34.563  -0.000
  caraway_ice  shift  FF         6386.214  6386.214  +0.000      10.350    10.350  -0.000
  check_views_timing: 8 of 8 within 1 ps of sign-off (slacks in ps) PASS

What moved
----------

The row margins moved both layouts. Figures from sign-off's report of each run.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run of 6059f78)
     - 1.0.1 (run release_1_0_1)
   * - lane rows of cells, utilisation
     - 352, 56.9%
     - 350, 57.4%
   * - cell area, lane and top
     - 5,454 and 3,066 um2
     - 5,458 and 2,924 um2
   * - lane setup at SS, hold at FF (func)
     - +34.0 ps, +8.2 ps
     - +43.8 ps, +9.4 ps
   * - top setup at SS, hold at FF (func)
     - +28.8 ps, +8.8 ps
     - +20.3 ps, +10.3 ps
   * - flat setup at SS, hold at FF (func)
     - +29.3 ps, +8.9 ps
     - +28.7 ps, +8.7 ps
   * - port skew, clock slew: lane
     - 25.9 ps, 30.0 ps
     - 20.4 ps, 30.4 ps
   * - port skew, clock slew: top
     - 23.4 ps, 33.1 ps
     - 23.9 ps, 34.6 ps
   * - static drop at full load, VDD and VSS: lane, top
     - 0.178% and 0.178%, 1.70% and 1.68%
     - 0.178% and 0.207%, 1.79% and 1.67%
   * - power, lane (lane bench), top
     - 21.5 mW, 114.2 mW
     - 21.6 mW, 114.3 mW
   * - quarter load and idle, share of full load
     - 31.8%, 4.3%
     - 31.6%, 3.9%
   * - die area, lane and top
     - 14,257 and 86,003 um2
     - unchanged; goals 14,400 and 86,600 um2
   * - SLVT share, lane and top
     - 0.3%, 1.1%
     - 0.7%, 1.7%

The top's worst setup path is still ``m_axis_tready`` into the egress output
register, 8.5 ps closer, which the new placement of the top's cells brought. The
lane's worst is still ``rsp_ready`` into the response buffer's clock gates.

Not run or not judged
---------------------

* ``signoff run --release`` was not run on this commit.
* ``check-views-timing`` compares only the worst setup and hold slack of each
  mode and corner, not single paths, pulse width, slew, capacitance or skew.
* The lane's timing views and the flat timing check read the router's own
  extraction, while the views' SPEF is the sign-off extraction (run record
  Hand-off SDC without the sign-off command).
