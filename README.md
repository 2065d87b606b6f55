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

Release 1.2, an ECO on release 1.1 (Release 1.2 below), is signed off at
commit f40e9ef. The commits after it add the records of its runs
(`runs/signoff.csv` first, in 4406ee9), the documents, and options of the
before-and-after script (704bb90), which no build step runs. Release 1.1
(commit 32a4605) stays buildable from its commit, and `make signoff-1.1` runs
its sign-off.

- one `make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6` from a clean
  checkout of f40e9ef with an empty build folder (run release_1_2b) gave
  SIGNOFF PASS at `ice_lane-eco` (29 checks) and at `caraway_ice-eco` (30
  checks, `levels` among them), every own check (9 of 9), the hand-off views,
  the power and IR reports, the worst-path page with `entry`, and
  `check-views-timing` (12 of 12, `entry` among them). It rebuilt 1.1's
  layouts and the ECO's bit for bit as in the working build;
- `signoff run --release` of 4406ee9 (f40e9ef with the run's
  `runs/signoff.csv`), each in its own `--out`: SIGNOFF PASS at `ice_lane-eco`
  (30 checks, record among them; mutants 29 of 30 and 17 of 20) and at
  `caraway_ice-eco` (31 checks, `levels` and record among them; mutants 28 of
  30 and 18 of 20);
- `.ci/run` passed 9 of 9 in a fresh clone of 704bb90 (below).

The first round of 1.2 (run release_1_2, commit f346467) did not close: the
ECO's write-data gates took the lane's utilisation to 58.3%, over the plan's
56% within 2 points. In the second round each lane gate takes the place of
the bit's last buffer or inverter wherever that cell drives only the SRAM
pin, and the lane is at 58.0%. The figures below are those of run
release_1_2b (runs/release_1_2.rst, which also holds the before-and-after
table against 1.1).

| release | commit | date | what changed | signed off |
| --- | --- | --- | --- | --- |
| 1.0 | e85a696 | 2026-12-26 | first release (runs/release_1_0.rst) | yes: make signoff from a clean checkout of 6059f78, and `--release` at both levels |
| 1.0.1 | 64c26f8 | 2026-12-26 | hand-off views that stand alone (plain SDC of each mode and corner, sign-off extraction), every shape inside the outline (rows clear of the south and north edges), worst paths on record; RTL and benches unchanged (runs/release_1_0_1.rst) | yes: make signoff from a clean checkout of ef3eaf0; `--release` not run |
| 1.1 | 32a4605 | 2026-12-27 | a scan guard in each clock domain and the input `scan_mode`: flush of every chain and scrub of every SRAM on entry, SRAM read masking, exit reset; power-up reset of 40 ns (runs/release_1_1.rst) | yes: make signoff from a clean checkout of 1aac3e4, and `--release` at both levels |
| 1.2 | f40e9ef (records in 4406ee9 and after) | 2026-12-27 | ECO on 1.1: test entry timed at the functional clocks (mode `entry`), a scrub that writes zeros, edge straps for the lane's drop (runs/release_1_2.rst); its first round (f346467) missed the lane's utilisation | yes: make signoff from a clean checkout of f40e9ef, and `--release` at both levels |

`signoff/pending` is empty. What remains open is listed under Release 1.2
and Open items. The figures in the table below are those of release 1.2 (run
release_1_2b); those that moved from 1.1 give 1.1's in brackets.

