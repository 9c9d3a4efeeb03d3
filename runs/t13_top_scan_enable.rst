==========================================================
T13: the top with a scan enable tree and true views
==========================================================

Run T13 built the top on release 1.4's partition (run R6's) with the flow of
commit 9a5bfe4: the scan enable tree, the fabric clock's outlying leaf
(35fc75b), the partitions' views with early twins but before their arcs were
pinned to their arrivals (fa55447), and no early derate on the partitions in
the flow. Its ECO rounds read the pinned views. Its power grid is release
1.4's; the centred grid came after it and was routed in T14. It was a
development run in a build folder of its own, with the flow stages at four
threads and routing at eight.

Scan enable and fabric clock
============================

The placement hook took the 281 buffers of the chain that timing-driven
placement had left on ``scan_en`` and built a tree by location: 5,884 loads,
355 leaves, 525 buffers. The tree step gave the fabric clock one outlying
leaf, for ``u_fabric_reset_sync``'s two flops at (76.0, 2.3) um, 130.3 um
from the fabric registers' median.

Sign-off's timing on the routed database before the ECO rounds (``signoff
run --only parasitics,slack,clocks,electrical``, results of the final stage):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 (R6, final)
     - T13, before the ECO rounds
   * - setup in the shift mode at SS
     - not timed (scan_en held); -1.011 ns once timed, ``scan_en`` to
       ``u_noc_out/g_out[2].value[49]``'s SE (V1)
     - +4.558 ns, ``scan_en`` to ``u_cfg_sync/xfer_stripe[2]``'s SE
   * - clock pin slew at TT
     - 28.4 ps, after a buffer in front of the fabric reset synchroniser's
       flops; 60.3 ps on them before it (R4)
     - 31.5 ps, ``g_spine_stage[0].push``, with no buffer added after
       routing
   * - setup at SS, functional
     - +7.6 ps
     - -67.4 ps in the merge, 302 endpoints (before the timing rounds)
   * - hold at FF, functional
     - +6.1 ps
     - -10.6 ps, ``u_link1/head_data[531]`` into the spine stage, 86
       endpoints (before the timing rounds)
   * - pin slew at SS
     - none over
     - 8 pins over 320 ps in the NoC queue (324.6 ps worst)

So the shift mode times ``scan_en`` with 4.56 ns to spare, and no register
clock pin needs a buffer after routing. The functional misses are those that
the timing rounds exist for: R6's top also began its first round at -39.1
ps of setup and -9.4 ps of hold.

ECO rounds
==========

The clock ECO moved one tap. The first timing round estimated +10.07 ps of
setup and +4.07 ps of hold from -85.70 ps and -4.60 ps, and routed its 2,758
nets clean. The second round began at -47.90 ps of setup (R6: -15.74 ps) and
estimated -6.99 ps after its repair, with 14 endpoints under its 10 ps
margin. Its route of 2,758 nets then left 614 violations, 372 end-of-line
keep-outs, 82 cut spacings, 71 shorts, 49 end-of-line spacings and 40 metal
spacings among the head muxes and the merge, unchanged through the router's
last passes, and the round stopped:

::

    [INFO DRT-0199]   Number of violations = 614.
    Error: eco.tcl, 154 eco: the route left 614 violations

This is the failure of release run R3 (48 violations) at a larger size. The
router repairs a marker only between nets that it routes, and one net of
each pair had kept its wires. Commit 0257f46 makes the ECO's route take the
wires off every net that a marker names and route again, twice at most, and
then every net along its guides.

The second round was run again from its start with that retry. Its router
met DRT-1231 and began the retry; the machine was then replaced while the
route still ran, and its build folder went with it, so the retry's outcome
on T13 is not known. Release 1.5's run is the first to carry the retry to
its end.

Not run: the top's whole sign-off, flat timing and the project's checks on
T13, and its third round.
