===========================
Goslarite-RSQ specification
===========================

Goslarite-RSQ restores global order across the eight die-to-die links of one
port of a chiplet accelerator's I/O die. The transmitter stripes one flit
stream over the links, and every flit carries a 12-bit global sequence number.
Each link has its own hardened partition ``rsq_link``, which assembles the
flits, checks them, protects the payload with SEC-DED and buffers them. The
spine ``rsq_top`` releases the flits one per cycle, in global order, onto a
512-bit valid/ready stream to the accelerator NoC, and returns one credit on
the link for each flit that leaves. The block is built in ASAP7 with
``core_clk`` at 1.125 GHz (889 ps) and an AHB-Lite slave on ``hclk`` at
400 MHz. The ports, formats and registers are given in the Goslarite-RSQ
interface, and this page derives the sizes, rules and margins behind them.

Measured figures on this page name their run. The release run of 1.4 is R6
(runs/r6_release.rst), a ``make signoff`` on a clean clone. It rebuilt the
final databases of the release run R5 byte for byte (the final netlist and
DEF of every stage). Its partition's final netlist is byte for byte that of
release 1.1's run R2, so every partition figure that names R2 is also R6's.
Its top is R4's up to the second timing round and R5's after it, so top
figures that name R4 up to that round, or R5, are R6's too. Figures of the
top that name R2 are release 1.1's. R6's top figures (setup +7.6 ps at SS,
hold +6.1 ps at FF, port register skew 14.7 ps at SS, static drop 0.68% and
0.93% at micro-bumps, clock pin slew 28.4 ps at TT, power 372.5 mW, core
clock spread 91.6 ps at SS across both levels) are in its record and in the
README's table of targets.

Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 46

   * - Level
     - Module
     - Instances
     - Units
   * - link partition, hardened
     - ``rsq_link``
     - ``u_link0`` to ``u_link7``
     - ``rsq_link_rx``, ``rsq_crc32``, ``rsq_secded_enc``,
       ``rsq_secded_dec``, ``rsq_skew_buf``, ``rsq_prefetch``,
       ``rsq_credit``, ten ``rsq_sram_2p``, ``rsq_clock_gate``
   * - top (spine)
     - ``rsq_top``
     - one
     - ``rsq_merge``, ``rsq_head_mux``, ``rsq_noc_out``, ``rsq_ahb_regs``,
       ``rsq_cfg_sync``, ``rsq_err_count``, ``rsq_reset_sync``,
       ``rsq_sync_2ff``, one root ``rsq_clock_gate`` per partition

A partition writes each flit into one slot of a 128-slot skew buffer made of
ten 128x64 two-port register files (``fakeregfile_128x64``). Entry N of every
macro belongs to slot N. Macros 0 to 7 hold payload words 0 to 7, macro 8
holds their eight check bytes, and macro 9 holds the header, its seven check
bits and the link sequence mismatch flag. A slot is committed when the CRC of
its flit is good and is freed when the prefetch reads it. The prefetch keeps
``PREFETCH_DEPTH`` (4) decoded heads and shows their sequence numbers to the
spine as a window. The sizing parameter may lie between 2 and 4, and the
first synthesis set it (see Size).

Latency
=======

Cycles are counted from the cycle in which beat 8 of a flit is on
``lnkN_data``, for a flit that is the oldest in the block and meets no
contention. Every figure runs from port to port.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Partition
     - Spine
   * - 0
     - beat 8 on the link port, captured by the input register at the end
       of the cycle
     -
   * - 1
     - CRC compared on the input register's output, payload word 7 and its
       check byte encoded and written, slot committed
     -
   * - 2
     - prefetch sees the committed slot and issues the read
     -
   * - 3
     - read data captured raw
     -
   * - 4
     - SEC-DED decode, head written into the window
     -
   * - 5
     - window on the ``head_`` pins
     - merge matches the head with next, decision registered
   * - 6
     - ``rel`` captured at the boundary
     - strobe on the ``rel`` pin
   * - 7
     - head moved into the head data register, window shifted, credit
       registered
     -
   * - 8
     - head on ``head_data``, credit on ``lnk_crd`` and ``lnkN_crd``
     - AND-OR chain from row 4 to row 1, head captured by the output
       register (or by the FIFO while it holds flits)
   * - 9
     -
     - ``noc_vld`` high, handshake at the end of the cycle

Without a spine stage the last link beat reaches ``noc_vld`` in 9 cycles, against the
specification's limit of 12. The CRC compare must use the input register's
output in cycle 1 with no stage between, because a stage there would cost a
cycle of that margin. The release strobe at the partition's ``rel`` pin
(cycle 6) reaches ``lnk_crd`` in 2 cycles, against the limit of 5. The
partition's testbench measures it at those two pins for every release of
every run (see Verification). At the top ports the credit shows before the
flit's handshake, one cycle before it without a spine stage and two with the
stage below. The top testbench's handshake-to-credit figure is therefore −2
for an uncontended flit (run R2) and more negative under backpressure.

Layout may add at most two pipeline stages on the spine's head path, which
gives 11 cycles. Each stage also adds one entry to the output queue. The
layout uses one (``SPINE_STAGES`` = 1), because the AND-OR chain from row 4
to the output queue's 3,264 entry and output register inputs missed setup by
up to 55 ps in a single cycle (runs T3 and T4). The stage register takes the
chain's output at the end of cycle 8, so ``noc_vld`` rises in cycle 10 and
the queue has 7 entries. The testbench measures 10 cycles from the last beat
to ``noc_vld`` (run R2).

Merge
=====

Release loop
------------

The merge holds next, the global sequence that it expects. In every cycle it
looks, for each link, at the window entry that follows the releases still in
flight to that link (the front). If a front is valid, its header is not
uncorrectable and its sequence equals next, and the output queue has a free
slot, the merge releases that link and next moves on by one. Equality is
enough in this loop, because the transmitter's window (see the rules at the
end of this section) makes the next one in order always the oldest. The
wraparound comparison of the fronts runs beside the loop and is used only
for stale heads and gaps.

The merge compares every link that shows a front, enabled or not, so a
disabled link's buffered flits are still released in order. After a core
reset it loads next from START_SEQ when the first link enable rises.

Window and releases in flight
-----------------------------

A decision registered at the end of cycle t is on the ``rel`` pin in t+1,
pops the head at the end of t+2 and shows in the window in t+3. The merge
therefore decides in t+1 and t+2 without seeing the effect of t. It counts,
per link, the strobes of the two previous cycles (0, 1 or 2) and uses that
count as the index into the window, so it reads only entries 0 to 2. The
in-flight count never exceeds 2, because a strobe older than two cycles
already shows in the window.

The prefetch issues the read for a freed entry in the cycle of the pop, so the
refilled entry is on the pins in t+5. With four entries, one link can be
strobed in four consecutive cycles (the fourth strobe reads, at index 2, the
entry that was entry 3 before the first pop), and gives at most
``PREFETCH_DEPTH`` releases in any five consecutive cycles. Striped traffic
needs one release from a link in every eight, so the bound matters only when
one link drains a backlog alone.

Output queue
------------

The queue is the output register and a five-entry FIFO behind it. A flit
goes straight into the output register when the FIFO is empty and the
register is free. ``noc_rdy`` drives the output register, the FIFO's read
pointer and the free-slot count, all at the north end and outside the merge
loop. A decision takes a queue slot at once. The flit is handshaken at the
end of cycle d+4 for a decision in cycle d, the free-slot count at the queue
shows the slot again in d+5, and the merge's registered copy of it in d+6.
The merge subtracts its own decisions of the two previous cycles, which that
copy has not seen yet. A slot is therefore held for the six decision cycles d
to d+5, and the queue has 6 entries so that the merge can decide in every
cycle while ``noc_rdy`` is high. This is the decision-to-handshake distance
of 4 cycles plus the two registers of the free-slot count. Each pipeline
stage added on the spine's head path (``SPINE_STAGES``) adds one to the
distance and one entry to the queue.

After a long stall all 6 entries are full. When ``noc_rdy`` rises, the queue
drains one flit per cycle, the merge sees the first freed slot two cycles
later, and the flit it then decides is on the NoC port four cycles after
that, just as the sixth stored flit has left. The stream therefore shows
one handshake in every cycle after a stall, and ``drain_after_stall`` finds
no bubble (run R2).

The merge releases at most one flit per cycle, and eight links that each
deliver one flit every nine cycles offer 8/9 of a flit per cycle. The
sustained rate is therefore 888.9 flits per 1,000 cycles, 512 Gb/s of
payload. The workload run measures 888.9, and 888.9 again with ``noc_rdy``
low one cycle in 100 (run R2).

Discards and gaps
-----------------

A front is stale when its wraparound distance from next, (front − next) mod
4096, is 2,048 or more, which means that it is older than next (a late flit
after a skip, or a duplicate). A stale front and a front with ``head_bad``
are discarded by a release strobe whose head the queue does not take. The
partition frees the flit and returns its credit, and DISCARDS counts it. A
head with ``head_bad`` is also counted by the partition as uncorrectable.
Discards need no queue slot.

In each cycle the merge sends at most one strobe to a link, and at most one
release and one discard in all, each to the lowest-numbered link that
qualifies. A front with ``head_bad`` is discarded on the indexed
``head_bad`` bit in the cycle loop, and a stale front on a verdict of the
comparison. A front that matches next is never discarded, and a jump over a
gap acts only in a cycle in which no front matches.

A gap is skipped when the comparison finds no stale, bad or matching front,
at least one front ahead of next, and either of these:

* every link in the stripe mask, and every link that is enabled or still
  holds flits, shows a front ahead of next,
* the gap timeout has expired.

Discards therefore always come before a skip, and a skip needs a front. With
no front anywhere the merge waits, however long the timeout has run. The
skip moves next to the oldest front ahead of it (the smallest distance, the
lower-numbered link on a tie). GAPS counts one per skip, and the next
released flit carries ``noc_side[31]``. Since stale fronts are discarded
first, a skip never goes back.

The gap timer counts ``core_clk`` cycles in which some front is valid, the
queue has a free slot and no front matches next. A release, a skip or a
cycle with no front restarts it, so backpressure never causes a skip.
While GAP_TIMEOUT is 0 the timer keeps counting, and only the skip is off.
With fronts waiting and ``noc_rdy`` high, the flit after a timeout skip is
handshaken GAP_TIMEOUT + 9 cycles after the flit before the gap.

The stripe mask (CTRL[15:8]) lists the links over which the transmitter
stripes. A link in the mask that shows no front blocks the immediate skip,
so a link that is still waiting for its enable, or is being retrained, never
lets the merge skip its flits.

The comparison is pipelined over three cycles. It samples the fronts and
next, computes the distances, and registers its verdicts, which act in the
third cycle after the sample. To avoid acting on an old sample, a stale
verdict acts only if that link has had no strobe since the sample. A jump
acts only if no link has had a release or a discard, no front has become
valid since the sample, and next has not moved (by a release, a jump or the
load of START_SEQ). A verdict that fails this test is dropped, and a later
sample decides again. Without the interlock, a stale front seen in three
successive samples would discard the two good heads behind it, and a missing
flit that reached an empty window during the comparison would be discarded
by the jump that followed.

