The response loop across the lanes
==================================

After ``rsp_tag`` left the lane (dea8df8), the lane's response pins moved by one
place and both levels were laid out again. The top's final report then missed
setup by 16.4 ps on three paths, each from one lane's ``rsp_valid`` through a
reorder bank's arbiter to another lane's ``rsp_ready``::

   281.2  281.2   clock network delay (propagated)
   456.4  737.7 v u_lane1/rsp_valid (ice_lane)
   ...
     4.9 1080.3 v u_lane2/rsp_ready (ice_lane)
   237.0 1237.0   clock network delay (propagated)
  -157.5 1063.8   library setup time
         -16.4   slack (VIOLATED)

The lane's view asked for ``rsp_ready`` 157.5 ps before the lane's clock pin.
Behind the pin, ``rsp_ready`` reaches the response buffer's count through a
chain of full adders and the enables of its clock gates, which stand higher in
the lane's tree than the registers. The lane's constraints gave that input the
same 500 ps as every other port, so the path met them with 61.7 ps to spare and
was built slow. Yet ``rsp_ready`` is the one lane input that the top does not
take from a register: the arbiter forms it from every lane's ``rsp_valid`` in
the same cycle (Caraway-ICE plan, section The lane boundary).

We gave ``rsp_ready`` 650 ps of input delay in the lane's functional
constraints, and a matching tighter port entry in the lane's sign-off
configuration. Synthesis and repair then built the path faster, the view asks
for the input 5 to 40 ps before the pin, and its hold constraint is 160 to
210 ps, which the top's registers, clocked about 270 ps after the lane pins,
meet by far.

.. list-table::
   :header-rows: 1

   * - flow's final report (build of main)
     - lane setup / hold
     - top setup / hold
     - lane view, ``rsp_ready`` setup
   * - 500 ps for ``rsp_ready`` (dea8df8 with 401870f's documents)
     - +55.2 / +10.3 ps
     - -16.4 / +9.5 ps
     - 157.5 ps
   * - 650 ps for ``rsp_ready`` (615b21f)
     - +36.5 / +10.5 ps
     - +36.6 / +10.4 ps
     - 5 to 40 ps

The lane gave up 18.7 ps of its own setup margin, on a loop-internal path, not
on ``rsp_ready``. These are the flow's figures; sign-off's own timing of both
levels comes with the next whole runs.
