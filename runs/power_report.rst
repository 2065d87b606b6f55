Power report
============

Written by scripts/power_report.py in the run reports-d799007 (``make reports``) from commit d799007.

Each figure comes from the final routed netlists of both levels with their extracted parasitics, and the activity of a run of the top bench over its measuring window. Standard cells are at the typical corner (TT, 0.7 V, 25 C), which is also the corner of the sign-off power check.

SRAM power is an estimate. Each macro is taken at 3 mW (256x128 and 64x256) or 1.5 mW (256x32) when enabled every cycle, scaled by the share of cycles in which its enable is high. The SRAMs' own Liberty power is left out. Every total that includes SRAMs is an estimate too.

Full load (``test=workload``)
-----------------------------

The window is 6,941 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 12.56, 12.54, 12.54, 12.54 mW.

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
     - 3.41
     - 3.78
     - 3.82
     - 12.56
   * - top's own logic
     - 1.45
     - 1.39
     - 2.48
     - 5.83
     - 11.14
   * - whole chip
     - 7.63
     - 15.03
     - 17.55
     - 21.12
     - 61.33

Quarter load (``test=quarter``)
-------------------------------

The window is 11,081 ns long, and 100.0% of the pins take their activity from the run. The four lanes draw 3.64, 3.63, 3.63, 3.63 mW.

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
     - 0.98
     - 1.09
     - 0.96
     - 3.64
   * - top's own logic
     - 1.09
     - 0.52
     - 0.89
     - 1.46
     - 3.96
   * - whole chip
     - 3.47
     - 4.45
     - 5.25
     - 5.30
     - 18.48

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
     - 0.98
     - 0.26
     - 0.22
     - 0.00
     - 1.47
   * - whole chip
     - 1.18
     - 0.40
     - 0.25
     - 0.00
     - 1.82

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
     - 4.5% (1.82 of 40.21 mW)
     - met
   * - quarter standard-cell power, share of full load
     - at most 40%
     - 32.8% (13.18 of 40.21 mW)
     - met
   * - flops behind a clock gate
     - at least 92%
     - 99.0% (33,673 of 34,005); 99.0% without the 235 spare flops
     - met
   * - SRAMs enabled in an idle cycle
     - none
     - 0 of 17 (0 cycles)
     - met
