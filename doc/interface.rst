=======================
Goslarite-RSQ interface
=======================

Goslarite-RSQ takes one share of a striped flit stream on each of eight
die-to-die links and releases the flits in global order onto a 512-bit
valid/ready stream to the accelerator NoC. You see it through the ports of
the top ``rsq_top``, and each link also through the pins of its hardened
partition ``rsq_link``. The rules behind the figures here (latency, credits,
gaps, resets) are derived in the Goslarite-RSQ specification.

``core_clk`` runs at 1.125 GHz and ``hclk`` at 400 MHz, asynchronous to it.
A cycle without a clock name is a ``core_clk`` cycle.

Top ports
=========

Every output of the block and of the partition comes from a flop, and every
partition input goes into a flop first. The link ports of ``rsq_top`` connect
straight to the pins of the partition beside them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asserted asynchronously
   * - ``lnkN_vld`` (N = 0 to 7)
     - in
     - 1
     - link word valid
   * - ``lnkN_sof``
     - in
     - 1
     - beat 0 of a flit, qualified by ``lnkN_vld``
   * - ``lnkN_data``
     - in
     - 64
     - link word
   * - ``lnkN_crd``
     - out
     - 8
     - credits granted in this cycle, a count from 0 to 128
   * - ``noc_vld``
     - out
     - 1
     - NoC stream valid
   * - ``noc_rdy``
     - in
     - 1
     - NoC stream ready, a handshake when both are high at a rising edge
   * - ``noc_data``
     - out
     - 512
     - payload, bit p is payload bit p
   * - ``noc_side``
     - out
     - 32
     - sideband (see Sideband)
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite request
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - AHB-Lite response (``hresp`` 0 is OKAY, 1 is ERROR)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls, both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - scan chains, bit k (k = 0 to 7) for ``u_linkk``, bit 8 for the
       top's ``core_clk`` chain and bit 9 for its ``hclk`` chain

Partition ports
===============

One partition design is placed eight times as ``u_link0`` to ``u_link7`` and
carries no link number. P is the parameter ``PREFETCH_DEPTH`` (4). Window
entry 0 is the oldest. The link and credit pins are on the outer edge and
every other pin is on the spine edge.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 69

   * - Pin
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, from the partition's root clock gate
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``lnk_vld``, ``lnk_sof``, ``lnk_data``
     - in
     - 1, 1, 64
     - link word, as at the top port
   * - ``lnk_crd``
     - out
     - 8
     - credits granted in this cycle, 0 to 128
   * - ``cfg_en``
     - in
     - 1
     - link enable, the core copy
   * - ``cfg_pool``
     - in
     - 8
     - credit pool size, 1 to 128, sampled when the partition sees
       ``cfg_en`` rise
   * - ``head_vld``
     - out
     - P
     - window entry valid
   * - ``head_seq``
     - out
     - 12 P
     - global sequence of window entry k in bits 12k+11 to 12k
   * - ``head_bad``
     - out
     - P
     - window entry has an uncorrectable header
   * - ``head_held``
     - out
     - 1
     - the partition holds at least one flit (in assembly, in the skew
       buffer or in the prefetch)
   * - ``rel``
     - in
     - 1
     - release strobe for the oldest head, never sent while ``head_vld[0]``
       is low
   * - ``head_data``
     - out
     - 544
     - released head, bits 31:0 the corrected header and bits 543:32 the
       corrected payload, held until the next strobe
   * - ``head_stat``
     - out
     - 4
     - status of the released head, with bit 0 for a payload single-bit
       correction (any word), bit 1 for an uncorrectable payload, bit 2 for
       a header single-bit correction and bit 3 for a link sequence
       mismatch on this flit
   * - ``evt_crc``
     - out
     - 1
     - pulse, a flit dropped for a bad CRC or framing, or a stray beat
   * - ``evt_lseq``
     - out
     - 1
     - pulse, a committed flit whose link sequence was not the expected one
   * - ``evt_ovf``
     - out
     - 1
     - pulse, a flit started while the transmitter held no credit
   * - ``evt_cor``
     - out
     - 1
     - pulse, a decoded head with a single-bit error corrected (header or
       payload, one pulse per head)
   * - ``evt_unc``
     - out
     - 1
     - pulse, a decoded head with an uncorrectable error (header or payload,
       one pulse per head)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1
     - one scan chain, ``scan_out`` tied low in the RTL and stitched in
       layout

