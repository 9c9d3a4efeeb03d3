============================================================
R8: the repaired RTL laid out, both levels from their sources
============================================================

Run R8 builds both levels from their sources to GDS with two repairs of
release 1.5's RTL, in an empty build folder on this machine (15 cores,
47 GB). The build folder of release 1.5's run R7 was no longer on the
machine, so an ECO on 1.5's routed databases would have had to build them
first. A new run of the flow from synthesis was the smaller change.

* STATUS[2] in the read directly behind a configuration write
  (``rtl/rsq_ahb_regs.sv``): the transfer counts as running from the data
  phase of the write that starts it.
* A flit in assembly at a disable (``rtl/rsq_link_rx.sv``,
  ``rtl/rsq_credit.sv``, ``rtl/rsq_link.sv``): the partition drops it when
  it sees its enable fall, which frees its credit and takes it out of
  ``head_held``, with no framing error.

The RTL is 0eec34e's. The partition was built at aa4f20d, whose flow lets
the top's third timing round swap pins, remove buffers and run the last
gasp. The top's stages from its first timing round on ran again at
c2e47bc, after that round's first route had failed (below), and the reset
tree ECO at 6e50c81, after flat timing had found one miss that the
partition's view hides. No flow input of the partition changed after
aa4f20d, and none of the top's before its first timing round: the commits
between them change the testbenches, the documents, the record of the
figures and the partition's planted fault. The commit d7934ad, which
follows the reset tree ECO and points the top's planted faults at its
database, holds every flow change of R8.

R8 did not end in a release: its build folder was no longer on the machine
before the top's second release sign-off, the idle power check and the
hand-off views had given a result. Release 1.6 is built by run R9
(runs/r9_release.rst), a ``make signoff`` on a clean clone of d7934ad that
went on from the top's third timing round at d1d06b1 after a crash of
OpenROAD there.

In R8 the partition gives **SIGNOFF PASS** at the release bars (30 items).
The top's one release sign-off that gave a result failed on its goals check,
whose locked copy of the release-to-credit goal has no figure
(signoff/pending), as in release 1.5, and on its faults check, whose planted
faults still took round 3's database (below); every other check passed, its
record check against the rows committed before the run among them, and
runs/signoff.csv was the same before and after each level's release run.
Flat timing and every project check that gave a result pass; the idle
power check gave none.

