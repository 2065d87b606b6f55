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

Release 1.3 (Release 1.3 below) is a new implementation of release 1.2's
function, with spare cells at both levels and the lane at 55.6% of its
outline. Its `make signoff` from a clean checkout of 6a28b9c and `--release` of d672b88 gave SIGNOFF PASS at both levels. It is not yet closed as a release: two own checks of that clean run failed on a fault of their own script, mended after it (e739f4b) and then passed on the same build, so no single clean run of the final commit has passed every own check, and the review of its plans came after the first trial layouts. Release 1.2 stays the released one until a clean `make signoff` of the final commit passes.

- one `make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6` from a clean
  checkout of 6a28b9c with an empty build folder (run release_1_3, 114
  minutes) gave SIGNOFF PASS at `ice_lane` (28 checks), SIGNOFF PASS at
  `caraway_ice` (29 checks, `levels` among them), own checks 8 of 10 (the netlist key check stopped at both levels on a fault of its own script, mended in e739f4b; both then passed on the same build), and the hand-off views, the
  power, IR and area reports, the worst-path page with `entry` and the views'
  timing check (12 of 12 within 1 ps, `entry` among them);
- `.ci/run` passed 9 of 9 in a fresh clone of 0e70f64 with an empty HOME and
  build folder (607 s); the later commits change only own checks and
  records;
- `signoff run --release` of d672b88 (e739f4b with the run's
  `runs/signoff.csv`), each in its own `--out`: SIGNOFF PASS at `ice_lane` (29
  checks, record among them; mutants 29 of 30 and 17 of 20, 19 min) and at
  `caraway_ice` (30 checks, `levels` and record among them; mutants 28 of 30
  and 18 of 20, 35 min), run side by side.

Release 1.2 (commit f40e9ef, an ECO on 1.1, with its records in 4406ee9) is
signed off: `make signoff` from a clean checkout and `--release` at both
levels. It and release 1.1 (32a4605) are built from their commits:
`git checkout f40e9ef && make signoff` (its `make` builds 1.1's layouts and
the ECO on them) and `git checkout 32a4605 && make signoff`, each with a
build folder of its own.

| release | commit | date | what changed | signed off |
| --- | --- | --- | --- | --- |
| 1.0 | e85a696 | 2026-12-26 | first release (runs/release_1_0.rst) | yes: make signoff from a clean checkout of 6059f78, and `--release` at both levels |
| 1.0.1 | 64c26f8 | 2026-12-26 | hand-off views that stand alone (plain SDC of each mode and corner, sign-off extraction), every shape inside the outline (rows clear of the south and north edges), worst paths on record; RTL and benches unchanged (runs/release_1_0_1.rst) | yes: make signoff from a clean checkout of ef3eaf0; `--release` not run |
| 1.1 | 32a4605 | 2026-12-27 | a scan guard in each clock domain and the input `scan_mode`: flush of every chain and scrub of every SRAM on entry, SRAM read masking, exit reset; power-up reset of 40 ns (runs/release_1_1.rst) | yes: make signoff from a clean checkout of 1aac3e4, and `--release` at both levels |
| 1.2 | f40e9ef (records in 4406ee9 and after) | 2026-12-27 | ECO on 1.1: test entry timed at the functional clocks (mode `entry`), a scrub that writes zeros, edge straps for the lane's drop (runs/release_1_2.rst) | yes: make signoff from a clean checkout of f40e9ef, and `--release` at both levels |
| 1.3 | 6a28b9c (records after it) | 2026-12-27 | new implementation of 1.2 with spare cells at both levels, the lane at 55.6% (1.2: 58.5%), chains stitched by clock leaf, HB hold cells and fractional drives in repair (runs/release_1_3.rst) | not closed: make signoff from a clean checkout of 6a28b9c passed at both levels (two own checks only after a script fix), and `--release` of d672b88 at both levels |

`signoff/pending` is empty, and no `tb/pending` is kept. The figures below are those of
release 1.3 (run release_1_3), with 1.2's in brackets where they moved.