The partition registers ``rst_n``, ``rel``, ``cfg_en`` and ``cfg_pool`` at
its boundary. A strobe on ``rel`` in cycle t+1 (decided by the spine in
cycle t) pops the oldest head at the end of t+2. In t+3 the shifted window is
on the ``head_`` window pins, the released head is on ``head_data`` and
``head_stat``, and its credit is on ``lnk_crd``.

Flit format
===========

A flit is nine 64-bit beats on ``lnkN_data``. Number the 544 bits of header
and payload as a stream s, with the header in s[31:0] and payload bit p at
s[p+32]. Beat b (0 to 7) carries s[64b+63:64b]. Beat 8 carries s[543:512] in
bits 31:0 and the CRC in bits 63:32.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Beat
     - Bits 31:0
     - Bits 63:32
   * - 0
     - header
     - payload 31:0
   * - b = 1 to 7
     - payload 64b−1 to 64b−32
     - payload 64b+31 to 64b
   * - 8
     - payload 511:480
     - CRC

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Header bits
     - Field
   * - 11:0
     - global sequence, wrapping at 4,096
   * - 19:12
     - link sequence, wrapping at 256
   * - 31:20
     - tag, passed through to ``noc_side``

Payload word k (k = 0 to 7) is payload[64k+63:64k]. Its lower half comes from
bits 63:32 of beat k and its upper half from bits 31:0 of beat k+1, so the
word is complete, encoded and written when beat k+1 has been captured. The
header and its check bits are written when beat 0 has been captured.

A beat with ``lnk_sof`` high starts a flit. A ``lnk_sof`` beat while a flit
is in progress abandons the old flit, which is dropped and counted as a CRC
or framing error, and starts the new one. A valid beat with no flit in
progress and ``lnk_sof`` low is a stray beat. It is ignored and counted the
same way. Beats with ``lnk_vld`` low are not counted and may come between the
beats of a flit. A flit whose CRC is bad is dropped and counted, and its
credit is returned.

Each partition keeps the link sequence that it expects next. A committed flit
whose link sequence differs is still kept and released. It is counted, its
``head_stat[3]`` and ``noc_side[30]`` are set, and the expected value becomes
its link sequence plus one. Otherwise the expected value moves on by one. The
first flit committed after the link is enabled sets the expected value
without an error.

CRC
---

The CRC is the IEEE 802.3 CRC-32 with polynomial 0x04C11DB7 (0xEDB88320
reflected), initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF, over the 68
bytes byte[i] = s[8i+7:8i], i = 0 to 67, each byte least significant bit
first. Stream bit s[0] therefore enters the CRC first. The value is the one
that ``zlib.crc32`` returns for those 68 bytes, and it is stored in beat 8
with CRC bit 0 at beat bit 32. The flit is good when the received field
equals the CRC computed over the received header and payload.

.. list-table:: CRC test vectors
   :header-rows: 1
   :widths: 16 14 44 12

   * - Vector
     - Header
     - Payload
     - CRC
   * - all zero
     - 0x00000000
     - every bit 0
     - 0x10D76EAD
   * - all ones
     - 0xFFFFFFFF
     - every bit 1
     - 0x85131B73
   * - increasing
     - 0x03020100
     - byte k of the payload (payload[8k+7:8k]) is k+4, k = 0 to 63
     - 0x5918D258
   * - fields
     - 0xABC5A123
     - every byte of payload word k is k+1
     - 0x87F3F987

