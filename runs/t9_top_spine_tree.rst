============================================================
T9: hand-built spine tree and constraints read after balance
============================================================

Run T9 started from the placed database of run T8 (itself R1's) with the
spine branch's clock tree built by hand like the merge's (commit 15afd64)
and the constraints read again after the clock balance (commit a8bc1df).
It ran the platform's ``do-cts`` on four threads and ``do-route`` and
``do-finish`` on eight, in a build folder of its own, with R1's partition.
Its routed database then went through a clock ECO and timing ECO rounds
(commits 506ea3d, 22ccdb2 and after, each named below), sign-off and the
project's checks. Its tree step ran with the spine stage lagged two stages,
as in T8; the clock ECO took the lag back to one stage, which the tree step
now applies itself.

Trial without the second reading
================================

The first tree step of T9 had the spine tree but not the second reading of
the constraints. Its repair after the balance ended at -65.9 ps on ``noc_rdy``
into the NoC output registers. A fresh session on the same database, which
reads the constraints once on the balanced tree, gave that path +1.8 ps.
The input delays count from the register nearest the mean clock arrival,
and cts_post had picked it before the balance moved the branches, so the
repair worked against a reference that no longer stood at the mean. The
constraints are now read again after the balance.

Tree and global route
=====================

.. list-table::
   :header-rows: 1

   * - Figure
     - T8
     - T9
   * - spine branch register arrivals after balancing, SS late (placement
       parasitics)
     - 643.3 to 683.7 ps
     - 659.6 to 677.2 ps
   * - merge branch, same
     - 652.0 to 669.1 ps
     - 652.0 to 669.1 ps
   * - setup after the tree's repair (placement parasitics)
     - -25.8 ps, TNS -6,564 ps
     - -0.07 ps, TNS -0.10 ps
   * - setup after global route repair
     - -20.4 ps, 542 endpoints
     - +0.20 ps, no endpoint
   * - hold buffers at global route
     - 262
     - 333
   * - global route overflow
     - 0
     - 0

The tree step's log gives these lines::

  cts_pre: merge branch: tree built here, 8 levels below the tap, 75 leaves
  cts_pre: spine branch: tree built here, 8 levels below the tap, 76 leaves
  cts_post: spine branch registers: slow 659.6 to 677.2 ps, fast 360.8 to 367.4 ps
  worst slack max -0.07

Routed database
===============

Detailed route ended with no violation. A timing session on sign-off's
extraction of the routed database, with one corner and the constraints read
after the parasitics as sign-off reads them, gives these figures before any
ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - T8
     - T9
   * - setup at SS
     - -93.5 ps
     - -55.5 ps, 164 endpoints
   * - failing classes
     - 452 ``noc_rdy``, 398 head chain, 11 release loop
     - 130 head chain from ``sel_q3``, 26 ``noc_rdy``, 6 release loop, 2
       from the partitions' ``head_data``
   * - largest register clock pin slew at TT
     - 91.1 ps (sign-off, after the ECO)
     - 50.7 ps at ``u_fabric_reset_sync/sync_q1``

The slew figure covers the registers' clock pins only. It is the project's
own reading, and sign-off's clock check has not run on T9.

Reference register
==================

The port budgets count from the register nearest the mean clock arrival,
which a session picks over the corners that it has loaded. On T8's final
database a two-corner session now reads -10.56 ps setup and +5.65 ps hold,
as sign-off's one-corner sessions do, since the flow takes the slow
corner's pick (commit 506ea3d). T9's first timing round read the same
worst setup as sign-off then read on its result: -16.33 ps.

Clock ECO
=========

On sign-off's extraction of the routed database, the spine's groups stood
0 to 25 ps before the latest partition's mean at SS, each by its own amount,
while the tree step had balanced them on placement estimates. The clock ECO
(flow/rsq_top/clock_eco.tcl, commit 22ccdb2) moved 7 taps: four of the NoC
queue's entry gates, the error counters' gate and the merge's first stage
one stage later, and the spine stage's gate one stage earlier, from a lag of
two stages to one. It routed 8 line nets again with no violation. The cfg
crossing's gate wanted a stage past the end of the spine's line and stayed.

.. list-table:: Mean register arrival at SS (ps), sign-off's extraction
   :header-rows: 1

   * - Group
     - before the clock ECO
     - after
   * - partitions (clock pin and the view's late mean)
     - 631.0 to 640.7
     - 631.0 to 640.8
   * - NoC entry registers, six gates
     - 615.4 to 648.3
     - 620.5 to 650.2
   * - NoC output registers, eight gates
     - 629.7 to 651.7
     - 636.8 to 654.6
   * - error counters
     - 623.6
     - 649.0
   * - spine stage (lagged)
     - 703.3
     - 675.9

Timing ECO rounds
=================

.. list-table::
   :header-rows: 1

   * - Round
     - Before (setup, hold)
     - Cells
     - Estimate after
     - Route
   * - 1 (commit 22ccdb2)
     - -79.97 ps, 767 endpoints under 10 ps; -24.39 ps, 246 under 5 ps
     - 1,363
     - -1.06 ps; +5.01 ps
     - 2,564 nets, 31.6 minutes of detailed route, no violation
   * - 2, first try
     - -16.33 ps, 386 endpoints; +3.54 ps
     - -
     - -
     - the rebuffering stopped on ``u_noc_out/net9620``, whose global route
       it followed to 1 of its 11 pins (RSZ-0074)
   * - 2, second try, sizing only
     - -16.33 ps, 386 endpoints; +3.54 ps
     - 273
     - -12.39 ps; +5.04 ps
     - the incremental global route ended with congestion (GRT-0116)

The rounds' setup margin was 10 ps, against 5 in T8. Sizing alone, which the
second try used, recovered 3.9 ps of the 16.3. The first round's result is
the database that sign-off and the checks read below (T9 round 1).

Second clock ECO and round 3
============================

The NoC output registers' clock gates then got a lag of one stage (commit
3779c4a), and a second clock ECO on round 1's result moved their 8 taps and
one entry gate's, and routed 4 nets again with no violation (35 minutes with
its extraction and GDS). The spine stage, whose tap did not move, came out
12.8 ps earlier at SS (665.2 ps), since the output gates' taps had left its
stage of the line.

