Release 1.2
===========

Release 1.2 is an ECO on release 1.1 (commit 32a4605). It removes three
weaknesses that 1.1 listed: entry had to run at the scan clock because the
flush and the scrub were timed in no mode, the scrub wrote whatever the write
registers held, and the lane's static drop had risen to 0.275% at one clock
buffer in the lane's top row. The reasons and the design are in the plan,
section Release 1.2: entry at the functional clocks, and the interface's entry
sequence no longer asks for the scan clock.

The ECO
-------

Release 1.1's sources, benches, constraints and layout scripts are unchanged,
and ``make`` still builds 1.1's routed databases from them (``make
signoff-1.1`` runs 1.1's sign-off). The change is:

* three patches in ``eco/``, which ``make eco-src`` applies to a copy of the
  sources: 01 makes each SRAM wrapper drive 0 on the macro's write data while
  the scrub enable is high, 02 registers each guard's scrub enable and scrub
  write, decided a cycle ahead, and 03 adds to both probe builds the check
  that every SRAM word reads 0 after each scrub;
* the copy's synthesis (``make eco-synth``), the reference of the equivalence
  check and the source of the new registers' cones;
* a script on each level's routed 1.1 database (``flow/ice_lane/eco_1_2.tcl``
  and ``flow/caraway_ice/eco_1_2.tcl``) that copies the cones of the two new
  registers of each scrubbing guard from that synthesis, removes the old
  enable logic, puts a gate on every SRAM write data bit that is not tied
  (640 in a lane and 310 at the top, with one inverter of the scrub enable a
  macro; in the lane's second round in the place of the bit's last buffer or
  inverter where that cell drives only the pin), repairs the new cells and the buffer trees of the guards'
  outputs and nothing else, adds the lane's edge straps
  (``flow/ice_lane/eco_grid.tcl``), and routes the changed nets again;
* 1.1's own scripts for the final files, the views and the GDS, run in a work
  folder in which the build folders are the ECO's;
* a sign-off configuration of each level (``signoff/ice_lane_eco.toml``,
  ``signoff/caraway_ice_eco.toml``) with the same locked limits, the mode
  ``entry``, the lane's drop held to 0.25% as a goal, and a ``[frozen]`` table
  against 1.1's routed layout, which ``scripts/eco_frozen.py`` writes from
  both layouts.

Entry on 1.1's layouts
----------------------

The new mode was first timed on the routed 1.1 databases under the ECO
configurations (``signoff run signoff/LEVEL_eco.toml -D layout=build --only
timing``, runs eco-on-1.1-lane-timing and eco-on-1.1-top-timing)::

    FAIL  slack  53 of 54 items passed
          fail setup/entry/SS: -0.11353 ns (at least 0), u_guard.exit_count[0]$_SDFFE_PP0P_/QN
          to u_context.u_ctx1.u_sram.u_macro/ce_in; 55 of 23708 endpoints miss, by 1.266 ns in all
    FAIL  slack  53 of 54 items passed
          fail setup/entry/SS: -0.21832 ns (at least 0), u_core_guard.entry_count[2]$_DFFE_PP_/QN
          to u_rob.g_bank[1].u_tag.u_macro/addr_in[1]; 49 of 12180 endpoints miss, by 2.988 ns in all

Flat timing with the entry mode on the same layouts (``make check-flat-timing
FLAT_ENTRY=1``) failed with ``entry_SS setup -234.8 ps``. The router's timer
on the 1.1 lane, before the shift enables had their two cycles, gave the
causes:

