Lane standard-cell area by class (reports-d799007)
==================================================

Written by scripts/area_classes.py from the layout of ``ice_lane`` in ``build/ice_lane/final.def`` (sha256 b196422ceab2ebd1) and its netlist ``build/ice_lane/final.v``, with cell sizes from the LEF files; build/ is the build folder rel14d-build::

   python3 scripts/area_classes.py --def build/ice_lane/final.def --netlist build/ice_lane/final.v --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef --title 'Lane standard-cell area by class (reports-d799007)' --out build/reports/area_lane.rst --json build/reports/area_lane.json

Standard-cell area by class. Each cell is counted once, in the first class that takes it, in the order of the rows down to flops; the rest is logic, by unit. Fillers, decaps and macros are not standard-cell area and are left out. Shares are of the total.

=====================  ======  =======  ======
class                  cells   um2      share
=====================  ======  =======  ======
taps                    1,667     48.6    0.9%
ties                      128      5.6    0.1%
spare cells               378     48.1    0.9%
hold buffers            1,055     69.9    1.3%
repair buffers          3,825    321.9    6.1%
clock-tree buffers        791    119.5    2.3%
port buffers              305     26.7    0.5%
write-data gates          260     22.3    0.4%
ECO repair                  0      0.0    0.0%
clock gates               256     70.9    1.3%
flops                   7,526  2,742.8   51.9%
logic: u_loop           8,321    961.8   18.2%
logic: u_context        2,913    313.8    5.9%
logic: u_entry          1,115    119.5    2.3%
logic: u_out              713     80.8    1.5%
logic: u_queue            610     50.0    0.9%
logic: u_key_store        674     48.3    0.9%
logic: u_guard             81      7.3    0.1%
logic: u_clock_gate         2      0.1    0.0%
logic: top-level glue   2,414    222.8    4.2%
total                  33,034  5,281.0  100.0%
=====================  ======  =======  ======

* Scan adds 548.2 um2 of the flops' 2,742.8 um2: 7,520 scan flops, each against the plain flop of the same drive and Vt, which is the scan flop without its scan mux (SDFHx1 against DFFHQNx1, SDFHx2 against DFFHQNx2).
* Not counted: 35,971 filler and decap cells, 3,863.4 um2; macros 3 fakeram7_64x256, 4,668.3 um2.
* Utilisation as the plan defines it (taps and buffers included, fill excluded, over core area less macro area): 55.5%, 5,281.0 um2 over 9,507.8 um2 (core 150.012 x 94.500 um, the box around the rows, less 4,668.3 um2 of macros).
* Without the taps' 48.6 um2, as the own target check counted up to release 1.2: 55.0%, 5,232.4 um2 over 9,507.8 um2.
* Write-data gates: ECO cells (AND2, NOR2) whose output drives an SRAM's write-data pin, directly or through hold and repair buffers, and synthesised cells in the write data's combinational fan-in that take the scrub enable (the nets of the scan guards' ``u_scrub_enable`` buffers, 1 here, through buffers and inverters): 260 synthesised, 260 of them in SRAM wrappers. The 768 write-data pins of 3 SRAMs are driven, through the buffers that layout added, by these cells: logic: u_context 384 (INVx1 142, INVxp67 98, INVx3 68, INVx2 64, ...); write-data gates 256 (AND2x2 128, NOR2x1 67, NOR2xp67 46, NOR2xp33 15); ties 128 (TIELOx1 128).
* Repair buffers: 1,217 of them (121.2 um2) are not buffers or inverters but logic that repair rebuilt in place of synthesised cells (XNOR2xp5 199, AO22x1 152, XOR2xp5 140, NAND2xp5 133, NAND2xp33 93, NOR2xp33 74, ...).
* Flops by unit: u_key_store 607.3 um2 (1,666), u_context 582.5 um2 (1,598), u_loop 572.6 um2 (1,571), u_queue 548.6 um2 (1,505), u_out 304.4 um2 (835), u_entry 118.1 um2 (324), u_guard 8.3 um2 (24), top-level 1.1 um2 (3).
* Hold buffers by what their chain of hold buffers ends on: flop D 291 (21.4 um2); write-data gates 245 (17.6 um2); flop SI 254 (14.9 um2); logic 208 (12.7 um2); SRAM wd_in 31 (1.8 um2); repair buffers 26 (1.6 um2); by what drives the chain: flop QN 488; logic 341; port buffers 190; write-data gates 24; repair buffers 12.
* Names by class: taps (by master) ``PHY_EDGE_ROW_...`` 1,058 (30.9 um2), ``TAP_TAPCELL_ROW_...`` 609 (17.8 um2); spare cells ``spare<n>_...`` 378 (48.1 um2); hold buffers ``hold<n>`` 1,055 (69.9 um2); repair ``rebuffer<n>`` 2,548 (198.0 um2), ``remap<n>`` 1,276 (123.8 um2), ``load_slew<n>`` 1 (0.1 um2); clock tree ``clkbuf_leaf_...`` 690 (98.5 um2), ``clkbuf_...`` 101 (21.0 um2); port buffers ``output<n>`` 144 (14.7 um2), ``input<n>`` 161 (12.0 um2); ECO none. Ties, clock gates and flops by master; logic by the unit ``u_<name>``, or top-level glue.
