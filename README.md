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

Both levels are signed off at release 1.0.1 (commit 64c26f8), which is the
current signed-off release. The RTL at the head of this repository is release
1.1 in progress, which is not signed off (Release 1.1 below). One
`make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6` from a clean checkout of
ef3eaf0, with an empty build folder, gave SIGNOFF PASS at `ice_lane` (28
checks) and at `caraway_ice` (29 checks, `levels` among them), and every own
script passed: the scan flush of the 4 lane and 20 top chains, the four-state
runs on RTL and netlists, flat timing across both levels, the utilisation,
channel, SLVT and gated-flop targets, idle and quarter-load power and idle SRAM
enables. The same run wrote the hand-off views, whose abstracts and GDS lie
inside their outlines and whose plain SDC times each level alone to within
1 ps of sign-off, and the hand-off power and IR reports of the three workloads.
The figures below come from that run (runs/release_1_0_1.rst);
`runs/signoff.csv` holds what sign-off recorded (commit 64c26f8, which adds
only that file to ef3eaf0), and runs/worst_paths.rst lists the run's worst
paths.

| release | commit | date | what changed | signed off |
| --- | --- | --- | --- | --- |
| 1.0 | e85a696 | 2026-12-26 | first release (runs/release_1_0.rst) | yes: make signoff from a clean checkout of 6059f78, and `--release` at both levels |
| 1.0.1 | 64c26f8 | 2026-12-26 | hand-off views that stand alone (plain SDC of each mode and corner, sign-off extraction), every shape inside the outline (rows clear of the south and north edges), worst paths on record; RTL and benches unchanged (runs/release_1_0_1.rst) | yes: make signoff from a clean checkout of ef3eaf0; `--release` not run |
| 1.1 | not released | | a scan guard in each clock domain and the input `scan_mode`, so that nothing loaded or processed before a test session leaves through scan (Release 1.1 below) | no: no whole sign-off run yet |

`signoff/pending` is empty. What remains open is listed under Open items.
The figures in the table below are those of release 1.0.1.

