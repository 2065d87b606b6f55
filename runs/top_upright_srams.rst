Top floorplan with upright spine SRAMs
======================================

The five spine SRAMs were turned R90 and R270 to fit a 40.5 um spine. Their
24 nm M4 pins then lay on an edge parallel to M4, reachable only by a via whose
M4 landing ran into the SRAM's own blockage and supply bars. Detailed routing
ended with 1,669 violations at those pins, and extraction refused the layout
(see the top clock and route record). Upright, an SRAM is reached along M4 as
in the lane, so every spine SRAM now stands R0 or MY, and the spine grows to
hold the 84 um data SRAMs.

The spine height is derived in the floorplan script from the data SRAM:

* a 1.08 um halo below it, rounded up to 2.16 um, since the SRAM pins sit on M4
  tracks only with the origin on a multiple of the row and M4 pitch;
* the SRAM, 84.0 um;
* a 1.08 um halo above it;
* 87.24 um in all, or 87.48 um in whole rows (324 rows).

The die becomes 309.852 x 281.88 um (two 97.2 um lanes and the spine), and the
bump array 6 x 6 (18 VDD and 18 VSS bumps). Lanes 0 and 1 stay above the spine
and 2 and 3 below it, mirrored, with the 9.83 um channel between the lanes of a
row.

Along the spine, west to east:

* the flow table SRAM at x = 24 um against the south edge, MY, pins facing the
  formatter and dispatcher, with the ingress behind it near the input pins;
* the ring node, handshake and clock root in the middle, fed from the channel;
* the reorder cluster from x = 199.8 um: tag 0 (R0) back to back with data 0
  (MY), a 27 um reorder channel, then data 1 (R0) back to back with tag 1 (MY).
  The data SRAMs face each other across the channel, which holds both banks'
  write and read ports. The cluster fills the gap between the request pins
  (up to x = 210) and response pins (from x = 264) of lanes 1 and 3;
* the egress at the east end, with the output pins.

Each pin edge faces logic across at least 10 um with a 3.24 um soft blockage at
its mouth, and the floorplan check now holds the top's SRAMs to the same rules
as the lane's. Back to back, two SRAMs first stood a few nm apart, and their
obstructions broke the spacing rule on M1 to M4::

   4 at ( 208.16 118.80 ) - ( 208.17 160.80 ): pins or wires hemmed in by obstructions or supply wires

They now stand their two halos apart. The SRAM grid takes the M4 supply bars on
the M5 straps that cross them, as in the lane.

Two other faults showed up in timing:

* Nothing can stand over a lane, and the legalizer put the buffer of each south
  port into the channel between lanes 2 and 3. A lane scan input then ran along
  the spine, down the channel and back, 107 ps on its first buffer against about
  140 ps of functional budget. The buffers of the ports below a lane are now
  moved to the foot of the spine above their port, and the wire to the port is
  kept untouched, one straight run on M7.
* The ports of each lane's chains sit right below that lane's scan pins, so
  that their wires run straight north. Beside the channel, a lane 1 input missed
  by 25 ps.

An SRAM clock buffer next to its SRAM put a 52 um wire on the net that feeds its
leaf (97 ps of slew there); next to the leaf, the wire on its output gave 102
ps at the SRAM pin. It now stands halfway, which gives 56 ps at the SRAM pin.

.. code-block:: sh

   make top-final top-views top-gds top-bumps top-early-ir THREADS=6
   make check-floorplan-caraway_ice

.. list-table:: Before and after
   :header-rows: 1

   * - floorplan
     - die (um)
     - placement WNS (ps)
     - after the tree (ps)
     - detailed route DRC
     - final setup / hold (ps)
   * - turned SRAMs, 40.5 um spine
     - 309.85 x 234.9
     - -118.2
     - +4.9
     - 1,669
     - not extracted
   * - upright SRAMs, 87.48 um spine
     - 309.852 x 281.88
     - +26.4
     - -33.3
     - 0
     - +16.4 / +10.6

.. list-table:: Upright SRAMs, by stage
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
   * - placement (ideal clocks)
     - +26.4
     - 0
     - -5.8
     - 0
     -
   * - clock tree and repair
     - -33.3
     - -60.7
     - +6.8
     -
     -
   * - detailed route (global route estimate)
     - -31.2
     - -131.5
     - +10.7
     - 0
     - 0
   * - repair round and final (extracted)
     - +16.4
     - 0
     - +10.6
     -
     - 0

Placement now repairs setup too, since each lane's response valid returns as
its ready through the arbiter, about 120 um each way. Without it placement read
-226 ps on that loop. The tree and route stages miss on the same loop and on
the response writes into the reorder data SRAMs::

   route: -31.2 u_lane0/rsp_valid -> u_rob.g_bank[0].u_data.u_macro (wd_in)

The repair round on extracted wires closes both. Final timing at SS setup and
FF hold, both modes: func +16.4 and +10.6 ps, shift +6,416 and +10.6 ps, no
slew, load or fanout violator. Every register and SRAM clock pin sees at most
53.8 ps at SS, but 124 pins inside the tree (clock gate inputs and the SRAM
buffers' inputs) reach 60 to 77 ps.

The early drop of the new grid, with the same 95 mW load, is 2.03 % on VDD and
2.10 % on VSS, against 1.79 and 1.88 % in the shorter die: the share of the top
(2.1 %) is just met::

   VDD worst static drop 14.22 mV, 2.03% of 0.70 V
   VSS worst static drop 14.68 mV, 2.10% of 0.70 V

The timing and layout groups of sign-off pass on the final layout (14 checks;
drc and lvs are not in these groups)::

   signoff run signoff/caraway_ice.toml --only timing,layout --out build/signoff-runs/top-layout -j 6
   figures: die_area_um2=87341 cell_area_um2=3120.2 power_mw=29.066 setup_slack_ns=0.021315 hold_slack_ns=0.009997
   SIGNOFF PARTIAL caraway_ice (not signed off): 14 passed; not applicable: antenna

Its drop (1.12 %) feeds each net over all its M9 pin shapes, because the
configuration names no supply sources yet. The bump points that the early run
uses are in ``build/caraway_ice/power_sources.toml``. Not covered: flat timing
across the levels, and sign-off's drop fed at the bumps.
