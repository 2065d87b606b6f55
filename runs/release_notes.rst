Release notes
=============

What each release up to 1.3 changed, and the weaknesses that were listed
when it was made. Each release's run record gives its runs and figures.

Release 1.3
-----------

Release 1.3 builds release 1.2's function afresh (run record Release 1.3;
Caraway-ICE plan, Release 1.3: a new implementation with spare cells). It
changes no function, and its benches are the locked ones of 1.2.

- The ECO's RTL and bench patches are the sources: ``rtl/``, ``tb/`` and ``tests/``
  equal a copy of 1.2's patched by its patches, byte for byte. Both level
  configurations time ``func``, ``shift`` and ``entry``, every layout stage times
  ``entry``, and the lane's edge straps are drawn by its grid script. The ECO's
  patches, scripts, configurations and ``[frozen]`` tables left the head.
- The lane's area, by cause (runs/area_1_2_lane.rst and
  runs/area_1_3_lane.rst): the chains are stitched again after the clock
  tree with each leaf's flops together, which took the hold buffers on scan
  links from 2,293 to about 270; hold repair may take the HB delay cells, and
  repair may size cells off the late paths down to the kit's fractional
  drives, which synthesis still does not use. The lane went from 5,562 to
  5,288 um2, 55.6% of its outline with 48 um2 of spares, against the
  specification's 56%.
- Spare cells: 21 clusters in each lane (48 um2, 0.9%) and 70 in the top
  (81 um2, 2.8% of the top's own cells, 0.3% of the chip's), every cell within
  19.2 um of a cluster in the lane and 22.7 um in the top. Inputs are on a tie
  cell, outputs open, the cells fixed and kept, and each spare flop off the
  chains on the nearest gated clock, so it draws no clock power in idle. The
  integration notes say how a metal-only fix uses them; ``make check-spares``
  writes the report and failed on 1.2's layouts.
- The lane's layout gives ``scan_out`` in ``func`` an output delay of 330 ps,
  which bounds its arrival to 640 ps after the edge at the lane's clock pin,
  since the top times that arc through the lane's view, which cannot see the
  guard hold it at 0. The flops at a chain's head take places by the
  parity of their outputs, so that each output shows 0 during a flush; 1.2
  had the lane's ``rsp_valid`` flop at an even place by chance, and the first
  stitch by leaf put it at an odd one, which the final netlist's bench run of
  a session left before the scrub caught.
- Own checks added or changed: the spare report, the lane's utilisation
  with taps and spares at most 56%, the gated share with and without the
  spare flops, the flat timing at +20 ps of setup and +5 ps of hold in each
  mode, and the spare flops in the scan trace.

The spare-cell plan and the area plan were reviewed by a reviewer who had no
part in them and got only the requirements, the plan and the interface (the
last ten rows of the design review). The review was given after the first
trial layouts had run, not before, as the change request asked.

Known weaknesses and open points of release 1.3:

- no single clean ``make signoff`` of the final commit has passed every own
  check: in the clean run of 6a28b9c the netlist key check stopped on a fault
  of its own script at both levels, and passed on the same build once
  mended (e739f4b); the before-and-after table against 1.2 is in
  runs/release_1_3.rst;
- the top's spares take 2.8% of its own cell area against the 1% aimed at,
  because its cells stand along the spine and down the channels between the
  lanes and every cell must be within 25 um of a cluster;
- a spare flop is in a known state only after the first edge that its clock
  gate passes or after a flush; no run shows its state after reset alone;
- the lane's margin to its 56% is 0.4 points (38 um2 of cells);
- the faults on the scrub side of every write-data gate and on the scrub
  enable's tree cannot be seen by scan, and no production read-back test is
  given (from 1.2);
- 40 guard flops are off the chains (from 1.1 and 1.2), and the shift enables'
  two cycles rest on a written proof, not a bench assertion;
- the open flags' edges are timed only at the scan clock, and in ``entry`` six
  of the top's synchronisers are listed with the scheme ``other`` (from 1.2);
- mutant survivors: lane 3, 91, 103 and 106, top 10, 26, 99 and 100 in the whole runs and in
  ``--release`` (README, Open items).

Release 1.2
-----------

Release 1.2 is an ECO on release 1.1 (run record Release 1.2; Caraway-ICE plan,
Release 1.2: entry at the functional clocks). It removed three weaknesses that
1.1 listed:

- Test entry is timed as a mode of its own, ``entry``, at 1.0 GHz and 200 MHz
  at both levels and in flat timing, so the interface no longer asks for the
  scan clock before ``scan_mode`` rises. The shift enables get a two-cycle path
  whose proof is the flush's margin over the longest chain, and each guard's
  scrub enables come from two new flops decided a cycle ahead.
