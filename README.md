# Caraway-ICE

Caraway-ICE is the write-path inline crypto engine of an enterprise SSD
controller. Records arrive on a 128-bit AXI4-Stream input, are encrypted with
AES-XTS or AES-CCM at 128 or 256 bits of key, and leave in input order on a
128-bit AXI4-Stream output, with the CCM tag as the last beat of each record.
Keys and the 256-entry flow table are loaded over a daisy-chained register
ring. The design is built in the ASAP7 PDK for 1.0 GHz at the slow corner: a top
level (`caraway_ice`) with the dispatcher, the reorder buffer and the ring
node, and one lane (`ice_lane`, two AES round units in a four-stage loop)
hardened once and placed four times. It has 17 SRAMs.

<img src="runs/caraway_ice_layout.png" width="480" alt="Top layout: four lanes around the spine">

## Status

Release 1.4 (Release 1.4 below) repairs five defects at the ports of release
1.3 and lays out both levels again. Its clean `make signoff` gave SIGNOFF PASS at both levels. It is not closed as a release: the top's scan flush check of that run failed on its expected count of spare flops, which the new placement changed (fixed in 30ad65d and then passed on the same build), the worst-path page's own consistency check failed at the top, the power check and the hand-off reports had not ended when these records were written, and `--release` has not been run.

