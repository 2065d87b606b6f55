Shapes inside the outlines
==========================

In the release 1.0 views both levels drew shapes past their outlines. The
merged GDS of each level reached 23 nm beyond its south and north edges, and so
did the abstracts: the top's 44 M9 supply pins by 9 nm and its obstructions on
every layer by 23 nm, and two VSS M1 and two VSS M2 shapes of the lane by 9 nm.
A chip that abuts or spaces blocks by their outlines would have overlapped
them.

Cause
-----

Both levels placed rows from the south edge of the die to its north edge. The
kit's cells draw past their own row: the M1 rails are centred on the row edge
(9 nm out), and gate, GCut, LIG and V0 shapes reach up to 22 nm beyond it. The
first and last rows therefore put every such cell shape outside the die. The
M1 and M2 rails on those edges stood half outside as well, and the grid
generator ran the M5 straps 23 nm past the outermost rails to enclose the via
stacks that tie them down. At the top the M9 straps ran to the rails' outer
edge, 9 nm out. No well, select or threshold layer was outside.

The abstract writer sizes the obstructions to the shapes it finds, which gave
the top's 23 nm. The lane's final script clipped its own obstructions back to
the die, which hid the cause, but left the four VSS pin shapes at its south
corners. The top places lanes 2 and 3 (MX) against its south edge and lanes 0
and 1 (R0) against its north edge, so each lane's overhang became the top's.

Fix
---

The rows now stop short of the south and north edges at both levels, and the
die is unchanged.

* The lane's core runs from 0.27 to 94.77 um, one row clear of each edge, so it
  holds 350 rows in place of 352. A row is the period of the kit's M2 track
  pattern, so the rows stay on the tracks. The SRAM origins stay on the 2.16 um
  grid (y = 47.52 um, as before).
* We gave up the two rows rather than grow the die by them. A 95.58 um lane
  meets both outline goals (14,338 and 86,337 um2), but it takes the spine off
  the 2.16 um grid on which rows and M4 tracks meet. The 94.5 um lane in the
  run record Lane outline after the larger clock gates did just that and left 24
  spacing violations at the top's west pins. The two rows cost 81 um2 of free
  area, and utilisation goes from 56.9% to 57.4% against 56% +-2.
* The top's core runs from 0.54 to 277.02 um. Two rows, where the lane needs
  one, keep every spine row in its orientation, so the VSS rails beside the
  stream pins stay where those pins were routed against them. Only the two
  channels between the lanes lose rows (1,028 to 1,024).
* The grid generator counts strap offsets from the core edge. The lane's M6
  straps, which are its supply pins, and the top's M6 and M8 straps take off the
  margin and keep their places. One M6 pair of the top at y = 0.51 um, which
  would now cross the margin, is gone.
* The lane's final script no longer clips the abstract.

The top's bump supply points were written again (``make top-bumps``). The M9
straps keep their x positions and now end at 0.531 and 277.029 um, inside the
pads' reach of 5.78 to 271.78 um, so the points are identical to
``signoff/caraway_ice.bumps.toml``, which is unchanged.

Checks
------

``scripts/check_abstract.py`` now fails on any pin shape or obstruction, on any
layer, outside the macro's SIZE, and names each one. A geometry statement it
does not read (PATH, VIA) fails as well. ``scripts/check_gds_outline.py`` reads
the outline from the abstract's SIZE and walks the shapes of the top cell's
flattened hierarchy that reach past it, layer by layer, with a count and the
worst overhang. ``make views`` runs both on both levels. On copies of the 1.0
views::

   check_abstract ice_lane outside by 0.009 um: VSS M2 (149.994, -0.009, 150.012, 0.009) at line 3092
   check_abstract ice_lane 4 of 1117 shapes (12 obstructions) outside the 150.012 x 95.04 um outline, worst 0.009 um FAIL
   check_abstract caraway_ice outside by 0.023 um: OBS LVTN (0, -0.023, 309.852, 277.583) at line 4621
   check_abstract caraway_ice 59 of 1862 shapes (15 obstructions) outside the 309.852 x 277.56 um outline, worst 0.023 um FAIL
   check_gds_outline ice_lane layer 10/0 GCut drawing: 404 shapes outside, worst 0.0220 um, extent 0.000 -0.022 150.012 95.062
   check_gds_outline ice_lane layer 50/0 M5 drawing: 112 shapes outside, worst 0.0230 um, extent 0.240 -0.023 149.052 95.063
   check_gds_outline ice_lane 15 of 37 layers with shapes outside the 150.012 x 95.04 um outline of build/views-1.0/ice_lane/ice_lane.lef FAIL
   check_gds_outline caraway_ice layer 90/0 M9 drawing: 88 shapes outside, worst 0.0090 um, extent 10.926 -0.009 305.326 277.569
   check_gds_outline caraway_ice 15 of 51 layers with shapes outside the 309.852 x 277.56 um outline of build/views-1.0/caraway_ice/caraway_ice.lef FAIL

