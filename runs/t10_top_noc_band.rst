=====================================================
T10: the NoC output registers beside their pins (top)
=====================================================

Run T10 rebuilt the top from synthesis to its sign-off, on the partition of
the release run R2, to close the top's one failing sign-off item in R2, the
port register skew, and the flat hold across the boundary.

Causes in run R2
================

``noc_rdy`` has 445 ps of input delay, and every NoC output register loads on
``out_free = ~noc_vld | noc_rdy``. R2's global placer spread the 544 output
registers over the whole output queue, 90 um deep below the north edge, and
put ``noc_vld`` and the queue's pointers and counts at the queue's south
end. ``noc_rdy`` ran 51 um from its pin to its first buffer, 51 um more to
the OR gate of ``out_free``, and back north through four buffers to the
enable gates, 348 ps from the port at SS. With the output groups clocked one
delay stage after the aim it kept +0.5 ps, and the skew ECO moved
``g_out[1]`` a stage further. The output registers stood 40 to 69 ps after
the top's mean clock arrival at SS, over the window of 44.5 ps:

::

    port_skew/func/SS/core_clk  0.069464 ns (at most 0.04445),
      u_noc_out/g_out[1].value[47]$_DFFE_PP_/CLK at 0.6937, mean 0.6242;
      148 of 564 port registers over

Flat hold failed on the partitions' ``head_data`` outputs into the spine
stage, -13.1 ps at FF, where the top's timing through the views read
+5.0 ps. The partition's views carry one clock-to-output arc for each output,
the slowest path's, without derates: ``head_data[543]`` reads 225.2 ps at FF
in the view and 201.8 ps on the partition's derated early path (R2's
partition, timed alone at FF). The top's hold repair therefore saw no miss.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Commit
     - Change
   * - ab74b49
     - flow/rsq_top/noc_place.tcl fixes the 544 output registers, and the 19
       registers that also capture ``noc_rdy``, in a band of 34 rows along
       the north edge of the spine before global placement, in pin order on
       every other slot. flow/rsq_top/noc_cone.tcl moves each register's
       AO21 and OA211 beside it after global placement. The output groups
       are no longer lagged.
   * - c252222, df39808
     - The skew ECO keeps each group of port registers 8 ps inside the port
       register window at the slow and fast corners, and takes the part of
       a move that the window allows.
   * - d2ee00a
     - The top's flow constraints derate the partitions' arcs by 0.85 early,
       so that its hold repair sees the head outputs about as flat timing
       does. Sign-off reads the views as they are.

How the run was made
====================

The run used a clone of febca61 with its own build folder. The flow changes
of ab74b49 to d2ee00a were copied into it before they were committed, and it
took those commits at 10:39, during global route, and df39808 at 13:22,
before the skew ECO ran again; the copied files and the commits were the
same. R2's partition, whose files have not changed since
f0c20b6, was copied in with its sign-off; its file times were moved past the
clone's checkout so that make takes it as built. The top ran through the
platform flow's stages on four threads (eight for routing), then ``make
top-eco TOP_BUILT=1`` and make signoff's last two steps, as run R2 did:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Time (UTC)
     - Event
   * - 10:05
     - the top's placement with the band, the first form: the OA211 of
       each register stayed among the queue's entries (up to 90 um south,
       through a wire buffer); ``noc_rdy`` read +1.0 ps at placement with
       ideal clocks, as R2's placement did (+1.3 ps)
   * - 10:21
     - placement again with noc_cone.tcl, then the tree step: ``noc_rdy``'s
       worst path takes 275 ps from the port (R2: 348 ps at sign-off)
   * - 10:39
     - global route, 0 overflow on every layer (wirelength 671,356 um, R2
       633,266 um); detailed route 42 minutes, 0 violations
   * - 11:26
     - the platform's finish step started over from synthesis, because
       the clone took commits c252222 and d2ee00a between stages; it was
       stopped at placement and the final step run alone on the routed
       database. Synthesis, floorplan and the first two placement steps
       ran again, with the same inputs.
   * - 11:39
     - clock ECO, timing rounds 1 and 2
   * - 13:20
     - the skew ECO refused the two stages that ``g_out[1]`` wanted; it was
       stopped, df39808 lets it take one, and the skew ECO and the third
       round ran again from round 2's database
   * - 14:11
     - the third round's routed top written; sign-off, the project's
       checks, views and pins, then flat timing

Results
=======

Sign-off of the top gives SIGNOFF FAIL, with 25 items passing. ``clocks``
now passes, and its pending row must go:

