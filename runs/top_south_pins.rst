Top south pins over the lanes
=============================

The ring and test ports enter on the south edge below lanes 2 and 3. The lanes
block M1 to M6, so these wires can only run north on M7, and no layer above M7
carries signals. The first top placement, on a development netlist with the four
lanes as abstracts and the five spine SRAMs, left three overflowing routing cells
at the die edge::

   violation type: Horizontal congestion
        srcs: net:scan_in[6]
        comment: capacity:0 usage:1 congestion:1
        bbox = (163.5900, 0.0000) - (164.1600, 0.5700) on Layer -

Each pin sat in a routing cell that an M7 supply strap partly covered. With no
vertical track left there, the route had to step sideways, and over a lane there
is no horizontal layer to do it on. Doubling the pin pitch to 0.512 um left two
such cells. Keeping every south pin 1 um clear of the M7 straps removed them.

.. list-table::
   :header-rows: 1

   * - south pins
     - overflowing cells
     - global route wire (um)
   * - 0.256 um pitch, 0.1 um clear of straps
     - 3
     - 157,019
   * - 0.512 um pitch, 0.1 um clear
     - 2
     - 157,876
   * - 0.512 um pitch, 1.0 um clear
     - 0
     - 158,805

Once the lane had grown to 97.2 um, the top was floorplanned again from the routed
lane's abstract: a 309.85 x 234.9 um die with 30 bumps. Its development placement
again ended with no overflow.

Not covered: top timing, since the lane has no timing view yet and the top no
synthesized netlist, and the early IR run of the top grid on the bump pattern.
