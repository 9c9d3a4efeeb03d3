======================================
V1: timing views against flat timing
======================================

Run V1 wrote the partition's and the top's timing views from release 1.4's
final databases (run R6's build) with the view writer of commit fa55447, and
set them against flat timing of both levels with sign-off's netlists and
parasitics (``make view-accuracy``: scripts/view_accuracy.tcl at SS and FF,
once with the partitions as their views and once flat, then
scripts/view_accuracy.py). No layout was built.

Cause
=====

write_timing_model sets the SDC's derates aside and writes one
clock-to-output arc for each output, the late arrival's, so the early
analysis at the top read the late path. At FF the view of 1.4 put
``head_data[543]`` at 225.2 ps where the partition's derated early path
reaches the pin at 201.8 ps. Through 1.4's views the worst hold through the
head outputs of ``u_link0`` read +28.3 ps at FF, against +8.0 ps flat, and
the top's flow derated the partitions' arcs to 0.85 early to cover it.

Two more faults showed once the views were set against flat timing:

* each arc's table adds the driver's delay at each load to an arrival that
  already holds it at the real load, so the tables read late by the
  driver's own load delay, 38 ps at SS on ``lnk_crd``, which a hold delay
  cell drives;
* the checks of each input are written from underated paths, and the
  parent does not derate check arcs, so setup and hold at the inputs read
  about 13 ps kinder at FF (``lnk_data[5]``: hold 59.4 ps in the view, 72.7
  ps derated).

Fix
===

Each view session measures, after write_timing_model, every output's late
and early arrival at the SDC's load without derates, and every input's
setup and hold from derated paths with no clock uncertainty
(flow/common/view_margins.tcl). flow/common/view_arcs.py then shifts each
output arc to its late arrival and adds an early twin shifted to the early
arrival, the pair told apart by ``sdf_cond : "late"`` and ``"early"``, since
OpenSTA keeps two arcs between one pair of pins only where their sdf_cond
differ. It writes the derated setup and hold into the input arcs. The
parent derates the delay arcs like any cell, and an early analysis takes the
early twin.

Results
=======

Both sessions read the top's functional SDC without its driving cells, as
the views are written. For each pin group the row gives the pin with the
worst flat setup slack at SS and the pin with the worst flat hold slack at
FF. For an output, late and early are the clock-to-output times from the
top's clock gate that drives the instance (from the clock port for the
top), derated. For an input, late is the setup and early the hold that the
pin asks, less the clock's uncertainty.

