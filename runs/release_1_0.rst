Release 1.0
===========

The release runs sign-off at its release bars on both levels, in the clean
checkout of 6059f78 in which ``make signoff SIGNOFF_FLAGS=--record`` had just
passed (Whole sign-off runs after the closure changes). A release counts no
second bench for mutants and allows nothing on the pending list. Each run had
an ``--out`` of its own.

``signoff run signoff/ice_lane.toml --release -j 6``::

   PASS  mutants      2 of 2 items passed, 813 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ice_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/caraway_ice.toml --release -j 6``::

   PASS  drc          3 of 3 items passed, 2242 s
   PASS  mutants      2 of 2 items passed, 2332 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS caraway_ice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's draw counts only the lane bench at a release, which catches 30 of 30
and 20 of 20; the top bench alone caught 22 of 30 at acd88a2 (Lane mutants at a
release). The record check compares every figure with ``runs/signoff.csv`` as
the whole runs wrote it, which commit e85a696 holds, so e85a696 is the release
commit and carries the tag ``v1.0``.
