Own sign-off checks on bad inputs
=================================

Each of our own sign-off scripts must fail, with a plain message and a non-zero
exit, when its target is missed or when it cannot read its input. We ran each
one on copies of the routed lane and placed top that were broken on purpose, and
on missing files. The copies live in ``build/checks/bad/`` and are not part of
the project. Every run below ended with exit status 1 from the script and 2 from
make.

Scan flush
----------

We tied the scan input of one flop (``u_loop.g_unit[1].u_round.state_q[7]``) low
in a copy of the final lane netlist. The chain trace stops at the flop before it,
whose output now reaches no scan input, so the script fails before it simulates::

   make check-scan-lane CHECK_LANE_NETLIST=build/checks/bad/lane_cut_chain.v
   ice_lane chain 0: 1877 flops on clk, inverted
   scan_flush ice_lane broken: net u_loop.g_unit[1].u_round._0032_ reaches nothing FAIL

The routed lane from before the scan step joined the clock-gate test enables to
``scan_en`` has every chain intact in structure, but 929 inferred gates with their
test enable tied low. The trace notes the gates, and the simulation fails, because
the flops behind a closed gate never take a clock and stay unknown::

   make check-scan-lane CHECK_LANE_NETLIST=build/checks/bad/lane_older_route.v
   ice_lane: 929 clock gates of chain flops have a test enable that is not scan_en, first u_context.u_ctx0.clockgate$_1
   chain 0: 1877 flops, inverted, 258 mismatches in 258 bits
   chain 1: 1878 flops, true, 257 mismatches in 257 bits
   chain 2: 1877 flops, inverted, 258 mismatches in 258 bits
   chain 3: 1878 flops, true, 257 mismatches in 257 bits
   SCAN FAIL 4 chains
   scan_flush ice_lane FAIL

A copy of that netlist with the 929 test enables rewired to ``scan_en`` passed
with no mismatch. A missing netlist fails at once::

   scan_flush ice_lane broken: missing input build/checks/bad/missing.v FAIL

Four-state simulation
---------------------

We tied the data input of the lane's reset register (``reset$_DFF_P_``) low, so
that ``rst_n`` never reaches the lane's logic. Every control output stays
unknown, and the bench's watchdog ends the run::

   make check-xcheck-netlists CHECK_LANE_NETLIST=build/checks/bad/lane_no_reset.v
   X at clk edge 4 (3.5 ns): req_ready x rsp_valid x busy x
   ERROR: tb/ice_lane_xcheck_tb.sv:83: the run did not end within 2 us
   xcheck lane_netlist FAIL

With no top netlist the check stops after the lane::

   xcheck cannot read build/caraway_ice/final.v FAIL

Flat timing
-----------

We gave the lane's final parasitics to the older routed netlist, whose net names
differ. The annotation check counts the loaded nets that the file does not
cover, and the slack without them is wrong as well::

   make check-flat-timing-lane CHECK_LANE_NETLIST=build/checks/bad/lane_older_route.v \
     CHECK_LANE_SPEF=build/checks/snapshot/ice_lane/final.spef
   flat_timing unannotated loaded nets 15661 == 0 FAIL
   flat_timing ice_lane func_SS setup -146.9 ps >= 0 FAIL
   flat_timing ice_lane func_FF hold -6.0 ps >= 0 FAIL
   flat_timing ice_lane shift_FF hold -6.0 ps >= 0 FAIL
   flat_timing ice_lane 4 checks FAIL

A missing parasitics file fails before anything is read::

   flat_timing cannot read input 'build/checks/bad/missing.spef' FAIL

Targets
-------

We moved ``u_lane1`` 2 um east in a copy of the placed top DEF. The channel
between lanes 0 and 1 then measures 11.83 um::

   make check-targets CHECK_TOP=build/caraway_ice/3_place CHECK_TOP_DEF=build/checks/bad/top_wide_channel.def
   check_targets channel u_lane0 to u_lane1 11.83 um <= 10 um FAIL
   check_targets channel u_lane2 to u_lane3 9.83 um <= 10 um PASS

With no top layout the top's figures and both overall shares fail::

   check_targets top layout: cannot read build/caraway_ice/final.def: No such file or directory FAIL
   check_targets slvt_share overall needs both levels FAIL
   check_targets gated_flops overall needs both levels FAIL

