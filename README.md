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

![Lane layout](runs/ice_lane_layout.png)

## Status

Neither level is signed off. Each figure below names the sign-off run (an
output folder under `build/signoff-runs/`) or own check and the commit it came
from; this status was written at commit 4b38fcf.

- Lane: the final layout passes every timing, layout, deck, equivalence and
  structure check of the sign-off command (run lane-final2). Its mutant draw
  catches 22 of 30 against a bar of 26, so its whole run is open.
- Top: a whole sign-off run (top-full) passed 27 checks, DRC and LVS among
  them. Its crossings item, a shift-mode entry that matched nothing, was removed
  and the group passes since (lead-top-ir). It stays open on `levels`, because
  the lane has no passing whole run, and on `record`.
- Own checks: the top's four-state run, the top's own share of gated flops and
  the quarter-load power ratio miss their targets.

Every open item stands in `signoff/pending` with its figure.

| target | specification | measured | run (commit) |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack >= 0 at 1.0 GHz | lane +54.9 ps, top +21.3 ps, flat across both levels +22.8 ps | lane-final2 (5014ab3), top-layout (96a06e4), own-checks |
| hold at FF, 10 ps | slack >= 0 | lane +11.6 ps, top +10.0 ps, flat +10.6 ps | same |
| scan shift, 100 MHz | slack >= 0; every chain flushes | lane +6,554 ps setup, +12.0 ps hold; 4 lane and 20 top chains flush | lane-final2 (5014ab3), own-checks |
| XTS-AES-256 sustained throughput | >= 63,000 Mb/s | 70,796 Mb/s | bench `test=workload` (4f1663c) |
| CBC-MAC chain at AES-256 | <= 32 cycles | 30 cycles a block | bench `test=rates` (4f1663c) |
| lane utilisation | 56% | 56.8% on the final lane | own-checks (9e73827) |
| channel between lanes | <= 10 um | 9.83 um | runs/top_upright_srams.rst |
| routing layers | lane M1-M6, top M1-M7 | held by the routing check | lane-final2, top-layout |
| static IR drop per rail | lane 0.3%, top 2.1% | lane 0.252% / 0.239%; top 1.90% / 1.77% fed at the bumps (estimate) | lane-final2, lead-top-ir (1094eb1) |
| router violations, DRC, LVS | none | lane 0, clean, clean; top 0, clean, clean | lane-final2, top-full (96a06e4) |
| synthesized cells | lane 48,000 and top 26,000 planned (at most 1.5 times) | lane 26,199, top 12,072 | make synth (ce1bf8f) |
| line and branch coverage | >= 90% | pass at both levels | lead-top-mutants, lead-lane-mutants |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 19 of 20; lane 22 of 30 (open) | mut-top (110d54b), lead-lane-mutants2 |
| SLVT share | <= 35% of instances | 2.9% overall (lane 1.3%, top 12.1%) | own-checks (9e73827) |
| flops behind clock gates | >= 92% | 99.1% overall (lane 100%, top's own 91.8%, open) | own-checks (9e73827) |
| idle and quarter-load power | <= 15% and <= 40% of full load | idle 5.9%; quarter 46.8% (open); full load 55.0 mW of standard cells at TT | own-checks (9e73827) |
| SRAMs enabled in idle cycles | none | none of 17 | own-checks (9e73827) |

Run names are the sign-off output folders under `build/signoff-runs/`; the
records in `runs/` quote their report lines. Figures that rest on the assumed
SRAM power or the typical-only SRAM timing views are estimates.

## RTL freeze

The RTL is frozen at commit f8b54ff. Later RTL changes need a reason from a
sign-off report, a review or a failing test, and each names it in its commit.
The frozen design, synthesized and laid out from that commit with `make`:

| level | synthesized cells | registers | placed cell area | routed cell area |
| --- | --- | --- | --- | --- |
| `ice_lane` | 25,279 | 7,510 | 5,036 um2 (lane 150.01 x 95.04 um, three SRAMs aside) | 5,452 um2 |
| `caraway_ice` (own logic) | 12,059 | 3,601 | 2,577 um2 (four lanes and five SRAMs aside) | 3,078 um2 |

Cell areas are the placer's design area less the macros' outlines.

## Documents

| document | contents |
| --- | --- |
| doc/plan.rst | the plan: sizes, budgets, clocking, floorplan, power and the known risks |
| doc/interface.rst | ports, registers, record formats, outcomes where requests meet, resets |
| doc/lane.rst, doc/top.rst | microarchitecture of the lane and the top |
| doc/verification.rst | the testbench's runs and what each covers |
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
| `make signoff` | every level from a clean checkout to GDS, the sign-off runs and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |

`build/` should be a link to a folder under `/var/cache`; stages are redone
when the checksums of their inputs change. `make ci` took about 40 minutes in
a fresh clone on this machine, most of it in the two mutant runs, which is over
the 20 minutes it aims at.
