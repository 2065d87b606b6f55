Caraway-ICE plan
================

Caraway-ICE is the write-path inline crypto engine of an enterprise SSD
controller. Records arrive on a 128-bit AXI4-Stream input, are encrypted with
AES-XTS or AES-CCM under 128-bit or 256-bit keys, and leave in input order on a
128-bit AXI4-Stream output. It is built in the ASAP7 PDK for 1.0 GHz at the slow
corner. This plan is the specification of the design with its floorplan and
clocking. It derives the main sizes and margins and says how each known risk is
handled.

Levels and units
----------------

We harden one lane and place it four times. The top holds the dispatcher, the
reorder buffer, the register ring and the four lanes.

=====  ===============  ==========================  =================  ============================
level  module           instances                   planned instances  SRAMs
=====  ===============  ==========================  =================  ============================
top    ``caraway_ice``  1                           13,000 of its own  flow table (256x32), two
                                                                       reorder data (256x128), two
                                                                       reorder tag (256x32)
lane   ``ice_lane``     ``u_lane0`` to ``u_lane3``  24,000 each        round-key store and two
                                                                       context SRAMs (64x256)
=====  ===============  ==========================  =================  ============================

Together that is about 109,000 placed instances and 17 SRAMs. The lane is
instantiated with no parameter override.

Along the spine, the top's west part holds ``ice_ingress``, ``ice_flow_table``,
``ice_ccm_format`` and ``ice_dispatch``, near the input. The middle holds
``ice_ring_node``, ``ice_cfg_cdc`` and ``ice_cfg`` beside the clock root. The
east part holds ``ice_rob`` and ``ice_egress``, near the output. A lane contains
``ice_lane_queue``, two ``ice_round`` units, ``ice_key_store``, ``ice_context``
and ``ice_lane_out``.

Ports, registers, record formats, outcomes and resets are specified in
Caraway-ICE interface (sections Top ports, Records, Flow table, Register ring,
Requests that meet, Resets and Lane ports). The microarchitecture is in
Caraway-ICE lane and Caraway-ICE top. The standards are FIPS 197 (AES), IEEE Std
1619 (XTS) and NIST SP 800-38C (CCM).

Round units
-----------

``ROUND_UNITS`` in the RTL package is 2. The requirement accepts 2 or 3, and we
fix it at 2 for two reasons:

* The round-key store is one single-port 64x256 SRAM that gives one word of two
  round keys a cycle. Three units would need three round keys a cycle.
* With three units the loop has six stages, and AES-256 takes 5 passes, so the
  CBC-MAC chain is 2 + 5 x 6 + 2 = 34 cycles. The requirement bounds it at 32.

With two units the loop has four stages (each unit is two stages, the S-box split
between them, then MixColumns and AddRoundKey). It holds four blocks. AES-256
takes 7 passes (28 cycles) and AES-128 takes 5 (20 cycles), so a lane accepts an
AES-256 block every 7 cycles and an AES-128 block every 5. The key store is read
in every cycle of a full loop. Round key 0 of each of the 8 key slots is held in
flops at the loop entry, because the SRAM has no eighth read slot for it.

Throughput
----------

The measured rates are those of the top testbench run ``ratetable`` unless stated, with the
output always ready. XTS records are 512-byte data units and CCM records carry
32 payload blocks without AAD unless stated.

==============================================  ============================================  ==========
traffic at 1.0 GHz                              derivation                                    rate
==============================================  ============================================  ==========
four lanes, AES-256, peak                       4 x 128 bits / 7 cycles, a bound              73.1 Gb/s
four lanes, AES-128, peak                       4 x 128 bits / 5 cycles, a bound              102.4 Gb/s
four lanes, XTS-AES-256, three or more flows    33 ops of 7 cycles a unit on each lane,       70.0 Gb/s
a lane, beats in turn                           4 x 128 x 32 / 231 = 70.9; measured 70.0
                                                (three flows a lane) and 70.2 (eight)
four lanes, XTS-AES-256, four flows a lane,     as above; measured 70.8 by the run            70.8 Gb/s
beats in turn (the 63 Gb/s target)              ``workload`` over ten units a flow, between
                                                the first and last eighth of the output
                                                beats, a window that takes in the end of
                                                the run, where no tweak ops come between
                                                the last units' data ops
one lane, XTS-AES-256, four flows in turn       33 ops of 7 cycles a unit, 128 x 32 / 231;    17.7 Gb/s
                                                measured 7.23 cycles a payload block by
                                                the lane testbench's ``workload`` over ten
                                                units a flow, between the first and last
                                                eighth of the responses, a window that
                                                takes in the end of the run
four lanes, XTS-AES-256, one flow a lane,       four times one flow, 4 x 16.19                64.8 Gb/s
beats in turn
four lanes, XTS-AES-256, beats in random        none; the input stops while the lane queue    58.3 Gb/s
order                                           of its head beat is full; measured 58.3
                                                (one flow a lane) and 63.4 (eight)
one XTS-AES-256 flow                            32 x 7 cycles for the data ops and about 29   16.2 Gb/s
                                                from the tweak op to the first data op,
                                                which needs the tweak; 128 x 32 / 253
one XTS-AES-128 flow                            32 x 5 + 21 = 181 cycles, 128 x 32 / 181      22.6 Gb/s
one XTS-AES-256 flow, 1,024-block records       1,024 x 7 + 29 = 7,197 cycles                 18.2 Gb/s
one XTS-AES-128 flow, 1,024-block records       1,024 x 5 + 21 = 5,141 cycles                 25.5 Gb/s
one CCM-AES-256 flow                            one MAC block each 30 cycles, 128 / 30        4.27 Gb/s
one CCM-AES-128 flow                            one MAC block each 22 cycles, 128 / 22        5.82 Gb/s
four lanes, CCM-AES-256, three flows a lane,    66 ops a record (A0, B0, a counter and a      35.8 Gb/s
beats in turn                                   MAC op a block), 4 x 128 x 32 / (66 x 7)
                                                = 35.5, a bound; measured 35.8 over eight
                                                records a flow, between the first and last
                                                eighth of the payload beats, a window that
                                                takes in the end of the run
==============================================  ============================================  ==========

The write stream of a PCIe Gen4 x4 link is 63 Gb/s. XTS-AES-256 on 512-byte data
units holds it with 11% of margin when every lane carries three or more flows
and the beats come in turn, and with 3% at one flow a lane, because each data
unit's first block waits for its tweak and no other flow fills the gap. With
beats in random order the input stalls behind a full lane queue: four flows give
58.3 Gb/s, below the link, and eight flows a lane 63.4 Gb/s. Three flows a lane
measure about 1% under the op count, and the cause is not known.