Power
-----

A missing parasitics file fails before the bench is built::

   make check-power-lane CHECK_LANE_SPEF=build/checks/bad/missing.spef
   power cannot read input 'build/checks/bad/missing.spef' FAIL

The first run of the power check on the lane also failed, as it should, when
the activity dump named a scope that the dump file does not hold::

   [ERROR STA-0800] build/checks/power/ice_lane/idle.vcd the file has no scope caraway_ice_tb/dut/u_lane0
   power idle: power not reported, see build/checks/power/ice_lane/idle_power.log FAIL
   power idle sram_enables not counted FAIL

Hand-off reports
----------------

Both report scripts read the figures that the power check writes, so a power
check that stops leaves them nothing to read. With a missing top parasitics
file the power check gives up before its bench, and each report fails in
turn::

   make reports CHECK_TOP_SPEF=build/checks/bad/missing.spef
   power cannot read input 'build/checks/bad/missing.spef' FAIL
   power_report cannot read the checks' figures: [Errno 2] No such file or directory: 'build/checks/power/caraway_ice/figures.json' FAIL
   ir_report cannot read input 'build/checks/power/caraway_ice/figures.json' FAIL
   reports: 2 failed

We gave the IR report the routed layouts of 53f7f51, from before the lane lost
``rsp_tag``, with the power of the current netlists (``OLD`` is a build folder
of that commit). Instance names differ
after the new synthesis, and the script stops at the first session::

   make ir-report CHECK_TOP_LAYOUT=$OLD/caraway_ice/final.odb CHECK_LANE_LAYOUT=$OLD/ice_lane/final.odb
   ir_report caraway_ice: 42547 of 382320 instances in build/checks/power/caraway_ice/workload_instances.tsv are not in the layout, see build/reports/ir/workload_top.txt.log FAIL

The power check also fails a run whose dump has no toggles (zero switching
power). That path has not been run on such a dump.

Abstracts
---------

``make views`` checks each abstract before it copies it. We removed the VSS pin
from a copy of the lane's LEF, and in another copy moved ``busy`` from the south
edge to the north edge. The script was run by hand here, and exited with 1::

   python3 scripts/check_abstract.py --lef build/checks/bad/lane_no_vss.lef --macro ice_lane \
     --side '*=south' --supply VDD=POWER=M6 --supply VSS=GROUND=M6
   check_abstract ice_lane VSS: no pin, 0 shapes on M6 FAIL
   check_abstract ice_lane 1 checks FAIL

   check_abstract ice_lane 305 signal pins, 1 off their edge, first busy (wanted south) FAIL
   check_abstract ice_lane 1 checks FAIL

A missing LEF fails at once::

   check_abstract cannot read build/checks/bad/missing.lef: No such file or directory FAIL

Summary
-------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scan flush
     - one scan input tied low
     - FAIL, chain broken at ``u_round._0032_``
   * - scan flush
     - clock-gate test enables tied low
     - FAIL, every compared bit wrong on 4 chains
   * - scan flush
     - missing netlist
     - FAIL
   * - four-state
     - lane reset register cut from ``rst_n``
     - FAIL, outputs unknown from edge 4
   * - four-state
     - missing top netlist
     - FAIL
   * - flat timing
     - parasitics of another netlist
     - FAIL, 15,661 loaded nets unannotated
   * - flat timing
     - missing parasitics
     - FAIL
   * - targets
     - lane moved 2 um
     - FAIL, channel 11.83 um
   * - targets
     - missing top layout
     - FAIL
   * - power
     - missing parasitics
     - FAIL
   * - power
     - dump without the measured scope
     - FAIL
   * - power and IR reports
     - missing top parasitics
     - FAIL, no figures to read
   * - IR report
     - layouts of an earlier netlist
     - FAIL, 42,547 instances not in the layout
   * - abstract
     - lane LEF without VSS
     - FAIL
   * - abstract
     - lane pin moved to the north edge
     - FAIL
   * - abstract
     - missing LEF
     - FAIL

Not run on a bad input: the top scan flush, the flat power run, and the power
check on a dump without toggles. The first two take the same paths as the
lane's for a missing file or a broken chain.
