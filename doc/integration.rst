Caraway-ICE integration notes
=============================

Caraway-ICE is placed in the SSD controller as one hard block, ``caraway_ice``,
built in the ASAP7 PDK. The block holds the dispatcher, the reorder buffer, the
register ring node and five SRAMs along a central spine, and four instances of
the hardened lane ``ice_lane`` with three SRAMs each. It meets the rest of the
chip at two 128-bit AXI4-Stream ports on ``clk``, the register ring on
``ring_clk``, the scan ports and a 6 x 6 array of supply bumps over its own
area. What the ports and registers do is specified in Caraway-ICE interface,
and the sizes and budgets are derived in Caraway-ICE plan. These notes give
what placing the block in a chip needs.

Both levels are signed off at release 1.2 (commit f40e9ef, an ECO on release
1.1). The measured figures are kept together under Figures to refresh, and
what is still open is listed under Open items. The lane's LEF, timing views
and RTL agree on its 306 signal pins (the top's sign-off checks them).

Outline
-------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um2)
     - outline goal
     - signal layers
     - supply pins
   * - ``caraway_ice``
     - 309.852 x 277.56
     - 86,002.5
     - at most 86,600 um2
     - M1 to M7
     - M9
   * - ``ice_lane``
     - 150.012 x 95.04 (2,778 sites; 350 rows of cells, from y = 0.27 to 94.77)
     - 14,257.1
     - at most 14,400 um2
     - M1 to M6
     - M6

The top's abstract obstructs every layer from M1 to M9 over its whole outline,
so no wire of the chip may cross the block, and supply reaches it only through
its bumps. M8 and M9 carry supply alone.

The lanes sit in the four corners, and the spine runs across the full width
between them, from y = 95.04 to 182.52 um (87.48 um, 324 rows). Coordinates
are from the lower left corner of the block.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
   * - ``u_lane0``
     - 0, 182.52
     - R0
   * - ``u_lane1``
     - 159.84, 182.52
     - R0
   * - ``u_lane2``
     - 0, 0
     - MX
   * - ``u_lane3``
     - 159.84, 0
     - MX

Lanes 2 and 3 are mirrored about the x axis, so that every lane's pin edge
faces the spine. The two lanes of a row are 9.83 um apart (x = 150.012 to
159.84 um). A lane obstructs M1 to M6, so the top has only M7 for signals over
the lanes. That is why the ring, clock and test ports enter from the south on
M7 and run north over lanes 2 and 3 into the spine.

Pins
----

Every signal pin is on the west, east or south edge. The north edge has none.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - count
     - edge
     - layer
     - place (um)
     - pitch (um)
   * - input stream
     - ``s_axis_*``
     - 139
     - west
     - M4
     - y = 122.1 to 155.2
     - 0.24
   * - output stream
     - ``m_axis_*``
     - 141
     - east
     - M4
     - y = 121.9 to 155.5
     - 0.24
   * - scan of lanes 0 and 2
     - ``scan_in``, ``scan_out`` bits 3:0 and 11:8
     - 16
     - south
     - M7
     - x = 65.5 to 72.5 and 74.6 to 81.6
     - 0.512
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - 66
     - south
     - M7
     - x = 96.8 to 148.0
     - 0.512
   * - clocks and resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - 4
     - south
     - M7
     - x = 155.6 to 158.7, in the channel between lanes 2 and 3
     - 1.024
   * - test of the top
     - ``scan_en``, ``scan_in``, ``scan_out`` bits 19:16
     - 9
     - south
     - M7
     - x = 161.9 to 169.5
     - 0.512
   * - scan of lanes 1 and 3
     - ``scan_in``, ``scan_out`` bits 7:4 and 15:12
     - 16
     - south
     - M7
     - x = 225.4 to 232.4 and 234.4 to 238.0
     - 0.512

The stream pins are centred on the spine. From the south they follow the order
valid, ready, last, then ``m_axis_tuser`` on the east, ``tid`` and ``tdata``,
lowest bit first. Every pin shape is 0.24 um deep, 24 nm wide on M4 and 32 nm
on M7. The south pins keep 1 um clear of the M7 supply straps, which is why
their rows have gaps. Each lane's scan ports stand right below that lane's own
scan pins. The places are those of the routed layouts at acd88a2 and 53f7f51,
which agree.