A CCM payload op runs two AES ops, one for the counter and one for the MAC, so
CCM on all lanes carries at most half the AES rate. One CCM flow issues a MAC
block each 30 cycles (22 at AES-128), so a lane is full only with three or more
CCM flows on it.

Sizes
-----

Utilisation is standard-cell area (taps and buffers included, fill excluded)
over core area less macro area. The lane estimate is:

===========================================  ======
lane item                                    um2
===========================================  ======
logic and flops                              2,900
round key 0 registers (8 slots of 128 bits)  440
hold buffers at the SRAM inputs              290
cells                                        3,630
cells at 56% (3,630 / 0.56)                  6,482
SRAMs (3 x 33.25 x 46.8 um, 1,556 each)      4,668
needed, before halos                         11,150
start outline, 150 x 77 um                   11,550
===========================================  ======

The 400 um2 left over pays for halos of about 1 um on the SRAM sides that face
cells. The hold buffers are there because the SRAM models ask for about 50 ps of
hold on every input at every corner, which takes several buffers an input.

The top SRAMs stand upright too (R0 or MY). We first turned them by 90 degrees
to fit a 40 um spine, reasoning that their pins, 288 nm and 528 nm apart, left
room for a via on each. The trial route showed otherwise: a 24 nm M4 pin on an
edge parallel to M4 can only be reached by a via whose M4 landing runs into the
macro's own blockage and supply bars, and 1,669 router violations were left at
those pins. The spine therefore grows to hold the 84 um data SRAMs upright.

===================  ============  ============  ========  ============
SRAM                 um            count         um2 each  orientation
===================  ============  ============  ========  ============
``fakeram7_64x256``  33.25 x 46.8  12, 3 a lane  1,556     R0 or MY
``fakeram_256x128``  16.72 x 84.0  2             1,404     R0 or MY
``fakeram7_256x32``  8.36 x 42.0   3             351       R0 or MY
===================  ============  ============  ========  ============

The spine height follows from the data SRAM: a halo of 1.08 um below it,
rounded up to 2.16 um so that the SRAM pins sit on M4 tracks, the 84 um SRAM
and a 1.08 um halo above it give 87.24 um, or 87.48 um in whole rows. The
spine is then 87.48 x 309.85 um (27,106 um2). Its SRAMs take 3,862 um2, which
leaves 23,244 um2 for the top's logic, about 3,100 um2 of cells after layout.
The lane is 150.01 um wide (2,778 sites), and lanes 1 and 3 stand at
x = 159.84 um, so two lanes and the 9.83 um channel between them give a width
of 309.85 um. Two lanes of 95.04 um (see below) and the spine give a height of
277.56 um.

Pins
~~~~

Every lane pin sits on the edge that faces the spine. Lanes 2 and 3 are
mirrored about the x axis, so one abstract serves all four. The lane pins are on
M5 at 0.288 um, every sixth track, and step over the M5 straps.

================================================  =====  ==============================
lane pins                                         count  place on the 150 um edge
================================================  =====  ==============================
request group, 151 bits and its valid and ready   153    west end, x = 4.0 to 55.2 um
response group, 137 bits and its valid and ready  139    east end, x = 99.5 to 146.0 um
``clk``, ``rst_n``, ``clk_en``, ``busy``          4      middle, ``clk`` at x = 75.0 um
``scan_en``, ``scan_mode``, ``scan_in[3:0]``,     10     middle, west of ``clk``
``scan_out[3:0]``
total                                             306    88.1 um of pitch, stepped over the M5
                                                         straps
================================================  =====  ==============================

====================================================  =====  ====================================
top pins                                              count  edge and pitch
====================================================  =====  ====================================
input stream (138 inputs, ``s_axis_tready``)          139    west, within the spine, 33.4 um on
                                                             M4 at 0.24 um
output stream (140 outputs, ``m_axis_tready``)        141    east, within the spine, 33.8 um at
                                                             the same pitch
register ring                                         66     south, beside the channel between
                                                             lanes 2 and 3
``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``      4      south, in that channel
``scan_en``, ``scan_mode``, ``scan_in[19:0]``,        42     south
``scan_out[19:0]``
south total                                           112    on M7 at 0.512 um, in groups from
                                                             x = 65.5 to 238.0 um
====================================================  =====  ====================================

The ring and test wires run north on M7 over lanes 2 and 3, since the lanes
route only up to M6.

Instance counts
~~~~~~~~~~~~~~~

The planned sizes are 24,000 instances a lane and 13,000 at the top. The locked
sign-off limits carry planned sizes of 48,000 for the lane and 26,000 for the
top, twice these estimates. The first synthesis decides. Its counts go into the
runs/ record of the first synthesis, and the figures in this plan will be
corrected from them. No logic is added to reach a size.

Note that the two figures do not give the same lane. At 0.12 um2 an instance,
48,000 instances are about 5,800 um2 of cells and need about 15,000 um2 of lane
at 56%. If synthesis lands near that figure, the lane outline and the die grow
with it.

The first synthesis gave 26,199 cells and 4,400 um2 of cells a lane (7,510
flops), and 12,072 cells and 1,890 um2 at the top. At 77 um the floorplanned
lane stood at 72%, so the lane keeps its width and grows to 150 x 97.2 um:
about 5,020 um2 of cells at placement at 56%, 4,668 um2 of SRAM and about
880 um2 of halos and pin mouths. After the tree, repair and routing the lane
held 5,633 um2 of cells and 32,613 placed instances, and the top 3,120 um2 and
21,467.

Synthesis first used ICGx1 clock gates, which split each enable's register into
sets of eight bits. Their 929 gates a lane kept the lane's tree above the gates
large, and that tree toggles at any load (see Power). With ICGx2 gates of up to
32 bits the lane has 25,279 cells and 247 gates, and the top 12,059 cells. The
smaller lane then stood at 53.9% in its 360 rows, so it shrinks to 352 rows,
150.01 x 95.04 um. The height stays a multiple of 8 rows (2.16 um), where rows
and M4 tracks meet, so that the spine above lanes 2 and 3 keeps its M4 tracks.
The routed lane holds about 5,400 um2 of cells (56.3%) and 32,604 instances,
and the top about 3,080 um2 and 19,989. Four lanes and the top then place about
150,000 instances, against the
requirement's estimate of 109,000; the difference is clock and hold buffers and
the scan flops' larger cells, not added logic. With the scan guards of release
1.1 synthesis gives the lane 26,083 cells and the top 13,036 (run record Scan
guard).

Timing budgets
--------------

