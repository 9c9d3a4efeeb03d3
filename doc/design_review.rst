===========================
Goslarite-RSQ design review
===========================

This review holds every case found against the design, the fix that
answers it and the run or check that shows the fix. The design as released
is release 1.6 (commit d1b68e7, run R9). Its partition gives SIGNOFF PASS at
the release bars. Its top gives SIGNOFF FAIL on its goals check alone: the
top's locked copy of the release-to-credit goal has no figure, since the
top's bench cannot see a partition's ``rel`` pin (a pending row; the
partition's bench measures the goal there, 2 cycles against 5). Every other
check of the top passes, and flat timing and every project check pass.
Release 1.4 (commit 5edf763, run R6) is the last signed-off release. Every
case below holds at 1.6 except these:

* G3, scan capture: capture can load unknown read data from the register
  files, whose read gates take ``scan_en``, and the release includes no
  capture patterns. Release 1.6 does not take the functional ECO that
  passes the write data to the read side in test mode, and the capture
  simulation was not run on its netlists.
* H3, in part: the top's locked copy of the release-to-credit goal is
  pending, as above.

Also open at 1.6, outside the cases below: the top's setup margin is
+0.8 ps at SS (met, the least of any release); the spine stage's clock
group stands one delay stage (22.7 ps at SS) after its target, which sets
the core clock's latest sink (spread 90.2 ps of 100 at SS); the partition's
view gives ``rst_n`` a setup requirement 17.3 ps kinder than flat timing at
SS. The statuses of H1 and H3 to H7 give run R7 on 1.5's layout. R9's run
record gives the same checks on 1.6's layout (the top's views within 6.7 ps
of flat timing and the partition's within 17.3 ps, all six planted faults
of the top caught), except the static drop by bump pitch, which R9 did not
run.

The plan was reviewed before any design work in independent passes, each
with only the requirements and the plan, which kept only the faults that
they could show (rows 1 to 9). The fixed plan was reviewed again, which gave
five more cases (R1 to R5). Later reviews of the clock tree (C1 to C6), of
the clock gating after freeze (G1 to G3) and of the hand-off (H1 to H7)
follow. The statuses name the runs that measured them. Release 1.4's run R6
rebuilt release 1.3's run R5 byte for byte, so a status that names R5 stands
for R6, and in R5's top sign-off the bench passes on the RTL and on the
synthesised and final netlists of both levels, as in R2, so a status that
cites the bench in run R2 stands for R5 too. The history of the releases and
of their open cases is in Runs (Release history).

The testbench has twelve runs. In run R2 all twelve pass on the RTL of both
levels in sign-off's bench check, and on the synthesised and final netlists
of both levels in its gate-level check. Both Murphi models pass in run P1
(``make model``). ``make signoff`` does not run them, so run R2 did not run
them again. These are the runs and the subtests that the tables cite.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run (``+test=``)
     - Subtests
   * - ``workload``
     - isolated flits, then sustained traffic on all eight links, printing
       ``flits_per_kcycle``, ``beat_to_release_cycles``,
       ``inferred_release_to_credit_cycles`` and
       ``handshake_to_credit_cycles``
   * - ``idle``
     - links enabled, no traffic
   * - ``flow``
     - ``backpressure_one_in_100``, ``random_ready``, ``drain_after_stall``,
       ``single_link_backlog``, ``full_link_pool_change``
   * - ``errors``
     - ``crc_*``, ``lseq_*``, ``framing_*``, ``counter_read_while_counting``,
       ``overflow``, ``ecc_*``, ``ecc_header_double``, ``ecc_sweep``
   * - ``gaps``
     - ``missing_*``, ``duplicate_replay``, ``duplicate_late``,
       ``same_sequence_two_links``, ``same_sequence_after_skip``,
       ``discard_during_stall``, ``gap_order_pairs``, ``late_after_skip``,
       ``late_near_timeout``, ``gap_range*``, ``stale_range``
   * - ``disable``
     - ``disable_next_in_beat``, ``disable_unstriped``, ``retrain_one_link``,
       ``disable_during_release``, ``stopped_link_beats``,
       ``enable_order_after_reset``
   * - ``core_reset``
     - ``core_reset_near_3000``, ``core_reset_near_1000``,
       ``core_reset_across_wrap``, ``counter_read_core_reset``,
       ``status_during_core_reset``
   * - ``fabric_reset``
     - ``ahb_registers`` (with ``writes_during_transfer`` and
       ``counter_read_in_transfer``), ``fabric_reset_mid_traffic``,
       ``fabric_reset_recovery``
   * - ``handshake_reset``
     - ``fabric_reset_in_handshake``, ``core_reset_in_handshake``,
       ``both_resets_in_handshake``, ``both_resets_mid_traffic``,
       ``counter_read_in_fabric_reset``, ``counter_read_in_core_reset``,
       ``counter_read_in_both_resets``
   * - ``random_reset``
     - three runs, seeds 3, 11 and 29, one for each power-up order, each
       with random initial values and every kind of reset in random traffic