The merge relies on three rules of the link layer and of software:

* the transmitter sends no sequence 2,048 or more ahead of the oldest
  sequence that the block has not yet released, discarded or skipped,
* software takes the transmitter's link down with or before a disable, and
  retrains it before the next enable,
* a link leaves the stripe mask only when the transmitter has nothing left
  for it.

The two Murphi models check the merge under these rules (``make model``). The
message model has two links, pools of two flits, a window of two, a 3-bit
sequence space, one fault and one disturbance (a disable, a stripe mask
removal or a core reset) in each run. It leaves out a disable in the middle of
a flit, credits in flight at a link reset and a change of the pool. The merge
pipeline model has two links, a prefetch depth of 3, a 3-bit sequence space
and every link in the stripe mask, and takes the gap timer as an input. At
that size the queue-rate invariant holds without being exercised, so the
workload run carries it. The models found that the timer must stop while a
front matches (a timeout during backpressure jumped over a flit waiting for a
slot), that a skip must wait for pending discards (a timeout lost the good
replay behind a bad header), and that a new front must cancel every comparison
in flight.

Credits
=======

Credits are counted in flits. Each partition keeps two counts:

* T, the credits that the transmitter holds. A grant adds to T and each flit
  that starts takes one from it.
* H, the flits that the partition holds, in assembly, in the skew buffer and
  in the prefetch. A flit that starts adds one, and a release or discard
  strobe or a drop (for a bad CRC, for framing or at a disable) takes one.

While the link is enabled, the partition grants on ``lnk_crd``, as one count
in each cycle, whatever brings T + H up to the pool. In steady state this is
one credit for each release, discard or CRC drop. A release frees its credit
when the strobe pops the head, because the flit has then left both the skew
buffer and the prefetch. A transmitter may start a flit in the cycle after a
credit shows on ``lnk_crd``.

A flit that starts while T is zero breaks the credit contract. It is dropped
without any write, counted as an overflow, and returns no credit, so stored
flits are never overwritten. Since T + H never exceeds the pool of at most
128, the flits in the skew buffer never exceed its 128 slots, and the write
pointer never meets an unread committed slot.

Disabling a link acts as a link reset, so the partition sets T to zero and
grants nothing until the next enable. When the partition sees its enable
fall, it drops the flit in assembly, because by the link rules the link is
down and the rest of the flit cannot come. The dropped flit frees its credit
and is not counted as a framing error. A flit whose last beat arrives in that
same cycle completes as usual instead. The link's buffered flits are still
released in order. A flit that starts while the link is disabled finds no
credit and is an overflow. When the partition sees its enable rise, it
samples ``cfg_pool`` and, with T at zero, grants the pool less H. If the new
pool is smaller than H, frees pay off the difference before any credit is
granted. A change of POOL therefore takes effect at the next enable. The
first grant shows on ``lnk_crd`` in the third cycle after ``cfg_en`` rises at
the partition pin.

Clocks and crossings
====================

``core_clk`` (889 ps) clocks the link datapath, the skew buffer macros, the
merge, the queue and the counters. ``hclk`` (2.5 ns), asynchronous to it,
clocks the AHB-Lite slave and the fabric copy of the configuration. In
``shift`` mode both run at 100 MHz with ``scan_en`` and ``test_mode`` high.
Only these signals cross between the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Crossing
     - Scheme
     - Timing constraint
   * - configuration (enables, stripe mask, pool, gap timeout, start
       sequence), ``hclk`` to ``core_clk``
     - four-phase request and acknowledge through two-flop synchronisers,
       transfer register held stable from the request until the handshake
       ends
     - data and request at most one ``core_clk`` period, hold not checked
   * - error counter read
     - request and acknowledge toggles through two-flop synchronisers,
       counter index and snapshot register held stable
     - at most one ``core_clk`` period, hold not checked
   * - core reset status, ``core_clk`` to ``hclk``
     - two-flop synchroniser
     - at most one ``core_clk`` period

The core captures held data at least two ``core_clk`` edges after the request
changes at its synchroniser, and the fabric reads the snapshot at least one
``hclk`` edge after the toggle, so a bound of one ``core_clk`` period on the
data paths leaves a settled value at the capture. The synchroniser flops have
no reset, so they follow their inputs while either domain is in reset.

A configuration transfer runs through these steps. A synchroniser passes a
level within 3 cycles of its own clock (two flops, and one more edge when the
first samples during a change).

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - ``hclk``
     - ``core_clk``
   * - the write's data phase ends, the fabric loads the transfer register
       and raises the request
     - 1
     -
   * - the core synchroniser passes the request
     -
     - 3
   * - the core captures the configuration and raises the acknowledge
     -
     - 1
   * - the fabric synchroniser passes the acknowledge, the fabric drops the
       request
     - 4
     -
   * - the core synchroniser passes the low request, the core drops the
       acknowledge
     -
     - 4
   * - the fabric synchroniser passes the low acknowledge, STATUS[2] clears
     - 4
     -
   * - total
     - 9
     - 8

A transfer therefore takes at most 9 × 2.5 + 8 × 0.889 = 29.6 ns. The core
copy takes the new values after 1 ``hclk`` and 4 ``core_clk`` cycles (6.1 ns),
and the partitions one ``core_clk`` cycle later, after their own input
register (7.0 ns, so within 8 ns). A write during a transfer waits for the
transfer to end, which gives 29.6 + 7.0 = 36.6 ns, so within 40 ns.

For a counter read, the fabric toggles the request at the edge that ends the
address phase. The core sees the toggle, loads the snapshot and toggles the
acknowledge within 4 ``core_clk`` cycles (3.6 ns), before the second ``hclk``
edge of the data phase. The fabric synchroniser passes it by the fourth edge,
the fabric drives the data with ``hreadyout`` high from the fifth, and the
read completes at the sixth. The data phase therefore lasts at most 6
``hclk`` cycles.

Resets
======

``core_rst_n`` and ``hresetn`` each assert asynchronously at a two-flop
``rsq_reset_sync`` in their own domain and are released through it. The core
reset then runs through a pipeline of two synchronous reset stages, one copy
for each row of partitions and one for the spine's own logic, and a flop
after the spine copy drives the core reset status to the fabric. Each
partition registers its ``rst_n`` once more at the boundary. Every core and
fabric flop has a synchronous reset or none, so each can become a scan flop.
In ``test_mode`` the reset synchronisers pass their ports straight through,
so scan controls the resets.

While the fabric sees the core reset status, it withdraws the configuration
request, clears the link enables in CTRL and in the transfer register, and
ends a pending counter read with ERROR. After the status falls it starts a
new transfer. Without this, a request that was open when the core reset
arrived would be captured when the core came out of reset, and links that had
not been retrained would be enabled with full pools. The counter request
toggle is left as it is, and the core answers it after its reset, so a
counter read that follows the reset waits for that answer before it sends
its own toggle. After a fabric reset ends, the fabric waits for the
acknowledge to be low, loads the transfer register with the reset values and
starts a transfer. The transfer register changes only between handshakes and
has no reset, so the core captures either the old or the new configuration,
never a mix of the two.

Each reset must stay asserted long enough that, by the time the logic behind
it runs again, the other domain has answered and the answer has come through
its synchroniser. Both clocks must run during the reset.

.. list-table:: Core reset alone, from the fall of ``core_rst_n``
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - ``hclk``
     - ``core_clk``
   * - the synchroniser asserts at once, the two pipeline stages and the
       status flop pass it to the fabric
     -
     - 3
   * - the fabric synchroniser passes the status
     - 3
     -
   * - the fabric withdraws the request and clears the enables
     - 1
     -
   * - the core synchroniser passes the low request
     -
     - 3
   * - total
     - 4
     - 6

After ``core_rst_n`` rises, the synchroniser and the pipeline take four
``core_clk`` edges, and the handshake's core side runs from the fifth, at
least 4 cycles after the rise. The reset must therefore last at least
4 × 2.5 + 6 × 0.889 − 4 × 0.889 = 11.8 ns. The minimum length of
``core_rst_n`` is 14 ``core_clk`` cycles (12.4 ns). The status stays asserted
for longer than two ``hclk`` cycles, so the fabric always sees it.

.. list-table:: Fabric reset alone, from the fall of ``hresetn``
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - ``hclk``
     - ``core_clk``
   * - the synchroniser asserts at once, the request and the counter toggle
       are cleared at the next edge
     - 1
     -
   * - the core synchroniser passes the low request
     -
     - 3
   * - the core drops the acknowledge (raised just before at worst) and
       matches its counter toggle
     -
     - 1
   * - the fabric synchroniser passes the low acknowledge
     - 3
     -
   * - total
     - 4
     - 4

After ``hresetn`` rises, the synchroniser takes two ``hclk`` edges, and the
fabric logic runs from the third, at least 2 cycles after the rise. The reset
must therefore last at least 4 × 2.5 + 4 × 0.889 − 2 × 2.5 = 8.6 ns. The
minimum length of ``hresetn`` is 4 ``hclk`` cycles (10 ns).

When both resets are asserted together, each must meet its own minimum. The
fabric then starts its transfer when its own reset has ended, the core status
has fallen and the acknowledge is low, in whichever order the resets end.

Size
====

The plan estimated 25,000 cells per partition and 14,000 at the top. The
first synthesis (ASAP7, slow corner) gave far fewer, so the planned size is
corrected to the measured count. No function was added or cut to meet the
estimate.

.. list-table:: One partition after synthesis
   :header-rows: 1
   :widths: 30 24 24 22

   * - ``PREFETCH_DEPTH``
     - Cells
     - Area (um\ :sup:`2`)
     - Flops
   * - 2
     - about 9,700
     -
     -
   * - 3
     - 10,835
     - 1,798
     - 3,082
   * - 4
     - 12,206
     - 2,089
     - 3,647

``PREFETCH_DEPTH`` is 4, the depth nearest to the estimate. In run R2 a
partition has 12,619 cells at synthesis, with the clock gates added after
freeze, and about 14,400 placed cells in its routed layout, tap and fill
cells aside. The top's own logic has 22,192 cells at synthesis and 32,182 in
its routed layout. The block is therefore 8 × 12,619 + 22,192 = about
123,000 cells at synthesis, not 8 × 25,000 + 14,000 = 214,000 as planned,
with 80 macros.

Floorplan
=========

Partition
---------

