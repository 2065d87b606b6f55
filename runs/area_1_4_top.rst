Top standard-cell area by class (reports-d799007)
=================================================

Written by scripts/area_classes.py from the layout of ``caraway_ice`` in ``build/caraway_ice/final.def`` (sha256 ceaf5c92dbb1a8ae) and its netlist ``build/caraway_ice/final.v``, with cell sizes from the LEF files; build/ is the build folder rel14d-build::

   python3 scripts/area_classes.py --def build/caraway_ice/final.def --netlist build/caraway_ice/final.v --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef --lef build/ice_lane/ice_lane.lef --title 'Top standard-cell area by class (reports-d799007)' --out build/reports/area_top.rst --json build/reports/area_top.json

Standard-cell area by class. Each cell is counted once, in the first class that takes it, in the order of the rows down to flops; the rest is logic, by unit. Fillers, decaps and macros are not standard-cell area and are left out. Shares are of the total.

=============================  ======  =======  ======
class                          cells   um2      share
=============================  ======  =======  ======
taps                            4,918    143.4    4.7%
ties                               42      1.8    0.1%
spare cells                       682     78.0    2.6%
hold buffers                    3,174    243.3    8.0%
repair buffers                  3,318    277.2    9.1%
clock-tree buffers                543     76.3    2.5%
port buffers                      341     43.4    1.4%
write-data gates                   27      2.0    0.1%
ECO repair                          0      0.0    0.0%
clock gates                       151     41.8    1.4%
flops                           3,666  1,335.2   43.9%
logic: u_rob                    3,170    336.9   11.1%
logic: u_flow_table             1,746    163.2    5.4%
logic: u_dispatch               1,110    121.6    4.0%
logic: u_egress                   612     60.3    2.0%
logic: u_ring_node                327     22.7    0.7%
logic: u_cfg_cdc                  314     22.2    0.7%
logic: u_ring_guard                85      7.0    0.2%
logic: u_core_guard                80      6.6    0.2%
logic: u_ingress                   16      1.1    0.0%
logic: u_cfg                        1      0.1    0.0%
logic: u_core_exit_ring_sync        2      0.1    0.0%
logic: u_ring_exit_core_sync        2      0.1    0.0%
logic: u_core_reset_ring_sync       1      0.0    0.0%
logic: u_core_reset_sync            1      0.0    0.0%
logic: u_ring_reset_core_sync       1      0.0    0.0%
logic: u_ring_reset_sync            1      0.0    0.0%
logic: top-level glue             881     55.7    1.8%
total                          25,212  3,040.2  100.0%
=============================  ======  =======  ======

* Scan adds 266.1 um2 of the flops' 1,335.2 um2: 3,650 scan flops, each against the plain flop of the same drive and Vt, which is the scan flop without its scan mux (SDFHx1 against DFFHQNx1, SDFHx2 against DFFHQNx2, SDFHx3 against DFFHQNx3).
* Not counted: 79,853 filler and decap cells, 20,238.3 um2; macros 3 fakeram7_256x32, 2 fakeram_256x128, 4 ice_lane, 60,890.9 um2.
* Utilisation as the plan defines it (taps and buffers included, fill excluded, over core area less macro area): 12.3%, 3,040.2 um2 over 24,777.0 um2 (core 309.852 x 276.480 um, the box around the rows, less 60,890.9 um2 of macros).
* Without the taps' 143.4 um2, as the own target check counted up to release 1.2: 11.7%, 2,896.8 um2 over 24,777.0 um2.
* Write-data gates: ECO cells (AND2, NOR2) whose output drives an SRAM's write-data pin, directly or through hold and repair buffers, and synthesised cells in the write data's combinational fan-in that take the scrub enable (the nets of the scan guards' ``u_scrub_enable`` buffers, 1 here, through buffers and inverters): 27 synthesised, 26 of them in SRAM wrappers. The 352 write-data pins of 5 SRAMs are driven, through the buffers that layout added, by these cells: logic: u_rob 244 (AO21x2 105, AO221x2 86, AO221x1 40, AO21x1 13); ties 42 (TIELOx1 42); logic: u_flow_table 32 (AND2x2 16, AO32x2 10, OAI22xp33 4, OAI22xp5 2); write-data gates 22 (NOR2xp33 12, NOR2xp67 5, NOR2x1 3, AND2x2 2); repair buffers 12 (AO21x2 10, OR2x2 1, AO221x2 1).
* Repair buffers: 228 of them (21.3 um2) are not buffers or inverters but logic that repair rebuilt in place of synthesised cells (AND2x2 21, NAND2xp5 17, NOR2xp33 15, AO21x2 15, OR2x2 11, OA21x2 10, ...).
* Flops by unit: u_dispatch 321.2 um2 (881), u_flow_table 223.4 um2 (613), u_rob 214.3 um2 (588), u_egress 205.2 um2 (563), u_ring_node 162.6 um2 (446), u_ingress 101.0 um2 (277), u_cfg_cdc 83.8 um2 (230), u_core_guard 9.2 um2 (27), u_ring_guard 8.6 um2 (25), top-level 1.1 um2 (3), u_core_exit_ring_sync 0.7 um2 (2), u_core_reset_ring_sync 0.7 um2 (2), u_core_reset_sync 0.7 um2 (2), u_ring_exit_core_sync 0.7 um2 (2), u_ring_reset_core_sync 0.7 um2 (2), u_ring_reset_sync 0.7 um2 (2), u_cfg 0.4 um2 (1).
* Hold buffers by what their chain of hold buffers ends on: flop D 1,740 (141.2 um2); logic 845 (60.7 um2); repair buffers 470 (34.0 um2); flop SI 96 (5.8 um2); SRAM wd_in 11 (0.8 um2); logic and repair buffers 5 (0.3 um2); port buffers 5 (0.3 um2); SRAM addr_in 2 (0.2 um2); by what drives the chain: logic 1,469; ice_lane rsp_data 767; port buffers 564; repair buffers 196; flop QN 169; input port 4; write-data gates 3; ice_lane rsp_rob 2.
* Names by class: taps (by master) ``PHY_EDGE_ROW_...`` 3,640 (106.1 um2), ``TAP_TAPCELL_ROW_...`` 1,278 (37.3 um2); spare cells ``spare<n>_...`` 682 (78.0 um2); hold buffers ``hold<n>`` 3,174 (243.3 um2); repair ``rebuffer<n>`` 2,551 (215.7 um2), ``load_slew<n>`` 475 (35.6 um2), ``remap<n>`` 268 (23.1 um2), ``max_length<n>`` 24 (2.7 um2); clock tree ``clkbuf_...`` 237 (40.3 um2), ``clkbuf_leaf_...`` 306 (36.0 um2); port buffers ``output<n>`` 194 (29.3 um2), ``input<n>`` 147 (14.1 um2); ECO none. Ties, clock gates and flops by master; logic by the unit ``u_<name>``, or top-level glue.
