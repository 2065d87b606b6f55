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

Both levels are signed off at release 1.1 (commit 32a4605), which is the
current release. It adds a scan guard in each clock domain and the input
`scan_mode`, so that nothing loaded or processed before a test session leaves
through scan (Release 1.1 below). One `make signoff SIGNOFF_FLAGS=--record
CHECK_THREADS=6` from a clean checkout of 1aac3e4, with an empty build folder,
gave SIGNOFF PASS at `ice_lane` (28 checks) and at `caraway_ice` (29 checks,
`levels` among them), and every own script passed: the scan flush of the 4
lane and 20 top chains after the entry sequence, the netlist key check, the
four-state runs on RTL and netlists, flat timing across both levels, the
utilisation, channel, SLVT and gated-flop targets, idle and quarter-load power
and idle SRAM enables. The same run wrote the hand-off views and the hand-off
power and IR reports of the three workloads. In the same checkout, with the
recorded `runs/signoff.csv`, `signoff run --release` gave SIGNOFF PASS at both
levels (`ice_lane` 29 checks, `caraway_ice` 30, mutants 29 of 30 and 17 of 20 at the lane and 28 of 30 and 18 of 20 at the top with each level's own bench). The figures below come from that run
(runs/release_1_1.rst); commit 32a4605 adds only `runs/signoff.csv` to
1aac3e4, and runs/worst_paths.rst lists the run's worst paths.

| release | commit | date | what changed | signed off |
| --- | --- | --- | --- | --- |
| 1.0 | e85a696 | 2026-12-26 | first release (runs/release_1_0.rst) | yes: make signoff from a clean checkout of 6059f78, and `--release` at both levels |
| 1.0.1 | 64c26f8 | 2026-12-26 | hand-off views that stand alone (plain SDC of each mode and corner, sign-off extraction), every shape inside the outline (rows clear of the south and north edges), worst paths on record; RTL and benches unchanged (runs/release_1_0_1.rst) | yes: make signoff from a clean checkout of ef3eaf0; `--release` not run |
| 1.1 | 32a4605 | 2026-12-27 | a scan guard in each clock domain and the input `scan_mode`: flush of every chain and scrub of every SRAM on entry, SRAM read masking, exit reset; power-up reset of 40 ns (runs/release_1_1.rst) | yes: make signoff from a clean checkout of 1aac3e4, and `--release` at both levels |

`signoff/pending` is empty. What remains open is listed under Open items.
The figures in the table below are those of release 1.1 (run release_1_1).

| target | specification | measured | run (commit) |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | lane +36.9 ps, top +41.7 ps, flat across both levels +32.5 ps | make signoff (1aac3e4) |
| hold at FF, 10 ps | slack >= 0 | lane +9.9 ps, top +7.7 ps, flat +8.6 ps | make signoff (1aac3e4) |
| scan shift, 100 MHz | slack >= 0; every chain flushes | flat +5,926.6 ps setup, +8.6 ps hold; 4 lane and 20 top chains flush after the entry sequence | make signoff (1aac3e4) |
| no key material through scan | no `scan_out` bit depends on keys or data from before the session | two sessions with other keys and data give equal and known outputs and `scan_out` at both levels (netlist key check) | make signoff (1aac3e4) |
| clock skew at port registers, clock slew | at most 50 ps, 60 ps | lane 10.8 ps, 26.5 ps; top 19.6 ps, 34.2 ps | make signoff (1aac3e4) |
| XTS-AES-256 sustained throughput | >= 63,000 Mb/s | 70,796 Mb/s (top bench), 17,713 Mb/s a lane (lane bench) | make signoff (1aac3e4) |
| CBC-MAC chain at AES-256 | <= 32 cycles | at most 30 cycles between MAC blocks entering a lane | lane bench `test=ccm`, probe build of `tests/lane/run.sh` |
| lane utilisation | 56% | 57.6% (350 rows of cells in the unchanged outline) | make signoff (1aac3e4) |
| outline | lane at most 14,400 um2, top at most 86,600 um2 | 14,257 um2 (150.01 x 95.04 um), 86,003 um2 (309.85 x 277.56 um); every shape inside | make signoff (1aac3e4) |
| channel between lanes | <= 10 um | 9.83 um | make signoff (1aac3e4) |
| routing layers | lane M1-M6, top M1-M7 | held by the routing check | make signoff (1aac3e4) |
| static IR drop per rail at full load | lane 0.3%, top 2.1% | lane 0.275% / 0.258%, top 1.80% / 1.68% (VDD / VSS), estimates | make signoff (1aac3e4) |
| static IR drop per rail, both levels at 1.25 times full load | 3% | 1.44% VDD (at lane 3), 1.35% VSS (at a top cell); estimates | make reports in make signoff (1aac3e4) |
| router violations, DRC, LVS | none | lane 0, clean, clean; top 0, clean, clean | make signoff (1aac3e4) |
| synthesized cells | lane 48,000 and top 26,000 planned (at most 1.5 times) | lane 26,080, top 12,315 | make signoff (1aac3e4) |
| line and branch coverage | >= 90% | lane 100% and 99.5%; top 99.6% and 99.1% | make signoff (1aac3e4) |
| mutants, with each level's own bench alone | 26 of 30 and 14 of 20 | lane 29 of 30 and 16 of 20; top 28 of 30 and 18 of 20 | make signoff (1aac3e4) |
| SLVT share | <= 35% of instances | 1.1% overall (lane 0.4%, top 5.7%) | make signoff (1aac3e4) |
| flops behind clock gates | >= 92% | 99.1% overall (lane 99.7%, top's own 94.5%) | make signoff (1aac3e4) |
| idle and quarter-load power | <= 15% and <= 40% of full load | idle 4.8%, quarter 32.5% (14.00 of 43.08 mW); standard cells at TT | make signoff (1aac3e4) |
| SRAMs enabled in idle cycles | none | none of 17 | make signoff (1aac3e4) |

Figures that rest on the assumed SRAM power or the typical-only SRAM timing
views are estimates. Power is at TT. The power and IR reports of the three
workloads are `runs/power_report.rst` and `runs/ir_report.rst`, written by `make
reports`; `runs/signoff.csv` holds the figures that sign-off recorded. The
records in `runs/` quote the reports' lines.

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

Known weaknesses and open points of release 1.1:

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

- Mutants that the draws of release 1.1 leave alive, within the bars (run
  release_1_1). Top: a lane's context `pending` inverted (26), which changes
  only power, and three in the core guard's interlock (10, 99 and 100: the
  other domain's flushed flag inverted or held, or the guard's own flushed
  flag inverted), which in RTL only move the cycle at which the guard opens,
  and no port shows that, since `scan_out` is 0 and shifting needs the
  netlist's chains. The top's probe build checks the guards' open edges, but
  sign-off's draw runs without probes. Lane: bit 1 of ctx0's SRAM address
  inverted (3), which moves reads and writes alike, the guard never opening
  or flushing on once open (91, 106), and
  the output buffer's clock enable and ctx0's SRAM enable held (95, 103),
  which change only power; 91 and 106 are caught by the lane's probe build. Of the three that the top bench
  left alive at release 1.0, the ctx1 buffer match on the wrong address bit
  now fails the `mixed` run when applied to entries 0 to 2 but not to entry
  3, and the context `pending` and root-gate mutants are caught only by the
  top's probe build (run record Scan guard checks).
- The probe builds of both benches find the last context and tag words kept
  through the scrub in RTL, where nothing flushes the registers first; the
  netlist key check passes (run record Scan guard checks).
- Branches not reached: one at the lane (`ice_context_bank.sv:104`), four at
  the top (`ice_cfg_cdc.sv:110` and `:120`, `ice_context_bank.sv:104`,
  `ice_ingress.sv:65`); coverage is 99.5% and 99.1% against 90%.
- Every power and drop figure rests on the assumed SRAM power and the
  typical-only SRAM views, and is an estimate. Only static drop has been
  analysed; dynamic drop and current density have not. The lane's drop rose
  from 0.207% to 0.275% in its sign-off run (limit 0.3%), at a clock buffer
  in the lane's top row, and in the hand-off IR report the lane's own drop at
  full load is 0.302% on VDD (0.174% at release 1.0.1), above the 0.3% share
  that the plan gives the lane; the combined figure, which the specification
  bounds, is 1.44% against 3% at 1.25 times full load. Both rails' worst
  point in the lane's sign-off run is one clock-tree leaf buffer (BUFx12, LVT)
  placed in the lane's top row at (90.3, 93.4) um, where release 1.0.1's were
  an SRAM and a cell in the bottom row, at the same lane power (21.6 mW).
  Keeping the tree's large buffers out of the edge rows would be the next
  change; it was not tried.
- The hand-off power report reads each lane at about 13 mW in the top bench's
  full-load window, while sign-off loads each lane in the top's drop with the
  21.6 mW of the lane bench's workload run, which keeps four XTS-AES-256 slots
  busy from start to end. The drop figures of both are in the table above.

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off runs, the project's own checks and the hand-off reports; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make views` | the hand-off views of both levels: merged GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF at each corner, plain SDC of each mode at each corner and a README of what the timing models leave out; the abstract and the GDS are checked against the outline |
| `make check-views-timing` | each level timed from its views alone in a fresh OpenSTA session, against the sign-off run (part of `make signoff`) |
| `make reports` | the hand-off power and static IR drop reports of the three workloads, under `build/reports/`; copies stand in `runs/power_report.rst` and `runs/ir_report.rst` |
| `make worst-paths` | `runs/worst_paths.rst`, the worst paths of a sign-off run from its timing reports, the flat timing check and a register-path session of each level; `WORST_BUILD`, `WORST_RUN` and `WORST_COMMIT` name another run |

`build/` should be a link to a folder under `/var/cache`; stages are redone
when the checksums of their inputs change. `make signoff CHECK_THREADS=6` took
141 minutes from a clean checkout of 1aac3e4 with an empty build folder, beside
other work: about 20 minutes for synthesis, both layouts and the views (whose
SDC writer runs a session for each level, mode and corner), 16 for the lane's
sign-off run, 48 for the top's, and 57 for the own checks, the views' timing
check and the reports, of which the power check, which compiles the whole
chip's netlist for the simulator, took most. `signoff run --release` took
about 14 minutes at the lane and 55 at the top.

`.ci/run` passed 9 of 9 steps in a fresh clone of 253a04a (release 1.1 with
its record and README) with an empty HOME and an empty build folder in 946 s
(16 minutes). Its steps run in three chains side by side at five threads each.
The longest chain is the top's design, bench, coverage and mutant run (937 s);
the lane's bench took 298 s and the lane flow through placement with its
equivalence check 62 s, beside the lock, the model's tests, the two early
runs and the floorplan check.