The header of the last vector holds global sequence 0x123, link sequence
0x5A and tag 0xABC. The increasing vector gives these nine beats.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 30

   * - Beat
     - ``lnkN_data``
     - Beat
     - ``lnkN_data``
   * - 0
     - 0x0706050403020100
     - 5
     - 0x2F2E2D2C2B2A2928
   * - 1
     - 0x0F0E0D0C0B0A0908
     - 6
     - 0x3736353433323130
   * - 2
     - 0x1716151413121110
     - 7
     - 0x3F3E3D3C3B3A3938
   * - 3
     - 0x1F1E1D1C1B1A1918
     - 8
     - 0x5918D25843424140
   * - 4
     - 0x2726252423222120
     -
     -

SEC-DED codes
=============

Each payload word is stored with an 8-bit check field, a (72,64) code, and
the header with a 7-bit check field, a (39,32) code. Both are extended
Hamming codes built the same way, with n data bits and r Hamming check bits
(n = 64 and r = 7, or n = 32 and r = 6).

The data bits d[0] to d[n−1] take, in increasing order, the codeword
positions from 1 to n+r that are not powers of two. Check bit c[i] (i < r)
is the XOR of the data bits whose position has bit i set. Check bit c[r] is
the XOR of every data bit and of c[0] to c[r−1], so the whole codeword has
even parity. The stored field is {c[r], c[r−1], ..., c[0]}, with c[0] in bit
0. Macro 8 holds the check field of payload word k in bits 8k+7:8k, and macro
9 holds the header in bits 31:0 and its check field in bits 38:32.

.. list-table:: Data bit positions (the syndrome of a flipped data bit)
   :header-rows: 1
   :widths: 30 35 35

   * - Positions
     - (72,64) data bits
     - (39,32) data bits
   * - 3
     - d[0]
     - d[0]
   * - 5 to 7
     - d[1] to d[3]
     - d[1] to d[3]
   * - 9 to 15
     - d[4] to d[10]
     - d[4] to d[10]
   * - 17 to 31
     - d[11] to d[25]
     - d[11] to d[25]
   * - 33 to 63
     - d[26] to d[56]
     - d[26] to d[31] (positions 33 to 38)
   * - 65 to 71
     - d[57] to d[63]
     -

The position rule gives each check bit as the parity of the data word under a
mask. Check bit c[i] is the XOR of the data bits where mask i has a one.

.. list-table:: Check-bit masks
   :header-rows: 1
   :widths: 20 45 35

   * - Check bit
     - (72,64) mask
     - (39,32) mask
   * - c[0]
     - 0xAB55555556AAAD5B
     - 0x56AAAD5B
   * - c[1]
     - 0xCD9999999B33366D
     - 0x9B33366D
   * - c[2]
     - 0xF1E1E1E1E3C3C78E
     - 0xE3C3C78E
   * - c[3]
     - 0x01FE01FE03FC07F0
     - 0x03FC07F0
   * - c[4]
     - 0x01FFFE0003FFF800
     - 0x03FFF800
   * - c[5]
     - 0x01FFFFFFFC000000
     - 0xFC000000
   * - c[6]
     - 0xFE00000000000000
     - overall parity
   * - c[7]
     - overall parity
     -

The decoder computes the syndrome s, which is the r check bits recomputed
from the stored data XOR the stored c[0] to c[r−1], and the parity p of every
stored data and check bit.

.. list-table:: Syndrome table
   :header-rows: 1
   :widths: 34 10 56

   * - Syndrome s
     - p
     - Outcome
   * - 0
     - 0
     - clean
   * - 0
     - 1
     - c[r] flipped, corrected
   * - 2\ :sup:`i` (i < r)
     - 1
     - c[i] flipped, corrected
   * - a data position (table above)
     - 1
     - that data bit flipped, corrected
   * - any other value (72 to 127, or 39 to 63)
     - 1
     - uncorrectable
   * - not 0
     - 0
     - uncorrectable (two bits flipped)

An uncorrectable payload word is released exactly as it was stored, with no
bit flipped, and ``noc_side[28]`` set.

.. list-table:: Encoded examples
   :header-rows: 1
   :widths: 14 26 12 48

   * - Code
     - Data
     - Check field
     - Single and double flips
   * - (72,64)
     - 0x0123456789ABCDEF
     - 0x9C
     - d[5] flipped gives s = 10, p = 1. d[63] flipped gives s = 71, p = 1.
       d[0] and d[1] flipped give s = 6, p = 0.
   * - (39,32)
     - 0xABC5A123
     - 0x29
     - d[5] flipped gives s = 10, p = 1. d[31] flipped gives s = 38, p = 1.
       d[0] and d[1] flipped give s = 6, p = 0.