The macros stand in two rows of five along the north and south edges,
starting at the outer edge, with their pin edges facing the spine (MY in the
south row, R180 in the north row). Each macro (8.36 x 33.6 um) has a 5.032 um
channel beside its pin edge, which makes the column pitch 8.36 + 5.032 =
13.392 um, a whole number of M3 (0.036 um) and M5 (0.048 um) tracks, so the
M5 straps over one column fall alike over every column. A row needs
5 × 13.392 = 66.96 um of width. Each channel escapes the 146 nets of its
macro (64 write data, 64 read data, two 7-bit addresses, two enables and two
clocks) on 139 M3 and 104 M5 tracks, 243 in all, so 60% of them are used. A
channel of 3 um would offer only 145 tracks. No M5 strap and no cell stands
inside a channel.

The outline follows from the first synthesis at the specification's
utilization of 52%, counted over the core's cells, tap cells and macros. At
placement, with scan flops, tap cells and buffers in, the cells take 1.18
times their synthesised 2,089 um\ :sup:`2`, which is 2,465 um\ :sup:`2`. With
the ten macros (2,809 um\ :sup:`2`) the core needs (2,465 + 2,809) / 0.52 =
10,142 um\ :sup:`2`. A 2:1 core of that area is 71.21 x 142.42 um, wider than
the macro rows. The core is inset by four sites (0.216 um) and one row
(0.27 um) on each side, so that no rail reaches the partition's edge. The
outline's width 71.21 + 2 × 0.216 is rounded up to 71.712 um, a whole number
of sites and of M3 and M5 tracks (166 × 0.432 um), and its height is
2 × 71.712 rounded down to whole rows, 143.37 um (531 rows).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - outline
     - 71.712 x 143.37 um
   * - core
     - 71.28 x 142.83 um (10,181 um\ :sup:`2`)
   * - strip beside the spine edge of the macro rows
     - 71.28 − 66.96 = 4.32 um
   * - band between the macro rows
     - 142.83 − 2 × 33.6 = 75.63 um
   * - utilization at synthesis
     - (2,089 + 2,809) / 10,181 = 48.1%
   * - utilization placed
     - 51.8% (run L2), not reported by run R1
   * - utilization routed
     - 54.0% (run R2), 56.4% in run L2

The band between the macro rows holds the link strip along the outer edge
(input register, framing and CRC), the encoders, decoders and prefetch in the
middle, and the head data register and window registers along the spine
edge, next to their pins.

The 74 link and credit pins stand on M4 on the outer edge, between the macro
rows. The 626 other pins (head data and status 548, window 57, ``rel``, the
configuration 9, events 5, scan and test 4, ``rst_n`` and ``core_clk``) stand
on the spine edge, about 0.23 um apart along its 143.37 um. Mirroring about
the y axis keeps their heights, so both partitions of a row present each bus
at the same height.

Top
---

Eight partitions stand in two columns of four beside a vertical spine. The
even links form the west column in R0 and the odd links the east column,
mirrored about the y axis. A plain channel of 2.16 um (eight rows) separates
the partitions from the die edge on every side, within the specification's
limit of 10 um. The rows are stacked from the north on the M4 track pitch
(0.048 um), so the partitions of a column abut to within 6 nm. Each link port
of the top stands on the die edge level with the partition pin that it joins.

The die is 2 × 2.16 + 2 × 71.712 + 50 = 197.74 um wide and
2 × 2.16 + 4 × 143.37 + 0.27 = 578.07 um high, where the last 0.27 um lets
every row start on the track grid. The core is cut to whole sites, so the
east column starts at 123.822 um and the spine between the columns is
49.95 um wide.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 48

   * - Instances
     - Row
     - Orientation
     - Lower left corner (um)
   * - ``u_link0``, ``u_link1``
     - 1 (north)
     - R0, MY
     - (2.16, 432.528), (123.822, 432.528)
   * - ``u_link2``, ``u_link3``
     - 2
     - R0, MY
     - (2.16, 289.152), (123.822, 289.152)
   * - ``u_link4``, ``u_link5``
     - 3
     - R0, MY
     - (2.16, 145.776), (123.822, 145.776)
   * - ``u_link6``, ``u_link7``
     - 4 (south)
     - R0, MY
     - (2.16, 2.40), (123.822, 2.40)

The head bus is a chain of row AND-OR stages from row 4 in the south to row 1
in the north. Each row's stage ORs the selected head of its two partitions
into the chain. The chain carries 540 bits, the payload, the status, and
header bits 31:20 and 11:0. Header bits 19:12 (the link sequence) stay in the
partition. The spine's busiest cut lies between rows 1 and 2, where these
nets run north and south with the merge at the north end:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Nets across the cut
     - Count
   * - head bus chain from rows 2 to 4
     - 540
   * - windows of six partitions, 57 each
     - 342
   * - configuration core copy to the merge and row 1
     - 52
   * - strobes and AND-OR selects of rows 2 to 4
     - 12
   * - events of row 1 and of the merge
     - 12
   * - scan chains, reset copy
     - 7
   * - total
     - 965

A 49.95 um spine offers 1,387 M3, 1,040 M5 and 780 M7 vertical tracks, 3,207
in all, so the cut uses 30% of them and leaves the rest to the spine's own
cells, the clock trunk and the M7 straps. The 546 NoC pins leave the north end
on M5 and M7 in turn, 273 on each, at 0.144 um on M5 (three tracks) and
0.128 um on M7 (two tracks). They span 39.2 um of M5 and 34.8 um of M7, within
the spine. The AHB-Lite slave, the crossings, the counters, the reset
synchronisers, the scan ports and the clock entry sit at the south end with
their 112 pins. Placement puts the output queue at the north end and the
merge between rows 2 and 3, which shortens the window paths of the south
rows.

Left to the global placer, the output queue's 544 output registers spread
over the whole queue, 90 um deep below the north edge, and its control
registers (``noc_vld``, the pointers and counts) went to the queue's south
end. ``noc_rdy`` then crossed the queue twice, from its pin to the OR gate of
``out_free`` beside ``noc_vld`` and back to the enable gates, 348 ps from the
port at SS in the release run R2. Since run T10 the flow fixes the output
registers in a band along the north edge of the spine before global
placement, in the order of their pins, on every other slot of 34 rows
(flow/rsq_top/noc_place.tcl), with the 19 control registers that also
capture ``noc_rdy`` at the band's end nearest its pin. After global
placement each output register's enable gates (its AO21 and the OA211
behind it, which take ``out_free`` and its complement) are moved beside it
(flow/rsq_top/noc_cone.tcl), and detailed placement legalises them. The
queue's head word then reaches them over a register-to-register path of a
whole cycle. In run T10 ``noc_rdy``'s worst path took 275 ps from the port
after the tree step, and the NoC outputs kept 138.7 ps at sign-off. In T10 the band
began in the channel between the partitions' top edge and the die edge,
whose rows are fed only from the sides, and the static drop there reached
23.5 mV on VSS (3.36%, against 1.5%) and 12.6 mV on VDD (1.80%), against
3.7 mV in the rows just below. The band therefore starts below the
partitions' top edge since T10.

The timing-driven global placer buffers ``out_free`` and its complement
while the enable gates still stand among the queue's entries, and its
buffers stayed there when the gates moved: in T10 the last buffer before
eight OA211 gates stood 108 um south of them, and ``noc_rdy``'s worst path
ran 95 um south of the OR gate and back, with 82 ps of wire delay, to miss
by 10.1 ps at sign-off. Since run T11, noc_cone.tcl therefore removes every
buffer in front of the moved gates and builds the trees of the nets that
fan out to them anew, by recursive bisection of their loads into groups of
16, each driven by a buffer at its centre: two levels for ``out_free``, its
complement and a NAND3 of the queue's count, 114 buffers in all. On the trial
placement of the lowered band, ``noc_rdy``'s worst path at global placement,
clocks ideal, went from -30.3 to +52.0 ps.