Inside the block, every lane pin is on the lane's spine-facing edge, on M5 at
0.288 um. The lane supply pins are M6 straps, on which the top's M7 straps
land. Nothing in the chip connects to a lane directly.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``entry``
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 1.0 GHz
     - 1.0 GHz
     - 100 MHz
     - 30 ps
     - 10 ps
   * - ``ring_clk``
     - 200 MHz
     - 200 MHz
     - 100 MHz
     - 150 ps
     - 10 ps

Setup is signed off at SS (0.63 V, 100 C) and hold at FF, with 5% of early and
late derate on cells and nets. Neither clock may run faster than its rate in
the table. ``clk`` and ``ring_clk`` are asynchronous in ``func`` and ``entry``.
``entry`` is the start of a test session, from the rise of ``scan_mode`` until
each scan guard opens, and from release 1.2 it is timed at the functional
rates, so the clocks may run at any rate up to them while ``scan_mode`` rises
and the block flushes and scrubs itself. In ``shift`` both clock ports carry
the 100 MHz scan clock, which the chip must select before the first shift.

Each clock port is the root of the block's own tree, and the block neither
divides nor gates a clock at its ports. The top's tree drives each lane clock
pin early by the lane's own insertion delay, so that lane and top registers
see the edge together. The timing views carry the insertion from the clock
port to the registers at each corner, so a tree above the block can balance
against them. The measured insertion is under Figures to refresh.

Port budgets
~~~~~~~~~~~~

A budget counts from the clock edge at the block's registers, not at its clock
pin. The constraints reference every port delay to the register nearest the
mean clock arrival. An input budget is the latest the data may reach the pin
after that edge, and an output budget is the time the far side may take after
the pin, its setup included. Hold is checked with nothing outside (a minimum
delay of 0).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside, max
     - load on outputs
   * - input stream
     - ``s_axis_*``, ``s_axis_tready`` included
     - ``clk``
     - 450 ps
     - 5 fF
   * - output stream
     - ``m_axis_*``, ``m_axis_tready`` included
     - ``clk``
     - 400 ps
     - 5 fF
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 ns
     - 10 fF
   * - scan ports of chains 0 to 18, in ``func``
     - ``scan_in``, ``scan_out`` bits 18:0
     - ``clk``
     - 500 ps
     - 10 fF
   * - scan ports of chain 19, in ``func``
     - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``
     - 2.0 ns
     - 10 fF
   * - every port, in ``shift``
     - all but the clocks
     - ``clk`` or ``ring_clk``
     - 3.0 ns
     - 10 fF

Every input is taken as driven by a ``BUFx4_ASAP7_75t_L``, and the design
limits are 250 ps of transition and a fanout of 32. Two groups of inputs reach
logic before their first flop. ``m_axis_tready`` drives the load enable of the
output register (Caraway-ICE top level, section Egress), and the ring inputs
are decoded before the node's output register, because a word passes the node
in one cycle (section Register ring node). Both are covered by the budgets
above.
``scan_en`` is a constant in each mode (0 in ``func``, 1 in ``shift``) and is
not timed as data, so it must not change while the block runs in ``func``.

The ring crossing
~~~~~~~~~~~~~~~~~

Requests cross from ``ring_clk`` to ``clk`` and their results back in
``ice_cfg_cdc``, each by a toggle that passes a two-flop synchronizer while the
data beside it is held. The constraints bound every path between the two clocks
at 1.0 ns without clock latency and check no hold on them. The bound holds
because a toggle needs two cycles of the receiving clock. The sign-off
crossing check passes on these schemes. In a flat analysis of the chip, keep
these bounds as they are, since a ``set_clock_groups`` between the two clocks
would remove them.

Resets
------

Both resets are asynchronous, active low, and may fall and rise at any time.
Inside, each passes a two-flop synchronizer into a synchronous reset of its own
domain, and another into the other domain to clear that side of the ring
handshake.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - clears, in short
   * - ``rst_n``
     - ``clk``
     - 20 ns and four cycles of the slower clock, both clocks running
     - the core, round key 0 of every slot and the ring FIFO, not the SRAM
       contents
   * - ``ring_rst_n``
     - ``ring_clk``
     - 20 ns and four cycles of the slower clock, both clocks running
     - the ring node, not the core

