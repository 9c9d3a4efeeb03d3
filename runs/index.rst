====
Runs
====

Each run that decided something has a record here. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty
unless a record says otherwise. Setup and hold are in ps, area in um2 of
standard cells. A dash means the stage was not reached or the figure was not
taken.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold (fast)
     - Overflow
     - DRC
     - Area
     - Record
   * - L1
     - rsq_link
     - placed (depth 3, 75 x 150 um)
     - +18.1
     - 0
     - -9.6 (ideal clocks)
     - -
     - -
     - 1,798
     - :doc:`l1_link_first_place`
   * - L2
     - rsq_link
     - GDS (depth 4, 71.712 x 143.37 um)
     - -34.0
     - -461
     - -16.3
     - 0
     - 0
     - 2,891
     - :doc:`l2_link_first_route`
   * - L3
     - rsq_link
     - GDS and whole sign-off (one-hot mask, chain by clock leaf)
     - -3.0
     - -0.006
     - -12.4
     - 0
     - 3
     - 2,641
     - :doc:`l3_link_signoff`
   * - L4
     - rsq_link
     - GDS and whole sign-off (port hold after global route, setup margin)
     - +15.1
     - 0
     - -5.8
     - 0
     - 0
     - 2,634
     - :doc:`l4_link_port_hold`
   * - L5
     - rsq_link
     - global route (balanced clock tree, repair after global route)
     - +11.2 at global route
     - -
     - +2.2 at global route
     - 0
     - -
     - -
     - :doc:`l5_link_clock_tree`
   * - L6
     - rsq_link
     - GDS (gated RTL, tree of L5, new budgets); whole sign-off stopped on a netlist name clash
     - -5.3
     - -
     - -7.1
     - 0
     - 1
     - -
     - :doc:`l6_link_gated`
   * - L7
     - rsq_link
     - GDS with the timing ECO, whole sign-off PASS
     - +13.5
     - 0
     - +3.2
     - 0
     - 0
     - 2,655
     - :doc:`l6_link_gated`
   * - E1
     - rsq_link
     - timing ECO on L4 and whole sign-off (2 hold cells, 4 nets routed again; spine ECO on T5 routed, setup -65.4, hold -6.1)
     - +15.0
     - 0
     - -6.3
     - -
     - 0
     - 2,634
     - :doc:`e1_link_eco`
   * - T1
     - rsq_top
     - placed (partition views from placement)
     - +1.6
     - 0
     - not taken
     - -
     - -
     - 3,252
     - :doc:`t1_top_first_place`
   * - T2
     - rsq_top
     - clock tree; global route failed (scan in, routed partition views)
     - -1.3 placed; -192 after the tree
     - -147,000 after the tree
     - -4.5
     - 107,776
     - -
     - -
     - :doc:`t2_top_scan_cts`
   * - T3
     - rsq_top
     - clock tree; global route without repair (no port buffers)
     - +0.3 placed; -118 after the tree
     - -39,171 after the tree
     - -42.0 (placement parasitics)
     - 252
     - -
     - -
     - :doc:`t3_top_ports_gates`
   * - T4
     - rsq_top
     - detailed route, 0 violations (not finished: rebuilt as T5)
     - +0.1 placed; -119 after the tree; -8.2 at global route
     - -4,973 after the tree
     - -17.0 at global route
     - 0
     - 0 (router)
     - -
     - :doc:`t4_top_first_route`
   * - T5
     - rsq_top
     - GDS and whole sign-off (frozen RTL)
     - -100.0
     - -4,371
     - -16.3
     - 0
     - 0 (router and deck)
     - -
     - :doc:`t5_top_gds`
   * - T6
     - rsq_top
     - GDS and whole sign-off (tree by function, grid from the current, port buffers; partition views of L4)
     - -84.9
     - -3,864
     - -22.0
     - 0
     - 0
     - 4,742
     - :doc:`t6_top_branch_tree`
   * - T7
     - rsq_top
     - global route on run L7's views (thinned spine M7, long wires split, leaf clustering); trials T7b, T7c, T7e
     - -25.7
     - -
     - +10.0
     - 0
     - -
     - -
     - :doc:`t7_top_gated_partition`
   * - R1
     - both
     - release run: ``make signoff`` on a clean clone, both levels to GDS, ECOs, whole sign-off, checks
     - -50.7
     - -1,877
     - +5.8
     - 0
     - 0
     - 4,847
     - :doc:`r1_release`
   * - T8
     - rsq_top
     - R1's placement: merge tree built by hand, spine stage lagged, three ECO rounds, whole sign-off of the top
     - -10.6
     - -313
     - +5.7
     - 0
     - 0
     - 4,926
     - :doc:`t8_top_hand_tree`
   * - T9
     - rsq_top
     - T8's placement: spine tree built by hand, constraints read after the balance; two clock ECOs (spine stage lag two stages to one, NoC output registers one), timing ECO rounds 1 and 3, whole sign-off of the top and checks (routed, before the ECOs: -55.5; round 1: -16.3)
     - +0.7
     - 0
     - +4.7
     - 0
     - 0
     - 4,996
     - :doc:`t9_top_spine_tree`
   * - R2
     - both
     - release run of 1.1: ``make signoff`` on a clean clone, rst_n's new budget, clock ECO, three timing rounds with the skew ECO before the third, whole sign-off of both levels (partition PASS; top FAIL on port register skew alone), checks (flat hold and SS spread open)
     - +0.5
     - 0
     - +5.0
     - 0
     - 0
     - 4,938
     - :doc:`r2_release`
   * - T10
     - rsq_top
     - GDS, clock ECO, three timing rounds and the skew ECO, whole sign-off on R2's partition: the NoC output registers and their enable gates in a band beside their pins, no lag for the output groups, the window guard in the skew ECO, the partitions' arcs derated early in the flow (top FAIL on setup, hold, IR drop and the wire length record; port register skew passes; flat spread passes, flat misses only on ``noc_rdy``)
     - -10.1
     - -269.5
     - -7.0
     - 0
     - 0
     - 4,987
     - :doc:`t10_top_noc_band`
   * - T11
     - rsq_top
     - GDS, clock ECO, three timing rounds and the skew ECO, whole sign-off with ``--record`` on R2's partition: the NoC band below the partitions' top edge, the trees into its enable gates rebuilt from their new places (top SIGNOFF PASS; flat timing passes in both modes, spread 79.3 ps at SS)
     - +11.0
     - 0
     - +5.2
     - 0
     - 0
     - 4,964
     - :doc:`t11_top_noc_trees`
   * - R3
     - both
     - release run for 1.2: ``make signoff`` on a clean clone of bae0e00 (466a972 from the partition's ECO on), partition to GDS and whole sign-off (PASS, as R2), top to GDS, clock ECO, three timing rounds with the skew ECO; the third round's route fell back to routing every net and left 48 violations, so the run stopped before the top's sign-off and no release was cut. ``noc_rdy`` missed setup through OA211 gates that noc_cone.tcl had left among the queue's entries (fixed in 91f297e; a trial of it to global route on R3's netlist: +1.5 ps, overflow 0). WNS is the third round's estimate after its repair
     - -41.2
     - -
     - +5.05
     - 0
     - 48 (failed ECO route)
     - -
     - :doc:`r3_release`
   * - R4
     - both
     - release run of 1.2: ``make signoff`` on a clean clone of 91f297e, resumed twice in the same clone (every process on the machine ended at 00:57; the fault in eco_util.tcl's route call, fixed in d74a5f2), partition to GDS and whole sign-off (PASS, as R2), top to GDS, clock ECO (no move), three timing rounds with the skew ECO, whole sign-off of the top (FAIL on clock pin slew, 60.3 ps on 2 pins, and on R3's two stale pending rows), checks (idle power first failed to read its activity file, passed after 75c9253; flat fails on the SS spread alone, 117.7 ps)
     - +10.9
     - 0
     - +5.0
     - 0
     - 0
     - 4,986
     - :doc:`r4_release`
   * - R5
     - both
     - release run of 1.3: R4's clone at e281953 (the useful-skew ECO held to the clock's latest sink, clock pin slew repair), make built the useful-skew ECO (no tap moved, one clock buffer) and timing round 3 again, then the top's whole sign-off (first FAIL on the stale pending row and on a coverage compile ended by the out-of-memory killer; again alone at 51992a0: SIGNOFF PASS, 29 items), checks all pass, flat timing passes in both modes (spread 91.6 ps at SS); partition R4's (PASS)
     - +7.6
     - 0
     - +6.1
     - 0
     - 0
     - 4,955
     - :doc:`r5_release`
   * - R6
     - both
     - release run of 1.4: ``make signoff`` on a clean clone of 5edf763, whole and without a stop; every stage's final netlist and DEF equal R5's, both levels SIGNOFF PASS (28 and 29 items), checks all pass, flat timing passes in both modes (spread 91.6 ps at SS)
     - +7.6
     - 0
     - +6.1
     - 0
     - 0
     - 4,955
     - :doc:`r6_release`
   * - R7
     - both
     - release run of 1.5: ``make signoff`` on a clean clone of 5632845, whose partition sign-off 5632845's recipe could not start (``--release`` with ``--record``); its Makefile taken to 30bd2a0 in the clone, the partition's record and release sign-off (SIGNOFF PASS, 30 items) beside the top's flow, and the top's record, release sign-off (SIGNOFF FAIL: setup -18.2 ps on two merge paths, the top's copy of the release-to-credit goal, the flat timing fault) and checks by ``make signoff-checks``
     - -18.2
     - -35.9
     - +1.6
     - 0
     - 0
     - 4,995
     - :doc:`r7_release`
   * - R8
     - both
     - the repaired RTL built target by target in the working build folder: the partition from synthesis, its record and release sign-off (SIGNOFF PASS, 30 items); the top from synthesis, its first timing round's route failed (1,102 violations) and ran again with threshold voltage swaps alone for setup, a reset tree ECO for the one flat miss, then its record and release sign-off (SIGNOFF FAIL on the pending goal copy and on faults planted in round 3's database, fixed in d7934ad) and the checks; the build folder was lost before the second sign-off, the idle power check and the views gave a result
     - +2.9
     - 0
     - +5.2
     - 0
     - 0
     - 5,209
     - :doc:`r8_release`
   * - R9
     - both
     - release run of 1.6: ``make signoff`` on a clean clone of d7934ad; OpenROAD crashed in the top's third timing round (buffer removal), d1d06b1 keeps that move out and the run went on in the clone from round 3; partition SIGNOFF PASS (30 items, with the lock in a second run), top SIGNOFF FAIL on the pending goal copy alone (30 checks passing, faults 6 of 6, record 26 of 26), flat timing and every check pass (idle ratio 0.0859)
     - +0.8
     - 0
     - +4.4
     - 0
     - 0
     - 5,209
     - :doc:`r9_release`
   * - T12
     - rsq_top
     - static drop only, on copies of R6's routed top: the rails' grids compared, pdn.tcl's pairs centred on their lines and rebuilt by pdngen on a copy, sign-off's ir check at bump pitches of 50, 75 and 100 um in the checkerboard and in the required rows of both rails (0.66% and 0.67% at 50 um in rows on the centred grid, against R6's 0.68% and 0.93%)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`t12_top_supply_feed`
   * - V1
     - both
     - views only, from R6's final databases: the views with early twins, pinned arcs and derated checks set against flat timing at every pin group, SS and FF (top ports within 4.7 ps, partition pins within 14.8 ps); the top's sign-off timing on the new views
     - +7.6
     - 0
     - +6.1
     - -
     - -
     - -
     - :doc:`v1_view_accuracy`
   * - T13
     - rsq_top
     - route and ECO rounds on R6's partition, with the scan enable tree, the fabric clock's outlying leaf, the views of V1 and no 0.85 derate, and release 1.4's power grid; slack before the ECO rounds; the second round's route left 614 violations, and the retry's run was cut off with the machine
     - -67.4
     - -
     - -10.6
     - -
     - -
     - -
     - :doc:`t13_top_scan_enable`
   * - T14
     - rsq_top
     - detailed route on R6's partition with every correction of the hand-off review, the centred grid among them; stopped before the ECO rounds: no overflow, no violation, static drop 0.661% VDD and 0.668% VSS at the required bumps
     - -
     - -
     - -
     - 0
     - 0
     - -
     - :doc:`t14_top_grid_route`
   * - B1
     - both
     - bench and mutants on RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b1_bench_mutants`
   * - B2
     - both
     - bench, mutants and coverage on RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b2_bench_sweeps`
   * - F1
     - both
     - planted faults of the project's own checks in signoff's faults check, on R6's build: six of six caught, every check clean without them (1,691 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`f1_planted_faults`
   * - B3
     - rsq_link
     - the partition's own bench: design, bench, coverage, mutants, gatesim on R6's netlists, the late-credit fault (release to credit 2 cycles for 4,782 releases)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b3_link_bench`
   * - P1
     - both
     - Murphi protocol models
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`p1_protocol_models`

Release history
===============

Each release is a commit that a release run built with ``make signoff``.

Release 1.6 is commit d1b68e7, which adds the record of run R9
(runs/r9_release.rst), which built it with ``make signoff`` on a clean
clone of d7934ad, resumed from the top's third timing round at d1d06b1
after OpenROAD had crashed there. It repairs STATUS[2] in the read behind
a configuration write and a flit in assembly at a disable, and the release
run compares with the committed record instead of writing it. The
partition gives SIGNOFF PASS at the release bars (30 items); the top gives
SIGNOFF FAIL on its locked copy of the release-to-credit goal alone, which
has no figure (signoff/pending), so 1.6 is not signed off at the top. Flat
timing and every project check pass. Scan capture stays open (design
review, case G3): 1.6 has no test-mode bypass of the register files. Run
R8 (runs/r8_release.rst) built the same design target by target and made
its two flow changes.

Release 1.5 is commit 30bd2a0, as built by the release run R7
(runs/r7_release.rst). It is not signed off: the partition gives SIGNOFF
PASS at the release bars (30 items), and the top SIGNOFF FAIL, with setup
-18.2 ps at SS on two merge paths, its locked copy of the release-to-credit
goal without a figure, and the flat timing fault, which flat timing's own
failure hides. 1.5 holds the corrections of the hand-off review of 1.4
(design review, H1 to H7).

These are the releases up to 1.4, as the README gave them at 1.4.

Release 1.4 is commit 5edf763, as built by the release run R6
(runs/r6_release.rst), a ``make signoff`` on a clean clone with a build folder
of its own. It is **signed off**: the partition and the top each give
SIGNOFF PASS in a whole ``signoff run`` (28 and 29 items), flat timing passes
in both modes with the core clock spread at 91.6 ps at SS, and every project
check passes. signoff/pending is empty.

Release 1.4's design, constraints, flow and checks are those of release 1.3
(commit e25e718); the commits between them change only the README, the
documents and the run records. R6 built R5's layout again byte for byte (the
final netlist and DEF of every stage, and the GDS but for its dates; R5's
stages up to the top's second timing round are R4's), and every sign-off
figure equals R5's, so the figures below are those of both releases.

Release 1.3 is commit e25e718, as built by the release run R5
(runs/r5_release.rst). It is signed off with the same figures, but R5 was
not a ``make signoff`` from a clean clone: it continued the release run R4 in
R4's clone (a clean clone of 91f297e; runs/r4_release.rst) from the top's
useful-skew ECO on, once commit e281953 had changed that ECO and added a
clock pin slew repair to it, and the top's whole sign-off ran a second time
alone at 51992a0, after the first had failed on a stale pending row and on a
coverage compile that the kernel ended for lack of memory.

Release 1.2 is commit 75c9253, as built by the release run R4. It is not
signed off: the top's clock pin slew was 60.3 ps at TT against 60 ps on the
two flops of the fabric reset synchroniser, and flat timing read a core
clock spread of 117.7 ps at SS against 100 ps, after the useful-skew ECO had
moved the spine stage a stage later for a 1.3 ps setup miss.

Release 1.1 is commit f0c20b6, as built by the release run R2
(runs/r2_release.rst). It is not signed off: the top failed on its port
register skew, and flat timing missed hold across the boundary and the
clock spread at SS. The release run R3 (runs/r3_release.rst) stopped in the
top's third timing round, and no release was cut from it.

Release 1.0 (commit 8d5b527, run R1) was not signed off: its top missed
setup by 50.7 ps and the clock pin slew limit on 67 pins. The RTL was frozen
at commit 8739cab (doc/plan.rst, RTL freeze); two changes came after freeze,
each with its reason in its commit: the partition's clock gates for idle
power (e3f2775) and the NoC output registers' enable (7f2eb58).

At release 1.4 the README's status read as follows. Its release-to-credit
figure was in fact inferred from the NoC port by the top's testbench, for
flits that found the output queue empty, and not measured at the partition's
pins (design review, hand-off review of release 1.4).

Closed: the specification, interface and integration notes (doc/), the
review table with the reviews of the top's clock tree and of the clock gating
after freeze, the Murphi models (``make model``), the RTL of both levels, the
testbench (every reset at its minimum length, release to credit at the
partition's pins), mutants and coverage in CI, the hand-off views (`make
views``), the pin assignment (``make pins`, doc/pins.rst) and the boundary table
(``make boundary``, doc/boundary_slack.rst), a timing ECO stage on each level's
routed database, and sign-off of both levels with flat timing and every
project check passing, from a ``make signoff`` on a clean clone (release 1.4,
run R6).

Closed since release 1.3 (run R6):

- a ``make signoff`` from a clean clone of the release, whole and without a
  stop: R5 had continued R4's clone from the useful-skew ECO on. R6 also
  built the partition's ECO and the top's clock ECO with the present
  eco_util.tcl, which R4 had kept from 91f297e;
- ``make signoff`` runs the project's checks again: from commit 5bcfedf to
  e25e718 the list of checks to run beside the top's sign-off was expanded
  before the checks were named, and R4 and R5 ran them by separate make
  calls. In R6 the recipe ran every check itself;
- the top's coverage compile (about 14 GB) no longer shares the machine
  with the two checks that compile the final netlists with Verilator: in
  R5's first top sign-off the kernel ended it for lack of memory. Since
  e25e718 those checks run after the top's sign-off; in R6 the top's coverage
  item passed beside the other checks, the views and the pins.

Open:

- R3's routing failure has not come back: no route of R4, R5 or R6 met
  DRT-1231, so the retry that eco_util.tcl makes on it has not run on a
  real stop. The cause of R3's 48 violations is not found, and R3's
  databases are no longer kept, so only a new stop can show it.

A known weakness, not a sign-off item: scan capture can load unknown read
data from the register files, whose read gates take ``scan_en`` (design
review case G3). The release includes no capture patterns. A second: the
partition's Liberty views carry scalar constraint arcs written at an ideal
input edge and one clock-to-output arc per pin, the slowest path's, so the
top's timing through them can differ from flat timing (45 ps on the reset
path in run T9, 18 ps of hold on the head outputs in run R2); flat timing is
the check that covers it.

Release 1.4 (run R6) is **signed off**: SIGNOFF PASS at both levels, flat
timing and every project check pass, from a ``make signoff`` on a clean clone.

Design review cases by release
------------------------------

The design review gave each release's open cases as follows, up to
release 1.4.

The plan was reviewed before any design work in independent passes, each
with only the requirements and the plan. Each pass worked concrete cases
through the plan and kept only the faults that it could show (rows 1 to 9).
The fixed plan was then reviewed again in independent passes, which gave five
more cases (R1 to R5). Every fault that held has been answered in the
specification, and the last two columns name the run or check that shows the
fix and its status, with the run that measured it: release 1.1's run R2,
later runs, release 1.3's run R5 and release 1.4's run R6.

At release 1.1 every case holds except five. R5, C2 and C3 concern the NoC
output registers, which run R2 clocks 45 to 69 ps after the top's mean at
SS, over the port register window; C1's flat spread at SS is over 100 ps.
G3 is not fixed, because the release includes no capture patterns. The
open items of the release are these:

* the top's port register skew, 69.5 ps at SS against 44.5 ps, its only
  failing sign-off item,
* flat hold across the boundary, -13.1 ps at FF and -18.6 ps at SS, from
  the partitions' head outputs into the spine stage,
* the flat core clock spread at SS, 142.8 ps against 100 ps.

Release 1.1 is therefore not signed off. Release 1.0 (run R1) was not either.

Run T10 rebuilt the top after release 1.1, on R2's partition, with the NoC
output registers beside their pins and clocked at the aim. There C2 holds
and the flat spread passes (98.7 ps at SS), although the tree step's largest
error in C1 grew to 44.9 ps at slow before the clock ECO. R5 and C3 still
fail on ``noc_rdy``'s setup (-10.1 ps at SS), and the top's static IR drop
in the new band (3.36%) is a new miss.

Run T11 rebuilt the top again on R2's partition, with the band below the
partitions' top edge and the buffer trees into the band's enable gates built
from the gates' new places. Its top gives SIGNOFF PASS and flat timing passes
in both modes, with the core clock spread at 79.3 ps at SS and 64.8 ps at FF;
R5, C2 and C3 hold there. T11 is not a release, and its top was synthesised
with SLVT allowed, which make's synthesis bars, so its figures are not
make's.

The release run of 1.2, R3, built both levels by ``make signoff`` from a
clean clone. Its partition gives SIGNOFF PASS with R2's figures, so every
partition-level status below stands for R3 too. Its top missed ``noc_rdy``'s
setup (-41.2 ps at SS after the third timing round's repair) through OA211
enable gates that the placement step had left among the queue's entries,
and the third round's route failed, so the top did not reach sign-off and no
release was cut: R5 and C3 do not hold in R3, and C1 and C2 were not
measured. Commit 91f297e fixes the placement step (judged at global route).

The release run of 1.2, R4 (runs/r4_release.rst), built both levels by
``make signoff`` from a clean clone of 91f297e, resumed twice in the same
clone. Its partition is R2's again (same final netlist, SIGNOFF PASS). Its
top meets setup (+10.9 ps at SS, ``noc_rdy`` among the worst paths) and hold
(+5.0 ps at FF) and its port register skew is 17.7 ps at SS, so R5, C2 and
C3 hold at the top's sign-off. Flat timing passes setup and hold in both
modes (hold +0.8 ps at FF across the boundary, against -13.1 ps in R2), but
C1's flat spread at SS is 117.7 ps against 100 ps: the useful-skew ECO moved
the spine stage one stage later for a 1.3 ps setup miss, and guards only the
port register window. The top fails sign-off on one
measured item outside these cases, the clock pin slew of the fabric reset
synchroniser (60.3 ps at TT against 60 ps), so release 1.2 is not signed
off. Its idle power ratio is 0.0890, measured once commit 75c9253 had fixed
the check's reading of its activity files.

The release run of 1.3, R5 (runs/r5_release.rst), continued R4 in R4's
clone from the top's useful-skew ECO on, once commit e281953 had held that
ECO to the clock's latest sink and added the clock pin slew repair. Both
levels give SIGNOFF PASS, flat timing passes in both modes and every
project check passes, so release 1.3 is signed off. At release 1.3 every
case below holds except G3, which is not fixed because the release includes
no capture patterns. The statuses in the tables name the runs that
measured them; those of R5 are the release's. In R5's top sign-off the
bench passes on the RTL and the gate-level check on the synthesised and
final netlists of both levels, as in R2, so every status that cites the
bench in run R2 stands for R5 too.

The release run of 1.4, R6 (runs/r6_release.rst), is a ``make signoff`` on a
clean clone of a commit whose design, constraints and flow are release
1.3's. It rebuilt R5's final databases byte for byte, and its sign-off
figures equal theirs, so every status that names R5 stands for R6, and
release 1.4 is signed off. Every case holds except G3.
