=====================================
T1: first placement of the top
=====================================

The top was synthesised with the partition as a black box and placed with
the partition's views written from L2's placed database, one corner a session.
The die is 197.74 x 578.07 um with a 49.95 um spine, and every pin is placed
by script: 592 link pins on the outer edges level with their partition's pins,
546 NoC pins alternating M5 and M7 at the north end, and 112 pins at the south.

The top's own logic came to 19,389 cells at synthesis against the planned
14,000, and 22,291 placed (3,252 um2, 0.3% SLVT). Stock placement left the
merge's decision loop about 20 gates deep::

  before repair   WNS -95.3 ps   TNS -1,579 ps
  after repair    WNS  +1.6 ps   TNS 0
  u_merge/flight2[1] -> u_merge/s1_dirty[1]   +1.6
  noc_rdy -> u_noc_out/free_count[1]          +3.7
  u_merge/s1_dirty[0] -> u_merge/next_seq[0]  +5.4

A setup repair after detailed placement closed it. Regions for the queue, the
merge and the south-end logic were tried and dropped: the legaliser pushed the
NoC port buffers away from their pins (WNS -556 ps). Unconstrained placement
already puts the queue north, the merge between rows 2 and 3 and the fabric
logic south.

Not in this run: scan in the top, hold (ideal clocks) and the partition's
insertion delay (its views came from placement).

.. image:: img/rsq_top_placed.png
   :width: 100