========================  =========  =======  =================  ================
clock                     mode       period   setup uncertainty  hold uncertainty
========================  =========  =======  =================  ================
``clk``                   ``func``   1000 ps  30 ps              10 ps
``ring_clk``              ``func``   5 ns     150 ps             10 ps
``clk`` and ``ring_clk``  ``shift``  10 ns    30 ps and 150 ps   10 ps
========================  =========  =======  =================  ================

Setup is checked at SS, 0.63 V and 100 C, and hold at FF, both with a derate of
5% early and late on cells and nets. On the core, 1000 ps less 30 ps leaves 970
ps. With the late derate on the data path, a flop-to-flop path can take about
920 ps of nominal delay, setup and clock-to-output included, less the derate on
the parts of the launch and capture clocks that are not shared.

The SRAM models have one timing view, with 218 ps from clock to read data and
50 ps of setup and hold on every input. It serves at every corner, and the
constraints derate it by 10%, as sign-off requires for a macro with only a
typical view. Every slack through an SRAM is therefore an estimate. A read
leaves about 730 ps for the wire and logic to the next register.

Port budgets count from the mean clock arrival at the registers. Every port is
registered on the block side.

===========================================  ========  =========================
interface                                    outside   inside, before derate
===========================================  ========  =========================
input stream, ``s_axis_tready`` included     450 ps    520 ps
output stream, ``m_axis_tready`` included    400 ps    570 ps
register ring, each way                      2.0 ns    2.85 ns
every port in ``shift``                      3.0 ns    6.97 ns
===========================================  ========  =========================

The lane boundary
~~~~~~~~~~~~~~~~~

Every lane input and output is registered inside the lane. The outputs come
straight from flops, and an input reaches its flop through at most the
handshake logic of its port. On the top side only the request path is
registered: the dispatcher's request register drives the request bus and
``req_valid`` of all four lanes. A response is written into the reorder data
SRAM, and its done bit toggled, at the edge at which it is taken, and
``rsp_ready`` is the bank arbiter's grant, decided in the same cycle from the
lanes' ``rsp_valid`` and ``rsp_rob`` (Caraway-ICE top, Reorder buffer). A
response path therefore runs from a lane's output register through the arbiter
and the write multiplexer into the SRAM, and one lane's ``rsp_valid`` reaches
the response count of every lane through the grants.

The lane's share of a boundary path is its clock-to-output and the wire to the
pin, or on an input the wire and handshake logic from the pin to its flop. The
top takes the rest of the cycle. The lane's constraints put 500 ps of input and
output delay on every port but ``rsp_ready``, and the top is timed against the
lane's own timing view, which carries the arrivals of the lane as laid out.
``rsp_ready`` gets 650 ps, because the top forms it from every lane's
``rsp_valid`` in the same cycle. With 500 ps the lane's view asked for it
157.5 ps before the lane's clock pin, and the top's loop from lane 1's
``rsp_valid`` through the arbiter to lane 2's ``rsp_ready`` missed by 16.4 ps.
With 650 ps the lane's count and gate enables behind the pin are built faster,
the view asks for it 5 to 40 ps before the pin, and the top meets the loop. These budgets do not
by themselves guarantee the paths across the boundary. The top's part of a
response write is well over 500 ps, so a lane output that used the whole of the
lane's budget would fail flat while both levels still passed alone. In the flat
run of the first final layouts (Own sign-off checks, first run on both final
layouts) the worst response write spent 166 ps in the lane and 727 ps in the
top.

