=====================================================
R4: the release run of 1.2, make signoff on a clone
=====================================================

Run R4 is ``make signoff`` on a clean clone of the repository, with its own
build folder, on this machine (15 cores, 47 GB). It rebuilt both levels from
their sources to GDS, ran the partition's timing ECO and the top's clock
ECO, three timing rounds and useful-skew ECO, ran ``signoff run`` whole on
each level, then the project's checks, the hand-off views, the pin
assignment and the boundary table. It was stopped twice, and resumed in the
same clone each time; every stop and what was rebuilt after it is below.

How the run went
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Time (UTC)
     - Commit
     - Event
   * - 22:53
     - 91f297e
     - clean clone, ``make signoff`` started
   * - 23:28
     - 91f297e
     - the partition's abstract written (synthesis to GDS and its ECO,
       35 minutes, beside run R3's timing rounds); the top's flow and the
       partition's sign-off start side by side
   * - 23:38 to 00:26
     - 91f297e
     - the partition's sign-off and the top's global placement were held
       stopped (SIGSTOP) while R3's third timing round routed, so that the
       two runs' detailed routes would not share the machine's memory
   * - 00:40
     - 91f297e
     - the top's global route: overflow 0; after repair setup -15.5 ps
       (``g_spine_stage[0].entry[193]``), hold +5.1 ps
       (``u_noc_out/free_count[2]``, RSZ-0064 at the 10 ps margin)
   * - about 00:46
     - cdf67ce
     - the clone took c642598 (documents, signoff/pending) and cdf67ce
       (eco_util.tcl: on DRT-1231, route the named cells' nets again before
       every net); eco_util.tcl's file time was set back to 22:53 so that
       make would not build the partition's ECO again, whose route had
       ended clean without reaching the changed branch
   * - 00:50
     - cdf67ce
     - the partition's sign-off: SIGNOFF FAIL on ``mutants`` alone, 27
       items passed: a mutant run timed out across the 48-minute hold
   * - 00:57
     - cdf67ce
     - every process on the machine was ended, the run's among them,
       in the first iteration of the top's detailed route
   * - 01:23
     - a2b38f8
     - the clone took a2b38f8 (README only) and ``make signoff`` was started
       again in it: make rebuilt nothing up to the top's global route, ran
       the partition's sign-off again beside the top's detailed route
   * - 01:37
     - a2b38f8
     - the partition's sign-off: **SIGNOFF PASS**, 28 items
   * - 02:18
     - a2b38f8
     - the top's detailed route (47 minutes, 0 violations, 606,509 um) and
       final database
   * - 02:26
     - a2b38f8
     - the clock ECO on sign-off's extraction: no tap moved (every group
       within its limits), the base database is its result
   * - 02:29
     - a2b38f8
     - timing round 1 repaired setup from -39.1 to -6.1 ps (estimate) and
       then stopped in eco_util.tcl's route call: cdf67ce had passed
       ``tee`` the braced text ``detailed_route {*}$arguments``, which tee
       parses as a list ("list element in braces followed by
       \"$arguments\""); ``make signoff`` ended with exit status 2
   * - 03:13
     - d74a5f2
     - the fix on main (d74a5f2: tee gets a list); the clone took it, with
       eco_util.tcl's time set back to 22:53 again, so that neither the
       partition's ECO (built with 91f297e's route procedure, which has no
       tee) nor the clock ECO (which moved nothing and routed nothing) was
       built again; the rest of ``make signoff``'s recipe then ran as
       separate make calls: ``make top-eco TOP_BUILT=1``, the top's
       sign-off beside the checks, views and pins, then flat timing and the
       boundary table
   * - 05:58
     - d74a5f2
     - the top's sign-off: **SIGNOFF FAIL** on ``clocks`` (clock pin slew
       60.3 ps at TT on two pins) and on the ``slack`` and ``routing``
       items' pending rows from R3, under which nothing fails; 26 items
       passed
   * - 06:00
     - d74a5f2
     - the checks beside it: SLVT, utilization, four-state and scan shift
       pass, idle power fails on reading its activity file; views and pins
       written
   * - 06:08
     - 75c9253
     - the fix of the idle power check's reading (75c9253); the clone took
       it (eco_util.tcl's time set back once more) and ran ``make
       check-idle-power`` again: PASS
   * - 06:18
     - d74a5f2
     - flat timing (started before the merge) fails on the core clock
       spread at SS alone; the boundary table written

Nothing else was run inside the clone beyond these make calls, the
``git merge`` steps and the file times named above, and ``make boundary``
once more with ``BOUNDARY_RUN`` set so that the generated table names this
run. Outside it, and reading its files only: the layout picture, timing
probes on sign-off's databases, and a run of the fixed idle power script
on R4's activity files in a folder of its own (ratio 0.0890, as the make
run then gave). The partition's layout and
hand-off views are from 23:28 and were not built again; the top's route
stages are from the second ``make signoff`` (01:23 on).