An all-zero word encodes to check field 0x00 in both codes. An all-ones word
encodes to 0xFF in the (72,64) code and to 0x18 in the (39,32) code.

A corrected error is reported on ``evt_cor`` and in ``head_stat``, and the
corrected value is released. A head with an uncorrectable payload word is
still released, with ``noc_side[28]`` set. A head with an uncorrectable header
is flagged on ``head_bad`` and is discarded, never released.

Sideband
========

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``noc_side`` bits
     - Content
   * - 11:0
     - global sequence (header bits 11:0, corrected)
   * - 14:12
     - source link
   * - 26:15
     - tag (header bits 31:20, corrected)
   * - 27
     - payload single-bit error corrected in some word
   * - 28
     - payload uncorrectable in some word
   * - 29
     - header single-bit error corrected
   * - 30
     - link sequence mismatch on this flit
   * - 31
     - a gap was skipped immediately before this flit

``noc_data``, ``noc_side`` and ``noc_vld`` hold while ``noc_vld`` is high and
``noc_rdy`` is low. Header bits 19:12 (the link sequence) do not leave the
block.

Registers
=========

The AHB-Lite slave runs on ``hclk``. It takes word accesses only. A transfer
with ``hsize`` other than 2 (32 bits) or with ``haddr[1:0]`` not zero gets the
two-cycle ERROR response. Every other access gets OKAY with no wait state,
except a counter read. A write takes effect at the end of its data phase, so
a read directly after a write to the same register returns the written value.
An address that the table does not list reads 0 and ignores writes, with
OKAY. A write to a read-only field is ignored.

.. list-table::
   :header-rows: 1
   :widths: 17 15 12 13 43

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000FF00
     - [7:0] link enable, [15:8] stripe mask (the links over which the
       transmitter stripes the stream)
   * - 0x004
     - POOL
     - RW
     - 0x80
     - [7:0] credit pool size per link. A write of 0 or of more than 128
       stores 128.
   * - 0x008
     - GAP_TIMEOUT
     - RW
     - 0x400
     - [15:0] gap timeout in ``core_clk`` cycles. While GAP_TIMEOUT is 0
       the timer keeps counting, and only the skip is off. With heads
       waiting and ``noc_rdy`` high, the flit after a timeout skip is
       handshaken GAP_TIMEOUT + 9 cycles after the flit before the gap.
   * - 0x00C
     - START_SEQ
     - RW
     - 0
     - [11:0] first global sequence after a core reset
   * - 0x010
     - STATUS
     - W1C, RO
     - 0x1
     - [0] core reset seen (sticky, write 1 to clear), [1] core domain in
       reset (RO), [2] configuration transfer busy (RO)
   * - 0x100 + 0x20 L + 4 T
     - ERR_L_T
     - RO
     - 0
     - [15:0] error counter of link L (0 to 7) and type T (0 to 4)
   * - 0x200
     - GAPS
     - RO
     - 0
     - [15:0] gaps skipped, one per skip
   * - 0x204
     - DISCARDS
     - RO
     - 0
     - [15:0] heads discarded (stale, duplicate or uncorrectable header)

.. list-table:: Error counter types
   :header-rows: 1
   :widths: 10 90

   * - T
     - Counts
   * - 0
     - ``evt_crc``: flits dropped for a bad CRC or framing, and stray beats
   * - 1
     - ``evt_lseq``: committed flits with an unexpected link sequence
   * - 2
     - ``evt_ovf``: flits that started while the transmitter held no credit
   * - 3
     - ``evt_cor``: decoded heads with a corrected single-bit error
   * - 4
     - ``evt_unc``: decoded heads with an uncorrectable error

