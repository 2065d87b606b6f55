Lane standard-cell area by class, release 1.2 (run release_1_2b)
================================================================

Written by scripts/area_classes.py from the layout of ``ice_lane`` in ``build/eco/ice_lane/final.def`` (sha256 98a6a6215fb53987) and its netlist ``build/eco/ice_lane/final.v``, with cell sizes from the LEF files; build/ is the build folder rel12b-build::

   python3 scripts/area_classes.py --def build/eco/ice_lane/final.def --netlist build/eco/ice_lane/final.v --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef --title 'Lane standard-cell area by class, release 1.2 (run release_1_2b)' --out runs/area_1_2_lane.rst

Standard-cell area by class. Each cell is counted once, in the first class that takes it, in the order of the rows down to flops; the rest is logic, by unit. Fillers, decaps and macros are not standard-cell area and are left out. Shares are of the total.

=====================  ======  =======  ======
class                  cells   um2      share
=====================  ======  =======  ======
taps                    1,667     48.6    0.9%
ties                      128      5.6    0.1%
spare cells                 0      0.0    0.0%
hold buffers            3,387    274.5    4.9%
repair buffers          2,909    245.3    4.4%
clock-tree buffers        746    115.2    2.1%
port buffers              305     31.1    0.6%
write-data gates          640     58.8    1.1%
ECO repair                119     10.0    0.2%
clock gates               256     70.9    1.3%
flops                   7,523  2,741.7   49.3%
logic: u_loop           8,921  1,102.8   19.8%
logic: u_context        2,724    307.8    5.5%
logic: u_entry          1,190    128.1    2.3%
logic: u_out              731     84.3    1.5%
logic: u_queue            598     50.7    0.9%
logic: u_key_store        672     48.0    0.9%
logic: u_guard             70      6.1    0.1%
logic: u_clock_gate         2      0.1    0.0%
logic: top-level glue   2,470    232.7    4.2%
total                  35,058  5,562.4  100.0%
=====================  ======  =======  ======

* Scan adds 548.0 um2 of the flops' 2,741.7 um2: 7,517 scan flops, each against the plain flop of the same drive and Vt, which is the scan flop without its scan mux (SDFHx1 against DFFHQNx1, SDFHx2 against DFFHQNx2).
* Not counted: 34,835 filler and decap cells, 3,582.0 um2; macros 3 fakeram7_64x256, 4,668.3 um2.
* Utilisation as the plan defines it (taps and buffers included, fill excluded, over core area less macro area): 58.5%, 5,562.4 um2 over 9,507.8 um2 (core 150.012 x 94.500 um, the box around the rows, less 4,668.3 um2 of macros).
* Without the taps' 48.6 um2, as the own target check counted up to release 1.2: 58.0%, 5,513.8 um2 over 9,507.8 um2.
* Write-data gates: ECO cells (AND2, NOR2) whose output drives an SRAM's write-data pin, directly or through hold and repair buffers, and synthesised cells in the write data's combinational fan-in that take the scrub enable (the nets of the scan guards' ``u_scrub_enable`` buffers, 1 here, through buffers and inverters): 0 synthesised, 0 of them in SRAM wrappers. The 768 write-data pins of 3 SRAMs are driven, through the buffers that layout added, by these cells: write-data gates 640 (AND2x2 331, NOR2x1 261, AND2x4 34, NOR2x2 14); ties 128 (TIELOx1 128).
* Repair buffers: 362 of them (47.4 um2) are not buffers or inverters but logic that repair rebuilt in place of synthesised cells (AO22x1 84, XOR2x1 67, AND2x2 24, AO21x1 24, XNOR2x1 20, NAND2x1 16, ...).
* Flops by unit: u_key_store 606.9 um2 (1,665), u_context 582.5 um2 (1,598), u_loop 572.6 um2 (1,571), u_queue 548.6 um2 (1,505), u_out 304.4 um2 (835), u_entry 117.4 um2 (322), u_guard 8.3 um2 (24), top-level 1.1 um2 (3).
* Hold buffers by what their chain of hold buffers ends on: flop SI 2,293 (181.4 um2); flop D 637 (55.2 um2); write-data gates 434 (36.0 um2); flop SI and logic 12 (0.9 um2); logic 9 (0.8 um2); flop SI and write-data gates 2 (0.1 um2); by what drives the chain: flop QN 2,662; port buffers 547; logic 158; repair buffers 16; ECO repair 4.
* Names by class: taps (by master) ``PHY_EDGE_ROW_...`` 1,058 (30.9 um2), ``TAP_TAPCELL_ROW_...`` 609 (17.8 um2); spare cells none; hold buffers ``hold<n>`` 3,387 (274.5 um2); repair ``rebuffer<n>`` 2,519 (195.9 um2), ``remap<n>`` 378 (48.2 um2), ``load_slew<n>`` 12 (1.2 um2); clock tree ``clkbuf_leaf_...`` 657 (97.2 um2), ``clkbuf_...`` 89 (17.9 um2); port buffers ``input<n>`` 161 (16.4 um2), ``output<n>`` 144 (14.7 um2); ECO ``eco_scrub_zero_...`` 640 (58.8 um2), ``eco_load_slew<n>`` 47 (5.1 um2), ``eco_rebuffer<n>`` 46 (2.8 um2), ``eco_u_guard`` 17 (1.3 um2), ``eco__<n>_`` 6 (0.5 um2), ``eco_scrub_keep_...`` 3 (0.3 um2). Ties, clock gates and flops by master; logic by the unit ``u_<name>``, or top-level glue.