| target | specification | measured | run (commit) |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | lane +37.8 ps (+36.9), top +32.7 ps (+41.7), flat across both levels +29.2 ps (+32.5) | release_1_2b (f40e9ef) |
| hold at FF, 10 ps | slack >= 0 | lane +9.9 ps, top +7.7 ps, flat +8.7 ps | release_1_2b (f40e9ef) |
| test entry at 1.0 GHz and 200 MHz (mode `entry`) | slack >= 0 | setup lane +37.8 ps, top +32.7 ps, flat +29.2 ps; hold +9.9, +7.7 and +8.7 ps (1.1's layouts: -113.5 and -218.3 ps) | release_1_2b (f40e9ef) |
| scan shift, 100 MHz | slack >= 0; every chain flushes | lane +6,620.9 ps, top +5,939.4 ps setup; 4 lane and 20 top chains flush after the entry sequence | release_1_2b (f40e9ef) |
| no key material through scan | no `scan_out` bit depends on keys or data from before the session | two sessions with other keys and data give equal and known outputs and `scan_out` at both levels (netlist key check) | release_1_2b (f40e9ef) |
| scrub | every SRAM word reads 0 after each entry | probe builds: lane 10,251 checks passed, top 12 of 12 runs (1.1's RTL fails them) | probe builds of 263a1cd |
| clock skew at port registers, clock slew | at most 50 ps, 60 ps | lane 10.7 ps, 26.6 ps; top 20.4 ps, 34.2 ps | release_1_2b (f40e9ef) |
| XTS-AES-256 sustained throughput | >= 63,000 Mb/s | 70,796 Mb/s (top bench), 17,713 Mb/s a lane (lane bench) | release_1_2b (f40e9ef) |
| CBC-MAC chain at AES-256 | <= 32 cycles | at most 30 cycles between MAC blocks entering a lane | lane bench `test=ccm`, probe build of `tests/lane/run.sh` |
| lane utilisation | 56% (the plan holds it within 2 points) | 58.0% (57.6%; 58.3% in 1.2's first round), 5,514 um2 of cells over 9,508 um2 | release_1_2b (f40e9ef) |
| outline | lane at most 14,400 um2, top at most 86,600 um2 | 14,257 um2 (150.01 x 95.04 um), 86,003 um2 (309.85 x 277.56 um), unchanged and held by `[frozen]`; every shape inside | release_1_2b (f40e9ef) |
| channel between lanes | <= 10 um | 9.83 um | release_1_2b (f40e9ef) |
| routing layers | lane M1-M6, top M1-M7 | held by the routing check | release_1_2b (f40e9ef) |
| static IR drop per rail at full load | lane 0.3% (0.25% asked of 1.2), top 2.1% | lane 0.177% (0.275%), top 1.80% | release_1_2b (f40e9ef) |
| static IR drop per rail, both levels at 1.25 times full load | 3% | 1.32% VDD (at lane 3), 1.35% VSS (at a top cell); lane's own at full load 0.202% (0.302%); estimates | make reports in release_1_2b (f40e9ef) |
| router violations, DRC, LVS | none | lane 0, clean, clean; top 0, clean, clean | release_1_2b (f40e9ef) |
| synthesized cells | lane 48,000 and top 26,000 planned (at most 1.5 times) | lane 26,616, top 12,429 (patched sources) | release_1_2b (f40e9ef) |
| line and branch coverage | >= 90% | lane 100% and 99.5%; top 99.6% and 99.1% | release_1_2b (f40e9ef) |
| mutants, with each level's own bench alone | 26 of 30 and 14 of 20 | lane 29 of 30 and 17 of 20; top 28 of 30 and 18 of 20 | `--release` of 4406ee9 |
| SLVT share | <= 35% of instances | 1.2% overall (lane 0.4%, top 6.0%) | release_1_2b (f40e9ef) |
| flops behind clock gates | >= 92% | 99.1% overall (lane 99.7%, top's own 94.5%) | release_1_2b (f40e9ef) |
| idle and quarter-load power | <= 15% and <= 40% of full load | idle 4.8%, quarter 32.5% (14.06 of 43.25 mW); standard cells at TT | release_1_2b (f40e9ef) |
| SRAMs enabled in idle cycles | none | none of 17 | release_1_2b (f40e9ef) |

Figures that rest on the assumed SRAM power or the typical-only SRAM timing
views are estimates. Power is at TT. The power and IR reports of the three
workloads are `runs/power_report.rst` and `runs/ir_report.rst`, written by `make
eco-reports`; `runs/signoff.csv` holds the figures that sign-off recorded. The
records in `runs/` quote the reports' lines.

## Release 1.2

Release 1.2 is an ECO on release 1.1 (run record Release 1.2; Caraway-ICE plan,
Release 1.2: entry at the functional clocks). It removes three weaknesses that
1.1 listed:

- Test entry is timed as a mode of its own, `entry`, at 1.0 GHz and 200 MHz
  at both levels and in flat timing, so the interface no longer asks for the
  scan clock before `scan_mode` rises. On 1.1's layouts that mode missed by
  113.5 ps at the lane and 218.3 ps at the top in sign-off. The shift enables
  get a two-cycle path whose proof is the flush's margin over the longest
  chain, each guard's scrub enables come from two new flops decided a cycle
  ahead, and the trees of the guards' outputs were repaired, nothing else.
- The scrub writes zeros: each SRAM's write data is forced to 0 while the
  scrub runs, by a gate on every write data bit; in the lane the gate takes
  the place of the bit's last buffer or inverter wherever that cell drives
  only the SRAM pin (522 of 640 bits), so the lane's frozen outline keeps its
  utilisation within the plan's tolerance. The probe builds of
  both benches, with a new check that every SRAM word reads 0 after each
  scrub, pass every check on the patched RTL; on 1.1's RTL they fail it.
- The lane's drop: the worst point at 1.1 was a BUFx12 clock buffer at a rail
  end beside the key SRAM, where the nearest straps lie in the SRAM's halo
  and have no vias to the rails, so its current ran 2.4 um along the rails
  from one side. The ECO adds M5 straps over such rail ends and M3 stubs to
  the south VSS rail, moves no cell and keeps the lane's supply pins.

The ECO follows the requirements' form: 1.1's RTL, benches, constraints and
layout scripts are unchanged and `make` still builds 1.1's routed databases
(`make signoff-1.1` runs 1.1's sign-off); the RTL and bench changes are the
patches in `eco/`, applied by `make` to a copy that is synthesised for the
equivalence check and that the benches, coverage and mutants run on; the
change is a script on each level's routed 1.1 database
(`flow/ice_lane/eco_1_2.tcl`, `flow/caraway_ice/eco_1_2.tcl`); and each level
has its own sign-off configuration (`signoff/ice_lane_eco.toml`,
`signoff/caraway_ice_eco.toml`) with the same locked limits, the `entry`
mode, the lane's drop held to 0.25% as a goal, and a `[frozen]` table against
1.1's routed layout.

What release 1.2 changed, in cells (the `[frozen]` figures of run
release_1_2b): at the lane 761 cells added (640 write data gates, 3
inverters, the scrub enables' cones, and repair), 531 removed (the 522
buffers and inverters in whose place a gate stands, and the scrub's old
enable logic), 231 resized and 117 moved, with 2,374 nets routed again; at
the top 395 added, 12 removed, 176 resized and 28 moved, with 1,257 nets. No
port, pin or outline moved. The lane's cell area grew by 40 um2 (67 um2 in
the first round, where every gate stood beside its pin). The top's setup
slack fell from +41.7 to +32.7 ps, since the new gate sits on the reorder
SRAM's write data, which the review of the change had pointed out.

Known weaknesses and open points of release 1.2:

- the lane's utilisation is 58.0% (5,514 um2 of cells over 9,508 um2),
  within the plan's 56% +-2 by 1.1 um2 of cells; the requirements' 56% itself
  is missed by 2 points, as at 1.1 (57.6%). Gating the context write
  multiplexers' selects, in place of 384 of the bits' gates, might save
  about 10 um2 more; it was weighed and not tried. Gates in the old buffers'
  places stand up to 83 um from their pins, so the scrub enable's tree spans
  the lane;
- the lane's write-data gates of the second round were reviewed only after
  the release run (the last six rows of the design review). The reviewer
  found their function and hold correct, and these open points: faults on
  the scrub side of every write-data gate (lane and top) and on the scrub
  enable's tree cannot be seen by scan, since the enable is 0 in shift and
  capture, and no production test that reads the SRAMs back as 0 after a
  session is given yet; the script skips pins tied by any tie cell, and
  replaces drivers on their cell names without checking their status, which
  holds today (128 pins tied low, 522 plain buffers and inverters) but is
  not checked by the script; the ECO's own final report and the views' SDC
  logs of `entry` label the mode `shift`;
- 40 guard flops are off the chains (1.1's 30 and the 10 scrub enable flops)
  and are tested only by the entry and exit sequence;
- the shift enables keep 1.1's slow buffer chains (1.83 ns to the last flop
  at the lane) and are timed with two cycles, whose proof is the flush's
  margin over the longest chain (1,880 flops against 1,982 shifts) that the
  scan trace holds; no bench assertion checks it;
- the open flags' edges are timed only at the scan clock, so the interface
  asks for the scan clock before the first shift and at exit; a domain that
  opens at the functional clock with `scan_en` high shifts untimed, among
  flushed flops only;
- in `entry` six of the top's synchronisers shift through their chains, and
  sign-off lists them with the scheme `other`, not verified there; their
  schemes are verified in `func`;
- the flush protects the flops only where the shift-enable and test-enable
  network is intact, which the interface now states;
- the `[frozen]` tables are written from the ECO's result, so they record
  what the ECO moved rather than bound it beforehand;
- the review of the change came after its patches had been drafted and first
  laid out, not before as the change request asked;
- the lane probe build's check of words kept through the scrub now compares
  only words that held a value other than 0 (a word that held 0 cannot show
  the zero scrub), beside the new check that every word reads 0;
- CI's early run of the top reads the lane as a block without views, so it
  does not judge paths into and out of the lanes, nor whether the entry
  constraints' exceptions match a path; the whole runs judge both.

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

- Mutants that the draws of release 1.2 leave alive, within the bars (the
  `--release` runs of 4406ee9). Top, as at 1.1: a lane's context `pending`
  inverted (26), which changes only power, and three in the core guard's
  interlock (10, 99 and 100: the other domain's flushed flag inverted or
  held, or the guard's own flushed flag inverted), which in RTL only move the
  cycle at which the guard opens, and no port shows that, since `scan_out` is
  0 and shifting needs the netlist's chains. The top's probe build checks the
  guards' open edges, but sign-off's draw runs without probes. Lane: bit 1 of
  ctx0's SRAM address inverted (3), which moves reads and writes alike, the
  guard's second `scan_mode` stage held at 0 in its open condition (91),
  which the lane's probe build catches, and ctx0's SRAM enable held (103),
  which changes only power. The first round's lane draw also left 95 and 106.
- Branches not reached: one at the lane (`ice_context_bank.sv:104`), four at
  the top (`ice_cfg_cdc.sv:110` and `:120`, `ice_context_bank.sv:104`,
  `ice_ingress.sv:65`); coverage is 99.5% and 99.1% against 90%.
- Every power and drop figure rests on the assumed SRAM power and the
  typical-only SRAM views, and is an estimate. Only static drop has been
  analysed; dynamic drop and current density have not. The lane's drop is
  0.177% at release 1.2 (0.275% at 1.1), with its worst point at the key
  SRAM's supply pins, no longer at a cell in an edge row.
- The hand-off power report reads each lane at about 13 mW in the top bench's
  full-load window, while sign-off loads each lane in the top's drop with the
  21.6 mW of the lane bench's workload run, which keeps four XTS-AES-256 slots
  busy from start to end.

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
| each SRAM wrapper drives 0 on the macro's write data while its guard scrubs (release 1.2, patch `eco/01`) | the lane's probe build: the scrub wrote the context write buffer's last word back into ctx0 and ctx1 (6 of 256 checks), and would write key-dependent state on a part whose chain is broken (run record Release 1.2) |
| each guard's scrub enable and scrub write come from flops, decided a cycle ahead from the next cycle's flush and the count (release 1.2, patch `eco/02`) | the mode `entry` on 1.1's layouts: the top's reorder SRAM addresses and write enables missed by 235 and 161 ps behind the scrub enable's decode of the entry count (run record Release 1.2) |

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
| `make signoff` | release 1.2: every level from a clean checkout to GDS, 1.1's layouts and the ECO on them, the ECO configurations' sign-off runs, the project's own checks on the ECO's netlists, the worst-path page with `entry`, the hand-off views and reports, and the views' timing check in every mode; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make signoff-1.1` | release 1.1's sign-off runs, own checks and reports on 1.1's layouts |
| `make eco-layout`, `make eco-views` | the ECO's patched sources and their synthesis, the ECO on each level's routed 1.1 database, and its final files, GDS, timing views and constraints, under `build/eco/` |
| `make eco-checks`, `make eco-reports` | the project's own checks and the hand-off reports on the ECO's layouts, run in `build/eco/work/` |
| `make eco-worst-paths` | `runs/worst_paths.rst`, the worst-path page of the ECO's runs with `entry` (part of `make signoff`) |
| `make eco-frozen` | the `[frozen]` tables of the ECO configurations, from the 1.1 and ECO layouts |
| `make views` | the hand-off views of both levels: merged GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF at each corner, plain SDC of each mode at each corner and a README of what the timing models leave out; the abstract and the GDS are checked against the outline |
| `make check-views-timing` | each level timed from its views alone in a fresh OpenSTA session, against the sign-off run (part of `make signoff`) |
| `make reports` | the hand-off power and static IR drop reports of the three workloads, under `build/reports/`; copies stand in `runs/power_report.rst` and `runs/ir_report.rst` |
| `make worst-paths` | `runs/worst_paths.rst`, the worst paths of a sign-off run from its timing reports, the flat timing check and a register-path session of each level; `WORST_BUILD`, `WORST_RUN` and `WORST_COMMIT` name another run |

`build/` should be a link to a folder under `/var/cache`; stages are redone
when the checksums of their inputs change. The `make signoff CHECK_THREADS=6`
of release 1.2 (run release_1_2b) took 155 minutes from a clean checkout with
an empty build folder: about 32 minutes for 1.1's synthesis, layouts and
views, the ECO at both levels and the ECO's views (whose SDC writer runs a
session for each level, mode and corner), 23 for the lane's sign-off run, 51
for the top's, and 50 for the own checks, the worst-path page, the reports and
the views' timing check, of which the power check, which compiles the whole
chip's netlist for the simulator, took most. `signoff run --release` took
about 21 minutes at the lane and 39 at the top, beside the other runs.

`.ci/run` passed 9 of 9 steps in a fresh clone of 704bb90 with an empty
HOME and an empty build folder in 904 s (15 minutes), beside the top's
release run. Its steps run in three chains
side by side at five threads each. The benches, coverage and mutants run on
the patched sources of the ECO configurations; the longest chain is the top's
design, bench, coverage and mutant run (894 s), beside the lane's bench,
the lane flow through placement with its equivalence check, the lock, the
model's tests, the two early runs (the top's on the patched synthesis) and
the floorplan check.

The top's early run reads the lane as a block without views, in a fresh and in
a reused build folder alike. Before this was so, CI failed on a build folder
that still held the lane's views from a whole run: with views, the early run
also judges whether each exception matches a path, and the ring guard's two
shift-enable lines in the entry constraints match none on the synthesis
netlist, where the top's chains are not yet stitched (they are stitched at
placement). The whole runs of the top judge those lines on the routed
netlist, where they match.