The bench may not reach inside the design, so it cannot see a partition's
``rel`` pin. ``inferred_release_to_credit_cycles`` therefore takes the strobe
of each released head that finds the output queue empty as 4 cycles before
it shows on ``noc_vld`` (3 + ``SPINE_STAGES``, from the latency table of the
Goslarite-RSQ specification), and pairs it
with that link's next credit at ``lnkN_crd``, which is the partition's
``lnk_crd`` pin. The partition's own testbench drives ``rel`` and measures
every release at the pins (Verification in the Goslarite-RSQ specification). The run fails if an uncontended flit's last beat does not
reach ``noc_vld`` in 10 cycles, because the strobe would then be misplaced.
``handshake_to_credit_cycles`` is the former figure, from the NoC handshake
to the credit.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 24 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Output queue too shallow. With 5 entries and a freed slot seen one
       cycle after its handshake, a slot was held for 6 cycles and the merge
       sustained 5 flits in 6, below 8 in 9. With ``noc_rdy`` at the output
       register alone, one cycle of backpressure halved the rate for good.
     - serious
     - ``noc_rdy`` drives the output register, read pointer and free-slot
       count at the north end. The queue holds the decision-to-handshake
       distance plus two (6 entries), one more per spine stage.
     - ``workload`` (888.9 flits per 1,000 cycles in run R2),
       ``backpressure_one_in_100`` (888.9), ``drain_after_stall`` (no
       bubble), merge pipeline model
     - holds, bench passes on RTL and both netlists in run R2, model passes
       in run P1 (its queue-rate invariant is not exercised at its size)
   * - 2
     - Latency counted from the input register. Counted from the port, the
       first pipeline gave 10 cycles, and the three spine stages it allowed
       made 13, over the limit of 12.
     - serious
     - Every figure counts port to port. The CRC compare uses the input
       register's output, which gives 9 cycles, and layout may add at most
       two spine stages. The layout uses one, which gives 10.
     - ``workload`` (``beat_to_release_cycles`` 10 with one spine stage,
       run R2)
     - holds, 10 cycles on RTL in run R2, and the netlist runs of both
       levels pass the same check
   * - 3
     - A disabled link's buffered flits were lost. The merge compared only
       enabled links, so disabling the link that held next skipped it and
       later discarded its flits as stale. Disabling every link stranded
       every buffered flit.
     - serious
     - The merge compares every link that shows a head. The gap rule counts
       every link that is enabled or still holds flits (``head_held``).
     - ``disable_next_in_beat``, ``disable_unstriped``, message model with
       a disable
     - holds, bench passes on RTL and both netlists in run R2, model
       passes in run P1
   * - 4
     - Credits were not conserved across a disable and an enable. The enable
       granted the whole pool while old flits were still held, so a compliant
       transmitter overflowed the skew buffer, and each overflow drop
       returned a credit. A back-to-back flit could also overwrite the oldest
       slot in the cycle its predecessor committed.
     - serious
     - The partition tracks the transmitter's credits and its own flits and
       grants only up to the pool. A flit that starts with no credit is
       an overflow, is dropped without a write and returns no credit.
     - ``full_link_pool_change``, ``overflow``, ``retrain_one_link``, the
       partition's credit assertion, message model credit invariants
     - holds, bench passes on RTL and both netlists in run R2, model
       passes in run P1
   * - 5
     - A core reset alone granted credits again to a transmitter that still
       held them, and restarted next at a fixed value. With the stream near
       3000, every head looked stale and about 1,091 good flits were
       discarded.
     - serious
     - A core reset clears every enable in both copies and sets STATUS[0].
       Software retrains and enables the links, and the merge loads
       START_SEQ at the first enable.
     - ``core_reset_near_3000``, ``core_reset_near_1000``,
       ``core_reset_across_wrap``, ``enable_order_after_reset``
     - holds, bench passes on RTL and both netlists in run R2
   * - 6
     - A fabric reset alone left the two configuration copies disagreeing,
       and a fabric reset in mid-handshake could let the core capture a mix
       of old and reset fields, such as a pool of 0 or over 128.
     - serious
     - The fabric reset returns the registers to their reset values, and a
       transfer after it carries them to the core. The transfer register
       changes only between handshakes and has no reset.
     - ``fabric_reset_mid_traffic``, ``ahb_registers``,
       ``fabric_reset_in_handshake``
     - holds, bench passes on RTL and both netlists in run R2
   * - 7
     - A gap skip could jump back to a stale head. After a timeout skip from
       100 to 101, a late flit 100 became the oldest head and was released
       after 107. A replayed duplicate was released twice.
     - serious
     - Stale and bad heads are discarded before any skip, and a skip goes
       to the oldest head ahead of next.
     - ``late_after_skip``, ``duplicate_replay``, ``duplicate_late``,
       ``same_sequence_two_links``, message model with late and replayed
       flits
     - holds, bench passes on RTL and both netlists in run R2, model
       passes in run P1
   * - 8
     - Macro pin channels too narrow. A 3 um channel beside a pin edge
       offered about 145 vertical tracks on M3 and M5 for 146 nets, before
       derating and M5 straps.
     - serious
     - Channels of 5.032 um with 243 tracks, no M5 strap and no cell inside
       a channel, and macro rows of 66.96 um.
     - partition global route, partition floorplan check in CI
     - holds, zero overflow at the partition's global route in run R2,
       check passes (after one tie cell per sixteen mask pins cleared an
       overflow of 2,500 in the channels in run L2)
   * - 9
     - NoC pin count. The spine width was set from 577 NoC pins, but the port
       table gave 546.
     - minor
     - Count corrected. The spine width is derived from the 546 pins and
       from its busiest cut.
     - the top's pin placement (546 NoC pins at the north end, 273 on M5
       and 273 on M7, run R2)
     - holds, pins placed in run R2. No script checks the top's pin sides,
       because the floorplan check covers the partition only
   * - R1
     - A configuration handshake open at a core reset enabled untrained
       links. The core captured the old request, holding every enable, when
       its reset ended, while CTRL read 0.
     - serious
     - While the fabric sees the core in reset it withdraws the request and
       clears the enables in CTRL and in the transfer register, and starts a
       new transfer afterwards. The core reset's minimum length covers this.
     - ``core_reset_in_handshake``, ``both_resets_in_handshake``,
       ``random_reset``, message model with a core reset
     - holds, bench passes on RTL and both netlists in run R2, model
       passes in run P1
   * - R2
     - The multi-cycle comparison discarded good flits behind a stale one.
       Three samples that all saw the stale head sent three discard strobes,
       and the last two removed good heads. A timeout jump could likewise
       skip a flit that arrived during the comparison.
     - serious
     - A stale verdict acts only if the link had no strobe since its
       sample. A jump acts only if no link had a strobe or a new head and
       next has not moved.
     - ``late_after_skip``, ``late_near_timeout``, merge pipeline model
       with the comparison
     - holds, bench passes on RTL and both netlists in run R2, model
       passes in run P1
   * - R3
     - An uncorrectable header merged two flits. A double upset turned 100
       into 103, so two links matched 103 and the AND-OR chain combined
       their heads, and the real 103 was lost.
     - serious
     - Each window entry carries ``head_bad``. The merge keeps such a head
       out of matching and gap decisions and discards it, returning its
       credit and counting it.
     - ``ecc_header_double``, both models with an uncorrectable header
     - holds, bench passes on RTL and both netlists in run R2, models pass
       in run P1
   * - R4
     - The gap rule skipped flits of links not enabled yet. After a core
       reset with link 0 enabled first, its head 8 was the only head shown,
       so flits 1 to 7 were skipped and later discarded as stale.
     - serious
     - The stripe mask (CTRL[15:8]) lists the links in the stripe, apart
       from the enables. A link in the mask that shows no head blocks the
       immediate skip.
     - ``enable_order_after_reset``, ``retrain_one_link``,
       ``disable_unstriped``, message model with a stripe mask removal
     - holds, bench passes on RTL and both netlists in run R2, model
       passes in run P1
   * - R5
     - The NoC outputs were said to have no room for clock insertion. The
       377 ps after the 485 ps output delay was taken to cover the trunk
       and the partition's insertion as well as the register and buffer.
     - none
     - Sign-off counts port budgets from the mean clock arrival at the port
       registers, so insertion is not spent from the output budget. The
       plan adds the rule that the NoC output registers are clocked no
       later than the mean. The layout later showed ``noc_rdy``, which
       these registers capture, to be the tighter side (runs T6 and T7);
       clocking them later did not help, because the constraints' reference
       register then moved with them, and the registers now load on
       ``out_free`` (commit 7f2eb58). Since run T9 the output groups are
       clocked one delay stage after the aim, for ``noc_rdy``'s setup, so
       the rule is given up for it (Goslarite-RSQ specification, Top tree).
     - signoff timing of the top's ports after its clock tree
     - does not hold in run R2: ``noc_rdy`` keeps +0.5 ps at SS, but the
       output registers stand 45 to 69 ps after the mean and break the
       port register window (C2). In run T10, with the registers beside
       their pins and clocked at the aim, they stand at most 38.7 ps after
       the mean and the NoC outputs keep 138.7 ps, but ``noc_rdy`` misses
       by 10.1 ps at SS, so the case still does not hold. Holds in run T11
       (not a release): the output registers stand within 17.3 ps of the
       top's mean at SS, ``noc_rdy`` keeps +11.9 ps and the NoC outputs
       +193.2 ps at SS. Does not hold in release run R3, built by make:
       ``noc_rdy`` at -41.2 ps after the third timing round's repair,
       through OA211 gates left among the queue's entries (fixed in
       91f297e). Holds in release runs R5 and R6: the
       output registers stand within 14.7 ps of the top's mean at SS
       (sign-off), and in an STA run of its own on sign-off's
       database, parasitics and constraints at SS, ``noc_rdy`` keeps
       +12.0 ps and the NoC outputs +190.7 ps

