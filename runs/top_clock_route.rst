Top clock tree and route
========================

The top scripts now run past placement: the clock tree, global and detailed
route, a repair round on extracted wires, the final database, the abstract and
timing views, and the GDS. They first ran on a trial synthesis of the top RTL
(11,686 cells), then on the top's synthesized netlist (12,081 cells, 3,459
registers), with the routed lane's abstract and its SS and FF views:

.. code-block:: sh

   make top-route

The lane views carry the lane's own tree (the SS view's clock tree path runs
from 214 to 339 ps over its range of clock slews), and the tree builder
balances the lane clock pins against the top registers with it. The lane pins
are clocked 230 to 285 ps after the source at SS, so that the lane's latest
registers (its pin plus 297 ps) meet the top mean, and its mean (pin plus 247
ps, the lane run's own figure) comes about 40 ps ahead of it.

The builder would also have clocked the five spine SRAMs 50 to 170 ps ahead of
the registers, on a branch of their own. Their clock pins are now taken off
before the tree and joined after it to the register tree beside its nearest
leaf that grew from their own net, leaving out the leaves that feed a lane,
since those run early. Hung on the leaf itself, an SRAM's 25 fF clock pin slowed
that leaf's edges to 110 to 130 ps at SS, so each SRAM gets a buffer of its own,
driven from the leaf's input net::

   clock: u_rob.g_bank\[0\].u_data.u_macro/clk on clkbuf_macro_1, beside clkbuf_leaf_31_clk (21.1 um away)
   clock: func_SS clk u_lane1/clk at 230.8 to 260.1 ps
   clock: func_SS clk 3104 registers at 531.7 to 563.0 ps, mean 550.9

The limit of 60 ps at the clock pins of registers is held at SS by aiming the
builder at 50 ps with buffers at most 40 um apart. Aimed at 60 ps with no bound on
the distance, the builder reported 62 ps at its registers, and the trunks across
the spine reached 160 ps.

.. list-table:: Clock at SS (ps)
   :header-rows: 1

   * - tree
     - top registers
     - spine SRAM clock pins
     - lane clock pins
     - worst slew at a register
     - worst slew in the tree
   * - SRAMs in the tree (trial netlist)
     - 407 to 441
     - 244 to 374
     - 132 to 160
     - 58
     - not measured
   * - SRAMs on register leaves (three runs)
     - 452 to 555
     - 389 to 558
     - 151 to 188
     - 110 to 130
     - 123 to 163
   * - SRAMs on buffers of their own, 40 um trunks
     - 532 to 563
     - 442 to 557
     - 231 to 283
     - 50
     - 61

The turned spine SRAMs had no way in for the router (``DRT-0073``, 717 pins):
their pins are 24 nm squares on M4 that lay on no track. Each one is now moved
by less than a track so that its pins lie on the M5 and M4 tracks, and the lane
abstract's blockages, which stood 23 nm outside the lane like the rails on its
edge, are cut back to the lane's outline. The first removed the error, the second
all but a dozen of the 1,089 shorts between top wires and the lanes on M6.
Detailed routing then ends with 1,669 violations, nearly all of them at the pins
of the five turned SRAMs::

   Violations left: 718 Short on M4, 542 Metal Spacing on M4, 176 Corner Spacing on M4, 157 Lef58SpacingEndOfLine on M4, 13 DeadEnd, 11 Short on M6, ...

A 24 nm pin on the edge of a turned SRAM can only be reached by a via, and the
via's M4 landing reaches into the SRAM's M4 blockage and next to its M4 supply
bars, which now end at the same edge. Upright, these SRAMs are reached along M4
and do not have the fault, but they are 42 and 84 um tall against a 40.5 um
spine. This is a fault of the floorplan that the plan's choice of turned SRAMs
leaves open. Extraction then refuses the layout (``RCX-0577``), so no routed
timing of the top exists.

.. list-table:: Synthesized top netlist
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
   * - placement (ideal clocks)
     - -118.2
     - -637.6
     - -6.9
     - 0
     -
   * - clock tree and repair
     - +4.9
     - 0
     - +6.7
     -
     -
   * - detailed route
     - not extracted
     -
     -
     - 0
     - 1,669

Setup at placement is read with ideal clocks and the port budgets counted from
the clock source. The tree and the repair after it close it in both modes. With
the lane chains of the previous order, the tree stage ended at -15.5 ps on one
lane scan input (see the lane scan record). Not run: the repair round, the final
stage, the views and the GDS of the top, which wait for a routable floorplan,
and flat timing across the levels.
