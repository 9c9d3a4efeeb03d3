============================================================
T9: hand-built spine tree and constraints read after balance
============================================================

Run T9 started from the placed database of run T8 (itself R1's) with the
spine branch's clock tree built by hand like the merge's (commit 15afd64)
and the constraints read again after the clock balance (commit a8bc1df).
It ran the platform's ``do-cts`` on four threads and ``do-route`` and
``do-finish`` on eight, in a build folder of its own. It has been routed,
and sign-off has extracted it (``--only parasitics``). The ECO rounds,
sign-off and the project's checks have not run on it.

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

What failed or was not run
==========================

The first detailed route was killed by the kernel's out-of-memory handler
at 22.3 GB, because it ran beside run T8's third ECO round, whose own
detailed route held 21 GB, and T8's sign-off. It was started again from the
global route database. The hand-built trees
use 174 and 191 buffers for 168 and 127 registers, because every register
stands eight buffers below its tap and small outlying groups keep their own
chains. A tree with fewer, fuller leaves was not tried.