Every counter, GAPS and DISCARDS included, is 16 bits wide, saturates at
0xFFFF and is cleared only by a core reset. The counters live in the core
domain. A link's error counter includes an event from the fourth
``core_clk`` cycle after the link beat that causes it. A read of one of them
sends a request toggle to the core, which copies the counter into a snapshot
register and returns an acknowledge toggle. ``hreadyout`` stays low until the
acknowledge arrives, and the snapshot is then returned with OKAY. The data
phase of a counter read lasts at most 6 ``hclk`` cycles.

A write to CTRL, POOL, GAP_TIMEOUT or START_SEQ starts a configuration
transfer, which carries all five fields to the core copy by a four-phase
handshake. STATUS[2] reads 1 from the end of the write's data phase until the
last transfer has completed. The core copy and the partitions take the new
values within 8 ns of the write, and within 40 ns when the write comes during
another transfer. The partitions see ``cfg_en`` and ``cfg_pool`` from the core
copy. A change of POOL takes effect at the next enable of each link.

Link and software rules
=======================

The block keeps global order only while the transmitter and software keep
these rules:

* The transmitter sends no sequence 2,048 or more ahead of the oldest
  sequence that the block has not yet released, discarded or skipped.
* You take the transmitter's link down with or before clearing its enable in
  CTRL, and retrain it before you set the enable again.
* You remove a link from the stripe mask only when the transmitter has no
  flit left for it.

If a rule is broken, the merge may skip flits that still arrive later and
then discard them as stale, and GAPS and DISCARDS count them.

Requests that meet
==================

A cycle in these tables is a ``core_clk`` cycle at the partition pins unless
the row names ``hclk``.

Partition and link
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A read and a write of one skew buffer slot in one cycle
     - Cannot happen. The writer only writes the slot at its write pointer,
       which holds no committed flit, and the prefetch only reads committed
       slots. A flit is written only while it holds a credit, and the credit
       rule keeps the flits held at or under the pool of at most 128, so the
       write pointer never reaches a committed slot that has not been read.
   * - Two writes to one macro in one cycle
     - Cannot happen. Each captured beat writes at most one payload word
       with its check byte (macros 0 to 8) or the header (macro 9), one beat
       a cycle.
   * - A release strobe and an overflow on one link in one cycle
     - Both take effect. The flit that starts without a credit is dropped
       and counted, although the release frees a credit in that cycle. The
       freed credit is granted as usual.
   * - A release strobe and a drop for a bad CRC or framing in one cycle
     - Both free a flit, and the next count on ``lnk_crd`` includes both
       credits.
   * - A strobe on ``rel`` in the cycle in which ``cfg_en`` falls
     - The release proceeds, since a disabled link's flits are still
       released in order. Its credit is not granted, and it is part of the
       grant at the next enable.
   * - A strobe on ``rel`` in the cycle in which ``cfg_en`` rises
     - The release is counted before the partition samples the pool, so the
       first grant after the enable already includes its credit. A credit is
       never lost or granted twice.
   * - A POOL write while the link is enabled
     - The partition keeps granting against the old pool. The new pool
       applies from the next enable of the link.
   * - A POOL write and an enable carried by one transfer
     - The partition samples the new pool at that enable.
   * - A disable while a flit is in assembly
     - In the first cycle in which ``cfg_en`` is low, the partition drops
       the flit. A flit whose last beat is on ``lnk_data`` in that cycle
       completes as usual instead. The drop is not counted as a framing
       error. If the flit started with a credit, the credit is freed and is
       part of the grant at the next enable. A ``lnk_sof`` beat in that
       cycle abandons the flit as usual. Beats of the dropped flit that
       arrive later are outside the link rules and are counted as stray
       beats.
   * - Beats on a disabled link
     - While the partition's root clock gate is open, that is for 15 cycles
       after the link was last enabled, held a flit or was strobed, a flit is
       an overflow and a stray beat is counted as usual. Once the gate has
       closed, the partition ignores every beat and counts nothing.

