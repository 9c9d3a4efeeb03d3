=====================================
B2: error and range sweeps in the bench
=====================================

Run B1 left six mutants alive in the draw over all modules, so the bench was
given tests from the specification that reach them: single-bit errors at every
payload and header position on every link, double and triple patterns, an
overflow start on every link, gap skips for every ordered pair of links, heads
over the whole wraparound range ahead of and behind the next sequence, one
link draining a backlog alone, and counter reads across a core reset. The core
reset is now applied at the specification's minimum of 14 cycles.

.. list-table::
   :header-rows: 1

   * - Check (top)
     - B1
     - B2
     - Bar
   * - mutants, all modules, seed 1
     - 24 of 30
     - 27 of 30
     - 26
   * - mutants, control, seed 1
     - 18 of 20
     - 18 of 20
     - 14
   * - mutants, all / control, seed 2
     - not run
     - 27 / 17
     - 26 / 14
   * - coverage, lines
     - 98.38%
     - 98.93%
     - 90%
   * - coverage, branches
     - 97.41%
     - 97.97%
     - 90%

Survivors left, with the reason each is still alive: a decoder parity term on
one word that only a double error at that exact syndrome shows (64 more double
rounds would reach it); a window entry's bad flag on a direct load (not
analysed); the fabric reset synchroniser's second stage, which shows only in
the first fabric cycles of a reset; two window sequence resets that no port can
show, because a sequence is read only with its valid bit; and a configuration
capture one cycle late, which still lands within the specification's 8 ns.

The twelve runs take about 1.4 s of simulation together. Gate-level runs of the
bench were not made here.
