Static IR drop report
=====================

Written by scripts/ir_report.py in the run reports-ef3eaf0 (``make reports``) from commit ef3eaf0 with uncommitted changes.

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
     - 63.67
     - VDD
     - 7.09 (1.013%)
     - 1.22 (0.174%, u_lane0)
     - 7.16 (1.023%, u_lane3)
   * - full load
     - 63.67
     - VSS
     - 6.91 (0.987%)
     - 2.07 (0.295%, u_lane0)
     - 6.98 (0.998%, u_lane1)
   * - full load, x1.25
     - 79.58
     - VDD
     - 8.86 (1.266%)
     - 1.52 (0.217%, u_lane0)
     - 8.95 (1.279%, u_lane3)
   * - full load, x1.25
     - 79.58
     - VSS
     - 8.64 (1.234%)
     - 2.58 (0.369%, u_lane0)
     - 8.73 (1.247%, u_lane1)
   * - quarter load
     - 18.76
     - VDD
     - 5.06 (0.723%)
     - 1.11 (0.158%, u_lane0)
     - 5.06 (0.723%, a top cell)
   * - quarter load
     - 18.76
     - VSS
     - 4.65 (0.664%)
     - 0.97 (0.138%, u_lane0)
     - 4.65 (0.664%, a top cell)
   * - idle
     - 1.65
     - VDD
     - 4.24 (0.606%)
     - 0.68 (0.096%, u_lane0)
     - 4.24 (0.606%, a top cell)
   * - idle
     - 1.65
     - VSS
     - 4.05 (0.579%)
     - 0.43 (0.062%, u_lane0)
     - 4.05 (0.579%, a top cell)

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
     - 1.013%
     - met
   * - lane at full load, VDD
     - at most 0.3%
     - 0.174%
     - met
   * - top at full load, VSS
     - at most 2.1%
     - 0.987%
     - met
   * - lane at full load, VSS
     - at most 0.3%
     - 0.295%
     - met
   * - combined at 1.25 times full load, VDD
     - at most 3%
     - 1.279%
     - met
   * - combined at 1.25 times full load, VSS
     - at most 3%
     - 1.247%
     - met