Merge and NoC stream
--------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A release and a discard on one link in one cycle
     - Cannot happen. A link gets at most one strobe a cycle. A head that
       matches next is never stale, and a stale verdict taken from an older
       sample is dropped when the link is released.
   * - Several links qualify for a release or a discard in one cycle
     - At most one release and one discard are sent in a cycle, each to
       the lowest-numbered link that qualifies, and never both to one
       link. The others wait for later cycles. The queue takes only the
       released head.
   * - Two links show the same sequence, equal to next, in one cycle
     - The lower-numbered link is released. The other head is then older
       than next, so it is discarded as stale and counted in DISCARDS.
   * - Two links show the same sequence in different cycles
     - If one head matches next before the other shows, it is released, and
       the later one is discarded as stale. Otherwise the two meet in one
       cycle, as above.
   * - The oldest head ahead of a gap is shown by two links
     - The skip moves next to that sequence, the lower-numbered link is
       released with ``noc_side[31]`` set, and the other copy is discarded
       as stale.
   * - ``noc_rdy`` low while a head matches next
     - The release waits for a free slot, and the flit on the NoC port
       holds. The gap timer holds, so backpressure alone never causes a
       skip.
   * - ``noc_rdy`` low in the cycle of a discard or an immediate skip
     - Both go ahead, since neither takes a queue slot. The discard returns
       its credit and is counted, and the queue and the NoC port do not
       change.
   * - A head with an uncorrectable header equals next, or the sequence
       of another head
     - It never matches. It is discarded and counted in DISCARDS and in
       the link's uncorrectable count, and only that flit is lost.
   * - A stale verdict after a strobe on that link since its sample
     - The verdict is dropped, and the comparison runs again on a new
       sample.
   * - Stale or bad heads wait while a gap could be skipped
     - Every discard comes before the skip, and the skip then goes to the
       oldest head ahead of next.
   * - The gap timeout expires in the cycle in which a head matches
     - The match is released and the timeout restarts, with no skip.
   * - The gap timeout expires while no link shows a head
     - Nothing is skipped. The merge waits for a head.
   * - A link in the stripe mask shows no head
     - No immediate skip. Only the gap timeout can skip the missing
       sequence.
   * - A head arrives, or a link is released or discarded, during the
       comparison that decided a jump
     - The jump is dropped and the comparison runs again, so a flit that
       arrives in time is released and not discarded.
   * - A change of the stripe mask or of an enable during a comparison
     - A comparison sampled before the core copy takes the change finishes
       with the old values, so a skip can act on them for up to three
       cycles after the change.
   * - A GAP_TIMEOUT write while the gap timer runs
     - The timer keeps its count and compares it with the new value from
       the cycle in which the core copy takes it. A value other than 0 at
       or below the count counts as expired at once.
   * - A START_SEQ write while links are enabled
     - The value is stored and reaches the core copy, but the merge loads it
       only at the first enable after the next core reset.
   * - A skip and a discard in one cycle
     - GAPS and DISCARDS each count one.

Registers and crossings
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - An AHB write during a configuration transfer
     - The write is stored in the register at once. A new transfer follows
       the current one, so the core ends with the latest values. Several
       writes during one transfer lead to one more transfer.
   * - A counter read during a configuration transfer
     - Both go ahead on their own handshakes. The read completes within its
       6 ``hclk`` cycles, and the transfer is not delayed.
   * - A write to the CTRL enables while STATUS[1] is 1
     - The enable bits are held at 0 while the fabric sees the core in
       reset, so the written enables are lost. The other fields are kept.
       This includes a write in the first ``hclk`` cycle after
       ``core_rst_n`` rises, since the fabric still sees the reset then.
   * - A write of 1 to STATUS[0] while STATUS[1] is 1
     - STATUS[0] stays 1, because the core reset sets it in every
       ``hclk`` cycle in which the fabric sees it.
   * - A counter read while STATUS[1] is 1
     - The two-cycle ERROR response, at once.
   * - A counter read when the core reset asserts during it
     - The read ends in one of three ways: with OKAY and the count before
       the reset, if the core took the snapshot first; with OKAY and 0, if
       the reset of the core's acknowledge ends the handshake; or with the
       two-cycle ERROR response, once the fabric sees the core in reset
       (within 5 ``hclk`` cycles of the assertion). The first counter read
       after STATUS[1] clears returns the count since the reset, within 6
       ``hclk`` cycles.
   * - A fabric reset during a counter read
     - The slave ends the data phase with OKAY and ``hrdata`` 0 (see
       Resets). A data phase that ends at the first ``hclk`` edge after
       ``hresetn`` falls ends as it would without the reset. The core
       answers the open request within the reset's minimum length, so the
       first counter read after the reset returns the count within 6
       ``hclk`` cycles.
   * - A fabric reset during a configuration transfer
     - The core ends with either the old or the new configuration, never a
       mix of the two, and then takes the reset values through the transfer
       that follows the reset.
   * - A core reset during a configuration transfer
     - The fabric withdraws the request, and the core copy takes its reset
       values with every enable clear. When the fabric sees the reset end,
       a new transfer carries the registers, with the CTRL enables cleared.
   * - A counter read while that counter increments
     - The snapshot holds the count at the start of the ``core_clk`` cycle
       in which the request arrives. The value read lies between the counts
       at the start and at the end of the read.
   * - A counter at 0xFFFF and a new event
     - The counter stays at 0xFFFF.