The same placer also puts buffers between an OA211 and its AO21. Until
commit 91f297e the cone step then moved the buffer in the OA211's place, the
removal took the buffer out, and the OA211 stayed among the queue's entries:
in release run R3 one stood 114 um south of its register, and ``noc_rdy``
missed setup by 35.4 ps on sign-off's extraction through it, which no timing
round could mend. The cone step now walks through chains of one-load buffers
to the logic gate behind them (101 buffers on R3's netlist); in a trial on
that netlist, ``noc_rdy``'s worst path into an output register at placement
went from +26.4 ps to more than +50 ps, and setup after global route's
repair from -10.5 to +1.5 ps, with no overflow. In release run R4, built
by make with it, the cone step walked through the same 101 buffers; the top's
global route ended at -15.5 ps (on the spine stage, not ``noc_rdy``), and
after the three timing rounds sign-off read +10.9 ps at SS, the worst path
``noc_rdy`` into the output queue's ``fifo_count[2]``.

Each hop of the chain is a wire of about 143 um, one partition's height, from
one row's AND-OR cell to the next. Routed in a bus of such nets, a hop's wire
carries more capacitance than the flow's per-layer estimate, because its
neighbours run beside it the whole way: 32 to 35 fF at sign-off on the worst
hops of run T6, against 23 to 25 fF at global route, and 151 and 224 ps for an
AO221x2 to drive it. The flow therefore buffers every wire longer than 80 um
after placement, so each hop is two or three driven segments whose delay
depends less on its neighbours. In run R2 this put 2,140 buffers on 2,105
wires. After the top's three timing rounds the chain meets setup at
sign-off, with 10.2 ps of slack at SS from ``sel_q3`` and 10.3 ps from row
4's ``head_data`` into the spine stage.

RTL freeze
----------

The RTL of both levels is frozen at commit 8739cab. The top of run T4 was
laid out from commit 2742427, which differs from it only in where the spine
stage's register is declared. After freeze, an RTL change needs a reason
from a report, a review or a failing test, written in its commit message.

At freeze the partition had 12,145 cells at synthesis. Placed with scan
flops, taps and buffers it filled 51.8% of its core (run L4), against the
specification's 52%, and 53.8% once routed. The outline therefore stays as
derived above. With the clock gates added after freeze, the released
partition fills 54.0% of its core routed (run R2), within the 49 to 55% that
the floorplan check allows. The die follows from it, with two columns of
four partitions beside a 50 um spine, 2.16 um channels to the die edge and
0.27 um of height so that every row starts on the M4 track grid:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - partition outline
     - 71.712 x 143.37 um
   * - die width
     - 2 × 2.16 + 2 × 71.712 + 50 = 197.744 um
   * - die height
     - 2 × 2.16 + 4 × 143.37 + 0.27 = 578.07 um
   * - die area
     - 0.114 mm\ :sup:`2`

The partition's clock gates for idle power are an RTL change after freeze.
Its reason is run T5's idle ratio of 0.1747 against the specification's 0.15
(see Clock gating for idle power).

Port budgets
============

Every partition pin is registered inside, and the spine registers the other
end, so a path across the boundary has the period less the setup uncertainty,
889 − 27 = 862 ps. The top's tree reaches each partition's clock pin within
20 ps of L\ :sub:`t` − L\ :sub:`p` (see Clock tree), so the partition's mean
arrival can lie 20 ps from the top's. Every split therefore reserves those
20 ps and shares the other 842 ps between the two levels. Every budget counts
from the mean clock arrival at the registers. The partition's SDC delay is
everything outside the partition, which is the outside share, the top's share
and the reserve.

The top has no delay at a partition pin. It times the boundary paths through
the partition's Liberty views, so its share is what a view leaves of the
period, and its timing includes its own clock arrival at the partition pin. A
partition that meets its budget therefore leaves the top at least the top's
share as long as the arrival error stays within the reserve.

The split gives the long side the larger share. The spine ports cross up to
three rows of spine (about 430 um) and the AND-OR chain, so the top takes most
of the period and the partition keeps its boundary flops next to its pins. The
window pins leave 50 ps more to the top, because the merge compares them with
next before its release flop. The link and credit pins reach the die edge
across the 2.16 um outer channel, so the top needs only 45 ps for them.
``rst_n`` comes from one spine register whose tree reaches all eight
partitions across the die, and the partition registers it once beside its
pin, so the top takes most of the period. In run T9 the top's route took
540 ps at SS from that register to ``u_link3``'s pin; the old split (200 ps
to the top, 642 to the partition, minimum 0) had let the partition put two
delay cells behind the pin (61 ps at FF, 219 ps at SS), and flat setup missed
by 22.2 ps where the top's timing through the view read +23.2 ps. The reserve comes out of the side with room. The partition
gives it on the link, credit and reset pins, where its share kept 194 ps or
more of setup slack at SS in run L4, when the split was made, and keeps
66 ps or more in run R2. The top gives it on the spine pins, where the
partition's share is little more than the clock-to-output and the pin buffer
(135 ps of the window's 150 ps in runs L4 and R2).

.. list-table:: Functional mode, in ps
   :header-rows: 1
   :widths: 32 7 10 8 10 11 10 10

   * - Pins
     - Dir
     - Outside
     - Top
     - Reserve
     - Partition
     - SDC max
     - SDC min
   * - ``lnk_vld``, ``lnk_sof``, ``lnk_data``
     - in
     - 315
     - 45
     - 20
     - 482
     - 380
     - −20
   * - ``lnk_crd``
     - out
     - 355
     - 45
     - 20
     - 442
     - 420
     - −20
   * - ``rst_n``
     - in
     -
     - 640
     - 20
     - 202
     - 660
     - 80
   * - ``cfg_en``, ``cfg_pool``, ``rel``
     - in
     -
     - 642
     - 20
     - 200
     - 662
     - 0
   * - ``head_vld``, ``head_seq``, ``head_bad``, ``head_held``
     - out
     -
     - 692
     - 20
     - 150
     - 712
     - 0
   * - ``head_data``, ``head_stat``, ``evt_*``
     - out
     -
     - 642
     - 20
     - 200
     - 662
     - 0
   * - ``scan_in``
     - in
     - 100
     - 400
     - 20
     - 342
     - 520
     - −20
   * - ``scan_out``
     - out
     - 100
     - 480
     - 20
     - 262
     - 600
     - −20
   * - ``scan_en``, ``test_mode`` (flow only)
     - in
     -
     - 200
     - 20
     - 642
     - 220
     - −20

A minimum delay says how early the far end can change the data, counted from
the partition's mean arrival, and each level mends hold on its own side of the
pin. Where the far end is a top port, the port's own minimum delay of 0 counts
from the top's mean, and the top's route to the pin is too short to count on.
The minimum delay is then −20 ps, and the partition holds these paths itself.
Where the far end is the spine's reset register (``rst_n``), the top's tree
crosses the die to every partition and can promise 80 ps: in run T9 the reset
reached the nearest partition (``u_link4``) 85 ps after its mean arrival at
FF, with 153.8 ps or more of the top's own hold slack at each pin through the
view. The partition's hold repair then puts no delay cell behind that pin
(run R2; its input buffer is an HB3xp67), and the top
still holds the path against the view's own hold arc.
Where the far end is another spine register, the minimum delay is 0. The partition
holds its flops against data that changes at its mean and keeps its outputs
from changing earlier than 8 ps after it. The top holds the rest at the
partition pin through the views, where the clock-to-output of its registers
and its route cover its early spread. In run R2's flat timing at FF every
such pin keeps at least 22.7 ps of hold slack, except the ``head_data`` pins
of ``u_link0`` and ``u_link1``, which miss by up to 13.1 ps (see Clock
tree).

The scan ports carry no data in ``func``, where ``scan_en`` is 0. Their
functional budgets follow the top's route between its scan ports, which keep
100 ps outside, and the farthest row (about 343 ps from ``scan_in[0]`` to
``u_link0``'s pin and 415 ps from its pin to ``scan_out[0]`` at SS in
run R2's flat timing of the shift mode). The rest is left to the partition
for the delay cells that ``scan_in`` needs for hold in ``shift``.

At the top ports the specification's delays leave 889 − 315 − 27 = 547 ps
from a link port to the partition's input register, 889 − 355 − 27 = 507 ps
from the credit register to ``lnkN_crd``, 889 − 445 − 27 = 417 ps from
``noc_rdy`` to the queue's output register, read pointer and free-slot count,
and 889 − 485 − 27 = 377 ps from the queue's output register to the NoC pins.
The AHB-Lite ports have 1.25 ns outside, which leaves 2,500 − 1,250 − 27 =
1,223 ps inside.

In ``shift`` mode the top's ports keep 4,000 ps of the 10,000 ps period
outside. Every partition pin gets an SDC delay of 5,000 ps, which leaves the
top 980 ps between one of its ports and a partition pin (4,980 ps between a
spine register and a pin), 20 ps for the arrival error and 4,973 ps to the
partition. The minimum delays are those of ``func``, 80 ps on ``rst_n``
included.

``test_mode`` is static in test and held by case analysis in both sign-off
modes (0 in ``func``, 1 in ``shift``). ``scan_en`` is held at 0 in ``func``
and timed in ``shift`` as a port of each clock, with the 4,000 ps outside of
the other ports (5,000 ps and a minimum of -20 ps at a partition pin), so
that its tree to every SE and TE pin is checked at the shift clock. The flow
frees both with the budget in the table, so that ``scan_en`` gets a buffer
tree to every scan flop and clock gate and the scan inputs get hold repair.
At the top the tree is built by location after placement, because the
resizer met the fanout limit with a chain.

Clock tree
==========

``core_clk`` enters at the south end of the spine and climbs to its centre,
between rows 2 and 3. There the tree splits into a buffered H-tree with four
row taps of equal length, which feed the partitions' root clock gates, and
three branches for the spine's own registers, one for each group that must
share a clock (see Top tree). ``hclk`` has its own small tree at the south
end.

The two levels share the specification's skew limit of 100 ps, measured flat
over every core register. Let L\ :sub:`p` be the partition's insertion delay,
from its clock pin to the mean arrival at its registers, as its abstract
gives it, and L\ :sub:`t` the mean arrival at the top's own registers. The
top's tree reaches each partition's clock pin at L\ :sub:`t` − L\ :sub:`p`, so
the registers on both sides of every boundary see the same mean arrival, in
both orientations. The root clock gate's delay lies within the top's part.

.. list-table:: Partition insertion delay, routed, no driving cell (run R2)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Registers
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - flops, mean
     - 253.8
     - 191.8
     - 157.5
   * - flops, late mean / early mean
     - 276.3 / 231.2
     - 208.4 / 175.2
     - 170.7 / 144.2
   * - flops, range
     - 223.5 to 286.5
     - 167.9 to 218.6
     - 136.6 to 182.1
   * - register files, mean
     - 236.8
     - 178.4
     - 145.6

The means are over the late and early arrivals, each with its 5% derate.
The top balances against the flops' late mean at slow and their early mean
at fast, which the abstract's log gives beside these figures. The register
files are not part of the balance.

The top therefore reaches each partition's clock pin about 254 ps earlier at
slow (158 ps at fast) than the mean arrival at its own registers. The 100 ps are
split as follows:

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Part
     - Budget (ps)
   * - skew among a partition's own registers
     - 40
   * - skew among the top's own registers
     - 40
   * - error of the arrival at the eight partition clock pins against
       L\ :sub:`t` − L\ :sub:`p`
     - 20
   * - total
     - 100

In run R2 the partition's flops spread over 63.0 ps at slow from the
earliest early to the latest late arrival, with the derates. The register
files are clocked 17.0 ps before the flops' mean (see Partition tree). The
top's tree step balanced its groups to within 19.3 ps of their target at
slow and 22.7 ps at fast, over the 20 ps at fast; on sign-off's extraction
of the routed top the eight partitions' means stood at 629.4 to 657.4 ps at
SS, ``u_link0`` to ``u_link3`` 18 to 28 ps before ``u_link4`` to ``u_link7``.
Flat timing over every ``core_clk`` flop and register-file clock pin of
both levels gives a spread of 142.8 ps at SS, over the 100 ps, and 87.1 ps
at FF (run R2; run R1: 84.9 and 77.5 ps). The latest register at SS is one
of the NoC output group that the useful-skew ECO moved a stage later.

Top tree
--------

The top's tree has a common part, a partition part and a spine part. The
common part is the trunk from the ``core_clk`` pin at the south edge up the
spine to its centre C, between rows 2 and 3, in four equal stages of
BUFx16f. Everything below C is split by function, because the spine's own
registers do not sit in rows. In run T5 the merge's registers spread from
102 to 506 um along the spine (each link's releases in flight sit beside its
partition) and the output queue from 449 to 575 um, so a tree by rows split
the merge's one-cycle release loop across two rows' delay lines (launch 682
ps, capture 548 ps at SS, setup -100 ps).

.. list-table:: Branches below the centre
   :header-rows: 1
   :widths: 22 48 30

   * - Branch
     - Sinks
     - Built by
   * - partitions
     - the eight root clock gates, one beside each partition's clock pin
     - own H-tree: arm, node and row tap buffers, equal wire lengths
   * - merge
     - every ``u_merge`` register and clock gate
     - own delay line at C, then the tree builder
   * - queue
     - every ``u_noc_out`` register and clock gate, and the spine stage
     - own delay line from C to the queue's centre, then the tree builder
   * - spine
     - every other ``core_clk`` register of the top (counters, crossing,
       reset pipeline, partition idle counts)
     - own delay line at C, then the tree builder

Each register of the merge's release loop therefore shares the trunk, the
merge's delay line and the tree builder's upper levels with every other, and
the loop sees only the skew of one built tree. The output queue's 544 port
registers share one branch, so their spread is that of one tree as well. In
run R2 the loop keeps 1.9 ps of setup slack at SS, from ``next_seq`` to
``take_link``.

A partition's registers stand its insertion delay L\ :sub:`p` after its clock
pin, and the top's registers stand the built tree's depth after the end of
their delay line. Each branch's line is built so that its registers' mean
arrival equals the partitions' mean at the slow and at the fast corner. The
quantity compared is the same on both sides: the late arrival, with the 5%
derate, at the slow corner and the early arrival at the fast corner. For a
partition it is the arrival at its clock pin plus the late (or early) mean
of its own registers, which its abstract gives at that corner.

The two sides do not grow alike from the fast to the slow corner. L\ :sub:`p`
grows 1.86 times (late mean at slow over early mean at fast, run L4), a BUFx4
line stage 1.71 times and a wired BUFx16f stage of the H-tree 1.60 times
(run T5, with the derates). Over the whole uncommon clock the partition side
(H-tree, root gate and L\ :sub:`p`, about 390 ps at slow) grows about 1.76
times and a spine side of BUFx4 line and built tree about 1.71 times, so a
line that meets the slow corner leaves the fast one about 7 ps out. Each
line's stage count is chosen to minimise the larger of the two corners'
errors, with both stage delays measured on the built tree. Partitions that
come early get BUFx4 stages ahead of their root gates. Each of a branch's
clock gates joins its branch's line at the stage that minimises its
registers' larger error in the same way. The registers of the release loop
are not gated, so the whole loop stays on one built tree. In run R2 the
balance did not settle. From its third pass on it moved one tap back and
forth, and it stopped at its limit of ten passes with a largest error of
19.3 ps at slow and 22.7 ps at fast, against the 20 ps of the split.

Below each tap the tree builder clusters at most 10 registers on a leaf
buffer, within 25 um. The merge's registers run about 300 um along the
spine in a column about 28 um wide (28 by 301 um in run R1). Left to size
its leaves by the buffer's load, the builder cut that column into regions of
7 by 75 um, whose leaf nets ran on M3 and gave the clock pins 153 ps of slew
at TT against the specification's 60 ps (run T6). The clustering limit did
not take effect in run R1. On the merge's net of 168 sinks the builder
clustered none, cut the column into the same 7 by 75 um regions, and left
leaf nets of up to 75 um on M3 to M6. The merge branch's clock pins reached
210.2 ps of slew at TT, 67 of them over the specification's 60 ps.

Since run T8 the merge and spine branches no longer go to the tree builder,
because it clusters registers under leaf buffers only on nets of over 200
registers and these branches have 168 and 127. cts_pre builds their trees
itself: the registers are halved across the longer side of their box, at
its middle while that side is over 25 um and at the median below, down to
leaves of at most 12, and every register stands the same number of BUFx12
below its branch's tap. In run T8 the merge branch's registers spread over
17.1 ps at SS at the tree step (R1: 50.5 ps), and its clock pins pass the
slew limit. The spine branch, still built by the tree builder in T8, gave
34 clock pins over it (91.1 ps at TT), and it is built by hand from run T9
on. In run R2 no clock pin of the top is over the limit, the worst reaching
48.6 ps at TT.

The spine stage registers capture the head AND-OR chain, which crosses all
four rows and missed setup by up to 42.4 ps in run R1, before any lag,
while their own paths kept 426 ps of setup slack. After the balance their
clock gate is therefore moved further down the queue's line. Two stages (65.7 ps at SS, 32.2 ps at
FF, run T8) closed the chain but put the latest register 112.7 ps after the
earliest, against the specified skew of 100 ps over both levels, since the
partitions' own registers already spread over 53 ps. The lag is one stage
since run T9, and the timing ECO closes the rest of the chain: in T9 it
took the chain from -80.0 ps to an estimated -1.1 ps in its first round.

The tree step balances on placement estimates, and the routed groups come
out earlier than those estimates, each by its own amount: in run T9 the
queue's entry registers stood 20 to 25 ps before the partitions' mean on
sign-off's extraction and the error counters 17 ps. A clock ECO on the
routed database (flow/rsq_top/clock_eco.tcl) therefore reads the groups'
arrivals on sign-off's extraction and moves each tap along its line by the
same rule as the tree step, lag included; only the taps' input pins move,
and only the line nets whose loads changed are routed again. In T9 it moved
7 taps and routed 8 nets, and the groups then stood at 620.4 to 654.6 ps at
SS against the partitions' 631.0 to 640.7 ps, with the spine stage at
675.9 ps. The timing ECO rounds follow it. With the output registers'
lag below and a third round, the top of run T9 gave SIGNOFF PASS, with the
core clock spread over both levels at 86.2 ps at SS.

Whole stages leave each group up to half a stage from its aim, and a group
whose paths are long can miss where its siblings pass. In the release run
R2 the second timing round left three endpoints of the output registers
behind ``u_noc_out/g_out[1]`` at -11.4 ps at SS, from ``noc_rdy`` through
nine buffers across the queue, the same before and after its repair; that
gate's tap stood one stage earlier on the queue's line than those of the
other output groups. A useful-skew ECO (flow/rsq_top/skew_eco.tcl) therefore
runs before the third timing round. It moves the tap of each group that
captures a setup miss later by the fewest whole stages that cover the miss
and the setup margin, where the paths that start at the group keep that
margin after the move and hold into it stays above -30 ps for the third
round to mend. In R2 it moved ``g_out[1]``'s tap from stage 7 to 8 (its own
paths kept 110.8 ps, hold 10.5 ps less 13.7 ps at FF); the groups of
``g_out[5]`` and ``g_out[6]``, at -1.6 and -0.4 ps, stood at the end of the
line already.
That move put ``g_out[1]`` 69.5 ps after the top's mean at SS, over the
port register window of 44.5 ps, which failed the top's sign-off. Since run
T10 the ECO also keeps each group of port registers inside that window, less
a margin of 8 ps, at the slow and fast corners, from the flow's own arrivals
scaled back by the derates. On R2's second-round database it refuses the
move on ``g_out[1]``, which it estimates at 66.7 ps after the mean.

