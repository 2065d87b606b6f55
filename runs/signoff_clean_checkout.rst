Whole sign-off runs from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of acd88a2 with an
empty build folder. Its first attempt, at 8c52f44, stopped at the top's
floorplan, which reads the lane's SS Liberty before any rule had written it::

   [ERROR STA-1000] build/ice_lane/ice_lane_SS.lib can't be read: No such file or directory (os error 2)
   make: *** [flow/layout.mk:103: build/caraway_ice/1_floorplan.odb] Error 1

The floorplan now depends on the lane's views (acd88a2), and the second attempt,
again from an empty build folder, reached GDS at both levels in ten minutes and
then ran both sign-off runs and the own checks. The layouts equal those of the
working build at the same commit, slack for slack.

Lane, about 20 minutes at 8 cores::

   FAIL  ir           1 of 2 items passed, 1239 s
           fail drop/VDD: 0.33214 % (at most 0.3), 2.32 mV at clkbuf_leaf_4__05276_ (90.288, 48.33)
   PASS  mutants      2 of 2 items passed, 1255 s
   SIGNOFF FAIL ice_lane (not signed off): 26 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, about 45 minutes at 6 cores::

   FAIL  ir           0 of 2 items passed, 1177 s
           fail drop/VDD: 2.2497 % (at most 2.1), 15.7 mV at u_rob.g_bank[1].u_tag.u_macro (275.098, 137.808)
           fail drop/VSS: 2.1123 % (at most 2.1), 14.8 mV at u_rob.g_bank[1].u_tag.u_macro (275.098, 137.424)
   PASS  drc          3 of 3 items passed, 2626 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL caraway_ice (not signed off): 27 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Lane drop
---------

The lane's worst point was a row that ends at the key SRAM's east halo. Two
leaf buffers of the tree above the register gates stood at that end, and the
nearest M5 strap was 2.5 um along the 18 nm rails::

   89.8   0.697696 PHY_EDGE_ROW_179_3_Left_891
   90.29  0.697675 clkbuf_leaf_4__05276_
   90.94  0.698124 clkbuf_leaf_33__05276_
   92.5   0.699248 FILLER_178_1702

With 5.4 um of strap pitch, a row beside an SRAM can end up to 5.2 um from its
nearest strap, so any offset leaves some such end. Halving the M5 pitch to
2.7 um bounds it at about 2.5 um everywhere; the lane is then at 56.7%, routes
with no violation, and reads 0.141% on both rails (run ir-m5-2p7).

Top drop
--------

The early IR estimate and the first top sign-off runs read 1.8 to 1.9%. Those
runs loaded the top with 29 mW. This run loaded 104.8 mW, the top's own cells
and SRAMs and each lane's 19.1 mW from its own whole run, which is what the
requirement asks for. The worst point is the east tag SRAM, between two rows
of bumps. The M8 and M9 straps were already at the layers' widest (2.0 um), so
the mesh now has three pairs to each 50 um of bumps, one of them under the
pads (13.6 um is the smallest pitch that the straps allow). The top then reads
1.69% on VDD and 1.55% on VSS (run ir-top-mesh). That run loaded the lanes with
no power, so this figure does not hold; Top drop with the lanes' own power
gives the corrected figures and the next mesh.

.. list-table::
   :header-rows: 1

   * - grid
     - lane drop VDD / VSS
     - top drop VDD / VSS
   * - M5 every 5.4 um, mesh every 25 um (acd88a2)
     - 0.332% / 0.225%
     - 2.25% / 2.11%
   * - M5 every 2.7 um, mesh every 16.668 um (53f7f51)
     - 0.141% / 0.141%
     - 1.69% / 1.55%

The runs on the denser grids checked IR alone (``--only ir``), in a build
folder of their own; a whole run of both levels on 53f7f51 is the next step.
