Scan guard
==========

The integration notes of release 1.0 (Caraway-ICE integration notes, section
Scan) say that round key 0 of every key slot, the ring node's ``KEY_DATA`` and
commit key and the core's copy of a key in transit sit in scan flops, so a
shift reads key material out of the block. Release 1.1 answers this with the
scan guard of Caraway-ICE plan, section Test access and key material: one guard
in each lane and one for each clock domain of the top. This record covers the
RTL, the stitching, the constraints and the layouts of both levels, all from
the build folder of this branch.

What changed
------------

* ``ice_scan_guard`` is the only reader of the new ``scan_mode`` input. While
  its synchronized ``scan_mode`` is high and it has not opened, it forces every
  shift enable and clock gate test enable high and every chain input low for
  2,048 cycles, scrubs its SRAMs in the last 65 (lane) or 257 (top) of them, and
  opens when the count reaches 2,048. At the top each guard opens only once it
  has seen the other's flushed flag through a two-flop synchronizer. Its exit
  count resets the domain for 32 cycles when ``scan_mode`` falls.
* The SRAM wrappers mask their read data with the guard's block signal and
  force chip enable, write enable and address during the scrub. ``scan_en`` no
  longer reaches them.
* The guard's state (``noscan_*``, 4 flops a lane and 7 for each top guard)
  stays plain and off the chains. Every other flop is a scan flop on its guard's
  shift enable, the guard's counts on their own. The chains run from the guard's
  chain input gates to its ``scan_out`` gates, with the flops that drive output
  ports at their heads.
* The functional constraints hold ``scan_mode`` and the guards' output pins at
  their closed values, and the shift constraints at their open values. The
  assertion in the guard checks the closed values in simulation.

The stitch of the placed lane and top reported::

   scan: 7517 flip-flops swapped for scan flops, 4 guard flops left off the chains
   scan: scan_in[0] to scan_out[0] through 1879 flops, 1 of them at outputs
   scan: scan_in[3] to scan_out[3] through 1880 flops, 126 of them at outputs
   scan: 3637 flip-flops swapped for scan flops, 14 guard flops left off the chains
   scan: scan_in[18] to scan_out[18] through 1041 flops, 140 of them at outputs
   scan: scan_in[19] to scan_out[19] through 515 flops, 33 of them at outputs

The longest chain, 1,880 flops, is within the 1,983 cycles of the lane's flush
before its scrub. The top's chains are within its 1,791.

Timing at placement
-------------------

The added gates sit on SRAM paths: one AND gate on each read bit and a
multiplexer on each address, chip enable and write enable. At placement the
SRAM paths kept ample slack, and neither level's worst path went through them.