The paths across the boundary are judged by our flat timing check. It reads both
levels' final netlists, links the top, reads each level's parasitics (the
lane's once for each of the four instances), applies the top's constraints, and
reports setup at SS and hold at FF for every path that crosses a lane pin. It
fails on any negative slack. That run passed at +22.8 ps of setup and
+10.6 ps of hold. Its worst setup path is itself a boundary loop, from lane 1's
``rsp_valid`` through the arbiter and lane 3's ``rsp_ready`` into lane 3's
response count. A change to the layout of either level must pass the flat check
again.

The top's clock tree drives each lane clock pin early by the lane's own
insertion delay, which the lane's timing view carries, so that lane and top
registers at the two ends of a boundary path see the clock nearly together. In
the same run the lanes' registers were within 22 ps of the top's at SS, with
lanes 1 and 3 early. Hold inside a hardened block reads a few picoseconds
worse flat than alone, so we repair the lane's hold with 6 ps of margin beyond
its 10 ps uncertainty (release 1.2 read +9.9 ps alone and +8.7 ps flat).

The ring crossing
~~~~~~~~~~~~~~~~~

``ice_cfg_cdc`` carries requests from ``ring_clk`` to ``clk`` and read data
back, each by a toggle synchronized in two flops and data held until the toggle
is seen. The held data paths and the reset inputs are bounded at 1.0 ns by
``set_max_delay -ignore_clock_latency``, with hold not checked on them. A toggle
takes at least two cycles of the receiving clock (2 ns on ``clk``, 10 ns on
``ring_clk``), so the data has settled before it is sampled.

Clocking
--------

``clk`` (core, 1.0 GHz) and ``ring_clk`` (register ring, 200 MHz) are
asynchronous. In ``func`` each runs at its own rate. In ``shift``, ``scan_en``
is held high and both clock ports carry the 100 MHz scan clock.

The top clock is fed from the ``clk`` pin up the channel between lanes 2 and 3
into the middle of the spine. Each lane clock pin sits at the middle of its port
edge (x = 75.0 um in the lane), so each is about 123.7 um from the centre of the
die at (154.93, 140.94) um, 79.9 um along the spine and 43.74 um across it, and
the four branches are equal.

Clock gates
~~~~~~~~~~~

* Each lane has one root gate (``ice_clock_gate``) at its clock pin. The
  dispatcher decides each lane's enable one cycle ahead of its first request,
  registers it, and holds it while the lane reports ``busy`` or is in reset.
* The lane registers ``clk_en`` and ``rst_n`` on the ungated clock next to the
  root gate, and the gate opens on either. A lane is therefore reset whatever
  the dispatcher holds, and the path from the enable register to the gate is
  short.
* Below each lane's root gate, every unit that works only a few cycles for
  each block has a unit gate: the queue (with a further gate for its order and
  dependency matrices), the entry stages, each context bank with its SRAM, the
  response buffer, the key writes, and the loop's position records with the
  exit stage. A unit gate's enable is formed from registers only and covers
  every load of its unit, which an assertion in the unit checks in simulation.
  The tree is built below each unit gate, so the tree that the root gate drives
  in every cycle reaches only the unit gates, the loop's ring stages, the key
  word registers and the request register. Caraway-ICE lane, section Clock
  gates and reset, lists the gates and their enables.
* Inside both levels, synthesis infers the gates of pipeline stages and of
  registers with enables, below the unit gates. The loop registers load only
  with a valid block, so that their gates close between blocks.
* Every gate's test enable is the shift enable of its domain's scan guard,
  which follows ``scan_en`` once the guard has opened (Test access and key
  material).
* The SRAM clock pins hang on the register tree, not on a tree of their own.
  SRAM chip enables are forced low while ``scan_mode`` is high.

Scan
~~~~

Scan is inserted after the floorplan and stitched by location after global
placement. No chain crosses a clock domain or ends on a synchronizer's first
stage.

==========  ======  ============  =======================================
level       chains  clock         top ports ``scan_in`` and ``scan_out``
==========  ======  ============  =======================================
lane ``n``  4       ``clk``       4n + c for chain c, so 0 to 15
top         3       ``clk``       16 to 18
top         1       ``ring_clk``  19
==========  ======  ============  =======================================

Test access and key material
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A shift reads every flop, and most of the block's flops hold key material or
state derived from it: round key 0 of every key slot, the round state of both
round units, CBC-MAC chaining values, tweaks, the ring node's ``KEY_DATA`` and
commit key, and the core's copy of a key in transit. After one round the round
state gives the key away to anyone who chose the data. A capture cycle can also
move an SRAM word into flops. The block must therefore keep everything that was
loaded or processed before a test session away from ``scan_out`` by itself.

We add one input, ``scan_mode``, on both levels. It is low in functional use
and is held high for the whole of a test session. Each clock domain has a scan
guard (``ice_scan_guard``): one in each lane on ``clk``, and two in the top, on
``clk`` and on ``ring_clk``. Nothing but the guard's synchronizer reads the
pin, so a pulse that the synchronizer misses has no effect at all.

* While the synchronized ``scan_mode`` is low the guard is closed.
  ``scan_en`` and ``scan_in`` are ignored, every scan flop takes its
  functional input, and ``scan_out`` is held at 0.
* Once the synchronizer has seen ``scan_mode`` high the guard flushes. The
  shift enable of every scan flop and the test enable of every clock gate in
  its domain are forced high, and every chain input of the domain is forced
  to 0, while a 12-bit entry count runs to 2,048. The longest chain has 1,880
  flops (a lane, run record Scan guard), so every flop is overwritten with a
  value that depends only on its place in its chain and on the count.
* In the last cycles of the count, when every chain has been overwritten,
  the guard scrubs its domain's SRAMs: it forces the chip enable and write
  enable of each SRAM and steps the address through every word (64 cycles
  for the lane's key and context SRAMs, 256 for the top's reorder and flow
  table SRAMs), then reads one scrubbed word so that the read port no longer
  holds an old one. The write data is forced to 0 (section Release 1.2). No
  round key, tweak, chaining value, block or tag survives in any SRAM.
* The guard opens when its count has reached 2,048 and, at the top, when the
  other domain's guard has reported the same through a synchronizer. The
  shift enable then follows ``scan_en``, chain inputs follow ``scan_in``, and
  ``scan_out`` shows the chain ends. From here the block is an ordinary
  full-scan design.
* From the synchronizer's first high until the exit reset has ended, every
  SRAM's chip enable is forced low (apart from the scrub) and its read data
  is forced to 0 before any logic.
* When the synchronizer sees ``scan_mode`` low, the guard closes and resets
  its domain for 32 cycles through the domain's existing reset (the lane's
  reset register, the top's core and ring resets), which is at least 20 ns at
  every clock rate the block takes.

The flops that decide whether the chains may shift cannot also be loaded by
that shift, or the first shift after opening would close the guard again.
Each guard therefore keeps its state in a few flops that are not on a chain:
the three synchronizer stages of ``scan_mode``, the open flag, and at the top
the flushed flag and the two-stage synchronizer of the other domain's flushed
flag. These 30 flops (4 a lane, 7 for each top guard), and from release 1.2 the
two scrub enable flops of each guard that scrubs (40 in all), are the only flops of the
block off the chains, and the entry and exit sequence tests them. The entry and
exit counts are on chains, but the guard ignores the entry count once it is
open, so a shift into it changes nothing. The counts, and at the top the two
reset synchronizers that form the guards' chip resets and the lanes' reset
register, take a count shift enable that stays low during the flush: flushed,
the reset synchronizers would assert a false chip reset after a short pulse on
``scan_mode`` and clear the exit count (found in the routed top netlist). They
hold only the reset pins' values.

The output ports are driven by flops that are on chains, so during the flush
each output would pass on the flops ahead of it. The stitcher therefore puts
every flop that drives an output port at the head of its chain. During the
flush an output port then shows only forced zeros and the values that other
output ports already showed before the session. The chip must still ignore the
block's outputs during a session, because ``ring_out_valid`` and
``m_axis_tvalid`` toggle while the chains move.

In ``func``, ``scan_mode`` is held at 0 by case analysis, and so are the
guard's outputs (shift enable, test enable, chain inputs, ``scan_out`` gates,
SRAM masks and scrub controls), at their pins, because they come from the
guard's flops, which stay at their closed values while ``scan_mode`` is low.
A testbench assertion in every guard checks that. In ``shift`` the guard's
outputs are held at their open values. The functional paths gain one AND gate
on each SRAM read bit and a multiplexer on each SRAM address, chip enable and
write enable. The flush and the scrub are timed as part of ``shift``, so entry
must run at the 100 MHz scan clock, as the shift does.

We compared three schemes for a lane (7,499 flops, three 64x256 SRAMs).

.. list-table::
   :header-rows: 1

   * - scheme
     - added cells in a lane, estimate
     - timing
     - test effort
   * - flush through the chains on entry, SRAM read masking and scrub (chosen)
     - about 900: the guard (about 30 flops and 80 gates), 768 AND gates on
       the read data, about 30 multiplexers on the SRAM address and enables,
       and a few gates on the chain ends; at the top about 450, mostly the
       352 AND gates on the read data of its five SRAMs
     - one gate on each SRAM read bit, address and enable, none on any other
       flop input
     - 2,051 cycles of ``clk`` in a lane, and 2,054 of each clock at the top,
       once after ``scan_mode`` rises; capture cycles see SRAM read data as 0;
       30 guard flops are off the chains and are tested by the entry and exit
       sequence
   * - clear the key-dependent flops on entry, with the same SRAM masking and
       scrub
     - about 7,500 more: a clear gate on the input of every flop that holds or
       follows key material or data, which in practice is every datapath and
       control flop, since record lengths and flow numbers are data too
     - one gate on almost every flop input, the round loop's included
     - a few cycles; the classification must be redone for every new flop, and
       a flop left out leaks
   * - keep key flops off the chains
     - none
     - none
     - about 4,000 flops a lane untested, which breaks full scan

