Power report
============

Written by scripts/power_report.py in the run reports-f40e9ef (``make reports``) from commit f40e9ef with uncommitted changes.

Each figure comes from the final routed netlists of both levels with their extracted parasitics, and the activity of a run of the top bench over its measuring window. Standard cells are at the typical corner (TT, 0.7 V, 25 C), which is also the corner of the sign-off power check.

SRAM power is an estimate. Each macro is taken at 3 mW (256x128 and 64x256) or 1.5 mW (256x32) when enabled every cycle, scaled by the share of cycles in which its enable is high. The SRAMs' own Liberty power is left out. Every total that includes SRAMs is an estimate too.

Full load (``test=workload``)
-----------------------------

The window is 6,941 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 13.25, 13.23, 13.23, 13.23 mW.

.. list-table::
   :header-rows: 1

   * - mW
     - clock network
     - registers
     - combinational
     - SRAMs (estimate)
     - total (estimate)
   * - one lane (u_lane0, the highest)
     - 1.53
     - 3.37
     - 4.52
     - 3.82
     - 13.25
   * - top's own logic
     - 1.31
     - 1.37
     - 2.92
     - 5.83
     - 11.43
   * - whole chip
     - 7.44
     - 14.84
     - 20.98
     - 21.12
     - 64.37

Quarter load (``test=quarter``)
-------------------------------

The window is 11,081 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 3.77, 3.77, 3.77, 3.77 mW.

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
     - 0.96
     - 1.25
     - 0.96
     - 3.77
   * - top's own logic
     - 1.04
     - 0.51
     - 1.26
     - 1.46
     - 4.28
   * - whole chip
     - 3.45
     - 4.36
     - 6.26
     - 5.30
     - 19.36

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
   * - one lane (u_lane1, the highest)
     - 0.05
     - 0.03
     - 0.01
     - 0.00
     - 0.09
   * - top's own logic
     - 0.96
     - 0.25
     - 0.51
     - 0.00
     - 1.72
   * - whole chip
     - 1.17
     - 0.39
     - 0.53
     - 0.00
     - 2.09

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
     - 4.8% (2.09 of 43.25 mW)
     - met
   * - quarter standard-cell power, share of full load
     - at most 40%
     - 32.5% (14.06 of 43.25 mW)
     - met
   * - flops behind a clock gate
     - at least 92%
     - 99.1% (33,444 of 33,751)
     - met
   * - SRAMs enabled in an idle cycle
     - none
     - 0 of 17 (0 cycles)
     - met
