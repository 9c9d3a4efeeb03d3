=====================================================
R3: the release run of 1.2, make signoff on a clone
=====================================================

Run R3 is ``make signoff`` on a clean clone of the repository, with its own
build folder, on this machine (15 cores, 47 GB). It rebuilt both levels from
their sources to GDS, ran the partition's timing ECO and the top's clock ECO,
three timing rounds and useful-skew ECO, ran ``signoff run`` whole on each
level, then the project's checks, the hand-off views, the pin assignment and
the boundary table. Nothing was run by hand inside the clone.

How the run went
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Time (UTC)
     - Commit
     - Event
   * - 20:10
     - bae0e00
     - clean clone, ``make signoff`` started
   * - 20:37
     - 466a972
     - the clone took the commit that feeds the top's static drop analysis
       at micro-bumps (signoff/rsq_top.bumps.toml), during the partition's
       timing ECO; it changes only the top's sign-off configuration, its
       generator and documents, which no step before the top's sign-off reads
   * - 20:39
     - 466a972
     - the partition's abstract written (synthesis to GDS 23 minutes, its
       ECO 5); the top's flow and the partition's sign-off start side by side
   * - 20:51
     - 466a972
     - the partition's sign-off: **SIGNOFF PASS**, 28 items
   * - 20:59
     - 466a972
     - the top's global route: overflow 0; setup -10.5 ps after repair on
       ``noc_rdy`` into ``u_noc_out/g_out[4]``
   * - 21:40
     - 466a972
     - the top's detailed route (40 minutes, 0 violations) and final
       database
   * - 21:57
     - 466a972
     - the clock ECO on sign-off's extraction: one tap moved (the spine
       branch's line from stage 5 to 6), two nets routed again
   * - 22:25, 22:51
     - 466a972
     - timing rounds 1 and 2 (below): neither mended ``noc_rdy``'s paths
       into the NoC output registers
   * - 23:19
     - 466a972
     - the useful-skew ECO moved the taps of ``g_out[2]``, ``g_out[3]``,
       ``g_out[4]`` and the spine stage one stage later; ``g_out[1]``
       stayed, since its port registers would have stood 37.3 ps after the
       top's mean at SS, past the window less its margin
   * - 23:38
     - 466a972
     - timing round 3: its repair left setup at -41.2 ps; its detailed
       route stopped on a pin with no access point (DRT-1231,
       ``u_noc_out/fifo_entry[2648]/SI``), and the fallback in
       eco_util.tcl took the wires off every signal net and routed the whole
       top again (32 minutes)
   * - 00:26
     - 466a972
     - that route ended with 48 violations (17 cut spacing on V3, 12
       end-of-line keep-out, 9 metal spacing, 8 shorts, 2 end-of-line
       spacing), all on ``head_bus`` nets beside the partitions' pins at
       x = 74.6 and 122.5 um; the ECO wrote eco_failed.odb and stopped, and
       ``make signoff`` ended with exit status 2 before the top's sign-off
The partition is the same as R2's and T11's: its synthesised and final
netlists are byte for byte equal to those of R2's partition, and its clock
insertion and spread are the same (253.8 ps mean at SS, 63.0 ps spread).

Outcome
=======

* **Partition:** SIGNOFF PASS, 28 items, in a whole ``signoff run``: setup
  +7.6 ps at SS, hold +2.5 ps at FF, static drop 0.84%, power 44.3 mW
  (39.2 mW of it register files), clock pin slew 34.7 ps, port register
  skew 13.9 ps, mutants 93.3% and 95.0%. Every figure equals R2's.
* **Top:** no final database. ``make signoff`` stopped in the third timing
  round, so the top's sign-off, the project's checks, flat timing, the
  views, the pins and the boundary table did not run. The last timing
  figure is the third round's estimate after its repair, on sign-off's
  extraction of the skew ECO's database: setup -41.2 ps at SS (52
  endpoints under 10 ps), hold +5.05 ps.
* **No release was cut.** Release 1.1 (run R2) stays the last release.

