===================================================
R2: the release run of 1.1, make signoff on a clone
===================================================

Run R2 is ``make signoff`` on a clean clone of the repository, with its own
build folder, on this machine (15 cores, 47 GB). It rebuilt both levels from
their sources to GDS, ran the partition's timing ECO, the top's clock ECO,
timing rounds and useful-skew ECO, ran ``signoff run`` whole on each level,
then the project's checks, the hand-off views, the pin assignment and the
boundary table.

How the run went
================

The clone was started at commit 5bcfedf, which splits ``rst_n``'s budget
anew (below). Its stops, each recorded here, and the commits that the
clone took on the way:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Time (UTC)
     - Commit
     - Event
   * - 04:13
     - 5bcfedf
     - clean clone, ``make signoff`` started
   * - 04:41
     - 5bcfedf
     - the partition's abstract written (synthesis to GDS 23 minutes, its
       ECO 4); the top's flow and the partition's sign-off start side by side
   * - 04:58
     - 5bcfedf
     - the partition's sign-off: SIGNOFF FAIL on ``sdc`` alone, 27 items
       passed: its port limits in signoff/rsq_link.toml still held
       ``rst_n`` to the old budget (minimum at most 0 ps)
   * - 05:07
     - 1ca261a
     - the limits brought to the new budget; the clone took the commit and
       ran the partition's sign-off again beside the top's detailed route
   * - 05:12
     - 1ca261a
     - the kernel's out-of-memory killer stopped the top's detailed route
       (22 GB), with the partition's sign-off and a check of the limits
       alone running beside it; ``make signoff`` ended
   * - 05:18
     - 1ca261a
     - the partition's sign-off: **SIGNOFF PASS**, 28 items
   * - 05:23
     - 1ca261a
     - resumed with the rest of ``make signoff``'s recipe as separate make calls:
       ``make top-eco``, which routed the top again from its global route
       and ran the clock ECO and two timing rounds
   * - 07:19
     - 603f264
     - the second round left -11.4 ps on three endpoints that it could not
       mend (below); the clone took the commits that add a third round
       (5170923) and the useful-skew ECO before it (603f264), and ran
       ``make top-eco TOP_BUILT=1``
   * - 07:29
     - 35daf94
     - the skew ECO had found no clock group for any miss, because the
       database's names carry escaped brackets; stopped, fixed and run again
   * - 07:37
     - f0c20b6
     - it then printed the guards' slacks scaled by 10\ :sup:`12`; stopped,
       fixed and run again
   * - 07:51
     - f0c20b6
     - the skew ECO's openroad process (22.6 GB) was stopped by the out-of-memory
       killer, with CI running beside it; make's last step, which the resume
       script ran next, built it again from its start before the top's
       sign-off. Its checks that read the top's final database had already
       failed on the missing files, and ran again afterwards as separate make calls

Each fix above changed only the file named, so make rebuilt only the stage
that reads it and the stages after. The partition was not rebuilt after
04:41, nor the top's route after 06:01.

The budget change
=================