The full lists, the cycles at which the ports close and reopen, and what
software must do after each reset are in Caraway-ICE interface, section Resets.
At power-up both resets must be held for at least 40 ns and at least eight
cycles of the slower clock with both clocks running and ``scan_mode`` low, since the scan guards' synchronizers
settle in the first three edges of each clock, during which the chains may shift.
The lanes take the core reset from the top, registered once more, and have no
reset port of their own at the block's edge. Paths from the reset pins to the
synchronizers are bounded at 1.0 ns inside the block, so the chip need only
drive a clean level.

Register ring
-------------

The block is one node of the controller's daisy-chained register ring and
answers to node number ``4'h1``. It passes every word on after one
``ring_clk`` cycle. The rules below are what the driver must keep. Each is
specified in the section of Caraway-ICE interface named beside it.

.. list-table::
   :header-rows: 1

   * - rule
     - section
   * - Send a write to this node only after the previous write to it has come
       back accepted, so that one write is outstanding at a time.
     - Register ring
   * - Send a write again when it comes back without the accept bit. It was
       refused because the request FIFO was full, the core was in reset, or an
       earlier ``KEY_COMMIT`` had not reached the core.
     - Register ring, Requests that meet
   * - Keep every flow that uses a key slot disabled from the first
       ``KEY_COMMIT`` of that slot to the last, and commit round keys in
       increasing number.
     - Loading keys
   * - When a table write sets ``STATUS.flow_busy``, the entry was left
       unchanged because its flow was in mid-record. The write is refused in
       the same way while a beat of the flow that ``s_axis`` has taken still
       waits before the flow table, which can last as long as the output is
       stalled. Clear the bit by writing 1 and write again until the write
       leaves ``flow_busy`` clear.
     - Register ring, Requests that meet
   * - Give no two enabled flows the same lane and lane slot.
     - Flow table
   * - When ``STATUS.reset_seen`` or ``lost`` is set, reload every key slot in
       use and then every flow, and never repeat a ``KEY_COMMIT`` without its
       four ``KEY_DATA`` words.
     - Register ring
   * - Expect ``STATUS`` to read 0x21 after power-up, and clear its sticky bits
       by writing 1.
     - Register ring

The time from an accepted request to its effect in the core is not specified.
Software that must know a table write has taken effect, or that waits for the
result of a ``TABLE_READ``, reads ``STATUS.pending`` until it is low, as the
testbench does. ``pending`` stays high until the request's result is in
``STATUS`` and ``READ_DATA``.

Scan
----

The block has 20 chains. Each lane chain passes straight through the top
between its own pair of top ports, and the top's own flops form chains 16 to
19.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
     - flops
   * - ``4n + c``, 0 to 15
     - ``clk``
     - chain ``c`` of lane ``n``
     - 1,874 or 1,875 each
   * - 16 to 18
     - ``clk``
     - the top's flops on ``clk``
     - 1,034 or 1,035 each
   * - 19
     - ``ring_clk``
     - the top's flops on ``ring_clk``
     - 497

From release 1.1 every chain runs from its domain's scan guard and back to it.
A test session starts with ``scan_mode`` high and at least 2,051 cycles of each
clock and three more, in which the block flushes every chain from inside and
overwrites every SRAM (with zeros from release 1.2), and ends with
``scan_mode`` low and the resets asserted (Caraway-ICE interface, Test
access). From release 1.2 the entry may run at any clock rate up to the
functional ones, and the chip switches to the 100 MHz scan clock before the
first shift and stays on it until ``scan_mode`` has fallen. Then ``scan_en`` is
held high in ``shift``, every clock gate is open and every SRAM is disabled. No
chain crosses a clock domain or ends on the first stage of a synchronizer, and
40 flops of the guards are on no chain (30 at release 1.1). The guards' counts, the top's two reset
synchronizers of the guards' chip resets and the lanes' reset register are on
the chains but are not flushed on entry. In ``func``, ``scan_mode`` must be low
and ``scan_en`` is ignored. Release 1.0.1 has no guard: there ``scan_en`` alone
shifts the chains, and it must be low in ``func``.

The kit's scan flops have only an inverted output, and the chains are stitched
through it. A chain with an odd number of flops therefore returns its data
inverted. Chain lengths follow each layout, so a pattern generator should take
lengths and polarity from the handed-off netlist. The lane chains are the
longest, so a full load takes 1,875 shift cycles (18.75 us at 100 MHz).

