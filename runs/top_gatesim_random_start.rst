Unit gate checks from a random start
====================================

The whole run of the top from a clean checkout of 535060a failed ``gatesim``
on every run, from the random starts and from all ones, with an error from one
of the lane's own simulation checks::

   fail synth/test=workload: fails from seed2, seed3, ones: %Error: ice_lane_loop.sv:209: Assertion failed in caraway_ice_tb.dut.u_u_lane3.u_loop: exit read index differs from the leaving block's position
   [1000] %Error: ice_lane_loop.sv:209: Assertion failed in caraway_ice_tb.dut.u_u_lane3.u_loop: exit read index differs from the leaving block's position

At the top the lanes are simulated as their RTL, checks included, while sign-off
fills every register with random values (or ones) before the bench starts. The
error came at the first clock edge, at 1 ns, before any reset had acted: the
loop's stage registers held a leaving block and the read index held another
value. The checks that came with the unit clock gates (a unit must not load
while its gate is closed, and the exit read index must match the leaving
block) are only true after a reset, and the older check of the loop was
guarded by the reset register alone, which is itself random at that edge. The
lane's own whole run passed, since its gate-level runs use the lane's netlist,
which has no checks, and the runs of the design, bench and mutant groups start
from zeros.

Each unit's checks now start after the first reset seen by the unit: a
simulation-only flag, set to 0 at time zero and to 1 by a reset, guards them.
Synthesis does not see the flag, and the netlists do not change.

.. list-table::
   :header-rows: 1

   * - run
     - gate-level runs of the top
   * - whole run of the top at 535060a (clean checkout)
     - 0 of 22 pass
   * - gatesim-armed, ``--only gatesim`` with the checks armed by reset
     - 22 of 22 pass
