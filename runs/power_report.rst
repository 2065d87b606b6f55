Power report
============

Written by scripts/power_report.py in the run reports-6a28b9c (``make reports``) from commit 6a28b9c with uncommitted changes.

Each figure comes from the final routed netlists of both levels with their extracted parasitics, and the activity of a run of the top bench over its measuring window. Standard cells are at the typical corner (TT, 0.7 V, 25 C), which is also the corner of the sign-off power check.

SRAM power is an estimate. Each macro is taken at 3 mW (256x128 and 64x256) or 1.5 mW (256x32) when enabled every cycle, scaled by the share of cycles in which its enable is high. The SRAMs' own Liberty power is left out. Every total that includes SRAMs is an estimate too.

Full load (``test=workload``)
-----------------------------

The window is 6,941 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 12.46, 12.45, 12.44, 12.45 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - clock network
     - registers
     - combinational
     - SRAMs (estimate)
     - total (estimate)
   * - one lane (u_lane0, the highest)
     - 1.54
     - 3.36
     - 3.74
     - 3.82
     - 12.46
   * - top's own logic
     - 1.39
     - 1.37
     - 2.58
     - 5.83
     - 11.17
   * - whole chip
     - 7.56
     - 14.78
     - 17.52
     - 21.12
     - 60.97

Quarter load (``test=quarter``)
-------------------------------

The window is 11,081 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 3.58, 3.58, 3.58, 3.58 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - clock network
     - registers
     - combinational
     - SRAMs (estimate)
     - total (estimate)
   * - one lane (u_lane0, the highest)
     - 0.61
     - 0.96
     - 1.06
     - 0.96
     - 3.58
   * - top's own logic
     - 1.05
     - 0.51
     - 0.92
     - 1.46
     - 3.94
   * - whole chip
     - 3.48
     - 4.34
     - 5.14
     - 5.30
     - 18.27

Idle (``test=idle``)
--------------------

The window is 4,000 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 0.09, 0.09, 0.09, 0.09 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - clock network
     - registers
     - combinational
     - SRAMs (estimate)
     - total (estimate)
   * - one lane (u_lane3, the highest)
     - 0.05
     - 0.03
     - 0.01
     - 0.00
     - 0.09
   * - top's own logic
     - 0.95
     - 0.25
     - 0.23
     - 0.00
     - 1.44
   * - whole chip
     - 1.16
     - 0.39
     - 0.26
     - 0.00
     - 1.81

Power targets
-------------

Standard-cell power leaves the SRAMs out. These figures are those of the own checks ``check-power`` and ``check-targets``, which judge them.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - result
   * - idle standard-cell power, share of full load
     - at most 15%
     - 4.5% (1.81 of 39.85 mW)
     - met
   * - quarter standard-cell power, share of full load
     - at most 40%
     - 32.5% (12.96 of 39.85 mW)
     - met
   * - flops behind a clock gate
     - at least 92%
     - 99.0% (33,664 of 33,989); 99.0% without the 238 spare flops
     - met
   * - SRAMs enabled in an idle cycle
     - none
     - 0 of 17 (0 cycles)
     - met
