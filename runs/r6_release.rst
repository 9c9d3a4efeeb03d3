=====================================================
R6: the release run of 1.4, make signoff on a clone
=====================================================

Run R6 is ``make signoff`` on a clean clone of commit 5edf763, with a build
folder of its own, on this machine (15 cores, 47 GB). Nothing else ran in
the clone until the run had ended, and the run was not stopped or resumed. It built both levels
from their sources to GDS, ran the partition's timing ECO, the top's clock
ECO, two timing rounds, the useful-skew ECO with its clock pin slew repair
and the third timing round, then ``signoff run`` whole on each level, the
project's checks, the hand-off views, the pin assignment and the boundary
table, in the order that the recipe gives (Makefile, target ``signoff``).
5edf763's design, constraints, flow and checks are those of release 1.3
(commit e25e718).

How the run went
================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Time (UTC)
     - Event
   * - 11:03
     - clean clone of 5edf763, ``make signoff`` started
   * - 11:42
     - the partition's timing ECO: before it, setup +7.62 ps and hold
       -7.08 ps (9 endpoints under 6 ps); one delay cell, 2 cells changed,
       2 nets routed again with no violation; after it, hold +2.46 ps.
       The route call of the present eco_util.tcl met no DRT-1231
   * - 11:45
     - the partition's abstract and views written; the top's flow and the
       partition's sign-off start side by side
   * - 12:02
     - the partition's sign-off, beside the top's flow from synthesis to
       global route: **SIGNOFF PASS**, 28 items, every figure equal to R4's
       but the RTL simulation's run time
   * - 12:08
     - the top's global route: overflow 0 on every layer
   * - 13:05
     - the top's detailed route (56 minutes, 0 violations) and final
       database; the clock ECO on sign-off's extraction moved no tap
       ("0 taps moved"), so its result is the base database (13:18)
   * - 13:51
     - timing round 1: setup -39.1 to -6.1 ps and hold -9.4 to -5.1 ps by
       its own estimate, 238 cells, 404 nets routed again with no violation
   * - 14:20
     - timing round 2: setup -15.7 to +10.5 ps, hold +2.7 to +5.2 ps, 35
       cells, 77 nets routed again with no violation
   * - 14:48
     - the useful-skew ECO: no tap moved; one BUFx4 at (83.6, 45.4) um in
       front of ``u_fabric_reset_sync``'s two flops (66.0 and 65.9 ps at SS
       before it); 2 nets routed again with no violation
   * - 15:15
     - timing round 3: setup -3.9 to +10.3 ps, hold +4.9 to +5.1 ps, 19
       cells, 53 nets routed again with no violation; the final GDS written
   * - 15:37
     - the top's sign-off, beside the SLVT, utilization and four-state
       reset checks, the views and the pins: **SIGNOFF PASS**, 29 items,
       every figure equal to R5's second sign-off but the RTL simulation's
       run time
   * - 15:53
     - the scan shift and idle power checks and flat timing, two at a time,
       all pass; the boundary table written. ``make signoff`` ended with
       exit status 0 at 15:53:41

Reproduction
============

Every stage file of the run was compared, by its MD5 sum, with the same
file of the clone of runs R4 and R5, which is still kept (its top's
stages after the second timing round are R5's, which overwrote R4's): the final netlist
(``6_final.v``) and DEF of the partition, of its ECO, of the top and of each
of the top's five ECO stages, and every database up to each level's global
route. Each netlist and each DEF is the same file. Of the databases, the
top's are the same files throughout. The partition's from global route on
differ from R4's in a few hundred bytes (800 in the global route's, 1,321
in the ECO's final database, of 18 and 31 MB), with the same size, the
same log lines and figures, and the same netlist and DEF written from them;
what those bytes hold was not looked into. Each level's final GDS differs from R5's only in the
date fields of its library and structure records (a record-by-record
comparison that skips those fields). The layout picture, drawn from R6's GDS,
equals R5's.

The flow is deterministic at its pinned thread counts, so R6 is the
release 1.3 layout built again from nothing. It ran no stage on another
stage's result from another clone.

Outcome
=======

* **Partition:** **SIGNOFF PASS** in a whole ``signoff run``, 28 items:
  setup +7.6 ps at SS, hold +2.5 ps at FF, static drop 0.78% on VDD and
  0.84% on VSS, power 44.3 mW, clock pin slew 34.7 ps at TT, port register
  skew 13.9 ps at SS, coverage 100% of lines and branches, mutants 93.3%
  and 95.0%.