A move can also widen the core clock's spread across both levels, which
the specification holds to 100 ps and which only flat timing reads. In the
release run R4 the ECO moved the spine stage's gate from stage 3 to 4
(26.8 ps at SS) for a 1.3 ps setup miss, and flat timing then read
117.7 ps at SS, from a register file of ``u_link5`` at 608.9 ps to the
spine stage at 726.6 ps. The ECO cannot see the partitions' earliest late
arrivals, so since commit e281953 a group may move only where its latest
register stays no later than the latest core clock sink of both levels
before the move: the top's flops, and each partition's clock pin plus the
latest insertion that the partition's slow view reports. In the release
run R5, on the same second-round database as R4's, it keeps the spine
stage's gate at stage 3 (the move would put it 31.8 ps after that sink),
and the third timing round repaired the miss: sign-off's worst setup path
of the top ends on the spine stage at +7.6 ps at SS, and flat timing reads
the spread at 91.6 ps.

The same stage repairs clock pin slew, which sign-off holds to 60 ps at the
typical corner and no step of the platform holds the tree to. The tree
builder hung the two flops of the fabric reset synchroniser, which stand at
the die's bottom edge beside ``hresetn``'s pin, on an ``hclk`` leaf net
whose driver stands 87 um above them: in R4 they read 60.3 ps at TT and
66.0 ps at SS, and every other register clock pin of the top under 45 ps
at SS. The flow's sessions load the slow and fast corners, so the stage
takes the register clock pins over 55 ps at SS, measured on sign-off's
extraction before its edits (flow/rsq_top/clock_slew.tcl), and puts a
BUFx4 midway between each such net's driver and those pins' centre, in
front of those pins. In R5 it put one at (83.6, 45.4) um in front of the two
flops, whose slew the placement estimate then put at 44.8 ps at SS, and
sign-off's worst clock pin slew of the top at TT fell to 28.4 ps. Their
own paths kept over 140 ps of hold and 1.9 ns of setup at SS in R4, so the
buffer's delay costs nothing there; the third round times them again.

The constraints are read again after the balance and again in the ECO after
sign-off's parasitics. The port budgets count from the register nearest
the mean arrival, which is picked when the constraints are read, so a
reading before the balance or on estimated wires takes a register that no
longer stands at the mean. The pick also depends on the corners loaded: a
session with several corners takes the register whose largest distance from
the corners' means is least, and in run T8 the ECO's two-corner session and
sign-off's slow-corner session took different registers, 4.3 ps apart on
the worst ``noc_rdy`` path. The flow's sessions therefore take the slow
corner's pick, as sign-off's setup session does.

The output queue's branch is aimed at the same mean. Its output registers
launch the NoC outputs and also capture ``noc_rdy``. Aimed 10 ps early, as
first planned, the ``noc_rdy`` paths missed setup by 14 ps at global route,
while the paths to the NoC pins kept 100 ps (run T6). After the balance
their eight clock gates therefore stand one stage late, like the spine
stage's: ``noc_rdy`` reaches 544 enables through the input's whole budget,
and it missed setup by 16.3 ps after T9's first timing round.
Since run T10 the output registers stand beside their pins (Floorplan) and
their gates are aimed at the mean with no lag. In T10 they stood at most
38.7 ps after the mean at SS, inside the window, but ``noc_rdy`` still missed
setup by 10.1 ps into ``g_out[2]`` and ``g_out[4]`` after the third round.

On-chip variation is charged only on the part of a path's clock that is not
common to launch and capture. For a path inside one branch that is the
built tree below the line. For a boundary path it is everything below C on
both sides: from C to a partition's registers there are three H-tree stages,
the root gate, any pad stages and L\ :sub:`p`, and the spine line matches
that length. In run R2 this was about 450 ps at SS on the launching side
and 440 ps on the capturing side of the window path from ``u_link5`` into
the merge, which the 5% derates turn into about 45 ps on that path. Every
picosecond taken out of L\ :sub:`p` also shortens the spine lines by one,
so it takes two out of the uncommon clock of each boundary path. The
partition's tree is therefore kept shallow. The trunk is common to every
path and costs no margin.

Since the budgets count from the mean arrival, insertion delay is not part of
them, and it is not spent from the NoC output budget. The NoC outputs have 377
ps for clock-to-output, the output buffer and at most 25 um of wire to the
pins, so their registers are clocked no later than the mean. The same
registers also capture ``noc_rdy``, which reaches all 544 of them through the
ready logic and a fanout tree, within 889 - 445 ps less the uncertainty, the
setup time and the derates on two unshared clock paths of about 600 ps. These
paths missed setup at sign-off by 26.6 ps in run T6 and at global route by 26
ps in run T7, while the paths from the same registers to the NoC pins kept
51 ps at sign-off (T6) and 113 ps at global route (T7b). Aiming the output
registers later than the mean did not help (runs T7b and T7e): the
constraints count ``noc_rdy`` from the register nearest the mean arrival,
which was then one of the late output registers. Rebuilding the ready
select's buffer tree in two levels made the select's tree faster but its
driver and muxes slower (run T7c). The RTL was therefore changed after
freeze (commit message names run T6 as the reason): an output register's
clock edge passes its gate only while ``out_avail`` is high, and then
``out_load`` equals ``out_free``, so the register now loads on ``out_free``
alone. ``noc_rdy`` reaches the 544 input muxes through one gate instead of
two, and the registers hold the same value in every cycle as before. In the
release run R2 these paths pass, with 0.5 ps of setup slack into an output
register and 24.1 ps into ``free_count``, where 470 endpoints missed in run
T7 at global route. The output registers stand up to 69.5 ps after the mean
at SS (run R2), so the rule above does not hold, while the NoC outputs keep
64.1 ps. The sign-off holds every register on a port path within 5% of the
period (44.5 ps) of the mean arrival of its level's port registers. Run R2
meets this with 13.9 ps in the partition, but the top fails it at SS and TT
(69.5 and 53.0 ps). In run T11, with the output registers in the band and
their enable trees rebuilt beside them (Floorplan), the top's port
registers stand within 17.3 ps of the mean at SS, ``noc_rdy`` keeps
+11.9 ps into an output register and the NoC outputs +193.2 ps. The top's
total insertion delay is handed to chip integration with the views.

