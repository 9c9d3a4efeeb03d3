================================================================
T8: hand-built merge tree, a lagged spine stage and a second ECO
================================================================

Run T8 built the top again from the placed database of the release run R1
(runs/r1_release.rst), against R1's partition views and GDS, to take on
R1's three open items: the merge branch's clock pin slew, the head AND-OR
chain into the spine stage and the ECO whose estimate did not hold. The
flow stages ran as ``do-cts``, ``do-route`` and ``do-finish`` of the
platform's make (four threads to the tree, eight after), the two ECO rounds
as ``make top-eco`` at commit a493d40, and a third ECO round with the
corrected script of commit fea992d by hand, with the same commands as a round
of ``make top-eco``. Sign-off ran on the result of each of the last two
rounds as ``make signoff-top`` runs it.

Causes and changes
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - R1 finding
     - Change
   * - Merge branch clock pin slew 210.2 ps at TT on 67 pins. The tree
       builder clusters registers under leaf buffers only on nets of over
       200 registers (HTreeBuilder's floor in this OpenROAD), and the merge
       branch has 168, so its H-tree ended in 7 by 75 um regions with up to
       11 registers on one leaf net.
     - cts_pre builds the branch's tree itself. The registers are halved
       across the longer side of their box, at its middle while that side
       is over 25 um and at the median below, down to leaves of at most 12.
       Every register stands 8 buffers (BUFx12) below the tap. 75 leaves
       and 174 buffers for 168 registers.
   * - Head AND-OR chain, 169 endpoints from ``sel_q3`` and 24 from row 4's
       ``head_data`` into the spine stage, worst -42.4 ps. On R1's routed
       database the stage registers' own paths keep 426 ps of setup slack
       at SS, and hold into them keeps 7.7 ps at FF.
     - After balancing, cts_post moves the stage's clock gate two stages
       further down the queue line: 65.7 ps later at the slow corner and
       32.2 ps at the fast one. Hold repair then added 262 buffers at global
       route (R1: 108), on the short row 1 paths.
   * - The ECO estimated +5.1 ps and sign-off read -50.7 ps: the 1,576 nets
       that it routed again came out longer than estimated.
     - ``make top-eco`` runs two rounds, each timed on sign-off's extraction
       of the database before it.
   * - (found in T8) the ECO left ``noc_rdy``'s paths at +5.2 ps and
       sign-off read -11.4 ps on 91 endpoints
     - eco.tcl reads the constraints again after the parasitics. The input
       delays count from the register nearest the mean clock arrival, and
       the ECO had picked it on the estimates of its first reading, before
       sign-off's parasitics were read, so its reference was another
       register than sign-off's.

Tree and route
==============

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - T8
   * - merge branch register arrivals after balancing, SS late (placement
       parasitics)
     - 664.1 to 714.6 ps
     - 652.0 to 669.1 ps
   * - spine stage gate's registers, SS late / FF early
     - 667.5 / 356.9 ps
     - 733.2 / 389.1 ps
   * - setup after the tree's repair (placement parasitics)
     - -29.4 ps, TNS -8,762 ps
     - -25.8 ps, TNS -6,564 ps
   * - setup after global route repair
     - -23.3 ps, 557 endpoints
     - -20.4 ps, 542 endpoints
   * - global route overflow
     - 0
     - 0
   * - detailed route violations, wire length
     - 0
     - 0, 574,208 um

On sign-off's extraction of the routed database, before any ECO, setup was
-93.5 ps with 442 endpoints under the ECO's 5 ps margin: 452 endpoints from
``noc_rdy`` into the NoC output registers, 398 from ``sel_q3`` into the
spine stage and 11 in the merge's release loop missed (the project's own
timing session on the same files, which counts a few more than sign-off).
The repairs at the tree and at global route had left the chain at the edge
on estimated wires, and the routed wires are slower.

ECO rounds
==========

.. list-table::
   :header-rows: 1

   * - Round
     - Timed on
     - Before
     - Cells
     - Nets routed
     - Estimate after
     - Sign-off after
   * - 1
     - routed database
     - -93.53 ps, 442 under 5 ps
     - 526
     - 1,206
     - +5.49 ps
     - not run
   * - 2
     - round 1
     - -9.74 ps, 8 under 5 ps
     - 6
     - 14
     - +5.21 ps
     - -11.4 ps, 91 endpoints (``noc_rdy``)
   * - 3
     - round 2, constraints read again
     - -7.09 ps, 124 under 5 ps
     - 28
     - 73
     - +1.97 ps, 11 under 5 ps
     - -10.6 ps, 109 endpoints (``noc_rdy``)

Of the eight endpoints under the margin before round 2, five were in the
merge's release loop (worst -9.7 ps from ``next_seq[0]`` to
``take_link[1]``), one took ``noc_rdy``, one came from ``u_link4`` into
``next_seq`` and one from ``u_link7`` into the spine stage. Every round
routed with no violation.

