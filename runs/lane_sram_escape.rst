Lane SRAM order and pin escape
==============================

Design review finding 9 asks for a trial placement and route of the lane
floorplan that shows the SRAM pins escaping. We compared three orders of the
upright SRAMs along the far edge, west to east, each with a 1.08 um halo and a
3.24 um soft blockage in front of every pin edge:

* A: context 0 (MY), key (MY), context 1 (R0); context 0 faces the back of the key
  across a 22 um channel, and the key and context 1 pin edges share the east
  channel.
* B: context 0 (MY), key (R0), context 1 (R0); context 0 and the key share the
  west channel (28 um), and context 1 faces the back of the key.
* G: context 0 (R0) and the key (MY) back to back, context 1 (MY); three 17 um
  channels, one for each pin edge, two of them at the lane edges.

The first comparison ran on a development netlist (ports, the three SRAMs and a
register on every port and SRAM pin) in the 150 x 77.2 um outline, and the order
was taken through detailed routing, which ended with no violation. Once the
synthesized lane existed, the comparison was repeated on it in the 150 x 97.2 um
outline (see the lane outline record), through timing-driven placement and a
global route on M2 to M6.

.. list-table:: Synthesized lane
   :header-rows: 1

   * - order
     - first-pass overflow (tracks)
     - final overflow
     - routing cells above 100 %
     - wire (um)
     - setup WNS (ps)
   * - A
     - 1,658
     - 0
     - 0.8 % of the die
     - 330,716
     - +67.0
   * - B
     - 2,462
     - 0
     - 2.0 % of the die
     - 322,834
     - +60.2
   * - G
     - 4,285
     - 0
     - 5.4 % of the die
     - 359,787
     - +41.6

.. list-table:: Development netlist
   :header-rows: 1

   * - order
     - first-pass overflow (tracks)
     - final overflow
     - routing cells above 100 %
     - wire (um)
   * - A
     - 7,546
     - 0
     - 6.8 % of the die
     - 116,606
   * - B
     - 1,911
     - 0
     - 2.7 % of the die
     - 106,536
   * - G
     - 7,283
     - 0
     - 4.0 % of the die
     - 134,993

The development netlist favoured B, but it has no round logic and its wiring is
arbitrary, so the synthesized lane decides: we keep order A. Every order ends
with no overflow, at the SRAMs or elsewhere. A has the fewest over-full routing
cells, which matters most in a lane whose S-box and MixColumns trees are expected
to be congestion-bound, and the best slack. Its tightest cell is at the key
SRAM's read-data pins::

   [INFO GRT-9011] Tightest area (55.9, 55.9) (58.1, 58.1) um: 117% of what detailed routing can fill; 0.8% of the die is above 100%.

Not covered yet: a detailed route of the synthesized lane in order A. The
differences between A and B are small, and we ran one placement seed each.