.. list-table:: Views against flat timing, release 1.4's layout (ps)
   :header-rows: 1
   :widths: 9 20 18 7 7 8 8 8 8 8 8

   * - Level
     - Pins
     - Pin
     - Worst
     - Corner
     - View late
     - Flat late
     - Difference
     - View early
     - Flat early
     - Difference
   \* - partition
     - lnk_vld, lnk_sof, lnk_data
     - ``u_link5/lnk_vld``
     - setup
     - SS
     - 125.9
     - 123.6
     - +2.3
     - 127.8
     - 133.2
     - -5.4
   \* - partition
     - lnk_vld, lnk_sof, lnk_data
     - ``u_link5/lnk_vld``
     - setup
     - FF
     - 57.0
     - 56.7
     - +0.4
     - 98.8
     - 100.0
     - -1.2
   \* - partition
     - lnk_vld, lnk_sof, lnk_data
     - ``u_link2/lnk_data[18]``
     - hold
     - SS
     - -18.8
     - -23.1
     - +4.3
     - 129.9
     - 134.7
     - -4.7
   \* - partition
     - lnk_vld, lnk_sof, lnk_data
     - ``u_link2/lnk_data[18]``
     - hold
     - FF
     - -47.1
     - -48.2
     - +1.1
     - 98.0
     - 99.6
     - -1.6
   \* - partition
     - ``lnk_crd``
     - ``u_link2/lnk_crd[5]``
     - setup
     - SS
     - 526.8
     - 533.3
     - -6.6
     - 451.7
     - 457.6
     - -5.9
   \* - partition
     - ``lnk_crd``
     - ``u_link2/lnk_crd[5]``
     - setup
     - FF
     - 291.8
     - 293.8
     - -1.9
     - 253.2
     - 254.7
     - -1.5
   \* - partition
     - ``lnk_crd``
     - ``u_link5/lnk_crd[1]``
     - hold
     - SS
     - 497.8
     - 505.0
     - -7.1
     - 429.0
     - 435.2
     - -6.2
   \* - partition
     - ``lnk_crd``
     - ``u_link5/lnk_crd[1]``
     - hold
     - FF
     - 279.2
     - 281.4
     - -2.2
     - 241.7
     - 243.4
     - -1.8
   \* - partition
     - rst_n
     - ``u_link0/rst_n``
     - setup
     - SS
     - -68.4
     - -71.6
     - +3.2
     - 206.5
     - 199.8
     - +6.7
   \* - partition
     - rst_n
     - ``u_link0/rst_n``
     - setup
     - FF
     - -46.5
     - -49.1
     - +2.6
     - 129.7
     - 121.8
     - +7.9
   \* - partition
     - rst_n
     - ``u_link5/rst_n``
     - hold
     - SS
     - -166.0
     - -161.4
     - -4.6
     - 231.9
     - 235.1
     - -3.2
   \* - partition
     - rst_n
     - ``u_link5/rst_n``
     - hold
     - FF
     - -112.5
     - -102.6
     - -9.9
     - 135.4
     - 138.4
     - -3.0
   \* - partition
     - cfg_en, cfg_pool, rel
     - ``u_link4/rel``
     - setup
     - SS
     - 318.4
     - 315.1
     - +3.2
     - 231.7
     - 222.8
     - +8.9
   \* - partition
     - cfg_en, cfg_pool, rel
     - ``u_link4/rel``
     - setup
     - FF
     - 175.9
     - 173.2
     - +2.7
     - 134.9
     - 138.0
     - -3.0
   \* - partition
     - cfg_en, cfg_pool, rel
     - ``u_link6/cfg_en``
     - hold
     - SS
     - 125.1
     - 121.9
     - +3.2
     - 177.3
     - 180.6
     - -3.4
   \* - partition
     - cfg_en, cfg_pool, rel
     - ``u_link6/cfg_en``
     - hold
     - FF
     - 32.8
     - 30.1
     - +2.7
     - 106.9
     - 110.0
     - -3.2
   \* - partition
     - head window
     - ``u_link4/head_seq[20]``
     - setup
     - SS
     - 404.1
     - 412.6
     - -8.6
     - 337.2
     - 344.8
     - -7.6
   \* - partition
     - head window
     - ``u_link4/head_seq[20]``
     - setup
     - FF
     - 234.9
     - 238.0
     - -3.1
     - 198.5
     - 201.1
     - -2.6
   \* - partition
     - head window
     - ``u_link4/head_held``
     - hold
     - SS
     - 399.5
     - 408.6
     - -9.1
     - 346.9
     - 354.6
     - -7.8
   \* - partition
     - head window
     - ``u_link4/head_held``
     - hold
     - FF
     - 235.7
     - 238.8
     - -3.1
     - 205.4
     - 208.0
     - -2.6
   \* - partition
     - head_data, head_stat
     - ``u_link7/head_data[181]``
     - setup
     - SS
     - 454.8
     - 462.8
     - -7.9
     - 382.6
     - 390.4
     - -7.8
   \* - partition
     - head_data, head_stat
     - ``u_link7/head_data[181]``
     - setup
     - FF
     - 267.0
     - 269.8
     - -2.8
     - 226.0
     - 228.6
     - -2.6
   \* - partition
     - head_data, head_stat
     - ``u_link0/head_data[147]``
     - hold
     - SS
     - 431.7
     - 416.9
     - +14.8
     - 359.1
     - 349.5
     - +9.6
   \* - partition
     - head_data, head_stat
     - ``u_link0/head_data[147]``
     - hold
     - FF
     - 250.2
     - 241.0
     - +9.2
     - 213.2
     - 204.8
     - +8.4
   \* - partition
     - evt_\*
     - ``u_link0/evt_crc``
     - setup
     - SS
     - 452.8
     - 460.4
     - -7.6
     - 385.8
     - 394.3
     - -8.5
   \* - partition
     - evt_\*
     - ``u_link0/evt_crc``
     - setup
     - FF
     - 265.5
     - 268.7
     - -3.3
     - 231.0
     - 233.9
     - -3.0
   \* - partition
     - evt_\*
     - ``u_link4/evt_lseq``
     - hold
     - SS
     - 405.7
     - 409.9
     - -4.2
     - 347.6
     - 351.7
     - -4.1
   \* - partition
     - evt_\*
     - ``u_link4/evt_lseq``
     - hold
     - FF
     - 236.8
     - 237.7
     - -0.9
     - 204.6
     - 204.9
     - -0.3
   \* - partition
     - scan_in, scan_out
     - ``u_link0/scan_in``
     - setup
     - SS
     - 34.2
     - 39.3
     - -5.0
     - 105.9
     - 100.7
     - +5.1
   \* - partition
     - scan_in, scan_out
     - ``u_link0/scan_in``
     - setup
     - FF
     - -22.6
     - -14.2
     - -8.4
     - 90.0
     - 83.6
     - +6.4
   \* - partition
     - scan_in, scan_out
     - ``u_link7/scan_in``
     - hold
     - SS
     - 22.9
     - 18.5
     - +4.4
     - 116.2
     - 121.1
     - -4.9
   \* - partition
     - scan_in, scan_out
     - ``u_link7/scan_in``
     - hold
     - FF
     - -33.3
     - -34.4
     - +1.1
     - 99.6
     - 101.3
     - -1.6
   \* - top
     - lnk\*_vld, lnk\*_sof, lnk\*_data
     - ``lnk5_vld``
     - setup
     - SS
     - -131.7
     - -131.7
     - -0.0
     - 429.0
     - 432.2
     - -3.2
   \* - top
     - lnk\*_vld, lnk\*_sof, lnk\*_data
     - ``lnk5_vld``
     - setup
     - FF
     - -125.4
     - -123.3
     - -2.1
     - 311.1
     - 309.9
     - +1.2
   \* - top
     - lnk\*_vld, lnk\*_sof, lnk\*_data
     - ``lnk2_data[18]``
     - hold
     - SS
     - -293.7
     - -294.8
     - +1.2
     - 454.4
     - 457.2
     - -2.8
   \* - top
     - lnk\*_vld, lnk\*_sof, lnk\*_data
     - ``lnk2_data[18]``
     - hold
     - FF
     - -245.0
     - -243.5
     - -1.6
     - 328.8
     - 328.0
     - +0.8
   \* - top
     - ``lnk\*_crd``
     - ``lnk2_crd[5]``
     - setup
     - SS
     - 920.7
     - 924.7
     - -4.0
     - 795.0
     - 799.7
     - -4.8
   \* - top
     - ``lnk\*_crd``
     - ``lnk2_crd[5]``
     - setup
     - FF
     - 556.0
     - 555.2
     - +0.8
     - 482.9
     - 482.3
     - +0.7
   \* - top
     - ``lnk\*_crd``
     - ``lnk5_crd[1]``
     - hold
     - SS
     - 874.4
     - 878.7
     - -4.3
     - 758.0
     - 762.8
     - -4.8
   \* - top
     - ``lnk\*_crd``
     - ``lnk5_crd[1]``
     - hold
     - FF
     - 526.4
     - 525.8
     - +0.6
     - 457.3
     - 456.8
     - +0.6
   \* - top
     - ``noc_rdy``
     - ``noc_rdy``
     - setup
     - SS
     - -240.3
     - -240.3
     - -0.0
     - 492.6
     - 492.6
     - +0.0
   \* - top
     - ``noc_rdy``
     - ``noc_rdy``
     - setup
     - FF
     - -185.9
     - -185.9
     - -0.0
     - 339.4
     - 339.4
     - -0.0
   \* - top
     - ``noc_rdy``
     - ``noc_rdy``
     - hold
     - SS
     - -240.3
     - -240.3
     - -0.0
     - 492.6
     - 492.6
     - +0.0
   \* - top
     - ``noc_rdy``
     - ``noc_rdy``
     - hold
     - FF
     - -185.9
     - -185.9
     - -0.0
     - 339.4
     - 339.4
     - -0.0
   \* - top
     - noc_vld, noc_data, noc_side
     - ``noc_vld``
     - setup
     - SS
     - 814.9
     - 814.9
     - -0.0
     - 698.9
     - 698.9
     - +0.0
   \* - top
     - noc_vld, noc_data, noc_side
     - ``noc_vld``
     - setup
     - FF
     - 502.0
     - 502.0
     - -0.0
     - 433.2
     - 433.2
     - -0.0
   \* - top
     - noc_vld, noc_data, noc_side
     - ``noc_data[221]``
     - hold
     - SS
     - 749.4
     - 749.4
     - +0.0
     - 644.1
     - 644.1
     - +0.0
   \* - top
     - noc_vld, noc_data, noc_side
     - ``noc_data[221]``
     - hold
     - FF
     - 463.1
     - 463.1
     - +0.0
     - 401.5
     - 401.5
     - +0.0
   \* - top
     - AHB-Lite inputs
     - ``haddr[3]``
     - setup
     - SS
     - 409.3
     - 409.3
     - +0.0
     - 13.7
     - 13.7
     - +0.0
   \* - top
     - AHB-Lite inputs
     - ``haddr[3]``
     - setup
     - FF
     - 194.0
     - 194.0
     - -0.0
     - 28.3
     - 28.3
     - +0.0
   \* - top
     - AHB-Lite inputs
     - hwrite
     - hold
     - SS
     - 265.1
     - 265.1
     - -0.0
     - 64.2
     - 64.2
     - +0.0
   \* - top
     - AHB-Lite inputs
     - hwrite
     - hold
     - FF
     - 115.6
     - 115.6
     - -0.0
     - 58.4
     - 58.4
     - +0.0
   \* - top
     - AHB-Lite outputs
     - ``hrdata[9]``
     - setup
     - SS
     - 430.4
     - 430.4
     - +0.0
     - 371.8
     - 371.8
     - -0.0
   \* - top
     - AHB-Lite outputs
     - ``hrdata[9]``
     - setup
     - FF
     - 247.0
     - 247.0
     - +0.0
     - 214.3
     - 214.3
     - -0.0
   \* - top
     - AHB-Lite outputs
     - ``hrdata[1]``
     - hold
     - SS
     - 375.7
     - 375.7
     - +0.0
     - 318.1
     - 318.1
     - -0.0
   \* - top
     - AHB-Lite outputs
     - ``hrdata[1]``
     - hold
     - FF
     - 216.3
     - 216.3
     - +0.0
     - 186.1
     - 186.1
     - -0.0
   \* - top
     - scan_in, scan_out
     - ``scan_out[0]``
     - setup
     - SS
     - 1257.6
     - 1262.3
     - -4.7
     - 1091.6
     - 1099.8
     - -8.2
   \* - top
     - scan_in, scan_out
     - ``scan_out[0]``
     - setup
     - FF
     - 794.0
     - 794.5
     - -0.6
     - 677.6
     - 678.6
     - -1.0
   \* - top
     - scan_in, scan_out
     - ``scan_in[9]``
     - hold
     - SS
     - -19.9
     - -19.9
     - -0.0
     - 90.3
     - 90.3
     - -0.0
   \* - top
     - scan_in, scan_out
     - ``scan_in[9]``
     - hold
     - FF
     - -26.2
     - -26.2
     - -0.0
     - 65.2
     - 65.2
     - +0.0

