Lane outline from the first synthesis
=====================================

The plan sized the lane at 150 x 77 um from an estimate of 3,630 um2 of cells.
The synthesized lane has 26,202 cells (7,510 registers, 922 clock gates) and
8,952.5 um2 including the three SRAMs' 4,552 um2 of Liberty area, so 4,400 um2 of
standard cells. The cell count is close to the planned 24,000, but the cells are
larger than estimated.

In the 77.2 um outline the floorplanned lane stood at 72 % by the plan's
definition. We derived a new outline:

* cells at placement: 4,400 um2 from synthesis, 550 for the scan flops, 40 for
  taps and endcaps, and 30 for port buffers, about 5,020 um2;
* at 56 %: 8,960 um2 of free core beside the 4,668 um2 of SRAM;
* halos and pin mouths: about 880 um2;
* about 14,500 um2 in all. The width stays at 150.012 um, so that two lanes and a
  10 um channel still span a 310 um die, which gives 97.2 um (360 rows).

.. list-table::
   :header-rows: 1

   * - outline
     - core (um2)
     - utilisation at floorplan
     - utilisation at placement
   * - 150.012 x 77.22 um
     - 11,584
     - 72 %
     - not run
   * - 150.012 x 97.20 um
     - 14,581
     - 50.4 %
     - 53.0 %

The placement figure includes the buffers of repair. The clock tree and hold
repair add more, which is why the outline leaves placement below 56 %. The
floorplan check holds the placed lane between 50 % and 57 %.

The top grows with it: the die becomes about 310 x 235 um instead of 194 um
tall, and the bump array gains a row (6 x 5 bumps). The top floorplan scripts
take the lane's size from its abstract, so they needed no change.
