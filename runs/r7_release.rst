======================================================
R7: the release run of 1.5, make signoff on a clone
======================================================

Run R7 is ``make signoff`` on a clean clone of commit 5632845, with a build
folder of its own, on this machine (15 cores, 47 GB). It built both levels
from their sources to GDS with every correction of the hand-off review of
1.4 (design review, H1 to H7): the partition with its timing ECO, the top
with its clock ECO, two timing rounds, the useful-skew ECO and the third
timing round. Release 1.5 is commit 30bd2a0, whose design, constraints,
flow and checks are 5632845's. The two commits between them change only
the Makefile's sign-off recipe, because 5632845's could not sign off (below).

The partition gives **SIGNOFF PASS** at the release bars. The top does not:
its sign-off misses setup by 18.2 ps at SS on two merge paths, and its
locked copy of the release-to-credit goal has no figure (signoff/pending).
Release 1.5 is therefore **not signed off**.

How the run went
================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Time (UTC)
     - Event
   * - 00:34
     - clean clone of 5632845, ``make signoff`` started
   * - 01:07
     - the partition's final database and timing ECO: before it, setup
       +7.62 ps and hold -7.08 ps; one delay cell; after it, hold +2.46 ps,
       as in R6. The abstract and views written at 01:08
   * - 01:08
     - the partition's sign-off stopped at once: ``SIGNOFF ERROR: CI and
       releases compare figures with the record; write it in a run of your
       own``. 5632845's recipe passed ``--release --record`` together, which
       signoff refuses. The top's flow went on
   * - 01:28
     - commit d504ee6 (the Makefile alone) taken into the clone:
       ``make signoff-link`` records the partition's figures in a run of the
       checks that give them (``--only ... --record``) and then signs off
       at the release bars. The release run failed only its record check:
       four rows of the former embedded bench stayed in runs/signoff.csv,
       which the partition's own bench no longer prints
   * - 02:00
     - commit 30bd2a0 (the Makefile alone) drops a level's rows before its
       record run; ``make signoff-link`` again: **SIGNOFF PASS**, 30 items,
       at 02:17
   * - 02:49
     - the top's detailed route (0 violations) and final database
   * - 03:11
     - the clock ECO on sign-off's extraction moved one tap
       (``u_err_count/u_count_gate``)
   * - 03:50
     - timing round 1: setup -85.4 to +10.1 ps by its own estimate, hold
       +0.9 to +3.8 ps; 540 cells, 1,298 nets routed again with no violation
   * - 04:23
     - timing round 2: setup -36.3 to -5.0 ps, hold +4.7 to +5.4 ps; 556
       cells, 1,299 nets routed again with no violation
   * - 04:34
     - the useful-skew ECO: no tap moved, no clock pin over the slew limit,
       so its result is the base database
   * - 05:12
     - timing round 3: setup -18.2 ps before and after its repair (two
       endpoints in the merge that repair_timing could not mend), hold
       +1.0 to +1.8 ps; 238 cells, 584 nets routed again with no violation;
       the final GDS written at 05:17
   * - 05:20
     - 5632845's ``make signoff`` ended with exit status 2 at its second
       line, whose partition sign-off had failed at 01:08. ``make
       signoff-checks`` of 30bd2a0, which holds the rest of that recipe,
       was started in the clone at once: the top's record run, then its
       release sign-off beside the SLVT, utilization and four-state checks,
       the views and the pins
   * - 05:33
     - the top's record run (``--only``, 13 min) wrote its rows of
       runs/signoff.csv; its slack check read the same -18.2 ps
   * - 06:33
     - the top's release sign-off, beside the SLVT, utilization and
       four-state checks, the views and the pins (all pass, the pin table
       rewritten with the centred grid's M9 offsets): **SIGNOFF FAIL**,
       28 of 34 checks passing (faults 1,777 s, DRC 1,833 s)
   * - 07:00
     - the scan shift and idle power checks and flat timing, two at a time
       (flat timing fails on the top's two merge paths), then the boundary
       table and the views' accuracy. ``make signoff-checks`` ended with exit
       status 2 at 07:00:48, 1 h 41 min after its start, and the run 6 h 27
       min after the clone

The flow's stages ran once each, in the order of 5632845's recipe. No
stage was run again after the two Makefile commits: make found every
database and view up to date when 30bd2a0's targets ran. Beside the run,
and reading only its files, the capture simulation and ``make bump-pitch``
ran on its final databases (below), and a functional ECO was tried on a
copy of the partition's final database in another build folder.

Outcome
=======

* **Partition:** **SIGNOFF PASS** at the release bars, 30 items: setup
  +7.6 ps at SS, hold +2.5 ps at FF, static drop 0.90% on VDD and 0.97% on
  VSS, power 46.3 mW at TT in its own bench's workload, clock pin slew
  34.7 ps at TT, port register skew 13.9 ps at SS, coverage 100% of lines
  and branches, mutants 29 of 30 and 20 of 20, the planted late credit
  caught (149 s), and the record check passing all 21 figures against the
  rows of the record run before it.
* **Top:** **SIGNOFF FAIL** at the release bars, 28 of 34 checks passing.
  Setup -18.2 ps at SS (two endpoints, -35.9 ps in all; below), +130.0 ps at
  TT and +190.5 ps at FF; hold +1.6 ps at FF (``noc_rdy`` into
  ``u_noc_out/free_count[2]``) and +7.5 ps at SS; shift setup +4.58 ns at
  SS. Clock pin slew 31.3 ps at TT with no buffer added after routing. Port
  register skew for ``core_clk`` 14.8 ps at SS. Static drop at the
  micro-bumps in the required rows: 0.69% on VDD, 0.70% on VSS. Coverage
  98.9% of lines and 98.0% of branches; mutants 29 of 30 and 16 of 20.
  Power 388.6 mW at TT in the workload run. Wire length 609,399 um, 0
  router and 0 DRC violations. ``levels`` passes on the partition's
  report, and the record check passes every figure. The goals check has no
  figure for the top's copy of ``bench_max_release_to_credit_cycles``, and
  the faults check catches five of its six faults: flat timing fails on
  the clean design, so the planted late clock (``flat_clock_late``) cannot
  be told apart.

The top's miss
==============

Both failing endpoints are the merge's ``s2_dirty_any`` and
``s3_dirty_any``, from ``u_merge/next_seq[0]``, 837 ps from the launch
clock pin to the data pin against a required 819 ps. The path crosses the
spine twice on long wires: a BUFx12f driving 16.8 fF takes 112.5 ps, and
an OA211x2 behind a BUFx10 on 25.8 fF takes 144.1 ps, 257 ps of the path
between them. Round 2 estimated the pair at -5.0 ps on placement estimates
of its rerouted nets; on sign-off's extraction after its route they read
-18.2 ps, and round 3's repair_timing found no move that mended them. Both
launch and capture registers are in the merge's clock group, so the
useful-skew ECO cannot move them apart.

The fix is not in 1.5. It needs the merge's compare placed closer or
restructured, or a repair that may remove buffers and swap pins on those
two cones, and then a new release run.

::

  setup/func/SS fail -0.018226 ns (at least 0), u_merge/next_seq[0]$_SDFFE_PN0P_/QN
    to u_merge/s3_dirty_any$_SDFF_PN1_/D; 2 of 12351 endpoints miss, by 0.03594 ns in all

The project's checks
====================

Every check ran inside ``make signoff-checks`` of 30bd2a0, the rest of the
recipe of 5632845.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``make check-slvt``)
     - PASS: 3.70% over both levels (5,476 of 147,853 logic cells)
   * - utilization (``make check-utilization``)
     - PASS: partition 54.0% (49 to 55% allowed), outer channels 2.16 to
       2.40 um, partitions abut
   * - four-state reset (``make check-four-state``)
     - PASS
   * - scan shift (``make check-scan-shift``)
     - PASS: ten chains traced and flushed, 3,655 flops in each
       partition's, 5,693 and 154 in the spine's
   * - idle power (``make check-idle-power``)
     - PASS: ratio 0.0897 (limit 0.15), 5.98 mW idle against 66.64 mW in
       the workload, standard cells of both levels (1,441 s)
   * - hand-off views (``make views``)
     - written for both levels: GDS, LEF, Liberty with early and late arcs
       at SS, FF and TT (one corner a session), netlist, SPEF for each
       corner, SDC of each mode
   * - pin assignment (``make pins``)
     - doc/pins.rst written again: the top's M9 straps at their centred
       offsets (H5), committed with this record
   * - flat timing (``make check-flat``)
     - **FAIL** on setup at SS in the functional mode, -18.2 ps on the same
       two merge paths (TNS -36.0 ps); every other item passes. Core clock
       spread 59.3 ps at SS on late arrivals and 56.2 ps on early ones,
       45.3 ps at FF. Hold +7.5 ps at SS and +4.2 ps at FF (+18.4 ps across
       the boundary); setup across the boundary +8.5 ps; shift setup
       +4,580.4 ps at SS. ``rst_n`` reaches each partition 192.9 to 289.8
       ps after the mean clock arrival at its registers at FF (``u_link4``
       the least; 80 ps promised). Worst clock pin slew 47.3 ps at SS and
       31.6 ps at FF on ``core_clk``, 23.9 and 16.3 ps on ``hclk``
   * - boundary table (``make boundary``)
     - doc/boundary_slack.rst written from this flat run; after the run,
       ``make boundary`` once more with ``BOUNDARY_RUN`` naming the
       release, which changed only the file's first line
   * - views' accuracy (``make view-accuracy``)
     - written; the top's ports agree with flat timing within 7.1 ps and
       the partition's pins within 18.0 ps (``u_link4/rst_n``, hold at SS,
       late). On outputs the largest difference is ``head_data[144]``'s
       late arc at SS (+16.0 ps, a lumped load in the view, as in V1), and
       its early arc at FF is 8.5 ps kinder than flat, which the top's flow
       covers with its 0.90 early derate on the partitions (table below)

