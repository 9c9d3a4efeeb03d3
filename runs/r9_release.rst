=====================================================
R9: the release run of 1.6, make signoff on a clone
=====================================================

Run R9 is ``make signoff`` on a clean clone of commit d7934ad, with a build
folder of its own, on this machine (15 cores, 47 GB). It builds the design
of run R8 (runs/r8_release.rst), whose build folder was no longer on the
machine, from its sources: the partition to GDS with its timing ECO and
views, the top to GDS with its clock ECO, three timing rounds (the first by
threshold voltage swaps alone), the useful-skew ECO and the reset tree ECO,
then ``signoff run --release`` on each level against the committed
runs/signoff.csv, the project's checks, the hand-off views, the pin
assignment, the boundary table and the views' accuracy, in the order that
the recipe gives (Makefile, target ``signoff``). d7934ad holds every flow
change of R8; the commits after it change only documents and run records.

The clone stood beside a link to the locked limits. That link was made at
15:23, after the partition's release sign-off of the recipe had run
without it (its ``lock`` item N/A, "nothing was compared"); the
partition's release sign-off then ran once more in the clone, with its own
output folder, and compared the lock (below). Nothing else ran in the
clone until the run had ended. The run stopped once: OpenROAD crashed in
the top's third timing round (below). Commit d1d06b1 keeps buffer
removal out of that round, and the run went on in the same clone from
round 3 with the rest of the recipe, so release 1.6's flow is d1d06b1's
and R9 is not one whole ``make signoff``.