How the run went
================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Time (UTC)
     - Event
   * - 18:33
     - ``make link-abstract``: the partition from synthesis to its views
   * - 19:06
     - the partition's final database and timing ECO: before it, setup
       -13.8 ps (``scan_en`` into a clock gate's test enable, which the
       ECO's own constraints leave free) and hold -1.3 ps on ``cfg_pool``;
       9 delay cells and 59 cells in all, 21 nets routed again with no
       violation; after it, setup +9.6 ps and hold +3.1 ps by the ECO's
       estimate. The views written at 19:06
   * - 19:07
     - ``make top-eco``: the top from synthesis
   * - 19:40
     - ``make record-link`` wrote the partition's 19 rows of
       runs/signoff.csv (4 min); every figure lies within the record
       check's 2% of R7's rows. The rows were read against R7's and
       committed (cfc7fca), then ``make signoff-link`` ran at the release
       bars
   * - 19:44
     - the top's detailed route ended by the kernel for lack of memory
       (18.7 GB, beside the partition's sign-off and two benches' mutant
       compiles); ``make top-eco`` again at 20:12 from the global route
   * - 20:01
     - the partition's sign-off at the release bars: **SIGNOFF PASS**,
       30 items, with its record check against the committed rows, and
       runs/signoff.csv the same before and after the run
   * - 21:03
     - the top's detailed route (0 violations) and final database
   * - 21:39
     - the clock ECO on sign-off's extraction; one pin without an access
       point, its cell's four nets routed again (the retry of
       flow/common/eco_util.tcl), then no violation
   * - 21:50
     - timing round 1 from setup -55.3 ps and hold -24.8 ps: 2,508 cells
       added, resized or connected anew (1,783 threshold voltage swaps in
       place, 500 cells of the head muxes' select trees resized, 271 hold
       buffers, three delay cells), setup +8.8 ps and hold +4.2 ps by its
       estimate; 5,027 nets routed again
   * - 23:43
     - the round's route ended with 1,102 violations: after a stop on a pin
       without an access point (one retry), two passes over the nets that
       the markers name and a route of every net, each ended at 1,102
       (end-of-line keep-out on M2 among the head muxes, metal spacing of
       ``head_bus`` wires against the partitions' spine edges on M4). The
       stage wrote eco_failed.odb and stopped
   * - 03:10 (next day)
     - the causes read from the same database, in trials that stop before
       the route: the 109 hold misses before the repair are all on
       ``head_data`` of ``u_link0`` and ``u_link1`` into the spine stage
       (the stage's clock group stands 22 ps after those partitions at FF,
       and the clock ECO cannot move it earlier); swaps of threshold
       voltage alone take setup from -55.3 to +10.0 ps (1,146 cells) and
       leave hold as it was
   * - 03:30
     - commit c2e47bc: the first round makes threshold voltage swaps alone
       for setup, and the nets of a cell that only swapped keep their wires;
       ``make top-eco TOP_BUILT=1`` from round 1
   * - 04:03
     - timing round 1: 1,622 cells (1,145 swaps in place, 252 hold buffers
       and a resize among them, three delay cells, 221 cells connected
       anew), setup +10.0 ps and hold +5.0 ps by its estimate; 518 nets
       routed again, no violation after seven iterations of the router
   * - 04:50
     - timing round 2 from setup -6.5 ps and hold +2.5 ps on sign-off's
       extraction of round 1: 374 cells (308 swaps in place, 16 cells
       resized, 28 hold buffers, 21 cells connected anew), setup +9.9 ps and
       hold +5.0 ps by its estimate; 90 nets routed again, no violation
       after four iterations of the router
   * - 04:55
     - the useful-skew ECO: no setup miss on sign-off's extraction of
       round 2, no tap moved, no clock pin over the slew limit, so its
       result is the base database
   * - 05:25
     - timing round 3 (every move of the repair) from setup +1.6 ps and
       hold +5.1 ps on sign-off's extraction of round 2: 186 cells (176
       swaps in place, 7 cells resized, 3 hold buffers), setup +10.0 ps
       and hold +5.1 ps by its estimate; 17 nets routed again, no violation
       after five iterations of the router; the final GDS written
   * - 05:42
     - ``make record-top`` (12 min) on round 3's database: every check
       passed but the slack check, which reported that nothing failed
       under the pending setup row any more (top setup +2.9 ps at SS)
   * - 05:54
     - flat timing on that run's extraction (``make check-flat``, 14 min):
       one miss, ``spine_rst_n`` into ``u_link1/rst_q_n`` at -8.65 ps at
       SS (below); everything else passed
   * - 06:05
     - commit 6e50c81: the reset tree ECO after the timing rounds;
       ``make top-eco TOP_BUILT=1`` ran it alone (78 cells swapped to SLVT
       in place, no wire changed, 10 min with its GDS)
   * - 06:21
     - ``make record-top`` again (14 min), every check passing; flat timing
       on the flow's final extraction of the new database passed in both
       modes. The top's rows were read against R7's and committed with the
       pending setup and flat fault rows removed (5100ba4); ``make
       signoff-checks TOP_BUILT=1`` started
   * - 06:22
     - beside the top's release sign-off, the SLVT, utilization and
       four-state checks and the pins passed; ``make views`` started the
       partition's flow again from synthesis, because the platform's
       synthesis found the RTL newer than its outputs (the checkout had been
       written anew at 02:38). It was stopped at 06:57 in the final report:
       the partition's routed database that it had written was byte for byte
       the one that R8's partition ECO had started from. The outputs' dates
       were then set in the order of the stages, so that make found the
       partition up to date
   * - 07:20
     - the top's release sign-off: SIGNOFF FAIL, 29 checks passing, on the
       pending goal and on its faults check (3 of 6): the faults' copies
       still took round 3's database (signoff/rsq_top.toml), so the clean
       scan shift and idle power runs found no final netlist and the wide
       channel was planted in a database that the check no longer read.
       Commit d7934ad points them at the reset tree ECO's database
   * - 07:26
     - scan shift passed; flat timing (07:32) passed in both modes on the
       sign-off's extraction; the boundary table and the views' accuracy
       (07:41) written. The idle power check failed: the kernel ended its
       Verilator compile for lack of memory, and with it the top's second
       release sign-off, started at 07:24 beside it
   * - 07:49
     - the top's release sign-off again, at d7934ad, beside the idle power
       check alone (its processes first in line for the kernel's
       out-of-memory choice). The kernel ended the idle power check's
       Verilator compile again at about 08:00. The build folder was no
       longer on the machine before the sign-off's result was read, so
       R8 has no result of it, of the idle power check or of the hand-off
       views

The first round's route
=======================

