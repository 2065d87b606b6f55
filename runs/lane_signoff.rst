Lane sign-off run
=================

The lane flow now runs from the synthesized netlist to the hand-off: the final
database and DEF, the netlist and SPEF, the abstract LEF, a timing view for each
of SS, TT and FF (each written in a session with that corner alone, from the
functional constraints less ``set_driving_cell``) and the GDS merged by KLayout.
Every stage times both modes in one session, with a scene for each mode and
corner, so the hold repair sees the scan links in ``shift`` too:

.. code-block:: sh

   make lane-final lane-views lane-gds
   signoff run signoff/ice_lane.toml --early build/ice_lane/3_place.def --out build/signoff-runs/lane-early
   signoff run signoff/ice_lane.toml -j 8 --out build/signoff-runs/lane-full

The early run passed (lock, placement, exceptions, constrained and sdc, 33,515
timed endpoints). The whole run failed on six checks. Four of them fail on the
RTL with the bench and are not the layout's (bench, coverage and gatesim on
``test=resets``, mutants on ``test=ring``), and ``record`` wants a row in
``runs/signoff.csv``. The layout's own failure was the drop on VSS::

   FAIL  ir  drop/VSS fail 0.63714 % (at most 0.3), 4.46 mV at input3921 (29.079, 0)

The worst cells stood in the bottom row, under the request pins. The VSS rail on
the die edge reached the M5 straps through only 12 of its 28 via stacks, none
of them under a pin group. The pin rows skip the M5 strap pairs, but the script
took the strap offset for the left edge of the first strap, while the grid puts
the strap's centre there. Pins therefore sat within 0.012 um of a VSS strap, and
the grid left out the vias beside them. With the stretches measured from the
strap's edge the rail keeps 24 of its 28 stacks.

The next run of the layout group found the scan enable too slow at 26 pins::

   FAIL  electrical  slew/func/SS: 26 pins over; worst u_entry.clockgate$_1/SE 0.3426 ns (at most 0.25)

The scan enable is constant in both modes, so repair had left its net alone
after placement, and the routed wires then slowed it. The repair round on the
extracted layout now lifts the case on ``scan_en`` while it repairs limits, with
10% of the slew limit in hand, and the final report reads the limits the same
way.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - VSS drop
     - worst SE slew (ps)
     - cell area (um2)
     - power (mW)
   * - whole run
     - +43.4
     - +11.4
     - 0.637 %
     - under 250
     - 5,642
     - 20.4
   * - layout and timing, pins off the straps
     - +30.0
     - +11.5
     - 0.225 %
     - 342.6
     - 5,630
     - 20.4
   * - layout and timing, scan enable repaired
     - +30.0
     - +11.5
     - 0.225 %
     - under 250
     - 5,630
     - 20.4
   * - final layout, chains up and down (new synthesis)
     - +54.9
     - +11.6
     - 0.252 %
     - under 250
     - 5,633
     - 20.4

The last layout comes from a new synthesis of the lane and the chain order of
the lane scan record. Its run passed placement, macros, grid, routing, power,
ir, parasitics, electrical, slack, corners, clocks, sdc, constrained,
exceptions, drc, lvs, equiv and structure::

   signoff run signoff/ice_lane.toml --only timing,layout,decks,equiv,structure -j 4 --out build/signoff-runs/lane-final2
   PASS  ir           drop/VDD 0.25157 % (at most 0.3), drop/VSS 0.239 % (at most 0.3)
   PASS  clocks       port_skew/func/SS/clk 0.019963 ns (at most 0.05); slew/func/TT 23.35 ps (at most 60)
   PASS  drc          3 of 3 items passed; 17307 markers lie in 10 rules that stock blocks break too
   PASS  equiv        compared only with scan_en = 0
   SIGNOFF PARTIAL ice_lane (not signed off): 18 passed; not applicable: antenna

The flow's own timing on the same layout, with its extraction:

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS (ps)
     - hold WNS (ps)
     - TNS (ps)
   * - func, SS
     - +54.2
     -
     - 0
   * - func, FF
     -
     - +12.0
     - 0
   * - shift, SS
     - +6,554
     -
     - 0
   * - shift, FF
     -
     - +12.0
     - 0

Every register clock pin sees at most 35 ps of slew at SS. Inside the tree 64
pins, clock inputs of gates and of their buffers, reach 60 to 68 ps at SS, which
no check of ours or of sign-off limits.

The whole run checked drc and lvs on the layout before these two fixes, and
both passed. A lane rebuild for the scan chain order wrote the database while
that whole run was still going, so its checks that ended after that (drc,
power, ir, gatesim, mutants) may have read either layout. Not run on the final
layout: the function group (bench, coverage, mutants, gate-level simulation),
the RTL proof and the crossings, which the whole run covered on the earlier
netlist and layout.