The top's clock tree was redesigned after run T5, by function instead of by
row (Goslarite-RSQ specification, Top tree), and the new section was
reviewed once in the same way, with only the requirements and the section.
The review gave these cases (C1 to C6).

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 24 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - One kind of delay stage cannot match the partitions at both corners.
       With L\ :sub:`p` growing 1.57 times from fast to slow and a BUFx4
       stage 2.08 times, a line that meets slow leaves fast about 23 ps
       out, over the 20 ps budget for the error at the clock pins.
     - serious
     - Growth measured on runs L4 and T5 with the derates: L\ :sub:`p` 1.86,
       BUFx4 stage 1.71, H-tree stage 1.60, so the whole uncommon clock
       differs by about 7 ps at fast. Each count minimises the larger corner
       error with both stage delays measured on the built tree.
     - the tree step's balance report; flat spread at SS and FF
     - does not hold in run R2: the tree step's largest error was
       19.3 ps at slow and 22.7 ps at fast, and the flat spread 142.8 ps at
       SS (87.1 ps at FF), over 100 ps where the skew ECO moved one NoC
       output group a stage later (R1: 84.9 and 77.5 ps). In run T11 the
       tree step's largest error was 14.9 ps at slow and 23.3 ps at fast,
       and the flat spread 79.3 ps at SS and 64.8 ps at FF. Does not hold
       in release run R4: 117.7 ps at SS, after the useful-skew ECO moved
       the spine stage a stage later. Holds in release runs R5 and R6,
       where that ECO keeps each group within the clock's latest sink:
       91.6 ps at SS and 57.5 ps at FF
   * - C2
     - With a 30 ps window at the port registers, a partition whose pin is
       20 ps late and whose own spread is 40 ps puts a credit register 43 ps
       after the mean.
     - none
     - The window is 5% of the period (44.5 ps), and each level's port
       registers are held to their own level's mean, so the pin error does
       not enter it. The plan's figure of 30 ps was wrong and is corrected.
     - signoff clocks at each level
     - does not hold at the top in run R2: port register skew 13.9 ps in
       the partition, but 69.5 ps at SS and 53.0 ps at TT at the top,
       against 44.5 ps, from the NoC output registers (R1: 25.5 ps). Holds
       in run T10 at the top: 38.7 ps at SS, 27.8 ps at TT, 20.9 ps at FF,
       and in run T11: 17.3 ps at SS, 12.0 ps at TT, 9.8 ps at FF. Holds at
       both levels in release runs R5 and R6: 14.7 ps at SS, 9.7 ps at TT and
       7.4 ps at FF at the top, 13.9 ps in the partition
   * - C3
     - The trunk was said to cost no margin, yet a port path shares no clock
       with the outside. The queue branch was trimmed to the mean, so half
       the NoC output registers would be clocked after it.
     - minor
     - Sign-off counts port budgets from the mean arrival at the port
       registers. The queue's branch was aimed 10 ps early, which cost the
       ``noc_rdy`` paths into the same registers 14 ps of setup (run T6),
       so it is aimed at the mean, and the NoC outputs keep 100 ps (run T6).
     - signoff timing of the NoC ports; flat slack of the output registers
     - does not hold in run R2, where the output groups stand one stage
       after the clock ECO's aim for ``noc_rdy`` and 45 to 69 ps after the
       top's mean at SS; ``noc_rdy`` keeps +0.5 ps (see R5). In run T10 the
       groups are aimed at the mean again, and ``noc_rdy`` misses by
       10.1 ps. Holds in run T11: ``noc_rdy`` keeps +11.9 ps and the NoC
       outputs +193.2 ps at SS. Does not hold in release run R3 (see R5).
       Holds in release runs R5 and R6 (see R5)
   * - C4
     - A clock gate that joins the merge's line early splits the release
       loop into two trees, each charged OCV.
     - minor
     - The release loop's registers are not gated, so the loop stays on the
       branch's one built tree. Gated merge registers lie off the loop.
     - signoff setup of the merge after the tree
     - holds in run R2, where the loop stays on the merge branch's one
       tree and keeps +1.9 ps of setup in flat timing (R1: -50.7 ps)
   * - C5
     - The opening paragraph still described spine registers on the row
       taps, the tree that failed in run T5 (134 ps of skew in the loop).
     - minor
     - Paragraph rewritten for the branches by function.
     - none needed
     - fixed
   * - C6
     - The table of partition insertion gave no fast figures for the flop
       range or the register files, and did not say which mean the top
       matches.
     - minor
     - All three corners given, now from run R2's abstract; the top matches
       the flops' late mean at slow and early mean at fast.
     - abstract logs of each run
     - fixed