The first try of timing round 1 ran the whole repair of 1.5's flow: 1,783
cells swapped in threshold voltage in place, 500 buffers of the head muxes'
select trees resized (133 BUFx3 to BUFx4f among them), 271 HB4xp67 hold
buffers and three delay cells. Legalizing the resized cells moved their
neighbours among the head muxes, and the route took up 5,027 nets. Every
route after it, a route of every net included, ended at 1,102 violations:
675 end-of-line keep-outs and 93 end-of-line spacings, most on M2 at x = 79
to 113 um among the head mux rows, 124 cut spacings on V3, 95 shorts, and
55 metal spacings of ``head_bus`` wires against ``u_link2``, ``u_link4``
and ``u_link6`` at their spine edges on M4. The base database had routed
with none, so the repair's placement changes were the cause, not the
router.

Trials on the same database that stop before the route (the round's own
steps, in a build folder of their own, four threads) showed where the
misses were:

* Before the repair, 109 hold misses, all on ``head_data`` of ``u_link0``
  and ``u_link1`` into ``g_spine_stage[0]``, the worst -8.75 ps at FF, and
  two scan shift paths inside ``u_noc_out`` at -24.8 and -21.4 ps. The
  spine stage's clock group stands 377.3 ps at FF against 355.4 ps at
  those two partitions, and the clock ECO had left it one stage late, as
  it moves a tap only by whole stages of 13.8 ps at FF.
* Setup was the select of the head muxes: ``sel_q3[7]`` to
  ``g_spine_stage[0].entry[*]``, -55.3 ps, through low-leakage buffer trees.
  Threshold voltage swaps alone (``repair_timing -sequence vt_swap``) took
  it to +10.0 ps with 1,146 cells and left the hold misses as they were;
  the hold repair then added 252 buffers.

Commit c2e47bc keeps round 1's setup repair to those swaps
(``TOP_ECO_SEQUENCE=vt_swap``), and a cell that changed only its flavour
keeps its wires, since the kit's flavours of a cell share its footprint and
pin shapes. Its 518 nets routed clean in seven iterations. Rounds 2 and 3
use their whole repair, as before, on what round 1 left.

The flat miss
=============

