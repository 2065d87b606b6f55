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

Release 1.4 repairs five defects at the ports of release 1.3 and lays out
both levels again. It is signed off:

- one `make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6` from a clean
  checkout of d799007 with an empty build folder (run release_1_4b, 119
  minutes) gave SIGNOFF PASS at `ice_lane` (28 checks) and `caraway_ice`
  (29 checks, `levels` among them), and every further step passed: 10 of 10
  own checks, the hand-off power, IR and area reports, the worst-path page
  and the views' timing check (12 of 12 within 1 ps of sign-off);
- in the same checkout, `signoff run --release` gave SIGNOFF PASS at
  `ice_lane` (29 checks) and `caraway_ice` (30 checks);
- the commits after d799007 change only records and the script that writes
  the before-and-after table, which `make signoff` does not run.

Closed: the five defects (each with a bench run that fails on 1.3's RTL and
passes on 1.4's), the power, IR and area figures of 1.4's own netlists, and
the release run. Open: the points under Known weaknesses and Open items.

| release | commit | date | what changed | signed off |
| --- | --- | --- | --- | --- |
| 1.0 | e85a696 | 2026-12-26 | first release (runs/release_1_0.rst) | yes: make signoff from a clean checkout of 6059f78, and `--release` at both levels |
| 1.1 | 32a4605 | 2026-12-27 | a scan guard in each clock domain and the input `scan_mode`: flush of every chain and scrub of every SRAM on entry, SRAM read masking, exit reset; power-up reset of 40 ns (runs/release_1_1.rst) | yes: make signoff from a clean checkout of 1aac3e4, and `--release` at both levels |
| 1.2 | f40e9ef (records in 4406ee9 and after) | 2026-12-27 | ECO on 1.1: test entry timed at the functional clocks (mode `entry`), a scrub that writes zeros, edge straps for the lane's drop (runs/release_1_2.rst) | yes: make signoff from a clean checkout of f40e9ef, and `--release` at both levels |
| 1.3 | 6a28b9c (records after it) | 2026-12-27 | new implementation of 1.2 with spare cells at both levels, the lane at 55.6% (1.2: 58.5%), chains stitched by clock leaf, HB hold cells and fractional drives in repair (runs/release_1_3.rst) | not closed: make signoff from a clean checkout of 6a28b9c passed at both levels (two own checks only after a script fix), and `--release` of d672b88 at both levels |
| 1.4 | d799007 (records after it) | 2026-12-28 | repair of five defects at the ports (a table write against a header in the ingress, key pairs of slots loaded in turn, a re-key passing a record's last ops, two `STATUS` races), new layouts of both levels, the rates with their workloads (runs/release_1_4.rst) | yes: make signoff from a clean checkout of d799007, and `--release` at both levels |

Releases 1.2 and 1.1 are built from their commits: `git checkout f40e9ef &&
make signoff` (its `make` builds 1.1's layouts and the ECO on them) and
`git checkout 32a4605 && make signoff`, each with a build folder of its own.
The scripts, patches and `[frozen]` tables of the 1.2 ECO stand in
`eco/release_1_2/`, outside every build and CI step, and run at f40e9ef. What
each earlier release changed, and the weaknesses listed with it, are in
runs/release_notes.rst.

## Targets

The figures are those of run release_1_4b (d799007), with 1.3's in brackets where
they moved. Figures that rest on the assumed SRAM power or the typical-only
SRAM timing views are estimates. Power is at TT.

| target | specification | measured |
| --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz; the release holds +20 ps | lane +20.1 ps (+44.3), top +68.5 ps (+45.4), flat across both levels +25.5 ps (+40.9) |
| hold at FF, 10 ps | slack >= 0; the release holds +5 ps | lane +11.3 ps (+9.9), top +11.4 ps (+10.8), flat +11.3 ps (+10.0) |
| test entry at 1.0 GHz and 200 MHz (mode `entry`) | slack >= 0 | setup and hold as in `func` at both levels and flat |
| scan shift, 100 MHz | slack >= 0; every chain flushes | lane +6,656.1 ps, top +5,850.7 ps setup; 4 lane and 20 top chains flush after the entry sequence |
| no key material through scan | no `scan_out` bit depends on keys or data from before the session | two sessions with other keys and data give equal and known outputs and `scan_out` at both levels (netlist key check) |
| clock skew at port registers, clock slew | at most 50 ps, 60 ps | lane 20.7 ps, 28.1 ps; top 15.4 ps, 33.3 ps |
| XTS-AES-256 sustained throughput, four flows a lane, beats in turn | >= 63,000 Mb/s | 70,796 Mb/s (top bench `workload`, ten units a flow, between the first and last eighth of the output beats, a window that takes in the end of the run), 17,713 Mb/s a lane (lane bench `workload`, four slots with a tweak op in every unit, ten units a slot, the same window over the responses); other workloads in Caraway-ICE interface, Rates |
| lane utilisation, spares included | at most 56% | 55.54% (55.62%), 5,281 um2 of cells, taps and spares included, over 9,508 um2 |
| spare cells | a cluster within about 25 um of every cell, about 1% of each level's cells | lane 21 clusters, 48 um2 (0.9%), 19.1 um; top 67 clusters (70), 78 um2 (2.7%), 23.7 um |
| outline | lane at most 14,400 um2, top at most 86,600 um2 | 14,257 um2 (150.01 x 95.04 um), 86,003 um2 (309.85 x 277.56 um); every shape inside |
| channel between lanes | <= 10 um | 9.83 um |
| static IR drop per rail at full load | lane 0.3% (0.25% asked), top 2.1% | sign-off: lane 0.177% (0.178%), top 1.79%; hand-off report: lane 0.173% VDD, 0.177% VSS, top 0.809% VDD, 0.757% VSS (estimates) |
| static IR drop per rail, both levels at 1.25 times full load | 3% | 1.227% VDD (1.243%), 1.155% VSS (1.154%); estimates |
| router violations, DRC, LVS | none | lane 0, clean, clean; top 0, clean, clean |
| synthesized cells | lane 48,000 and top 26,000 planned (at most 1.5 times) | lane 26,620 (26,616), top 12,479 (12,429) |
| line and branch coverage | >= 90% | lane 100% and 99.5%; top 99.6% and 99.1% |
| mutants, with each level's own bench alone | 26 of 30 and 14 of 20 | lane 29 of 30 and 17 of 20, top 28 of 30 and 18 of 20, in the whole run and in `--release` |
| SLVT share | <= 35% of instances | 1.4% overall (lane 0.6%, top 6.4%) |
| flops behind clock gates | >= 92%, spare flops counted | 99.0% overall (33,673 of 34,005), 99.0% without the 235 spare flops (lane 99.7%, top's own 93.9%) |
| power at each workload | at most 1% above 1.2's (64.37, 19.36, 2.09 mW) | whole chip at full load 61.33 mW (60.97), quarter load 18.48 mW (18.27), idle 1.82 mW (1.81); lane 20.8 mW (20.9) and top 111.3 mW (111.7) in sign-off; estimates |
| idle and quarter-load power | <= 15% and <= 40% of full load | idle 4.5% (1.82 of 40.21 mW), quarter 32.8% (32.5%); standard cells at TT |
| SRAMs enabled in idle cycles | none | 0 of 17 (0 cycles) |

The power, IR and area reports are `runs/power_report.rst`,
`runs/ir_report.rst` and `runs/area_1_4_lane.rst` and `runs/area_1_4_top.rst`
(written by `make reports` in run release_1_4b); `runs/signoff.csv` holds the
figures that sign-off recorded. The run record Release 1.4 quotes the
reports' lines and gives the before-and-after table against 1.3.

## Known weaknesses

- The lane alone reads +20.1 ps of setup at SS (1.3: +44.3 ps), at the
  release's +20 ps. Its worst paths run from `rsp_ready` to the response
  FIFO's count, with two hold buffers on them. Flat timing across both
  levels reads +25.5 ps.
- The flat timing check runs in the router's timer, which gives a net that
  case analysis holds constant no slew. On the top's worst path that read
  1.8 ps better than sign-off (tools/README.rst), so the flat figures may be
  a few picoseconds better than sign-off's timer would give.
- With beats in random order over one flow a lane, four lanes of
  XTS-AES-256 carry 58.3 Gb/s, below the 63 Gb/s of the link. Three flows a
  lane measure 1% under the op count, and the cause is not known.
- The rates of the interface are measured between the first and the last
  eighth of runs of eight to ten records a flow. That window takes in the end
  of a run, where no tweak ops come between the last data ops, and no longer
  run has measured what the traffic sustains.
- `scan_out` in `func` is bounded to 640 ps after the edge at the lane's
  clock pin. A bound of 330 ps cannot be met, since the chains' last flops
  are clocked about 300 ps after the pin.
- A key write is held only behind ops already past the flow table. Beats
  before it are not counted, which is safe only because the interface asks
  software to disable every flow of a slot before its first `KEY_COMMIT`.
- `rekey` reaches its stalled case in 89 of 100 re-keys (at least 50 are
  asked), since its first re-keys start before the reorder buffer is full.
- The top's scan trace expects exactly 67 spare flops, a count that follows
  the top's placement and must be set again for any new top layout.
- `ratetable`'s random orders come from a fixed seed of the simulator's
  `$urandom`, so another simulator draws other orders and may miss the 3%
  floor of the eight-flows-a-lane case. The run is not in sign-off's list.
- The top's spares take 2.7% of its own cell area, against the 1% aimed at,
  because every cell along the spine and down the channels must be within
  25 um of a cluster. A spare flop's state after reset alone is unknown.
- The faults on the scrub side of every write-data gate and on the scrub
  enable's tree cannot be seen by scan, and no production read-back test is
  given.
- 40 guard flops are off the chains, and the shift enables' two cycles rest
  on a written proof, not a bench assertion. The open flags' edges are timed
  only at the scan clock, and in `entry` six of the top's synchronisers are
  listed with the scheme `other`.
- The lane's margin to its 56% is 0.46 points (43 um2 of cells).

## Open items

- Mutants that the draws leave alive, within the bars: at the lane 3, 91,
  103 and 106, at the top 9, 26, 99 and 100 in release 1.4's whole run and in `--release`.
  Bit 1 of ctx0's SRAM address inverted (3) moves reads and writes alike.
  The guard's second `scan_mode` stage held at 0 in its open condition (91)
  and its open flag held in the flush condition (106) are caught by the
  lane's probe build. ctx0's SRAM enable held (103) and a lane's context
  `pending` inverted (26) change only power. The core guard's interlock
  (9, 99, 100) in RTL only moves the cycle at which the guard opens.
- Every power and drop figure rests on the assumed SRAM power and the
  typical-only SRAM views, and is an estimate. Only static drop has been
  analysed; dynamic drop and current density have not.
- The hand-off power report reads each lane at about 12.5 mW in the top
  bench's full-load window, while sign-off loads each lane in the top's drop
  with the lane bench's workload run, which keeps four XTS-AES-256 slots busy.

## RTL freeze

The RTL is frozen at commit f8b54ff. Later RTL changes need a reason from a
sign-off report, a review or a failing test, and each names it in its commit.
runs/rtl_changes.rst lists the frozen design's size and every change since,
with its reason.

## Documents

| document | contents |
| --- | --- |
| doc/plan.rst | the plan: sizes, budgets, clocking, floorplan, power and the known risks |
| doc/interface.rst | ports, registers, record formats, outcomes where requests meet, resets, rates |
| doc/lane.rst, doc/top.rst | microarchitecture of the lane and the top |
| doc/verification.rst | the testbench's runs and what each covers |
| doc/integration.rst | integration notes: outline, pins, clocks, resets, ring rules for software, scan, power, SRAM models and hand-off views |
| doc/design_review.rst | the review table: failing cases, fixes and the runs that cover them |
| runs/ | the table of runs (runs.csv), a record of each run that decided something, the release notes and the RTL changes after the freeze |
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
when the checksums of their inputs change. The whole `make signoff CHECK_THREADS=6` of
run release_1_4b took 119 minutes from a clean checkout with an empty build
folder.

`.ci/run` passed 9 of 9 steps in a fresh clone of e34fb9d with an empty HOME
and an empty build folder in 731 s; the commit after it changes only this line. Its steps run in three chains side by
side at five threads each; the longest is the top's design, bench, coverage
and mutant run.