Every chain was shifted end to end in the simulator on both routed netlists in
the release run of ef3eaf0. No test patterns are handed over, and there is no
capture or at-speed test mode beyond the functional constraints.

At release 1.0.1, round key 0 of every key slot (1,024 flops a lane), the ring
node's ``KEY_DATA`` and commit key, and the core's copy of a key in transit sit
in scan flops, so a shift reads key material out of the block, and the chip must
keep scan access closed in the field and reset the block after any shift. The
scan guards of release 1.1 remove that duty. The chip's part is then the entry
and exit sequence, ignoring the outputs during a session, a glitch-free
``scan_mode``, and no key loads during a session (Caraway-ICE interface, Test
access, with its hazards).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no switched or
retained domain. Supply is nominally 0.7 V, and the static drop limits below
are fractions of it.

Bumps
~~~~~

Supply enters from a 6 x 6 array of bumps at 50 um pitch, centred on the
block, with ``VDD`` and ``VSS`` alternating in both directions, 18 for each
rail. The chip's bumps must land on these sites with these nets, since the
block's mesh and its drop figures are built around them.

.. list-table:: Bump centres (um)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 29.926
     - 79.926
     - 129.926
     - 179.926
     - 229.926
     - 279.926
   * - 263.78
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 213.78
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 163.78
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 113.78
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 63.78
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 13.78
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Each bump is modelled as a 16 um pad. Sign-off feeds each rail at points every
4 um along each M9 strap of that rail under each pad, five points a strap:
120 points for ``VDD`` and 90 for ``VSS``, since some ``VDD`` pads sit over two of
their straps (``signoff/caraway_ice.bumps.toml``, written by ``make top-bumps``). The
drop of the bumps themselves, the package and the board is outside the block's
figures.

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - top
     - lane
   * - M1, M2
     - 18 nm rails on every row
     - 18 nm rails on every row
   * - M5
     - pairs of 0.12 um straps every 5.4 um
     - pairs of 0.12 um straps every 2.7 um
   * - M6
     - 0.288 um straps every 5.4 um
     - 0.288 um straps every 5.4 um, the lane supply pins
   * - M7
     - 0.544 um straps every 10.8 um, landing on the lane supply pins
     -
   * - M8 (across), M9 (up)
     - 2.0 um straps, ``VDD`` and ``VSS`` alternating every 6.8 um (13.6 um a
       net), so that any 16 um pad covers a whole strap of each net. M9 forms
       the block's supply pins.
     -

In the SRAMs the supply is M4 bars, which the M5 straps that cross them take
by vias.

IR drop
~~~~~~~

The specification allows 3% of static drop per rail at 1.25 times full-load
power. Static drop scales with the current, so that is 2.4% at full load, and
the drops of the two levels add. We share it as follows:

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - share at full load
     - at 1.25 times full load
     - at 0.7 V, full load
   * - top
     - the bump points
     - the lane supply pins and the top's cells
     - 2.1%
     - 2.625%
     - 14.7 mV
   * - lane
     - the lane supply pins
     - the lane's cells
     - 0.3%
     - 0.375%
     - 2.1 mV
   * - together
     -
     -
     - 2.4%
     - 3.0%
     - 16.8 mV

Sign-off judges each level against its share at the power of the full-load
workload (``test=workload``, XTS-AES-256 on 16 flows) at TT, with ideal
supplies at the bump points (top) or at the lane's M6 pins (lane). The top's
run draws each lane's own whole-run power through the top grid. The two worst
points lie in different places, so adding them overstates the drop at any one
cell. Only static drop has been analysed. Dynamic drop and current density have
not been checked.

SRAM models
-----------

.. list-table::
   :header-rows: 1

   * - master
     - size (um)
     - count
     - instances
     - assumed power
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 12
     - ``u_laneN/u_key_store.u_sram.u_macro``,
       ``u_laneN/u_context.u_ctx0.u_sram.u_macro``,
       ``u_laneN/u_context.u_ctx1.u_sram.u_macro``
     - 3 mW
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - ``u_rob.g_bank[0].u_data.u_macro``, ``u_rob.g_bank[1].u_data.u_macro``
     - 3 mW
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 3
     - ``u_flow_table.u_table.u_macro``, ``u_rob.g_bank[0].u_tag.u_macro``,
       ``u_rob.g_bank[1].u_tag.u_macro``
     - 1.5 mW