The top's ports agree within 4.7 ps, and exactly where no partition lies on
the path. The partition's pins agree within 14.8 ps. The largest
differences are on the head outputs: a view takes the top's wire as a
lumped load on the block's output driver, which makes the driver slower
than the resistive wire does in flat timing. That is 14.8 ps late at SS on
``u_link0/head_data[147]``, and its early arc reads 9.6 ps (SS) and 8.4 ps
(FF) later than flat, which is kinder to hold. The top's flow therefore
derates the partitions' early arcs to 0.90, 5% below the rest
(flow/rsq_top/flow.sdc), and flat timing stays the check of hold across the
boundary.

Through the new views, on 1.4's top, the worst hold through ``u_link0``'s
head outputs reads +11.9 ps at FF (flat +8.0 ps, 1.4's views +28.3 ps).
The top's sign-off timing on R6's databases with the new views (``signoff
run --only`` the timing checks) passes every functional item at every
corner. Hold is R6's (+5.9 ps at SS, +6.1 ps at FF, inside the merge), and
setup reads +10.3 ps at SS (R6 +7.6 ps), because its worst path came
through ``u_link7/head_data[217]``, whose late arc now reads its own
arrival. The shift mode fails there on ``scan_en`` (design review H4),
which 1.4 did not time.

Not run: the views of the typical corner were written but not set against
flat timing, which has no typical session.
