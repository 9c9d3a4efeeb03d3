=========================================================
R5: the release run of 1.3, R4's clone from the skew ECO
=========================================================

Run R5 continues the release run R4 (:doc:`r4_release`) in R4's clone and
build folder, on this machine (15 cores, 47 GB). The clone took commit
e281953, which changes the useful-skew ECO (flow/rsq_top/skew_eco.tcl) and
adds the clock pin slew repair that it sources
(flow/rsq_top/clock_slew.tcl). make then built again what depends on them,
the useful-skew ECO and the third timing round, and the rest of ``make
signoff``'s recipe ran after them: the top's sign-off beside the checks,
views and pins, then flat timing and the boundary table. The partition and
the top up to its second timing round are R4's, built from a clean clone of
91f297e; no ``make signoff`` has yet run from a clean clone of the release
commit.

How the run went
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Time (UTC)
     - Commit
     - Event
   * - 07:33
     - e281953
     - the clone took 7b4f249 (documents) and e281953 by a fast-forward
       merge; ``make top-eco TOP_BUILT=1`` found the useful-skew ECO and
       the third round out of date (their scripts changed) and nothing
       before them
   * - 08:07
     - e281953
     - the useful-skew ECO: no tap moved, one buffer for clock pin slew,
       2 nets routed again with no violation
   * - 08:38
     - e281953
     - timing round 3: 19 cells, 53 nets routed again with no violation
   * - 09:10
     - e281953
     - the top's sign-off (``make signoff-top`` beside the checks, views
       and pins, as ``make signoff`` runs it): **SIGNOFF FAIL** on two
       items that are not the design's. ``clocks``: every measured item
       passes (clock pin slew 28.4 ps at TT), and the item fails only on
       the pending row ``rsq_top:clocks`` ("nothing fails under the pending
       row rsq_top:clocks: remove the row"). ``coverage``: its compile was
       ended by the kernel's out-of-memory killer (cc1plus at 14.3 GB, "c++:
       fatal error: Killed signal terminated program cc1plus"), while the
       checks and views ran beside it; one of its two items passed. 27
       items passed. The checks beside it pass; views and pins written
   * - 09:24
     - e281953
     - flat timing passes in both modes, with the core clock spread at
       91.6 ps at SS; the boundary table written
   * - 09:29
     - 51992a0
     - the clone took 51992a0, which empties signoff/pending, and ran
       ``make signoff-top TOP_BUILT=1`` alone: **SIGNOFF PASS** at 09:55
       (see Outcome)
   * - 10:00
     - 51992a0
     - ``make check-flat boundary TOP_BUILT=1`` with ``BOUNDARY_RUN``
       naming this run, on the second sign-off's parasitics: flat timing
       passes with the same results as at 09:24 in every mode and corner;
       the boundary table written. At 10:16 ``make boundary`` once more,
       with ``BOUNDARY_RUN`` naming the release as the README does

Nothing else was run inside the clone beyond these make calls and the
``git merge`` steps (each ``make boundary`` rewrites doc/boundary_slack.rst,
which was then copied to main and restored in the clone). Outside it, and reading
its files only: the layout picture, and a trial of the changed useful-skew
ECO on a copy of R4's second-round database in a folder of its own (the
same decisions as R5's; its last line, a file copy, failed because its
script was edited while it ran), and an STA run at SS on the second
top sign-off's database, parasitics and constraints, which read
``noc_rdy``'s worst path at +12.0 ps (into ``u_noc_out/fifo_count[1]``)
and the NoC outputs' at +190.7 ps (``noc_vld``).

The top's stages
================

Stages up to timing round 2 are R4's (:doc:`r4_release`). Each timing round
is timed on sign-off's extraction of the database before it; "after" is the
round's own estimate after its repair, before its route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - useful-skew ECO
     - on R4's second-round database, two setup misses: the merge's branch
       (-3.9 ps) stays, since its own paths would keep -30.7 ps; the spine
       stage's gate (``g_spine_stage[0]``, -1.3 ps) stays at stage 3,
       since its latest register would stand 31.8 ps after the latest core
       clock sink of both levels (its own, 700.5 ps at SS; the partitions'
       latest sink is their pin plus 286.5 ps). R4 moved that gate to stage 4.
       Clock pin slew: 2 of the 5,859 clock pins of the flow's register list over 55 ps at SS,
       ``u_fabric_reset_sync/sync_q1`` and ``sync_q2`` at 66.0 and 65.9 ps;
       a BUFx4_ASAP7_75t_L at (83.6, 45.4) um now drives them, halfway to
       the leaf buffer at (89.2, 88.8) um, and the placement estimate reads
       44.8 ps at SS; 2 nets routed again, no violation
   * - timing round 3
     - before: setup -3.9 ps (10 endpoints under 10 ps), hold +4.9 ps;
       after: +10.3 ps, +5.1 ps; 19 cells (15 resized, 2 connected anew, 2 hold buffers),
       53 nets routed again, no violation. In R4, after the move, this
       round began at hold -9.8 ps (246 endpoints under 5 ps) and took 571
       cells

