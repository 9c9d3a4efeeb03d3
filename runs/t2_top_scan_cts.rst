=====================================
T2: top with scan and its clock tree
=====================================

The top was rebuilt against the partition's routed views with scan in: 4,756
flops swapped, a core_clk chain of 4,602 flops and an hclk chain of 154, with
the eight partition chains passed through to their own ports. Placement met
timing at the slow corner (WNS -1.3 ps, 23,679 cells, 2.5% SLVT) after a
repair_design with a 180 um wire limit, which buffered a 580 um scan_out wire
that had been at -428 ps.

The clock follows the plan: four BUFx16f climb the spine to its centre, an
H-tree of equal arms reaches four row taps level with the partition clock
pins, each tap drives its row's two root clock gates, and a delay line per row
clocks the spine registers late by the partition's insertion. Estimated with
placement parasitics, the spine's registers arrive at 650 ps mean at slow and
the partitions' registers at 649 ps, a flat spread of 77 ps (71 ps at fast),
inside the 100 ps limit but not measured flat with extracted parasitics.

After the tree, setup fell to -192 ps. Most of it is scan_en timed at the core
period in the flow's own SDC; with scan_en held, the worst path was -138 ps::

  noc_rdy (445 ps budget) -> u_noc_out entry clock gate enable   -138 ps
  u_merge s2_equal / s2_ahead                                     -37 ps
  partition scan_out[0..1] -> south scan ports                    -50 ps

Each output-queue entry gate is clocked about 230 ps before its 592 registers,
so its enable from ``noc_rdy`` has almost no time. That path needs a register
or another gating structure in the RTL.

Global routing failed after 30 iterations with 107,776 overflow (M2 60,052,
M4 32,666, M3 9,758), at 27% total usage. The flow's port buffers for the link
and credit ports were placed in the spine, because the 2.16 um outer channel
has no rows, so every link net crossed a partition, where only M7 is free. The
next run keeps port buffers off the ports that go straight to a partition pin,
or widens the outer strip to a few rows within the 10 um channel limit.

.. image:: img/rsq_top_cts.png
   :width: 100
