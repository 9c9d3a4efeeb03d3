=====================================
L2: partition to GDS at 52%
=====================================

The outline became 71.712 x 143.37 um (2:1): five macros and their 5.032 um
pin channels need 66.96 um of width, and the height follows from 52%. Scan
flops were swapped after floorplan and stitched after global placement, and
the flow went on through the clock tree, routing, fill and GDS in 24 min 40 s
on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Slow setup WNS / TNS
     - Slow hold
     - Fast hold
   * - placed (ideal clocks)
     - 12,882
     - 51.8%
     - -34.3 / -166
     - -8.4
     - -9.6
   * - clock tree
     - 16,150
     - 56.2%
     - +0.4 / 0
     - +14.7
     - -11.0
   * - global route
     - -
     - -
     - -23.3 / -522
     - +10.9
     - -16.1
   * - detailed route
     - 16,327
     - 56.4%
     - -34.0 / -461
     - +7.7
     - -16.3

Global routing ended with no overflow and detailed routing with no violation.
The first global route overflowed by more than 2,500 in the macro pin
channels, because 600 single-pin tie cells for the constant write masks had
been placed there. One tie now serves sixteen pins, which cleared it.

The routed setup miss is one path::

  u_skew_buf/g_macro[8].u_sram/u_macro/wmask_in[0]  required 1058.00  actual 1092.05  slack -34.05

It runs from the beat counter through the check-byte mask decode to one buffer
that drives 64 mask pins of macro 8, and hold repair added two delay cells to
it. The fast hold misses start at ports (``scan_in`` into the prefetch's raw
register, ``rel`` into its capture flop), which the repair step skips.
About 3,300 hold cells went in, mostly on scan inputs, because the chain order
ignores the clock tree's leaves.

The partition's clock insertion, read from the routed database without a
driving cell, is 215 ps mean at slow (187 to 254 ps over the flops), 137 ps at
fast and 165 ps typical. The register files are clocked at 233 ps mean at
slow, later than the flops, where earlier was intended.

Open after this run: the mask path, the port-started holds, the scan order
and the register-file clock. signoff has not been run on this database.

.. image:: img/rsq_link_routed.png
   :width: 180
