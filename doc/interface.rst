Elazig-EOC interface
====================

This document gives what is seen at the ports and at the ring-visible
registers of ``eoc_top`` and of its partition ``eoc_partition``. A
testbench can be written from it alone. The design behind it is described
in the Elazig-EOC specification. ``C`` is the partition's ``COLUMNS``
parameter (10 in this design), and column ``c`` of partition ``p`` is
global column ``g = p*C + c``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_tdc``
     - in
     - 155 MHz (6.45 ns) time reference, also the DLL reference
   * - ``clk_ser``
     - in
     - 100 MHz (10 ns) readout clock, asynchronous to ``clk_tdc``
   * - ``clk_ring``
     - in
     - 20 MHz (50 ns) configuration ring clock, asynchronous
   * - ``clk_scan``
     - in
     - 25 MHz (40 ns) scan shift clock, used only when ``test_mode`` is 1
   * - ``rst_tdc_n``, ``rst_ser_n``, ``rst_ring_n``
     - in
     - active-low asynchronous resets, one per functional clock domain
   * - ``test_mode``
     - in
     - 1 selects ``clk_scan`` for every domain and bypasses the reset
       synchronizers; 0 in functional operation
   * - ``scan_en``
     - in
     - 1 shifts the scan chains; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``[35:0]`` at the top (bits ``8p+7:8p`` are partition ``p``'s eight
       chains, bits 35:32 the top's own four), ``[7:0]`` at the partition

Whenever ``test_mode`` is 0, ``clk_tdc``, ``clk_ser`` and ``clk_ring`` must
run at their rated periods. All clocks must run while any reset is low. A
reset pin must stay low for at least 200 ns (four ``clk_ring`` periods),
alone or together with the others, from any state. The resets can be
asserted and released in any order. The top releases each domain on the
second rising edge of its clock after the pin rises, and all four
partitions leave reset on the same ``clk_tdc`` edge.

A reset of one domain alone clears that domain's state and leaves the other
domains running. Its effect at the ports:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_tdc_n``
     - Gray counts restart at 0. Pixel masks return to 0 (no pixel masked)
       and the split taps to their defaults. Hit counters and drop counters
       return to 0. Every FIFO is flushed, so words not yet read are lost
       without a drop count. Hits that were acknowledged but not yet written
       to a FIFO (in the hit buffers and in the front end's stages E3 to E5)
       are lost as well, without a count. ``col_ack`` keeps its level. After
       release the block ignores ``col_req`` for three ``clk_tdc`` edges. It
       then acknowledges and drops every hit whose ``col_ack`` toggles on or
       before the ``clk_tdc`` edge on which count A becomes 1024 (the
       post-reset window, 6.6 us), and counts each as a drop of its column.
       With R the edge on which the domain leaves reset, a request first
       sampled on edge R + 1021 or earlier is dropped and one first sampled
       on R + 1022 or later is kept.
   * - ``rst_ser_n``
     - ``lane_valid`` and ``rd_valid`` fall. Lane buffers, skid buffers and
       the age limit are cleared (age limit back to 2048). Every FIFO is
       flushed. The walk table is then written with zeros over 256
       ``clk_ser`` cycles, during which no word is read.
   * - ``rst_ring_n``
     - ``ring_out_valid`` falls and frames in flight are lost. A write or
       snapshot whose frame came back done less than 100 ns before the
       reset can be lost as well, so the master repeats its last write and
       snapshot after a ring reset.

No port accepts a transfer while the logic behind it is in reset:
``col_ack`` does not toggle while ``clk_tdc`` is in reset, ``rd_ready`` and
``lane_valid`` stay low while ``clk_ser`` is in reset, and a ring node in
reset passes no frame on.

Column interface (north)
------------------------

.. list-table::
   :header-rows: 1

   * - port (partition)
     - width
     - direction
     - description
   * - ``col_req``
     - ``C``
     - in
     - request of column ``c`` (bit ``c``), a level that toggles once per hit
   * - ``col_ack``
     - ``C``
     - out
     - acknowledge, toggles once per accepted request; no reset
   * - ``col_lead_phase``, ``col_trail_phase``
     - ``32C``
     - in
     - 32-tap phase codes of the leading and trailing edge, bits ``32c+31:32c``
   * - ``col_lead_gray_a``, ``col_lead_gray_b``, ``col_trail_gray_a``, ``col_trail_gray_b``
     - ``12C``
     - in
     - Gray counts A and B latched with each edge, bits ``12c+11:12c``
   * - ``col_pixel``
     - ``6C``
     - in
     - pixel address 0 to 63 in the column, bits ``6c+5:6c``

At the top every column port is the concatenation of the four partitions'
ports, partition 0 in the low bits (for example ``col_req[4C-1:0]``).

The handshake has two phases. A column is idle when ``col_req`` equals
``col_ack``. The periphery presents a hit by setting all of its data stable
at least 1 ns before it toggles ``col_req``, and holds the data until
``col_ack`` toggles. The block toggles ``col_ack`` exactly once for every
toggle of ``col_req``, whether the hit is kept, masked or dropped, and never
otherwise. ``col_ack`` is cleared only while all three reset pins are low
together, as at power-up, when the periphery must be reset as well; a reset
of one or two domains leaves its level alone. ``col_ack`` toggles on the fourth rising edge of ``clk_tdc``
after the request toggles at the pin, or on the fifth when the toggle comes
too close to an edge to be sampled by it. A column can deliver one hit every four
``clk_tdc`` cycles when the periphery toggles the next request within
about 5 ns of seeing ``col_ack``.

The periphery must toggle ``col_req`` for a hit within 1000 ``clk_tdc``
periods of the hit's leading edge. The block relies on this for the
post-reset window and for the age of its words (see Stale words).

Phase code
~~~~~~~~~~

Tap ``i`` of a code is the DLL's clock delayed by ``i`` 32nds of a period
and sampled at the hit. The phase ``k`` of a hit at time ``k*T/32`` after
the ``clk_tdc`` rising edge at the block's flops gives a code with ones at
taps ``k-15`` to ``k`` (modulo 32) and zeros elsewhere. The block decodes a
code ``c`` as follows, bit-exact:

1. ``m[i] = majority(c[i-1], c[i], c[i+1])`` for every ``i``, indices modulo 32.
2. The phase is the lowest ``i`` with ``m[i] = 1`` and ``m[i+1] = 0``; if
   there is none, the phase is 0.

A single flipped tap away from the two edges of the run is corrected.

Gray counts and count choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition drives ``gray_a[11:0]`` and ``gray_b[11:0]`` at its north
pins (the top concatenates them, partition 0 low). Count A is the binary
count of ``clk_tdc`` rising edges since reset, modulo 4096, in Gray code,
loaded on the rising edge. Count B loads A on the falling edge, so in the
first half of a period it still holds the previous count.

The periphery latches A and B with each edge of a hit. The counts reach its
latches between 0.5 ns and 3.0 ns after their clock edge at the block's
flops (the block drives its pins 0.1 ns to 1.4 ns after the edge, and the
periphery must route them to its latches in 0.4 ns to 1.6 ns). The block
then takes the count ``n`` of a hit at phase ``p`` as

* ``B + 1`` (modulo 4096) when ``p < SPLIT_LOW``,
* ``A`` when ``SPLIT_LOW <= p < SPLIT_HIGH``,
* ``B`` when ``p >= SPLIT_HIGH``,

after Gray-to-binary conversion. The first rule that matches applies, so
with ``SPLIT_LOW`` above ``SPLIT_HIGH`` every phase below ``SPLIT_LOW``
takes ``B + 1``. The defaults ``SPLIT_LOW = 17`` and ``SPLIT_HIGH = 32``
leave at least 0.2 ns between every tap and the nearest change of the count
that it uses, for any count arrival in the window above. The time of the
edge is ``{n[11:0], p[4:0]}`` (17 bits, units of T/32 = 0.2016 ns).

Hit results
~~~~~~~~~~~

* Leading time ``L`` and trailing time ``R`` as above.
* ToT = ``min(255, ((R - L) mod 2^17) >> 5)``, in whole periods.
* A hit whose pixel is masked is acknowledged and discarded, and counted
  nowhere, except in the post-reset window, where every hit is dropped and
  counted as a drop.
* An unmasked hit is written to its column's four-entry hit buffer and
  counted as a hit. If the buffer is full, or the hit falls in the
  post-reset window, it is dropped and counted as a drop.
* A hit that leaves the hit buffer stale (see Stale words) is counted as a
  drop as well, and gives no word.

Readout lanes (south)
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``lane_data``
     - 80
     - out
     - two 40-bit words, lane 0 in bits 39:0
   * - ``lane_valid``
     - 2
     - out
     - a word is on lane ``l``
   * - ``lane_ready``
     - 2
     - in
     - the receiver takes lane ``l``'s word in this cycle

Every lane port is synchronous to ``clk_ser``. A word moves when
``lane_valid[l]`` and ``lane_ready[l]`` are both 1 at a rising edge of
``clk_ser``. ``lane_data`` and ``lane_valid`` hold while ``lane_ready`` is 0.
The receiver may change ``lane_ready`` in any cycle.

.. list-table:: Lane word
   :header-rows: 1

   * - bits
     - field
   * - 39
     - even parity: bit 39 is the XOR of bits 38:0
   * - 38:37
     - partition
   * - 36:33
     - column in partition (0 to ``C-1``)
   * - 32:27
     - pixel
   * - 26:25
     - occupancy quarter of the source FIFO when the word was read
   * - 24:17
     - ToT
   * - 16:0
     - walk-corrected time, ``(L - walk[ToT]) mod 2^17``

The occupancy quarter is ``min(3, occupancy >> 6)``, where occupancy is the
number of words in the source FIFO as the read side sees it when it reads
the word, this word included (1 to 256). The read side sees writes two to
four ``clk_ser`` cycles late, so the quarter can lag the true occupancy by
up to four words.

Ordering. Words of one column reach the top in the order of their hits,
and leave each lane in that order. A column's words can be spread over both
lanes, and the lanes have no order between them, so a stalled lane can let
a later word of a column out on the other lane first; the receiver orders
words by their time. Words of the two columns of a pair, of different pairs
and of different partitions have no fixed order between them.

Rate. Without walk-table writes or ``WALK`` snapshots, each partition
delivers up to one word per ``clk_ser`` cycle and the block up to two, when at least two partitions
hold words and both lanes are ready.

Lane arbitration. Each cycle the top offers each lane that has a free
buffer entry to a different partition. Partitions that have waited four
cycles or more with a word go first, then the highest ``rd_level``, then
the lowest partition index. A partition that holds a word is granted within
six ``clk_ser`` cycles while both lanes take a word every cycle.

Partition readout port
~~~~~~~~~~~~~~~~~~~~~~

Between a partition and the top, on ``clk_ser``: ``rd_valid`` (out),
``rd_ready`` (in, from a top register), ``rd_word[36:0]`` (out) and
``rd_level[3:0]`` (out). ``rd_word`` is the lane word's bits 36:0. A word
moves when ``rd_valid`` and ``rd_ready`` are 1 at an edge. ``rd_level`` is
``min(15, occupancy >> 4)`` of the partition's fullest FIFO, as its read
side sees it.

Events (partition to top)
~~~~~~~~~~~~~~~~~~~~~~~~~

``ev_hit[C-1:0]`` and ``ev_drop[C-1:0]`` are one-cycle strobes on
``clk_tdc``. ``ev_hit[c]`` is 1 for one cycle for every hit written to
column ``c``'s hit buffer. ``ev_drop[c]`` is 1 for one cycle for every hit
of column ``c`` dropped at a full buffer, in the post-reset window or as
stale at the FIFO write, and for every word of column ``c`` discarded as
stale by the read side. Every drop has a strobe of its own, also when drops
of one column come close together. A hit that finds its column's buffer full
still enters it when an entry leaves on the same edge, written or dropped as
stale. A stale discard of the read side reaches ``ev_drop`` within 16
``clk_tdc`` cycles of the ``clk_ser`` edge that ends the discarding read
stage.

Stale words
~~~~~~~~~~~

A word's age is ``(now - n) mod 4096`` periods, where ``n`` is the count of
its leading time and ``now`` the Gray count as the read side sees it. The
read side discards a word whose age is at least ``AGE_LIMIT`` (default
2048). Because the age wraps at 4096, the read side also discards every
word written to its FIFO before the third most recent 1024-period mark
(the count's low ten bits returning to zero), which is at least 2048
periods old. The read side judges a word when it reads it from the FIFO: a
word younger than ``AGE_LIMIT - 8`` periods then is never discarded, and a
word older than ``AGE_LIMIT + 8`` periods then is never delivered. Beyond
that point up to four words per partition and two per lane wait in the
output buffers, and are delivered whatever their age by then.

A hit can also wait in its column's hit buffer while its FIFO is full, for
instance while ``lane_ready`` is low. It is dropped as stale instead of
being written to the FIFO when, at that write, the count is 1016 or more
periods past its leading count, or when it has waited there across two
1024-period marks. Without this the read side could take a word that
waited past 4096 periods for a young one. A hit requested within the 1000
periods above and taken by its FIFO without waiting is never dropped this
way. With both rules, no word older than ``AGE_LIMIT + 8`` periods when
the read side judges it is delivered, however long the lanes stall.

Beam-monitor pass-through
-------------------------

``bm_in[127:0]`` (west) and ``bm_out[127:0]`` (east), on ``clk_tdc``.
``bm_out`` equals ``bm_in`` five ``clk_tdc`` cycles earlier: one register
at the west end of the spine and one in each partition. In a partition,
``bm_out`` is ``bm_in`` one cycle earlier. A ``clk_tdc`` reset clears the
registers.

Configuration ring
------------------

``ring_in_valid`` and ``ring_in_data[7:0]`` (west), ``ring_out_valid`` and
``ring_out_data[7:0]`` (east), on ``clk_ring``. The ring passes through
partition 0, 1, 2, 3 and then the top's node, each adding one ``clk_ring``
cycle, so a byte leaves five cycles after it enters.

Frames
~~~~~~

A frame is exactly seven bytes with ``ring_in_valid`` high on seven
consecutive cycles, followed by at least one cycle with it low. A run of
valid bytes of another length has no effect, apart from clearing
``STATUS`` bit 6 (see Configuration lost). It is still passed on with
its first byte decremented, and the node that its first byte addresses may
overwrite its bytes 4 to 6, because a node knows a run's length only at its
end.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count. Each node passes on hop - 1 (modulo 256). The node that
       receives hop 0 is the target: partition ``p`` is hop ``p``, the top
       is hop 4.
   * - 1
     - command: ``0x01`` write, ``0x02`` read, ``0x03`` snapshot
   * - 2, 3
     - register address, high byte first
   * - 4, 5
     - data, high byte first; a read replaces them with the register's value
   * - 6
     - status: sent as ``0x00``, set by the target

.. list-table:: Status
   :header-rows: 1

   * - code
     - meaning
   * - ``0x00``
     - no node took the frame (hop count above 4)
   * - ``0x01``
     - done: the write or snapshot was accepted, or the read data is valid
   * - ``0x02``
     - busy: the target cannot take the frame yet, for the reasons that
       the registers' rules below give; nothing was changed; send the
       frame again
   * - ``0x03``
     - in reset: the destination's clock domain is in reset, or a read
       finds a snapshot lost to a reset; nothing was changed; send the
       frame again after the reset
   * - ``0x04``
     - error: unknown command or address; nothing was changed

A target gives error before in reset, in reset before busy, and busy
before done. The data bytes of a read that does not come back done carry
no value.

The ring master reads the status of every frame when it comes out of
``ring_out`` and repeats writes that came back busy or in reset. A write
that came back done takes effect in its destination domain within 400 ns.
A reset of the destination domain ends a write that has not yet taken
effect, also one that came back done up to two ``clk_ring`` cycles after
the reset pin fell. ``STATUS`` bit 6 reports the reset. Two frames to one
register take effect in ring order. The second write to a domain is refused
as busy while the first is still in flight, so a master that sends writes
back to back must expect some to come back busy and repeat them.

Partition registers (hop ``p``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - description
   * - ``0x0000 + 4c + w``
     - ``MASK[c][w]``
     - write, snapshot
     - ``clk_tdc``
     - 0
     - pixel mask of column ``c`` (0 to ``C-1``), pixels ``16w`` to
       ``16w+15`` (``w`` = 0 to 3); data bit ``i`` = 1 masks pixel ``16w+i``
   * - ``0x1000 + e``
     - ``WALK[e]``
     - write, snapshot
     - ``clk_ser``
     - 0 (cleared after each ``clk_ser`` reset)
     - walk correction for ToT = ``e`` (0 to 255), 16 bits
   * - ``0x2000``
     - ``SPLIT_LOW``
     - write, snapshot
     - ``clk_tdc``
     - 17
     - first tap that uses count A, 0 to 32 (data bits 5:0, the others
       ignored; values above 32 are stored as 32)
   * - ``0x2001``
     - ``SPLIT_HIGH``
     - write, snapshot
     - ``clk_tdc``
     - 32
     - first tap that uses count B, 0 to 32 (as above)
   * - ``0x2002``
     - ``AGE_LIMIT``
     - write, snapshot
     - ``clk_ser``
     - 2048
     - age in periods at which a word is stale, 0 to 2048 (data bits
       11:0, the others ignored; values above 2048 are stored as 2048)
   * - ``0x2003``
     - ``STATUS``
     - read; a read clears bit 6
     - ``clk_ring``
     - bit 6 is 1 after every ring reset
     - bit 0 ``clk_tdc`` in reset, bit 1 ``clk_ser`` in reset, bit 2 a
       ``clk_tdc`` transfer in flight, bit 3 a ``clk_ser`` transfer in
       flight, bit 4 walk table being cleared, bit 5 a snapshot being
       taken, bit 6 configuration lost (from version 1.3); other bits 0
   * - ``0x2004``
     - ``READBACK``
     - read
     - ``clk_ring``
     - 0
     - the value of the register named by the last snapshot, as stored,
       in the low bits (16 for ``MASK`` and ``WALK``, 6 for ``SPLIT_*``,
       12 for ``AGE_LIMIT``) with the others 0

A read of any other partition address, a read of ``MASK``, ``WALK``,
``SPLIT_*`` or ``AGE_LIMIT``, a write to ``STATUS`` or ``READBACK``, and a
snapshot of ``STATUS``, ``READBACK`` or any other address come back with
status error. The configuration is read back by a snapshot followed by a
read of ``READBACK``.

Partition snapshots
~~~~~~~~~~~~~~~~~~~

A snapshot frame (command ``0x03``) to a partition names one of the
registers above. The partition copies that register's value, as its own
clock domain holds it, into ``READBACK``. The copy goes through the
register's domain by the same handshake as a write, so it is ordered with
the writes to that domain, and a snapshot returns every write to that
register whose frame came back done before the snapshot's did.

Status rules of the partition, for each frame:

.. list-table::
   :header-rows: 1

   * - frame
     - in reset
     - busy
   * - write or snapshot of a ``clk_tdc`` register
     - ``clk_tdc`` in reset
     - a ``clk_tdc`` transfer in flight; for a snapshot also an earlier
       snapshot being taken
   * - write or snapshot of a ``clk_ser`` register
     - ``clk_ser`` in reset
     - a ``clk_ser`` transfer in flight, or the walk table being cleared;
       for a snapshot also an earlier snapshot being taken
   * - read of ``READBACK``
     - the last snapshot was lost to a reset (see below)
     - a snapshot being taken
   * - read of ``STATUS``
     - never
     - never

A transfer is in flight from the frame that starts it until the
destination's acknowledge is back in ``clk_ring``. The walk table is
cleared after every ``clk_ser`` reset, and ``STATUS`` bit 4 is 1 from the
reset until the clear has ended, so no ``clk_ser`` frame is taken in
between. Nothing is changed by a refused snapshot, and ``READBACK`` keeps
its value.

A snapshot that came back done is being taken until ``READBACK`` holds the
copy. Meanwhile a read of ``READBACK`` comes back busy and ``STATUS`` bit 5
is 1. A snapshot ends within 400 ns of the ``clk_ring`` edge on which its
done status leaves ``ring_out``, so a read of ``READBACK`` sent after the
master has seen that status comes back done in the block's ring. At a
partition alone a read comes back done when its byte 4 passes the node
more than 400 ns after that edge. A read is decided in the cycle in which its
byte 4 passes the partition's node. A ``WALK`` snapshot takes one read slot
of the read side, as a walk-table write does, and writes to the other
domain go ahead while a snapshot is taken.

.. list-table:: Resets and snapshots
   :header-rows: 1

   * - reset
     - snapshot in flight
     - ``READBACK``
   * - ``rst_ring_n``
     - lost
     - cleared to 0, and reads come back done with 0; the master repeats
       every snapshot whose ``READBACK`` it has not read yet
   * - the copied register's domain (``rst_tdc_n`` for ``MASK`` and
       ``SPLIT_*``, ``rst_ser_n`` for ``WALK`` and ``AGE_LIMIT``)
     - ends without a copy
     - lost: reads come back in reset until the next snapshot comes back
       done
   * - the other domain
     - goes on
     - unchanged

A snapshot that came back done is lost when the partition sees its domain
in reset on the next ``clk_ring`` edge, on which it would send the request,
or while the snapshot is taken or in the three ``clk_ring`` cycles after it
ended. The last case covers a reset that begins just before the copy is
loaded; a reset that begins up to 100 ns after a snapshot has ended can
mark it lost as well, although its copy was complete. A reset with no
snapshot in flight leaves ``READBACK`` unchanged, even where it clears the
register that was copied. After a reset of the copied register's domain, a
new snapshot returns the value after the reset: 0 for ``MASK``, 17 and 32
for the split taps, 2048 for ``AGE_LIMIT``, and 0 for ``WALK``, whose table
is cleared before it takes a snapshot.

Configuration lost
~~~~~~~~~~~~~~~~~~

A reset of ``clk_tdc`` or ``clk_ser`` alone returns that domain's registers
to their reset values: the pixel masks and split taps for ``clk_tdc``, the
walk table and the age limit for ``clk_ser``. ``STATUS`` bits 0 and 1 show
such a reset only while it lasts, so from version 1.3 bit 6 keeps it until
the master has read it.

Bits 0 and 1 are the ring side's view of the two domains. Each rises on the
second ``clk_ring`` edge after its domain's reset pin falls and falls on
about the second edge after the domain leaves reset. Bit 6 is set on every
``clk_ring`` edge at which bit 0 or bit 1 is 1, so it reads 1 from one cycle
after either of them rises. A read of ``STATUS`` returns bit 6 as it stands
when the frame's byte 4 passes the node, as for the other bits, and clears
it on the edge on which the frame's status byte (byte 6) leaves with done.
A read of ``STATUS`` always comes back done, and a run too short to carry
byte 6 clears nothing. Where a set and a clear fall on one edge, the set
wins, so a read made while a domain is still in reset leaves bit 6 at 1.
Bit 6 is cleared by ``rst_ring_n``. The ring side's views of both domains
restart in reset with it, so bits 0 and 1 read 1 for two cycles after the
ring reset ends and bit 6 is set again.

Each case below starts from bit 6 at 0, with traffic running and the resets
at their minimum length of 200 ns, except where it says otherwise.

.. list-table::
   :header-rows: 1

   * - case
     - bits 0 and 1
     - bit 6
   * - ``rst_tdc_n`` alone
     - bit 0 is 1 from the second ``clk_ring`` edge after the pin falls
       until about the second after the partition's ``clk_tdc`` leaves reset
     - 1 from the edge after bit 0 rises; the first read whose byte 6
       passes after bit 0 has fallen returns 1 (with bit 0 also 1 if its byte
       4 passed before the fall) and clears it, and the next read returns 0
   * - ``rst_ser_n`` alone
     - as above, with bit 1; bit 4 stays 1 while the walk table is cleared
     - as above
   * - ``rst_ring_n`` alone
     - 1 while the ring reset lasts and for two cycles after it ends
     - 0 while the reset lasts, then 1, although no configuration was
       lost; the master repeats its writes after a ring reset in any case
   * - all three together, released in any order (power-up)
     - 1 until the later of the ring's two cycles and the domain's own
       release
     - 1 after the last release; the first read returns 1
   * - ``rst_tdc_n`` overlapping ``rst_ring_n`` and ending first
     - bit 0 is 1 for two cycles after the ring reset ends
     - 1 after the ring reset ends, so the lost masks and taps are
       reported although their reset had ended while the ring was in reset
   * - a reset that starts while a read of ``STATUS`` passes
     - as for the reset alone
     - the read returns bits 0 and 6 as they stand at its byte 4; bit 0
       rises before its byte 6 or after, and either way bit 6 is 1 after
       that edge, so the first read after the reset returns 1
   * - set and clear on one edge
     - 1 at that edge
     - stays 1

A read whose byte 4 passes while bit 0 or 1 is still 1, and whose byte 6
passes after both have fallen, returns bit 6 as 1 with bit 0 or 1 and
clears it. The master should therefore take bit 6 at 1 in any read, not
only in the first read after a reset, as a sign that configuration has
been lost. Bit 6 does not tell which domain was reset, so the master then
rewrites the masks, split taps, walk table and age limit of both domains.

A run of eight bytes or more aimed at ``STATUS`` clears bit 6 on its
seventh byte as a frame does, because the node knows a run's length only
at its end, and its bytes 4 and 5 carry the value. A master that discards
such a run loses the flag, so it sends no such run. Bit 6 records a reset
only when the reset pin meets its 200 ns minimum. Every other register and
port behaves as in version 1.2, and an access in the first cycle after a
reset ends is answered as the status rules above give.

Top registers (hop 4)
~~~~~~~~~~~~~~~~~~~~~

The counters are 24 bits wide, count on ``clk_tdc``, wrap at 2^24 and are
cleared by a ``clk_tdc`` reset.

.. list-table::
   :header-rows: 1

   * - command
     - address
     - description
   * - snapshot
     - ``0x0000 + g``
     - copy the hit counter of global column ``g`` (0 to ``4C-1``) into the
       snapshot register
   * - snapshot
     - ``0x0040 + g``
     - copy the drop counter of global column ``g``
   * - read
     - ``0x0100``
     - data ``{8'h00, snapshot[23:16]}``
   * - read
     - ``0x0101``
     - data ``snapshot[15:0]``

A snapshot is refused as busy while the previous one is still being taken,
and as in reset while ``clk_tdc`` is in reset. A snapshot ends within
400 ns of the done status of its frame. A read of the snapshot register
comes back in reset while the top sees ``clk_tdc`` in reset (from the
second ``clk_ring`` edge after the pin falls), busy while a snapshot is
being taken, and done with the register's value otherwise. A ``clk_tdc``
reset clears the snapshot register; a read that meets the start of that
reset can return a mix of the old value and zero. A ring reset leaves the
snapshot register alone. A snapshot whose copy meets a ring reset is made
or dropped, so the register then holds that snapshot or the one before.
Other commands or addresses come back with status error.

The snapshot copies the counter as it stands after one ``clk_tdc`` edge.
An event strobe that reaches the counter on that edge is counted in the
counter but is not in the copy; the next snapshot includes it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both columns of a pair have a word for the FIFO in one cycle
     - the column not written or dropped as stale last goes first, the
       other one cycle later; a single waiting column is written or dropped
       at once
   * - a ring mask write and a hit on the same pixel
     - the write takes effect on one ``clk_tdc`` edge. A hit whose mask
       check happens on that edge or earlier uses the old mask, a later one
       the new mask. The order with respect to the request at the pin is
       free.
   * - a walk-table write and a read of the same entry
     - the write takes a read slot in which no word waits, or the next slot
       after it has waited 16 ``clk_ser`` cycles. Words read before that
       slot use the old entry, words read after it the new one.
   * - a counter increment and a snapshot on one edge
     - the increment is counted in the counter, not in the snapshot
   * - words from several partitions for two lanes
     - lane arbitration above; the order between partitions and lanes is free
   * - two ring frames to one register
     - they take effect in ring order; the second can come back busy and
       must then be repeated
   * - a snapshot and a write to the same partition register
     - they take effect in ring order. The second is refused as busy
       while the first's transfer is in flight, so a snapshot never meets a
       write in the register's domain; it returns the value before a write
       that follows it and the value after a write that came back done
       before it
   * - a ``MASK`` snapshot and a hit on a pixel of that word
     - both proceed. The snapshot changes no mask, and the hit's mask
       check uses the mask as stored, whether or not it is being copied
   * - a ``WALK`` snapshot and the read side's walk-table reads
     - the snapshot reads the table in a cycle in which no word is in R1,
       or, after it has waited 16 ``clk_ser`` cycles, stops R0 for one
       cycle to make one, as a walk-table write does. The table is never
       read for a word and for a snapshot in the same cycle
   * - a snapshot and a read of ``READBACK``
     - the read comes back busy until the snapshot ends, and with the copy
       after that
   * - a snapshot and a write to the other clock domain
     - both go ahead, each through its own handshake
   * - FIFOs of one partition that all hold words
     - the fullest non-empty FIFO (lowest pair index on a tie) is read,
       except that a non-empty FIFO passed over by eight reads is read next
       (lowest pair index first); every non-empty FIFO is read within 13 reads
