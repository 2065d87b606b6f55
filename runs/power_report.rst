Power report
============

Written by scripts/power_report.py in the run reports-ef3eaf0 (``make reports``) from commit ef3eaf0 with uncommitted changes.

Each figure comes from the final routed netlists of both levels with their extracted parasitics, and the activity of a run of the top bench over its measuring window. Standard cells are at the typical corner (TT, 0.7 V, 25 C), which is also the corner of the sign-off power check.

SRAM power is an estimate. Each macro is taken at 3 mW (256x128 and 64x256) or 1.5 mW (256x32) when enabled every cycle, scaled by the share of cycles in which its enable is high. The SRAMs' own Liberty power is left out. Every total that includes SRAMs is an estimate too.

Full load (``test=workload``)
-----------------------------

The window is 6,941 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 13.19, 13.18, 13.16, 13.17 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - clock network
     - registers
     - combinational
     - SRAMs (estimate)
     - total (estimate)
   * - one lane (u_lane0, the highest)
     - 1.59
     - 3.34
     - 4.44
     - 3.82
     - 13.19
   * - top's own logic
     - 1.22
     - 1.33
     - 2.60
     - 5.83
     - 10.97
   * - whole chip
     - 7.59
     - 14.67
     - 20.29
     - 21.12
     - 63.67

Quarter load (``test=quarter``)
-------------------------------

The window is 11,081 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 3.71, 3.71, 3.71, 3.71 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - clock network
     - registers
     - combinational
     - SRAMs (estimate)
     - total (estimate)
   * - one lane (u_lane0, the highest)
     - 0.64
     - 0.93
     - 1.18
     - 0.96
     - 3.71
   * - top's own logic
     - 0.95
     - 0.47
     - 1.04
     - 1.46
     - 3.92
   * - whole chip
     - 3.51
     - 4.20
     - 5.75
     - 5.30
     - 18.76

Idle (``test=idle``)
--------------------

The window is 4,000 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 0.05, 0.05, 0.05, 0.05 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - clock network
     - registers
     - combinational
     - SRAMs (estimate)
     - total (estimate)
   * - one lane (u_lane2, the highest)
     - 0.04
     - 0.01
     - 0.01
     - 0.00
     - 0.05
   * - top's own logic
     - 0.87
     - 0.21
     - 0.37
     - 0.00
     - 1.45
   * - whole chip
     - 1.02
     - 0.23
     - 0.40
     - 0.00
     - 1.65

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
     - 3.9% (1.65 of 42.55 mW)
     - met
   * - quarter standard-cell power, share of full load
     - at most 40%
     - 31.6% (13.46 of 42.55 mW)
     - met
   * - flops behind a clock gate
     - at least 92%
     - 99.5% (33,426 of 33,597)
     - met
   * - SRAMs enabled in an idle cycle
     - none
     - 0 of 17 (0 cycles)
     - met
