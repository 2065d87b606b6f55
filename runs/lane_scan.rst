Lane scan enables and chain order
=================================

Synthesis infers 929 clock gates in the lane and ties their test enable low. The
lane's own root gate takes ``scan_en`` in the RTL, but with the inferred gates
tied low the flops behind them would get no clock in shift. The floorplan step
now joins the test enable of every gate to ``scan_en`` before the tie cells are
placed, and removes the tie cells and buffers that then drive nothing (among them
the buffers that tied ``scan_out`` low before the chains were stitched)::

   scan: 929 clock gate test enables joined to scan_en
   scan: 7510 flip-flops swapped for scan flops

The timer still clocks the flops behind a gate whose test enable is held high,
so the shift scenes time every scan link. The hold repair after the tree works on
all four scenes, and at FF shift hold reads the same as functional hold, because
the scan links are the paths that need the buffers in both modes.

``scan_en`` is constant in both modes, and repair leaves the net of a port under
case analysis as it is. Placement lifts the case while ports are buffered and
limits repaired, and the repair round after routing does the same (see the lane
sign-off run), so the enable reaches its 8,440 pins through a buffer tree.

The chains used to follow one snake over the whole lane, cut into four, so chain
3 ended at the SRAMs, 75 um from its port. That chain's output left the lane
564 ps after its clock pin, and at the top it ate the functional budget of the
scan outputs of the lanes above the spine. Four columns stitched from the top
band down ended every chain beside the ports, but then started every chain at
the SRAMs, and the worst top path moved to a lane scan input. The flops are now
parted into eight columns of equal count, two a chain, and each chain runs up
its first column and down its second, so both of its ends lie in the bottom
band beside the ports.

.. list-table::
   :header-rows: 1

   * - chain order
     - flops per chain
     - farthest chain end from the south edge
     - worst top path through a lane scan port, func at SS (ps)
   * - one snake, cut in four
     - 1,877 to 1,878
     - about 75 um
     - -62.4 (``u_lane1/scan_out[3]`` to ``scan_out[7]``)
   * - four columns, top down
     - 1,877 to 1,878
     - 75 um at the inputs
     - -15.5 (``scan_in`` to ``u_lane1/scan_in[2]``)
   * - two columns a chain, up and down
     - 1,877 to 1,878
     - one band (5.4 um)
     - met; the top meets setup after its tree (+2.7 and +4.9 ps in two runs)

The first row comes from a trial synthesis of the top, the other two from the
top's synthesized netlist (see the top clock and route record). The floorplan
check passes on the placed lane, chains 0 to 3 on ``clk`` with 1,877 or 1,878
flops each, and so does the early sign-off run. Not checked: a shift simulation
through the chains, which is a script of its own.