- one `make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6` from a clean
  checkout of d49169d with an empty build folder (run release_1_4) gave
  SIGNOFF PASS at `ice_lane` (28 checks) and at `caraway_ice` (29 checks,
  `levels` among them) 94 minutes after its start, run beside other work.
  Of its own checks, the lane's scan flush, both netlist key checks, the
  four-state runs, flat timing and the target check passed, and the top's
  scan flush failed on its expected count of spare flops (70, 1.3's); the
  power check and the hand-off reports had not ended when these records were
  written, so 1.4 has no power, idle or quarter-load figures of its own yet;
- on the same build with 30ad65d's scripts: the top's scan flush (67 spare
  flops) and the spare report passed, the views' timing check gave 12 of 12
  within 1 ps of sign-off, `entry` among them, and the worst-path page's own
  check failed at the top (below);
- an earlier whole run of 465cebf (run release_1_4a) gave SIGNOFF PASS at
  `ice_lane` and failed the top's electrical check on five pins over the
  250 ps slew limit, which the top's ECO stage now repairs (c86d89c);
- `.ci/run` passed 9 of 9 in a fresh clone of 465cebf with an empty HOME and
  build folder (899 s, beside the whole run), 9 of 9 in a fresh clone of
  30ad65d (1,070 s, beside the whole run), and 9 of 9 in a fresh clone of
  e83c17d, the records commit (848 s); the commit after it changes only this
  line;
- `signoff run --release` has not been run for 1.4.

What is closed: the five defects (each with a bench run that fails on 1.3's
RTL and passes on 1.4's), the `scan_out` constraint stated as it is, the
rates with their workloads, the reset limits and the other gaps of the
interface. What is open is under Known weaknesses of release 1.4 and Open
items.

Release 1.3 (6a28b9c, records after it) was never closed as a release; release
1.2 (commit f40e9ef, an ECO on 1.1, with its records in 4406ee9) is the last
one signed off with `--release` at both levels. Releases 1.2 and 1.1
(32a4605) are built from their commits: `git checkout f40e9ef && make signoff`
(its `make` builds 1.1's layouts and the ECO on them) and
`git checkout 32a4605 && make signoff`, each with a build folder of its own.

| release | commit | date | what changed | signed off |
| --- | --- | --- | --- | --- |
| 1.0 | e85a696 | 2026-12-26 | first release (runs/release_1_0.rst) | yes: make signoff from a clean checkout of 6059f78, and `--release` at both levels |
| 1.0.1 | 64c26f8 | 2026-12-26 | hand-off views that stand alone (plain SDC of each mode and corner, sign-off extraction), every shape inside the outline (rows clear of the south and north edges), worst paths on record; RTL and benches unchanged (runs/release_1_0_1.rst) | yes: make signoff from a clean checkout of ef3eaf0; `--release` not run |
| 1.1 | 32a4605 | 2026-12-27 | a scan guard in each clock domain and the input `scan_mode`: flush of every chain and scrub of every SRAM on entry, SRAM read masking, exit reset; power-up reset of 40 ns (runs/release_1_1.rst) | yes: make signoff from a clean checkout of 1aac3e4, and `--release` at both levels |
| 1.2 | f40e9ef (records in 4406ee9 and after) | 2026-12-27 | ECO on 1.1: test entry timed at the functional clocks (mode `entry`), a scrub that writes zeros, edge straps for the lane's drop (runs/release_1_2.rst) | yes: make signoff from a clean checkout of f40e9ef, and `--release` at both levels |
| 1.3 | 6a28b9c (records after it) | 2026-12-27 | new implementation of 1.2 with spare cells at both levels, the lane at 55.6% (1.2: 58.5%), chains stitched by clock leaf, HB hold cells and fractional drives in repair (runs/release_1_3.rst) | not closed: make signoff from a clean checkout of 6a28b9c passed at both levels (two own checks only after a script fix), and `--release` of d672b88 at both levels |
| 1.4 | 30ad65d (records after it) | 2026-12-28 | repair of five defects at the ports (a table write against a header in the ingress, key pairs of slots loaded in turn, a re-key passing a record's last ops, two `STATUS` races), new layouts of both levels, the rates with their workloads (runs/release_1_4.rst) | not closed: make signoff from a clean checkout of d49169d passed at both levels; own checks and `--release` as in Status |

`tb/pending` holds no rows and is not kept (during the repair it listed the
new runs while they failed on 1.3's RTL). The figures below are those of
release 1.4 (run release_1_4), with 1.3's in brackets where they moved.

| target | specification | measured | run (commit) |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz; the release holds +20 ps | lane +20.1 ps (+44.3), top +68.5 ps (+45.4), flat across both levels +25.5 ps (+40.9) | release_1_4 (d49169d) |
| hold at FF, 10 ps | slack >= 0; the release holds +5 ps | lane +11.3 ps (+9.9), top +11.4 ps (+10.8), flat +11.3 ps (+10.0) | release_1_4 (d49169d) |
| test entry at 1.0 GHz and 200 MHz (mode `entry`) | slack >= 0 | setup as in `func` at both levels and flat; hold as in `func` | release_1_4 (d49169d) |
| scan shift, 100 MHz | slack >= 0; every chain flushes | lane +6,656.1 ps, top +5,850.7 ps setup; 4 lane and 20 top chains flush after the entry sequence | release_1_4 (d49169d), top flush with 30ad65d's count |
| no key material through scan | no `scan_out` bit depends on keys or data from before the session | two sessions with other keys and data give equal and known outputs and `scan_out` at both levels (netlist key check) | release_1_4 (d49169d) |
| clock skew at port registers, clock slew | at most 50 ps, 60 ps | lane 20.7 ps, 28.1 ps; top 15.4 ps, 33.3 ps | release_1_4 (d49169d) |
| XTS-AES-256 sustained throughput, four flows a lane, beats in turn | >= 63,000 Mb/s | 70,796 Mb/s (top bench `workload`, ten units a flow, between the first and last eighth of the output beats, a window that takes in the end of the run), 17,713 Mb/s a lane (lane bench `workload`, four slots with a tweak op in every unit, ten units a slot, the same window over the responses), unchanged; other workloads in Caraway-ICE interface, Rates | release_1_4 (d49169d) |
| lane utilisation, spares included | at most 56% | 55.54% (55.62%), 5,281 um2 of cells, taps and spares included, over 9,508 um2 | release_1_4 (d49169d) |
| spare cells | a cluster within about 25 um of every cell, about 1% of each level's cells | lane 21 clusters, 48 um2 (0.9%), 19.1 um; top 67 clusters (70), 78 um2 (2.7%), 23.7 um | release_1_4 (d49169d) |
| outline | lane at most 14,400 um2, top at most 86,600 um2 | 14,257 um2 (150.01 x 95.04 um), 86,003 um2 (309.85 x 277.56 um), unchanged; every shape inside | release_1_4 (d49169d) |
| channel between lanes | <= 10 um | 9.83 um | release_1_4 (d49169d) |
| static IR drop per rail at full load | lane 0.3% (0.25% asked), top 2.1% | lane 0.177% (0.178%), top 1.79% | release_1_4 (d49169d) |
| static IR drop per rail, both levels at 1.25 times full load | 3% | not measured for 1.4 (the reports had not ended); 1.3: 1.24% VDD, 1.15% VSS; estimates | make reports in release_1_3 |
| router violations, DRC, LVS | none | lane 0, clean, clean; top 0, clean, clean | release_1_4 (d49169d) |
| synthesized cells | lane 48,000 and top 26,000 planned (at most 1.5 times) | lane 26,620 (26,616), top 12,479 (12,429) | release_1_4 (d49169d) |
| line and branch coverage | >= 90% | lane 100% and 99.5%; top 99.6% and 99.1% | release_1_4 (d49169d) |
| mutants, with each level's own bench alone | 26 of 30 and 14 of 20 | whole runs with both benches: lane 29 of 30 and 17 of 20, top 28 of 30 and 18 of 20; `--release` not run | release_1_4 (d49169d) |
| SLVT share | <= 35% of instances | 1.4% overall (lane 0.6%, top 6.4%) | release_1_4 (d49169d) |
| flops behind clock gates | >= 92%, spare flops counted | 99.0% overall, 99.0% without the 235 spare flops (lane 99.7%, top's own 93.9%, 93.8% without its spares) | release_1_4 (d49169d) |
| power at each workload | at most 1% above 1.2's | not measured for 1.4 (the power check had not ended); 1.3: whole chip at full load 60.97 mW, quarter load 18.27 mW, idle 1.81 mW; lane 20.8 mW (20.9) and top 111.3 mW (111.7) in sign-off; estimates | sign-off of release_1_4; make reports in release_1_3 |
| idle and quarter-load power | <= 15% and <= 40% of full load | not measured for 1.4; 1.3: idle 4.5%, quarter 32.5%; standard cells at TT | release_1_3 (6a28b9c) |
| SRAMs enabled in idle cycles | none | not measured for 1.4; none of 17 in 1.3 | release_1_3 (6a28b9c) |

Figures that rest on the assumed SRAM power or the typical-only SRAM timing
views are estimates. Power is at TT. The power, IR and area reports are
`runs/power_report.rst`, `runs/ir_report.rst` and `runs/area_1_3_lane.rst` (1.3's lane)
(written by `make reports`); `runs/signoff.csv` holds the figures that
sign-off recorded. The records in `runs/` quote the reports' lines.

## Release 1.4

Release 1.4 repairs five defects that were found at the ports of release 1.3,
and lays out both levels again from the repaired RTL (run record Release 1.4).
Outline, pins, floorplan, constraints and flow settings are those of 1.3.

| defect | repair | test (fails on 1.3's RTL, passes on 1.4's) |
| --- | --- | --- |
| a table write was done while a header of its flow that `s_axis` had taken waited in the ingress port register behind the skid register, and the record became an error beat | the busy check reads both ingress registers, and a table write is done only in a cycle with `s_axis_tready` low | top bench `ring`, part `tablehold` |
| one odd-key register served all eight slots of a lane, so two slots loaded in turn paired each other's keys | an odd key waits in its slot's spare SRAM word; an even key reads it and writes the pair | lane bench `keys`, part `keyslots`; top bench `keys`, part `keyslots` |
| a key write took the lane bus ahead of a record's last ops in the dispatch queue | the key write waits for the queue entries held at its arrival that are unclassified or of its lane and key slot | top bench `keys`, part `rekey` |
| `read_valid` was set by the answer to an older `TABLE_READ` | only the newest read in flight sets it and loads `READ_DATA` | top bench `ring`, part `readpair` |
| `STATUS.pending` fell an edge before the result was in `STATUS` | `pending` is also high while the result is on its way | top bench `ring`, part `pending` |

- The review of the repair, by a reviewer who had no part in it, found that
  a first version of the key write order held a key write behind every beat
  on any lane, so a `KEY_COMMIT` stayed pending for as long as the output was
  stalled; the version that stands holds it only behind ops of its own slot
  (design review, last ten rows).
- Sign-off takes at most twelve bench runs a level, so the new runs are parts
  of the `keys` and `ring` runs; each part also runs alone by its name.
- The lane's layout constraint on `scan_out` in `func` is an output delay of
  330 ps at the lane's clock pin, which bounds arrival to 640 ps after the
  edge there. The figure of 330 ps after the edge that 1.3's comment and plan
  gave is missed and cannot be met, since the chains' last flops are clocked
  about 300 ps after the pin (Caraway-ICE plan, Release 1.3).
- The interface's Rates and the plan's Throughput now give each rate with its
  workload, measured by the new top run `ratetable` (`tb/run.sh`; not in
  sign-off's list of twelve): 70.8 Gb/s for XTS-AES-256 with four flows a
  lane in turn (the workload of the 63 Gb/s target), 64.8 with one flow a
  lane, 58.3 with one flow a lane in random order, which is below 63 Gb/s,
  and 16.2 Gb/s for one flow of 512-byte units.
- The specification's reset lengths now hold at slow clocks (20 ns and four
  cycles of the slower clock, 40 ns and eight at power-up), and the ring
  node's refusal window in a core reset, `KEY_DATA` across a ring reset, the
  register ring's unused bits and the lane's `rst_n` length are stated.
- The scripts, patches and `[frozen]` tables of the 1.2 ECO stand in
  `eco/release_1_2/`, outside every build and CI step. They run at f40e9ef,
  where they stand without that prefix: `git checkout f40e9ef && make signoff`.

Known weaknesses and open points of release 1.4:

- `signoff run --release` has not been run for 1.4;
- the power check (idle and quarter-load shares, SRAMs enabled in idle
  cycles) and the hand-off power, IR and area reports of release_1_4 had not
  ended when these records were written, so 1.4 has no power figures of its
  own beyond sign-off's; the reports in `runs/` are 1.3's;
- the worst-path page's own check failed at the top: its register-path
  session read 70.23 ps of setup against sign-off's 68.5 ps, whose worst path
  starts at a lane's `rsp_valid` output in the lane's timing view, so the page
  in `runs/worst_paths.rst` is still release 1.3's; the cause is not found;
- the lane alone reads +20.1 ps of setup at SS (1.3: +44.3 ps); its worst
  paths run from `rsp_ready` to the response FIFO's count, with two hold
  buffers on them, and flat timing across both levels reads +25.5 ps,
  against the release's +20 ps;
- with beats in random order over one flow a lane, four lanes of XTS-AES-256
  carry 58.3 Gb/s, below the 63 Gb/s of the link; the target's workload
  (four flows a lane, beats in turn) gives 70.8 Gb/s. Three flows a lane
  measure 1% under the op count, and the cause is not known;
- the `scan_out` bound of 330 ps after the clock edge, which 1.3's comment and
  plan gave, is missed and cannot be met; the constraint bounds arrival to
  640 ps after the edge;
- a key write is held only behind ops already past the flow table; beats
  before it are not counted, which is safe only because the interface asks
  software to disable every flow of a slot before its first `KEY_COMMIT`;
- `rekey` reaches its stalled case in 89 of 100 re-keys (at least 50 are
  asked), since its first re-keys start before the reorder buffer is full;
- the top's scan trace expects exactly 67 spare flops, a count that follows
  the top's placement and must be set again for any new top layout;
- `ratetable`'s random orders come from a fixed seed of the simulator's
  `$urandom`, so another simulator draws other orders and may miss the 3%
  floor of the eight-flows-a-lane case; the run is not in sign-off's list;
- from 1.3: the top's spares take 2.7% of its own cell area (2.8% in 1.3); a spare flop's
  state after reset alone is unknown; the faults on the scrub side of every
  write-data gate cannot be seen by scan; 40 guard flops are off the chains
  and the shift enables' two cycles rest on a written proof; the open flags'
  edges are timed only at the scan clock;
- mutant survivors: lane 3, 91, 103 and 106, top 9, 26, 99 and 100 (Open
  items).

## Release 1.3

Release 1.3 builds release 1.2's function afresh (run record Release 1.3;
Caraway-ICE plan, Release 1.3: a new implementation with spare cells). It
changes no function, and its benches are the locked ones of 1.2.

- The ECO's RTL and bench patches are the sources: `rtl/`, `tb/` and `tests/`
  equal a copy of 1.2's patched by its patches, byte for byte. Both level
  configurations time `func`, `shift` and `entry`, every layout stage times
  `entry`, and the lane's edge straps are drawn by its grid script. The ECO's
  patches, scripts, configurations and `[frozen]` tables left the head.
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
  integration notes say how a metal-only fix uses them; `make check-spares`
  writes the report and failed on 1.2's layouts.
- The lane's layout gives `scan_out` in `func` an output delay of 330 ps,
  which bounds its arrival to 640 ps after the edge at the lane's clock pin,
  since the top times that arc through the lane's view, which cannot see the
  guard hold it at 0. The flops at a chain's head take places by the
  parity of their outputs, so that each output shows 0 during a flush; 1.2
  had the lane's `rsp_valid` flop at an even place by chance, and the first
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

- no single clean `make signoff` of the final commit has passed every own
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
- the open flags' edges are timed only at the scan clock, and in `entry` six
  of the top's synchronisers are listed with the scheme `other` (from 1.2);
- mutant survivors: lane 3, 91, 103 and 106, top 10, 26, 99 and 100 in the whole runs and in
  `--release` (Open items).

## Release 1.2

Release 1.2 is an ECO on release 1.1 (run record Release 1.2; Caraway-ICE plan,
Release 1.2: entry at the functional clocks). It removed three weaknesses that
1.1 listed:

- Test entry is timed as a mode of its own, `entry`, at 1.0 GHz and 200 MHz
  at both levels and in flat timing, so the interface no longer asks for the
  scan clock before `scan_mode` rises. The shift enables get a two-cycle path
  whose proof is the flush's margin over the longest chain, and each guard's
  scrub enables come from two new flops decided a cycle ahead.
- The scrub writes zeros: each SRAM's write data is forced to 0 while the
  scrub runs. The probe builds of both benches check that every SRAM word
  reads 0 after each scrub.
- The lane's drop: M5 straps over the rail ends beside the SRAMs and M3 stubs
  to the south VSS rail took the lane from 0.275% to 0.177%.

At its commit, `make` builds 1.1's routed databases from 1.1's sources, applies
the patches in `eco/` to a copy of the sources, and changes each level's
routed 1.1 database by script; each level has an ECO sign-off configuration
with a `[frozen]` table. Release 1.3 folded all of this into the sources.

Of 1.2's open points, 1.3 removes the lane's utilisation miss (58.5% by the
plan's count, 58.0% by the target check's, which left the taps out), the
gates standing up to 83 um from their pins, the ECO script's tie-cell and
cell-name assumptions, and `entry` labelled `shift` in the ECO's logs. Those
that 1.3 keeps are listed under Release 1.3.

## Release 1.1

Release 1.1 keeps key material and key-dependent state away from the scan
ports (Caraway-ICE plan, Test access and key material; Caraway-ICE interface,
Test access). Each clock domain has a scan guard. When the new input
`scan_mode` rises, the guard flushes every chain from inside for 2,048
cycles, scrubs the domain's SRAMs, and only then lets `scan_en`, `scan_in`
and `scan_out` through. While `scan_mode` is high every SRAM is disabled and
reads as 0, and when it falls the guard resets its domain. The scheme and the
eleven findings of its review before the RTL are in the plan and in the design
review.

What release 1.1 holds:

- the RTL (`ice_scan_guard`, the SRAM wrappers, `scan_mode` on both levels,
  and at the top each guard's exit reset taken into the other clock domain),
  the stitcher (guard state off the chains, output flops at the chain heads,
  chains within the flush), the constraints of both modes and the hand-off
  views (runs/scan_guard.rst);
- the test-session runs of both benches (entry, masking, scrub, exit reset,
  re-entry, resets during entry, a stopped `ring_clk`, pulses on `scan_mode`
  that one domain or both see), mixed bursts that fill the lanes' context
  write buffers, probe builds of both benches, the scan flush check with the
  entry sequence, and the netlist key check, which compares every output and
  `scan_out` of two runs with other keys and data and fails on the release
  1.0 netlists (runs/scan_guard_checks.rst);
- the fixes from the gate-level runs of the test sessions: in the top netlist
  a `scan_mode` pulse across one `clk` edge flushed the reset synchronizers,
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
first and the third, and the lane's drop under Open items):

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
  then, and the interface asks the chip to hold `scan_mode` low through the
  power-up reset;
- the requirements ask that a change requested as an ECO leave the frozen
  design's RTL and scripts as they are, with the change as a patch in `eco/`
  applied to a copy, a script on the frozen database, and a sign-off
  configuration of its own with a `[frozen]` table. Release 1.1 was instead
  re-synthesised, scan-inserted and laid out from the changed RTL, as its
  change request asks, since the guard reaches every chain end, every clock
  gate's test enable and every SRAM port. Release 1.0.1 stays buildable from
  its commit, but `make` at the head builds 1.1, and no `[frozen]`
  comparison with the 1.0.1 database was run.

## Open items

- Mutants that the draws leave alive, within the bars. Release 1.4's whole
  runs at the lane left 3, 91, 103 and 106; at the top 9, 26, 99 and 100,
  where 9 (the core guard's second stage of the other domain's flag inverted)
  takes the place of 1.3's 10 in the same interlock. Release 1.3's whole
  run at the lane left 3, 91, 103 and 106; at the top 10, 26, 99 and 100. At 1.2's
  `--release` the lane left 3, 91 and 103 and the top 10, 26, 99 and 100:
  bit 1 of ctx0's SRAM address inverted (3), which moves reads and writes
  alike, the guard's second `scan_mode` stage held at 0 in its open condition
  (91) and its open flag held in the flush condition (106), which the lane's
  probe build catches, ctx0's SRAM enable held (103) and a lane's context
  `pending` inverted (26), which change only power, and the core guard's
  interlock (9, 10, 99, 100), which in RTL only moves the cycle at which the
  guard opens.
- Every power and drop figure rests on the assumed SRAM power and the
  typical-only SRAM views, and is an estimate. Only static drop has been
  analysed; dynamic drop and current density have not.
- The hand-off power report reads each lane at about 13 mW in the top bench's
  full-load window, while sign-off loads each lane in the top's drop with the
  lane bench's workload run, which keeps four XTS-AES-256 slots busy.

## RTL freeze

The RTL is frozen at commit f8b54ff. Later RTL changes need a reason from a
sign-off report, a review or a failing test, and each names it in its commit.
The frozen design, synthesized and laid out from that commit with `make`:

| level | synthesized cells | registers | placed cell area | routed cell area |
| --- | --- | --- | --- | --- |
| `ice_lane` | 25,279 | 7,510 | 5,036 um2 (lane 150.01 x 95.04 um, three SRAMs aside) | 5,452 um2 |
| `caraway_ice` (own logic) | 12,059 | 3,601 | 2,577 um2 (four lanes and five SRAMs aside) | 3,078 um2 |

Cell areas are the placer's design area less the macros' outlines.

These RTL changes came after the freeze, each with its reason:

| change | reason |
| --- | --- |
| the lane's unused `rsp_tag` output removed | the design review of the frozen RTL found that the top never read it |
| the lane queue's order and dependency matrices behind a clock gate of their own | the per-instance power reading in the run record Quarter-load power and the size of the clock gates found them clocked in every cycle at quarter load |
| the ingress port register loads only on a transfer | the same reading found it taking the stream's idle data |
| the loop's exit-side read index registered, so the read moves only when a block leaves | the same reading found the 128-bit read following the free-running position counter |
| unit clock gates below each lane's root gate for the queue, entry stages, context banks, response buffer, key writes and position records | the reading in the run record Quarter-load power and unit clock gates found the root gate's tree (79 buffers a lane) toggling in every cycle at quarter load |
| the units' simulation checks start after the first reset | the top's gate-level runs, which simulate the lanes as RTL from random start states, failed on them before any reset (run record Unit gate checks from a random start) |
| a scan guard in each clock domain with the new input `scan_mode`: flush of every chain and scrub of every SRAM on entry, SRAM read masking, exit reset (release 1.1) | Caraway-ICE integration notes of release 1.0, section Scan: key material sits in scan flops and can be shifted out (run record Scan guard) |
| at the top, each guard's exit reset registered and taken through a synchronizer into the other clock domain (release 1.1) | the top bench's `scan` run: a pulse on `scan_mode` seen by the `clk` domain alone reset the core without `STATUS.reset_seen` (run record Scan guard checks) |
| each SRAM wrapper drives 0 on the macro's write data while its guard scrubs (release 1.2, an ECO patch; part of the sources from 1.3) | the lane's probe build: the scrub wrote the context write buffer's last word back into ctx0 and ctx1 (6 of 256 checks), and would write key-dependent state on a part whose chain is broken (run record Release 1.2) |
| each guard's scrub enable and scrub write come from flops, decided a cycle ahead from the next cycle's flush and the count (release 1.2, an ECO patch; part of the sources from 1.3) | the mode `entry` on 1.1's layouts: the top's reorder SRAM addresses and write enables missed by 235 and 161 ps behind the scrub enable's decode of the entry count (run record Release 1.2) |
| the ingress gives the flow table its second beat, and a table write is done only in a cycle with `s_axis_tready` low (release 1.4) | a table write changed the entry under a header that waited in the ingress port register (top bench `ring`, part `tablehold`; run record Release 1.4) |
| each lane slot parks its odd round key in its own spare SRAM word, and an even key is written as two blocks (release 1.4) | two slots loaded in turn paired each other's keys (lane and top benches, part `keyslots`) |
| a key write waits for the queue entries of its lane and key slot held when it arrived (release 1.4) | a re-key overtook a record's last ops in the dispatch queue (top bench `keys`, part `rekey`) |
| `read_valid` and `READ_DATA` only from the newest `TABLE_READ` in flight, and `STATUS.pending` high until the result is applied (release 1.4) | top bench `ring`, parts `readpair` and `pending` |

Quarter-load power was 40.5% of full load before the power changes, and 31.8%
after them, with idle at 4.3% (run record Quarter-load power and unit clock
gates). Beside the RTL, the lane's `rsp_ready` input gets 650 ps of input
delay in place of 500 ps, because the top forms it from every lane's
`rsp_valid` in the same cycle (run record The response loop across the
lanes), and the top's M8/M9 mesh went to 13.6 um once sign-off drew the lanes'
full-load power through it (run record Top drop with the lanes' own power).

## Documents

| document | contents |
| --- | --- |
| doc/plan.rst | the plan: sizes, budgets, clocking, floorplan, power and the known risks |
| doc/interface.rst | ports, registers, record formats, outcomes where requests meet, resets |
| doc/lane.rst, doc/top.rst | microarchitecture of the lane and the top |
| doc/verification.rst | the testbench's runs and what each covers |
| doc/integration.rst | integration notes: outline, pins, clocks, resets, ring rules for software, scan, power, SRAM models and hand-off views |
| doc/design_review.rst | the review table: failing cases, fixes and the runs that cover them |
| runs/ | the table of runs (runs.csv) and a record of each run that decided something |
| tools/README.rst | the tools of each step and their versions |

## Tools

The project needs the installed sign-off command `signoff`, which judges every
level; only its SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and the equivalence check run on the team's tools, which tools/
names with their versions; the layout scripts in flow/ use OpenROAD's commands.
Verilator, KLayout, OpenROAD, OpenSTA and Python 3 with pytest do the rest.

## Use

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | lock, design and bench sign-off runs at both levels with mutants, the model's tests, the lane flow through placement with its equivalence check, the early sign-off runs and the floorplan check |
| `make sim` | every bench run in Verilator |
| `make model` | the reference model's tests |
| `make synth` | synthesis of both levels |
| `make layout` | the lane to GDS and its hand-off views, then the top |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs, the project's own checks, the worst-path page with `entry`, the hand-off views and reports, and the views' timing check in every mode; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make own-checks` | the project's own checks: scan flush and netlist key check at both levels, four-state runs, flat timing with margins, targets, power, spare cells |
| `make check-spares` | the spare report of each level from its final layout, under `build/checks/spares/` |
| `make views` | the hand-off views of both levels: merged GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF at each corner, plain SDC of each mode at each corner and a README of what the timing models leave out; the abstract and the GDS are checked against the outline |
| `make check-views-timing` | each level timed from its views alone in a fresh OpenSTA session, against the sign-off run (part of `make signoff`) |
| `make reports` | the hand-off power, static IR drop and area-by-class reports, under `build/reports/`; copies stand in `runs/` |
| `make worst-paths` | `runs/worst_paths.rst`, the worst paths of a sign-off run from its timing reports, the flat timing check and a register-path session of each level |

`build/` should be a link to a folder under `/var/cache`; stages are redone
when the checksums of their inputs change. The `make signoff CHECK_THREADS=6`
of release 1.3 (run release_1_3) took 114 minutes from a clean checkout
with an empty build folder. Laying out both levels takes about 15 minutes at
three threads.

`.ci/run` passed 9 of 9 steps in a fresh clone of 465cebf with an empty HOME
and an empty build folder in 899 s, beside a whole `make signoff`. Its steps run in three chains side by
side at five threads each; the longest is the top's design, bench, coverage
and mutant run. The top's early run reads the lane as a block without views,
so that its verdict does not depend on views that an earlier whole run left
in a reused build folder.
