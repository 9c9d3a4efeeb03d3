===============================
Goslarite-RSQ integration notes
===============================

Goslarite-RSQ is delivered as one hardened block, ``rsq_top``, which holds the
spine and eight hardened link partitions (``rsq_link``, ``u_link0`` to
``u_link7``). You place four copies of it on the die, one beside each
die-to-die port. The copies are the same layout and share no signal. Each
copy takes its own ``core_clk`` and ``hclk``, its own two resets, its own
``hsel`` from your AHB-Lite decoder and its own ten scan chains. A copy
decodes only ``haddr[11:0]``, so the register map of the Goslarite-RSQ
interface (Registers) applies to each copy inside the window that you give it.

Figures come from the release run R6 of release 1.4 (runs/r6_release.rst),
a ``make signoff`` on a clean clone, which rebuilt the final databases of
the release run R5 byte for byte (R4's up to the top's second timing
round). A figure that names R5 is therefore also R6's. Figures that name run R2 (release 1.1) are of the same
partition (its final netlist is byte for byte R2's) and of R2's top, whose
pins, outline and chains R4 to R6 keep. Release 1.4 is signed off at both
levels; the open items at the end of this page say what is still missing.

Outline and keep-outs
=====================

The block is a rectangle of 197.744 x 578.07 um (0.114 mm\ :sup:`2`), with
the NoC edge to the north and the clock, reset, AHB-Lite and scan edge to the
south. Its two columns of four partitions stand beside a 49.95 um spine, and
a plain channel of 2.16 um separates them from the outline on every side.
Every cell of the block stands inside its core, at least 2.16 um in from each
edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - outline
     - 197.744 x 578.07 um
   * - core
     - 193.374 x 573.75 um from (2.16, 2.16), cut to whole sites
   * - partition outline
     - 71.712 x 143.37 um, eight copies, the west column in R0 and the east
       column mirrored (MY)
   * - routing layers used inside
     - M1 to M7 for signals (M7 alone over the partitions), M1 to M9 for
       supplies
   * - obstructions in the LEF
     - M1 to M9 over the whole outline

The LEF obstructs every metal layer up to M9 over the whole outline, so your
routes reach the block's pins from outside it, and nothing of yours may cross
it. The views describe the block in R0. They hold in any orientation that
you choose, but the pin edges then move with it.

Pins
====

Every signal pin stands on the outline and reaches 0.5 um into it. The
Goslarite-RSQ pin assignment gives each bus with its edge, layer and position
range, generated from the final databases of run R2 and written again,
unchanged, from those of runs R5 and R6. In outline:

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``lnk0``, ``lnk2``, ``lnk4``, ``lnk6`` (74 pins each)
     - west
     - M4
     - level with the pins of the partition behind them, about 43 um of
       edge for each link, from y = 64.8 um (``lnk6``) to 537.7 um
       (``lnk0``)
   * - ``lnk1``, ``lnk3``, ``lnk5``, ``lnk7`` (74 pins each)
     - east
     - M4
     - at the same heights as the west column's links of the same row
   * - ``noc_vld``, ``noc_side``, ``noc_data`` (even bits and ``noc_vld``)
     - north
     - M5
     - 273 pins at a 0.144 um pitch from x = 79.26 to 118.43 um
   * - ``noc_rdy``, ``noc_side``, ``noc_data`` (odd bits and ``noc_rdy``)
     - north
     - M7
     - 273 pins at a 0.128 um pitch from x = 81.42 to 116.24 um
   * - AHB-Lite, ``hclk``, ``hresetn``, ``scan_in[9]``, ``scan_out[9]``
     - south
     - M5
     - 90 pins at a 0.288 um pitch west of ``core_clk``, from x = 72.92 to
       98.56 um
   * - ``core_clk``
     - south
     - M5
     - x = 98.84 um, at the spine's centre
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]``
     - south
     - M5
     - 21 pins at a 0.288 um pitch east of ``core_clk``, to x = 104.89 um

Every port has a buffer of its own (``BUFx2_ASAP7_75t_R``). Those of the
link and credit ports stand in the rows of the 2.16 um outer channels, within
1.75 um of their pins, between the block's edge and the partition's pin.

Supplies and IR drop
====================

The block takes ``VDD`` and ``VSS`` on M9 straps that run its full height.
ASAP7 supplies 0.63 V at the slow corner, 0.70 V at the typical corner and
0.77 V at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 20 36

   * - Net
     - Straps
     - Width, pitch (um)
     - Extent in y (um)
     - Strap centres in x (um)
   * - ``VDD``
     - 71
     - 1.0, 2.766
     - 0.261 to 577.809
     - 2.737 to 196.357
   * - ``VSS``
     - 71
     - 1.0, 2.766
     - 0.261 to 577.809
     - 1.387 to 195.007

