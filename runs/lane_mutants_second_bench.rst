Lane mutants with a second bench
================================

The lane's own sign-off runs its mutants against the top bench, which sees the
lane only through the top. Run lane-mutants-top-bench caught 22 of 30 (bar 26) and
16 of 20 (bar 14). The survivors sat in the context write buffers (13, 20, 22,
24, 25), the busy terms (10, 102, 103), ``rsp_tag`` (5, 104), which the top does
not use, the key SRAM's enable (11) and the loop position (90).

The lane bench (tests/lane) now runs under sign-off as a second bench of the
lane, with ten runs and its expected data from the bench's reference package.
Each new check was seen to fail on the mutant or the broken copy it was written
for. In run lane-mutants-bench2:

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - all modules
     - 22 of 30
     - 29 of 30
     - 26
   * - control logic
     - 16 of 20
     - 19 of 20
     - 14

Two survivors remain. Mutant 11 holds the key SRAM enabled in idle cycles,
which no port shows; the bench's probe build (``tests/lane/run.sh``, RTL only)
catches it, and sign-off did not set it aside as an idle RAM pin. Mutant 90
inverts bit 1 of the four-position loop counter, which then counts 2, 1, 0, 3;
a block's position record is written and read a whole number of turns apart,
so no output changes, but the proof did not finish.

Sign-off does not count a second bench at a release. The top bench alone
catches 22 of 30 of the lane's draw.
