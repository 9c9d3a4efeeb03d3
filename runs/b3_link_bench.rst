=====================================
B3: the partition's own testbench
=====================================

Run B3 is the first sign-off of the partition's own testbench
(tb/rsq_link_tb.sv), whose design is ``rsq_link`` itself, at commit
a4812a8. Until then the partition was tested where it
stands in the top's testbench, which cannot see a partition's ``rel`` pin:
its release-to-credit figure took the strobe from ``noc_vld`` less a fixed
latency, and only for a flit that found the output queue empty, so no
contended or back-pressured release was measured.

The bench drives link beats, the configuration inputs and ``rel`` directly,
single, back to back and in bursts that fill the credit port, with link
traffic, checks the head window, released heads, status and events against
the specification, and pairs every release with its credit at ``lnk_crd``.
Every run prints ``FIGURE release_to_credit_cycles``, the worst of that
run, and fails on a credit later than 5 cycles.

Commands:
``signoff run signoff/rsq_link.toml --only lock,design,bench,coverage,mutants``,
``--only gatesim -D link_results=build/rsq_link/eco/results`` (on release
1.4's partition netlists) and ``--only bench,goals,faults``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Releases
     - ``release_to_credit_cycles``
   * - ``workload``
     - 10,840
     - 1,200
     - 2
   * - ``idle``
     - 4,287
     - 16
     - 2
   * - ``releases``
     - 15,368
     - 650
     - 2
   * - ``errors``
     - 1,147
     - 61
     - 2
   * - ``ecc``
     - 2,230
     - 177
     - 2
   * - ``credits``
     - 2,784
     - 181
     - 2
   * - ``reset`` (seed 5, random start)
     - 3,362
     - 312
     - 2
   * - ``random`` (seed 3)
     - 10,113
     - 733
     - 2
   * - ``random`` (seed 17)
     - 10,234
     - 733
     - 2
   * - ``random_reset`` (seed 11)
     - 9,474
     - 719
     - 2

``bench_max_release_to_credit_cycles`` is 2, against the partition's locked
goal of at most 5. The ten runs take 0.25 s of simulation together. The
workload run gives 111.1 flits per 1,000 cycles, one link's share of the
stream.

* Coverage: 100% of lines (188 of 188) and of branches (75 of 75).
* Mutants: 29 of 30 over all modules and 20 of 20 in control logic, with
  two more proved equivalent. The survivor inverts the datapath clock gate's
  test enable, which keeps the gate open and changes only power. A second
  draw (``--seed 2``) catches 27 of 30 and 19 of 20; it showed a
  ``head_held`` one cycle late against the bench's first check, which the
  stricter check of a4812a8 now holds to the cycle in which the count moves.
* Gatesim on the synthesised and final netlists of release 1.4's partition:
  20 of 20 items pass, from three random starts and from all ones (153 s).
* Planted fault (tests/cases/late_release_credit.patch): ``rel`` reaches the
  credit counter four cycles late, and every run of the patched copy fails,
  nine of them printing ``release_to_credit_cycles 6``. The faults check
  passes in 87 s. signoff refuses ``fails = "goals:..."`` for a fault, so the
  fault names the bench.

The top's testbench keeps its inferred figure as
``inferred_release_to_credit_cycles`` (2 in ``signoff run signoff/rsq_top.toml
--only design,bench``, 16 of 16 items). The top's locked goal
``bench_max_release_to_credit_cycles`` then has no figure at the top, and
stands in signoff/pending.

Not run: the partition's power and drop with the new workload window, which
need a whole sign-off, and ``--record``; runs/signoff.csv still holds the
partition's figures from the top's bench (``bench_flits_per_kcycle`` 888.9).
