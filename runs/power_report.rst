Power report
============

Written by scripts/power_report.py in the run reports-00726cb (``make reports``) from commit 00726cb.

Each figure comes from the final routed netlists of both levels with their extracted parasitics, and the activity of a run of the top bench over its measuring window. Standard cells are at the typical corner (TT, 0.7 V, 25 C), which is also the corner of the sign-off power check.

SRAM power is an estimate. Each macro is taken at 3 mW (256x128 and 64x256) or 1.5 mW (256x32) when enabled every cycle, scaled by the share of cycles in which its enable is high. The SRAMs' own Liberty power is left out. Every total that includes SRAMs is an estimate too.

Full load (``test=workload``)
-----------------------------

The window is 6,941 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 13.92, 13.91, 13.89, 13.89 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - clock network
     - registers
     - combinational
     - SRAMs (estimate)
     - total (estimate)
   * - one lane (u_lane0, the highest)
     - 1.98
     - 3.47
     - 4.65
     - 3.82
     - 13.92
   * - top's own logic
     - 1.24
     - 1.33
     - 2.89
     - 5.83
     - 11.28
   * - whole chip
     - 9.14
     - 15.20
     - 21.43
     - 21.12
     - 66.89

Quarter load (``test=quarter``)
-------------------------------

The window is 11,081 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 4.76, 4.76, 4.76, 4.76 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - clock network
     - registers
     - combinational
     - SRAMs (estimate)
     - total (estimate)
   * - one lane (u_lane0, the highest)
     - 1.20
     - 1.17
     - 1.43
     - 0.96
     - 4.76
   * - top's own logic
     - 1.03
     - 0.83
     - 1.50
     - 1.46
     - 4.83
   * - whole chip
     - 5.85
     - 5.49
     - 7.21
     - 5.30
     - 23.85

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
   * - one lane (u_lane1, the highest)
     - 0.04
     - 0.01
     - 0.01
     - 0.00
     - 0.05
   * - top's own logic
     - 0.97
     - 0.63
     - 0.78
     - 0.00
     - 2.38
   * - whole chip
     - 1.12
     - 0.66
     - 0.80
     - 0.00
     - 2.58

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
     - 5.6% (2.58 of 45.77 mW)
     - met
   * - quarter standard-cell power, share of full load
     - at most 40%
     - 40.5% (18.55 of 45.77 mW)
     - missed
   * - flops behind a clock gate
     - at least 92%
     - 99.5% (33,418 of 33,589)
     - met
   * - SRAMs enabled in an idle cycle
     - none
     - 0 of 17 (0 cycles)
     - met