On the new views, in ``make views``::

   check_abstract ice_lane 0 of 1113 shapes (12 obstructions) outside the 150.012 x 95.04 um outline PASS
   check_gds_outline ice_lane 0 of 37 layers with shapes outside the 150.012 x 95.04 um outline of build/ice_lane/ice_lane.lef PASS
   check_abstract caraway_ice 0 of 1862 shapes (15 obstructions) outside the 309.852 x 277.56 um outline PASS
   check_gds_outline caraway_ice 0 of 51 layers with shapes outside the 309.852 x 277.56 um outline of build/caraway_ice/caraway_ice.lef PASS

Results
-------

Both levels were laid out again at fb5b4e0, the lane first and the top on its
views. Release 1.0 figures are from make signoff (6059f78) and from the flow's
final reports of the same layouts. Flow figures are the flow's own final timing,
not sign-off's. The lane's sign-off figures after the fix come from runs
outline-lane-timing and outline-lane-drc.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - rows inside (fb5b4e0)
   * - lane die
     - 150.012 x 95.04 um, 14,257 um2
     - unchanged
   * - lane core, rows
     - 0 to 95.04 um, 14,257 um2, 352 rows
     - 0.27 to 94.77 um, 14,176 um2, 350 rows
   * - lane utilisation
     - 56.9% (5,454 of 9,589 um2)
     - 57.4% (5,458 of 9,508 um2)
   * - lane setup / hold, flow
     - +31.0 / +8.9 ps
     - +36.2 / +10.0 ps
   * - lane setup / hold, sign-off
     - +34.0 / +8.2 ps
     - +43.8 / +9.4 ps
   * - lane router violations, sign-off DRC
     - 0, pass
     - 0, pass
   * - top die
     - 309.852 x 277.56 um, 86,003 um2
     - unchanged
   * - top core, rows
     - 0 to 277.56 um, 86,003 um2, 1,028 rows
     - 0.54 to 277.02 um, 85,668 um2, 1,024 rows
   * - top setup / hold, flow
     - +31.6 / +9.3 ps
     - +29.1 / +9.8 ps
   * - top router violations
     - 0
     - 0
   * - lane shapes outside, GDS and abstract
     - 15 of 37 layers, up to 23 nm; 4 abstract shapes
     - none
   * - top shapes outside, GDS and abstract
     - 15 of 51 layers, up to 23 nm; 59 abstract shapes
     - none

Both levels routed with no violation left after the router and after the ECO
stage. The lane's SLVT share
rose from 0.3% to 0.7% of its instances (235 of 33,305), against a bar of 35%.

The lane sign-off runs closed as follows::

   PASS  slack        36 of 36 items passed, 206 s
   figures: period_ns=1 setup_slack_ns=0.043827 hold_slack_ns=0.009373 timed_endpoints=32121 exceptions=2 excepted_endpoints=0
   PASS  drc          3 of 3 items passed, 421 s
           note: the deck ran on 36 of the die's 160 windows; --seed draws others

Not checked
-----------

* The top was not signed off, so its timing, DRC, LVS, drop and the flat
  timing across both levels were not run on the new layouts. Its figures above
  are the flow's.
* Of the lane's sign-off, only the timing and DRC groups ran. LVS, antenna, the
  grid and drop checks were not run, and the DRC deck covered 36 of 160
  windows.
* Drop was not measured, so the effect of the lost M6 pair at the top's channel
  end and of the lane's rows moving is unknown.
* None of the project's own checks ran beyond the utilisation and channel
  targets and the floorplan check of both levels, which passed.
