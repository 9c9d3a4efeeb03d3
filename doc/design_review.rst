===========================
Goslarite-RSQ design review
===========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. A second pass over the fixed plan added
four more cases (R1 to R4). Every fault below has been fixed in the
specification, and the last column names the testbench run, protocol model or
layout check that must show the fix.

Nothing has been run yet. No row is covered until its run passes, and the
status of each row is "not run yet".

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 27 23 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Output queue too shallow. With 5 entries and a freed slot seen one
       cycle after its handshake, a slot is held for 6 cycles and the merge
       sustains 5 flits in 6, below 8 in 9. If ``noc_rdy`` reached only the
       output register, one cycle of backpressure would halve the rate for
       good.
     - serious
     - ``noc_rdy`` drives the output register, read pointer and free-slot
       count at the north end. The queue holds the decision-to-handshake
       distance plus two (6 entries), and one more for each spine stage.
     - ``+test=workload`` (at least 888 flits per 1,000 cycles),
       ``+test=backpressure`` (``noc_rdy`` low one cycle in 100, then one
       handshake per cycle after 500 stalled cycles),
       model/rsq_merge_pipe.m
     - not run yet
   * - 2
     - Latency counted from the input register. Counted from the port, the
       first pipeline gave 10 cycles, and the three spine stages it allowed
       would have made 13, over the limit of 12.
     - serious
     - Every figure is counted port to port. The CRC compare uses the input
       register's output, which gives 9 cycles, and layout may add at most
       two spine stages.
     - ``+test=latency`` printing ``FIGURE beat_to_release_cycles``, on the
       RTL and on the netlist with its spine stages
     - not run yet
   * - 3
     - A disabled link's buffered flits were lost. The merge compared only
       enabled links, so disabling the link that held next skipped it and
       later discarded its flits as stale. Disabling every link stranded
       every buffered flit.
     - serious
     - The merge compares every link with a valid window entry. The gap rule
       counts every link that is enabled or still holds flits
       (``head_held``).
     - ``+test=disable`` (with one link 20 cycles late, disable the link
       that holds next at each of beats 0 to 8, and every flit is released
       once and in order, with no gap and no discard), model/rsq_messages.m
     - not run yet
   * - 4
     - Credits were not conserved across a disable and an enable. The enable
       granted the whole pool while old flits were still held, so a compliant
       transmitter overflowed the skew buffer, and each overflow drop
       returned a credit. A back-to-back flit could also overwrite the oldest
       slot in the cycle its predecessor committed.
     - serious
     - The partition tracks the transmitter's credits T and its own flits H
       and grants only up to the pool. A flit that starts with no credit is
       an overflow, is dropped without a write and returns no credit.
     - ``+test=disable`` (a link filled with ``noc_rdy`` low is disabled,
       given a new POOL and enabled, and its credits plus flits in flight
       plus flits held never exceed the pool, with no overflow),
       model/rsq_messages.m
     - not run yet
   * - 5
     - A core reset alone granted credits again to a transmitter that still
       held them, and restarted next at a fixed value. With the stream near
       3000, every head looked stale until the stream wrapped, and about
       1,091 good flits were discarded.
     - serious
     - A core reset clears every enable in both copies and sets STATUS[0].
       You retrain and enable the links, and the merge loads START_SEQ at
       the first enable.
     - ``+test=reset_core`` (at the minimum length in mid-traffic, with the
       stream near 3000 and near 1000, and the links enabled again, with the
       credit invariant held, no discard, and an access in the first cycle
       after the reset)
     - not run yet
   * - 6
     - A fabric reset alone left the two configuration copies disagreeing,
       and a fabric reset in mid-handshake could let the core capture a mix
       of old and reset fields, such as a pool of 0 or over 128.
     - serious
     - The fabric reset returns the registers to their reset values, and a
       transfer after the reset carries them to the core. The transfer
       register changes only between handshakes and has no reset.
     - ``+test=reset_fabric`` (in mid-traffic, every field read back and
       every link drained and stopped, and ``hresetn`` in each ``hclk`` and
       ``core_clk`` cycle of a handshake, with behaviour matching the old or
       the new configuration only)
     - not run yet
   * - 7
     - A gap skip could jump back to a stale head. After a timeout skip from
       100 to 101, a late flit 100 became the oldest head and was released
       after 107. A replayed duplicate was released twice.
     - serious
     - Stale and duplicate heads are discarded before any skip, a link with
       a stale head counts as showing none, and a skip goes to the oldest
       head ahead of next.
     - ``+test=gaps`` (a late flit after a timeout skip and a replayed
       duplicate, with order and uniqueness checked on the NoC stream),
       model/rsq_messages.m
     - not run yet
   * - 8
     - Macro pin channels too narrow. A 3 um channel beside a pin edge offers
       about 145 vertical tracks on M3 and M5 for 146 nets, before derating
       and M5 straps.
     - serious
     - Channels of 5.032 um with 243 tracks, no M5 strap inside a channel,
       and macro rows of 66.96 um.
     - ``rsq_link`` floorplan check and global route, with no overflow on M3
       and M5 in the channels
     - not run yet
   * - 9
     - NoC pin count. The spine width was set from 577 NoC pins, but the port
       table gives 546.
     - minor
     - Count corrected. The spine width is derived from the 546 pins and
       from its busiest cut.
     - ``rsq_top`` floorplan check of pin sides and layers at the north
       edge
     - not run yet
   * - R1
     - A configuration handshake open at a core reset enabled untrained
       links. The core captured the old request, holding every enable, when
       its reset ended, while CTRL read 0.
     - serious
     - While the fabric sees the core in reset it withdraws the request and
       clears the enables in CTRL and in the transfer register, and starts a
       new transfer afterwards. The core reset's minimum length (13
       ``core_clk`` cycles) covers this.
     - ``+test=reset_core`` and ``+test=reset_both``, with the reset in each
       ``hclk`` and ``core_clk`` cycle of a handshake and no link enabled
       until software enables it
     - not run yet
   * - R2
     - The multi-cycle comparison discarded good flits behind a stale one.
       Three samples that all saw the stale head sent three discard strobes,
       and the last two removed good heads. A timeout jump could likewise
       skip a flit that arrived during the comparison.
     - serious
     - A stale verdict acts only if the link had no strobe since its sample,
       and a jump only if next and the window entries it used are unchanged.
     - ``+test=review`` (a stale head followed by good heads on one link,
       and a missing flit that arrives during the comparison),
       model/rsq_merge_pipe.m with the comparison in it
     - not run yet
   * - R3
     - An uncorrectable header merged two flits. A double upset turned 100
       into 103, so two links matched 103 and the AND-OR mux combined their
       heads, and the real 103 was lost.
     - serious
     - Each window entry carries ``head_bad``. The merge keeps such a head
       out of matching and gap decisions and discards it, returning its
       credit and counting it.
     - ``+test=errors`` (a double-bit error injected in a stored header
       loses only that flit, and DISCARDS and the link's uncorrectable count
       rise by one)
     - not run yet
   * - R4
     - The gap rule skipped flits of links not enabled yet. After a core
       reset with link 0 enabled first, its head 8 was the only head shown,
       so flits 1 to 7 were skipped and later discarded as stale.
     - serious
     - The stripe mask (CTRL[15:8]) lists the links in the stripe, apart
       from the enables. A link in the mask that shows no head blocks the
       immediate skip.
     - ``+test=review`` (after a core reset the links are enabled one at a
       time, and nothing is skipped or discarded)
     - not run yet