Round 3 ran on that result with eco.tcl of commit 3779c4a, which routes
every net globally before it opens the incremental route and holds a net
that the rebuffering cannot follow (no net needed it).

.. list-table::
   :header-rows: 1

   * - Round
     - Before (setup, hold)
     - Cells
     - Estimate after
     - Route
   * - 3, first try (four threads)
     - -24.66 ps, 268 endpoints under 10 ps; -12.96 ps, 128 under 5 ps
     - 801
     - +10.13 ps; +5.07 ps
     - the incremental global route ended with congestion on 1,661 nets
       (GRT-0116)
   * - 3, second try (eight threads, commit 11b6387)
     - the same
     - 801
     - +10.13 ps; +5.07 ps
     - the congestion went on to the detailed router (GRT-0115), which ended
       with no violation in 16.2 minutes (180, 19, then 0 violations)

A rebuild with the flow as committed runs the tree step with both lags, one
clock ECO and two timing rounds; T9 instead had its lags set by two clock
ECOs around its first round, and its two later rounds on different scripts,
so its figures are not a rebuild's.

Sign-off of round 1
===================

``signoff run signoff/rsq_top.toml`` on the first round's result, with R1's
partition: SIGNOFF FAIL, 27 items pass. The one failed item is the pending
row for the clock pin slew, which no longer fails and has been removed. Open:
slack and record.

.. list-table::
   :header-rows: 1

   * - Figure
     - T8 (round 3)
     - T9 (round 1)
   * - setup at SS
     - -10.6 ps, 109 endpoints
     - -16.3 ps, 161 endpoints (TNS -983 ps): ``noc_rdy`` into the NoC
       output registers, then ``sel_q3`` into the spine stage
   * - hold
     - +5.7 ps
     - +3.5 ps (SS), +4.2 ps (FF)
   * - register clock pin slew at TT
     - 91.1 ps on 34 pins
     - 50.6 ps, every pin under 60 ps
   * - port register skew
     - 15.3 ps
     - 35.2 ps
   * - IR drop
     - 0.52%
     - 0.52%
   * - power at TT
     - 371.9 mW
     - 373.1 mW

Checks of round 1
=================

``make -k checks`` on the first round's result and R1's partition.

.. list-table::
   :header-rows: 1

   * - Check
     - T8 (round 3)
     - T9 (round 1)
   * - flat setup at SS
     - -15.9 ps, 310 endpoints
     - -22.2 ps, 123 endpoints: ``spine_rst_n`` into ``u_link3``'s
       ``rst_q_n`` (-22.2 ps; ``u_link0`` -12.6, ``u_link2`` -9.6), then
       ``sel_q3`` into the spine stage (-15.5 ps)
   * - flat hold
     - -6.3 ps at FF, 5 boundary endpoints
     - +3.5 ps at SS, +4.2 ps at FF; across the boundary +27.9 and +11.8
   * - core clock spread over both levels
     - 112.7 ps at SS (FAIL), 70.9 ps at FF
     - 83.1 ps at SS (603.2 to 686.3 ps), 52.5 ps at FF: PASS
   * - SLVT share
     - 3.33%
     - 3.22%
   * - utilization
     - 54.0%
     - 54.0%
   * - scan shift, four-state reset
     - pass, pass
     - pass, pass
   * - idle power ratio
     - 0.0829
     - 0.0993 (6.64 mW idle against 66.9 mW)