.. list-table::
   :header-rows: 1

   * - level
     - endpoints
     - worst
     - cause
   * - lane
     - 3,359 scan flops and 128 clock gates (shift and test enables)
     - -695 ps
     - a buffer chain of 16 levels from the guard's shift enable, built for
       slew alone, arriving 1,833 ps after the edge
   * - lane
     - 3 SRAM chip enables, 79 flops behind the read masks
     - -150 ps, -52 ps
     - the block signal's tree of BUFx2 and BUFx3 with up to 31 loads
   * - lane
     - SRAM addresses
     - -12 ps
     - the scrub enable's decode of the entry count
   * - top
     - reorder SRAM addresses and write enables
     - -235 ps, -161 ps
     - the scrub enable's decode (350 ps) from a guard on a late clock
       branch (620 ps against the SRAMs' 517 ps), then across the spine
   * - top
     - 370 scan flops, 12 clock gates
     - -136 ps, -164 ps
     - the shift enables' trees

Fixes
-----

* The shift enables and the clock gates' test enables take a multicycle path
  of two in ``entry``, with hold at the launch edge. A flop that sees the rise
  an edge late takes its functional input once more and is still shifted at
  least 1,982 times in a lane (1,790 at the top) before the scrub, against
  1,880 flops in the longest chain (1,042 at the top). The own scan check now
  traces the chains against those bounds (``--longest 1982`` and ``1790``).
* Each scrubbing guard's scrub enable and scrub write come from two new flops
  (``noscan_scrub_active``, ``noscan_scrub_writing``), decided from the next
  cycle's flush and the count. The first draft decided them from the current
  flush alone; a cycle-by-cycle comparison with 1.1's guard over 4.5 million
  random cycles found 1,728 differing cycles, 184 of them with the SRAMs not
  blocked (``scan_mode`` falling while the chip's reset holds the exit count
  at 0), and the four-state lane run failed on the guard's assertion at the
  fourth edge after power-up. The final version differs in no cycle at the
  lane or the top over four seeds.
* Repair in the ECO reaches only the new cells, the buffer trees of the
  guards' block, scrub and shift-enable outputs, and the first cells that
  those trees drive; every other cell is held with ``dont_touch`` and locked
  while the new and resized cells are legalised.

The scrub
---------

Each SRAM wrapper drives 0 on the macro's write data while the scrub enable
is high (``eco/01``). The ECO puts a gate on each write data pin whose net is
not tied, with one inverter of the scrub enable a macro: 640 gates and 3
inverters in a lane (128 of ctx1's bits are tied low), 310 and 5 at the top (42
tied). At the top each is an AND gate beside the pin. In the first round the
lane's were too, and they took the lane's utilisation from 57.6% to 58.3%,
over the plan's 56% within 2 points. In the second round (below) a lane gate
takes the place of the bit's last buffer (an AND gate) or inverter (a NOR gate
on the inverter's input with the scrub enable) wherever that cell drives only
the pin: 522 of the 640 bits. The other 118 get an AND gate beside the pin,
or a NOR gate on the input of the inverter that drives the net: 117 key
store bits whose nets also feed the odd key register (and a few ctx0 cells),
and one ctx0 bit driven by an OAI21. The probe builds show the change:

.. list-table::
   :header-rows: 1

   * - build
     - 1.1's RTL
     - 1.1's RTL with ``eco/03``
     - all three patches
   * - lane, ``tests/lane/run.sh``
     - ``scan`` 250 passed, 6 failed (ctx0 and ctx1 word 24 kept)
     - ``scan`` 235 passed, 21 failed (every SRAM word not 0 after the scrub,
       and word 24 kept)
     - every run: 10,251 passed, 0 failed
   * - top, ``PROBES=1 tb/run.sh``
     - 11 of 12 runs; ``scan`` fails 12 checks (context and tag words kept)
     - ``scan`` fails on 1,280 of 2,048 words not 0
     - 12 of 12 runs

The lane probe build first failed 6 checks on the patched RTL as well, on
words that had been scrubbed to 0 in an earlier session and read 0 again: the
bench never forgot which words traffic had written. It now forgets them at each
scrub and compares only words that held a value other than 0. The four-state
runs on the patched RTL and on both ECO netlists pass.

The lane's drop
---------------

At 1.1 the lane's worst point on both rails was ``clkbuf_leaf_13__05285_``
(BUFx12, 18 uW) at the west end of a row segment just east of the key SRAM, in
the top row. The M5 straps nearest that end lie inside the SRAM's halo and
have no vias to the rails, so the buffer's current ran 2.4 um along the 18 nm
M1 and M2 rails from one side (about 67 ohm, 1.7 of its 1.9 mV). The gap of
1.93 um between the last M6 pair and the core's north edge adds about 2 ohm.
Twenty VSS M5 straps had been held back from the south edge by the pins beside
them, and the south VSS rail ran 51 um without a feed (1.52 mV).

``flow/ice_lane/eco_grid.tcl`` adds an M5 strap over the rows of each segment
that ends more than half a pitch from its nearest strap (five straps, 447 rail
via stacks with M3 patches, vias to the M6 pins) and an M3 stub from each
held-back strap to the south rail (19). It moves no cell and leaves the lane's
supply pins as they are; 828 signal nets that the new metal cut were routed
again.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - sign-off drop, VDD
     - 0.275% (edge-row clock buffer)
     - 0.177% (key SRAM's supply pins)
   * - sign-off drop, VSS
     - 0.258%
     - 0.177%
   * - worst point in an edge row, VDD / VSS
     - 1.925 / 1.808 mV
     - 0.578 / 0.663 mV
   * - south VSS rail
     - 1.523 mV
     - 0.065 mV

The 1.2 figures of the table's last two rows come from the grid change on a
copy of 1.1's lane, which the ECO reproduces; the sign-off figure is that of
run release_1_2.

The frozen tables
-----------------

``scripts/eco_frozen.py`` writes each ``[frozen]`` table from the 1.1 and ECO
layouts: ports, pins and their order, the outline, the placement of every
start cell and the clock tree are kept, and ``except`` lists the new
registers, every removed cell and every cell that moved. Sign-off counts only
placement changes of start cells there, so cells that were resized in place
are not listed (an earlier table that listed them and the new cells failed
with ``118 frozen.except names that match no change``). The figures of the
sign-off runs of both rounds (the lane's second round removes the 522
buffers and inverters in whose place a gate stands):

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - removed
     - resized
     - moved
     - nets rerouted
   * - ``ice_lane``, run release_1_2
     - 706
     - 10
     - 227
     - 114
     - 2,319
   * - ``caraway_ice``, run release_1_2
     - 395
     - 12
     - 175
     - 28
     - 1,359
   * - ``ice_lane``, run release_1_2b
     - 761
     - 531
     - 231
     - 117
     - 2,374
   * - ``caraway_ice``, run release_1_2b
     - 395
     - 12
     - 176
     - 28
     - 1,257

The review
----------

The plan's section Release 1.2 and the interface went to a reviewer who had
no part in them, with the requirements. That review came after the patches
had been drafted and first laid out. Its seven findings (four moderate, three
minor) are in the design review with their fixes; the reviewer's estimate of
22 ps for the top's reorder write data path came true, as the top's setup
slack fell from +41.7 to +30.0 ps (+32.7 ps in the second round).

The lane's write-data gates of the second round went to another reviewer
with no part in them, after the release run, with the layout scripts, both
lane netlists, the plan and the requirements. The reviewer traced every
``wd_in`` pin through both netlists: all 640 gated bits read 0 with the scrub
enable high and equal 1.1's function with it low, the 298 other sinks of the
old nets see 1.1's values, the 522 replaced cells are all plain buffers and
inverters, and hold at the SRAM pins is at least 20.8 ps at FF. Of the six
findings (one moderate, five minor, in the design review), the moderate one
stays open: the scrub side of the gates cannot be tested by scan.

Problems met on the way
-----------------------

* The top's crossings check failed 3 items in ``entry``: the free shift
  enables make the reset, ring-handshake and exit-reset synchronisers shift
  through their chains' scan multiplexers. They are listed for ``entry`` with
  the scheme ``other`` and their reason; their schemes are verified in
  ``func``.
* The top's whole run failed ``constrained`` and ``sdc`` twice: ``scan_en``
  had no input delay in entry, the stream outputs kept func's 5 fF where the
  limits give 10 fF outside ``func``, and no port entry gave ``scan_en`` a
  budget. The entry constraints and the configuration were fixed, and the
  top ECO ran again under them.
* The hand-off SDC writer evaluates case lines one by one and stopped on a
  loop variable in the top's entry constraints; the SPEF of the first ECO
  gave nets the names of their cells, which its reader took for pins.

The runs of the first round
---------------------------

``make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6`` ran once from a clean
checkout of 373a1e6 with an empty build folder (run release_1_2). Before the
top's sign-off run started, f346467 was pulled into that checkout; it changes
only the top's configuration (the budget of ``scan_en`` in ``entry``, after the
working build's top run had failed that item) and the documents, nothing that
the run had built. The run rebuilt 1.1's layouts and both ECO layouts bit for
bit as in the working build (equal DEF checksums).

* SIGNOFF PASS at ``ice_lane-eco`` (29 checks) and at ``caraway_ice-eco`` (30
  checks, ``levels`` among them, against the lane's run of the same GDS and
  RTL). Not applicable: antenna, rebuilt, faults, and record (written, not
  compared, under ``--record``), and at the lane also levels. ``frozen``
  passed at both levels, and so did ``goals`` with the lane's drop at 0.177%
  against 0.25%.
* ``signoff run --release`` of f346467 in the working checkout, each in its
  own ``--out``: SIGNOFF PASS at ``ice_lane-eco`` (30 checks; mutants 29 of
  30 and 16 of 20, survivors 3, 91, 95, 103, 106 as at 1.1) and at
  ``caraway_ice-eco`` (31 checks; mutants 28 of 30 and 18 of 20, survivors
  10, 26, 99, 100 as at 1.1), record among them.
* Own checks 8 of 9 on the ECO's netlists: the scan flush of all 24 chains
  (traced against 1,982 flops at the lane and 1,790 at the top, with 6 and 16
  guard flops off the chains), the netlist key check at both levels, the
  four-state runs on the patched RTL and both netlists, flat timing with
  ``entry`` (func and entry SS setup +26.7 ps, FF hold +8.7 ps; shift +5,926.6
  and +8.7 ps) and power (idle 4.8% and quarter 32.5% of full load, 43.24 mW
  of standard cells at full load, no SRAM enabled in idle cycles) passed.
  ``check-targets`` failed::

    check_targets lane_utilisation 58.3% (5540 um2 of cells over 9508 um2) within 56% +-2 FAIL

  The other targets passed (channels 9.83 um, SLVT 1.2%, gated flops 99.1%).
  The miss stands in ``signoff/pending``.
* Hand-off reports: the lane's own drop at full load 0.204% (VDD) and 0.191%
  (VSS) against the plan's 0.3% share (0.302% and 0.288% at 1.1), and the
  combined drop at 1.25 times full load 1.322% and 1.349% against 3%
  (1.442% and 1.348% at 1.1); runs/ir_report.rst and runs/power_report.rst.
* ``check-views-timing``: 8 of 8 within 1 ps of sign-off (func and shift;
  the views of ``entry`` are written but not compared by this check)::

    ice_lane     func   SS           36.130    36.130  -0.000      31.521    31.521  -0.000
    caraway_ice  func   SS           30.001    30.001  -0.000      37.113    37.113  +0.000
    check_views_timing: 8 of 8 within 1 ps of sign-off (slacks in ps) PASS

* The run ended with ``signoff: 1 steps failed`` (the own checks, on the
  target check) after 170 minutes beside the release runs and CI.
* ``.ci/run`` passed 9 of 9 steps in a fresh clone of f346467 with an empty
  HOME and an empty build folder in 931 s.

The second round
----------------

The first round did not close, and its landing failed in CI. Four changes
followed, each with its own commit:

* CI's early run of the top failed on a build folder that still held the
  lane's views from a whole run (the project's CI reuses the build folder):
  with the lane's Liberty the early run judges whether every exception
  matches a path, and the two lines of the ring guard's shift-enable
  multicycle path in ``constraints/caraway_ice.entry.sdc`` match none on the
  synthesis netlist, since the top's chains are stitched at placement::

    FAIL  exceptions   2 of 3 items passed, 70 s
          fail paths: 2 of 33 exceptions match no path in any mode: set_multicycle_path
          at constraints/caraway_ice.entry.sdc:37, set_multicycle_path at
          constraints/caraway_ice.entry.sdc:38

  In a fresh build folder, with no views, the same step had passed with a
  note. CI's early run of the top now points the lane's views at a folder
  that CI keeps empty, so that its verdict does not depend on what an earlier
  run left (d311835); the whole runs judge the two lines on the routed
  netlist, where they match. ``.ci/run`` then passed 9 of 9 in a fresh clone
  of d311835 (the top's bench 747 s, the longest step).
* The lane's write-data gates (bc12c44). A census of the 640 write data nets
  of the 1.1 lane found 522 driven by a buffer (323) or an inverter (199)
  that drives nothing else: buffers that repair had added (277 of them for
  setup, 123 for hold) and the key store's inverters. Of the other 118, 117
  also feed the odd key register and one is driven by an OAI21. ``gate_write_data_at_drivers`` in
  ``flow/common/eco_patch.tcl`` puts an AND gate with the inverted scrub
  enable in a buffer's place and a NOR gate with the scrub enable in an
  inverter's place, and a gate beside the pin on the other bits. The
  first trial started the NOR gates at NOR2xp33 and the AND gates that
  replace large buffers at AND2x4: repair sized 274 NOR gates up for slew and
  the lane came to 5,512 um2. The committed version starts at AND2x2 and
  NOR2x1 and came to 5,514 um2 (the gates 58.6 um2, the cells that they
  replace 34.7 um2, repair and the cones 10.9 um2). The utilisation fell
  from 58.3% to 58.0%, within the plan's tolerance by 1.1 um2 of cells.
  Gating the context banks' write multiplexers at their select nets was
  weighed: a throwaway trace of the multiplexers' cones in the 1.1 netlist
  (not kept) found at ctx0 and ctx1 8 and 9 select nets that feed only SRAM
  pins, and 5 and 3 more that feed other logic too, so some 25 gates might
  stand for the 384 gates of those bits; whether forcing them zeroes every
  bit was not checked. The saving over the committed version would be about
  10 um2 of the ctx banks' 11 um2, and it was not tried.
* The worst-path page of the ECO (d0d68a6): the page's input check named the
  lane's view as the 1.1 layout folder lists it; it now takes the name under
  which the top's ECO run lists it, and ``make signoff`` writes the page.
  On the first round's clean build it passed (lane +35.65 ps, top +29.83 ps).
* ``check-views-timing`` compares every mode whose views' SDC the hand-off
  writes (f40e9ef), ``entry`` among them: 12 of 12 within 1 ps on the first
  round's clean build.

A whole lane run on the working build (s7-lane-eco) passed before the clean
run started: SIGNOFF PASS at ``ice_lane-eco`` (30 checks), setup +37.8 ps,
hold +9.9 ps, drop 0.177%.

The runs of the second round
----------------------------

``make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6`` ran once from a clean
checkout of f40e9ef with an empty build folder (run release_1_2b, 155
minutes, ``signoff: 0 steps failed``). It rebuilt 1.1's layouts and both ECO layouts bit for bit as in
the working build (equal DEF checksums).

* SIGNOFF PASS at ``ice_lane-eco`` (29 checks) and at ``caraway_ice-eco`` (30
  checks, ``levels`` among them). Not applicable: antenna, rebuilt, faults,
  and record (written, not compared, under ``--record``), and at the lane
  also levels. ``frozen`` passed at both levels, and ``goals`` with the
  lane's drop at 0.177% against 0.25%.
* Own checks 9 of 9 on the ECO's netlists: the scan flush of all 24 chains,
  the netlist key check at both levels, the four-state runs on the patched
  RTL and both netlists, flat timing with ``entry`` (func and entry SS setup
  +29.2 ps, FF hold +8.7 ps; shift +5,926.6 and +8.7 ps), the targets::

    check_targets lane_utilisation 58.0% (5514 um2 of cells over 9508 um2) within 56% +-2 PASS

  (channels 9.83 um, SLVT 1.2%, gated flops 99.1%), and power
  (idle 4.8% and quarter 32.5% of full load, 43.25 mW of standard cells at
  full load, no SRAM enabled in idle cycles).
* The hand-off reports: the lane's own drop at full load 0.202% (VDD) and
  0.191% (VSS) against the plan's 0.3% share, and the combined drop at 1.25
  times full load 1.319% and 1.349% against 3% (``runs/ir_report.rst``,
  ``runs/power_report.rst``).
* The worst-path page with ``entry`` (``runs/worst_paths.rst``), written by
  ``make signoff`` from the run's reports and flat timing check; its own
  sessions gave lane +37.32 ps and top +32.50 ps in func at SS, within the
  page's tolerance of sign-off's +37.8 and +32.7 ps.
* ``check-views-timing``: 12 of 12 within 1 ps of sign-off, ``entry``
  among them::

    ice_lane     entry  SS           37.798    37.798  -0.000      31.520    31.520  +0.000
    caraway_ice  entry  SS           32.693    32.693  +0.000      37.122    37.122  +0.000
    check_views_timing: 12 of 12 within 1 ps of sign-off (slacks in ps) PASS
* ``signoff run --release`` of 4406ee9 (f40e9ef with the run's
  ``runs/signoff.csv``) in the working checkout, each in its own ``--out``:
  SIGNOFF PASS at ``ice_lane-eco`` (30 checks, record among them; mutants 29
  of 30 and 17 of 20, survivors 3, 91 and 103; 21 minutes) and at
  ``caraway_ice-eco`` (31 checks, record and ``levels`` among them; mutants 28
  of 30 and 18 of 20, survivors 10, 26, 99 and 100 as at 1.1; 39 minutes). The top's
  ``levels`` check read the lane's release run, copied to the lane's default
  run folder of the working build.

What moved
----------

Release 1.1 against release 1.2, each from its own clean ``make signoff`` (runs
release_1_1 and release_1_2b). 1.1 had no ``entry`` mode; its entry figures
come from the runs eco-on-1.1-lane-timing and eco-on-1.1-top-timing, which
timed 1.1's layouts under the ECO configurations. The table is written by
``scripts/release_compare.py``. 1.1's build folder is gone, so its column of
sign-off figures is read from the table that the script wrote from that
build for the first round (``runs/release_1_2.rst`` at e8625ce), and its
hand-off figures from 1.1's committed power and IR reports (30cdd41). Runs
of ``--only size,placement,slack,power,ir`` on 1.1's layouts, rebuilt bit for
bit in the working build (s7-11-lane, s7-11-top), gave the same cells,
registers, area and slacks, and the lane's power and drop; the top's run gave
28.2 mW and 1.53%, since without ``levels`` it counts no lane power. Whole-chip
power is at TT with the assumed SRAM power, and so an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run release_1_1)
     - 1.2 (run release_1_2b)
   * - ``ice_lane`` synthesized cells
     - 26,080
     - 26,616
   * - ``ice_lane`` registers
     - 7,521
     - 7,523
   * - ``ice_lane`` placed cells
     - 33,161
     - 33,391
   * - ``ice_lane`` cell area
     - 5,473 um2
     - 5,514 um2
   * - ``ice_lane`` func SS setup / hold slack
     - +36.9 / +31.6 ps
     - +37.8 / +31.5 ps
   * - ``ice_lane`` func TT setup / hold slack
     - +117.2 / +17.9 ps
     - +115.8 / +17.9 ps
   * - ``ice_lane`` func FF setup / hold slack
     - +159.1 / +9.9 ps
     - +158.1 / +9.9 ps
   * - ``ice_lane`` shift SS setup / hold slack
     - +6621.6 / +31.6 ps
     - +6620.9 / +31.5 ps
   * - ``ice_lane`` shift TT setup / hold slack
     - +6740.3 / +17.9 ps
     - +6741.9 / +17.9 ps
   * - ``ice_lane`` shift FF setup / hold slack
     - +6807.0 / +9.9 ps
     - +6808.1 / +9.9 ps
   * - ``ice_lane`` entry SS setup / hold slack
     - -113.5 / +31.6 ps
     - +37.8 / +31.5 ps
   * - ``ice_lane`` entry TT setup / hold slack
     - +117.2 / +17.9 ps
     - +115.8 / +17.9 ps
   * - ``ice_lane`` entry FF setup / hold slack
     - +159.1 / +9.9 ps
     - +158.1 / +9.9 ps
   * - ``ice_lane`` power, sign-off workload
     - 21.6 mW
     - 21.6 mW
   * - ``ice_lane`` static drop, worse rail
     - 0.275%
     - 0.177%
   * - ``caraway_ice`` synthesized cells
     - 12,315
     - 12,429
   * - ``caraway_ice`` registers
     - 3,657
     - 3,659
   * - ``caraway_ice`` placed cells
     - 21,758
     - 22,141
   * - ``caraway_ice`` cell area
     - 3,099 um2
     - 3,134 um2
   * - ``caraway_ice`` func SS setup / hold slack
     - +41.7 / +37.1 ps
     - +32.7 / +37.1 ps
   * - ``caraway_ice`` func TT setup / hold slack
     - +204.4 / +21.0 ps
     - +199.4 / +21.1 ps
   * - ``caraway_ice`` func FF setup / hold slack
     - +274.2 / +7.7 ps
     - +268.3 / +7.7 ps
   * - ``caraway_ice`` shift SS setup / hold slack
     - +5939.3 / +37.1 ps
     - +5939.4 / +37.1 ps
   * - ``caraway_ice`` shift TT setup / hold slack
     - +6236.3 / +21.0 ps
     - +6236.2 / +21.1 ps
   * - ``caraway_ice`` shift FF setup / hold slack
     - +6397.9 / +7.7 ps
     - +6397.8 / +7.7 ps
   * - ``caraway_ice`` entry SS setup / hold slack
     - -218.3 / +37.1 ps
     - +32.7 / +37.1 ps
   * - ``caraway_ice`` entry TT setup / hold slack
     - +144.2 / +21.0 ps
     - +199.4 / +21.1 ps
   * - ``caraway_ice`` entry FF setup / hold slack
     - +274.2 / +7.7 ps
     - +268.3 / +7.7 ps
   * - ``caraway_ice`` power, sign-off workload
     - 114.5 mW
     - 114.7 mW
   * - ``caraway_ice`` static drop, worse rail
     - 1.796%
     - 1.797%
   * - lane's own static drop at full load, VDD (hand-off report, estimate)
     - 0.302%
     - 0.202%
   * - lane's own static drop at full load, VSS (hand-off report, estimate)
     - 0.288%
     - 0.191%
   * - combined static drop at 1.25 times full load, VDD (hand-off report, estimate)
     - 1.442%
     - 1.319%
   * - combined static drop at 1.25 times full load, VSS (hand-off report, estimate)
     - 1.348%
     - 1.349%
   * - whole chip, full load (estimate)
     - 64.19 mW
     - 64.37 mW
   * - whole chip, quarter load (estimate)
     - 19.31 mW
     - 19.36 mW
   * - whole chip, idle (estimate)
     - 2.07 mW
     - 2.09 mW

Not run or not met
------------------

* The top's probe build was run with the final patches by the top bench's
  ``PROBES=1`` build (12 of 12 runs); the lane's after the last change to
  ``eco/03`` (10,251 checks). Neither is part of ``make signoff``, and
  neither was run again in the second round, which changed no RTL or bench.
* The shift enables' two cycles rest on the written proof and the scan
  trace's bound; no bench assertion checks them at gate level.
* The lane's utilisation passes the plan's tolerance by 1.1 um2 of cells
  (58.0% against 58%); the requirements' 56% is missed by 2 points, as at
  1.1. Gating the context write multiplexers' selects was not tried.
* The reports of the clean run say "with uncommitted changes": the run's own
  ``runs/signoff.csv`` (``--record``) and ``runs/worst_paths.rst`` were
  written into the checkout before the reports.