Partition
---------

The partition's tree is built in two steps. The tree builder makes a tree of
BUFx16f for the clock pin's net and for the output of every clock gate, and
the flow then balances it by trimming. BUFx16f is faster than BUFx24 below
about 60 fF, and no net of the tree carries more. Every clock gate is an
ICGx4, because the smallest gate took 36 ps to drive the one buffer below it
(run L4).

The flops fall into groups by the clock gates on their path, and the ungated
flops form a group of their own. The balance works on the late arrivals at
the slow corner, in this order:

#. The delay buffers that the tree builder puts in front of its shallower
   trees are taken out, because they come in steps of about 25 ps.
#. Each group's top buffers get their fastest master, and the slowest group
   sets the level. Every other group is slowed to that level by the master
   of its top buffers and by buffers put in front of them.
#. Each leaf buffer gets the master that brings its flops nearest the median
   of its group's leaves. A smaller buffer can only slow a leaf, so the few
   late leaves mostly keep their arrival.

The second and third steps run twice. No trimmed cell may give a slew above
60 ps at a clock pin, the sign-off limit. The groups are found by query, so
a gate near the root with further gates below it is balanced in the same way
as gates that hang on the clock pin.

The register files' clock pins are taken off the tree before it is built.
Each file gets a branch of its own, a buffer beside its pin edge that is fed
through buffers of the branch's own from the nearest net above the groups'
top buffers, so that no group's trimming moves it. A file's clock pin behind
a gate of its own keeps the gate, and the branch then enters at the gate's
clock input. Each branch is trimmed like a group, to a level 20 ps before
the flops' level.

The advance follows from the register file's Liberty, which has a typical
view only: 218 ps from clock to read data, and 50 ps of setup and of hold at
every input. The read data go straight into the raw register, which keeps
about 550 ps of setup slack (546.7 ps at SS in run R2), so the
clock-to-output asks nothing of the tree.
The hold binds. The shortest write path, from a flop of the half-word
register through one inverter to a file's data input, takes 71 ps at the
fast corner, and the file's hold and the 8 ps hold uncertainty leave 13 ps
of it to cover the flop's early clock against the file's late clock. The
flops' spread and derates at that corner take more, so the files are
clocked early.

The files' clock pins are ``core_clk`` sinks like the flops, so the advance
is taken from the partition's 40 ps share of the skew limit. The flops'
late arrivals reach 12 ps past their mean and the earliest file comes 7 ps
before the files' mean, so an advance above 40 − 12 − 7 ≈ 20 ps would take
the partition's pins past its share. The advance is therefore 20 ps at the
slow corner, which is about 12 ps at the fast corner, where the tree's
delays are 0.6 times as long. The flow's hold repair then puts delay cells
on a few paths into the files, 19 within three cells of a file's input in
run L5 against 3 with run L4's advance of 98 ps (run R1 did not count them).
Every picosecond of the advance is taken from the write paths' setup slack.
In run L5 the worst of them, from the half-word register through the SEC-DED
encoder, kept 77 ps at the slow corner at global route. In run R2 the worst
write path, from the link input register through the encoder to the check
bytes' register file, keeps 7.6 ps at SS, and the worst from the half-word
register 40.0 ps.

Insertion delays and spreads below are taken without a driving cell at the
clock pin, as the abstract gives them, and slacks with the functional
constraints.

.. list-table:: Partition tree at global route, before the clock gates
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Tree of run L4
     - Tree of run L5
   * - insertion delay L\ :sub:`p` at slow, typical and fast
     - 247, 191, 158 ps
     - 219, 168, 139 ps
   * - spread of the flops' late arrivals at slow
     - 51.9 ps
     - 20.1 ps
   * - spread of the flops' early arrivals at fast
     - 28.7 ps
     - 19.6 ps
   * - register files before the flops' mean, late arrivals at slow and fast
     - 108, 64 ps
     - 23, 15 ps
   * - span of all the partition's ``core_clk`` pins, late arrivals at slow
     - 136 ps
     - 42 ps
   * - worst hold slack at a register file input, at fast
     - 36.2 ps
     - 9.6 ps
   * - worst setup slack at a register file input, at slow
     - 61.4 ps
     - 77.4 ps
   * - clock buffers and gates
     - 339 cells, 145 um\ :sup:`2`
     - 369 cells, 98 um\ :sup:`2`

These are estimates from global route parasitics, in which the partition's
clock nets come out slower than routed: run L4's tree gave 247 ps at global
route and 224 ps from its routed views, and a spread of 52 ps against 36 ps
routed. The advance came out at 23 ps at global route against its target of
20 ps, so the partition's pins spanned 42 ps there. The value of
L\ :sub:`p` that the top balances to comes from the routed partition's
abstract (``make link-abstract``).

The released partition carries the clock gates for idle power on the same
tree. Routed in run R2, it gives L\ :sub:`p` of 253.8, 191.8 and 157.5 ps at
slow, typical and fast, the register files 17.0 ps before the flops' mean
at slow and 11.9 ps at fast, a worst hold slack at a register file input of
12.5 ps at FF and a worst setup slack there of 7.6 ps at SS, the
partition's worst. Its sign-off passes with a hold slack of 2.5 ps at FF.

Power
=====

A partition has M1 and M2 rails and M5 and M6 straps, with an M5 grid over
the macros' M4 supply pins. Its supply pins are its M6 straps, which run
across its full width, so the top's grid lands on them in both orientations.
The top's grid is an M7, M8 and M9 mesh that joins every partition's M6 pins,
and the top's signals cross the partitions on M7 only. The chip feeds the
block through micro-bumps on its M9 straps (Bump feed, below). The drops of
the two levels add, so the
specification's 3% per rail is split as 1.5% (10.5 mV at 0.7 V) inside a
partition and 1.5% at the top.

Standard-cell power with the links trained and enabled and no traffic must
stay at or under 15% of its value in the sustained workload. To meet this,
every wide register bank is behind an ``rsq_clock_gate`` whose enable is its
own load strobe: the link input register (``lnk_vld``), the half-word and
header registers, the raw read register, each prefetch entry, the window,
the head data register, each queue entry, the output register, the snapshot
register and both configuration copies. The macros' read and write enables
are low whenever nothing moves. With no traffic the top clocks only its
pointers, state machines, timers and synchronisers, and a partition only the
registers that are left on its ``core_clk`` pin (see Clock gating for idle
power).

A partition's root clock gate is open while the core domain is in reset,
and for 15 cycles after the link was last enabled, held a flit or was
strobed. The hold time lets the partition sample a disable and return its
last credit before its clock stops. The link ports do not reach the spine,
because over a partition the top routes on vertical M7 alone, and a beat
could not open the gate in its own cycle in time (run T3). A stopped
partition therefore ignores beats on its link. Only a transmitter that keeps
sending after its link is disabled, against the rule of the link layer above,
can send them, and a partition whose clock runs would take them as an
overflow or as stray beats in any case.
The stripe mask does not keep the gate open.

Current
-------

Static drop is judged at the typical corner with the sustained workload's
activity. With free-running register file clocks, each register file drew
the Liberty's clock energy on every edge of both its clocks (6.1 mW) plus
the specification's 3 mW, so a partition drew 96.4 mW (run L4: 5.2 mW of
standard cells, 61.2 mW of register files from their Liberty and 30 mW
added), or 137.7 mA at 0.7 V. The top grid below is derived for that
current. Gating the register files' clocks by their enables (see Clock
gating for idle power) lowers the figure, and in run R2 a partition draws
44.3 mW (5.1 mW of standard cells and 39.2 mW of register files, 30 mW of
it added), or 63.3 mA. The top's own cells draw 17.9 mW (25.6 mA), and the
die draws 372.6 mW, 0.53 A per rail (run R2). In run T5, 57% of the top's
own power lay in the north quarter of the spine around the output queue,
and run R1 did not measure that share. The register files' figures rest on
the kit's typical-only model and the specification's 3 mW, so they are
estimates.

The top's drop analysis draws a partition's current at the midpoint of each
of its M6 straps. In run T5, with 27 straps a rail at about 5.1 mA each,
most of the drop (9 to 20 mV of 24 to 32 mV) lay along the 0.288 um M6
straps (1.32 ohm/um) between the top's M7 landings and those midpoints, then
on M8 (4 to 9 mV) and M7 (3 to 6 mV). The east column was 7 mV worse,
because the M7 and M9 pitches counted from the die's edge put its landings
2.5 to 3.6 um from the midpoints, against 0.3 to 0.8 um in the west.

Top grid
--------

The grid is derived layer by layer from M9 down, for 137.7 mA a partition.
M6 and M7 take straps of at most 0.544 um, so current is spread over more
straps instead of wider ones.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Layer
     - Straps
     - Drop, worst partition strap
   * - M9
     - 1 um pairs, 0.35 um apart, at the mesh pitch
     - carries each bump's current to the straps around it (Bump feed)
   * - M8
     - 1 um pairs, 0.35 um apart, 2.7 um pitch (0.4 ohm/um)
     - 2.6 mA per strap into the centre M7 pairs, fed within 1.4 um by M9:
       under 0.3 mV
   * - M7
     - 0.544 um pairs, 0.312 um apart, at the mesh pitch (0.74 ohm/um)
     - the pair nearest a column's centre line carries most of the
       partition's 0.96 mA/um between M8 straps 2.7 um apart: about 0.7 mV
   * - M6 (partition)
     - 0.544 um straps, 2.7 um pitch, 53 a rail (0.70 ohm/um)
     - 2.6 mA each, landings of both rails 0.43 um from the midpoints:
       under 1.3 mV
   * - vias
     - V6 0.078 um cut pitch (about 49 cuts a landing), V8 0.114 um
     - under 0.5 mV each