Beside the run, on its final databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - static drop by bump pitch (``scripts/bump_pitch_drop.sh`` on R7's
       databases, the required rows of both rails)
     - 50 um: 0.69% on VDD and 0.70% on VSS; 75 um: 2.88% and 2.78%;
       100 um: 3.16% and 2.63% (sign-off's ir check at each pitch, about
       15 minutes each beside the top's sign-off)
   * - scan capture (``scripts/scan_capture_sim.sh``, the assembled final
       netlists, one pattern)
     - FAIL as expected for 1.5 (design review G3): 288 unknown bits at the
       scan outputs, all from ``u_link2/u_prefetch/raw`` (57 min); the
       partition alone with four patterns, 1,192 unknown bits from 616 of
       ``raw``'s flops (5 min)

The views against flat timing at the worst setup and hold pin of each pin
group (ps; late and early are clock-to-output for outputs and the asked
setup or hold for inputs, as in run V1)::

  | level | pins | pin | worst | corner | view late | flat late | difference | view early | flat early | difference |
  | partition | lnk_vld, lnk_sof, lnk_data | u_link7/lnk_vld | setup | SS | 125.9 | 123.7 | +2.2 | 127.7 | 133.1 | -5.4 |
  | partition | lnk_vld, lnk_sof, lnk_data | u_link7/lnk_vld | setup | FF | 57.1 | 56.7 | +0.3 | 98.8 | 100.0 | -1.2 |
  | partition | lnk_vld, lnk_sof, lnk_data | u_link0/lnk_data[18] | hold | SS | -18.9 | -23.2 | +4.3 | 130.0 | 134.8 | -4.8 |
  | partition | lnk_vld, lnk_sof, lnk_data | u_link0/lnk_data[18] | hold | FF | -47.2 | -48.3 | +1.1 | 98.1 | 99.7 | -1.6 |
  | partition | lnk_crd | u_link0/lnk_crd[5] | setup | SS | 526.4 | 533.0 | -6.6 | 451.4 | 457.3 | -5.9 |
  | partition | lnk_crd | u_link0/lnk_crd[5] | setup | FF | 291.7 | 293.7 | -1.9 | 253.1 | 254.6 | -1.5 |
  | partition | lnk_crd | u_link7/lnk_crd[1] | hold | SS | 497.2 | 504.3 | -7.1 | 428.3 | 434.6 | -6.2 |
  | partition | lnk_crd | u_link7/lnk_crd[1] | hold | FF | 278.9 | 281.1 | -2.2 | 241.4 | 243.2 | -1.8 |
  | partition | rst_n | u_link0/rst_n | setup | SS | -42.0 | -45.2 | +3.2 | 232.6 | 235.7 | -3.1 |
  | partition | rst_n | u_link0/rst_n | setup | FF | -23.4 | -26.0 | +2.6 | 131.1 | 134.0 | -2.9 |
  | partition | rst_n | u_link4/rst_n | hold | SS | -181.3 | -163.3 | -18.0 | 229.0 | 224.7 | +4.3 |
  | partition | rst_n | u_link4/rst_n | hold | FF | -106.8 | -106.6 | -0.2 | 134.3 | 129.2 | +5.1 |
  | partition | cfg_en, cfg_pool, rel | u_link6/rel | setup | SS | 392.0 | 388.7 | +3.3 | 153.3 | 135.9 | +17.5 |
  | partition | cfg_en, cfg_pool, rel | u_link6/rel | setup | FF | 212.6 | 210.0 | +2.7 | 97.7 | 101.0 | -3.3 |
  | partition | cfg_en, cfg_pool, rel | u_link1/rel | hold | SS | 287.8 | 284.5 | +3.3 | 189.9 | 193.0 | -3.1 |
  | partition | cfg_en, cfg_pool, rel | u_link1/rel | hold | FF | 180.8 | 178.1 | +2.7 | 121.1 | 118.8 | +2.3 |
  | partition | head window | u_link5/head_seq[5] | setup | SS | 403.8 | 411.9 | -8.0 | 337.8 | 345.0 | -7.1 |
  | partition | head window | u_link5/head_seq[5] | setup | FF | 234.3 | 237.1 | -2.8 | 198.7 | 201.0 | -2.3 |
  | partition | head window | u_link4/head_held | hold | SS | 399.7 | 408.8 | -9.1 | 346.8 | 354.6 | -7.8 |
  | partition | head window | u_link4/head_held | hold | FF | 235.8 | 239.0 | -3.1 | 205.3 | 208.0 | -2.6 |
  | partition | head_data, head_stat | u_link7/head_data[285] | setup | SS | 457.7 | 464.8 | -7.2 | 385.3 | 392.4 | -7.1 |
  | partition | head_data, head_stat | u_link7/head_data[285] | setup | FF | 268.0 | 270.4 | -2.5 | 227.2 | 229.5 | -2.3 |
  | partition | head_data, head_stat | u_link0/head_data[144] | hold | SS | 427.5 | 411.5 | +16.0 | 355.3 | 345.1 | +10.2 |
  | partition | head_data, head_stat | u_link0/head_data[144] | hold | FF | 249.8 | 240.6 | +9.2 | 213.0 | 204.5 | +8.5 |
  | partition | evt_* | u_link0/evt_unc | setup | SS | 444.9 | 453.1 | -8.2 | 381.7 | 390.3 | -8.6 |
  | partition | evt_* | u_link0/evt_unc | setup | FF | 258.3 | 261.6 | -3.3 | 224.6 | 227.6 | -3.0 |
  | partition | evt_* | u_link5/evt_cor | hold | SS | 421.9 | 430.2 | -8.3 | 363.8 | 371.3 | -7.5 |
  | partition | evt_* | u_link5/evt_cor | hold | FF | 245.8 | 248.8 | -3.0 | 213.0 | 215.7 | -2.7 |
  | partition | scan_in, scan_out | u_link0/scan_in | setup | SS | 35.2 | 40.9 | -5.7 | 105.0 | 99.0 | +6.0 |
  | partition | scan_in, scan_out | u_link0/scan_in | setup | FF | -21.6 | -12.3 | -9.2 | 89.0 | 81.8 | +7.2 |
  | partition | scan_in, scan_out | u_link7/scan_in | hold | SS | 23.0 | 18.6 | +4.4 | 116.2 | 121.0 | -4.8 |
  | partition | scan_in, scan_out | u_link7/scan_in | hold | FF | -33.3 | -34.3 | +1.1 | 99.6 | 101.2 | -1.6 |
  | top | lnk*_vld, lnk*_sof, lnk*_data | lnk7_vld | setup | SS | -115.0 | -115.0 | -0.1 | 410.9 | 414.0 | -3.1 |
  | top | lnk*_vld, lnk*_sof, lnk*_data | lnk7_vld | setup | FF | -112.3 | -110.2 | -2.2 | 296.7 | 295.5 | +1.2 |
  | top | lnk*_vld, lnk*_sof, lnk*_data | lnk0_data[18] | hold | SS | -268.8 | -270.0 | +1.2 | 427.0 | 429.9 | -2.8 |
  | top | lnk*_vld, lnk*_sof, lnk*_data | lnk0_data[18] | hold | FF | -224.7 | -223.1 | -1.5 | 306.2 | 305.5 | +0.7 |
  | top | lnk*_crd | lnk0_crd[5] | setup | SS | 892.7 | 896.7 | -4.0 | 769.7 | 774.4 | -4.8 |
  | top | lnk*_crd | lnk0_crd[5] | setup | FF | 533.1 | 532.4 | +0.7 | 462.3 | 461.6 | +0.7 |
  | top | lnk*_crd | lnk7_crd[1] | hold | SS | 855.4 | 859.7 | -4.3 | 740.7 | 745.5 | -4.8 |
  | top | lnk*_crd | lnk7_crd[1] | hold | FF | 511.7 | 511.1 | +0.6 | 444.0 | 443.5 | +0.6 |
  | top | noc_rdy | noc_rdy | setup | SS | -206.8 | -206.8 | -0.0 | 474.2 | 474.2 | -0.0 |
  | top | noc_rdy | noc_rdy | setup | FF | -158.0 | -158.0 | -0.0 | 322.2 | 322.2 | +0.0 |
  | top | noc_rdy | noc_rdy | hold | SS | -206.8 | -206.8 | -0.0 | 474.2 | 474.2 | -0.0 |
  | top | noc_rdy | noc_rdy | hold | FF | -158.0 | -158.0 | -0.0 | 322.2 | 322.2 | +0.0 |
  | top | noc_vld, noc_data, noc_side | noc_vld | setup | SS | 800.5 | 800.5 | -0.0 | 685.4 | 685.4 | +0.0 |
  | top | noc_vld, noc_data, noc_side | noc_vld | setup | FF | 486.4 | 486.4 | -0.0 | 418.9 | 418.9 | +0.0 |
  | top | noc_vld, noc_data, noc_side | noc_data[286] | hold | SS | 719.6 | 719.6 | +0.0 | 617.0 | 617.0 | +0.0 |
  | top | noc_vld, noc_data, noc_side | noc_data[286] | hold | FF | 438.2 | 438.2 | -0.0 | 379.1 | 379.1 | +0.0 |
  | top | AHB-Lite inputs | haddr[3] | setup | SS | 416.8 | 416.8 | -0.0 | 11.5 | 11.5 | -0.0 |
  | top | AHB-Lite inputs | haddr[3] | setup | FF | 202.3 | 202.3 | +0.0 | 22.0 | 22.0 | +0.0 |
  | top | AHB-Lite inputs | haddr[7] | hold | SS | 304.8 | 304.8 | +0.0 | 68.8 | 68.8 | +0.0 |
  | top | AHB-Lite inputs | haddr[7] | hold | FF | 130.5 | 130.5 | -0.0 | 56.3 | 56.3 | +0.0 |
  | top | AHB-Lite outputs | hrdata[14] | setup | SS | 428.5 | 428.5 | +0.0 | 373.4 | 373.4 | +0.0 |
  | top | AHB-Lite outputs | hrdata[14] | setup | FF | 242.1 | 242.1 | +0.0 | 210.4 | 210.4 | -0.0 |
  | top | AHB-Lite outputs | hrdata[0] | hold | SS | 388.3 | 388.3 | -0.0 | 332.1 | 332.1 | -0.0 |
  | top | AHB-Lite outputs | hrdata[0] | hold | FF | 221.3 | 221.3 | +0.0 | 193.0 | 193.0 | -0.0 |
  | top | scan_in, scan_out | scan_out[0] | setup | SS | 1230.7 | 1236.2 | -5.5 | 1069.1 | 1076.2 | -7.1 |
  | top | scan_in, scan_out | scan_out[0] | setup | FF | 776.1 | 776.7 | -0.6 | 661.7 | 662.2 | -0.6 |
  | top | scan_in, scan_out | scan_in[9] | hold | SS | -19.1 | -19.1 | -0.0 | 90.1 | 90.1 | +0.0 |
  | top | scan_in, scan_out | scan_in[9] | hold | FF | -22.7 | -22.7 | +0.0 | 61.2 | 61.2 | -0.0 |
  largest difference 18.0 ps (partition u_link4/rst_n SS late)

Wall time
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition, synthesis to GDS, its ECO and abstract
     - 34 min (00:34 to 01:08)
   * - partition record and release sign-off (the second try), beside the
       top's flow
     - 17 min (02:00 to 02:17)
   * - top, synthesis to global route
     - 26 min (01:08 to 01:34)
   * - top, detailed route to the final database
     - 75 min (01:34 to 02:49)
   * - clock ECO, with its extraction
     - 22 min (02:49 to 03:11)
   * - timing rounds 1 and 2
     - 39 and 33 min
   * - useful-skew ECO, with its extraction
     - 11 min
   * - timing round 3 and the final GDS
     - 43 min (04:34 to 05:17)
   * - top record run and release sign-off, beside the checks, views and pins
     - 73 min (05:20 to 06:33)
   * - scan shift, idle power and flat timing, the boundary table and the
       views' accuracy
     - 27 min (06:33 to 07:00)
   * - the whole run
     - 6 h 27 min (00:34:05 to 07:00:48), with the partition's first
       sign-off lost and the capture simulation, the bump pitches and a
       functional ECO trial beside it


Layout
======

.. image:: img/rsq_top_r7.png
   :width: 220