The top's stages
================

Each timing round is timed on sign-off's extraction of the database before
it; "after" is the round's own estimate after its repair, before its route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 22,200 cells (no SLVT, make's cell list)
   * - global route
     - overflow 0; after repair setup -15.5 ps on
       ``g_spine_stage[0].entry[193]``, hold +5.1 ps
   * - detailed route
     - 0 violations, 47 minutes, 606,509 um
   * - clock ECO
     - target 648.4 ps slow, 363.5 ps fast (26.8 and 13.8 ps a stage); no
       tap moved
   * - timing round 1
     - before: setup -39.1 ps (75 endpoints under 10 ps), hold -9.4 ps;
       after: -6.1 ps, -5.1 ps (``u_noc_out/free_count[2]`` from
       ``noc_rdy``, which sign-off's fast corner read at +9.1 ps on the same
       database); 238 cells, one delay cell, 404 nets routed again, no
       violation
   * - timing round 2
     - before: -15.7 ps on ``noc_rdy`` into ``u_noc_out/g_out[0]``
       (27 under 10 ps), hold +2.7 ps; after: +10.5 ps, +5.2 ps; 35 cells,
       77 nets, no violation
   * - skew ECO
     - two setup misses: the merge's branch (-3.9 ps) stays, since its own
       paths would keep -30.7 ps; the spine stage's gate
       (``g_spine_stage[0]``, -1.3 ps) moved from stage 3 to 4; 2 nets
   * - timing round 3
     - before: -3.9 ps (6 under 10 ps), hold -9.8 ps (246 under 5 ps, from
       the move); after: +11.9 ps, +5.0 ps; 571 cells, 644 nets, no
       violation

Outcome
=======

* **Partition:** SIGNOFF PASS, 28 items, in a whole ``signoff run`` (01:23
  to 01:37): setup +7.6 ps at SS, hold +2.5 ps at FF, static drop 0.78% on
  VDD and 0.84% on VSS, power 44.3 mW, clock pin slew 34.7 ps at TT, port
  register skew 13.9 ps at SS, mutants and coverage as R2. Its final netlist
  is byte for byte R3's, which R3's record found equal to R2's.
