============================================
R1: the release run, make signoff on a clone
============================================

Run R1 is ``make signoff`` on a clean clone of the repository, with its own
build folder, on this machine (15 cores, 47 GB). It rebuilt both levels from
their sources to GDS, ran each level's timing ECO, ran ``signoff run`` whole
on each level, then the project's checks, the hand-off views, the pin
assignment and the boundary table.

How the run went
================

The clone was started at commit 7e6b73b. Three stops came before the run
that counts, each recorded here:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Time (UTC)
     - Commit
     - Event
   * - 10:41
     - 7e6b73b
     - clean clone, ``make signoff`` started
   * - 11:24
     - abef1a0
     - stopped once the partition's abstract was written; brought to the
       next commit, which changed only the top's tree script and docs
   * - 11:53
     - 3135e11
     - the top's floorplan stage had failed at 11:29: inside ``make
       signoff``'s ``-j2`` the platform's make wanted 2_1_floorplan.sdc
       before the step that writes it had run. Fixed (``-j1`` for the
       platform's make) and resumed; stopped a minute later for the RTL
       change below
   * - 12:00
     - 7f2eb58
     - resumed with the NoC output registers loading on ``out_free`` (RTL
       change after freeze, reason: run T6's sign-off); this ``make
       signoff`` ran to the end

Between these commits the partition's flow changed only in how make calls
the platform's make (``-j1``), so the resumed runs found its databases and
abstract up to date and did not rebuild them; its sign-off ran again, whole,
in each resumed run. The top was built from synthesis in the last one.

The make top-eco step of the 12:00 run was stopped by the kernel's
out-of-memory killer in its detailed route (make ended at 14:24), while a second
sign-off of the top's pre-ECO database ran beside it for an early look
(below). ``make top-eco TOP_BUILT=1`` and the last step of ``make signoff``
(``make -k signoff-top checks views pins boundary TOP_BUILT=1``) were then
run again in the clone at commit 557ef8b, which keeps that step from
merging the top's GDS anew; the clone took commit 8d5b527 (pending items
only) before the top's sign-off started. The first ECO had already run once
to its end at 13:37 to 14:11, and the last step had then merged the top's
GDS anew and started it a second time; that is what 557ef8b fixes.

Partition
=========

``signoff run`` whole on the partition at commit 7f2eb58: **SIGNOFF PASS**,
28 checks passed, the same figures as run L7 (the same database)::

  setup +13.5 ps (func SS), hold +3.2 ps (func FF)
  static drop 0.81%, power 44.3 mW (39.2 mW of it register files)
  mutants 93.3% / 95.0% on the partition's draw, coverage 100% / 100%
  clock insertion to the mean of its flops 254.0 / 192.0 / 157.7 ps (SS/TT/FF)

Top
===

The top's flow, commit 7f2eb58, four threads to global route and eight
after:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - 2,089 buffers on 2,057 wires longer than 80 um
   * - tree and its balance
     - four passes, largest error 18.3 ps slow, 19.3 ps fast; setup -29.4
       ps after the tree's repair (T7: -39.8)
   * - global route
     - overflow 0; setup -23.3 ps after repair (557 endpoints against the
       reference register chosen at the tree), hold +10.0 ps
   * - detailed route
     - 0 violations, 42 minutes
   * - ECO, before (sign-off's parasitics)
     - setup -68.7 ps, 385 endpoints under 5 ps; hold -6.6 ps
   * - ECO, after its repair (its own estimate)
     - setup +5.1 ps; hold -0.5 ps; 626 cells added or resized, 1,576 nets
       routed again with no violation

Sign-off of the top after the ECO, whole, both modes, every corner:

::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.050728 ns (at least 0), u_merge/next_seq[9]$_SDFFE_PN0P_/QN
        to u_merge/take_link[1]$_SDFF_PN0_/D; 198 of 12351 endpoints miss, by 1.877 ns in all
  OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 210.19 ps (at most 60), u_merge/flight2[0]$_SDFF_PN0_/CLK; 67 of 5851 pins over
  PASS  electrical, drc, lvs, routing, ir, power, grid, macros, equiv, gatesim, bench,
        coverage, mutants, crossings, sdc, constrained, exceptions, levels, ...
  OPEN  record
  SIGNOFF FAIL rsq_top (not signed off): 26 passed; failed: slack; open: clocks, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T6
     - R1
   * - setup at SS
     - -84.9 ps, 399 endpoints
     - -50.7 ps, 198 endpoints
   * - hold at FF
     - -22.0 ps, 5 endpoints
     - +5.8 ps
   * - pins over the slew limit
     - 61
     - 0
   * - clock pin slew at TT
     - 153 ps, 59 pins
     - 210.2 ps, 67 pins
   * - port register skew, ``core_clk``
     - 13.9 ps
     - 25.5 ps
   * - static drop, VDD / VSS
     - 0.42% / 0.78%
     - 0.36% / 0.52%
   * - power (typical, workload)
     - 786.9 mW (T5)
     - 370.9 mW
   * - mean clock arrival, ``core_clk``, SS / TT / FF
     - -
     - 611.9 / 466.8 / 383.1 ps
   * - DRC deck, LVS, routing
     - pass
     - pass

The ECO's estimate did not hold. Its repair was timed on the parasitics of
the wires before it, and the 1,576 nets that it routed again came out
longer: the head chain (169 endpoints from ``sel_q3``, 24 from row 4's
``head_data``) and the merge's release loop (``next_seq`` to
``take_link``, -50.7 ps, where buffers drive 25 to 30 fF of wire across the
merge's 300 um column) miss again. A second ECO round on the routed result,
timed on its own extraction, is the next step; it did not fit in this run.

The ``noc_rdy`` paths, T6's and T7's limiting class after the head chain,
are down to 2 endpoints after the RTL change of commit 7f2eb58.

The clock pin slew on the merge branch (210.2 ps at TT on 67 pins) comes
from the tree builder: on a net of 168 sinks it clustered none (no CTS-0019
line in the log, although CTS-0029 states groups of 10 within 25 um), and
its H-tree stopped at 11 sinks in regions of 7 by 75 um, whose leaf nets run
up to 75 um on M3 to M6.

Early look at the pre-ECO top
=============================

A whole sign-off of the routed top before its ECO (the run that shared
memory with the ECO) gave setup -68.7 ps (359 endpoints), hold +2.5 ps at
FF, 1 slew pin at 330 ps, the clock slew above, drop 0.52%, 370.9 mW, and
otherwise the same verdicts. Its stale pending row for the levels check,
removed in commit 8d5b527, failed it as well.

Project checks
==============

The checks of ``make signoff``'s last step, on the final databases (the
partition's ECO result and the top's)::

  check_slvt_share: SLVT 5233 of 147083 logic cells, 3.56% against a limit of 32.00%   PASS
  check_utilization: utilization 54.0% within 49.0 to 55.0%; every channel 2.16 to 2.40 um   PASS
  four_state_reset: PASS
  scan_shift_sim: ten chains flushed (3,655 flops in each partition chain, 5,693 and 154 in the spine's)   PASS
  flat_timing:   mode   cor check       worst          TNS  under   boundary  under
  flat_timing:   func   SS  setup      -50.73     -1822.09    213     -21.54      4
  flat_timing:   func   SS  hold        15.11         0.00      0      49.81      0
  flat_timing:   func   FF  setup      125.67         0.00      0     264.61      0
  flat_timing:   func   FF  hold         5.77         0.00      0      16.58      0
  flat_timing:   shift  SS  setup     5315.68         0.00      0    5315.68      0
  flat_timing:   shift  SS  hold        15.11         0.00      0      49.81      0
  flat_timing:   shift  FF  setup     5574.58         0.00      0    5574.58      0
  flat_timing:   shift  FF  hold         5.77         0.00      0      11.91      0
  flat_timing: FAIL   (the top's own setup miss)
  clock_skew:    SS spread 84.88 ps late, 87.40 ps early; FF spread 77.53 ps late, 70.37 ps early   PASS
  idle_power: idle ratio 0.0694 (limit 0.1500): 4.499 mW idle, 64.817 mW workload, standard cells   PASS

Review case R5's rule, the NoC output registers clocked no later than the
mean arrival, does not hold on R1. With the routed top's late arrivals at
SS (a session of its own on the ECO's database with sign-off's parasitics),
the 544 output registers sit at a mean of 670.1 ps (latest 682.2 ps)
against 653.9 ps over all 5,703 of the top's ``core_clk`` registers, 16.2
ps later. The NoC output paths still keep 80.6 ps at sign-off, and the
paths from ``noc_rdy`` into the same registers are at -0.7 ps (and -16.3 ps
into ``free_count``).

Views, pins and the boundary table
==================================

``make views`` wrote every view of both levels into build/views (GDS, LEF,
Liberty at SS, FF and TT, netlist, SPEF, SDC of each mode, scan chains).
The top's Liberty runs give its insertion from an ideal edge::

  clock insertion core_clk slow: mean 587.3 ps at the top's registers
  clock insertion core_clk typ: mean 452.8 ps at the top's registers
  clock insertion core_clk fast: mean 374.3 ps at the top's registers
  clock insertion hclk slow: mean 137.9 ps at the top's registers
  clock insertion hclk typ: mean 107.6 ps at the top's registers
  clock insertion hclk fast: mean 90.0 ps at the top's registers

``make pins`` wrote doc/pins.rst and ``make boundary`` doc/boundary_slack.rst
from these databases and from this run's flat timing; both are committed
as written, the boundary table with this run named in its header (the
generator run again on the same files with the run's name). Worst across
the boundary: setup -21.54 ps (``u_link5``, window pins, functional), hold
+16.58 ps (``u_link0``, link inputs, functional) and +11.91 ps in shift.

Wall time
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition, synthesis to abstract, with its ECO
     - 43 min (10:41 to 11:24)
   * - partition sign-off, whole
     - 16 min (beside the top's flow)
   * - top, synthesis to routed GDS
     - 89 min (12:01 to 13:30); detailed route 42 min of it
   * - top ECO: parasitics, repair, route again, GDS
     - 44 min (2,615 s)
   * - top sign-off, whole
     - 25 min
   * - checks, views, pins and boundary table
     - 27 min

A run without the stops above takes about four hours on this machine.

Layout
======

.. image:: img/rsq_top_r1.png
   :width: 220

The routed top of run R1 after its ECO, M1 to M4 only
(scripts/layout_image.py).
