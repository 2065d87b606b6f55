Hand-off SDC without the sign-off command
=========================================

The views of release 1.0 carried copies of ``constraints/LEVEL.MODE.sdc``,
which source the sign-off command's SDC procedures for ``at_mean_arrival``.
No other timer could read them as they stand. The views now carry one plain
SDC file for each level, mode and corner (``LEVEL.MODE.CORNER.sdc``), written
from the constraints as the timer resolved them on the final layout, and the
parasitics that the sign-off run extracts. We timed both levels from the views
alone and compared the worst slacks with the release 1.0 sign-off run of the
same layouts.

How the files are written
-------------------------

``flow/common/view_spef.tcl`` reads each level's final DEF into OpenROAD,
sources the kit's RC script for the cut resistances and extracts the
parasitics with the kit's rules. Below the SPEF header the file equals the
extraction in the sign-off run byte for byte, at both levels.

``flow/common/view_sdc.tcl`` then runs once for each mode and corner, with
only that corner's libraries loaded, as sign-off does. It reads the DEF and the
SPEF, sets ``::clock_tree_built``, sources the committed constraints, makes the
clocks propagated and reads the SPEF again. The worst slacks it prints equal
the sign-off run's at every level, mode and corner. It writes the constraints
with ``write_sdc`` and replaces each ``-reference_pin`` with a number:

- ``set_input_delay -max``: the delay plus the late clock arrival at the
  reference register
- ``set_input_delay -min``: the delay plus the early arrival
- ``set_output_delay -max``: the delay less the late arrival
- ``set_output_delay -min``: the delay less the early arrival

The timer uses the rising-edge arrival at the reference pin in each case, so
these sums leave every port path where the reference put it. The header names
the constraint file, mode, corner, commit and reference register. From the
lane's functional file at SS::

   # Port delays on clk count from its arrival at u_context.u_ctx0.entry_data_q[1][5]$_DFFE_PP_/CLK:
   # early 267.764 ps, late 313.827 ps; mean over the registers 290.799 ps.
   set_input_delay 267.764252 -clock [get_clocks {clk}] -add_delay -min [get_ports {rsp_ready}]
   set_input_delay 963.826904 -clock [get_clocks {clk}] -add_delay -max [get_ports {rsp_ready}]

The reference register of each clock, level, mode and corner is the one that
sign-off chose (its ``effective.sdc``), for example
``u_context.u_ctx0.entry_data_q[1][5]`` at the lane's SS corner in both modes.
The top has a second reference on ``ring_clk``. The two extractions and twelve
sessions take about 12 minutes in ``make views``.

Results
-------

``make check-views-timing CHECK_THREADS=4``, with ``VIEWS_SIGNOFF_DIR`` set to
the results of the release 1.0 sign-off run, at commit e43d7a9 on views that
``make views`` wrote at the same commit. It took a minute. Each case is a fresh OpenSTA session that reads the view netlist, SPEF
and SDC, the kit's cell libraries of the corner, the three SRAM views and, at
the top, the lane's own timing views. Slacks in ps::

   level        mode   corner  setup views  sign-off    diff  hold views  sign-off    diff
   ice_lane     func   SS           34.025    34.025  +0.000      29.895    29.895  -0.000
   ice_lane     func   FF          160.018   160.018  +0.000       8.150     8.150  -0.000
   ice_lane     shift  SS         6663.722  6663.722  -0.000      29.895    29.895  -0.000
   ice_lane     shift  FF         6810.019  6810.018  +0.001       8.150     8.150  -0.000
   caraway_ice  func   SS           28.837    28.837  +0.000      36.978    36.978  +0.000
   caraway_ice  func   FF          282.464   282.464  -0.000       8.780     8.780  +0.000
   caraway_ice  shift  SS         5887.334  5887.334  +0.000      36.978    36.978  +0.000
   caraway_ice  shift  FF         6382.757  6382.757  -0.000       8.780     8.780  +0.000
   check_views_timing: 8 of 8 within 1 ps of sign-off (slacks in ps) PASS

The sign-off figures are the run's ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` in ``report.json``, and the check confirms each
against the worst path in ``setup.rpt`` or ``hold.rpt``. The same script run by
hand at TT also gave 8 of 8 within 0.001 ps.

What differed on the way
------------------------

Four causes moved the figures before the files above were reached. The lane
at SS shows each of them:

.. list-table::
   :header-rows: 1

   * - views read by a fresh session
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - sign-off run
     - 34.025
     - 29.895
     - 6663.722
     - 29.895
   * - 1.0 SDC as it stands, this SPEF
     - 63.899
     - 34.893
     - 6814.590
     - 90.886
   * - 1.0 SDC with the sign-off procedures, the router's SPEF
     - 30.238
     - 30.338
     - not run
     - not run
   * - plain SDC without the clock gate pins
     - 34.025
     - 29.895
     - 6786.217
     - 53.651
   * - plain SDC as written now
     - 34.025
     - 29.895
     - 6663.722
     - 29.895

**Procedures before the tree.** In a fresh session ``::clock_tree_built`` is
unset, so ``at_mean_arrival`` returns ``-clock clk`` and every port delay
counts from the ideal edge. The lane then reads about 30 ps more setup slack at
SS than sign-off, and the 1.0 files fail the check as soon as they define the
procedures.

**Parasitics.** The views used to carry the router's ``final.spef``, which
holds 47.3 pF of net capacitance on the lane against 43.4 pF in the sign-off
run's extraction. With it the lane's setup slack at SS read 3.8 ps low and its
hold 0.4 ps high. OpenROAD's extraction of the final DEF, with the kit's cut
resistances, reproduces sign-off's file, so the views now take it. The
router's timer was not used for the files either: on sign-off's own SPEF it
read the lane's setup at 33.79 ps and chose
``u_context.u_ctx0.entry_data_q[3][69]`` as the reference register.

**Mean or reference arrival.** ``mean_clock_arrival`` gives the midpoint of
early and late, averaged over the registers (290.799 ps on the lane at SS).
The timer counts a port delay from the reference register's late arrival for
``-max`` and its early arrival for ``-min``, 313.827 and 267.764 ps there.
Port delays written from the mean would sit 23 ps off sign-off at SS, so the
files use the two arrivals of the reference register.

**Clock gates in shift.** The kit's ``ICGx*`` cells give the falling arc from
``CLK`` to ``GCLK`` the condition ``(ENA) + (!ENA * SE)``. Shift holds
``scan_en`` and with it every gate's ``SE`` at 1, so the condition is true, and
OpenSTA then drops the gate's unconditional rising arc. The registers behind
every gate lose their rising clock: the lane's shift hold read 53.651 ps at
``wake`` instead of 29.895 ps on a scan input behind a gate, and
``at_mean_arrival`` chose ``reset$_DFF_P_``, an ungated register. At the top
the writer's own session read shift setup and hold at SS as 5900.4 and 45.2 ps,
against 5887.3 and 37.0 ps. Sign-off times
those registers. The writer applies the mode's case analysis first, and sets
every gate pin (``ENA`` or ``SE``) that it holds at 1 to don't care
(``set_logic_dc``, 256 pins in the lane and 151 in the top, in shift only) before the
constraints are read. The rising arc stays, and only the gates' falling arcs
see both conditions. The file says so above those lines.

Bad inputs
----------

Each case below ran on a copy of the good views under
``build/checks/bad_views/`` and ended with exit status 1 from the script and 2
from make.

One port delay 2 ps later, ``rsp_ready -max`` in the lane's functional file at
SS (963.826904 to 965.826904)::

   ice_lane     func   SS           32.025    34.025  -2.000      29.895    29.895  -0.000  FAIL over 1 ps
   check_views_timing: 7 of 8 within 1 ps of sign-off (slacks in ps) FAIL

The release 1.0 constraint files in place of every view SDC::

   ice_lane     func   SS     FAIL build/checks/bad_views/signoff_sdc/ice_lane/ice_lane.func.SS.sdc does not read cleanly: SDC ERROR: the file defines the sign-off procedures
   check_views_timing: 0 of 8 within 1 ps of sign-off (slacks in ps) FAIL

The top's FF SPEF removed::

   caraway_ice  func   FF     FAIL missing build/checks/bad_views/missing_spef/caraway_ice/caraway_ice_FF.spef
   check_views_timing: 6 of 8 within 1 ps of sign-off (slacks in ps) FAIL

With no sign-off run in ``build/signoff`` every case failed on the missing
``report.json``. The first version of the script built a broken library list
and failed every case, and the next one failed on
738 lane drivers without parasitics. Those drivers have no load (unused carry
outputs of adder cells and SRAM read bits), so the check now counts only drivers whose
net has a load.

What was not checked
--------------------

- Only the worst setup and hold slack of each mode and corner is compared.
  Pulse width, slew, capacitance and fanout limits, clock skew and the
  slack of single paths are not.
- The make target times SS and FF. TT was run once by hand.
- The comparison is against the release 1.0 sign-off run. No new sign-off run
  was made, and ``make signoff`` with the new target has not run.
- Only OpenSTA read the files.