Every SRAM stands upright (R0 or MY) and sits behind a wrapper
(``ice_sram_64x256``, ``ice_sram_256x128``, ``ice_sram_256x32``) that forces
its chip enable low in shift. The views are the kit's abstract ones. Each has a
single typical timing view, with 218 ps from clock to read data and 50 ps of
setup and hold on every input, which serves at every corner with 10% of derate
in place of 5%. The assumed power is the specification's, counted for every
macro as if it were enabled in every cycle, which gives 46.5 mW in all.

These figures therefore rest on the SRAM models and are estimates:

* every setup and hold slack through an SRAM, and the hold buffers at the SRAM
  inputs, which were sized for the model's 50 ps of hold;
* full-load power and the power density;
* the static drop of both levels, which is taken at that power;
* the merged GDS, DRC and LVS, in which each SRAM is an empty cell of its
  abstract;
* gate-level simulation and the idle check that no SRAM is enabled, which run
  on the behavioural models.

The floorplan also rests on the abstracts. The SRAM sizes set the lane outline
and the spine height, and their pin edges are why every SRAM stands upright.
When the production memories arrive, their views replace these, and both levels
must be signed off again.

Hand-off views
--------------

``make views`` builds both levels to GDS and copies their views into
``build/views/caraway_ice/`` and ``build/views/ice_lane/``, with a
``README.txt`` that says what the timing models leave out. The top's netlist
instantiates ``ice_lane`` four times, so a chip needs the views of both levels.
Each abstract is checked first for its supply pins and pin sides, and every
shape of the abstract and of the merged GDS is checked to lie inside the
outline.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the layout, merged with the kit's cells, and at the top with the lane's
       GDS. The SRAMs are empty cells.
   * - ``LEVEL.lef``
     - the abstract: outline, pins and an obstruction on every layer in use
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views at the three corners, each with that corner's supply and
       temperature, and the clock insertion to the registers. They carry no
       power data.
   * - ``LEVEL.v``
     - the routed netlist with scan stitched
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics extracted from the final layout as the sign-off run extracts
       them, one file a corner
   * - ``LEVEL.MODE.CORNER.sdc``
     - the constraints of ``func`` and ``shift`` at SS, TT and FF, in plain SDC
       as the timer resolved them on the final layout

The timing views are written from the functional constraints without their
``set_driving_cell`` lines, one corner a session. The kit has one set of
extraction rules, so the three SPEF files hold the same parasitics.

Each SDC file holds the clocks, case analysis, derates, drivers, loads, design
rules and exceptions as signed off, and every port delay as a number against
its clock. Sign-off counts port delays from the clock arrival at the register
nearest the registers' mean arrival, the late arrival for ``-max`` and the
early one for ``-min``, so each file holds the sums for its own corner and its
header names that register, the constraint file, the mode, the corner and the
commit. Where case analysis holds a clock gate's enable or test pin at 1 (every
gate in ``shift``), the file sets that pin to don't care, since OpenSTA would
otherwise drop the gate's rising arc and leave the registers behind it
untimed. ``make check-views-timing`` times each level from these files alone
in a fresh OpenSTA session and holds its worst setup and hold slack in each
mode at SS and FF to within 1 ps of the sign-off run. The result is appended to
the views' ``README.txt`` (run record Hand-off SDC without the sign-off
command).

Every shape of both levels lies inside its outline. The lane's rows stop one
row (0.27 um) short of its south and north edges and the top's rows two rows
(0.54 um) short, so the rails, cut layers and strap ends of the edge rows stay
inside (run record Shapes inside the outlines).

Spare cells
-----------

Each lane and the top's spine carry clusters of spare cells for logic fixes
that change only metal. Every instance of cluster k is named
``spare<k>_<kind>`` (for example ``spare7_nand2_a`` or ``spare7_flop_a``), and
its tie cell ``spare<k>_tie_lo`` drives every input but the flops' clock pins.
Outputs are open, the cells are fixed and marked don't-touch, and the flops'
D, SI and SE are tied low, so they are off the chains. Each flop's clock pin
is on the gated clock of the nearest clock gate of the core clock.

