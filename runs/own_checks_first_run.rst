Own sign-off checks, first run on both final layouts
====================================================

We ran our own sign-off scripts on the first final layouts of both levels: the
lane of 21:14 and the top of 22:25 (``build/ice_lane/final.*`` and
``build/caraway_ice/final.*``, netlist, DEF and SPEF of each). The command is the
one that ``make signoff`` runs after the sign-off command:

.. code-block:: sh

   make own-checks
   own-checks: 3 passed, 4 failed

The whole run took 49 minutes, of which the power bench's build on both netlists
took 39. The other checks take about 90 seconds together.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - target
     - result
   * - scan flush, lane
     - 4 chains, 7,510 flops, no mismatch
     - every chain shifts
     - PASS
   * - scan flush, top
     - 20 chains, 33,640 flops (3,600 of the top), no mismatch
     - every chain shifts
     - PASS
   * - four-state, lane RTL and netlist
     - no unknown control output in 240 edges
     - none
     - PASS
   * - four-state, top RTL and netlist
     - ``m_axis_tlast`` and ``m_axis_tuser`` unknown at 92 edges
     - none
     - FAIL
   * - flat setup, ``func`` at SS
     - +22.8 ps
     - not negative
     - PASS
   * - flat hold, ``func`` at FF
     - +10.6 ps
     - not negative
     - PASS
   * - flat setup and hold, ``shift``
     - +5,865.5 ps and +10.6 ps
     - not negative
     - PASS
   * - lane utilisation
     - 56.8 %
     - 56 % within 2 points
     - PASS
   * - channels between lanes
     - 9.83 um in both rows
     - at most 10 um
     - PASS
   * - SLVT instances
     - lane 1.3 %, top 12.1 %, chip 2.9 %
     - at most 35 %
     - PASS
   * - flops behind a clock gate
     - lane 100.0 %, top 91.8 %, chip 99.1 %
     - at least 92 %
     - FAIL at the top
   * - idle cell power
     - 5.9 % (3.25 of 54.97 mW)
     - at most 15 %
     - PASS
   * - quarter-load cell power
     - 46.8 % (25.74 of 54.97 mW)
     - at most 40 %
     - FAIL
   * - SRAMs enabled in the idle window
     - 0 cycles on 17 SRAMs
     - none
     - PASS

Control outputs at the top
--------------------------

From the fourth edge after both resets fall, ``s_axis_tready`` and
``m_axis_tvalid`` are low, but ``m_axis_tlast`` and ``m_axis_tuser`` stay unknown
until the first output beat. The egress drives them from its output register,
which has no reset::

   X at clk edge 4 (3.5 ns): s_axis_tready 0 m_axis_tvalid 0 m_axis_tlast x m_axis_tuser xx
   ERROR: tb/ice_xcheck_tb.sv:168: 92 unknown control outputs, 3 beats and 4 ring words out

The netlist shows the same 92 edges as the RTL. A reset of that register, or a
low value while ``m_axis_tvalid`` is low, would clear it.

Gated flops at the top
----------------------

Of the top's 3,600 flops, 295 are not behind a clock gate. 151 of them are the
dispatcher's request register (``u_dispatch.req*``), which loads in every cycle,
and 57 are in the reorder buffer's tag path (``u_rob.tag_info``,
``tag_address``, ``alloc_pointer``). The chip as a whole has 99.1 % of its flops
gated, because each lane's own flops are all behind its root gate but for the
reset and wake registers. A load enable on the request register would bring the
top to about 96 %.

Quarter-load power
------------------

At quarter load the chip's standard cells take 46.8 % of their full-load power.
An earlier run on the lane alone (the lane of 19:32, its netlist in the top's RTL,
``make check-power-lane``) gave 44.4 % (5.44 of 12.24 mW), so the miss is in the
lanes. The plan expected the loop
registers' own gates to carry the quarter-load target, since a lane's root gate
stays open nearly all the time at a quarter of the rate. The figures say that
they do not close often enough.

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - cells (mW)
     - SRAMs at the assumed power (mW), estimate
   * - ``test=workload``
     - 9,197 to 16,138
     - 54.97
     - 21.12
   * - ``test=quarter``
     - 9,921 to 21,002
     - 25.74
     - 5.30
   * - ``test=idle``
     - 7,966 to 11,966
     - 3.25
     - 0.00

The activity covers every pin (100 % annotated from the dump's nets), at the
typical corner, with the final parasitics of both levels.

Clock insertion across the lane boundary
----------------------------------------

The top's tree reaches the lane clock pins 298 to 322 ps after the clock port at
SS. The lanes' registers then see the clock 2.0, -20.9, -5.8 and -22.2 ps from
the mean of the top's registers (567.1 ps), and at FF 2.3, -10.1, -3.5 and
-12.0 ps from 292.4 ps. Lanes 1 and 3, east of the channel, are early by about
21 ps at SS. The boundary paths still meet setup and hold flat.

Scan flush in Verilator
-----------------------

The first version of the scan flush built the netlists with cell models from the
Liberty functions in Verilator. It passed on the lane, but on the top every chain
came out wrong in about half of its bits, lane chains included, while the same
netlists and bench in the four-state simulator with the kit's cell models shift
every bit. We moved the flush to the simulator, which also takes 9 s for the top
instead of 14 minutes. The cause of the Verilator result was not found. The power
runs still use Verilator, and the bench passed in all three runs on both
netlists.

Not checked
-----------

* The figures rest on the flow's own extraction. The sign-off command's
  parasitics were not there for a comparison.
* The flat timing reads one set of parasitics for both corners, since the kit
  has one set of extraction rules.
