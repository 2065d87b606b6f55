Power report
============

Written by scripts/power_report.py in the run reports-6059f78 (``make reports``) from commit 6059f78 with uncommitted changes.

Each figure comes from the final routed netlists of both levels with their extracted parasitics, and the activity of a run of the top bench over its measuring window. Standard cells are at the typical corner (TT, 0.7 V, 25 C), which is also the corner of the sign-off power check.

SRAM power is an estimate. Each macro is taken at 3 mW (256x128 and 64x256) or 1.5 mW (256x32) when enabled every cycle, scaled by the share of cycles in which its enable is high. The SRAMs' own Liberty power is left out. Every total that includes SRAMs is an estimate too.

Full load (``test=workload``)
-----------------------------

The window is 6,941 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 13.11, 13.09, 13.07, 13.08 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - clock network
     - registers
     - combinational
     - SRAMs (estimate)
     - total (estimate)
   * - one lane (u_lane0, the highest)
     - 1.52
     - 3.34
     - 4.42
     - 3.82
     - 13.11
   * - top's own logic
     - 1.41
     - 1.33
     - 2.75
     - 5.83
     - 11.32
   * - whole chip
     - 7.50
     - 14.69
     - 20.36
     - 21.12
     - 63.67

Quarter load (``test=quarter``)
-------------------------------

The window is 11,081 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 3.67, 3.67, 3.67, 3.67 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - clock network
     - registers
     - combinational
     - SRAMs (estimate)
     - total (estimate)
   * - one lane (u_lane0, the highest)
     - 0.60
     - 0.93
     - 1.18
     - 0.96
     - 3.67
   * - top's own logic
     - 1.13
     - 0.47
     - 1.09
     - 1.46
     - 4.15
   * - whole chip
     - 3.53
     - 4.20
     - 5.79
     - 5.30
     - 18.83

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
     - 1.06
     - 0.21
     - 0.36
     - 0.00
     - 1.63
   * - whole chip
     - 1.21
     - 0.23
     - 0.38
     - 0.00
     - 1.83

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
     - 4.3% (1.83 of 42.55 mW)
     - met
   * - quarter standard-cell power, share of full load
     - at most 40%
     - 31.8% (13.53 of 42.55 mW)
     - met
   * - flops behind a clock gate
     - at least 92%
     - 99.5% (33,426 of 33,597)
     - met
   * - SRAMs enabled in an idle cycle
     - none
     - 0 of 17 (0 cycles)
     - met