The mesh pitch puts one VDD and VSS pair on the die's centre line and one on
each column's centre line, so the ``VSS`` straps are the mirror image of the
``VDD`` straps about the die's centre line, and every partition, in either
orientation, has a landing of each rail 0.43 um from its straps' midpoints.
In release 1.4 every pair stood half a strap west of its line (0.272 um on
M7, 0.5 um on M9), because pdngen places a strap by its centre and the
offsets were counted as if by its edge, so ``VDD`` landed 0.16 um and
``VSS`` 0.70 um from the midpoints (run T12). The columns' centres stand
60.86 um from the die's centre, so the pitch is 60.86/22 = 2.766 um. The outer channels' rows get an
M5 and an M7 pair of their own, which the mesh misses. The top's drop comes
to about 3 mV at 137.7 mA, within the 10.5 mV of its share. At the lower
current of run R2, sign-off measures 2.58 mV (0.37%) on ``VDD`` and 4.73 mV
(0.68%) on ``VSS`` at the top, and 5.86 mV (0.84%) inside a partition.

Bump feed
---------

Sign-off judges the top's drop with the chip's supply held only at its
bumps, not along the whole length of every M9 strap, which would leave M9
and M8 carrying no current along the block. The required bump pattern
(Goslarite-RSQ integration notes, Supplies and IR drop) has 16 um micro-bump
pads, and each rail has a bump every 50 um in x and y. Every bump row holds
both rails, ``VDD`` and ``VSS`` alternating every 25 um, with a ``VDD`` bump
12.5 um west of the die's vertical centre line, and the 12 rows are centred
on the die in y, the first 14.035 um above its south edge. The ``VSS`` bumps
are then the mirror image of the ``VDD`` bumps about the die's centre line,
as the straps and the two partition columns are, and each rail has 48
bumps. A feed point stands where a pad's centre row crosses each of its
rail's M9 straps under the pad (five or six straps at the 2.766 um mesh
pitch, 288 points a rail). scripts/bump_sources.tcl writes the points from
the final database's M9 straps into the file that the top's sign-off
configuration includes (``make bumps``), and ``make signoff`` writes them
again before the top's sign-off.

Release 1.4 was judged on a checkerboard: the other rail's bumps half a pitch
away in x and y, and the first ``VDD`` bump 12.5 um from the die's lower left
corner. That pattern gives ``VSS`` 44 bumps against 48 and puts its rows
37.5 um from the south edge and 40.6 um from the north edge, where the
``VDD`` rows stand 12.5 and 15.6 um from them. The NoC band at the spine's
north end, the densest load of the top, then lies 4 to 13 um from a ``VDD``
row but 29 to 38 um from the nearest ``VSS`` row. Fed at every M9 strap,
the two rails drop alike (3.32 mV on ``VDD``, 2.99 mV on ``VSS``), and fed
at each other's bump positions, the rails exchange their figures, so the
difference lies in the bumps and not in the grid (run T12). The checkerboard
also loses more of the ``VSS`` bumps at a coarser pitch (14 against 24 at
75 um). Sign-off's analysis reads, from ``make bump-pitch`` (run T12):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pattern, grid
     - 50 um
     - 75 um
     - 100 um
   * - checkerboard, release 1.4
     - 0.68%, 0.93%
     - 1.20%, 2.18%
     - 2.62%, 3.52%
   * - rows of both rails, present grid
     - 0.66%, 0.67%
     - 2.76%, 2.66%
     - 3.03%, 2.52%

Each cell gives ``VDD`` and then ``VSS``. Only a 50 um pitch keeps the top
within its 1.5%, so the chip's bump map must give power bumps of each rail
at 50 um over the whole block. At 75 um only two columns of each rail fit
on the die in rows, so every partition column is 42 um from its far rail's
nearest column.

At the mesh pitch the M7 pairs take 39% of M7. Over a partition that is what
the partition's current needs, and the top routes few signals there. In run
T6 the pairs stood at the mesh pitch in the spine as well, where the head
AND-OR chain's 580 long vertical nets then ran on M3 and M5 instead, and the
worst of them missed setup at sign-off. The spine's M7 carries only the
spine's own 22.7 mA from M8 to the spine's M6 straps, so the spine keeps
every fourth pair (11 um apart, the one on the die's centre line among them):
55 of the 71 pairs remain, and the pairs take 11% of M7 in the spine.

Clock gating for idle power
---------------------------

Run T5 measured an idle ratio of 0.1747, against the specification's 0.15.
The partitions made 9.5 of the 11.2 mW of idle power, 8.0 mW of it in their
clock trees, because with the link enabled the top's root gate stays open,
and each partition clocked its whole tree, its ungated flops and its ten
register files in every cycle. The partition was therefore changed after RTL
freeze, with that run as the reason. The RTL now splits the partition's clock into two domains below its
``core_clk`` pin:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Clock
     - Registers
   * - ``core_clk``, free-running
     - ``rst_q_n``, ``rel_q``, ``cfg_en_q`` and ``cfg_pool_q`` at the
       boundary, the link input register's ``beat_vld`` and ``beat_sof``, and
       the credit count in ``u_credit`` (``enable_prev``, ``tx_credits``,
       ``held``, ``room``, ``lnk_crd``, ``head_held``)
   * - ``u_rx/u_data_gate`` on ``core_clk``, enabled by ``lnk_vld``
     - ``beat_data``, the rest of the link input register
   * - ``datapath_clk`` from ``u_datapath_gate`` on ``core_clk``
     - the framing, beat count, word select, link sequence, event and drop
       registers of ``u_rx``, the write and read pointers of
       ``u_skew_buf``, and the read count, read strobes, ring selects and
       event registers of ``u_prefetch``
   * - a second gate on ``datapath_clk``
     - ``upper_half`` and the CRC state (``u_rx/u_beat_gate``), ``raw``
       (``u_raw_gate``), each prefetch entry (``u_entry_gate``), the window
       (``u_window_gate``), the head data register (``u_head_gate``), and each
       register file's write clock and read clock (``u_wr_gate`` and
       ``u_rd_gate`` in ``rsq_sram_2p``, enabled by that file's write enable
       and by ``rd_en``)

An enabled link without traffic therefore clocks 48 flops and two closed
gates, where in run T5 it clocked 115 flops, nine gates and the ten register
files.

The enable ``datapath_en`` is the OR of the terms below. For each register
behind the gate, the table lists every condition under which its next value
can differ from its present one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Term
     - Registers that need the edge
   * - ``~rst_q_n``
     - every synchronous reset behind the gate, including those of the window
       and the head data register
   * - ``enable_rise``
     - ``lseq_armed``, which clears at an enable
   * - ``enable_fall``
     - ``in_flit``, ``keep`` and ``flit_drop``, which close and drop the
       flit in assembly at a disable
   * - ``rel_q``
     - the read count, the read select, the window shift, the head data
       register, and the read that refills the freed entry
   * - ``beat_vld`` (``u_rx``)
     - everything in assembly: framing, beat count, word select, link
       sequence, CRC, ``upper_half``, the header and word writes and the
       commit with its write pointer
   * - ``flit_drop``, ``evt_crc``, ``evt_lseq``, ``evt_ovf`` (``u_rx``)
     - the same registers, which fall in the cycle after they are set
   * - ``rd_en``, ``raw_load``, ``raw_vld`` (``u_prefetch``)
     - the read pointer and read count, the register files' read clocks,
       ``raw`` and its strobes, the entries, the write select and the window
       append
   * - ``evt_cor``, ``evt_unc`` (``u_prefetch``)
     - the same registers, which fall in the cycle after they are set

Each term is true in the cycle whose closing edge loads the registers that
it covers, and the gate latches its enable in the low phase before that
edge, so the edge is passed in time. In a cycle with ``datapath_en`` low,
the next value of every register that the gate clocks directly equals its
present value, and every second gate's enable is low. Holding the registers
then gives the values that loading them would. From reset on, every register
behind the gate therefore holds in every cycle the value that it would hold
with a free-running clock, and no port changes in any cycle. The latencies
stand as Latency derives them, and the testbench's runs give the same
figures as before the change. The pool register stays on ``core_clk``,
because its input is a pin and could change in any cycle.

No term comes from a pin. Each is a register output or, for ``rd_en``, a
function of the pointers, the read count and ``rel_q``, so the enable path
starts at a register and not at the top's link ports (the path that missed
in run T3). A beat on ``lnk_vld`` opens only ``u_data_gate``, which stays on
``core_clk``, and reaches the datapath one cycle later as ``beat_vld``. The
gate stands at the root of the tree and is clocked before the registers, so
its enable path loses the insertion below it, with its derate, and the
gate's own delay d\ :sub:`g` on the launching register's clock. With run
L4's 224 ps at slow and d\ :sub:`g` of about 40 ps, about 889 − 27 − 1.05 ×
(224 + 40) = 585 ps remain for the clock-to-output delay, the pointer
compare in ``rd_en``, an OR of 14 terms, the wire from either long edge of
the partition and the gate's setup. With run R2's 253.8 ps the same sum
leaves about 553 ps. The layout's timing holds this path, which keeps
67.0 ps of setup slack at SS in run R2.

The register files' model makes the read data unknown after a read clock
edge without a read, as the kit's own model of these macros does. The
prefetch captures the read data in the cycle after the read, so no result
rests on a held output, and with the read clock gated by ``rd_en`` such an
edge comes only in scan shift.

Both levels now have a gate above the partition's registers, and they do
not duplicate each other. The top's root gate is open whenever the link is
enabled, so only the partition's gate stops an enabled idle link. The top's
gate stops a disabled link once it has drained, and with it the registers
that stay on ``core_clk`` and the tree that feeds them, which the
partition's gate cannot stop.

Port registers and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates add insertion delay. Registers behind the datapath gate see one
more gate delay than those on ``core_clk``, and the banks and register files
behind a second gate see two. Every port budget counts from the partition's
mean arrival, and sign-off holds every port register within 5% of the
period (44.5 ps) of it (13.9 ps in run R2), so the partition's tree must
balance the registers of both domains, and their second-level gates, to
that one mean. The port registers are clocked as follows:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Pins
     - Register
     - Gates above it in the partition
   * - ``rst_n``, ``rel``, ``cfg_en``, ``cfg_pool``
     - ``rst_q_n``, ``rel_q``, ``cfg_en_q``, ``cfg_pool_q``
     - none
   * - ``lnk_vld``, ``lnk_sof``
     - ``u_rx/beat_vld``, ``u_rx/beat_sof``
     - none
   * - ``lnk_data``
     - ``u_rx/beat_data``
     - ``u_rx/u_data_gate``
   * - ``lnk_crd``, ``head_held``
     - ``u_credit/lnk_crd``, ``u_credit/head_held``
     - none
   * - ``evt_crc``, ``evt_lseq``, ``evt_ovf``
     - ``u_rx`` event registers
     - ``u_datapath_gate``
   * - ``evt_cor``, ``evt_unc``
     - ``u_prefetch`` event registers
     - ``u_datapath_gate``
   * - ``head_vld``, ``head_seq``, ``head_bad``
     - the window
     - ``u_datapath_gate``, ``u_prefetch/u_window_gate``
   * - ``head_data``, ``head_stat``
     - the head data register
     - ``u_datapath_gate``, ``u_prefetch/u_head_gate``

