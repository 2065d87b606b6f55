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

![Top layout](runs/caraway_ice_layout.png)

## Status

Neither level is signed off. The last `make signoff` ran from a clean checkout
of commit acd88a2 with `SIGNOFF_FLAGS=--record`; its figures are below and in
`runs/signoff.csv`. Both whole runs failed on static IR drop, and the top also
on `levels`, since the lane had no passing whole run. Commit 53f7f51 then made
the lane's M5 straps and the top's M8/M9 mesh denser, and the IR check passes at
both levels on that layout (runs ir-m5-2p7 and ir-top-mesh, `--only ir`), but no
whole run has been made on it. This status was written after 53f7f51.

- Lane (whole run at acd88a2): 26 checks pass, timing, clocks, DRC, LVS,
  equivalence, gate-level simulation, coverage and mutants among them. IR drop
  on VDD was 0.332% against 0.3%, at two clock-tree buffers at a row end beside
  the key SRAM; 0.141% since 53f7f51.
- Top (whole run at acd88a2): 27 checks pass. IR drop was 2.25% on VDD and
  2.11% on VSS against 2.1%, with the four lanes' own power now drawn through
  the top grid; 1.69% and 1.55% since 53f7f51. `levels` fails until the lane
  passes a whole run.
- Own checks at acd88a2 (6 of 7 pass): scan flush, four-state runs, flat
  timing and the utilisation, channel, SLVT and gated-flop targets pass.
  Quarter-load power is 41.0% of full load against 40%
  (runs/quarter_power_clock_gates.rst gives the cause and the next changes).
- A release would count only the top bench against the lane's mutants, and it
  catches 22 of 30 of the lane's draw, against a bar of 26.

Every open item stands in `signoff/pending` with its figure.

| target | specification | measured | run (commit) |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | lane +35.8 ps, top +14.4 ps, flat across both levels +16.5 ps | make signoff (acd88a2) |
| hold at FF, 10 ps | slack >= 0 | lane +8.5 ps, top +11.2 ps, flat +8.7 ps | make signoff (acd88a2) |
| scan shift, 100 MHz | slack >= 0; every chain flushes | flat +5,868.6 ps setup, +8.7 ps hold; 4 lane and 20 top chains flush | make signoff (acd88a2) |
| clock skew at port registers, clock slew | at most 50 ps, 60 ps | lane 21.3 ps, 30.8 ps; top 23.3 ps, 30.7 ps | make signoff (acd88a2) |
| XTS-AES-256 sustained throughput | >= 63,000 Mb/s | 70,796 Mb/s | bench `test=workload` (acd88a2) |
| CBC-MAC chain at AES-256 | <= 32 cycles | at most 30 cycles between MAC blocks entering a lane | lane bench `test=ccm`, probe build of `tests/lane/run.sh` |
| lane utilisation | 56% | 56.3% (56.7% since 53f7f51) | make signoff (acd88a2) |
| channel between lanes | <= 10 um | 9.83 um | make signoff (acd88a2) |
| routing layers | lane M1-M6, top M1-M7 | held by the routing check | make signoff (acd88a2) |
| static IR drop per rail | lane 0.3%, top 2.1% | lane 0.332% / 0.225% (0.141% / 0.141% since 53f7f51); top 2.25% / 2.11% (1.69% / 1.55% since 53f7f51), estimates | make signoff (acd88a2); ir-m5-2p7, ir-top-mesh (53f7f51) |
| router violations, DRC, LVS | none | lane 0, clean, clean; top 0, clean, clean | make signoff (acd88a2) |
| synthesized cells | lane 48,000 and top 26,000 planned (at most 1.5 times) | lane 25,276, top 12,050 | make signoff (acd88a2) |
| line and branch coverage | >= 90% | lane 100% and 99.3%; top 99.6% and 99.0% | make signoff (acd88a2) |
| mutants | 26 of 30 and 14 of 20 | lane 29 of 30 and 19 of 20 with its second bench; top 28 of 30 and 19 of 20 | make signoff (acd88a2) |
| SLVT share | <= 35% of instances | 1.6% overall (lane 0.5%, top 8.9%) | make signoff (acd88a2) |
| flops behind clock gates | >= 92% | 99.5% overall (lane 100%, top's own 95.5%) | make signoff (acd88a2) |
| idle and quarter-load power | <= 15% and <= 40% of full load | idle 5.7%; quarter 41.0% (18.47 of 45.02 mW, open); standard cells at TT | make signoff (acd88a2) |
| SRAMs enabled in idle cycles | none | none of 17 | make signoff (acd88a2) |

Figures that rest on the assumed SRAM power or the typical-only SRAM timing
views are estimates. The records in `runs/` quote the reports' lines; the runs
named ir-m5-2p7 and ir-top-mesh were made in a separate build folder on the
layout of 53f7f51.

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

Quarter-load power was 40.5% of full load before the last four changes, and
is 31.8% after them, with idle at 4.3% (run record Quarter-load power and unit
clock gates).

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
when the checksums of their inputs change. `make signoff` took about two hours
from a clean checkout of acd88a2: ten minutes to both GDS, about 20 minutes for
the lane's sign-off run, 45 for the top's and 50 for the own checks, most of
them in building the power bench on both netlists. `.ci/run` passed 9 of 9
steps in a fresh clone of 8b48b56 with an empty HOME, in about 47 minutes
beside other runs, most of them in the two mutant runs; that is over the 20
minutes it aims at.