The review also noted that on-chip variation on the uncommon clock of a
boundary path (about 40 ps) is not a line of the 100 ps split. The project's
skew figure is the spread of the flat clock arrivals, late at SS and early
at FF, which carries the derates of each side's own path.

The clock gating for idle power, a change after RTL freeze (Goslarite-RSQ
specification, Clock gating for idle power), was reviewed once in the same
way. The review gave these cases (G1 to G3).

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 24 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The enable table gives the head data register no term for a head
       that arrives into an empty window, so ``head_data`` would lag
       ``head_seq`` by a flit.
     - none
     - The head data register loads only at a release strobe (Goslarite-RSQ
       specification, Partition): a head that arrives into an empty window
       waits in the prefetch until its release, so ``rel_q`` is its only
       load condition.
     - every bench run, whose port traces at both levels are identical to
       the frozen RTL's in every cycle
     - holds, every bench run passes on RTL and both netlists in run R2
   * - G2
     - The enable path's budget of 647 ps used run L4's insertion without
       the derate, the root gate's own delay or a wire from either long
       edge.
     - minor
     - Restated as about 585 ps with the derate and 40 ps for the gate, and
       left to the layout's timing.
     - sign-off timing of the partition
     - holds in run R2, where the enable path keeps 67.0 ps of setup
       slack at SS
   * - G3
     - Scan: with the register files' read gates forced open in shift, a
       read clock edge without a read gives unknown read data, which a
       capture could load into ``raw``.
     - minor
     - Every gate that feeds scan flops takes ``scan_en`` as its test
       enable. The register files' gates feed no scan flop, so forcing them
       open in shift is not needed, but they take ``scan_en``. The planned
       fix: each register-file wrapper passes its write data to its read
       side while ``test_mode`` is high, so that a capture sees known data
       and observes the write path, with functional mode unchanged.
       Release 1.6 does not take the functional ECO that adds it.
     - the capture simulation on the assembled final netlists of both
       levels (``scripts/scan_capture_sim.sh``), which counts every unknown
       bit at a scan output
     - not fixed in release 1.6: a capture can load unknown read data, and
       the release includes no capture patterns. Scan shift passes