| target | specification | measured | run (commit) |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | lane +43.8 ps, top +20.3 ps, flat across both levels +28.7 ps | make signoff (ef3eaf0) |
| hold at FF, 10 ps | slack >= 0 | lane +9.4 ps, top +10.3 ps, flat +8.7 ps | make signoff (ef3eaf0) |
| scan shift, 100 MHz | slack >= 0; every chain flushes | flat +5,885.7 ps setup, +8.7 ps hold; 4 lane and 20 top chains flush | make signoff (ef3eaf0) |
| clock skew at port registers, clock slew | at most 50 ps, 60 ps | lane 20.4 ps, 30.4 ps; top 23.9 ps, 34.6 ps | make signoff (ef3eaf0) |
| XTS-AES-256 sustained throughput | >= 63,000 Mb/s | 70,796 Mb/s (top bench), 17,713 Mb/s a lane (lane bench) | make signoff (ef3eaf0) |
| CBC-MAC chain at AES-256 | <= 32 cycles | at most 30 cycles between MAC blocks entering a lane | lane bench `test=ccm`, probe build of `tests/lane/run.sh` |
| lane utilisation | 56% | 57.4% (350 rows of cells in the unchanged outline) | make signoff (ef3eaf0) |
| outline | lane at most 14,400 um2, top at most 86,600 um2 | 14,257 um2 (150.01 x 95.04 um), 86,003 um2 (309.85 x 277.56 um); every shape inside | make signoff (ef3eaf0) |
| channel between lanes | <= 10 um | 9.83 um | make signoff (ef3eaf0) |
| routing layers | lane M1-M6, top M1-M7 | held by the routing check | make signoff (ef3eaf0) |
| static IR drop per rail at full load | lane 0.3%, top 2.1% | lane 0.178% / 0.207%, top 1.79% / 1.67% (VDD / VSS), estimates | make signoff (ef3eaf0) |
| static IR drop per rail, both levels at 1.25 times full load | 3% | 1.28% VDD, 1.25% VSS, at a top cell; estimates | make reports in make signoff (ef3eaf0) |
| router violations, DRC, LVS | none | lane 0, clean, clean; top 0, clean, clean | make signoff (ef3eaf0) |
| synthesized cells | lane 48,000 and top 26,000 planned (at most 1.5 times) | lane 25,681, top 12,053 | make signoff (ef3eaf0) |
| line and branch coverage | >= 90% | lane 100% and 98.9%; top 99.6% and 98.9% | make signoff (ef3eaf0) |
| mutants, with each level's own bench alone | 26 of 30 and 14 of 20 | lane 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | make signoff (ef3eaf0) |
| SLVT share | <= 35% of instances | 0.8% overall (lane 0.7%, top 1.7%) | make signoff (ef3eaf0) |
| flops behind clock gates | >= 92% | 99.5% overall (lane 100%, top's own 95.5%) | make signoff (ef3eaf0) |
| idle and quarter-load power | <= 15% and <= 40% of full load | idle 3.9%, quarter 31.6% (13.46 of 42.55 mW); standard cells at TT | make signoff (ef3eaf0) |
| SRAMs enabled in idle cycles | none | none of 17 | make signoff (ef3eaf0) |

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

What is in, at the head of this repository:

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

What is open before 1.1 can be released:

- whole sign-off runs of both levels with `--record` and `--release`,
  `make signoff` from a clean checkout, and the power and drop reports;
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

- Of the three mutants of the top's draw that the top bench left alive at
  release 1.0, a ctx1 buffer match on the wrong address bit (29) now fails the
  `mixed` run when applied to entry 0, 1 or 2 of the buffer, but not to entry
  3. A lane's context `pending` inverted (25) and a lane's root gate held open
  (114) change only power, and no top port shows them: only the top bench's
  probe build catches them, in its `idle` run (run record Scan guard checks).
- The top bench's `scan` run failed at first: a pulse on `scan_mode` that only
  the `clk` domain's guards saw reset the core without setting
  `STATUS.reset_seen`. Each guard's exit reset is now taken into the other
  domain, and the run passes. The probe builds of both benches find the last
  context and tag words kept through the scrub in RTL, where nothing flushes
  the registers first (run record Scan guard checks).
- Two lane branches are not reached (`ice_context_bank.sv:102`,
  `ice_lane_queue.sv:208`); coverage is 98.9% against 90%.
- Every power and drop figure rests on the assumed SRAM power and the
  typical-only SRAM views, and is an estimate. Only static drop has been
  analysed; dynamic drop and current density have not.
- The hand-off power report reads each lane at 13.2 mW in the top bench's
  full-load window, while sign-off loads each lane in the top's drop with the
  21.6 mW of the lane bench's workload run, which keeps four XTS-AES-256 slots
  busy from start to end. The drop figures of both are in the table above.
- Round keys and key-dependent state held in flops can be read out through
  scan (Caraway-ICE integration notes, Scan). Release 1.1 takes this up.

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
116 minutes from a clean checkout of ef3eaf0 with an empty build folder, beside
other work: about 15 minutes for synthesis, both layouts and the views (whose
SDC writer runs a session for each level, mode and corner), 17 for the lane's
sign-off run, 45 for the top's, and 45 for the own checks, the views' timing
check and the reports, of which the power check took most.

`.ci/run` passed 9 of 9 steps in a fresh clone of 1f60f2f (release 1.0.1 with
its record) with an empty HOME and an empty build folder in 988 s (16 minutes),
beside layout runs. Its steps run in three chains side by side at five threads
each. The longest chain is the top's design, bench, coverage and mutant run
(980 s); the lock, the lane's bench and the model's tests take 301 s, and the
lane flow through placement with its equivalence check, the two early runs and
the floorplan check take 273 s together.

At the head with release 1.1 in progress (b88e0ca), `.ci/run` passed 9 of 9
steps in a fresh clone with an empty HOME in 757 s, the top's bench chain
taking 750 s.