Sign-off
========

``signoff run`` on round 3's database gives SIGNOFF OPEN: 27 items pass, and
slack, clocks and record are open::

  OPEN  slack   fail setup/func/SS: -0.010558 ns (at least 0), noc_rdy to
                u_noc_out/g_out[6].value[40]$_DFFE_PP_/D; 109 of 12351 endpoints miss
  OPEN  clocks  fail slew/func/TT: 91.058 ps (at most 60),
                u_err_count/event_q[24]$_SDFF_PN0_/CLK; 34 of 5851 pins over
  SIGNOFF OPEN rsq_top (not signed off): 27 passed; open: slack, clocks, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - T8
   * - setup at SS
     - -50.7 ps, 198 endpoints
     - -10.6 ps, 109 endpoints, TNS -313 ps
   * - failing classes
     - head chain 193, release loop 3, ``noc_rdy`` 2
     - ``noc_rdy`` into the NoC output registers, 109
   * - hold at FF
     - +5.8 ps
     - +5.7 ps
   * - clock pin slew at TT
     - 210.2 ps, 67 pins (merge branch)
     - 91.1 ps, 34 pins (spine branch)
   * - port register skew
     - 25.5 ps
     - 15.3 ps
   * - sign-off's clock skew figure
     - 77.9 ps
     - 99.3 ps
   * - power, static IR drop
     - 370.9 mW, 0.52%
     - 371.9 mW, 0.52% (3.64 mV)
   * - placed cells, standard-cell area
     - 31,659, 4,846.9 um2
     - 32,298, 4,925.8 um2

The 34 pins over the slew limit hang on the spine branch's H-tree, whose 127
registers are also under the tree builder's clustering floor: leaf nets of 8
registers spanned 80 um (``clknet_4_12_0_clock_spine_tap_out``, y 210.9 to
290.5 um). Run T9 builds that branch by hand as well.

Every setup miss left is ``noc_rdy`` into the output registers. A timing
session with sign-off's files and one corner, the constraints read after the
parasitics, gives the same 109 endpoints. The ECO's session has two corners,
and it picks another register as the mean's reference
(``u_err_count/u_req_sync/sync_q1`` against sign-off's
``u_err_count/link_count[205]``): on sign-off's parasitics it reads the
worst path at -6.3 ps where sign-off reads -10.6 ps, and it had estimated
+2.0 ps before routing its 73 nets again. A round that the ECO judges by
itself cannot therefore close these paths to sign-off's figure.

Sign-off of round 2's database gave SIGNOFF OPEN with setup -11.4 ps on 91
endpoints (TNS -190.6 ps) and the same clock pin slew. Round 3 was kept as
T8's result because its scripts are the committed ones.

What failed or was not run
==========================

``make signoff-top`` started the ECO again from round 1, because the
routed base had no GDS (the platform's ``do-finish`` does not write it). It
was stopped, and ``signoff run`` was started by hand with make's command
line. Round 1's folder was lost in that restart, and its figures above come
from the make log. The project's checks ran with ``make checks`` on round
3's database (below). The views, pin list and boundary table were not
written again for T8.

Project checks
==============

``make checks`` on round 3's database and R1's partition:

.. list-table::
   :header-rows: 1

   * - Check
     - R1
     - T8
   * - flat setup, SS func
     - -50.7 ps, 213 endpoints (4 across the boundary)
     - -15.9 ps, 310 endpoints, none across the boundary (+13.7 ps there)
   * - flat hold, FF func
     - +5.8 ps
     - -6.3 ps, 5 boundary endpoints
   * - core clock spread, both levels, SS late / FF late
     - 84.9 / 77.5 ps
     - 112.7 / 70.9 ps
   * - SLVT share
     - 3.56%
     - 3.33%
   * - utilization, channels
     - 54.0%, pass
     - 54.0%, pass
   * - scan shift, four-state reset
     - pass, pass
     - pass, pass
   * - idle power ratio
     - 0.0694
     - 0.0829 (5.46 mW against 65.8 mW)

The flat hold misses run from ``u_link0``'s ``head_data`` through row 1's
AND-OR into the spine stage (worst ``head_data[9]`` to ``entry[521]``,
-6.3 ps at FF, -1.9 ps at SS). The top's own sign-off times the partition
through its Liberty view and passes these paths. The lag of the spine stage
also makes its registers the latest of both levels (725.3 ps at SS, against
612.6 ps at ``u_merge/take_sel[5]``), so the spread misses the
specification's 100 ps at SS. The lag trades the head chain's setup for
these two misses: with one stage instead of two, or with the spread of the
other branches narrowed first (run T9), both may fit.

.. image:: img/rsq_top_t8.png
   :width: 200

The routed top of run T8 at round 3, M1 to M4 (scripts/layout_image.py).