Resets
======

The specification gives the minimum lengths, 14 ``core_clk`` cycles
(12.4 ns) for ``core_rst_n`` and 4 ``hclk`` cycles (10 ns) for ``hresetn``.
The bench measures every reset that it applies at the port, fails when one
is shorter than its minimum, and prints how many lay within one cycle of it.
The subtests below apply each reset at its minimum length, apart from
``status_during_core_reset``, which holds ``core_rst_n`` while it writes the
registers, and the power-up of the runs other than ``random_reset``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Case
     - ``core_rst_n`` alone
     - ``hresetn`` alone
     - Both
   * - In mid-traffic
     - ``core_reset_near_3000``, ``core_reset_near_1000``,
       ``core_reset_across_wrap``
     - ``fabric_reset_mid_traffic``
     - ``both_resets_mid_traffic``
   * - Access in the first cycle after the reset ends
     - a flit on link 0 in the first ``core_clk`` cycle
       (``core_reset_near_*``, ``core_reset_across_wrap``), a CTRL write in
       the first ``hclk`` cycle
       (``status_during_core_reset``)
     - a POOL write or a register read in the first ``hclk`` cycle
       (``fabric_reset_mid_traffic``, ``fabric_reset_in_handshake``,
       ``counter_read_in_fabric_reset``), a flit on link 3 in the first
       ``core_clk`` cycle (``fabric_reset_mid_traffic``)
     - a STATUS read in the first ``hclk`` cycle and a flit on link 2 in
       the first ``core_clk`` cycle (``both_resets_mid_traffic``)
   * - From a random start state
     - ``random_reset`` seed 29: the fabric reset alone, then the core reset
       alone from the core domain's random state
     - ``random_reset`` seed 29
     - ``random_reset`` seeds 3 (the fabric reset ends first) and 11 (the
       core reset ends first)
   * - In random traffic
     - ``random_reset``, every seed
     - ``random_reset``, every seed
     - ``random_reset``, every seed
   * - In each cycle of a configuration transfer
     - ``core_reset_in_handshake``, 36 ``core_clk`` offsets after the write
     - ``fabric_reset_in_handshake``, 36 offsets
     - ``both_resets_in_handshake``, 36 offsets
   * - In each cycle of a counter read
     - ``counter_read_in_core_reset``, 20 offsets from the address phase,
       and ``counter_read_core_reset``, 6 offsets before it
     - ``counter_read_in_fabric_reset``, 20 offsets
     - ``counter_read_in_both_resets``, 20 offsets