.. list-table::
   :header-rows: 1

   * - placement, ``func`` at SS
     - lane
     - top
   * - worst setup, release 1.0
     - +14.8 ps (entry stage to round unit 0)
     - +108.2 ps (dispatcher queue to request register)
   * - worst setup, with the guards
     - +43.2 ps (``rsp_ready`` to the response count)
     - +119.1 ps (lane 3 ``rsp_valid`` to lane 2 ``rsp_ready``)
   * - worst path from an SRAM read through its mask
     - +207.7 ps (ctx0 to the loop's side records)
     - +244.9 ps (reorder tag 0 to the egress)
   * - worst path into an SRAM's address or enables
     - +172.3 ps (key SRAM chip enable)
     - +134.4 ps (flow table write enable)

At the top the second worst path starts at the core guard's exit count, whose
decode now joins the core reset ahead of its buffer tree (+127.0 ps into
``u_dispatch.clk_en[1]``). After the tree, routing and the scripted repair
round, the lane's worst path runs from ``rsp_ready`` into a clock gate of the
response buffer (+22.6 ps in the flow's final report, +31.0 ps in release 1.0
from the queue to the entry stage), and the top's from lane 1's ``rsp_valid``
into the write data of reorder data bank 1 (+46.1 ps, +31.6 ps in release 1.0
from ``m_axis_tready`` into the egress). Neither passes a mask or a scrub
multiplexer.

Results against release 1.0
---------------------------

Release 1.0 is the clean build of e85a696, its synthesis and layouts. Cells
and registers are synthesis's counts. Placed cells and cell area are the
standard cells of the final layout without fill, decap and taps, and the lane's
utilisation is their area over the free area, as the own target check counts
it.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.0
     - lane 1.1
     - top 1.0
     - top 1.1
   * - synthesized cells
     - 25,684
     - 26,083
     - 12,062
     - 13,036
   * - registers
     - 7,499
     - 7,521
     - 3,601
     - 3,651
   * - placed standard cells, final
     - 33,107
     - 33,272
     - 21,492
     - 22,315
   * - cell area, final
     - 5,453.6 um2
     - 5,446.9 um2
     - 3,066.1 um2
     - 3,129.2 um2
   * - utilisation, final
     - 56.9%
     - 56.8%
     - 75% (flow, macros included)
     - 75% (flow, macros included)

The timing below is the layout flow's timer on each final layout with its
extracted parasitics, setup and hold at each mode and corner, for both releases
alike. Sign-off's timing group on the lane (``guard-lane-timing``) gave
+23.5 ps of setup and +9.9 ps of hold (release 1.0: +34.0 ps and +8.2 ps). Its
first run failed ``exceptions`` on three cases of the shift constraints whose
comments were under three words; with full comments all eight checks of the
group passed. Its logic group (``guard-lane-logic``) passed too.

.. list-table::
   :header-rows: 1

   * - final, setup / hold (ps)
     - lane 1.0
     - lane 1.1
     - top 1.0
     - top 1.1
   * - ``func`` SS
     - +31.0 / +30.4
     - +22.6 / +32.4
     - +31.6 / +38.1
     - +46.1 / +33.0
   * - ``func`` TT
     - +116.9 / +18.5
     - +111.2 / +18.6
     - +198.4 / +23.1
     - +233.2 / +21.0
   * - ``func`` FF
     - +157.5 / +8.9
     - +156.5 / +10.3
     - +276.4 / +9.3
     - +311.6 / +8.5
   * - ``shift`` SS
     - +6,663.7 / +30.4
     - +6,627.0 / +32.4
     - +5,870.2 / +38.1
     - +5,893.6 / +33.0
   * - ``shift`` TT
     - +6,760.0 / +18.5
     - +6,743.7 / +18.6
     - +6,195.3 / +23.1
     - +6,204.0 / +21.1
   * - ``shift`` FF
     - +6,807.5 / +8.9
     - +6,806.5 / +10.3
     - +6,374.3 / +9.3
     - +6,377.6 / +8.5

The own flat timing check, which now applies each lane's guard cases to all
four lanes (52 pins in each mode), passed at +38.5 ps of setup and +8.5 ps of
hold (release 1.0: +29.3 ps and +8.9 ps). The router left no violation at
either level, and the target check passed: lane utilisation 56.8%, SLVT 1.9% of
all instances (0.4% before), flops behind clock gates 99.1% (99.5% before,
since the 22 guard flops of each lane and 50 of the top run on the free clock).

Function with ``scan_mode`` low
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence, synthesized lane and top against the RTL
     - EQUIVALENT, both
   * - equivalence, placed lane, routed lane and routed top against the RTL
     - EQUIVALENT, all three
   * - sign-off logic group on the routed lane (size, structure, equiv, crossings, rtl)
     - PASS
   * - lane unit bench, ``tests/lane/run.sh``
     - 9,995 checks passed, BENCH PASS
   * - top unit bench, ``tests/top/run.sh``
     - TEST PASS (2,545 output beats)
   * - bench runs, ``make sim``
     - 11 of 11 passed

The equivalence holds ``scan_en`` at 0 and ties the ``SE`` pins of the scan
flops and of the inferred clock gates low, as sign-off's does, and leaves
``scan_mode`` free. Held at 0 with the ``SE`` pins on the shift enable, the
routed lane and top came out NOT-EQUIVALENT at the fourth frame of the reset: a
guard that powers up in its flush shifts the scan flops for up to three cycles.
Without the clock gates' ``SE`` held, sign-off's equiv and rtl failed 7,311 of
the lane's 7,524 registers, those behind inferred gates.

Checks seen to fail
-------------------

* The stitch stopped the lane at 5 expected plain flops (``scan: 4 flops match
  *noscan_*, expected 5``) and at a chain limit of 1,800 (``scan: chain 0 has
  1879 flops, more than the 1800 of the flush before the scrub``).
* The first top stitch stopped on ``ring_out_data[28]``, whose flop drives it
  through a CKINVDCx20 that the output trace took for logic; the trace now
  passes the kit's CKINV cells.
* The floorplan check failed all four chains of release 1.0's placed lane at
  both ends, since no guard gate stands there.
* Flat timing stopped when given the top's constraints as the lane's (``no pins
  of u_lane0 match u_core_guard.u_shift_enable/Y ...``).

What was not checked
--------------------

* The flush and the scrub are not timed. Case analysis holds the guards'
  outputs at their open values in ``shift``, so the count's paths to the SRAM
  addresses and enables are unconstrained at the 100 MHz entry clock.
* No whole sign-off run was made at either level, and no sign-off group at the
  top. Of the own checks only flat timing, the targets and the floorplan check
  ran; the scan flush, the four-state runs and power did not.
* The benches hold ``scan_mode`` low. Entry, exit, the scrub and the interlock
  have no bench run yet, so the guard's lines and branches are not covered and
  its mutants are not caught. A netlist run of the placed lane shifted every
  chain after 2,051 entry cycles and lost one bit a chain after 2,050; no such
  run was made on the top. An RTL run of the top opened the core guard 2,053 or
  2,054 cycles after ``scan_mode`` rose, with both clocks at 100 MHz.
* The own scan flush check still shifts from time zero with ``scan_en`` as the
  enable, and fails on these netlists until it runs the entry first.
* The Scan section of the integration notes still describes release 1.0.