How the run went
================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Time (UTC)
     - Event
   * - 14:40
     - clean clone of d7934ad, ``make signoff`` started
   * - 15:11
     - the partition's timing ECO: before it, setup -13.80 ps and hold
       -1.30 ps; 9 delay cells and 59 cells in all, 21 nets routed again
       with no violation; after it, setup +9.56 ps and hold +3.08 ps by
       its estimate (each figure as in R8). The partition's views
       written; the top's flow and the partition's sign-off start side by
       side
   * - 15:21
     - the partition's release sign-off of the recipe: **SIGNOFF PASS**,
       29 items, ``lock`` N/A (no link to the locked limits beside the
       clone yet)
   * - 15:32
     - the partition's release sign-off again, with the link
       (``signoff run signoff/rsq_link.toml -D
       link_results=build/rsq_link/eco/results --out
       build/signoff/rsq_link_lock --release``): **SIGNOFF PASS**, 30
       items, ``lock`` 2 of 2; its record check passes all 21 figures,
       each equal to the committed row
   * - 15:37
     - the top's global route: overflow 0 on every layer
   * - 16:32
     - the top's detailed route (0 violations, 607,356 um of wire) and
       final database
   * - 17:02
     - the clock ECO on sign-off's extraction: 8 taps moved (the spine
       stage's gate stays at its stage, 22.7 ps short at SS), one pin
       without an access point, its cell's four nets routed again (the
       retry of flow/common/eco_util.tcl), then no violation
   * - 17:37
     - timing round 1 from setup -65.0 ps and hold -23.7 ps (R8: -55.3
       and -24.8 ps): threshold voltage swaps alone for setup, 1,597 cells
       in all with one delay cell; setup +10.0 ps and hold -3.5 ps by its
       estimate (one endpoint, ``g_spine_stage[0].entry[116]``, whose
       setup of 10.1 ps left the hold repair no room); 1,150 cells that
       only swapped keep their wires, 492 nets routed again, no violation
   * - 18:12
     - timing round 2 from setup -9.9 ps and hold -5.2 ps on sign-off's
       extraction of round 1: 655 cells (562 swaps in place), setup +6.7 ps
       and hold +5.1 ps by its estimate; 137 nets routed again, no
       violation
   * - 18:20
     - the useful-skew ECO: one setup miss (-6.1 ps) captured by the spine
       stage's clock group, whose move would put its latest register
       32.4 ps after the clock's latest sink, so no tap moved and no clock
       pin was over the slew limit; its result is the base database
   * - 18:23
     - timing round 3 from setup -6.1 ps and hold +4.1 ps: OpenROAD ended
       with a segmentation fault inside the repair's slew estimate for a
       buffer's removal (``Resizer::estimateSlewsAfterBufferRemoval`` under
       ``UnbufferMove::doMove``), and ``make signoff`` stopped with it
   * - 18:51
     - commit d1d06b1 keeps buffer removal out of round 3 (pin swaps and the
       last gasp stay); pulled into the clone, with flow/rsq_top/eco.tcl's
       date set back to the clone's, since its change is to round 3 alone
       and rounds 1 and 2 need not run again. ``make top-eco TOP_BUILT=1``
       (round 3 and the reset tree ECO), then ``make signoff-checks``, the
       rest of ``make signoff``
   * - 19:20
     - timing round 3 from setup -6.1 ps and hold +4.1 ps: 179 cells (159
       swaps in place, no delay cell), setup +9.5 ps and hold +5.1 ps by
       its estimate; 27 nets routed again, no violation
   * - 19:29
     - the reset tree ECO: 78 cells swapped to SLVT in place, 3 already
       SLVT, 2 register pins and the 8 partitions' ``rst_n`` reached (as
       in R8); the final GDS written. ``make signoff-checks`` started
   * - 19:30
     - beside the top's sign-off: the SLVT, utilization and four-state
       checks pass; the hand-off views and the pin assignment written
       (doc/pins.rst the same file as R8's)
   * - 20:37
     - the top's release sign-off: SIGNOFF FAIL on the goals check alone,
       30 checks passing, the lock, faults (6 of 6) and record (26 of 26)
       among them
   * - 20:51
     - scan shift, idle power and flat timing, two at a time, all pass;
       the boundary table and the views' accuracy written. ``make
       signoff-checks`` ended with exit status 2, from the top's sign-off
       alone

Outcome
=======

* **Partition:** **SIGNOFF PASS** at the release bars, 30 items: setup
  +9.9 ps (SS), hold +3.2 ps at FF (``rel`` into ``rel_q``), shift setup
  +4.36 ns at SS; static drop 0.94% on VDD and 0.86% on VSS; power
  46.29 mW at TT in its bench's workload; clock pin slew 30.8 ps at TT;
  port register skew 7.8 ps at SS, 8.8 ps at TT, 10.5 ps at FF; coverage
  100% of lines (191) and branches (76); mutants 29 of 30 and 19 of 20
  (survivors: the test enable of the prefetch's read gate inverted, and
  ``enable_fall`` stuck at 1 in ``datapath_en``); the planted late credit
  caught (127 s); the record check passing all 21 figures, each equal to
  the row that R8 recorded.
* **Top:** SIGNOFF FAIL at the release bars on the goals check alone (3 of
  4 items): the locked copy of ``bench_max_release_to_credit_cycles`` has
  no figure at the top (signoff/pending). 30 checks pass:

  - setup +0.8 ps at SS (``sel_q3[7]`` into
    ``g_spine_stage[0].entry[200]``), +131.3 ps at TT and +193.4 ps at FF;
    hold +4.4 ps at FF (``u_cfg_sync/xfer_start[3]`` into the scan input
    of ``u_ahb_regs/start_seq[5]``) and +17.2 ps at SS (``noc_rdy`` into
    the NoC queue's output registers); shift setup +4.57 ns at SS;
  - clock pin slew 35.4 ps at TT with no buffer added after routing; port
    register skew for ``core_clk`` 30.7 ps at SS, 21.5 ps at TT, 15.6 ps
    at FF, against 44.5 ps;
  - static drop at the micro-bumps in the required rows 0.69% on VDD and
    0.70% on VSS; power 388.8 mW at TT in the workload run, 370.3 mW of it
    the partitions;
  - coverage 98.96% of lines and 98.02% of branches; mutants 29 of 30 and
    18 of 20;
  - 0 router and 0 DRC violations, wire length 607,801 um, cell area
    5,208.5 um2;
  - faults: all six planted faults caught (four-state, utilization, SLVT,
    scan shift, flat timing, idle power), 1,721 s;
  - record: all 26 figures within the check's bounds of the rows that R8
    recorded (setup +0.8 against +2.9 ps, within 17.8 ps).

runs/signoff.csv had MD5 sum ab7fbd2b5394fa97085bf456add41ab4 in the clone
before the run, and the same sum after both levels' release sign-offs and
the checks; ``git status`` in the clone showed doc/pins.rst alone as
changed, with the content that R8 had written.

The project's checks
====================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``make check-slvt``)
     - PASS: 3.84% over both levels (5,626 of 146,366 logic cells; the
       top's own 8.82%, 2,922 of 33,126)
   * - utilization (``make check-utilization``)
     - PASS: partition 53.7% (49 to 55% allowed), outer channels 2.16 to
       2.40 um, partitions abut
   * - four-state reset (``make check-four-state``)
     - PASS
   * - scan shift (``make check-scan-shift``)
     - PASS: ten chains traced and flushed, 3,655 flops in each
       partition's, 5,693 and 154 in the spine's
   * - idle power (``make check-idle-power``)
     - PASS: ratio 0.0859 against 0.15, 5.74 mW idle against 66.88 mW in
       the workload, standard cells of both levels (1,434 s)
   * - flat timing (``make check-flat``, sign-off's extraction)
     - PASS in both modes: setup +0.73 ps at SS (``sel_q3[7]`` into
       ``g_spine_stage[0].entry[200]``; +6.37 ps across the boundary), hold
       +1.31 ps at SS (``noc_rdy`` into the NoC queue's output registers)
       and +4.43 ps at FF (+40.19 and +11.27 ps across the boundary), shift
       setup +4,578.1 ps at SS. Core clock spread 90.22 ps at SS on late
       arrivals (79.93 ps early) and 58.84 ps at FF, against 100 ps. Worst
       clock pin slew 44.0 ps at SS and 34.5 ps at FF on ``core_clk``, 25.0
       and 18.0 ps on ``hclk``
   * - boundary table (``make boundary``)
     - doc/boundary_slack.rst written from this flat run (its header
       names R9); ``rst_n`` setup at SS at least +93.7 ps at every
       partition
   * - views' accuracy (``make view-accuracy``)
     - written; the top's ports agree with flat timing within 6.7 ps
       (``lnk3_crd[4]``, hold at SS) and the partition's pins within 17.3
       ps (``u_link1/rst_n``, setup at SS, late)
   * - pin assignment (``make pins``)
     - doc/pins.rst written, the same file as R8's
   * - hand-off views (``make views``)
     - written into build/views for both levels: GDS, LEF, Liberty and
       SPEF at SS, FF and TT, netlist, SDC of each mode, scan chains

Not run on R9's databases: the scan capture simulation (design review G3,
still open), the static drop by bump pitch, and the time from the mean
clock arrival at a partition's registers to its ``rst_n``.

Against R8
==========

R8's build folder was lost, so R9's stage files could not be compared with
R8's. The partition's figures equal R8's in every recorded row, and its
ECO made the same changes. The top's differ from the clock ECO's result on:
its first timing round began at setup -65.0 ps where R8's began at
-55.3 ps, and each round after it made other changes. The cause was not
found: the flow files of the top's stages up to the clock ECO are the same
at aa4f20d, where R8 ran them, and at d7934ad (``git diff`` touches only
eco.tcl, reset_eco.tcl and flow.mk), both runs routed at eight threads,
and R8's detailed route ran again from its global route after the kernel
had ended it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R9 (1.6)
   * - top setup at SS / hold at FF (sign-off)
     - +2.9 / +5.2 ps
     - +0.8 / +4.4 ps
   * - flat setup at SS / hold at FF / hold at SS
     - +2.9 / +2.0 / +9.0 ps
     - +0.7 / +4.4 / +1.3 ps
   * - top cell area, wire length
     - 5,209.1 um2, 607,909 um
     - 5,208.5 um2, 607,801 um
   * - cells changed by the top's timing rounds 1, 2, 3; reset tree
     - 1,622, 374, 186; 78
     - 1,597, 655, 179; 78
   * - top clock pin slew at TT, port register skew at SS
     - 32.2 ps, 31.2 ps
     - 35.4 ps, 30.7 ps
   * - top static drop VDD / VSS, power
     - 0.69% / 0.70%, 388.7 mW
     - 0.69% / 0.70%, 388.8 mW
   * - core clock spread at SS / FF (flat)
     - 90.3 / 59.1 ps
     - 90.2 / 58.8 ps
   * - SLVT share
     - 3.68%
     - 3.84%
   * - idle power ratio
     - not measured
     - 0.0859

The top's setup margin at SS is the smallest of any release so far; the
record check holds it within 17.8 ps of R8's +2.9 ps, and it passes.

Layout
======

.. image:: img/rsq_top_r9.png
   :width: 220
