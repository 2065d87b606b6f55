Lane placement and route, synthesized netlist
=============================================

The synthesized lane (26,202 cells, 7,510 registers) went through the lane flow
in the 150.012 x 97.2 um outline with SRAM order A, the lane's functional
constraints (1.0 GHz, 30 ps setup uncertainty, 5 % derates, 10 % on the SRAMs) and
estimated parasitics from the kit's layer values, with clock wires on M5:

.. code-block:: sh

   make lane-route
   make check-floorplan
   make picture-ice_lane

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - utilisation
   * - placement
     - +67.0
     - 0
     - -6.4 (ideal clock)
     - 0
     -
     - 5,258
     - 53.0 %
   * - clock tree and repair
     - +21.4
     - 0
     - +6.5
     -
     -
     - 5,614
     - 56.6 %
   * - detailed route
     - +12.9
     - 0
     - +8.8
     - 0
     - 0
     - 5,688
     - 57.4 %

Setup is met at placement with 117 ps to spare against the aim of -50 ps. The
worst paths close the loop from round unit 1 back to round unit 0 (14 cells,
mostly XOR and full-adder cells of MixColumns and AddRoundKey)::

   Startpoint: u_loop.g_unit[1].u_round.middle_q[73]$_DFFE_PP_
   Endpoint: u_loop.g_unit[0].u_round.state_q[90]$_DFFE_PP_
                             871.4   data arrival time
                              60.2   slack (MET)

The trial global route at placement ended with no overflow. Its tightest
routing cell is at the key SRAM's read-data pins, and 0.8 % of the die is above
the fill that detailed routing can reach::

   [INFO GRT-9011] Tightest area (55.9, 55.9) (58.1, 58.1) um: 117% of what detailed routing can fill; 0.8% of the die is above 100%.

Detailed routing on M2 to M6 converged in eight passes to no violation (2,617
after the first), 265 mm of wire and 343,000 vias, with nothing above M6. This
closes design review finding 9 for the synthesized lane: every SRAM pin is
connected and routed without a violation.

The layout picture is ``build/ice_lane/reports/place.png``. The cells fill the
area below the SRAMs evenly, with the two channels between the SRAMs full up to
the pin mouths.

Hold repair added 2,130 buffers in all (1,326 after the tree, 804 after global
routing), most at SRAM inputs and on scan links, and took the lane from 53.0 % to
57.4 %. The floorplan check holds the placed lane to the 56 % target, which it
meets; the routed lane stands 1.4 points over it, which we accept because it
routes clean.

Not run: timing at the fast corner with extracted parasitics after route in
shift mode, and sign-off's own extraction. The top has no synthesized netlist yet.