* **Top:** **SIGNOFF PASS** in a whole ``signoff run``, 29 items. Setup
  +7.6 ps at SS (``u_link7/head_data[217]`` into
  ``g_spine_stage[0].entry[185]``), hold +5.9 ps at SS and +6.1 ps at FF
  (inside the merge); output setup and hold, recovery and pulse width pass
  in both modes at every corner. Clock pin slew 28.4 ps at TT. Port
  register skew for ``core_clk`` 14.7 ps at SS. Static drop at the
  micro-bumps: 0.68% on VDD, 0.93% on VSS. Coverage 98.9% of lines and
  98.0% of branches; mutants 29 of 30 and 16 of 20. Power 372.5 mW at TT
  in the workload run, 354.7 mW of it the partitions. Wire length
  606,623 um, 0 router and 0 DRC violations; the record check passes every
  figure within 2% of runs/signoff.csv.

The project's checks
====================

Every check ran inside ``make signoff``'s recipe, and every result line
equals R5's.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``make check-slvt``)
     - PASS: 2.95% over both levels (4,354 of 147,560 logic cells)
   * - utilization (``make check-utilization``)
     - PASS: partition 54.0% (49 to 55% allowed), outer channels 2.16 to
       2.40 um, partitions abut
   * - four-state reset (``make check-four-state``)
     - PASS
   * - scan shift (``make check-scan-shift``)
     - PASS: ten chains traced and flushed, 3,655 flops in each
       partition's, 5,693 and 154 in the spine's
   * - idle power (``make check-idle-power``)
     - PASS: ratio 0.0890 (limit 0.15), 5.90 mW idle against 66.34 mW in
       the workload, standard cells of both levels (978 s)
   * - hand-off views (``make views``)
     - written for both levels: GDS, LEF, Liberty at SS, FF and TT (one
       corner a session), netlist, SPEF for each corner, SDC of each mode
   * - pin assignment (``make pins``)
     - doc/pins.rst written again; it equals the committed file
   * - flat timing (``make check-flat``)
     - PASS in both modes. Core clock spread 91.6 ps at SS on late arrivals
       and 82.6 ps on early ones, 57.5 ps at FF. Setup +7.7 ps at SS
       (+27.2 ps across the boundary), hold +5.9 ps at SS and +6.1 ps at FF
       (+8.0 ps across the boundary); shift mode: hold +5.9 ps at SS and
       +5.3 ps at FF, setup +5,267.5 ps at SS
   * - boundary table (``make boundary``)
     - doc/boundary_slack.rst written from this flat run; worst func setup
       +27.15 ps (``u_link4``, window), func hold +8.04 ps (``u_link0``,
       head). After the run, ``make boundary`` once more with
       ``BOUNDARY_RUN`` naming the release; only the file's first line
       changed

The flat timing excerpt::

  flat_timing:   mode   cor check       worst          TNS  under   boundary  under
  flat_timing:   func   SS  setup        7.67         0.00      0      27.15      0
  flat_timing:   func   SS  hold         5.88         0.00      0      28.64      0
  clock_skew:    SS spread 91.55 ps late (earliest 608.95, latest 700.51, mean 647.29), 82.57 ps early
  flat_timing:   func   FF  hold         6.08         0.00      0       8.04      0
  clock_skew:    FF spread 57.49 ps late (earliest 387.01, latest 444.51, mean 413.86), 52.17 ps early
  flat_timing: PASS

Wall time
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition, synthesis to GDS, its ECO and abstract
     - 42 min (11:03 to 11:45)
   * - partition sign-off, beside the top's flow
     - 17 min (11:45 to 12:02)
   * - top, synthesis to global route
     - 23 min (11:45 to 12:08)
   * - top, detailed route to the final database
     - 64 min (12:09 to 13:13)
   * - clock ECO, with its extraction
     - 5 min (13:13 to 13:18)
   * - timing rounds 1 and 2
     - 33 and 29 min (13:18 to 13:51, 13:51 to 14:20)
   * - useful-skew ECO, with its extraction
     - 28 min (14:20 to 14:48)
   * - timing round 3
     - 27 min (14:48 to 15:15)
   * - top sign-off, beside the checks, views and pins
     - 22 min (15:15 to 15:37)
   * - scan shift, idle power and flat timing, the boundary table
     - 16 min (15:37 to 15:53)
   * - the whole run
     - 4 h 51 min (11:02:55 to 15:53:41)

Nothing else heavy ran on the machine meanwhile: a comparison loop read
the stage files once each, and the layout picture was drawn at 15:20.

Layout
======

.. image:: img/rsq_top_r6.png
   :width: 220

The final top of run R6, after the third timing round (its GDS), M1 to M4
only (scripts/layout_image.py).
