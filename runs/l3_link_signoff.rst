=====================================
L3: partition sign-off
=====================================

Two causes of run L2's misses were fixed. The check-byte write mask of
macro 8 was decoded from the beat count, so one buffer drove 64 mask pins at
the end of a long path; the word that the next beat completes is now a one-hot
register beside the count, and the mask comes straight from flops. The scan
chain had been stitched by location alone, so most consecutive flops sat on
different clock leaves and hold repair filled the scan inputs with delay
cells; the chain is now ordered by clock leaf and stitched again after the
tree. Each register file also got its own clock buffer, where one buffer had
driven a row of five at 300 ps of slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - L2
     - L3
   * - chain neighbours on one clock leaf
     - 833 of 3,646
     - 3,393 of 3,654
   * - hold delay cells
     - 3,187
     - 686
   * - standard cells (no fill, taps or macros)
     - 16,365
     - 13,761
   * - setup WNS at SS (sign-off)
     - -34.0 ps
     - -3.0 ps (output port only)
   * - hold WNS at FF (sign-off)
     - -14.7 ps
     - -12.4 ps
   * - IR drop, worst rail
     - 2.11%
     - 1.35%
   * - utilization (sign-off)
     - 56.4%
     - 53.9%

signoff on the routed database, the whole run in both modes at every corner,
gave SIGNOFF FAIL with 18 checks passing, among them drc, lvs, gatesim,
clocks (skew 32 ps, port skew 12 ps, clock-pin slew 25 ps), power, grid and
coverage. The misses::

  slack    output_setup/func/SS  -0.003026 ns  u_prefetch/head_data[260] to head_data[260]
  slack    hold/func/FF          -0.012353 ns  cfg_pool[7] to cfg_pool_q[7]/D
  routing  Short/M4              inst u_skew_buf/g_macro[3].u_sram/u_macro and u_skew_buf/net3084
  routing  Metal_Spacing/M4      inst u_skew_buf/g_macro[6].u_sram/u_macro and net433
  mutants  all                   25 of 30 caught (at least 26)

The hold misses start at ports, where the flow's repair does not act. An ECO
stage on the routed database was written to clear them and the three markers;
its detailed route reported about 455,000 violations and crashed, so it is not
part of the flow yet and the final database is the flow's routed one.

The partition's clock insertion from its hand-off views is 246 ps mean at slow
(215 to 291 ps over the flops), 157 ps at fast and 189 ps typical; the register
files are now clocked earlier than the flops (130 ps at slow).

.. image:: img/rsq_link_l3.png
   :width: 180
