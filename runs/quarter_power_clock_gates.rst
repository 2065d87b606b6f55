Quarter-load power and the size of the clock gates
==================================================

The first own-check run put the chip's quarter-load standard-cell power at
46.8% of full load (25.74 of 54.97 mW at TT) against the 40% target. We read
the power of every clock cell and every register of the routed netlists with the
activity of ``test=quarter`` and ``test=workload`` (``report_power -instances``
in the timer, after the same set-up as the power check) and grouped it by net
and by module.

The clock network took 12.81 mW at quarter load and 18.31 mW at full load.
Below the gates it scaled with the load (a loop register's gate was open in a
quarter of the cycles, as it should be). Above them it did not:

.. list-table::
   :header-rows: 1

   * - part of the clock network
     - cells
     - quarter (mW)
     - full (mW)
   * - each lane's tree from its root gate to the register gates
     - 87 buffers a lane
     - 1.69 a lane
     - 1.69 a lane
   * - the gate cells themselves, four lanes
     - 3,720
     - 2.27
     - 2.87
   * - the top's tree on ``clk`` above its gates
     - 98 buffers
     - 0.92
     - 0.92

A lane's root gate is open in every cycle at quarter load. A simulation of the
RTL with counters bound into each lane showed, over the quarter window of 11,081
cycles, ``busy`` and the loop's pending flag high in all of them while the lane
took 396 blocks, one every 28 cycles. An AES-256 block stays 28 cycles in the
loop, so at a quarter of the rate the next block arrives as the last one
leaves, and the root gate cannot close. What can be saved is the part of the
tree that the root gate feeds.

Synthesis had used ICGx1, whose drive split every enable's register into sets
of eight bits: 929 gates a lane, each a sink of the tree above the gates. With
ICGx2 and at most 32 bits a gate, the lane has 247 gates (25,279 cells, from
26,199). Without ``-max_bits`` the synthesis estimate adds a tree behind each
gate and splits the sets again on timing (517 gates). The top went from 299 to
86 inferred gates.

.. list-table::
   :header-rows: 1

   * - measurement
     - ICGx1, 8 bits a gate
     - ICGx2, up to 32 bits
   * - lane alone in the top's RTL (``make check-power-lane``)
     - 44.4% (5.44 of 12.24 mW)
     - 38.3% (3.86 of 10.08 mW)
   * - chip, both routed netlists (``make check-power``)
     - 46.8% (25.74 of 54.97 mW)
     - 41.5% (18.97 of 45.67 mW)
   * - clock network, quarter and full load
     - 12.81 and 18.31 mW
     - 6.30 and 9.20 mW
   * - idle
     - 5.9%
     - 5.6%

The chip figures after the change come from commit e657536, with the lane at
350 rows. The final figure is the one of the whole ``make signoff`` run in the
README.

What still does not scale with the load, from the same per-instance reading:

* each lane's tree above its gates, 95 buffers and 0.91 mW a lane;
* the lane queue's order and dependency matrices, 128 flops a lane, clocked in
  every cycle (0.57 mW over four lanes at either load). Written bit by bit, each
  bit has an enable of its own, and sets under eight bits get no gate;
* the top's tree above its gates, 0.66 mW;
* the loop's exit-side read, whose index follows the free-running position
  counter, so the 128-bit read toggles in every cycle;
* the ingress port register, which loads in every cycle that the port is ready,
  also when ``s_axis_tvalid`` is low, and so takes the bench's idle data.

Quarter load stays a listed miss. We tried the queue matrices in a separate
build of e83eb44 (not landed). Written to load whole under one enable, they
still got no gate: synthesis found each bit's own hold condition again (135 bits
in small sets instead of 141). Behind an explicit gate that opens when an entry
is written, they took the chip from 41.5% to 40.3% (18.43 of 45.69 mW), still
over the target. The ingress port register and the exit-side read would take
about 0.2 and 0.3 mW more at quarter load, by the same per-instance reading,
which brings the estimate to about 39.5%. These are RTL changes after the
freeze, with this record as their reason.
