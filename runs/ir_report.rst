Static IR drop report
=====================

Written by scripts/ir_report.py in the run reports-00726cb (``make reports``) from commit 00726cb.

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
     - 66.89
     - VDD
     - 9.10 (1.300%)
     - 2.44 (0.348%, u_lane0)
     - 9.97 (1.424%, u_lane3)
   * - full load
     - 66.89
     - VSS
     - 7.92 (1.131%)
     - 2.04 (0.291%, u_lane0)
     - 8.80 (1.258%, u_lane1)
   * - full load, x1.25
     - 83.61
     - VDD
     - 11.38 (1.625%)
     - 3.05 (0.435%, u_lane1)
     - 12.46 (1.780%, u_lane3)
   * - full load, x1.25
     - 83.61
     - VSS
     - 9.90 (1.414%)
     - 2.54 (0.363%, u_lane0)
     - 11.00 (1.572%, u_lane1)
   * - quarter load
     - 23.85
     - VDD
     - 5.61 (0.801%)
     - 2.43 (0.347%, u_lane0)
     - 5.61 (0.801%, a top cell)
   * - quarter load
     - 23.85
     - VSS
     - 6.69 (0.955%)
     - 2.03 (0.290%, u_lane0)
     - 6.69 (0.955%, a top cell)
   * - idle
     - 2.58
     - VDD
     - 4.37 (0.625%)
     - 0.30 (0.043%, u_lane1)
     - 4.37 (0.625%, a top cell)
   * - idle
     - 2.58
     - VSS
     - 6.07 (0.867%)
     - 0.37 (0.053%, u_lane1)
     - 6.07 (0.867%, a top cell)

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
     - 1.300%
     - met
   * - lane at full load, VDD
     - at most 0.3%
     - 0.348%
     - missed
   * - top at full load, VSS
     - at most 2.1%
     - 1.131%
     - met
   * - lane at full load, VSS
     - at most 0.3%
     - 0.291%
     - met
   * - combined at 1.25 times full load, VDD
     - at most 3%
     - 1.780%
     - met
   * - combined at 1.25 times full load, VSS
     - at most 3%
     - 1.572%
     - met
