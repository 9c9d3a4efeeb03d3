=====================================
L1: first synthesis and placement
=====================================

The partition was synthesised at full size with the stock ASAP7 settings
changed as the flow's configuration states (slow corner for mapping, no adder
map, LVT for flops and clock buffers, DFFHQx4 barred), and placed in the
plan's first outline of 75.006 x 150.12 um with ten register files in two
mirrored rows.

.. list-table:: Cells after synthesis
   :header-rows: 1

   * - PREFETCH_DEPTH
     - Cells
     - Area (um2)
     - Flops
   * - 2
     - 9,728
     - not taken
     - 2,518
   * - 3
     - 10,835
     - 1,798
     - 3,082
   * - 4
     - 12,206
     - 2,089
     - 3,647

The depth-2 count was mapped with SLVT allowed and is not comparable to the
others.

Every depth lies far below the planned 25,000 cells, so the depth was set to
4, the nearest, and the planned size in the specification was corrected to
the measured count. At depth 3 the placed partition filled only 42.6% of its
core (cells, taps and macros), against the specification's 52%, and the
floorplan check failed on it. The outline was therefore derived again (run L2).

Placed timing at depth 3, with ideal clocks::

  u_prefetch/raw[129] -> u_prefetch/evt_unc   arrival 836 ps, required 854 ps, slack +18.1
  u_prefetch/win_seq[*] -> head_seq[*]         slack +23 to +28 (partition share 150 ps)

Mapped freely, 44% of the cells came out SLVT, over the specification's 32%,
so synthesis now maps without SLVT and only repair may use it.

.. image:: img/rsq_link_placed_first.png
   :width: 180