The flush uses the scan multiplexers that are already in every flop, so it adds
cells only at the guard, the chain ends and the SRAMs, and it covers every flop
without a list of which ones hold secrets. Its cost is the entry time, 20.5 us
at the 100 MHz scan clock once per session, the SRAM read data that capture
cycles see as 0, and the 30 flops off the chains. Synthesis added 399 cells to
the lane, against the estimate of 900, and 974 to the top, against 450, of which
the reorder buffer took 469 and the two guards 226. The routed lane holds
5,447 um2 of cells, 56.8% in the same outline against 56.9% before, since repair
added fewer buffers than the guard brought (run record Scan guard).

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is taken through an
``ice_sync`` two-flop synchronizer into a synchronous reset, so every flop is a
scan flop. A reset also clears the other domain's half of the ring handshake
through a synchronizer there. The minimum length is therefore 20 ns and four
cycles of the slower clock, with both clocks running. The lane takes ``rst_n`` from the top as
a synchronous input. What each reset clears is in Caraway-ICE interface, Resets.

Floorplan
---------

Lanes 0 and 1 sit above the spine and lanes 2 and 3 below it, mirrored about the
x axis. The channel between the two lanes of a row is 9.83 um. Only the clock and
reset feeds run in the channel between lanes 2 and 3, and no bus passes through
a channel.

In a lane:

* The three SRAMs stay upright (R0 or MY). Their 520 signal pins sit on every M4
  track of one edge, so turned by 90 degrees two neighbouring pins could not
  both take a via.
* They stand along the edge away from the spine, each with its pin edge facing
  logic, never another macro or the lane boundary. The round-key SRAM is between
  the two round units.
* We start with ctx0 at the west end (MY, pins east), round unit 0, the key
  store (R0, pins west), round unit 1, and ctx1 at the east end (R0, pins west).
  The band of about 30 um between the SRAMs and the port edge holds the queue,
  the context logic, the output buffer and the port registers.
* Unit 0's column faces the pin edges of both ctx0 and the key store, so the
  trial placement and route of the lane floorplan must show its escape. That
  trial sets the final order and the escape channels before the outline is
  fixed.

In the top:

* The west part of the spine holds ingress, flow table, formatter and
  dispatcher.
* The middle holds the ring node, the handshake and the clock root.
* The reorder cluster runs from x = 199.8 to 279.3 um: tag 0 (R0) back to
  back with data 0 (MY), a 25 um reorder channel, then data 1 (R0) back to
  back with tag 1 (MY). The data SRAMs face each other across the channel,
  which holds both banks' write and read ports. The egress sits at the east
  end.
* The cluster stands between the request pins (up to x = 215.0 um) and the
  response pins (from x = 259.3 um) of lanes 1 and 3 and overlaps both. The tag
  SRAMs are 42 um tall and centred, so cells stand between them and the lanes.
  Data 1 reaches within 1.32 um of lane 1 and 2.16 um of lane 3, and 31
  response pins of each of those lanes lie over it or its halo (28 over the
  macro), as do 18 request pins over data 0 or its halo (14 over the macro). No cell can stand under those pins.
  Their wires cross the SRAMs above M4, and the first top cell of each stands
  beside the macros, in the reorder channel or east of data 1.
* The flow table SRAM stands at x = 24 um on the south edge (MY). Its signal
  pins are on M4 at the macro's x = 0 edge, so MY puts them east, facing the
  formatter and dispatcher.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

* Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.
* The lane grid is M1 and M2 rails with M5 straps every 2.7 um and M6 straps
  every 5.4 um. Its supply pins are on M6. At 5.4 um a row beside an SRAM could
  end 2.5 um from its nearest M5 strap, and tree buffers there broke the lane's
  share of the drop.
* The top adds M7 straps that land on the lane supply pins, and an M8 and M9
  mesh fed from a 50 um bump array with VDD and VSS alternating. That is 36
  bump sites (6 x 6) over the die, 18 a rail.
* Each bump is modelled as the M9 points under a 16 um pad. Each rail's nearest
  bumps are 71 um apart (50 um times the square root of 2), and M9 is 0.4 ohm a
  square, so the mesh needs wide M8 and M9 straps. An early IR run on this
  pattern sized them at 2.0 um, the layers' widest, every 25 um. Sign-off, which
  draws each lane's own power through the top grid, then read 2.25% at the east
  tag SRAM at 25 um and 2.13% at 16.668 um (three pairs to each 50 um of
  bumps), against the top's 2.1%. The straps now alternate VDD and VSS every
  6.8 um (13.6 um a net, the smallest pitch that 2.0 um straps allow), so any
  16 um pad covers a whole strap of each net wherever the mesh meets the bump
  array (16 - 2.0 = 14 um is at least 13.6 um, so the straps must stay at most
  2.4 um wide). The drop is 1.78% (run record Top drop with the lanes' own
  power).

Power
-----

========================================  ===========================
full load, XTS-AES-256                    mW
========================================  ===========================
lane SRAMs, 12 x 3 mW                     36.0
reorder data SRAMs, 2 x 3 mW              6.0
flow table and tag SRAMs, 3 x 1.5 mW      4.5
flops and clock                           about 30
logic                                     about 20
total                                     about 95 (96.5 from the
                                          rounded parts)
========================================  ===========================

The SRAM figures are the requirement's, with every macro counted as enabled
every cycle. Over the die, 309.85 x 277.56 um (0.0860 mm2), the total is about
1.1 W/mm2. Every figure that rests on this assumed SRAM power is an estimate,
and the first routed run replaces the rest.

The requirement allows 3% of static drop per rail at 1.25 times full-load
power. Static drop scales with the current, so that is 2.4% at full load, and
the drops of the two levels add. We share the 2.4% between them:

========================================  ======================================
level                                     static drop at full load, per rail
========================================  ======================================
top (bumps to lane supply pins)           2.1%
lane (supply pins to cells)               0.3%
together, times 1.25                      3.0%
========================================  ======================================

The power targets are measured on the routed netlist with the bench's three
workloads (``test=workload``, ``test=quarter`` and ``test=idle``). Cell power
here means standard-cell power, SRAMs excluded.

==============================  ==================  ==============================================
target                          limit               how we meet it
==============================  ==================  ==============================================
idle cell power                 at most 15% of      lane root gates closed, top registers gated
                                full load           by their enables
quarter-load cell power         at most 40% of      unit and register gates inside the lane,
                                full load           since the root gate stays open (see below)
flops behind a clock gate       at least 92%        only synchronizers and the lane enable and
                                                    reset registers are ungated
SRAMs enabled in an idle cycle  none                chip enables driven only by an access
SLVT instances                  at most 35%         LVT and RVT first, SLVT only where repair
                                                    needs it
