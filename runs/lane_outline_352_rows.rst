Lane outline after the larger clock gates
=========================================

With ICGx2 gates of up to 32 bits the lane lost about 900 gate cells, and the
routed lane in its 360-row outline (150.01 x 97.2 um) stood at 53.9% against the
56% target (5,340 um2 of cells over 9,913 um2 of free area)::

   check_targets lane_utilisation 53.9% (5340 um2 of cells over 9913 um2) within 56% +-2 FAIL

We shortened the lane rather than keep the area. At 350 rows (94.5 um) the lane
was at 56.6%, but the top then routed with 24 violations left, all at its west
input pins on M4::

   violation type: Corner Spacing
        srcs: net:s_axis_tvalid net:VSS
        bbox = (0.2400, 121.5120) - (0.2480, 121.5360) on Layer M4
   [WARNING DRT-9910] 24 violations are left after 5 rounds; this layout does not close.

The spine starts on top of lanes 2 and 3, and rows (0.27 um) and M4 tracks
(0.048 um) meet only every 8 rows (2.16 um). 350 rows put the spine a quarter
track off the M4 grid, and every pin that the pin placer set next to a VSS
shape broke the spacing rule. At 352 rows (95.04 um) the spine is back on the
grid and the top routes clean.

.. list-table::
   :header-rows: 1

   * - lane outline
     - lane utilisation
     - lane setup / hold (ps)
     - top setup / hold (ps)
     - top violations after routing
   * - 360 rows, 97.2 um
     - 53.9%
     - +21.8 / +10.4
     - +34.7 / +9.6
     - 0
   * - 350 rows, 94.5 um
     - 56.6%
     - +69.4 / +11.4
     - +30.0 / +11.3
     - 24
   * - 352 rows, 95.04 um
     - 56.3%
     - +27.1 / +8.7
     - +15.7 / +11.5
     - 0

Slacks are the flow's own final reports, not sign-off's. The die is now
309.852 x 277.56 um, and the bump points were generated again for it. The
floorplan check does not yet hold the lane height to a multiple of 8 rows; the
setting's comment says why it must be.
