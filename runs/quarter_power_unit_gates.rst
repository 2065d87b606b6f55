Quarter-load power and unit clock gates
=======================================

At dea8df8 the chip's quarter-load standard-cell power was 40.5% of full load
(18.551 of 45.768 mW at TT, ``make check-power`` on both final netlists) against
the 40% target, and we aim under 39% so that later timing repair cannot push it
over. We read the power of every instance with the activity of ``test=quarter``
and ``test=workload`` (the power check's set-up, then ``report_power -instances``)
and grouped it by module and by the gate that drives each clock buffer. The
figures below are for ``u_lane0``, and the other lanes match it.

.. list-table::
   :header-rows: 1

   * - quarter load, one lane
     - cells
     - mW
   * - buffers of the root gate's tree, up to the register gates
     - 79
     - 0.786
   * - register gates, clock pins on that tree
     - 247
     - 0.145
   * - buffers below the register gates
     - 583
     - 0.239
   * - queue flops, with the 128 matrix flops clocked in every cycle
     - 1,505
     - 0.200
   * - exit-side read into ``exit_side`` and ``exit_info``
     - 482
     - 0.245

At the top, the ingress flops took 0.311 mW, because the port register loaded
in every cycle with ``s_axis_tready`` high. The top's own tree above its gates
took 0.570 mW (102 buffers) and the part that it shares with the branches to the
lanes 0.188 mW. The root gate of every lane was open in nearly every cycle, as
the earlier record found, so whatever hangs on the root gate's tree is paid at
any load.

Changes
-------

All four are RTL changes after the freeze, with this reading and the record
Quarter-load power and the size of the clock gates as their reason.

* 1c36ed4: the queue's order and dependency matrices behind an explicit gate
  that opens when a request moves into an entry.
* 541322d: the ingress port register loads only on a transfer. Its flops stay
  behind an inferred gate (top 95.5% gated, as before).
* ec0ac45 and f8e3e7b: the exit-side read. Qualifying the read selects with
  ``leaving`` (ec0ac45) did nothing (0.245 mW a lane before, 0.250 mW after),
  because synthesis factored ``leaving`` out of the multiplexer and left its
  select on the position counter. In f8e3e7b the read index is a two-bit
  register that moves in the cycle before a block leaves, and the cone fell to
  0.003 mW a lane.
* 3fbc388: a unit gate below the root gate for the queue, the entry stages,
  each context bank with its SRAM clock, the response buffer, the key writes,
  and the loop's position records with the exit stage. Each enable is formed
  from registers only, and each unit asserts in simulation that none of its
  registers would load while its gate is closed. The root gate's tree went from
  79 buffers and 424 sinks to 24 buffers and 62 sinks.

To see an assertion fire, we left ``!req_ready`` out of the queue gate's enable
in a copy of the RTL and ran the lane testbench (``tests/lane/run.sh``). It
stopped at the end of reset, with ``req_ready`` held low by the closed gate::

   [10000] %Error: ice_lane_queue.sv:252: Assertion failed in ice_lane_tb.dut.u_queue: queue register loads while the queue clock is closed

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - dea8df8
     - 3fbc388
     - f8e3e7b
   * - quarter load
     - 40.5% (18.551 mW)
     - 33.6% (14.711 mW)
     - 31.8% (13.781 mW)
   * - idle
     - 5.6% (2.579 mW)
     - 4.1% (1.791 mW)
     - 4.3% (1.883 mW)
   * - full load
     - 45.768 mW
     - 43.818 mW
     - 43.383 mW
   * - clock network, quarter and full load
     - 5.853 and 9.139 mW
     - 3.297 and 7.391 mW
     - 3.504 and 7.742 mW
   * - one lane's clock network at quarter load
     - 1.205 mW
     - 0.585 mW
     - 0.626 mW
   * - SRAMs enabled in idle cycles
     - none of 17
     - none of 17
     - none of 17
   * - flops behind gates, lane, top, overall
     - not measured
     - 100%, 95.5%, 99.5%
     - 100%, 95.5%, 99.5%
   * - lane setup and hold, flow's final reports
     - +55.2 ps, +10.3 ps
     - +39.1 ps, +10.7 ps
     - +35.8 ps, +8.4 ps
   * - top hold, flow's final reports
     - +9.5 ps
     - +10.8 ps
     - +9.5 ps

Both columns come from ``make lane-views lane-gds top-views`` and ``make
check-power`` at the commit named, and the gated shares from ``make
check-targets``. The clock network is the timer's Clock group. At 3fbc388 the
root gate's tree of a lane took 0.221 mW and the clock pins of its 52 gates
0.060 mW, and the trees below the unit gates 0.054 mW together. The queue flops
fell to 0.043 mW and the ingress flops to 0.077 mW. The SRAM power of the
context banks in the timer's report fell too, since their clock pins now toggle
only with the bank gate open, but the check's SRAM estimate counts enabled
cycles and did not change (5.30 mW at quarter load).

The lane bench (``tests/lane/run.sh``), the top bench (``make sim``, 11 of 11),
the equivalence of the placed lane (``make ci-equiv-lane``), the four-state runs,
the scan flush of both levels and the targets check pass at 3fbc388 and again at
f8e3e7b. Sign-off's design, bench, coverage and mutant groups pass on the lane
at 3fbc388 (run power-lane-bench, 28 of 30 and 19 of 20 mutants caught) and at
f8e3e7b (run power-lane-bench-f8e3e7b, 28 of 30 and 20 of 20), and on the top
in run power-top-bench (28 of 30 and 19 of 20), which started at 3fbc388 while
the loop change of f8e3e7b arrived during its mutant step. Sign-off's timing
groups pass on the lane's final layout at both commits (runs power-lane-timing
and power-lane-timing-f8e3e7b: setup +49.2 and +43.5 ps, hold +10.1 and
+8.6 ps). At f8e3e7b they pass on the top too (run power-top-timing, with the
lane's timing views: setup +25.7 ps, hold +9.1 ps), and the flat timing check
(``make check-flat-timing``) gives +23.2 ps setup and +8.4 ps hold across both
levels. The earlier whole run had +14.4 ps at the top and +16.5 ps flat.

The top's setup figures first read from the flow's final reports here were the
slack of the first path in the report, a clock-crossing path under a maximum
delay, not the worst one; at dea8df8 the worst was -16.4 ps (run record The
response loop across the lanes). With the lane's ``rsp_ready`` budget and this
branch merged (319588c), the flow's final reports give the lane +31.0 ps of
setup and +8.9 ps of hold, and the top +31.6 ps and +9.3 ps.

Not done
--------

The top has no unit gates. Its own tree above its gates took 0.570 mW at
quarter load, about 1.3% of full load, and its data units (ingress, flow table,
dispatcher, reorder buffer, egress) all work at a quarter of the beat rate, so a
unit gate there would stay open much of the time. With the chip at 31.8% we
left it. The gated share at dea8df8 was not measured on this branch; the last
whole run put it at 99.5% (lane 100%, top 95.5%).