Resets
======

No port accepts a transfer while the logic behind it is in reset. Both
clocks must run while either reset is asserted, and each reset must stay
asserted for at least its minimum length, 14 ``core_clk`` cycles for
``core_rst_n`` and 4 ``hclk`` cycles for ``hresetn`` (derived in the
specification).

A core reset alone (``core_rst_n``) drops every flit in the block, clears the
error counters, GAPS and DISCARDS, and clears every link enable in the core
copy and, once the fabric sees the reset, in CTRL. STATUS[0] is set and
STATUS[1] reads 1 while the fabric sees the core in reset. From the fourth
``core_clk`` edge after ``core_rst_n`` falls until the reset ends, ``noc_vld``
and every ``lnkN_crd`` are 0 and link beats are ignored, and while STATUS[1]
is 1 a counter read gets ERROR. The other registers keep their values and
reach the core through a transfer that the fabric starts when the reset has
ended. A transmitter's credits are void after a core reset. You retrain each
link and then enable it, and the first enable loads START_SEQ into the merge.

A fabric reset alone (``hresetn``) returns CTRL, POOL, GAP_TIMEOUT and
START_SEQ to their reset values and sets STATUS[0], because the fabric cannot
tell whether a core reset fell within its own. A fabric reset clears every
link enable, so you take every link down with or before asserting
``hresetn``, and retrain each link before you enable it again. When the reset
ends, a transfer carries the defaults to the core. Each link then drops its
flit in assembly as at any disable, releases its buffered flits in order and
grants no more credits. A flit that a transmitter starts after the transfer
that follows the reset is an overflow and is lost. The merge keeps its place
in the stream and the counters keep counting. During the reset the AHB-Lite
slave ignores every transfer and drives ``hreadyout`` high, ``hresp`` OKAY
and ``hrdata`` 0.

Both resets together act as a core reset with the registers at their reset
values.

Count rising edges of a clock from the first one after its reset rises, for
a release made just after an edge (one edge more when the release comes close
to an edge). The AHB-Lite slave serves an address phase sampled at the third
``hclk`` edge. In the core domain, the reset synchroniser releases at the
second edge and the reset pipeline at the fourth. The top's core flops run
from the fifth edge, and the partitions, which register ``rst_n`` once more,
from the sixth. A link beat is then accepted, but a flit can start only after
an enable has granted credits.

Test
====

Scan runs with ``test_mode`` high throughout, at up to 100 MHz on both
clocks. In shift, ``scan_en`` is high and each ``scan_in`` bit feeds one
chain (see Top ports). The chains' order and inversion are in the hand-off
views (``rsq_top.scan_chains.txt``, ``rsq_link.scan_chains.txt``). While
``test_mode`` is high the reset synchronisers pass ``core_rst_n`` and
``hresetn`` straight through, so hold both
high in capture unless a pattern tests the resets.

A capture is one clock edge with ``scan_en`` low. In release 1.6 the flops
behind each partition's register files capture unknown data, because the
register files' read ports are clocked in shift without a read, so a capture
pattern must mask them or avoid a capture through them.