Flat timing across both levels on sign-off's extraction of round 3's
database failed one path at SS: from ``spine_rst_n`` through ten buffers
and an inverter of the top's reset tree, all low or regular flavour but the
SLVT inverter, and the partition's input buffer into ``u_link1/rst_q_n``
(-8.65 ps; ``u_link0``'s +15.74 ps). The top's own
timing passes this pin through the partition's Liberty view, so no timing
round saw it. The reset tree ECO (flow/rsq_top/reset_eco.tcl) swaps every
buffer and inverter from the reset register to the eight partitions' reset
pins to SLVT in place: 78 cells (3 were SLVT already), with the tree's 965
ends in spine logic and 2 register pins left as they were. The stage checks
that no cell moved or changed but in its flavour, so no route ran. Flat
timing of the new database passes (below).

::

  before (round 3):  func SS setup -8.65 ps, 1 endpoint, spine_rst_n$_DFF_P_/QN -> u_link1/rst_q_n$_DFF_P_/D
  after (reset ECO): func SS setup +2.93 ps, 0 endpoints (sel_q3[7] -> g_spine_stage[0].entry[50]);
                     +10.55 ps across the boundary

Outcome
=======

* **Partition:** **SIGNOFF PASS** at the release bars, 30 items (run of
  19:40 to 20:01): setup +9.9 ps at SS, hold +3.2 ps at FF, static drop
  0.94% on VDD and 0.86% on VSS, power 46.3 mW at TT in its own bench's
  workload, clock pin slew 30.8 ps at TT, port register skew 7.8 ps at SS,
  coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20 (the
  survivor of the control set is ``enable_fall`` stuck at 1 in
  ``datapath_en``, which only opens the datapath's clock gate one cycle
  more), the planted late credit caught (152 s), and the record check
  passing all 21 figures against the rows committed at cfc7fca.
* **Top:** SIGNOFF FAIL at the release bars (run of 06:21 to 07:20), 29
  checks passing, on the pending goal copy and on the faults check, which
  caught 3 of its 6 planted faults because their copies took round 3's
  database (fixed in d7934ad; R9 runs the check at that commit). Setup +2.9 ps at SS (``sel_q3[7]`` into
  ``g_spine_stage[0].entry[50]``), +128.5 ps at TT and +192.8 ps at FF;
  hold +5.2 ps at FF (``noc_rdy`` into ``u_noc_out/g_out[2].value[4]``)
  and +17.4 ps at SS; shift setup +4.57 ns at SS. Clock pin slew 32.2 ps
  at TT with no buffer added after routing. Port register skew for
  ``core_clk`` 31.2 ps at SS, 22.1 ps at TT, 16.0 ps at FF. Static drop at
  the micro-bumps in the required rows: 0.69% on VDD, 0.70% on VSS.
  Coverage 98.96% of lines and 98.02% of branches; mutants 29 of 30 and 18
  of 20. Power 388.7 mW at TT in the workload run. Wire length 607,909 um,
  0 router and 0 DRC violations. ``levels`` passes on the partition's
  report, and the record check passes all 26 figures against the rows
  committed at 5100ba4.

The project's checks
====================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share (``make check-slvt``)
     - PASS: 3.68% over both levels (5,382 of 146,382 logic cells; the
       top's own 8.08%, 2,678 of 33,142)
   * - utilization (``make check-utilization``)
     - PASS: partition 53.7% (49 to 55% allowed), outer channels 2.16 to
       2.40 um, partitions abut
   * - four-state reset (``make check-four-state``)
     - PASS
   * - scan shift (``make check-scan-shift``)
     - PASS: ten chains traced and flushed, 3,655 flops in each
       partition's, 5,693 and 154 in the spine's
   * - idle power (``make check-idle-power``)
     - no result: the kernel ended its Verilator compile for lack of
       memory in both tries, each beside a top release sign-off (R9
       measures it)
   * - flat timing (``make check-flat``, sign-off's extraction)
     - PASS in both modes: setup +2.93 ps at SS (+10.55 ps across the
       boundary), hold +1.96 ps at FF and +9.02 ps at SS (+11.23 and
       +38.07 ps across the boundary), shift setup +4,582.2 ps at SS. Core
       clock spread 90.25 ps at SS on late arrivals (80.49 ps early), 59.05
       ps at FF, against 100 ps: earliest a register file's write clock in
       ``u_link3`` (610.6 ps), latest ``g_spine_stage[0]`` (700.9 ps).
       Worst clock pin slew 44.0 ps at SS and 31.1 ps at FF on
       ``core_clk``, 24.6 and 17.5 ps on ``hclk``
   * - boundary table (``make boundary``)
     - doc/boundary_slack.rst written from this flat run; ``rst_n`` setup
       at SS now +90.5 ps at ``u_link1`` (-8.65 ps before the reset tree
       ECO)
   * - views' accuracy (``make view-accuracy``)
     - written; the top's ports agree with flat timing within 6.7 ps and
       the partition's pins within 17.7 ps (``u_link1/rst_n``, setup at
       SS, late: the view asks -163.4 ps, flat -145.7 ps)
   * - pin assignment (``make pins``)
     - doc/pins.rst written again from the final databases
   * - hand-off views (``make views``)
     - not written from R8's final databases: the run of 06:22 was
       stopped (timeline), and no later one ran (R9 writes them)

Not run on R8's databases: the scan capture simulation (design review G3,
still open), the static drop by bump pitch, and the time from the mean
clock arrival at a partition's registers to its ``rst_n``.

Against release 1.5
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (1.5)
     - R8 (1.6)
   * - partition setup at SS / hold at FF (sign-off)
     - +7.6 / +2.5 ps
     - +9.9 / +3.2 ps
   * - partition cell area, wire length
     - 2,654.5 um2, 141,082 um
     - 2,621.9 um2, 141,389 um
   * - partition static drop VDD / VSS, power
     - 0.90% / 0.97%, 46.3 mW
     - 0.94% / 0.86%, 46.3 mW
   * - top setup at SS / hold at FF (sign-off)
     - -18.2 / +1.6 ps
     - +2.9 / +5.2 ps
   * - flat setup at SS / hold at FF
     - -18.2 / +4.2 ps
     - +2.9 / +2.0 ps
   * - top cell area, wire length
     - 4,994.9 um2, 609,399 um
     - 5,209.1 um2, 607,909 um
   * - cells changed by the top's ECOs (rounds 1, 2, 3; reset tree)
     - 540, 556, 238; none
     - 1,622, 374, 186; 78
   * - hold buffers added by the top's timing rounds
     - -
     - 283 (252, 28, 3)
   * - top static drop VDD / VSS, power
     - 0.69% / 0.70%, 388.6 mW
     - 0.69% / 0.70%, 388.7 mW
   * - core clock spread at SS (flat)
     - 59.3 ps
     - 90.3 ps
   * - port register skew at SS, partition / top
     - 13.9 / 14.8 ps
     - 7.8 / 31.2 ps
   * - SLVT share
     - 3.70%
     - 3.68%
   * - idle power ratio
     - 0.0897
     - not measured (R9)

The larger clock spread and top port register skew come from the spine
stage's clock group, which the clock ECO left one delay stage late (Open in
the README); both stay within their limits.

Layout
======

.. image:: img/rsq_top_r8.png
   :width: 220
