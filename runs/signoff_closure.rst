Whole sign-off runs after the closure changes
=============================================

Two runs of ``make signoff SIGNOFF_FLAGS=--record CHECK_THREADS=6``, each in a
fresh clone with an empty build folder, close the misses of the run at acd88a2
(Whole sign-off runs from a clean checkout).

535060a
-------

Both levels reached GDS in eight minutes. The lane passed its whole run. The
top failed on ``gatesim`` alone, since the lanes' new simulation checks fired
from the random start states before any reset (run record Unit gate checks from
a random start)::

   SIGNOFF PASS ice_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  gatesim      0 of 22 items passed, 980 s
   SIGNOFF FAIL caraway_ice (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on its layouts, and the hand-off reports were written::

   own-checks: 7 passed, 0 failed
   ir_report combined at 1.25 times full load, VDD 1.387% <= 3% PASS

6059f78
-------

The checks now start after the first reset, and the lane bench catches the one
lane mutant that survived at 535060a (Lane mutants at a release, section
Survivor 24). Synthesis gave the same netlists, so the layouts equal those of
535060a, slack for slack.

Both levels passed, and every own script and both hand-off reports passed, in
an hour and a half beside other runs::

   SIGNOFF PASS ice_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS caraway_ice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: 7 passed, 0 failed
   reports: 0 failed
   signoff: 0 steps failed

The run wrote its figures into ``runs/signoff.csv`` (committed as e85a696), so
the hand-off reports name 6059f78 "with uncommitted changes": that file is the
only one.

.. list-table::
   :header-rows: 1

   * - figure
     - acd88a2
     - 6059f78
   * - lane verdict
     - FAIL (ir)
     - PASS
   * - top verdict
     - FAIL (ir, levels)
     - PASS
   * - setup, lane / top / flat
     - +35.8 / +14.4 / +16.5 ps
     - +34.0 / +28.8 / +29.3 ps
   * - hold, lane / top / flat
     - +8.5 / +11.2 / +8.7 ps
     - +8.2 / +8.8 / +8.9 ps
   * - static drop VDD, lane / top
     - 0.332% / 2.25%
     - 0.178% / 1.70%
   * - lane power in the top's check
     - 19.1 mW (top bench)
     - 21.5 mW (lane bench)
   * - lane mutants, own bench alone
     - 22 of 30, 16 of 20
     - 30 of 30, 20 of 20
   * - quarter-load and idle cell power
     - 41.0%, 5.7%
     - 31.8%, 4.3%
   * - lane utilisation
     - 56.3%
     - 56.9%

Not run in these: ``signoff run --release`` (see the README).
