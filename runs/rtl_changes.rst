RTL changes after the freeze
============================

The RTL is frozen at commit f8b54ff. Later RTL changes need a reason from a
sign-off report, a review or a failing test, and each names it in its commit.
The frozen design, synthesized and laid out from that commit with ``make``:

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - registers
     - placed cell area
     - routed cell area
   * - ``ice_lane``
     - 25,279
     - 7,510
     - 5,036 um2 (lane 150.01 x 95.04 um, three SRAMs aside)
     - 5,452 um2
   * - ``caraway_ice`` (own logic)
     - 12,059
     - 3,601
     - 2,577 um2 (four lanes and five SRAMs aside)
     - 3,078 um2

Cell areas are the placer's design area less the macros' outlines.

These RTL changes came after the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the lane's unused ``rsp_tag`` output removed
     - the design review of the frozen RTL found that the top never read it
   * - the lane queue's order and dependency matrices behind a clock gate of their own
     - the per-instance power reading in the run record Quarter-load power and the size of the clock gates found them clocked in every cycle at quarter load
   * - the ingress port register loads only on a transfer
     - the same reading found it taking the stream's idle data
   * - the loop's exit-side read index registered, so the read moves only when a block leaves
     - the same reading found the 128-bit read following the free-running position counter
   * - unit clock gates below each lane's root gate for the queue, entry stages, context banks, response buffer, key writes and position records
     - the reading in the run record Quarter-load power and unit clock gates found the root gate's tree (79 buffers a lane) toggling in every cycle at quarter load
   * - the units' simulation checks start after the first reset
     - the top's gate-level runs, which simulate the lanes as RTL from random start states, failed on them before any reset (run record Unit gate checks from a random start)
   * - a scan guard in each clock domain with the new input ``scan_mode``: flush of every chain and scrub of every SRAM on entry, SRAM read masking, exit reset (release 1.1)
     - Caraway-ICE integration notes of release 1.0, section Scan: key material sits in scan flops and can be shifted out (run record Scan guard)
   * - at the top, each guard's exit reset registered and taken through a synchronizer into the other clock domain (release 1.1)
     - the top bench's ``scan`` run: a pulse on ``scan_mode`` seen by the ``clk`` domain alone reset the core without ``STATUS.reset_seen`` (run record Scan guard checks)
   * - each SRAM wrapper drives 0 on the macro's write data while its guard scrubs (release 1.2, an ECO patch; part of the sources from 1.3)
     - the lane's probe build: the scrub wrote the context write buffer's last word back into ctx0 and ctx1 (6 of 256 checks), and would write key-dependent state on a part whose chain is broken (run record Release 1.2)
   * - each guard's scrub enable and scrub write come from flops, decided a cycle ahead from the next cycle's flush and the count (release 1.2, an ECO patch; part of the sources from 1.3)
     - the mode ``entry`` on 1.1's layouts: the top's reorder SRAM addresses and write enables missed by 235 and 161 ps behind the scrub enable's decode of the entry count (run record Release 1.2)
   * - the ingress gives the flow table its second beat, and a table write is done only in a cycle with ``s_axis_tready`` low (release 1.4)
     - a table write changed the entry under a header that waited in the ingress port register (top bench ``ring``, part ``tablehold``; run record Release 1.4)
   * - each lane slot parks its odd round key in its own spare SRAM word, and an even key is written as two blocks (release 1.4)
     - two slots loaded in turn paired each other's keys (lane and top benches, part ``keyslots``)
   * - a key write waits for the queue entries of its lane and key slot held when it arrived (release 1.4)
     - a re-key overtook a record's last ops in the dispatch queue (top bench ``keys``, part ``rekey``)
   * - ``read_valid`` and ``READ_DATA`` only from the newest ``TABLE_READ`` in flight, and ``STATUS.pending`` high until the result is applied (release 1.4)
     - top bench ``ring``, parts ``readpair`` and ``pending``

Quarter-load power was 40.5% of full load before the power changes, and 31.8%
after them, with idle at 4.3% (run record Quarter-load power and unit clock
gates). Beside the RTL, the lane's ``rsp_ready`` input gets 650 ps of input
delay in place of 500 ps, because the top forms it from every lane's
``rsp_valid`` in the same cycle (run record The response loop across the
lanes), and the top's M8/M9 mesh went to 13.6 um once sign-off drew the lanes'
full-load power through it (run record Top drop with the lanes' own power).
