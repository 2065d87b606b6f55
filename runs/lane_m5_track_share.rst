Lane M5 tracks under the denser straps
======================================

Commit 53f7f51 halved the lane's M5 strap pitch from 5.4 to 2.7 um to fix a
drop at row ends beside the key SRAM (Sign-off runs from a clean checkout,
section Lane drop). We read what that costs in M5 tracks, and whether a local
change would do the same for fewer.

Each strap pitch holds a VDD and a VSS strap of 0.12 um with 0.072 um between
them. With the M5 pitch of 0.048 um and a track needing 0.036 um from a strap
edge to its centre, a pair closes 8 tracks. That is 8 of every 56.25 tracks,
14.2% of M5, against 7.1% at 5.4 um. The router's own count agrees: global
routing gives M5 425,739 resources after the grid, against 471,819 before
(9.8% fewer), and M3 loses 3.7% to the via stacks that join M2 to M5.

The lane is not routing-bound on M5 or anywhere else. From the lane's routing
logs of the two builds:

.. list-table::
   :header-rows: 1

   * - global routing
     - M5 every 5.4 um (acd88a2, clean checkout)
     - M5 every 2.7 um (53f7f51, run ir-m5-2p7)
   * - M5 resources / usage
     - 471,819 / 17.9%
     - 425,739 / 18.2%
   * - M4 usage, the fullest layer
     - 31.3%
     - 32.2%
   * - overflow after repair
     - 0
     - 0
   * - die above 100% in the tightest cells
     - 1.2%
     - 1.9%
   * - detailed route violations
     - 0
     - 0

::

   M5              425739         77670           18.24%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (55.9, 49.0) (58.1, 51.3) um: 116% of what detailed routing can fill; 1.9% of the die is above 100%.

A local fix (straps only at the SRAM halo edges, or rows that stop under a
strap) would give back about 46,000 M5 resources that nothing needs, and would
leave every other row end with up to 5.2 um of 18 nm rail to the next strap,
which is where the first drop came from. Its supply current also follows the
clock buffers, which the tree builder places anew in each layout. We leave the
2.7 um grid as it is.