The 36 offsets span 32 ns, past the longest transfer of 29.6 ns, and the 20
offsets span 17.8 ns, past the longest counter read data phase of 15 ns.

Requests that meet
==================

These subtests check the rows of Requests that meet in the Goslarite-RSQ
interface. Rows that cannot happen by construction are left out, and those that
no subtest aims at are listed under Not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Subtest
   * - a strobe on ``rel`` as ``cfg_en`` falls or rises
     - ``disable_during_release`` (eight offsets while one link drains)
   * - a POOL write while enabled, and with an enable in one transfer
     - ``full_link_pool_change``, ``writes_during_transfer``
   * - a disable while a flit is in assembly
     - ``disable_next_in_beat``
   * - beats on a disabled link once its clock has stopped
     - ``stopped_link_beats``
   * - several links qualifying in one cycle
     - ``workload``, ``gap_order_pairs``
   * - two links with one sequence, in one cycle or at a skip
     - ``same_sequence_two_links``, ``same_sequence_after_skip``
   * - a copy shown after its sequence was released
     - ``duplicate_late``, ``stale_range``
   * - ``noc_rdy`` low while a head matches, or while a discard is strobed
     - ``drain_after_stall``, ``backpressure_one_in_100``,
       ``discard_during_stall``
   * - stale and bad heads, verdicts and jumps against new heads
     - ``late_after_skip``, ``late_near_timeout``, ``ecc_header_double``
   * - a link in the stripe mask with no head, and no head at a timeout
     - ``enable_order_after_reset``, ``missing_tail``, ``idle``
   * - a START_SEQ write while links are enabled
     - ``random_reset`` (the setup after a fabric reset keeps the stream's
       place)
   * - an AHB write or a counter read during a configuration transfer
     - ``writes_during_transfer``, ``counter_read_in_transfer``
   * - a CTRL write or a write of 1 to STATUS[0] while STATUS[1] is 1
     - ``status_during_core_reset``
   * - a counter read with either reset during it
     - ``counter_read_core_reset``, ``counter_read_in_*_reset``
   * - either reset during a configuration transfer
     - ``*_reset_in_handshake``
   * - a counter read while the counter counts
     - ``counter_read_while_counting``

