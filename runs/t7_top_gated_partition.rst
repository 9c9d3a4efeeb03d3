=======================================================
T7: the top on the gated partition, and the ready paths
=======================================================

Run T7 built the top from synthesis against the hand-off views of run L7
(the gated partition), at commit 7e6b73b, on six threads to global route and
eight from detailed route on, in a build folder of its own. Three trials
(T7b, T7c, T7e) started from its placed database. They decided the top's
configuration of the release run (runs/r1_release.rst).

Changes against run T6
======================

Each answers a finding of T6's sign-off (runs/t6_top_branch_tree.rst).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - T6 finding
     - Change (commit 7e6b73b)
   * - head AND-OR chain, setup -84.9 ps: each hop's AO221x2 drove 143 um
       of routed wire, 32 to 35 fF at sign-off against 23 to 25 fF at global
       route
     - wires longer than 80 um (was 180) are buffered after placement:
       2,089 buffers in 2,057 nets
   * - dense M7 pairs took 39% of M7 over the spine as well, where the
       chain's 580 nets then ran on M3 (32 mm) and M5 (42 mm), with 7 mm
       on M7
     - the spine keeps every fourth M7 pair: 55 of 71 pairs, 11% of M7 in
       the spine
   * - merge branch clock slew 153 ps at TT: the tree builder cut the
       merge's 28 by 298 um column of registers into 7 by 75 um regions
       whose leaf nets ran on M3
     - sinks clustered at most 10 to a leaf within 25 um

Global route
============

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T7
   * - overflow
     - 0
     - 0
   * - M7 usage
     - 8.4%
     - 5.3%
   * - M3 usage
     - -
     - 41.9%
   * - setup after the tree's repair (placement parasitics)
     - -0.7 ps
     - -39.8 ps, TNS -14,260 ps
   * - setup after global route repair
     - -14.3 ps
     - -25.7 ps, 318 endpoints
   * - hold after global route repair
     - +10.1 ps
     - +10.0 ps

The balance of the tree settled in four passes (largest error 17.6 ps slow,
19.2 ps fast) against a target of 663.9 ps slow and 364.5 ps fast, the
partitions' clock pins plus L7's late and early means (276.6 and 144.4 ps).
The merge's registers spread over 52 ps at slow.

At global route the failing endpoints fell into two classes (a session of
its own on 5_1_grt.odb)::

  473  noc_rdy -> u_noc_out/g_out[*].value[*]
    7  sel_q3[*] -> g_spine_stage[*].entry[*]      (head chain)

The head chain, T6's worst class with 399 endpoints, is down to 7. The
paths from ``noc_rdy`` into the 544 NoC output registers are now the class
that limits. T6's sign-off had already shown them at -26.6 ps
(timing/func/SS/sta.tsv), below the head chain's -84.9 ps. Their budget is
889 ps less the 445 ps input delay, the 27 ps uncertainty, about 19 ps of
setup, and the derates on two unshared clock paths of about 600 ps each:
the constraints count ``noc_rdy`` from the register nearest the mean
arrival, and OpenSTA takes no common path between that reference pin and
the capture register. The ready logic took 354 ps::

  noc_rdy (in)                        25.7
  wire13061 (BUFx12f)                 25.8
  OR2x2      out_free                 39.5
  OA21x2     out_load                 29.3
  five buffer levels to 544 loads    166.0
  OA211x2, AO21x1 (the input mux)     68.0

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Change from T7's placed database
     - Result
   * - T7b
     - the output registers' gates aimed three quarters of a delay stage
       (21 ps) after the mean (commit abef1a0)
     - worse: -44.9 ps at global route, 803 endpoints. The constraints'
       reference register, the one nearest the mean, was then one of the
       late output registers (``g_out[7].value[49]``, 702.6 ps), so the
       capture moved with the launch. The NoC outputs kept 113.7 ps.
   * - T7c
     - the ready select's buffer tree rebuilt in two levels after
       placement (nine groups of up to 61 loads)
     - worse: -51.8 ps after the tree. The tree took 115 ps instead of
       166, but the select's driver now saw 13 fF (64 ps of slew) and the
       input muxes 10 fF; the repair put three levels back.
   * - T7e
     - the output registers' gates aimed two stages after the mean
     - the balance did not settle in ten passes (largest error 30.9 ps),
       and the repair started from -82.6 ps
   * - release
     - RTL change after freeze (commit 7f2eb58): under its clock gate an
       output register's enable ``out_load`` equals ``out_free``, so the
       register now loads on ``out_free``, which takes the OA21 off these
       paths
     - see runs/r1_release.rst

The lag was set back to none (commit 3135e11) and the tree rebuild was not
committed.

Detailed route
==============

T7's detailed route was started so that the top's ECO stage could be tried
on it ahead of the release run, and stopped in its second iteration, 30
minutes in, so that it would not meet the release run's router in memory
(22 GB each). T7 has no routed database.