.. list-table::
   :header-rows: 1

   * - level
     - cluster
     - placement
   * - lane
     - INVx1, INVx4, BUFx2, BUFx4, two NAND2x1, two NOR2x1, AND2x2, OR2x2,
       XOR2x2, XNOR2x2, AOI21x1, OAI21x1, AO22x1, two SDFHx1
     - grid of 27 um
   * - top
     - INVx1, INVx4, BUFx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2,
       AOI21x1, OAI21x1, AO22x1, SDFHx1
     - grid of 44 um
   * - both
     - INVx1, BUFx2, NAND2x1, NOR2x1, SDFHx1
     - at the farthest cells

``make check-spares`` writes each level's spare report from its final layout:
every cluster's place and cells, and the largest distance from any cell to
its nearest cluster. A lane holds 21 clusters (42 spare flops, 48 um2) with
every cell within 19.2 um of one; the top holds 70 (70 spare flops, 81 um2)
with every cell within 22.7 um of one.

A fix that uses spares changes the routing layers and vias only:

- Take the spare input off its cluster's tie net and connect it to the new
  signal. Every input that the fix does not use stays on the tie.
- Connect the spare output. An output that the fix leaves open must stay open.
- A spare flop that becomes a register must join a chain: SI from the chain,
  SE from the shift enable of its domain, and the chain's length checked
  against the flush (1,982 flops in a lane, 1,790 at the top). Its clock may
  move to another gated clock of the same domain only.
- Rename each spare that the fix uses out of the ``spare<k>_`` pattern, since
  it is no longer a spare.
- Route the changed nets, then rerun the spare report, the scan flush, the
  equivalence check against the changed RTL and sign-off on the changed
  layout. The report fails on any remaining spare input that is not on its
  tie and on any remaining spare output that is connected.

Figures to refresh
------------------

These are the figures of release 1.2 (run release_1_2b), in one table, each
with the run and commit that measured it. Power is at TT on the full-load
workload, and every power and drop figure rests on the assumed SRAM power.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
     - run (commit)
   * - setup slack, ``func`` and ``entry`` at SS
     - +37.8 ps
     - +32.7 ps, flat across both levels +29.2 ps
     - make signoff (f40e9ef)
   * - hold slack at FF
     - +9.9 ps
     - +7.7 ps, flat +8.7 ps
     - make signoff (f40e9ef)
   * - ``shift``, flat setup and hold
     -
     - +5,926.6 ps, +8.7 ps
     - make signoff (f40e9ef)
   * - skew at the port registers, SS (limit 50 ps)
     - 10.7 ps
     - 20.4 ps
     - make signoff (f40e9ef)
   * - worst clock slew at a register (limit 60 ps)
     - 26.6 ps
     - 34.2 ps
     - make signoff (f40e9ef)
   * - mean ``clk`` arrival at the port registers, SS, TT, FF
     - 270.8, 197.2, 155.1 ps
     - 581.4, 428.1, 338.8 ps
     - make signoff (f40e9ef)
   * - mean ``ring_clk`` arrival at the top's port registers, SS, TT, FF
     -
     - 368.2, 269.5, 212.5 ps
     - make signoff (f40e9ef)
   * - full-load power, SRAMs included
     - 21.6 mW (lane bench)
     - 114.7 mW with the four lanes
     - make signoff (f40e9ef)
   * - standard-cell power, quarter load and idle, share of full load
     -
     - 32.5% (14.06 of 43.25 mW) and 4.8%
     - make signoff (f40e9ef), own checks
   * - static drop, ``VDD`` and ``VSS``, full load
     - 0.177% and 0.177%
     - 1.80% and 1.68%
     - make signoff (f40e9ef)
   * - lane utilisation (target 56%)
     - 58.0%
     -
     - make signoff (f40e9ef)

The lane's drop is worst at the key SRAM's supply pins on both rails, the top's at the east tag SRAM (``VDD``) and the flow
table SRAM (``VSS``). The hand-off IR report
(``runs/ir_report.rst``) adds the levels at 1.25 times full load.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - state
   * - SRAM models
     - abstract and typical-only views, assumed power
     - every figure that rests on them is an estimate
   * - rate with both key sizes on one lane
     - a loss of up to about 2%, estimated in Caraway-ICE design review
     - not measured
   * - dynamic drop and current density
     - not analysed
     - only static drop has been checked