Outcome
=======

* **Partition:** R4's, not built or signed off again: SIGNOFF PASS, 28
  items (setup +7.6 ps at SS, hold +2.5 ps at FF, static drop 0.78% on VDD
  and 0.84% on VSS, power 44.3 mW, clock pin slew 34.7 ps at TT, port
  register skew 13.9 ps at SS).
* **Top:** **SIGNOFF PASS** in a whole ``signoff run`` at 51992a0 (09:29
  to 09:55), 29 items. Setup +7.6 ps at SS (``u_link7/head_data[217]``
  into ``g_spine_stage[0].entry[185]``), hold +5.9 ps at SS and +6.1 ps at
  FF (inside the merge); output setup and hold, recovery and pulse width
  pass in both modes at every corner. Clock pin slew 28.4 ps at TT (R4:
  60.3 ps), on ``u_ahb_regs/hrdata[10]``; 0 of 5,851 pins over 60 ps. Port
  register skew for ``core_clk`` 14.7 ps at SS, 9.7 ps at TT, 7.4 ps at FF
  (at most 44.5 ps). Static drop at the micro-bumps: 0.68% on VDD, 0.93% on
  VSS. Coverage 98.9% of lines and 98.0% of branches; mutants 29 of 30 and
  16 of 20. Power 372.5 mW at TT
  in the workload run, 354.7 mW of it the partitions. Wire length
  606,623 um, 0 router and 0 DRC violations; the record check passes every
  figure within 2% of runs/signoff.csv (T11's top rows).

The project's checks
====================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``make check-slvt``)
     - PASS: 2.95% over both levels (4,354 of 147,560 logic cells; the
       partition 2.86%, the top's own cells 3.26%)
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
       the workload, standard cells of both levels (the check took 23
       minutes beside the sign-off)
   * - hand-off views (``make views``)
     - written for both levels: GDS, LEF, Liberty at SS, FF and TT (one
       corner a session), netlist, SPEF for each corner, SDC of each mode
   * - pin assignment (``make pins``)
     - doc/pins.rst written again; it equals the committed file
   * - flat timing (``make check-flat``)
     - PASS in both modes. Core clock spread 91.6 ps at SS on late arrivals
       and 82.6 ps on early ones (R4: 117.7 and 105.9 ps), from
       ``u_link5``'s register file write clock (609.0 ps) to
       ``g_spine_stage[0].entry[304]`` (700.5 ps); 57.5 ps at FF. Setup
       +7.7 ps at SS (inside ``u_link0``; +27.2 ps across the boundary),
       hold +5.9 ps at SS and +6.1 ps at FF (+8.0 ps across the boundary, on
       ``u_link0``'s head outputs); shift mode: hold +5.9 ps at SS and
       +5.3 ps at FF, setup +5,267.5 ps at SS
   * - boundary table (``make boundary``)
     - doc/boundary_slack.rst written from this flat run; worst func setup
       +27.15 ps (``u_link4``, window), func hold +8.04 ps (``u_link0``,
       head), shift setup +5,267.5 ps

The first flat timing run (09:10 to 09:24) read the parasitics of the
first of the two top sign-offs. The second sign-off extracted the same
database again, and its SPEF files differ from the first's in their date
line at least (the first's were overwritten, so no further comparison was
made), so flat timing and the boundary table ran again on the second's
(10:00 to 10:14, ``make check-flat boundary`` with ``BOUNDARY_RUN``
set). Every result line of its four timing runs (func and shift at SS and
FF: setup, hold and, in func, the spread) equals the first run's.

Wall time
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - useful-skew ECO, with its extraction
     - 33 min (07:33 to 08:07), its detailed route about 25 minutes
   * - timing round 3
     - 31 min (08:07 to 08:38)
   * - top sign-off, beside the checks, views and pins
     - 32 min (08:38 to 09:10)
   * - flat timing and the boundary table
     - 14 min (09:10 to 09:24)
   * - top sign-off again, alone, with signoff/pending empty
     - 25 min (09:29 to 09:55)
   * - flat timing and the boundary table again
     - 14 min (10:00 to 10:14)

R4's steps up to its second timing round took about 3 hours 40 minutes
of run time (:doc:`r4_release`, without its holds and stops), so the
release's layout, one top sign-off, the checks and flat timing took about
5 hours 30 minutes.

Layout
======

.. image:: img/rsq_top_r5.png
   :width: 220

The final top of run R5, after the third timing round (its GDS, 08:38), M1
to M4 only (scripts/layout_image.py).
