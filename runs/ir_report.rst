Static IR drop report
=====================

Written by scripts/ir_report.py in the run reports-6059f78 (``make reports``) from commit 6059f78 with uncommitted changes.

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
     - 7.77 (1.109%)
     - 1.24 (0.177%, u_lane0)
     - 7.77 (1.109%, a top cell)
   * - full load
     - 63.67
     - VSS
     - 7.18 (1.026%)
     - 1.22 (0.174%, u_lane0)
     - 7.18 (1.026%, a top cell)
   * - full load, x1.25
     - 79.59
     - VDD
     - 9.71 (1.387%)
     - 1.55 (0.221%, u_lane0)
     - 9.71 (1.387%, a top cell)
   * - full load, x1.25
     - 79.59
     - VSS
     - 8.97 (1.282%)
     - 1.52 (0.218%, u_lane0)
     - 8.97 (1.282%, a top cell)
   * - quarter load
     - 18.83
     - VDD
     - 5.34 (0.764%)
     - 1.21 (0.173%, u_lane0)
     - 5.34 (0.764%, a top cell)
   * - quarter load
     - 18.83
     - VSS
     - 5.04 (0.719%)
     - 1.19 (0.170%, u_lane0)
     - 5.04 (0.719%, a top cell)
   * - idle
     - 1.83
     - VDD
     - 4.32 (0.617%)
     - 0.56 (0.080%, u_lane2)
     - 4.32 (0.617%, a top cell)
   * - idle
     - 1.83
     - VSS
     - 4.18 (0.597%)
     - 0.53 (0.076%, u_lane2)
     - 4.18 (0.597%, a top cell)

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
     - 1.109%
     - met
   * - lane at full load, VDD
     - at most 0.3%
     - 0.177%
     - met
   * - top at full load, VSS
     - at most 2.1%
     - 1.026%
     - met
   * - lane at full load, VSS
     - at most 0.3%
     - 0.174%
     - met
   * - combined at 1.25 times full load, VDD
     - at most 3%
     - 1.387%
     - met
   * - combined at 1.25 times full load, VSS
     - at most 3%
     - 1.282%
     - met
