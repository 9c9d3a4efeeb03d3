=====================================
T4: top to detailed route
=====================================

The top was rebuilt against the partition views of run L4 with the fixes of
run T3 (commit 2742427): noc_rdy at the output register's D input, root gates
opened without the link ports and swapped to ICGx4 after placement, and one
spine stage on the head path. The first attempt of the tree step stopped
with EST-0104 inside the tree balance: loads moved with connect_pin left the
placement estimate out of step, and the next delay stage's insert_buffer
refused it. Each stage now starts from a fresh estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - T3
     - T4
   * - setup WNS placed, with scan
     - +0.3 ps
     - +0.1 ps
   * - setup WNS after the tree (placement parasitics)
     - -118 ps
     - -119 ps
   * - hold WNS after the tree
     - -42 ps
     - -36 ps
   * - global route overflow
     - 252
     - 0
   * - setup / hold after global route repair
     - -
     - -8.2 ps / -17.0 ps
   * - detailed route violations
     - -
     - 0 (35 minutes on 8 threads)

After the tree the worst paths had moved into the merge's release loop::

  u_merge/flight2[1] (clock 698 ps) -> u_merge/next_seq[4] (clock 545 ps)   -119 ps

The loop's logic takes 757 ps, which fits the period; the miss is the 153 ps
between two merge registers that hang on different points of the spine's
delay lines. The tree balance aims each group's mean at the latest partition
(593 ps at slow) and every spine group stayed later than that (600 to 665 ps),
so no group could move earlier and the spread inside the groups stayed. A
single balanced tree for the spine's own registers, with the partitions'
root gates padded to it, is the fix this calls for. Global route repair and
the routed parasitics brought the setup figure to -8.2 ps.

The run did not finish: the RTL change for Icarus (commit 8739cab) touched
the top's RTL, so the flow's own dependencies started the top again from
synthesis. That rebuild, from the frozen RTL, is run T5.