| target | specification | measured | run (commit) |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz; the release holds +20 ps | lane +44.3 ps (+37.8), top +45.4 ps (+32.7), flat across both levels +40.9 ps (+29.2) | release_1_3 (6a28b9c) |
| hold at FF, 10 ps | slack >= 0; the release holds +5 ps | lane +9.9 ps, top +10.8 ps (+7.7), flat +10.0 ps (+8.7) | release_1_3 (6a28b9c) |
| test entry at 1.0 GHz and 200 MHz (mode `entry`) | slack >= 0 | setup as in `func` at both levels and flat; hold as in `func` | release_1_3 (6a28b9c) |
| scan shift, 100 MHz | slack >= 0; every chain flushes | lane +6,633.0 ps, top +5,968.0 ps setup; 4 lane and 20 top chains flush after the entry sequence | release_1_3 (6a28b9c) |
| no key material through scan | no `scan_out` bit depends on keys or data from before the session | two sessions with other keys and data give equal and known outputs and `scan_out` at both levels (netlist key check, rerun with e739f4b's script) | release_1_3 build |
| clock skew at port registers, clock slew | at most 50 ps, 60 ps | lane 22.2 ps, 28.7 ps; top 21.2 ps, 34.4 ps | release_1_3 (6a28b9c) |
| XTS-AES-256 sustained throughput | >= 63,000 Mb/s | 70,796 Mb/s (top bench), 17,713 Mb/s a lane (lane bench), unchanged | release_1_3 (6a28b9c) |
| lane utilisation, spares included | at most 56% | 55.6% (58.5%), 5,288 um2 of cells, taps and spares included, over 9,508 um2 | release_1_3 (6a28b9c) |
| spare cells | a cluster within about 25 um of every cell, about 1% of each level's cells | lane 21 clusters, 48 um2 (0.9%), 19.2 um; top 70 clusters, 81 um2 (2.8%), 22.7 um | release_1_3 (6a28b9c) |
| outline | lane at most 14,400 um2, top at most 86,600 um2 | 14,257 um2 (150.01 x 95.04 um), 86,003 um2 (309.85 x 277.56 um), unchanged; every shape inside | release_1_3 (6a28b9c) |
| channel between lanes | <= 10 um | 9.83 um | release_1_3 (6a28b9c) |
| static IR drop per rail at full load | lane 0.3% (0.25% asked), top 2.1% | lane 0.178% (0.177%), top 1.79% (1.80%) | release_1_3 (6a28b9c) |
| static IR drop per rail, both levels at 1.25 times full load | 3% | 1.24% VDD, 1.15% VSS (1.32%, 1.35%); lane's own at full load 0.188% and 0.182% (0.202%, 0.191%); estimates | make reports in release_1_3 |
| router violations, DRC, LVS | none | lane 0, clean, clean; top 0, clean, clean | release_1_3 (6a28b9c) |
| synthesized cells | lane 48,000 and top 26,000 planned (at most 1.5 times) | lane 26,616, top 12,429 | release_1_3 (6a28b9c) |
| line and branch coverage | >= 90% | lane 100% and 99.5%; top 99.6% and 99.1% | release_1_3 (6a28b9c) |
| mutants, with each level's own bench alone | 26 of 30 and 14 of 20 | lane 29 of 30 and 17 of 20; top 28 of 30 and 18 of 20 | `--release` of d672b88 |
| SLVT share | <= 35% of instances | 2.0% overall (lane 0.8%, top 9.0%) | release_1_3 (6a28b9c) |
| flops behind clock gates | >= 92%, spare flops counted | 99.0% overall, 99.0% without the 238 spare flops (lane 99.7%, top's own 94.1%) | release_1_3 (6a28b9c) |
| power at each workload | at most 1% above 1.2's | whole chip at full load 60.97 mW (64.37), quarter load 18.27 mW (19.36), idle 1.81 mW (2.09); lane 20.9 mW (21.6) and top 111.7 mW (114.7) in sign-off; estimates | make reports in release_1_3 |
| idle and quarter-load power | <= 15% and <= 40% of full load | idle 4.5%, quarter 32.5% (12.97 of 39.85 mW); standard cells at TT | release_1_3 (6a28b9c) |
| SRAMs enabled in idle cycles | none | none of 17 | release_1_3 (6a28b9c) |

Figures that rest on the assumed SRAM power or the typical-only SRAM timing
views are estimates. Power is at TT. The power, IR and area reports are
`runs/power_report.rst`, `runs/ir_report.rst` and `runs/area_1_3_lane.rst`
(written by `make reports`); `runs/signoff.csv` holds the figures that
sign-off recorded. The records in `runs/` quote the reports' lines.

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
- The lane's layout times `scan_out` in `func` against 330 ps after the
  clock, since the top times that arc through the lane's view, which cannot
  see the guard hold it at 0. The flops at a chain's head take places by the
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

- Mutants that the draws leave alive, within the bars. Release 1.3's whole
  run at the lane left 3, 91, 103 and 106; at the top 10, 26, 99 and 100. At 1.2's
  `--release` the lane left 3, 91 and 103 and the top 10, 26, 99 and 100:
  bit 1 of ctx0's SRAM address inverted (3), which moves reads and writes
  alike, the guard's second `scan_mode` stage held at 0 in its open condition
  (91) and its open flag held in the flush condition (106), which the lane's
  probe build catches, ctx0's SRAM enable held (103) and a lane's context
  `pending` inverted (26), which change only power, and the core guard's
  interlock (10, 99, 100), which in RTL only moves the cycle at which the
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

`.ci/run` passed 9 of 9 steps in a fresh clone of 0e70f64 with an empty HOME
and an empty build folder in 607 s. Its steps run in three chains side by
side at five threads each; the longest is the top's design, bench, coverage
and mutant run. The top's early run reads the lane as a block without views,
so that its verdict does not depend on views that an earlier whole run left
in a reused build folder.
