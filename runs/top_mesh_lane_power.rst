Top drop with the lanes' own power
==================================

The earlier record of the denser mesh (Sign-off runs from a clean checkout,
section Top drop) gave the top 1.69% on VDD at a 16.668 um mesh, from run
ir-top-mesh. That run checked IR alone (``--only ir``) with no whole lane run
beside it, and sign-off then loaded each lane instance with no power at all::

   "u_lane0" "0.0"
   Total power      : 2.83e-02 W

So 1.69% was the drop of the top's own 28.3 mW, not of the chip. Sign-off takes
a lane's power from that lane's whole run. Its first whole lane run on the
current RTL (615b21f with the lane bench as the lane's own bench) measured
26.858 mW a lane, from the bench's full-load ``test=workload`` run, against
19.088 mW from the top bench at acd88a2, whose run was half set-up. With that
run in place, the top's IR check loads each lane with 26.858 mW::

   fail drop/VDD: 2.1313 % (at most 2.1), 14.9 mV at u_rob.g_bank[1].u_tag.u_macro (275.098, 137.808)

The whole die sagged, not only the tag SRAM: the lane pins read 2.0% of drop
next to it. Current from a bump reaches the lanes through the M9 and M8 mesh,
whose straps are already 2 um wide, so the mesh's share of the path was the
part to widen.

The mesh pitch went from 16.668 um to 13.6 um, the smallest that 2 um straps
allow. VDD and VSS straps now alternate every 6.8 um across the die, and any
16 um pad covers a whole strap of each net, so the pairs no longer need to be
aligned to the bump columns. The bump file has 120 VDD and 90 VSS source points
(VDD pads sit over two of their straps). M8 and M9 carry no signals, and the
top's layout is unchanged below them: the flow's final report reads +35.1 ps of
setup and +10.4 ps of hold, against +36.6 and +10.4 before.

.. list-table::
   :header-rows: 1

   * - mesh pitch
     - lane power in the top's check
     - top drop
     - run
   * - 16.668 um
     - none
     - 1.69%
     - ir-top-mesh (53f7f51)
   * - 16.668 um
     - 26.858 mW each
     - 2.13% VDD (fail)
     - top-ir-lanes (615b21f)
   * - 13.6 um
     - 26.858 mW each
     - 1.78%
     - top-ir-mesh13p6 (this commit)

These runs read IR alone; the whole run of the top comes next.
