=======================================================
T11: the NoC band's enable trees rebuilt in place (top)
=======================================================

Run T11 rebuilt the top from global placement to its sign-off, on the
partition of the release run R2, to close the four items that run T10 left
open: ``noc_rdy``'s setup and hold, the static IR drop in the NoC band, and
the recorded wire length.

Causes in run T10
=================

``noc_rdy`` reaches every NoC output register through ``out_free`` and its
complement. T10's global placer buffered those nets while the enable gates
still stood among the queue's entries; noc_cone.tcl then moved the gates
beside their registers in the band, but the buffers stayed. The worst path
at sign-off ran from the OR gate of ``out_free`` at y = 562.7 um south to a
buffer at 509.2 um, on to another at 464.1 um, and back north to eight OA211
gates at 571 to 575 um: 82 ps of wire delay at SS, and a slew of 120 ps
into the OA211, which then took 65 ps:

::

    u_noc_out/_08396_/Y (OR2x6)           29.2 ps   y = 562.7 um
    wire                                  31.6 ps
    u_noc_out/rebuffer16773/Y (BUFx6f)    32.7 ps   y = 509.2 um
    u_noc_out/place9118/Y (BUFx12f)       20.5 ps   y = 506.5 um
    wire                                  11.4 ps
    u_noc_out/place9114/Y (BUFx12f)       24.3 ps   y = 464.1 um, 8 loads, 27.3 fF
    wire                                  39.3 ps   slew 120.2 ps
    u_noc_out/_11049_/Y (OA211x2)         65.3 ps   y = 572.9 um
    setup/func/SS  -0.010127 ns, noc_rdy to u_noc_out/g_out[2].value[38]$_DFFE_PP_/D

``free_count``'s hold miss (-7.0 ps at FF) was the hold repair stopping short
of its margin: the third round estimated -0.02 ps against its 5 ps margin
(RSZ-0064), with 249 ps of setup slack on the same pin at SS.

The IR drop came from the band's upper rows in the channel above the
partitions (run T10's record); commit 3c4bd43 starts the band below the
partitions' top edge.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Commit
     - Change
   * - 3c4bd43
     - noc_place.tcl bands only rows whose top lies at or below the
       partitions' top edge (575.9 um).
   * - 20030ff
     - noc_cone.tcl removes every buffer in front of the gates it moved, up
       to the first logic gate, and builds the trees of the nets that fan
       out to more than 64 of them anew by recursive bisection of their
       loads, 16 loads to a buffer, each buffer at its group's centre.
       eco.tcl puts a delay cell in front of each register data pin that
       the hold repair leaves short of its margin, where the pin's setup
       slack keeps 60 ps beyond the setup margin.

On a trial placement of 3c4bd43, the rebuilt trees took ``noc_rdy``'s worst
path at global placement, clocks ideal, from -30.3 to +52.0 ps. The hold
step, tried on T10's signed-off top at FF, put two delay cells in front of
``free_count[2]`` and one in front of ``free_count[1]`` and took the worst
from -7.0 to +15.8 ps.

How the run was made
====================

The run used the clone of 3c4bd43 in which the trial placement had run,
with its own build folder, and took commit 20030ff before the run started;
global placement and every later stage ran again. R2's partition, whose
files have not changed since f0c20b6, was copied in with its sign-off, and
its file times were moved past the clone's checkout so that make takes it
as built. The top ran through the platform flow's stages on four threads
(eight for routing), then ``make top-eco TOP_BUILT=1`` and make signoff's
last two steps, as run T10 did:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Time (UTC)
     - Event
   * - 15:47
     - global placement with the band and the rebuilt trees: noc_cone.tcl
       moved 1,088 gates, removed 100 buffers and inserted 114 in three
       nets (``out_free``, its complement and a NAND3 of the queue's
       count), two levels each; placement ends at +1.4 ps, clocks ideal
   * - 15:52
     - the tree step: setup +0.1 ps, hold -12.0 ps on ``free_count[2]``
       (RSZ-0064)
   * - 15:57
     - global route, 0 overflow on every layer (wirelength 664,217 um, T10
       671,356 um), setup +0.6 ps, hold -12.8 ps on ``free_count[1]``;
       detailed route 0 violations at 16:44
   * - 16:49
     - clock ECO (one tap moved, two nets routed again), then the timing
       rounds and the skew ECO
   * - 18:22
     - make signoff's checks, views and pins on the third round's
       database, beside the top's sign-off (see below)
   * - 18:57
     - the top's sign-off again, whole, with ``--record``, after R2's
       partition sign-off was copied in; then flat timing, the boundary
       table and the pin list, to 19:28
   * - 19:46
     - the partition's sign-off again, whole, with ``--record``, on the
       same R2 partition: SIGNOFF PASS, 27 items (setup +7.6 ps at SS,
       hold +2.5 ps at FF); its rows in runs/signoff.csv are renewed

The top's synthesised netlist in this clone was not the one that make
writes. It came from the platform's synthesis step run at 14:56 with the
cell list of the later stages (``TOP_DONT_USE``), which allows SLVT, where
``make top-synth`` passes ``TOP_SYNTH_DONT_USE``, which bars it: T11's
netlist mapped 7,594 of its 22,189 cells to SLVT, make's (run R3) none. T11's
timing therefore rests on a mapping that ``make signoff`` does not repeat;
the release run R3, built by make from the same flow, missed setup on
``noc_rdy``'s paths (runs/r3_release.rst). T11 remains a record of that
netlist, not of make's.

The first sign-off at 18:22 ran without the partition's own sign-off in the
clone's build folder, so ``levels`` failed ("no run of its own has judged
this GDS") and the power check counted the partitions as nothing
(18.63 mW). R2's partition sign-off, which judged the same GDS (the same
MD5), was copied in and the whole top sign-off run again; every main figure
but the power matched the first run's. In the same make call the
``views`` target restarted the partition's platform flow from synthesis
(its link-force step), because the clone's commit had moved files past the
partition's copied build; it was stopped in detailed route. The
partition's final database, views and GDS, which the top reads, were not
touched (times of 11:01 to 11:07), and the partition's hand-off views were
not rewritten in this run.

