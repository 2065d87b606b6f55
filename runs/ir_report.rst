Static IR drop report
=====================

Written by scripts/ir_report.py in the run reports-d799007 (``make reports``) from commit d799007.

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
     - 61.33
     - VDD
     - 5.66 (0.809%)
     - 1.21 (0.173%, u_lane2)
     - 6.87 (0.982%, u_lane3)
   * - full load
     - 61.33
     - VSS
     - 5.30 (0.757%)
     - 1.24 (0.177%, u_lane0)
     - 6.47 (0.924%, u_lane1)
   * - full load, x1.25
     - 76.66
     - VDD
     - 7.08 (1.011%)
     - 1.51 (0.216%, u_lane2)
     - 8.59 (1.227%, u_lane3)
   * - full load, x1.25
     - 76.66
     - VSS
     - 6.62 (0.946%)
     - 1.55 (0.221%, u_lane0)
     - 8.09 (1.155%, u_lane1)
   * - quarter load
     - 18.48
     - VDD
     - 3.22 (0.459%)
     - 1.18 (0.168%, u_lane0)
     - 3.22 (0.459%, a top cell)
   * - quarter load
     - 18.48
     - VSS
     - 3.73 (0.533%)
     - 1.22 (0.175%, u_lane0)
     - 3.73 (0.533%, a top cell)
   * - idle
     - 1.82
     - VDD
     - 2.81 (0.401%)
     - 0.38 (0.054%, u_lane1)
     - 2.81 (0.401%, a top cell)
   * - idle
     - 1.82
     - VSS
     - 3.16 (0.452%)
     - 0.30 (0.043%, u_lane1)
     - 3.16 (0.452%, a top cell)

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
     - 0.809%
     - met
   * - lane at full load, VDD
     - at most 0.3%
     - 0.173%
     - met
   * - top at full load, VSS
     - at most 2.1%
     - 0.757%
     - met
   * - lane at full load, VSS
     - at most 0.3%
     - 0.177%
     - met
   * - combined at 1.25 times full load, VDD
     - at most 3%
     - 1.227%
     - met
   * - combined at 1.25 times full load, VSS
     - at most 3%
     - 1.155%
     - met