The reset path from the spine's reset register ``spine_rst_n`` to the
partitions' reset registers reads +23.2 ps at ``u_link3``'s ``rst_n`` pin in
a session like sign-off's slow-corner one (the view's setup time there is
59.0 ps), and -22.2 ps in flat timing. Its net reaches the eight partitions
through nine buffers and 540 ps at SS, and its last buffer, a BUFx3, drives
the pin with 88.7 ps of delay. The 45 ps between the view and flat timing
is not explained yet. Across the boundary T8 read +13.7 ps or better.

Sign-off of round 3
===================

``signoff run signoff/rsq_top.toml`` on round 3's result, with R1's
partition: 28 items pass, among them every setup and hold check; the only
failed item was the pending row for the top's slack, which no longer fails,
and the record was open. Both rows have been removed, and a second run with
``--record`` wrote the top's rows of runs/signoff.csv: SIGNOFF PASS, 29
items pass (record not applicable in a recording run), in 23 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 round 1
     - T9 round 3
   * - setup at SS
     - -16.3 ps, 161 endpoints
     - +0.7 ps
   * - hold
     - +3.5 ps (SS), +4.2 ps (FF)
     - +6.2 ps (SS), +4.7 ps (FF)
   * - register clock pin slew at TT
     - 50.6 ps
     - 50.6 ps
   * - port register skew
     - 35.2 ps
     - 38.2 ps
   * - IR drop
     - 0.52%
     - 0.52%
   * - power at TT
     - 373.1 mW
     - 373.1 mW
   * - standard-cell area
     - 4,981 um2
     - 4,996 um2

The round's estimate, +10.1 ps, came out 9.4 ps lower once its 1,661 nets
were routed, within the 10 ps margin.

Checks of round 3
=================

``make -k checks`` on round 3's result and R1's partition.

.. list-table::
   :header-rows: 1

   * - Check
     - T9 round 1
     - T9 round 3
   * - flat setup at SS
     - -22.2 ps, 123 endpoints
     - -22.2 ps on 3 endpoints, all from ``spine_rst_n`` into the reset
       registers of ``u_link3`` (-22.2 ps), ``u_link0`` (-13.2 ps) and
       ``u_link2`` (-9.6 ps); inside the top +9.5 ps
   * - flat hold
     - +3.5 ps (SS), +4.2 ps (FF)
     - +6.2 ps (SS), +4.7 ps (FF)
   * - core clock spread over both levels
     - 83.1 ps at SS, 52.5 ps at FF
     - 86.2 ps at SS (603.1 to 689.3 ps), 53.6 ps at FF: PASS
   * - SLVT share
     - 3.22%
     - 3.54%
   * - utilization
     - 54.0%
     - 54.0%
   * - scan shift, four-state reset
     - pass, pass
     - pass, pass
   * - idle power ratio
     - 0.0993
     - 0.0993 (6.65 mW idle against 67.0 mW)

The reset paths are the three that flat timing reads 45 ps worse than the
top's timing through the partition's view (round 1, above); they are open.
Flat timing's worst path (build/checks/flat/func_SS/setup.rpt) shows where
the time goes inside ``u_link3``: its ``rst_n`` pin drives two hold delay
cells in series, HB4xp67 at 146.5 ps with an input slew of 84.9 ps, and
HB3xp67 at 72.8 ps, ahead of ``rst_q_n``. The top's last buffer on the net,
a BUFx3, gives that slew. Whether the view's arc for ``rst_n`` was
characterised at a faster slew, which would account for the gap, has not
been checked.

What failed or was not run
==========================

The first detailed route was killed by the kernel's out-of-memory handler
at 22.3 GB, because it ran beside run T8's third ECO round, whose own
detailed route held 21 GB, and T8's sign-off. It was started again from the
global route database. The hand-built trees
use 174 and 191 buffers for 168 and 127 registers, because every register
stands eight buffers below its tap and small outlying groups keep their own
chains. A tree with fewer, fuller leaves was not tried.

Round 2 stopped twice in the tool (RSZ-0074, then GRT-0116 with sizing
only), and round 3's first try stopped at the end of its incremental global
route (GRT-0116); the records above give each. The hold that eco.tcl now
puts on a net that the rebuffering cannot follow was not needed in round 3,
so that path of the script has not run. The sign-off runs of rounds 1 and 3
and the recording run were whole; round 2 has no sign-off, since it wrote
no database. The three flat reset paths into ``u_link3``, ``u_link0`` and
``u_link2`` are open, and the cause of the 45 ps between flat timing and the
view has not been found. No clean-clone rebuild of T9 was made.

.. image:: img/rsq_top_t9.png
   :width: 200

The routed top of run T9 at round 3, M1 to M4 (scripts/layout_image.py).
