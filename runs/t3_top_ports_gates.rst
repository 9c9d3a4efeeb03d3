=====================================
T3: top without port buffers
=====================================

The top was rebuilt from synthesis against the routed partition views of
run L3, with no flow buffers on any port, the stock half-adder map off, the
output queue's entry gates enabled on every push, and the output register
gated in eight slices. Placement met timing (WNS +0.3 ps with scan). Global
route without repair, only to judge congestion, left 252 overflows, all on M2
and all from two nets::

  violation type: Horizontal congestion
      srcs: net:lnk4_vld
      comment: capacity:0 usage:1 overflow:1
      bbox = (30.2100, 285.5700) - (30.7800, 286.1400)

Over a partition the top routes on M7 alone, which is vertical, so a link
valid port at the die edge cannot reach the spine. Run T2's 107,776 overflows
had come from the link port buffers in the spine; with those gone only these
two nets remained.

After the tree, setup was -118 ps and hold -42 ps at placement parasitics::

  noc_rdy -> u_noc_out/g_out[6].u_out_gate ENA   -134.8 ps  (gate clocked at 523 ps, mean 725 ps)
  lnk2_vld -> g_link_clock[2].u_link_gate ENA     -86.2 ps  (gate clocked at 288 ps)
  u_link7/head_data -> u_noc_out/fifo_entry D     -55.3 ps  (AND-OR chain from row 4)

Each output slice gate still drove a tree of 200 ps, and each root gate, an
ICGx1, took 145 ps with a 190 ps slew to drive its partition's clock pin. The
fixes that followed: noc_rdy goes to the output register's D input and the
slice gates open on whether the register may load; the link ports no longer
open the root gates; the root gates are ICGx4.

Not taken: hold after repair, detailed route.
