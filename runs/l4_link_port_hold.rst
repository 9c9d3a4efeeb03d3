=====================================
L4: partition with port hold mended
=====================================

Run L3 left three kinds of miss on the partition, and each had its own
cause. The hold misses started at input ports, which the tree stage had
mended to its margin with placement parasitics, and which lost up to 12 ps by
sign-off. A hook after global route now mends every path from an input port
again, with global route parasitics, to 25 ps. The output port head_data[260]
missed setup by 3.0 ps because repair stopped at zero slack, so the flow now
repairs setup to a 15 ps margin. The three M4 markers beside register files 3
and 6 did not come back in this route.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - L3
     - L4
   * - setup WNS, SS
     - -3.0 ps
     - +15.1 ps
   * - hold WNS, FF
     - -12.4 ps (cfg_pool[7])
     - -5.8 ps (scan_in)
   * - routing markers
     - 3
     - 0
   * - standard-cell area
     - 2,641 um2
     - 2,634 um2
   * - utilization
     - 53.9%
     - 53.8%
   * - IR drop
     - 1.35%
     - 1.28%
   * - clock skew, port skew
     - 32 ps, 12 ps
     - 32 ps, 19 ps

signoff on the routed database, whole run in both modes at every corner
(commit fc7e5ba)::

  slack    hold/func/FF   -0.005781 ns  scan_in to u_prefetch/raw[261]$_DFF_P_/SI
  slack    hold/shift/FF  -0.005781 ns  scan_in to u_prefetch/raw[261]$_DFF_P_/SI
  routing  6 of 6 items passed
  drc      3 of 3 items passed

The one hold miss is the chain's first flop, whose scan input the port-hold
hook leaves alone: in the flow the path also carries the functional input
budget, so its setup slack looks too small for a delay cell. The ECO stage
was tried on this database with only hold delay cells allowed. Its own
extraction saw the path at -4.3 ps, it put in no cell, and its detailed route
of an unchanged database still stopped with a connectivity break on an output
port net (head_data[539]) and a crash. The ECO stage stays outside the build.

The hand-off views give a clock insertion of 223.6 ps mean at slow (192 to
265 ps over the flops), 142.2 ps at fast and 171.5 ps typical.

.. image:: img/rsq_link_l4.png
   :width: 150
