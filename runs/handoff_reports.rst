Hand-off reports on the layouts of dea8df8
==========================================

The first ``make reports`` ran in a build folder that started empty. Both
levels were built with ``make lane-views lane-gds top-views top-gds top-bumps``
(8 minutes 20 seconds at three threads), then the power check built its bench
on both final netlists (45 minutes at two threads). The layout inputs are those
of dea8df8; the later commits change only scripts and documents. The pages are
``runs/power_report.rst`` and ``runs/ir_report.rst``, from the run
reports-00726cb.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - bench runs with dumps, three power sessions, six IR sessions
     - 692 s
   * - the same with the power check's figures kept
     - 45 s
   * - ``make views`` on built layouts
     - 2.5 s

Power
-----

Full load draws 66.89 mW, of which 45.77 mW is standard cells at TT and
21.12 mW the SRAMs at the assumed figures for their enabled cycles. A lane
draws 13.9 mW, and the top's own logic 11.3 mW. Idle standard-cell power is
5.6% of full load and quarter load 40.5%, which is still over 40% (the open
item on quarter-load power, 41.0% at acd88a2). Flops behind a gate are 99.5%,
and no SRAM is enabled in an idle cycle.

Static IR drop
--------------

The combined drop at 1.25 times full load is 1.780% on VDD and 1.572% on VSS,
within the specification's 3%. The top's own drop at full load is 1.300% and
1.131%, within its 2.1%. The lane's own drop on VDD is 0.348%, over its 0.3%
share, and 0.291% on VSS::

   ir_report workload x1 VDD: top 9.10 mV, lane 2.44 mV (u_lane0), combined 9.97 mV at 66.89 mW
   ir_report workload x1.25 VDD: top 11.38 mV, lane 3.05 mV (u_lane1), combined 12.46 mV at 83.61 mW
   ir_report combined at 1.25 times full load, VDD 1.780% <= 3% PASS

The lane's worst point is the east end of rows 346 and 347, at (90.3, 93.7) in
the lane, just east of the key SRAM and above the lane's last M6 strap (92.55 to
92.84 um). Two clock buffers stand there, ``clkbuf_leaf_63__05273_`` (18.0 uW)
and ``clkbuf_4_9__f__05273_``. It is the place where the lane failed IR at
acd88a2. A whole sign-off run of the lane on these layouts, made in this build
folder, found its worst drop at the same two buffers: 1.01 mV (0.145%), with
``clkbuf_leaf_63__05273_`` at 9.8 uW. Its activity is averaged over the whole
17,611 ns of ``test=workload``, reset and drain included, where the power check
takes the 6,941 ns of steady traffic, so the buffer draws 18.0 uW here against
9.8 uW there. The split is the plan's, and the lane's own sign-off run judges
it at its own power, so the report does not fail on it. The lane's share at
steady full load needs a strap above row 346, or the two buffers moved off the
row end. No fix was tried here.

The top's worst point is ``clkbuf_macro_1`` (18.8 uW) at a short row end at
(228.7, 176.9), 9.10 mV on VDD.

Not checked
-----------

* The power check's stop on a dump without toggles has not been run on one.
* ``make views`` ran in this worktree after the build above, not from a fresh
  clone. Its three SPEF files of a level are copies of one extraction, since
  the PDK has one rule set.
* Each analysis feeds the lane over its whole M6 pins. The router warns that
  the M1 and M2 ends of each lane's supply pins join no top wire (0.0% of the
  pin's area), and joins them to the nearest metal inside the lane.
