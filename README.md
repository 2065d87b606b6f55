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

Both levels are signed off. One `make signoff SIGNOFF_FLAGS=--record
CHECK_THREADS=6` from a clean checkout of 6059f78, with an empty build folder,
gave SIGNOFF PASS at `ice_lane` (28 checks) and at `caraway_ice` (29 checks,
`levels` among them), and every own script passed: the scan flush of the 4
lane and 20 top chains, the four-state runs on RTL and netlists, flat timing
across both levels, the utilisation, channel, SLVT and gated-flop targets, idle
and quarter-load power and idle SRAM enables. The same run wrote the hand-off
power and IR reports of the three workloads. The figures below come from that
run (runs/signoff_closure.rst); `runs/signoff.csv` holds what sign-off recorded
(commit e85a696, which adds only that file to 6059f78). In the same checkout,
`signoff run signoff/NAME.toml --release` then passed at both levels (lane 29
checks, top 30, runs/release_1_0.rst). Release 1.0 is commit e85a696, tagged
`v1.0`.

`signoff/pending` is empty. What remains open is listed under Open items.

| target | specification | measured | run (commit) |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | lane +34.0 ps, top +28.8 ps, flat across both levels +29.3 ps | make signoff (6059f78) |
| hold at FF, 10 ps | slack >= 0 | lane +8.2 ps, top +8.8 ps, flat +8.9 ps | make signoff (6059f78) |
| scan shift, 100 MHz | slack >= 0; every chain flushes | flat +5,872.2 ps setup, +8.9 ps hold; 4 lane and 20 top chains flush | make signoff (6059f78) |
| clock skew at port registers, clock slew | at most 50 ps, 60 ps | lane 25.9 ps, 30.0 ps; top 23.4 ps, 33.1 ps | make signoff (6059f78) |
| XTS-AES-256 sustained throughput | >= 63,000 Mb/s | 70,796 Mb/s (top bench), 17,713 Mb/s a lane (lane bench) | make signoff (6059f78) |
| CBC-MAC chain at AES-256 | <= 32 cycles | at most 30 cycles between MAC blocks entering a lane | lane bench `test=ccm`, probe build of `tests/lane/run.sh` |
| lane utilisation | 56% | 56.9% | make signoff (6059f78) |
| outline | lane at most 14,400 um2, top at most 86,600 um2 | 14,257 um2 (150.01 x 95.04 um), 86,003 um2 (309.85 x 277.56 um) | make signoff (6059f78) |
| channel between lanes | <= 10 um | 9.83 um | make signoff (6059f78) |
| routing layers | lane M1-M6, top M1-M7 | held by the routing check | make signoff (6059f78) |
| static IR drop per rail at full load | lane 0.3%, top 2.1% | lane 0.178% / 0.178%, top 1.70% / 1.68% (VDD / VSS), estimates | make signoff (6059f78) |
| static IR drop per rail, both levels at 1.25 times full load | 3% | 1.39% VDD, 1.28% VSS, at a top cell; estimates | make reports in make signoff (6059f78) |
| router violations, DRC, LVS | none | lane 0, clean, clean; top 0, clean, clean | make signoff (6059f78) |
| synthesized cells | lane 48,000 and top 26,000 planned (at most 1.5 times) | lane 25,681, top 12,053 | make signoff (6059f78) |
| line and branch coverage | >= 90% | lane 100% and 98.9%; top 99.6% and 98.8% | make signoff (6059f78) |
| mutants, with each level's own bench alone | 26 of 30 and 14 of 20 | lane 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 | make signoff (6059f78) |
| SLVT share | <= 35% of instances | 0.4% overall (lane 0.3%, top 1.1%) | make signoff (6059f78) |
| flops behind clock gates | >= 92% | 99.5% overall (lane 100%, top's own 95.5%) | make signoff (6059f78) |
| idle and quarter-load power | <= 15% and <= 40% of full load | idle 4.3%, quarter 31.8% (13.53 of 42.55 mW); standard cells at TT | make signoff (6059f78) |
| SRAMs enabled in idle cycles | none | none of 17 | make signoff (6059f78) |

Figures that rest on the assumed SRAM power or the typical-only SRAM timing
views are estimates. Power is at TT. The power and IR reports of the three
workloads are `runs/power_report.rst` and `runs/ir_report.rst`, written by `make
reports`; `runs/signoff.csv` holds the figures that sign-off recorded. The
records in `runs/` quote the reports' lines.

## Open items

- Of the three mutants of the top's draw that the top bench left alive at
  release 1.0, a ctx1 buffer match on the wrong address bit (29) now fails the
  `mixed` run when applied to entry 0, 1 or 2 of the buffer, but not to entry
  3. A lane's context `pending` inverted (25) and a lane's root gate held open
  (114) change only power, and no top port shows them: only the top bench's
  probe build catches them, in its `idle` run (run record Scan guard checks).
- The top bench's `scan` run fails: a pulse on `scan_mode` that only the `clk`
  domain's guards see resets the core without setting `STATUS.reset_seen`,
  since the ring node takes the core's reset from `rst_n` and the ring guard
  alone. The probe builds of both benches also find the last context and tag
  words kept through the scrub in RTL, where nothing flushes the registers
  first. The guard's netlists fail the four-state check (run record Scan guard
  checks).
- Two lane branches are not reached (`ice_context_bank.sv:102`,
  `ice_lane_queue.sv:208`); coverage is 98.9% against 90%.
- Every power and drop figure rests on the assumed SRAM power and the
  typical-only SRAM views, and is an estimate. Only static drop has been
  analysed; dynamic drop and current density have not.
- The hand-off power report reads each lane at 13.1 mW in the top bench's
  full-load window, while sign-off loads each lane in the top's drop with the
  21.5 mW of the lane bench's workload run, which keeps four XTS-AES-256 slots
  busy from start to end. The drop figures of both are in the table above.
- The hand-off SDC files source the sign-off command's `/opt/signoff/sdc.tcl`.
  The top's abstract is not clipped to its outline, so its obstructions reach
  23 nm beyond the south and north edges. Round keys held in flops can be read
  out through scan (Caraway-ICE integration notes, Scan).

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
Verilator, KLayout, OpenROAD and Python 3 with pytest do the rest.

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
| `make views` | the hand-off views of both levels: merged GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF at each corner, the SDC of each mode and a README of what the timing models leave out |
| `make reports` | the hand-off power and static IR drop reports of the three workloads, under `build/reports/`; copies stand in `runs/power_report.rst` and `runs/ir_report.rst` |

`build/` should be a link to a folder under `/var/cache`; stages are redone
when the checksums of their inputs change. `make signoff CHECK_THREADS=6` took
about an hour and a half from a clean checkout of 6059f78 with an empty build
folder, beside other runs: eight minutes to both GDS, about 20 minutes for the lane's sign-off run,
40 for the top's, 25 for the own checks and a few for the reports.

`.ci/run` passed 9 of 9 steps in a fresh clone of 6059f78 with an empty HOME
and an empty build folder in 852 s (14 minutes), beside two sign-off runs. Its
steps run in three chains side by side at five threads each. The longest chain
is the top's design, bench, coverage and mutant run (844 s); the lane's takes
265 s, and the lane flow through placement with its equivalence check, the two
early runs and the floorplan check take 290 s together.
