Static IR drop report
=====================

Written by scripts/ir_report.py in the run reports-f40e9ef (``make reports``) from commit f40e9ef with uncommitted changes.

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
     - 64.37
     - VDD
     - 7.29 (1.041%)
     - 1.42 (0.202%, u_lane0)
     - 7.39 (1.056%, u_lane3)
   * - full load
     - 64.37
     - VSS
     - 7.55 (1.079%)
     - 1.34 (0.191%, u_lane3)
     - 7.55 (1.079%, a top cell)
   * - full load, x1.25
     - 80.46
     - VDD
     - 9.11 (1.302%)
     - 1.77 (0.253%, u_lane0)
     - 9.24 (1.319%, u_lane3)
   * - full load, x1.25
     - 80.46
     - VSS
     - 9.44 (1.349%)
     - 1.67 (0.239%, u_lane3)
     - 9.44 (1.349%, a top cell)
   * - quarter load
     - 19.36
     - VDD
     - 5.15 (0.736%)
     - 0.99 (0.142%, u_lane1)
     - 5.15 (0.736%, a top cell)
   * - quarter load
     - 19.36
     - VSS
     - 5.23 (0.748%)
     - 1.00 (0.142%, u_lane0)
     - 5.23 (0.748%, a top cell)
   * - idle
     - 2.09
     - VDD
     - 4.41 (0.630%)
     - 0.52 (0.074%, u_lane1)
     - 4.41 (0.630%, a top cell)
   * - idle
     - 2.09
     - VSS
     - 4.34 (0.621%)
     - 0.42 (0.060%, u_lane1)
     - 4.34 (0.621%, a top cell)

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
     - 1.041%
     - met
   * - lane at full load, VDD
     - at most 0.3%
     - 0.202%
     - met
   * - top at full load, VSS
     - at most 2.1%
     - 1.079%
     - met
   * - lane at full load, VSS
     - at most 0.3%
     - 0.191%
     - met
   * - combined at 1.25 times full load, VDD
     - at most 3%
     - 1.319%
     - met
   * - combined at 1.25 times full load, VSS
     - at most 3%
     - 1.349%
     - met