The top's stages
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - global route
     - overflow 0; after repair setup -10.5 ps on ``noc_rdy`` into
       ``u_noc_out/g_out[4].value[11]``, hold +10.1 ps
   * - detailed route
     - 0 violations, 40 minutes
   * - clock ECO
     - target 649.8 ps slow, 364.4 ps fast; one tap moved
   * - timing round 1
     - before: setup -37.9 ps (211 endpoints under 10 ps), hold -2.2 ps;
       after its repair: -27.7 ps, +5.0 ps; 381 cells, 772 nets routed
       again
   * - timing round 2
     - before: -44.9 ps (230 under 10 ps), +3.9 ps; after: -31.5 ps,
       +5.1 ps; 112 cells, 167 nets
   * - skew ECO
     - 73 setup misses in 5 clock groups; 4 taps moved one stage
   * - timing round 3
     - before: -41.2 ps (72 under 10 ps), hold -10.0 ps (327 under 5 ps,
       from the moves); after: -41.2 ps on ``noc_rdy`` into
       ``u_noc_out/g_out[1].value[32]``, +5.05 ps; 716 cells, 775 nets;
       routing failed (above)

Cause of the setup miss
=======================

On sign-off's extraction of the clock ECO's database, the worst ``noc_rdy``
path (-35.4 ps at SS into ``u_noc_out/g_out[4].value[11]``) ran from the OR
gate of ``out_free`` at the north edge through its buffer tree to an OA211
at y = 454.4 um, and from there 114 um north to the AO21 beside the
register at 568.6 um: the OA211 drove 25.7 fF with a 121.7 ps slew, and the
AO21 took 92.2 ps. noc_cone.tcl had moved 1,088 gates beside the 544
registers, as in T11, but where the timing-driven global placer had put a
buffer between an OA211 and its AO21 it moved the buffer in the OA211's
place; the removal step then took the buffer out, and the OA211 stayed
among the queue's entries. Sizing cannot recover a 114 um wire, so the
timing rounds did not mend these paths, and the skew ECO could move only
three of the four output groups within the port register window.

T11 passed with the same script because its synthesised netlist was not
make's: it came from the platform's synthesis step run with the later
stages' cell list, which allows SLVT (7,594 of 22,189 cells, against none in
R3), and its faster gates covered the same kind of wire (see
runs/t11_top_noc_trees.rst).

Commit 91f297e makes noc_cone.tcl walk through chains of one-load buffers to
the logic gate behind them. A trial on R3's synthesised netlist and
floorplan, run through the platform flow's placement, tree and global route
steps (not ``make signoff``), gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - trial with 91f297e
   * - buffers walked through by noc_cone.tcl
     - (not counted)
     - 101
   * - ``noc_rdy``'s worst path into an output register at placement,
       clocks ideal, placement parasitics
     - +26.4 ps
     - more than +50 ps (not among the five worst ``noc_rdy`` endpoints,
       the fifth at +50.4 ps)
   * - setup after the tree step's repair
     - -26.2 ps (``g_out[4]``)
     - +0.1 ps (the merge's ``s2_dirty[6]``)
   * - global route overflow
     - 0
     - 0
   * - setup after global route's repair
     - -10.5 ps (``g_out[4]``)
     - +1.5 ps (the merge's ``s2_dirty[6]``)
   * - hold after global route's repair
     - +10.1 ps
     - +5.1 ps (margin 10 ps not reached, RSZ-0064; the ECO's hold step
       covers it)

The release run that follows, R4, is ``make signoff`` on a clean clone of
91f297e.

Routing failure in the third round
==================================

The detailed router stopped on a pin with no access point on a net that the
round had not touched, and the fallback that routes every net again did not
converge: it held 48 violations over its last iterations, all on
``head_bus`` nets at the partitions' pins. R3's first detailed route of the
same nets had ended clean, and no earlier ECO round had needed the
fallback. The cause has not been found; a narrower retry, taking the wires
off the nets of the pins named in DRT-1231 only, is the next step.

Wall time
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition, synthesis to abstract, with its ECO
     - 29 min (20:10 to 20:39)
   * - partition sign-off, whole
     - 12 min (20:39 to 20:51, beside the top's flow)
   * - top, synthesis to global route
     - 20 min (20:39 to 20:59)
   * - top, detailed route and final
     - 41 min (20:59 to 21:40)
   * - clock ECO
     - 17 min (21:40 to 21:57)
   * - timing rounds 1 and 2
     - 28 and 26 min
   * - skew ECO, with its extraction
     - 28 min
   * - timing round 3, failed
     - 67 min (23:19 to 00:26), 32 min of it the full route

The run took 4 hours 16 minutes and did not reach the top's sign-off. From
23:38 to 00:26 the next release run's partition sign-off and placement were
held stopped beside it, so that the two runs' detailed routes would not
share the machine's memory; no step of R3 was stopped.

Layout
======

.. image:: img/rsq_top_r3.png
   :width: 220

The routed top of run R3 before its ECOs (the platform flow's final GDS,
21:45), M1 to M4 only (scripts/layout_image.py). No later top GDS was
written.