The timing rounds on sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Round
     - Before (setup / hold, ps)
     - Estimate after
     - Cells changed, nets routed
   * - 1
     - -37.83 / -29.49
     - +10.34 / +5.03
     - 238, 288
   * - 2
     - -16.22 / +3.27
     - +4.51 / +5.00
     - 36, 64
   * - skew ECO
     - no setup miss
     - nothing moved
     - 0
   * - 3
     - +9.79 / +4.93
     - +10.99 / +5.02
     - 3, 4

The worst setup before each round was the merge's release loop
(``u_merge/s2_dirty_any``); ``noc_rdy``'s paths stood at -1.8 ps before the
first round and were gone from the list after it. The hold cells of
20030ff inserted none in any round: the hold repair reached its margin
each time.

Results
=======

The top gives **SIGNOFF PASS** in a whole run, 28 items passing, with the
record written (runs/signoff.csv), and the partition, R2's, gives SIGNOFF
PASS in its own whole run with ``--record`` (27 items):

::

    setup/func/SS   0.010988 ns, u_merge/s1_dirty[0]$_SDFF_PN0_/QN to u_merge/s2_dirty_any$_SDFF_PN1_/D
    hold/func/FF    0.005151 ns, u_merge/s2_seq[73]$_DFF_P_/QN to u_merge/s2_equal[1]$_SDFF_PN0_/SI
    port_skew/func/SS/core_clk  0.01733 ns (at most 0.04445),
      u_noc_out/g_out[6].value[10]$_DFFE_PP_/CLK at 0.5838, mean 0.6011; 0 of 564 port registers over
    drop/VDD  0.64471 % (at most 1.5), 4.51 mV at clock_queue_gate_tap_15 (107.163, 570.24)
    drop/VSS  0.54314 % (at most 1.5), 3.8 mV at clock_queue_gate_tap_12 (107.163, 569.43)
    total     373.3 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS rsq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Flat timing (scripts/flat_timing.sh on sign-off's netlists and parasitics
of both levels) passes in both modes:

::

    mode   cor check       worst          TNS  under   boundary  under
    func   SS  setup        7.67         0.00      0      20.79      0
    func   SS  hold         5.52         0.00      0      25.16      0
    func   FF  setup      185.41         0.00      0     264.37      0
    func   FF  hold         5.15         0.00      0       6.32      0
    shift  SS  setup     5247.06         0.00      0    5247.06      0
    shift  SS  hold         5.52         0.00      0      25.16      0
    shift  FF  setup     5571.23         0.00      0    5571.23      0
    shift  FF  hold         5.15         0.00      0       6.32      0
    SS spread 79.33 ps late (earliest 602.90, latest 682.22, mean 638.71)
    FF spread 64.82 ps late (earliest 366.70, latest 431.52, mean 407.26)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - T10
     - T11
   * - top setup at SS (ps)
     - -10.1 (54 endpoints, ``noc_rdy``)
     - +11.0 (merge release loop)
   * - ``noc_rdy`` to the output registers, setup at SS (ps)
     - -10.1
     - +11.9
   * - top hold at FF (ps)
     - -7.0 (``free_count``)
     - +5.2
   * - NoC outputs, setup at SS (ps)
     - +138.7
     - +193.2 (``noc_vld``), +213.7 (``noc_data``)
   * - top port register skew, SS / TT / FF (ps)
     - 38.7 / 27.8 / 20.9
     - 17.3 / 12.0 / 9.8
   * - top static IR drop, VDD / VSS
     - 1.80% / 3.36%
     - 0.64% / 0.54%
   * - top wire length (um)
     - 610,751
     - 603,711 (recorded)
   * - top clock pin slew at TT (ps)
     - 47.4
     - 25.8
   * - top power (mW)
     - 373.0
     - 373.3
   * - flat setup at SS (ps)
     - -3.4; boundary +12.7
     - +7.7; boundary +20.8
   * - flat hold at FF (ps)
     - -13.0; boundary +0.7
     - +5.2; boundary +6.3
   * - flat hold in shift at FF (ps)
     - -14.0
     - +5.2
   * - flat core clock spread, SS / FF (ps)
     - 98.7 / 66.7
     - 79.3 / 64.8
   * - SLVT share over both levels
     - 6.59%
     - 6.62% (the top's own cells 20.01%)
   * - idle power ratio
     - 0.0890
     - 0.0953
   * - top cell area (um2)
     - 4,987
     - 4,964

Scan shift (ten chains), four-state reset, utilization (54.0%, widest
plain channel 2.4 um) and the SLVT share pass. The partition is R2's and
keeps its SIGNOFF PASS. The NoC output registers' clock arrivals lie within
17.3 ps of the top's mean at SS; the register furthest from it,
``g_out[6].value[10]``, is 17.3 ps before it. Their late arrivals at SS, with
the derate, run from 631.0 ps on average to 640.6 ps at most, against
sign-off's mean of 601.1 ps before the derate.

The worst ``noc_rdy`` path after the rounds (SS, sign-off's extraction):

::

    noc_rdy (in)                          7.1   1096.4
    input1130/Y (BUFx2)                  31.6   1128.0
    u_noc_out/place10324/Y (BUFx2)       33.8   1161.8
    u_noc_out/_08361_/Y (NOR2x2)         21.9   1183.7
    u_noc_out/noc_tree10360/Y (BUFx12f)  29.7   1213.4
    u_noc_out/noc_tree10327/Y (BUFx4f)   32.6   1246.0
    u_noc_out/hold16472/Y (HB4xp67)     108.3   1354.3
    u_noc_out/_10027_/Y (AO21x1)         26.4   1380.7
    slack (MET)                                   11.9

The delay cell on that path is a hold buffer of the flow's hold repair,
for the same register's hold from ``noc_rdy`` at FF (minimum input delay
0).

What is open
============

- T11 is not a release. It reuses R2's partition and came from make's steps
  on a clone; a ``make signoff`` from a clean clone of this flow has not
  been run.
- The hold repair of the platform's tree step and global route still stops
  short on ``free_count`` (RSZ-0064 in both); the ECO's rounds closed it,
  and the ECO's own hold cells were not needed here.
- The merge's release loop stays the tightest path (+11.0 ps at SS); round
  1 estimated +10.3 ps and its routed result read -16.2 ps, so the loop
  still needs all three rounds.