* **Top:** SIGNOFF FAIL in a whole ``signoff run`` (05:21 to 05:58), 26
  items passed, on three items:

  - ``clocks``: clock pin slew at TT 60.3 ps (at most 60 ps) on 2 of 5,851
    pins, ``u_fabric_reset_sync/sync_q1`` and ``sync_q2``, in both modes;
    every other item of ``clocks`` passes, port register skew among them;
  - ``slack`` and ``routing``: the pending rows ``rsq_top:slack`` and
    ``rsq_top:routing`` from R3, under which nothing fails now ("nothing
    fails under the pending row ...: remove the row"); the rows are removed
    on main.

  Setup +10.9 ps at SS (``noc_rdy`` into ``u_noc_out/fifo_count[2]``), hold
  +5.0 ps at FF (+5.9 ps at SS), output hold and setup, recovery and pulse
  width pass in both modes at every corner. Port register skew: 17.7 ps at
  SS, 11.9 ps at TT, 9.1 ps at FF for ``core_clk`` (at most 44.5 ps). Static
  drop at the micro-bumps: 0.68% on VDD, 0.93% on VSS. Power 372.5 mW at TT
  in the workload run, 354.7 mW of it the partitions. Wire length 606,876 um,
  0 router and 0 DRC violations; the record check passes every figure
  within 2% of runs/signoff.csv (T11's top rows), 22,192 synthesised cells
  against 22,189.

The clock pin slew miss
=======================

The two flops of the fabric reset synchroniser stand at the die's bottom
edge (y = 2 um). The clock tree put them on the AHB registers' leaf net
``clknet_3_4__leaf_hclk_regs``, whose BUFx12 driver stands at y = 89 um and
whose eight other loads at y = 108 to 113 um, so about 100 um of wire runs
to the synchroniser; sign-off reads 60.3 ps at its clock pins at TT. In R2
the top's worst clock pin slew was 48.6 ps. No stage of the flow repairs
clock pin slew against the specification's 60 ps: the timing rounds repair
the Liberty limits only. The fix is a scripted step on the routed database
that puts a clock buffer beside such pins; it is not yet written.

The project's checks
====================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``make check-slvt``)
     - PASS: 2.94% over both levels (4,351 of 147,865 logic cells; the
       partition 2.86%, the top's own cells 3.22%)
   * - utilization (``make check-utilization``)
     - PASS: partition 54.0% (49 to 55% allowed), outer channels 2.16 to
       2.40 um, partitions abut
   * - four-state reset (``make check-four-state``)
     - PASS
   * - scan shift (``make check-scan-shift``)
     - PASS: ten chains traced and flushed, 3,655 flops in each
       partition's, 5,693 and 154 in the spine's
   * - idle power (``make check-idle-power``)
     - first **FAIL** (05:54): both levels' netlist simulations passed and
       dumped their windows, but OpenSTA's read_vcd stopped on the idle
       run's activity file with "Error: stoll", in the partition's and the
       top's analysis. The file held value changes whose identifier codes
       begin with ``#`` (``r2.5 #w1``, ``b00000000 #X$``), which read_vcd
       takes for time stamps: a four-line stand-in with such codes stopped
       read_vcd the same way and read cleanly once the codes were
       rewritten. Commit 75c9253 rewrites every code first
       (scripts/vcd_ids.py); the clone took it and ran ``make
       check-idle-power`` again (06:08 to 06:13, the netlist simulation
       current, both runs simulated again): **PASS**, ratio 0.0890, 5.90 mW
       idle against 66.34 mW in the workload
   * - hand-off views (``make views``)
     - written for both levels: GDS, LEF, Liberty at SS, FF and TT (one
       corner a session), netlist, SPEF for each corner, SDC of each mode
   * - pin assignment (``make pins``)
     - doc/pins.rst written again; it equals the committed file
   * - flat timing (``make check-flat``)
     - **FAIL** on the core clock spread at SS alone: 117.7 ps on late
       arrivals and 105.9 ps on early ones against 100 ps, from
       ``u_link5``'s register file write clock (608.9 ps) to
       ``g_spine_stage[0].entry[304]`` (726.6 ps); flops alone 107.2 ps;
       72.6 ps at FF passes. Setup and hold pass in both modes: setup
       +7.7 ps at SS (+27.1 ps across the boundary), hold +5.9 ps at SS and
       +0.8 ps at FF, the worst on ``u_link1``'s head outputs into the
       spine stage
   * - boundary table (``make boundary``)
     - doc/boundary_slack.rst written from this flat run; worst func hold
       +0.76 ps (``u_link1``, head), shift setup +5,267.5 ps

Wall time
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition, synthesis to abstract, with its ECO
     - 35 min (22:53 to 23:28, beside R3)
   * - partition sign-off, whole (second)
     - 14 min (01:23 to 01:37, beside the top's detailed route)
   * - top, synthesis to global route
     - 72 min (23:28 to 00:40), 48 minutes of it held stopped
   * - top, detailed route and final
     - 55 min (01:23 to 02:18), the route 47 minutes
   * - clock ECO
     - 8 min (02:18 to 02:26)
   * - timing rounds 1 and 2
     - 36 and 31 min (03:13 to 03:49, 03:51 to 04:22)
   * - skew ECO, with its extraction
     - 21 min (04:23 to 04:44)
   * - timing round 3
     - 35 min (04:46 to 05:21)
   * - top sign-off, beside the checks, views and pins
     - 37 min (05:21 to 05:58); the step ended at 06:00
   * - flat timing and the boundary table
     - 18 min (06:00 to 06:18)

Counting only the time that the run's steps ran, without the holds, the
stops and the partition's first sign-off, the run took about 5 hours 35
minutes: 22:53 to 23:38 and 00:26 to 00:57 before the first stop, 01:23 to
02:29 before the second, and 03:13 to 06:18 after it, with the idle power
check's second run (5 minutes).

Layout
======

.. image:: img/rsq_top_r4.png
   :width: 220

The final top of run R4, after the third timing round (its GDS, 05:21), M1
to M4 only (scripts/layout_image.py).