In run T9's flat timing, setup missed by 22.2 ps on three paths from the
spine's reset register into the partitions' reset registers, while the
top's own timing through the partition's view read +23.2 ps. The partition
registers ``rst_n`` beside its pin, but its old budget gave the top 200 ps
and the partition a minimum delay of 0, so its hold repair put two delay
cells behind the pin (61 ps at FF, 219 ps at SS). The view's setup arc was
written at an ideal input edge, where those cells are faster than behind
the top's 84.9 ps edge. The new split (commit 5bcfedf) gives the top 640 ps
and the partition 202 ps, with a minimum of 80 ps in both modes, since the
top's reset tree reached the nearest partition 85 ps after its mean arrival
at FF. The partition's hold repair now puts no delay cell behind ``rst_n``
(its input buffer is an HB3xp67, as in R1, where an HB4xp67 followed it), and its views
give the top 128 ps more setup on that pin at SS:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` arc of the view (falling data)
     - R1's partition
     - R2's partition
   * - setup at SS
     - -59.0 ps
     - -187.6 ps
   * - hold at SS
     - 94.7 ps
     - 220.0 ps
   * - hold at FF
     - 88.0 ps
     - 144.0 ps

Partition
=========

``signoff run`` whole on the partition at commit 1ca261a: **SIGNOFF PASS**,
28 items passed::

  setup +7.6 ps (func SS), hold +2.5 ps (func FF)
  static drop 0.84%, power 44.3 mW (39.2 mW of it register files)
  clock pin slew 34.7 ps, port register skew 13.9 ps
  mutants 93.3% / 95.0% on the partition's draw, coverage 100% / 100%
  clock insertion to the mean of its flops 253.8 / 191.8 / 157.5 ps (SS/TT/FF),
  flops spread over 63.0 ps at SS; register files at 236.8 ps at SS

Top
===

The top's flow ran on four threads to global route and eight after, with
R2's partition views. Its stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree and its balance
     - ten passes, the last eight moving one tap back and forth, with a
       largest error of 18.1 and 19.3 ps slow, 22.7 ps fast; setup -82.5 ps
       before the tree's repair
   * - global route
     - overflow 0; setup +0.48 ps and hold -7.43 ps after repair (69 hold
       endpoints left within the margin)
   * - detailed route
     - 0 violations, 35 minutes (the first attempt was stopped, above)
   * - clock ECO (sign-off's extraction)
     - 17 taps moved, 9 nets routed again; the queue branch's line at its
       end (8 stages, 28.0 ps short at SS) and one merge gate at its end
   * - timing round 1
     - before: setup -60.3 ps (710 endpoints under 10 ps), hold -11.8 ps;
       after its repair (its own estimate): -2.2 ps, +5.2 ps; 1,335 cells
       added or changed, 3,000 nets routed again
   * - timing round 2
     - before: -11.35 ps (148 under 10 ps), +4.75 ps; after: -11.44 ps,
       +5.03 ps; 149 cells, 422 nets. The three worst endpoints, ``noc_rdy``
       into ``u_noc_out/g_out[1]``, did not move
   * - skew ECO
     - 7 setup misses in 3 clock groups; ``g_out[1]``'s tap from stage 7
       to 8 (miss -12.2 ps, its own paths 110.8 ps, hold 10.5 ps);
       ``g_out[5]`` (-1.6 ps) and ``g_out[6]`` (-0.4 ps) at the line's end;
       2 nets routed again
   * - timing round 3
     - before: setup -1.19 ps (75 under 10 ps), hold -14.30 ps (22 under
       5 ps, from the move); after: +1.71 ps, +5.04 ps; 92 cells, 152 nets

The balance of the tree step did not settle: from its third pass on it
moved one tap back and forth between the same two positions, and stopped
at its limit of ten passes. The clock ECO on the routed database then set
every group again.

Sign-off of the top
===================

``signoff run`` whole on the top, at commit f0c20b6, both modes, every
corner, on the third round's database::

  FAIL  clocks       14 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.069464 ns (at most 0.04445),
        u_noc_out/g_out[1].value[47]$_DFFE_PP_/CLK at 0.6937, mean 0.6242;
        148 of 564 port registers over
        fail port_skew/func/TT/core_clk: 0.053049 ns (at most 0.04445), the
        same register at 0.526, mean 0.4729; 7 of 564 port registers over
  PASS  slack, electrical, drc, lvs, routing, ir, power, grid, macros, equiv,
        gatesim, bench, coverage, mutants, crossings, sdc, constrained,
        exceptions, levels, goals, record, ...
  SIGNOFF FAIL rsq_top (not signed off): 28 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T9 round 3
     - R2
   * - setup at SS
     - +0.7 ps
     - +0.5 ps (``noc_rdy`` into ``g_out[5]``)
   * - hold at FF / SS
     - +4.7 / +6.2 ps
     - +5.0 / +5.1 ps
   * - clock pin slew at TT
     - 50.6 ps
     - 48.6 ps
   * - port register skew, ``core_clk``, SS / TT / FF
     - 38.2 ps at SS
     - 69.5 / 53.0 / 43.8 ps (limit 44.5)
   * - static drop, VDD / VSS
     - 0.52% (worst)
     - 0.37% / 0.68%
   * - power (typical, workload)
     - 373.1 mW
     - 372.6 mW
   * - mean clock arrival, ``core_clk``, SS
     - -
     - 624.2 ps
   * - mutants, coverage
     - 
     - 96.7% / 80.0%; 98.9% lines, 98.0% branches

The port registers miss the window because the NoC output registers stand
late against the mean of all the top's registers, which the window is
taken from. The clock ECO aims every group at the latest partition's mean
(657.4 ps at SS), but the queue branch's line has 8 stages and its six entry
groups (3,287 registers, over half of the top's) stood 28 ps short of that
aim at its end, so the top's mean fell to 624.2 ps. The eight output groups
stand one stage after the aim, for ``noc_rdy``'s setup, and therefore 45 to
69 ps after the mean; the skew ECO's move of ``g_out[1]`` made it the
latest. At FF, where a stage is 13.7 ps, the window holds (43.8 ps). A
longer queue line, which the clock ECO may not add since it moves only
taps, would bring the mean up to the aim; that is the next step, and it
needs a rebuild of the top's tree.

Project checks
==============

The checks of ``make signoff``'s last step ran on the final databases (the
partition's ECO result and the top's third round). Those that read the
top's final database had failed at 07:52 on the missing files (above) and
ran again once it was written (``make check-slvt check-utilization pins``
and ``make check-scan-shift check-idle-power``)::

  check_slvt_share: SLVT 5041 of 147542 logic cells, 3.42% against a limit of 32.00%   PASS
  check_utilization: utilization 54.0% within 49.0 to 55.0%; widest plain channel 2.40 um   PASS
  four_state_reset: PASS
  scan_shift_sim: ten chains flushed (3,655 flops in each partition chain, 5,693 and 154 in the spine's)   PASS
  idle_power: idle ratio 0.0908 (limit 0.1500): 6.04 mW idle, 66.46 mW workload, standard cells   PASS
  flat_timing (func SS): setup worst +1.86 ps, 0 endpoints under 0; hold worst -18.62 ps, 127 under 0   FAIL
  flat_timing (func FF): hold worst -13.11 ps, 237 under 0   FAIL
  clock_skew: SS late spread 142.77 ps, early 123.92 ps   FAIL; FF late 87.13 ps, early 72.10 ps   PASS
  flat_timing (shift): setup +5,254 ps at SS; hold the same as in func   FAIL

Flat setup passes. The reset paths that missed in T9 keep +102.5 ps or
more (``u_link0`` to ``u_link7``, group ``reset``), and the worst boundary
path is the window into the merge at +15.6 ps. Every flat hold miss crosses
the boundary from a partition's ``head_data`` registers into the spine
stage's entries, worst from ``u_link1``; the top's own timing through the
partition's views reads +5.0 ps on the same pins. The spine stage is lagged
one delay stage, and the clock ECO aims at the latest partition's mean, so
the partitions whose clock pins stand early on the H-tree (``u_link0`` to
``u_link3``, 18 to 28 ps before ``u_link4`` to ``u_link7`` at SS at the
clock ECO) launch that much before the stage captures. On the worst path at
FF, ``u_link1/u_prefetch/head_data[412]`` is clocked at 349.7 ps (early
arrival) and ``g_spine_stage[0].entry[380]`` at 433.0 ps (late), 83.4 ps
apart, against 35.5 ps of data path and 15.3 ps of common-path credit. Why
the views read 18 ps more hold than flat timing on these pins has not been
measured.

The flat spread at SS runs from ``u_merge/s2_dirty[3]`` (598.9 ps) to
``u_noc_out/g_out[1].value[47]`` (741.7 ps), the register that the skew ECO
moved.

Views, pins and the boundary table
==================================

``make views`` wrote every view of both levels into build/views. The top's
Liberty runs give its insertion from an ideal edge::

  clock insertion core_clk slow: mean 599.7 ps at the top's registers
  clock insertion core_clk typ: mean 458.9 ps at the top's registers
  clock insertion core_clk fast: mean 377.0 ps at the top's registers
  clock insertion hclk slow: mean 140.4 ps at the top's registers
  clock insertion hclk typ: mean 109.7 ps at the top's registers
  clock insertion hclk fast: mean 91.8 ps at the top's registers

``make pins`` wrote doc/pins.rst, the same as R1's. ``make boundary`` wrote doc/boundary_slack.rst
from this run's flat timing, committed as written with this run named in
its header (the generator run again on the same files with the run's name).
Worst across the boundary: setup +15.6 ps (``u_link5``, window pins), hold
-13.1 ps (``u_link1``, head pins) in both modes.

Wall time
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition, synthesis to abstract, with its ECO
     - 28 min (04:13 to 04:41)
   * - partition sign-off, whole
     - 11 min (05:07 to 05:18, beside the top's flow)
   * - top, synthesis to global route
     - 16 min (04:41 to 04:57)
   * - top, detailed route (second attempt) and final
     - 43 min (05:23 to 06:06), 35 min of it detailed route
   * - clock ECO
     - 22 min
   * - timing rounds 1 and 2
     - 27 and 23 min
   * - skew ECO, timing round 3
     - 24 min (07:51 to 08:15, its third attempt) and 24 min (08:15 to 08:39)
   * - top sign-off, whole, beside the views
     - 25 min (08:38 to 09:03)
   * - flat timing, both modes
     - about 14 min (09:03 to 09:17), two corners at a time, 2.8 GB each

Without the stops a run would take about four hours on this machine.

Layout
======

.. image:: img/rsq_top_r2.png
   :width: 220

The routed top of run R2 after its third timing round, M1 to M4 only
(scripts/layout_image.py).