- The scrub writes zeros: each SRAM's write data is forced to 0 while the
  scrub runs. The probe builds of both benches check that every SRAM word
  reads 0 after each scrub.
- The lane's drop: M5 straps over the rail ends beside the SRAMs and M3 stubs
  to the south VSS rail took the lane from 0.275% to 0.177%.

At its commit, ``make`` builds 1.1's routed databases from 1.1's sources, applies
the patches in ``eco/`` to a copy of the sources, and changes each level's
routed 1.1 database by script; each level has an ECO sign-off configuration
with a ``[frozen]`` table. Release 1.3 folded all of this into the sources.

Of 1.2's open points, 1.3 removes the lane's utilisation miss (58.5% by the
plan's count, 58.0% by the target check's, which left the taps out), the
gates standing up to 83 um from their pins, the ECO script's tie-cell and
cell-name assumptions, and ``entry`` labelled ``shift`` in the ECO's logs. Those
that 1.3 keeps are listed under Release 1.3.

Release 1.1
-----------

Release 1.1 keeps key material and key-dependent state away from the scan
ports (Caraway-ICE plan, Test access and key material; Caraway-ICE interface,
Test access). Each clock domain has a scan guard. When the new input
``scan_mode`` rises, the guard flushes every chain from inside for 2,048
cycles, scrubs the domain's SRAMs, and only then lets ``scan_en``, ``scan_in``
and ``scan_out`` through. While ``scan_mode`` is high every SRAM is disabled and
reads as 0, and when it falls the guard resets its domain. The scheme and the
eleven findings of its review before the RTL are in the plan and in the design
review.

What release 1.1 holds:

- the RTL (``ice_scan_guard``, the SRAM wrappers, ``scan_mode`` on both levels,
  and at the top each guard's exit reset taken into the other clock domain),
  the stitcher (guard state off the chains, output flops at the chain heads,
  chains within the flush), the constraints of both modes and the hand-off
  views (runs/scan_guard.rst);
- the test-session runs of both benches (entry, masking, scrub, exit reset,
  re-entry, resets during entry, a stopped ``ring_clk``, pulses on ``scan_mode``
  that one domain or both see), mixed bursts that fill the lanes' context
  write buffers, probe builds of both benches, the scan flush check with the
  entry sequence, and the netlist key check, which compares every output and
  ``scan_out`` of two runs with other keys and data and fails on the release
  1.0 netlists (runs/scan_guard_checks.rst);
- the fixes from the gate-level runs of the test sessions: in the top netlist
  a ``scan_mode`` pulse across one ``clk`` edge flushed the reset synchronizers,
  whose false chip reset cut the core's exit reset to 4 cycles, so they and
  the lanes' reset register now shift only once the guard is open; and the
  benches no longer judge outputs during entry, which the flushed flops drive
  and the interface tells the chip to ignore (run record Scan guard checks);
- a power-up reset of 40 ns: from power-up the guards' synchronizers take
  three edges of each clock to settle, and the four-state runs on the guard
  netlists failed with the 20 ns of release 1.0.1 (Caraway-ICE interface,
  Resets); they pass with 40 ns on RTL and on both netlists.

Its before-and-after table against release 1.0.1 (cells, registers, area,
slack by mode and corner, power at the three workloads, drop) is in
runs/release_1_1.rst.

Known weaknesses and open points of release 1.1 (release 1.2 removes the
first and the third, and the lane's drop under the README's Open items):

- in RTL the scrub writes the context write buffer's last word, because the
  RTL has no chains to flush it, so the lane bench's check that every old
  context word is gone fails for that word (6 of 256 probe checks, a listed
  miss); in the netlists the flushed flops drive the write data;
- the 30 guard flops that decide whether the chains may shift are off the
  chains by design, against the requirement that every flop is on a chain,
  and are tested only by the entry and exit sequence;
- the flush and scrub paths are not timed, since case analysis holds the
  guard's outputs in both modes, so entry must run at the 100 MHz scan clock;
- a session entered straight from power-up starts its entry count from an
  unknown value and may open before its flush ends; nothing has been loaded
  then, and the interface asks the chip to hold ``scan_mode`` low through the
  power-up reset;
- the requirements ask that a change requested as an ECO leave the frozen
  design's RTL and scripts as they are, with the change as a patch in ``eco/``
  applied to a copy, a script on the frozen database, and a sign-off
  configuration of its own with a ``[frozen]`` table. Release 1.1 was instead
  re-synthesised, scan-inserted and laid out from the changed RTL, as its
  change request asks, since the guard reaches every chain end, every clock
  gate's test enable and every SRAM port. Release 1.0.1 stays buildable from
  its commit, but ``make`` at the head builds 1.1, and no ``[frozen]``
  comparison with the 1.0.1 database was run.