==============================  ==================  ==============================================

At quarter load each lane receives about one block every 28 cycles, and an
AES-256 block spends 28 cycles in the loop. The root gate is therefore open
nearly all the time, and the quarter-load target rests on the loop registers'
own gates.

The part of each lane's tree that the root gate drives toggles whenever the
root gate is open, so its size is a fixed cost at quarter load. We keep it small
in two ways. Register gates are few and large (ICGx2, up to 32 bits), and the
units around the loop sit behind unit gates (see Clock gates). The root gate's
tree then has 24 buffers and 62 sinks (52 gates, 9 flops and the round-key SRAM),
where it had 79 buffers and 424 sinks with register gates alone. Registers
written bit by bit, each bit under its own enable, get no gate from synthesis.
The queue's order and dependency matrices, the largest such set, have an
explicit gate.

Known risks
-----------

S-box and MixColumns congestion
   At 56% on six layers the XOR trees of the round units are the densest logic
   in the lane, and their columns beside the key store also carry the SRAM pin
   escapes. The trial placement and route reports routing overflow there. Where
   it overflows, we pad the round-unit cells so that the band below the SRAMs
   takes more of the cell area. The utilisation, defined over the whole lane,
   stays at 56%.

Round-key word fanned out to both round units
   The 256-bit word leaves the key store on its pin edge. Unit 0 takes its half
   there. Unit 1's half passes through the two delay registers that the pass
   timing needs anyway, and we place them along the route across the key store,
   so that no single wire spans both columns in one cycle.

The chain loop
   At AES-256 the chain is exactly 2 + 28 + 2 = 32 cycles, the requirement's
   bound, so no stage can be added in the entry, the loop, the exit or the
   forward of the MAC value. Long paths there are mended by placement and sizing
   only. The single-flow CCM run checks one payload block every 32 cycles.

Gating enables near each lane's clock root
   The enable leaves a top flop, crosses the boundary and is registered again
   beside the root gate. The gate's own enable path is therefore one short
   flop-to-gate path inside the lane.

128-bit buses across the spine and narrow channels
   The request bus fans out from one register to four lanes, and four response
   buses gather into the reorder buffer. All of them stay in the spine, since
   every lane pin faces it. The busiest cut runs through the upright data SRAMs
   (x = 210.3 to 227.1 um and 252.0 to 268.7 um), which block M1 to M4 over 84
   of the spine's 87.48 um. East-west wires there run on M6, which has 1,366
   tracks before power straps (87.48 / 0.064 um). M4 is left only in the strips
   of 2.16 and 1.32 um below and above the SRAMs. At x = 260 um we count about
   600 wires, 45% of M6: the 278 response wires of lanes 1 and 3, 256 read-data
   wires to the egress, tag 0's 32 read wires and tag 1's write inputs. The
   routed top has about 400 wires on M6 at that cut. If the flat run shows the
   request bus short of time, the dispatcher's request register is duplicated
   for the west and east lanes.

Changes after the second review
-------------------------------

CCM position in the flow table
   A CCM record's header and AAD beats can interleave with other flows' beats,
   so each flow needs its own position. One in-record bit cannot hold it. The
   table word has 32 bits, and the entry uses 16 of them. The other 16 hold the
   count of formatted AAD bytes still to come. It is ``a + 2`` after the header
   (at most 0xff01), 16 less after each AAD beat, and 0 in the payload. The
   first AAD beat gets ``a`` written into its first two bytes, so the flow must
   also know that no AAD beat has come yet. That needs a 17th bit, which sits in
   a flop per flow beside the in-record bit. The position is written back
   after each CCM header and AAD beat. The SRAM has one port, so the next
   lookup waits a cycle, and a lookup of the same flow takes the written value
   from the write-back register. The input port carries 128 Gb/s against the
   lanes' 73.1 Gb/s, so the lost cycles do not limit the rate.

The lane's response buffer
   The loop cannot stop. A block leaves it 28 cycles after entering (20 at
   AES-128) whatever the reorder arbiter does, so the first plan's two-entry
   buffer overflows when the arbiter holds a lane back. The lane now reserves
   one buffer place for each block that gives a response, counted from the
   cycle in which the block issues until its response is taken, and issues no
   such block without a free place. A CCM tag comes from the op's second loop
   block, so it takes that block's place and adds none. A place is held for 33
   cycles at AES-256 (the response is taken at cycle 32 at the earliest) and 25
   at AES-128, and the lane issues a block every 7 or 5 cycles, so evenly
   spaced blocks need five places. When four blocks issue back to back, as
   into an empty loop, their positions come free together 28 cycles later
   while all four still hold places, so the refills would need up to eight.
   With six, two of those refills wait one turn of the loop (four cycles),
   after which the positions spread out and the lane runs at its full rate
   again. The buffer therefore holds six responses, which also
   absorbs stalls of the arbiter.

   Six places keep the full rate for one key size on a lane. With AES-128 and
   AES-256 flows on the same lane the positions come round every 20 and 28
   cycles, so they bunch, and each bunch holds an issue back for four cycles.
   The review of this change estimated the loss with a simplified model at up
   to about 2%: one block every 6.12 cycles against 6.00 with eight places for
   an even mix, and 6.56 against 6.49 with a quarter AES-128 (Caraway-ICE design
   review). These figures have not been measured. The rates under Throughput
   are for one key size on a lane.

Release 1.2: entry at the functional clocks
-------------------------------------------

Release 1.1 asked the chip to switch both clocks to the scan clock before it
raises ``scan_mode``, because ``func`` and ``shift`` hold the guards' outputs by
case analysis, so the flush, the scrub and the guards' own sequencing were
timed in no mode. A test port that raises ``scan_mode`` while ``clk`` runs at
1.0 GHz would run the flush on untimed paths, and a flop that misses a shift
keeps its key bit. Release 1.2 times entry as a mode of its own and removes the
clock rule. It is an ECO on the routed databases of 1.1.

Mode ``entry``
   ``scan_mode`` is held at 1 and ``clk`` and ``ring_clk`` run at 1.0 ns and
   5.0 ns, with the uncertainty, derates, drivers, loads and port delays of
   ``func``. The guards' outputs are free, so every flop's functional and scan
   input, the shift enables and clock-gate test enables, the counts, the
   SRAMs' scrub multiplexers, block gates and read masks, the flushed-flag
   handshake between the top's domains and the exit reset are timed at the
   functional clocks. Each guard's open flag is held at 0 at the gates that
   it drives (the shift-enable AO21, the count-shift-enable AND3 and the
   chain-input and ``scan_out`` ANDs of every chain). The flag is 0 from the rise of
   ``scan_mode`` until the flush and scrub have ended, which is exactly the
   span of entry, so the case takes no path of entry away. It closes
   ``scan_in`` and ``scan_out`` and leaves ``scan_en`` without a path. What
   the open flag enables is timed in ``shift``. When a guard opens at 1.0 GHz
   its shift enable falls from the flush to ``scan_en``, and a flop that sees
   that an edge late shifts once more among flushed flops, which lets out
   nothing.