One hardened layout serves all eight instances in R0 and MY alike, so every
instance has the same internal insertion and the same balance between its
domains, and mirroring changes neither. The top's root gate adds the same
delay above each partition's pin and lies within the top's part of the
insertion (see Clock tree). Note that the layout flow must now hang the
register files' port gates, not the files' clock pins, on the partition's
tree, and place each gate beside its file's pin edge, where the file's own
clock buffer stood in run L4.

Idle estimate
~~~~~~~~~~~~~

Before the change was laid out, the idle ratio was estimated from the
per-cell figures of run T5 at the typical corner. An idle flop there takes
about 1.4 uW of clock power, and the first two levels of the partition's
tree with their delay buffers about 0.19 mW. The estimate kept the top's
figures as measured and the workload power of each partition unchanged,
although its register files are now clocked only when they are written or
read (one cycle in nine in the workload run). Run R2 measured the released
layout of both levels with ``scripts/idle_power.sh``, on the testbench's
idle and workload runs.

.. list-table:: Standard-cell power at the typical corner
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - T5 idle (mW)
     - Estimate (mW)
     - R2 idle (mW)
     - R2 workload (mW)
   * - partition, flops (115 in T5, 48 now)
     - 0.18
     - 0.07
     - 0.08
     - 1.10
   * - partition, clock tree and gates
     - 1.00
     - 0.19
     - 0.19
     - 1.64
   * - partition, logic
     - 0.01
     - 0.01
     - 0.01
     - 3.07
   * - eight partitions
     - 9.49
     - 2.16
     - 2.26
     - 46.51
   * - top
     - 1.73
     - 1.73
     - 3.78
     - 19.94
   * - both levels
     - 11.21
     - 3.89
     - 6.04
     - 66.46

The estimated ratio was 3.89 / 64.17 = 0.061 against run T5's workload
power. Run R2 measures 6.04 / 66.46 = 0.0908, within the specification's
0.15. The partitions came out close to the estimate (2.26 against 2.16 mW),
and the top's idle power rose from 1.73 to 3.78 mW, 3.21 mW of it in its
clock tree, so the top now makes nearly two thirds of the idle power.

Test
====

Scan uses only flops with a synchronous reset or none. Flops are swapped for
scan flops after the floorplan and stitched by location after global
placement. Each partition has one chain, and the top has one chain on
``core_clk`` and one on ``hclk``, so no chain mixes clocks and no chain ends
on a synchroniser's first stage. ``test_mode`` makes the reset synchronisers
transparent, and ``scan_en`` drives the test enable of every clock gate.

A capture pulse comes with ``scan_en`` low and ``test_mode`` high. The
register files' read gates take ``scan_en`` as their test enable, so every
shift edge clocks their read ports without a read, and their read data is
unknown at the capture edge. Release 1.6 passes that data to the flops
behind the register files (``raw`` and the prefetch), so a capture through
them loads unknowns and the release has no usable capture (design review,
case G3).

A capture simulation counts these unknowns on the assembled final netlists
of both levels with four-state values (``scripts/scan_capture_sim.sh``). It
loads every chain with a pseudo-random pattern, pulses one capture edge on
each clock, shifts out and counts every unknown bit that reaches a scan
output.

Verification
============

Each level has a self-checking testbench of its own, written from this
specification and the Goslarite-RSQ interface. signoff runs it on the level's
RTL in its bench, coverage and mutants checks, and on the synthesised and
final netlists in its gate-level check.

Partition testbench
-------------------

The partition's testbench ``rsq_link_tb`` (tb/rsq_link_tb.sv) has
``rsq_link`` alone as its design, and it plays both the link's transmitter
and the spine. As the transmitter it sends flits of nine beats, with the
header, payload, CRC and link sequence of the interface's flit format, and
starts a flit only while it holds a credit, unless a test asks for an
overflow. As the spine it drives ``cfg_en``, ``cfg_pool`` and ``rel``. It
raises ``rel`` only for a valid front, which it finds in the window by
counting its strobes of the two previous cycles, as the merge does, so it
can strobe one link in consecutive cycles. A model of the partition, kept
from the pins alone, predicts these outputs in every cycle:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Pins
     - Check
   * - ``head_vld``, ``head_seq``, ``head_bad``
     - the held flits in order from entry 0, each on the pins 5 cycles after
       its last beat, or 4 cycles after the strobe that frees a prefetch entry
       for it
   * - ``head_data``, ``head_stat``
     - the corrected head and its status 2 cycles after its strobe, held until
       the next strobe (a head with ``head_bad`` is discarded, so only its
       holding is checked)
   * - ``lnk_crd``
     - the pool less the flits held, 3 cycles after ``cfg_en`` rises, then a
       credit for each release and each dropped flit unless it repays a
       lowered pool, nothing while disabled or in reset, and the
       transmitter's credits plus the flits held never above the pool
   * - ``evt_crc``, ``evt_lseq``, ``evt_ovf``
     - a pulse 2 cycles after each beat that causes one, and none otherwise
   * - ``evt_cor``, ``evt_unc``
     - a pulse for each decoded head with an error, in the cycle in which it
       enters the window
   * - ``head_held``
     - set 2 cycles after a flit starts with a credit into an empty
       partition, and cleared in the cycle in which the credit of the last
       held flit could first show (2 cycles after its strobe, 3 after the
       beat that drops it)

Stored errors are planted through the register file model, which flips
chosen bits of a marked write, and the model predicts the decode from the
syndrome table. The testbench checks the number of marked writes as well,
since a flit that starts without a credit must write nothing.

The release-to-credit figure is taken at the pins. Every strobe on ``rel``
that the partition must credit is recorded with its cycle. Each count on
``lnk_crd`` pays the oldest credits owed, in the order in which the partition
frees them (the enable grant, releases and dropped flits), and a release's
latency is the cycle of the credit that pays it less the cycle of its strobe.
A release that is not credited within 5 cycles fails the run at once. Every
run prints ``FIGURE release_to_credit_cycles`` with its worst latency, and
sign-off takes the worst of the runs as
``bench_max_release_to_credit_cycles``, which the partition's limits hold to
5. The partition's sign-off configuration also plants a deliberate fault,
tests/cases/late_release_credit.patch, which brings the strobe to the credit
count four cycles late in a copy of the RTL. In ``signoff run
signoff/rsq_link.toml --only bench,goals,faults`` every run of that copy
fails, nine of them with a worst latency of 6 cycles. The ``credits`` run
reports more, because its pairing of credits with releases goes astray once
the first one is late.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run (``+test=``)
     - What it drives
   * - ``workload``
     - 1,200 flits back to back, one every nine cycles, each released 0 to 3
       cycles after it shows, so releases keep up. It prints
       ``flits_per_kcycle`` over 9,000 cycles and the window that sign-off
       takes the partition's power activity from (``workload_from_ns``,
       ``workload_to_ns``).
   * - ``idle``
     - 16 training flits, then 4,000 cycles enabled with no traffic, in which
       nothing may move (``idle_from_ns``, ``idle_to_ns``)
   * - ``releases``
     - single releases after waits of 0 to 19 cycles, bursts of 1 to 4
       back-to-back strobes from a full window with traffic running, a
       backlog of the whole pool of 128 drained at the full rate of 4 strobes
       in 5 cycles while the link refills, and pools of 6 and 1
   * - ``errors``
     - bad CRC, a flit abandoned at every beat, stray beats, repeated and
       skipped link sequences, bubbles between beats, a release in each cycle
       around a CRC drop, overflows (with a release in the cycle of the
       start, abandoned, on a disabled link, and marked to show that it
       writes nothing)
   * - ``ecc``
     - every single payload and header bit, payload check bits, double and
       triple errors, and double header errors that set ``head_bad`` and are
       discarded by their strobe
   * - ``credits``
     - the first grant, a pool change while enabled, flits held across a
       disable, a pool lowered below the flits held (with an overflow while
       frees repay it), a strobe in each cycle from 3 before to 3 after
       ``cfg_en`` falls and rises, a disable at every beat of a flit, and a
       grant of 128 in one count
   * - ``reset``
     - power-up from random flop values, then ``rst_n`` in mid-traffic at 14
       cycles and shorter, with strobes and credits in flight and garbage
       beats during the reset, and a sof, an overflow or a stray beat in the
       first cycles after it
   * - ``random``, ``random_reset``
     - random traffic, errors, release timing, backlogs and pool changes,
       seeds 3 and 17, and seed 11 with resets from random flop values

In the partition's sign-off (``signoff run signoff/rsq_link.toml --only
lock,design,bench,coverage,mutants``, at commit a4812a8) every run passes,
and every release of every run is credited 2 cycles after its strobe:

.. list-table::
   :header-rows: 1
   :widths: 34 16 24 26

   * - Run
     - Cycles
     - Releases measured
     - ``release_to_credit_cycles``
   * - ``workload``
     - 10,840
     - 1,200
     - 2
   * - ``idle``
     - 4,287
     - 16
     - 2
   * - ``releases``
     - 15,368
     - 650
     - 2
   * - ``errors``
     - 1,147
     - 61
     - 2
   * - ``ecc``
     - 2,230
     - 177
     - 2
   * - ``credits``
     - 2,784
     - 181
     - 2
   * - ``reset``, seed 5
     - 3,362
     - 312
     - 2
   * - ``random``, seed 3
     - 10,113
     - 733
     - 2
   * - ``random``, seed 17
     - 10,234
     - 733
     - 2
   * - ``random_reset``, seed 11
     - 9,474
     - 719
     - 2

The workload run gives 111.1 flits per 1,000 cycles, one in nine. The ten
runs take 0.25 s of simulation together. Coverage is 100% of the 188 lines
and of the 75 branches, and the mutants check catches 29 of the 30 mutants
drawn over all modules and 20 of the 20 in control logic (two more were
proved equivalent). The survivor inverts the test enable of the datapath
clock gate, which then stays open; the registers behind it take the values
that they would take with the gate, so it changes only the power. A second
draw (``--only mutants --seed 2``) catches 27 of 30 and 19 of 20. Its
survivors change only the power, a register file's read enable whose read
clock gate already stops the read, or the reset value of ``head_seq`` in
window entries that are not valid, which the interface leaves open.

Division of work
----------------

The two testbenches share the reference model's CRC, SEC-DED and flit
format, and divide the work by what each can see. The partition's testbench
holds the partition to its own pins: the window, the released head, the
events, every credit and the release-to-credit latency, under releases that
are contended, back to back or held back. It alone drives the partition's
coverage and mutants. The top's testbench ``rsq_tb`` drives the top's ports
and holds the block to the NoC stream: global order, gaps, discards, the
sustained rate, the AHB-Lite registers, the crossings and both resets. It
cannot see a partition's ``rel`` pin, so its
``inferred_release_to_credit_cycles`` takes the strobe from ``noc_vld``, and
only for a head that finds the output queue empty. Its workload run still
fails above 5 cycles, but the figure that the partition's limits hold to the
specification's limit is the partition testbench's.
