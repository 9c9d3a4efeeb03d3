=================================================
T12: why VSS dropped more than VDD at the top
=================================================

Run T12 looked for the cause of the top's uneven static drop in release 1.4
(run R6: 0.68% on ``VDD``, 0.93% on ``VSS`` at micro-bumps every 50 um a
rail), changed the grid and the required bump pattern, and measured both
rails at bump pitches of 50, 75 and 100 um. Every figure comes from copies of
R6's routed top and partition in a build folder of its own. No layout was
routed again.

Cause
=====

The two rails' grids are alike. Counted on R6's database, each rail has the
same straps on every layer but one M8 strap, and within 0.5% of the same via
cuts, and in the
NoC band (the spine above y = 560 um) ``VSS`` has more cuts than ``VDD``, so
the spine's grid is not cut short there for either rail:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Layer
     - ``VDD``
     - ``VSS``
   * - M5, M6, M7, M8, M9 straps
     - 11, 109, 57, 213, 71
     - 11, 109, 57, 214, 71
   * - V5, V6, V7, V8 cuts
     - 2,470, 538,072, 1,088,217, 1,224,963
     - 2,476, 538,520, 1,090,544, 1,230,714
   * - V6, V7, V8 cuts in the NoC band
     - 448, 2,730, 8,748
     - 476, 3,185, 10,206
   * - feed points (bumps)
     - 276 (48), rows from y = 12.5 to 562.5 um
     - 264 (44), rows from y = 37.5 to 537.5 um

The difference lies in the feed points. On R6's checkerboard the ``VSS``
rows stand 37.5 um from the south edge and 40.6 um from the north edge,
where the ``VDD`` rows stand 12.5 and 15.6 um from them. The NoC band, the
top's densest load, lies 4 to 13 um from the ``VDD`` bump at (112.5,
562.5) but 29 to 38 um from the nearest ``VSS`` bumps at y = 537.5 um.
Sign-off's drop map puts the ``VSS`` peak there:

::

    drop/VDD  0.68357 % (at most 1.5), 4.78 mV at u_link4 (38.016, 217.399)
    drop/VSS  0.92714 % (at most 1.5), 6.49 mV at clkbuf_0_u_noc_out/out_clk[4] (101.52, 571.05)