Each ``VDD`` strap has a ``VSS`` strap 0.35 um beside it, and each pair is
centred on a line of the 2.766 um mesh that includes the block's vertical
centre line (x = 98.872 um), so the ``VSS`` straps are the mirror image of
the ``VDD`` straps about it. The table gives the grid of flow/rsq_top/pdn.tcl
as it now stands, rebuilt on release 1.4's routed database in run T12. In
release 1.4 itself every pair stands 0.5 um further west (``VDD`` centres
2.237 to 195.857 um, ``VSS`` 0.887 to 194.507 um). Connect every strap
along its length.

Power micro-bumps
-----------------

You must feed each copy through power micro-bumps on its M9 straps in the
pattern below. Sign-off judges the top's drop with the supply held at these
bumps alone (signoff/rsq_top.bumps.toml, written from the final database by
``make bumps``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Requirement
   * - pad
     - 16 um square, on the M9 straps
   * - pitch
     - 50 um in x and 50 um in y for each rail
   * - rows
     - every row holds both rails, ``VDD`` and ``VSS`` alternating every
       25 um
   * - x, in the block's frame (R0)
     - ``VDD`` at 36.372, 86.372, 136.372 and 186.372 um, ``VSS`` at
       11.372, 61.372, 111.372 and 161.372 um
   * - y, in the block's frame (R0)
     - 12 rows at 14.035 + 50k um (k = 0 to 11), 14.035 um from the south
       and north edges
   * - count
     - 48 ``VDD`` and 48 ``VSS`` bumps a copy

The ``VSS`` bumps are the mirror image of the ``VDD`` bumps about the
block's vertical centre line, as the straps and the two partition columns
are, so both rails drop alike: 0.69% on ``VDD`` and 0.70% on ``VSS`` in
sign-off's analysis of release 1.6 (run R9). The positions move with
the copy, and in a copy that you mirror about its vertical centre line
``VDD`` and ``VSS`` exchange places.

A coarser pitch is over the top's 1.5%: in the same pattern on release
1.5's database, 75 um gives 2.88% on ``VDD`` and 2.78% on ``VSS``, and
100 um gives 3.16% and 2.63% (``make bump-pitch``, run R7). A checkerboard at 50 um, with each rail's bumps half a pitch from
the other's in x and y, stays within the share but does not treat the rails
alike. It leaves one rail's rows 25 um further from the block's north edge,
where the NoC output queue draws the top's densest current. Release 1.4 was
signed off on such a checkerboard (first ``VDD`` bump 12.5 um from the lower
left corner, 44 ``VSS`` bumps) at 0.68% on ``VDD`` and 0.93% on ``VSS``, and
the same checkerboard at 75 um gives 2.18% on ``VSS`` (run T12). If your
bump map differs, write its feed points in the form of
signoff/rsq_top.bumps.toml and run sign-off's analysis on them with
``signoff run signoff/rsq_top.toml --only ir -D feed=FILE``.

The specification allows a static drop of 3% of the supply on each rail
inside the block. Because the drops of the two levels add, it is split as
1.5% inside each partition and 1.5% in the top's grid down to the
partitions' M6 pins. None of it is left over for the chip, so the drop of
your own package, bumps and grid down to the M9 straps comes on top, within
your own budget. Sign-off measures the drop at the typical corner, at the
power of the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Budget
     - Measured
     - Run
   * - each partition
     - 1.5%
     - 0.78% ``VDD``, 0.84% ``VSS``
     - R6
   * - top, from micro-bumps every 50 um a rail to the partitions' pins
     - 1.5%
     - 0.66% ``VDD``, 0.67% ``VSS`` at the required bumps (0.68% and 0.93%
       on release 1.4's checkerboard, R6)
     - T12
   * - block, both levels added
     - 3%
     - about 1.5% (partition and top added)
     - R6, T12

None of the 3% is left over for the chip, so the drop of your own package,
bumps and grid down to the M9 straps comes on top, within your own budget.
Sign-off's power for one copy at the typical corner in the sustained
workload is 372.5 mW (run R6, as in R5 and R4; 372.6 mW in R2), of which
44.3 mW for each partition with its register files and the rest for the top's own cells. The register
files' share (39.2 mW a partition) rests on the kit's typical-only model of
a macro with no layout and on the specification's assumption of 3 mW for
each macro, so treat these figures as estimates.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``core_clk``
     - 889 ps (1.125 GHz)
     - 10 ns
     - link datapath, register files, merge and NoC queue
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite slave, asynchronous to ``core_clk``

The two clocks need no phase relation. Each copy is timed with 27 ps of setup
and 8 ps of hold uncertainty on both clocks and 5% on-chip variation on cells
and nets.

Every port budget counts from the mean clock arrival at the block's own
registers. You must therefore clock the registers of your link layer, NoC
and fabric that face a copy at that mean, which means reaching the copy's
clock pin earlier than them by the insertion below, at every corner. The
views carry the same insertion in their timing arcs.

.. list-table:: Mean clock arrival at the top's registers, from the clock pin driven by a BUFx4 (sign-off, runs R5 and R6)
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - ``core_clk`` (ps)
     - ``hclk`` (ps)
   * - SS, 0.63 V, 100 C
     - 611.0
     - 184.2
   * - TT, 0.70 V, 25 C
     - 468.0
     - 136.5
   * - FF, 0.77 V, 0 C
     - 385.8
     - 111.1

Sign-off drives every input with a ``BUFx4_ASAP7_75t_R``. The Liberty views
of ``make views`` are written with no driving cell at the pin, and their
logs (build/views/rsq_top/slow.log, fast.log, typ.log) give the insertion
from an ideal edge at each corner; use the figure that matches the driver
that you place at the pin.

Each Liberty view carries a late and an early clock-to-output arc for
every output pin, and setup and hold for every input, so that hold read
through a view sees the block's early paths. Every port is registered, so
an output's early arc is its one path with early timing. ``make
view-accuracy`` sets each level's views against flat timing at the worst
setup pin and the worst hold pin of every pin group, at SS and FF. On
release 1.4's layout with these views (run V1) the top's ports agree within 4.7 ps,
and the partition's pins within 14.8 ps. The largest differences are on
the partition's ``head_data`` outputs, whose view reads the top's wire as a
lumped load on the block's driver: late by up to 14.8 ps at SS, and early up
to 9.6 ps at SS and 8.4 ps at FF later than flat, which is kinder to hold.
The top's own flow derates the partitions' early arcs by 10% for this
(flow/rsq_top/flow.sdc), and flat timing (``make check-flat``) reads the
real figure. If you time hold at your level through the views, keep 10 ps
of margin on paths from a block's outputs, or time them flat.

The partitions' registers are balanced to the same mean through each
partition's insertion delay (253.8 ps at SS, 191.8 ps at TT and 157.5 ps at
FF from the partition's clock pin to the mean of its flops, run R2). Over
every ``core_clk`` flop and register-file clock pin of both levels, flat
timing of run R6 (as R5) gives a mean of 647.3 ps (609.0 to 700.5 ps, late
arrivals) at SS and 413.9 ps (387.0 to 444.5 ps) at FF, behind the BUFx4:
a spread of 91.6 ps at SS and 57.5 ps at FF, within the specified 100 ps.

Resets
======

Each reset is asserted asynchronously at the block's port and released
through a two-flop synchroniser of its own clock, so you may drive it from
any source. Both clocks must run while either reset is asserted. A fabric
reset clears every link enable, so you take every link down with or before
asserting ``hresetn``, and retrain each link before you enable it again. A
flit that a transmitter starts after the transfer that follows the reset is
an overflow and is lost.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Reset
     - Clock
     - Minimum length
     - Timing at the port
   * - ``core_rst_n``
     - ``core_clk``
     - 14 ``core_clk`` cycles (12.4 ns)
     - port to both synchroniser flops within 889 ps, no hold check
   * - ``hresetn``
     - ``hclk``
     - 4 ``hclk`` cycles (10 ns)
     - port to both synchroniser flops within 2,500 ps, no hold check

When both resets are asserted together, each must meet its own minimum
length, in either order of release. What each reset clears, and what
software must do after a core reset (retrain and enable each link), is given
in the Goslarite-RSQ interface (Resets) and derived in the Goslarite-RSQ
specification (Resets).

Scan and test
=============

Each copy has ten scan chains, and no chain mixes clocks. The chain files in
the views give every scan flop in order.

.. list-table:: Scan chains (run R2 netlists)
   :header-rows: 1
   :widths: 26 16 16 16 26

   * - Chain
     - Port bit
     - Clock
     - Flops
     - Output
   * - ``u_link0`` to ``u_link7``
     - 0 to 7
     - ``core_clk``
     - 3,655 each
     - inverted
   * - spine, core domain
     - 8
     - ``core_clk``
     - 5,693
     - inverted
   * - spine, fabric domain
     - 9
     - ``hclk``
     - 154
     - not inverted

A flushed chain shows its input at its output after as many shift cycles as
it has flops, inverted where the table says so. The scan shift runs on the
netlists of runs R2, R5 and R6 flushed all ten chains, of the lengths above.

.. list-table:: Test controls
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Functional
     - Scan shift
   * - ``scan_en``
     - 0
     - 1, test enable of every clock gate and scan flop
   * - ``test_mode``
     - 0
     - 1, reset synchronisers transparent, so the resets follow their ports

Both clocks run at 100 MHz in shift. Only the functional and shift modes are
timed, so no mode covers a capture cycle with ``test_mode`` high and
``scan_en`` low.

Port budgets
============

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers, and the inside column is what the block
keeps of the period after the setup uncertainty. Every minimum delay is 0,
so the block meets hold on its own side only, and your side must meet hold
on its own. The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every
input and that every output carries 5 fF.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 38 8 14 20 20

   * - Ports
     - Dir
     - Clock
     - Outside (ps)
     - Inside (ps)
   * - ``lnkN_vld``, ``lnkN_sof``, ``lnkN_data``
     - in
     - ``core_clk``
     - 315
     - 547
   * - ``lnkN_crd``
     - out
     - ``core_clk``
     - 355
     - 507
   * - ``noc_rdy``
     - in
     - ``core_clk``
     - 445
     - 417
   * - ``noc_vld``, ``noc_data``, ``noc_side``
     - out
     - ``core_clk``
     - 485
     - 377
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - ``core_clk``
     - 100
     - 762
   * - AHB-Lite requests
     - in
     - ``hclk``
     - 1,250
     - 1,223
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - 1,250
     - 1,223
   * - ``scan_in[9]``, ``scan_out[9]``
     - in, out
     - ``hclk``
     - 1,000
     - 1,473

In scan shift every data port has 4,000 ps outside of the 10,000 ps period.
``scan_en`` is timed in the shift mode as a port of both clocks: your tester
must change it between 0 and 4,000 ps after the mean clock arrival of each
domain, as for the other ports, and it reaches every SE and TE pin well
inside the period. The functional mode holds it low by case analysis.
``test_mode`` is static in test, held high in the shift mode and low in the
functional mode, and has no budget.

Views
=====

``make views`` writes every view of both levels into build/views/LEVEL/,
where LEVEL is ``rsq_top`` or ``rsq_link``, and ``make signoff`` builds them
at its end. The partition's views are needed wherever you time
or check the block flat.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout, the top's with the partitions' merged in. The register files
       (``fakeregfile_128x64``) have no layout in the kit, so their 80
       instances are empty cells.
   * - ``LEVEL.lef``
     - abstract with outline, signal and supply pins, and obstructions over
       every layer that the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typ.lib``
     - timing models at SS, FF and TT, each written by an openroad run that
       loads only that corner, from the functional SDC without any driving
       cell. Every output has a late and an early clock-to-output arc,
       marked ``sdf_cond : "late"`` and ``"early"``, without derates, so that
       your derates apply to them as to any cell. Every input's setup and
       hold carry the level's derates and no clock uncertainty. The top's
       models were timed with the partition's.
   * - ``LEVEL.v``
     - final netlist without physical-only cells, with the partitions as
       instances of ``rsq_link``
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typ.spef``
     - parasitics extracted with the platform's rules. ASAP7 has one set of
       extraction rules, so the three files hold the same extraction.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - each mode's constraints as sign-off reads them, written from the
       final layout with every port delay tied to the clock pin of the
       register nearest the mean arrival at all three corners (units ps and
       fF)
   * - ``LEVEL.scan_chains.txt``
     - chain, position, instance and clock of every scan flop

To rebuild them, run ``make views`` from a checkout. It builds either level
from its sources when its final database is missing or out of date, and
otherwise only writes the views. On the databases of runs L4 and T5 it took
6.1 minutes on two cores the first time, with these steps, and 5.3 minutes
when run again:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``rsq_link`` (s)
     - ``rsq_top`` (s)
   * - Liberty at SS, with the LEF
     - 23
     - 34
   * - Liberty at FF
     - 21
     - 37
   * - Liberty at TT
     - 19
     - 38
   * - functional SDC
     - 41
     - 65
   * - shift SDC
     - 33
     - 57

``make pins`` writes the pin assignment again from the final databases, in a
few seconds.

Open items
==========

Release 1.4 has no open sign-off item: both levels give SIGNOFF PASS and
flat timing passes in both modes, in a ``make signoff`` on a clean clone
(run R6). The top's clock pin slew (28.4 ps at TT) and the flat clock
spread (91.6 ps at SS and 57.5 ps at FF), release 1.2's two open items, are
closed since R5. If you rebuild the views with ``make signoff``, compare
them with the release's figures above. These items remain, each with the
run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Figure and cause
     - Run
   * - scan capture
     - capture can load unknown read data from the register files, whose
       read gates take ``scan_en``; the release includes no capture
       patterns (design review case G3)
     - none
   * - timing views
     - a view's early arc on the partition's ``head_data`` outputs reads up
       to 8.4 ps later than flat timing at FF, because the top's wire is a
       lumped load on the block's driver; keep 10 ps of hold margin through
       the views, or time the boundary flat
     - V1