Hand-off review of release 1.4
==============================

Release 1.4 was read as a chip team reads a hand-off, without a flow run,
which gave these cases (H1 to H7). Each is fixed in release 1.5, and the
status gives the run or check that shows it on 1.5's layout (run R7) where
that run shows it, and on 1.6's (run R9) for H2, whose fix changed in 1.6.

.. list-table::
   :header-rows: 1
   :widths: 4 26 25 25 20

   * - No.
     - Failing case
     - Fix
     - Covered by
     - Status
   * - H1
     - The timing views had one clock-to-output arc for each output, the late
       arrival's without derates, and checks from underated paths, and each
       arc's table read late by the driver's own load delay. Hold through the
       views at FF was 20 ps kinder than flat timing on the head outputs, and
       the top's flow derated the partitions to 0.85 early to cover it, while
       sign-off read the views as they were.
     - Each view carries an early twin of every output arc (``sdf_cond``
       ``late`` and ``early``), each arc shifted to its path's arrival, and
       setup and hold from derated paths, at both levels
       (flow/common/view_margins.tcl, view_arcs.py). The top's flow derates
       the partitions' early arcs to 0.90 for what stays.
     - ``make view-accuracy``, the worst setup and hold pin of every pin
       group at both levels, view against flat at SS and FF
     - holds in R7 on 1.5's layout (``make view-accuracy``): the top's
       ports within 7.1 ps of flat timing, the partition's pins within
       18.0 ps (``rst_n`` hold at SS); ``head_data``, a lumped load in the
       view, reads its early arc 8.5 ps kinder at FF (V1 on 1.4's layout:
       4.7 ps, 14.8 ps and 9.6 ps)
   * - H2
     - The record check compared the top with run T11's rows, from another
       synthesis, and a 2% band on a slack is 17.8 ps.
     - ``make record`` writes each level's rows anew from the built
       databases in a run of the checks that give them (``--only ...
       --record``, since signoff refuses ``--record`` in a release run); the
       rows are committed with the change that moved them. ``make signoff``
       then signs each level off at the release bars, whose record check
       compares with the committed rows and leaves them as they are.
     - the record check of each level's release sign-off
     - holds in R9: the rows are those that ``make record`` wrote on R8's
       build of the same sources; the partition's record check passes all
       21 figures and the top's all 26
   * - H3
     - Release to credit was not measured at the partition's pins: the top's
       bench inferred the strobe at ``rel`` from ``noc_vld``, only for a flit
       that found the output queue empty.
     - The partition's own bench drives ``rel`` and counts every credit at
       ``lnk_crd``, single, back to back and in bursts, with link traffic.
       The top's figure is named ``inferred_release_to_credit_cycles``.
     - the partition's bench, its planted late credit
       (tests/cases/late_release_credit.patch)
     - holds in B3: 2 cycles for each of 4,782 releases; the late credit
       fails every run. The top's locked copy of the goal has no figure and
       is pending
   * - H4
     - ``scan_en`` was held by case analysis in both modes, so its tree to
       every SE and TE pin was timed nowhere. Timed, 1.4's top missed setup
       in the shift mode by 1.01 ns at SS: placement had met the fanout
       limit with a chain of some 70 BUFx2, 6.8 ns long.
     - The shift mode times ``scan_en`` as a port of both clocks (4 ns of 10
       outside). The top's placement hook replaces the chain with a tree
       split by location (flow/rsq_top/scan_enable_tree.tcl).
     - sign-off's shift mode at both levels
     - holds in R7: shift setup +4.40 ns at the partition and +4.58 ns at
       the top at SS, the top's tree of 509 buffers for 5,884 loads
   * - H5
     - The top's feed points were a committed file that ``make signoff``
       never wrote again, and VSS dropped about twice as much as VDD.
     - ``make signoff`` writes the feed points from the database that it
       signs off. VSS had no bump row near the NoC band: the integration
       notes now require rows that hold both rails every 50 um, and the M7
       and M9 pairs are centred, so the rails are mirror images.
     - sign-off's ir check, ``make bump-pitch``
     - holds in R7: 0.69% on VDD and 0.70% on VSS at the required bumps in
       sign-off;
       ``make bump-pitch`` on R7's database gives 0.69% and 0.70% at 50 um,
       2.88% and 2.78% at 75 um, 3.16% and 2.63% at 100 um
   * - H6
     - The project's checks had been seen to fail once, but no sign-off
       configuration planted a fault.
     - A ``[[fault]]`` for each check under tests/cases/: four-state reset,
       SLVT share, channel width, scan shift, idle power and flat spread at
       the top, the late credit at the partition.
     - signoff's faults check
     - holds in part in R7: the late credit caught (149 s) and five of the
       six top faults (1,777 s); the flat timing fault cannot be told apart,
       since flat timing fails on the clean design with the top's setup
       miss. On 1.4's build all six were caught (F1)
   * - H7
     - The fabric clock's slew was mended after routing: a buffer went in
       front of ``u_fabric_reset_sync``'s two flops, 130 um from the other
       fabric registers.
     - The tree step gives every fabric register over 40 um from its
       domain's median a leaf buffer of its own.
     - sign-off's clock pin slew, and the slew at SS and FF
     - holds in R7: 31.3 ps at TT with no buffer added after routing (the
       outlying leaf at 126.1 um from the median); flat timing reads 47.3 ps
       at SS and 31.6 ps at FF on ``core_clk``, 23.9 and 16.3 ps on
       ``hclk``

Smaller corrections of the same review: the top's crossing comment now says
which crossings are synchronised and which are held data; flat timing checks
at FF that ``rst_n`` reaches every partition 80 ps after the mean clock
arrival at its registers, as promised (143.5 to 255.3 ps on release 1.4's
layout, ``u_link5`` the least); the flow's scripts and flat timing
find the partitions by their master, ``rsq_link``; and the README gives the
release and what is open.

Not covered yet
===============

* a skip and a discard in one cycle, an immediate skip while ``noc_rdy`` is
  low, a change of the stripe mask during a comparison, a GAP_TIMEOUT write
  while the gap timer runs and a counter at 0xFFFF, which no subtest aims at
  (a release together with an overflow or a CRC drop in one cycle is aimed
  at by the partition testbench's ``errors`` run),
* a CI check of the top's floorplan and pin sides, since the floorplan check
  covers the partition only.
