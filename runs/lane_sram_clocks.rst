Lane SRAM clock pins in the tree
================================

We first took the three SRAM clock pins off their net before building the tree
and hung each on the nearest leaf of the register tree afterwards, so that the
tree builder could not give the SRAMs a macro tree of their own. The first
version chose the nearest leaf of any kind and put context 0 and the key SRAM
behind other modules' clock gates, which changes the function. Restricted to
leaves of the SRAMs' own gated clock, the nearest leaf buffers stood 65 to 102 um
away, because that net drives mostly clock gates::

   clock: u_context.u_ctx0.u_sram.u_macro on clknet_leaf_76__05276_, 64.746 um from its driver
   clock: u_key_store.u_sram.u_macro on clknet_leaf_77__05276_, 101.898 um from its driver

The late SRAM clocks cost a hold buffer on almost every SRAM input. With the
pins left on their net, the tree builder balanced them with the flops:

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - hold buffers
     - setup WNS (ps)
     - hold WNS (ps)
     - cell area (um2)
   * - hung on a leaf after the tree
     - 5,245
     - +0.1
     - +6.3
     - 5,963
   * - left in the tree
     - 1,326
     - +21.4
     - +6.5
     - 5,614

We left them in the tree and removed the step. The tree on ``clk`` has 1,100
buffers, 251 to 272 ps of latency and 21.5 ps of skew at the registers::

   [INFO CTS-0901]  Latency 250.9 - 272.4 ps, skew 21.5 ps, largest slew at a register 38.5 ps, wire 16927 um

Both runs used estimated parasitics at the slow corner for setup and the fast
corner for hold, with the lane's functional constraints.
