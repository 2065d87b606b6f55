Floorplan check on a bad layout
===============================

``scripts/check_floorplan.tcl`` must fail with a message on each miss. We copied
the placed lane DEF (synthesized netlist, SRAM order A) and turned the key SRAM
R90 in the copy:

.. code-block:: sh

   sed 's/\(- u_key_store.u_sram.u_macro fakeram7_64x256 + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/\1 W ;/' \
     build/ice_lane/3_place.def > build/ice_lane/check/3_place_r90.def
   make check-floorplan-ice_lane CHECK_LAYOUT=build/ice_lane/check/3_place_r90.def

The check ended with exit status 1, and make with 2::

   ok: utilisation 53.0% (5258 um2 of cells over 9913 um2)
   FAIL: u_key_store.u_sram.u_macro: 1403 cells inside its 1.08 um halo
   FAIL: u_key_store.u_sram.u_macro: fakeram7_64x256 turned R90; lane SRAMs stand upright (R0 or MY)
   ok: 306 signal pins checked
   ok: chain 0: 1877 flops on clk
   ...
   check_floorplan: ice_lane failed 2 checks

On the unchanged DEF every check passed. An earlier copy from the development
netlist, with the key SRAM between the other two, also failed on a context SRAM
whose pin edge then faced the turned macro within 10 um. The top placement of its
own development netlist passed every check, with chains 16 to 18 on ``clk`` and
chain 19 on ``ring_clk``.
