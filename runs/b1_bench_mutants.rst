=====================================
B1: testbench and mutants on the RTL
=====================================

signoff's bench check ran the twelve runs of ``rsq_tb`` on the RTL of both
levels (the partition's view runs the same bench through ``u_link0`` to
``u_link7``). Before the fixes of commit 746e5dd, three runs failed:
``fabric_reset`` (an access with ``haddr[1:0]`` not zero got OKAY, and
STATUS read 0x4 after a fabric reset) and ``random_reset`` seeds 11 and 29
(the partition's assertions fired before reset had acted). After them every
run passes on both levels, in 38 s for the top and 44 s for the partition,
including the Verilator build.

.. list-table:: Figures of the workload run
   :header-rows: 1

   * - Figure
     - Value
     - Specification
   * - flits_per_kcycle
     - 888.9
     - at least 888
   * - beat_to_release_cycles
     - 9
     - at most 12
   * - release_to_credit_cycles
     - -1
     - at most 5
   * - backpressure_flits_per_kcycle
     - 888.9
     - 8 in 9 with ``noc_rdy`` low one cycle in 100
   * - drain_bubbles
     - 0
     - one handshake a cycle after 500 stalled cycles

signoff's mutants check on the top (554 s) caught 24 of the 30 mutants drawn
over all modules, against a bar of 26, and 18 of 20 in control logic, against
14. The survivors were three SEC-DED decoder bits on single links and words, an
overflow start never tried on link 4, two merge terms, a prefetch window reset
and a configuration capture. Each gets a better test; the design is not changed
for them.