Sign-off's own analysis script, run on copies of R6's database with other
sources (as run T11's probes were), shows where the drop lies:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Sources
     - ``VDD`` worst
     - ``VDD`` band
     - ``VDD`` partition
     - ``VSS`` worst
     - ``VSS`` band
     - ``VSS`` partition
   * - R6's bumps (sign-off)
     - 4.78
     - 4.38
     - 4.78
     - 6.49
     - 6.49
     - 5.32
   * - each rail at the other's bump positions
     - 6.44
     - 6.44
     - 5.34
     - 4.94
     - 4.12
     - 4.94
   * - every M9 strap
     - 3.32
     - 3.32
     - 0.53
     - 2.99
     - 2.99
     - 0.81

Figures are in mV, the partition column giving the worst partition. With
each rail fed at the other's bump positions the figures exchange, and fed at
every M9 strap the rails are within 0.33 mV, so the grid below M9 does not
favour ``VDD``. Below M9 the one asymmetry is at the partitions: every M7
and M9 pair stood half a strap west of its line, because pdngen places a
strap by its centre and pdn.tcl counted its offsets as the strap's edge.
``VDD`` therefore landed 0.16 um and ``VSS`` 0.70 um from the partitions'
strap midpoints, and the ``VSS`` straps were not the mirror image of the
``VDD`` straps.

Grid changes tried
==================

Each change below was built by pdngen on a copy of R6's database (supply
wires removed, the changed pdn.tcl sourced) and fed at R6's 264 ``VSS``
points, the centred grid at the 253 points of the same checkerboard on its
own straps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Change
     - ``VSS`` worst (mV)
     - Tracks taken in the spine
   * - none (R6)
     - 6.49
     - M7 100 of 781
   * - M7 pairs every second mesh line in the spine
     - 6.20
     - M7 179 of 781
   * - M7 pairs at every mesh line in the spine (run T6's grid)
     - 5.99
     - M7 362 of 781
   * - M6 straps at 2.7 um
     - 6.25
     - M6 2,578 of 9,032 tracks under a strap, against 1,294
   * - M5 straps at 2.7 um in the spine
     - 6.51
     - M5 136 of about 1,040, against 64
   * - pairs centred on their lines (committed, a8243d1)
     - 6.59
     - unchanged

No grid change brings ``VSS`` near ``VDD`` on the checkerboard, because the
excess lies in the 30 to 40 um that the band's current runs on M9 and M7 to
the nearest ``VSS`` row, and M8 and M9 are already as dense as their pairs
allow. Denser M7 in the spine gains 0.5 mV at most, for the M7 that the head
AND-OR chain needs (run T6). Only the centring was kept: it costs no track
(the straps take 1,121 of the 3,090 M7 tracks before and after) and makes
the rails mirror images. Fed at every M9 strap, the partitions' drop is
0.73 mV on ``VDD`` and 0.72 mV on ``VSS`` after it, against 0.53 and
0.81 mV before.

Bump pattern
============

The integration notes now require bump rows that hold both rails, ``VDD``
and ``VSS`` alternating every half pitch, with ``VDD`` a quarter pitch west
of the block's vertical centre line and the rows centred in y. The ``VSS``
bumps are then the ``VDD`` bumps' mirror image, as the grid now is.
scripts/bump_sources.tcl writes this pattern by default, and the
checkerboard with ``BUMP_PATTERN=checkerboard``. ``make bump-pitch``
(scripts/bump_pitch_drop.sh) ran sign-off's ir check at each pitch, with
the feed points written from each database:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pattern, grid
     - 50 um
     - 75 um
     - 100 um
   * - checkerboard, R6's grid
     - 0.68%, 0.93%
     - 1.20%, 2.18%
     - 2.62%, 3.52%
   * - checkerboard, centred pairs
     - 0.69%, 0.94%
     - 1.20%, 2.20%
     - 2.59%, 3.46%
   * - rows of both rails, R6's grid
     - 0.66%, 0.68%
     - 2.70%, 2.44%
     - 3.39%, 2.56%
   * - rows of both rails, centred pairs
     - 0.66%, 0.67%
     - 2.76%, 2.66%
     - 3.03%, 2.52%

Each cell gives ``VDD`` and then ``VSS``. Only 50 um keeps the top within
its 1.5% in either pattern. At 75 um only two columns of each rail fit in
rows (a pad 93.75 um from the centre line would overhang the die), so each
partition column stands 42 um from its far rail's nearest column, and both
rails drop more than on the checkerboard. At 100 um ``VDD`` reads 0.5
points above ``VSS`` in rows, from the spine's own load, which is not a
mirror image. At 50 um in the required pattern on the centred grid the
rails differ by 0.04 mV:

::

    drop/VDD  0.66129 % (at most 1.5), 4.63 mV at u_link7 (159.728, 74.023)
    drop/VSS  0.66771 % (at most 1.5), 4.67 mV at u_link6 (38.016, 73.383)

How the run was made
====================

R6's routed top (``eco3``), the partition's ECO results and views, and the
partition's sign-off report, whose power the top's analysis takes for each
partition, were copied into the build folder. The grid was rebuilt on a
copy of R6's final database after its ``VDD`` and ``VSS`` wires and pins had
been removed; R6's own pdn.tcl, rebuilt so, gave its grid again shape for
shape. The rebuilt grid keeps R6's signal wires, which now cross some of the
moved M7 straps, so that database serves the drop analysis only. The
changed pdn.tcl was also run on a copy of R6's floorplan
(``2_3_floorplan_tapcell.odb``): it gave the same seven PDN-0110 warnings as
R6's floorplan (M5 to M6 on ``VSS`` at x = 0.96 um), and check_power_grid
found every shape of both nets connected. The platform flow's floorplan
step, run from R6's synthesis on the partition's views, built a grid equal
to the rebuilt one shape for shape, so the figures above are those of the
grid that the next build will have, and the flow's placement stages then
ran on that floorplan to 3_place.odb without an error. Sign-off's grid check on the rebuilt
database passed (7 of 7). ``signoff run signoff/rsq_top.toml --only grid,ir`` on
R6's database gave R6's figures again (grid 7 of 7, ir 2 of 2), once the
partition's sign-off report had been copied in: without it each partition
counted as 0 W and the top read 0.57% and 0.67%. scripts/bump_pitch_drop.sh
failed, as it should, on a database without a grid (bump_sources.tcl
stopped on the missing net) and on a missing database. Each pitch took
about ten minutes of sign-off's time, most of it the workload simulation
that its power check runs again.

Not run: the top's flow with the new grid beyond placement, its routing,
DRC and LVS, and its timing. The centred pairs move every M7 pair by 0.272 um, so the
integrator's build routes the top's M7 again. The via arrays use R6's cut
pitches unchanged.
