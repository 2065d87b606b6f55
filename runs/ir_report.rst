Static IR drop report
=====================

Written by scripts/ir_report.py in the run reports-6a28b9c (``make reports``) from commit 6a28b9c with uncommitted changes.

The router's power-grid analysis solves each rail of the routed layouts at the typical supply (0.7 V), with every cell at its power from the power report of the same run. The top is fed at the M9 points under each 16 um bump pad of the 50 um array, and each lane over its own M6 supply pins, where the top's M7 straps land. A lane at the top draws its cells' and SRAMs' power through those pins.

The top's drop is its worst over every cell and lane pin. A lane's drop is its own, from its pins to its cells, for the lane of highest drop. The combined drop adds the top's drop at a lane's pins to that lane's own drop, for the worst lane, unless a top cell is worse still. Static drop is linear in the current, and the figures at 1.25 times full load come from their own solution.

Every figure is an estimate, since it rests on the assumed SRAM power.

.. list-table::
   :header-rows: 1

   * - workload
     - power (mW)
     - rail
     - top (mV)
     - lane (mV)
     - combined (mV)
   * - full load
     - 60.97
     - VDD
     - 6.38 (0.912%)
     - 1.31 (0.188%, u_lane0)
     - 6.96 (0.994%, u_lane3)
   * - full load
     - 60.97
     - VSS
     - 5.44 (0.778%)
     - 1.28 (0.182%, u_lane0)
     - 6.46 (0.923%, u_lane1)
   * - full load, x1.25
     - 76.21
     - VDD
     - 7.98 (1.140%)
     - 1.64 (0.235%, u_lane3)
     - 8.70 (1.243%, u_lane3)
   * - full load, x1.25
     - 76.21
     - VSS
     - 6.80 (0.972%)
     - 1.59 (0.228%, u_lane0)
     - 8.08 (1.154%, u_lane1)
   * - quarter load
     - 18.27
     - VDD
     - 4.46 (0.638%)
     - 0.95 (0.135%, u_lane0)
     - 4.46 (0.638%, a top cell)
   * - quarter load
     - 18.27
     - VSS
     - 3.82 (0.545%)
     - 0.89 (0.127%, u_lane0)
     - 3.82 (0.545%, a top cell)
   * - idle
     - 1.81
     - VDD
     - 3.74 (0.534%)
     - 0.65 (0.092%, u_lane0)
     - 3.74 (0.534%, a top cell)
   * - idle
     - 1.81
     - VSS
     - 3.24 (0.462%)
     - 0.37 (0.053%, u_lane0)
     - 3.24 (0.462%, a top cell)

Limits
------

The specification allows 3% per rail at 1.25 times full-load power, for both levels together. The plan shares it out as 2.1% to the top and 0.3% to the lane at full load, which each level's sign-off run judges at its own power.

.. list-table::
   :header-rows: 1

   * - drop
     - limit
     - measured
     - result
   * - top at full load, VDD
     - at most 2.1%
     - 0.912%
     - met
   * - lane at full load, VDD
     - at most 0.3%
     - 0.188%
     - met
   * - top at full load, VSS
     - at most 2.1%
     - 0.778%
     - met
   * - lane at full load, VSS
     - at most 0.3%
     - 0.182%
     - met
   * - combined at 1.25 times full load, VDD
     - at most 3%
     - 1.243%
     - met
   * - combined at 1.25 times full load, VSS
     - at most 3%
     - 1.154%
     - met