Shift enables, two cycles
   Each shift enable drives every scan flop and clock-gate test enable of its
   domain and rises with the guard's third synchronizer stage. It gets a multicycle path of two, with hold at the launch edge. A
   flop that sees the rise an edge late takes its functional input once more,
   and the flush still shifts it at least 1,982 times in a lane (1,790 in the
   top's core domain) before the scrub starts, against 1,880 flops in the
   longest chain (1,042 at the top). The scan trace of the flush check holds
   every chain to those bounds. Before the guard opens the enable falls only
   when ``scan_mode`` falls, and a flop that sees that an edge late shifts once
   more in the exit reset, which clears the domain as at power-up.

Failing paths of 1.1 in ``entry``
   Timed on the routed 1.1 databases, the lane missed by 695 ps at the shift
   enables (a 16-level buffer chain that was built for slew alone, 1,833 ps
   from the clock edge), by 150 ps at an SRAM chip enable from the block
   signal, by 52 ps at flops behind the read masks and by 12 ps at an SRAM
   address from the scrub enable. The top missed by 235 ps at the reorder
   SRAMs' addresses and 161 ps at their write enables, both from the scrub
   enable, whose decode of the entry count took 350 ps before its buffer tree
   crossed the spine, and by 136 ps and 164 ps at shift enables and clock-gate
   test enables.

Fixes
   * The shift enables take the multicycle path above and no cells.
   * The scrub enable and scrub write of each guard come from two new flops,
     decided a cycle ahead from the count and from the next cycle's flush
     (the second synchronizer stage and the ready flag), so the SRAMs see the
     same controls as before in every cycle. The flops are named ``noscan_*`` and stay off the
     chains, since a shift through them would write into the SRAMs. That adds
     2 flops a guard, 10 in the chip, to the 30 that were off the chains.
   * The buffer trees of the block signal, the scrub enables and the shift
     enables are repaired for ``entry``, and repair may touch nothing else.

Scrub that writes zeros
   In 1.1 the scrub wrote whatever the write registers held, and wrote zeros
   on the netlists only because the flush had run first. On a part whose chain
   is broken, which is the part under test, it would write key-dependent
   state back into the SRAMs. Each SRAM wrapper now drives the macro's write
   data with 0 while the scrub enable is high: one gate on each write data
   bit that is not tied (640 a lane, 310 at the top) and one inverter of the
   scrub enable a macro. At the top the gate is an AND gate beside the pin.
   The lane's outline is frozen at its utilisation target, so there the gate
   takes the place of the bit's last buffer (an AND gate) or inverter (a NOR
   gate on the inverter's input with the scrub enable) wherever that cell
   drives only the pin, 522 of the 640 bits; the others get an AND gate, or a
   NOR gate on an inverter's input, beside the pin. A gate in a buffer's
   place costs about 0.015 um2 more than the buffer, one beside the pin
   0.087 um2. Functional writes see one more gate on the write data, or a
   gate in the place of a buffer.

The lane's drop
   At release 1.1 the lane's worst drop in sign-off was 0.275% on VDD, against
   0.207% at release 1.0.1 with the same power, at one BUFx12 leaf buffer of
   the clock tree in the top row (18 uW). That buffer sits at the west end of a
   row segment just east of the key SRAM, where the nearest M5 straps lie
   inside the SRAM's halo and have no vias down to the rails. Its current
   runs 2.4 um along the 18 nm M1 and M2 rails from one side (about 67 ohm),
   which gives 1.7 of its 1.9 mV. The same geometry stands at every rail end
   beside an SRAM, and costs little only where no large cell sits there. The
   gap between the last M6 pair and the north edge adds about 2 ohm and is
   not the cause. On VSS, twenty M5 straps were held back from the south edge
   by the pins beside them, so the south VSS rail ran 51 um with no feed.

   The ECO adds an M5 strap pair over the rows of each rail segment that ends
   more than half a strap pitch from its nearest strap (five straps on the
   lane, with their rail via stacks and vias to the M6 pins), and an M3 stub
   with vias from each held-back strap to the south rail. No cell moves, and
   the lane's supply pins stay as they are, so the top needs no change. The
   release asks for 0.25% at most, which the lane's ECO configuration holds
   as a goal.

The ECO
   1.1's sources, constraints and layout scripts stay as they are and build
   1.1's databases. The RTL changes are patches in ``eco/``, applied to a copy
   that is synthesised for the equivalence check and that the benches run on.
   A script on each level's routed 1.1 database copies the new registers'
   cones from that synthesis, adds the write-data gates, repairs the trees
   named above and routes the changed nets again. Each level has a sign-off
   configuration of its own with the same locked limits, the ``entry`` mode
   and a ``[frozen]`` table against the 1.1 database.

Release 1.3: a new implementation with spare cells
--------------------------------------------------

Release 1.3 builds release 1.2's function afresh, with spare cells at both
levels and the lane's cells back within its 56%. The ECO's RTL and bench
patches are now the sources, the ``entry`` mode is timed in every layout stage
and in both levels' sign-off configurations, and the lane's edge straps are
drawn by the grid script. The outline (150.012 x 95.04 um), the pins and the
top's floorplan are those of 1.2, so the top's die does not change. Function
and benches are unchanged.

The lane's area
~~~~~~~~~~~~~~~

Utilisation is counted as defined under Sizes, taps and spare cells included.
By that count 1.2's lane stood at 58.5% (5,562 of 9,508 um2). The own target
check left the taps out and read 58.0%; it now counts them. 1.2's cells by
class (runs/area_1_2_lane.rst):

=========================  =======  =======================================
class                      um2      where it comes from
=========================  =======  =======================================
flops                      2,742    7,523 flops, of which scan adds 548
logic                      1,961    synthesis, mapped to whole drives only
hold buffers               275      2,293 of them on scan links (QN to SI)
repair buffers             245      setup repair and rebuilt cones
clock tree                 115      BUFx4 to BUFx12 leaves and trunk
clock gates                71       256 ICGx2
write-data gates           69       the ECO's 640 gates and its repair
taps, ties, port buffers   85
=========================  =======  =======================================

Three causes account for most of the room that is needed.

Scan links
   The chains were stitched by location after global placement, before the
   tree existed, so a chain crossed from one leaf of the clock tree to another
   every few flops. Where the next flop's clock comes later, the link needs
   more hold than the QN output's 35 ps gives beyond the SI pin's hold, the
   10 ps uncertainty and the 6 ps repair margin, and hold repair buffered two
   of every five links. The chains are now stitched again right after the
   tree is built, with the flops of each leaf net kept together. Leaves are
   parted into columns of equal flop count, and each chain runs up one column
   and down the next as before. Only links between leaves can need buffers.
   The stitch keeps its rules: the flops that drive output ports head their
   chain, no chain ends on a synchroniser's first stage, none holds more than
   the flush covers (1,982 in a lane, 1,790 at the top), and spare flops stay
   off the chains.

Hold cells
   The kit's HB delay cells were barred with all the fractional drives. At FF,
   HB4xp67 gives 34 to 40 ps in 0.102 um2, where BUFx4 gives 18 to 20 ps in
   the same area and BUFx2 13 to 15 ps in 0.073 um2. Hold repair may now take
   them.

Sizing
   Synthesis maps to whole drives, and layout repair may now size cells off
   the late paths down to the fractional drives (XOR2xp5 is 0.131 um2 against
   0.160 for XOR2x2, INVxp33 0.044 against 0.058 for INVx2). The late paths
   keep their cells, and setup at SS must stay at +20 ps or more in sign-off.

Measured on trial layouts of the lane, each change judged at the clock stage
and after routing (own area script, utilisation as defined above):

=============================================  ========  =========  ==========  =======
layout                                         hold um2  logic um2  repair um2  final
=============================================  ========  =========  ==========  =======
1.2 (ECO on 1.1)                               275       1,961      245         58.5%
1.3 trial: sources, spares, chains by leaf     135       2,034      222         57.4%
1.3 trial: and hold cells, fractional drives   79                               55.6%
1.3 release                                    77        1,841      289         55.6%
=============================================  ========  =========  ==========  =======

The release adds to the second trial the spare flops on gated clocks, the
``scan_out`` timing below, the heads' order and a slew repair after hold.
Its figures come from the area script (runs/area_1_3_lane.rst). The trials'
totals came from a quick count that took XOR2xp5 at a tenth of its area;
the second trial's count of that cell (1,353) was kept, and its total here is
corrected by it, but its logic and repair could not be split again. The
trials between it and the release were counted the same way and their
XOR2xp5 counts were not kept, so they are left out of the table.

The ``scan_out`` step came from the top. Each lane's ``scan_out`` is held at 0 by
the guard's gates in ``func``, so the lane's own constraints leave its cone
untimed at the functional clock, and repair sized it down. The top times that
arc through the lane's view, from the lane's clock pin, and read -19.5 ps at
its ``scan_out`` ports in the layout's own timing. The lane's layout stages
now give these outputs in ``func`` an output delay of 330 ps at the lane's clock
pin, which bounds their arrival to 640 ps after the clock edge there (the period
less 330 ps and the 30 ps setup uncertainty); the sign-off and hand-off
constraints are unchanged. The ``func`` budget of 500 ps on every output is
taken from the registers' mean clock arrival and allows about 740 ps, so the
330 ps line is the one that binds. The top's worst setup in the layout's timing
went to +45.2 ps. A bound of 330 ps after the clock edge is missed and cannot
be met, because the clock reaches the chains' last flops about 300 ps after the
lane's clock pin and their ``scan_out`` arrives about 460 ps after it.

The plan's window of 56% +-2 served to size the outline at RTL freeze. The
outline is now frozen for the top, so the release holds only the ceiling of
56.0%, and the room below it is left for later fixes.

Spare cells
~~~~~~~~~~~

Each lane and the top's spine carry clusters of spare cells for logic fixes
that change only metal. A cluster holds what such fixes mostly need:

==============================  ============================  =================
kind                            lane cluster                  top cluster
==============================  ============================  =================
inverters                       INVx1, INVx4                  INVx1, INVx4
buffers                         BUFx2, BUFx4                  BUFx2, BUFx4
NAND2, NOR2                     two of each (x1)              one of each (x1)
AND2, OR2                       AND2x2, OR2x2                 AND2x2, OR2x2
XOR2, XNOR2                     XOR2x2, XNOR2x2               XOR2x2
AOI21, OAI21                    x1                            x1
multiplexer                     AO22x1 (with the INVx1)       AO22x1
flops                           two SDFHx1                    one SDFHx1
tie                             TIELOx1                       TIELOx1
area                            2.29 um2                      1.59 um2
==============================  ============================  =================

The kit has no MUX2, so an AO22 with an inverter on one select serves as one.
The flops are the scan flop that the design uses everywhere, so a fixed
register keeps the same timing model. Two inverter and two buffer strengths
cover both a local fix and a longer net, and the AOI and OAI cover most
two-level repairs of a control term.

Every input of a spare is on its cluster's tie cell, every output is open,
and the flop's D, SI and SE are tied low, so the flop is off the chains. Its
clock pin is the one input that is not tied: it hangs on the gated clock of
the nearest clock gate of the core clock, so a fix needs no new clock branch,
and the flop draws no clock power while that gate is closed, as in idle. On
the free clock the flops of the four lanes and the top would draw about
0.16 mW, some 8% of the chip's idle power. The flop loads 0 at the first edge
that its gate passes, and in every flush, since each gate passes the clock
in shift. The spares are placed after the chains are first stitched and
before repair and the tree, fixed once legal, and marked don't-touch, the
flops once the tree is built since the tree builder refuses a don't-touch
sink.

Clusters stand on a grid (27 um in the lane, 44 um in the top), each at the
cell nearest its grid square's centre, and smaller clusters (INVx1, BUFx2,
NAND2x1, NOR2x1 and a flop) are added at the cell farthest from any cluster
until every cell lies within 22 um of one (20 um at the top, whose repair adds
cells where none stood at placement). Distances are straight lines between
cell centres.
Legalisation moves a cluster's cells by a few um, so a metal-only fix reaches
a spare within 25 um of any cell, where a new wire adds a few ps. The lane
takes 21 clusters (48 um2, 0.9% of its cell area). The top's cells stand
along the spine, a band 88 um high and 310 um wide, and down the channels
between the lanes, so the same reach takes 70 clusters there, 36 of them on
the grid (81 um2, 2.8% of its smaller cell area, and 0.3% of the chip's).

Status of the figures
---------------------

Nothing in this plan has been measured yet. The sizes, rates, budgets and power
above are derived or estimated. The runs/ records of the first synthesis, the
trial placement and route of the lane floorplan, the utilisation script on the
placed lane and the early IR run will replace them, and this plan will be
corrected from those records. Figures that rest on the SRAMs' assumed power or
on their single timing view remain estimates after those runs.
