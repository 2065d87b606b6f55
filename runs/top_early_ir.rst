Top grid, early IR on the bump pattern
======================================

The top grid is the lane's M1/M2 rails and M5/M6 straps, M7 straps that land on
the lane supply pins, and an M8/M9 mesh with a VDD and a VSS strap of each
layer every 25 um. It is fed at the 30 bumps of the 50 um array, VDD and VSS
alternating, each modelled as the points every 4 um along the M9 straps of its
net under the 16 um pad (``build/caraway_ice/power_sources.toml``, 75 points a
net). The plan shares 2.1 % of the supply to the top at full load, since the
requirement's 3 % at 1.25 times full load is 2.4 % at full load and the lane
takes 0.3 %.

The run loads the planned full load, about 95 mW at TT (0.7 V):

* every SRAM enabled every cycle, 3 mW for each 64x256 and 256x128 and 1.5 mW for
  each 256x32, 46.5 mW in all;
* the other 48.5 mW spread by area over the die less its SRAMs, so each lane
  draws its three SRAMs and its share of logic (18.6 mW) through its pins, and
  the top cells share the rest (10.2 mW) by cell area.

M8 and M9 have no resistance in the kit, so both take 0.4 ohm a square at their
40 nm width before the analysis, as sign-off reads them:

.. code-block:: sh

   make top-early-ir

The first runs took the cells of a trial synthesis of the top RTL (about 14,800
placed cells), which changes only where the top's 10 mW is drawn. With 1.6 um
mesh straps the drop was just over the share::

   VDD worst static drop 14.78 mV, 2.11% of 0.70 V
   VSS worst static drop 14.25 mV, 2.04% of 0.70 V

The mesh straps were widened to 2.0 um, the layer's largest width, which keeps
both straps of a pair under every pad (2 x 2.0 + 4.8 = 8.8 um of 16). On the
top's synthesized netlist (15,396 placed cells) that gives::

   VDD worst static drop 12.55 mV, 1.79% of 0.70 V
   VSS worst static drop 13.12 mV, 1.88% of 0.70 V

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - VDD drop
     - VSS drop
     - share of the top
   * - 1.6 um wide, 25 um pitch
     - 2.11 %
     - 2.04 %
     - 2.1 %
   * - 2.0 um wide, 25 um pitch
     - 1.79 %
     - 1.88 %
     - 2.1 %

These figures are estimates: the power is the plan's, the SRAM power is the
requirement's assumption, and the analysis takes each lane as a load on its M6
pins. The analysis notes that a small part of each lane pin's metal joins no via
(``PSM-9101``, 0.0 % of its area). Sign-off's own drop at the top, on the
workload's power, is not run yet.
