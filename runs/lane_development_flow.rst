Lane flow on the development netlist
====================================

Every lane stage ran end to end on the development netlist (ports, three SRAMs,
a register on every port and SRAM pin), with a development constraint file at
1.0 GHz, 30 ps setup uncertainty and 5 % derates:

.. code-block:: sh

   make lane-eco LANE_NETLIST=build/ice_lane/standin/ice_lane.v LANE_SDC=build/ice_lane/standin/ice_lane.sdc

Neither file is part of the project. The figures show that the scripts work,
not how the lane will close.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - placement
     - +412.3
     - -10.4
     - 0
     -
     - 977
   * - clock tree
     - +320.8
     - -45.4
     -
     -
     - 1,093
   * - route
     - +323.5
     - -38.2
     - 0
     - 0
     -
   * - repair round
     - +338.6
     - +9.5
     -
     - 0
     -

The tree on ``clk`` has 133 buffers, 165 to 170 ps of latency and 5 ps of skew::

   [INFO CTS-0901]  Latency 164.9 - 170.1 ps, skew 5.1 ps, largest slew at a register 37.5 ps, wire 1976 um

The three SRAM clock pins were taken off the clock before the tree was built and
hung on the nearest leaf of the register tree afterwards, 22 to 36 um from its
buffer. Four scan chains of 458 flops each were stitched by location after the
first global placement.

Hold after the tree stopped at the repair's buffer limit (1,172 buffers, -45 ps),
mostly on scan links from one flop to the next. The repair round on the routed
database closed it (+9.5 ps at the fast corner). The synthesized lane has a
larger limit, but about one hold buffer for every two flops should be expected.

Not run: timing with the constraints of ``constraints/ice_lane.sdc`` and the
synthesized netlist, neither of which exists yet. Cell area counts standard cells with
taps and buffers, without the SRAMs.