::

    port_skew/func/SS/core_clk  0.038748 ns (at most 0.04445),
      u_noc_out/g_out[3].value[15]$_DFFE_PP_/CLK at 0.6572, mean 0.6184;
      0 of 564 port registers over
    setup/func/SS  -0.010127 ns, noc_rdy to u_noc_out/g_out[2].value[38]$_DFFE_PP_/D;
      54 of 12351 endpoints miss
    hold/func/FF   -0.006972 ns, noc_rdy to u_noc_out/free_count[2]$_SDFF_PN1_/D;
      2 of 12344 endpoints miss
    ir drop/VSS    3.3623 % (at most 1.5), 23.5 mV at u_noc_out/g_out[3].value[18]$_DFFE_PP_
    record wire_length_um  6.1075e+05, recorded as 5.7433e+05 (within 1.15e+04)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R2
     - T10
   * - top port register skew, SS / TT / FF (ps)
     - 69.5 / 53.0 / 43.8
     - 38.7 / 27.8 / 20.9
   * - top setup at SS (ps)
     - +0.5
     - -10.1 (54 endpoints, ``noc_rdy``)
   * - top hold at FF (ps)
     - +5.0
     - -7.0 (2 endpoints, ``noc_rdy`` into ``free_count``)
   * - NoC outputs, setup at SS (ps)
     - +64.1
     - +138.7
   * - top static IR drop, VDD / VSS
     - 0.37% / 0.68%
     - 1.80% / 3.36%
   * - top wire length (um)
     - 574,330 (recorded)
     - 610,751
   * - flat setup at SS (ps)
     - +1.9
     - -3.4 (19 endpoints, ``noc_rdy``); boundary +12.7
   * - flat hold at FF (ps)
     - -13.1 (237, ``head_data``)
     - -13.0 (2, ``noc_rdy`` into ``free_count``); boundary +0.7
   * - flat hold at SS (ps)
     - -18.6 (127)
     - +6.8
   * - flat core clock spread, SS / FF (ps)
     - 142.8 / 87.1
     - 98.7 / 66.7
   * - top clock pin slew at TT (ps)
     - 48.6
     - 47.4
   * - top power (mW)
     - 372.6
     - 373.0
   * - SLVT share over both levels
     - 3.42%
     - 6.59% (the top's own cells 19.8%)
   * - idle power ratio
     - 0.0908
     - 0.0890

The partition is R2's and keeps its SIGNOFF PASS. Scan shift, four-state
reset, utilization (54.0%) and the channels pass. Flat timing in the shift
mode passes setup, and hold at SS (+20.1 ps); at FF it misses hold by
14.0 ps on the same two ``free_count`` endpoints. CI passed on a clean clone
of df39808 with an empty HOME in 610 s.

The flat hold misses of R2 across the boundary are gone: the head outputs
into the spine stage keep 152 ps at FF, more than the derate of 0.85 needed.
The spread passes at SS by 1.3 ps.

What is open
============

- ``noc_rdy``'s setup. The band shortened the route (275 ps from the port
  after the tree step, against R2's 348 ps at sign-off), but the rounds
  left the out_free tree's last stages at BUFx3 driving 15 to 20 fF, and
  the OA211 after them takes about 90 ps at SS. The skew ECO took one of
  the two stages that ``g_out[1]`` wanted, and none for ``g_out[2]`` and
  ``g_out[4]``, whose estimates stood 42.0 and 36.6 ps after the mean
  against the 36.5 ps that its 8 ps margin allows. Sign-off then read them
  at most 38.7 ps after the mean, so the margin can be smaller.
- ``free_count``'s hold at FF: its input minimum delay of 0 ps meets the
  queue branch's late clock, and the repair left 2 endpoints in each round
  (RSZ-0064), since the first buffers after the port also carry the
  setup-critical enables.
- IR drop. The band began in the top row of the core, so its upper seven
  rows lay in the channel between the partitions' top edge (575.9 um) and
  the die edge, whose rails are fed only from the sides. The drop there
  reached 23.5 mV on VSS (3.36%), against 3.7 mV in the spine's rows just
  below, read from sign-off's VSS voltage map by 5 um of height in the
  spine:

  ::

      y (um)   560   565   570   575
      mV       0.9   3.5   3.7   23.5

  noc_place.tcl now starts the band below the partitions' top edge; no
  layout has been run with that yet.
- The record of the wire length moved with the placement, 6% over R2's.

The release stays 1.1 (run R2): T10 reuses R2's partition and came from
make's steps on a clone that took commits between stages, and its top fails
on more items than R2's.
