Elazig-EOC specification
========================

Elazig-EOC is the end-of-column time digitizer of the beam-tracker hybrid
pixel readout chip, in IHP SG13G2. It sits under the pixel matrix. The
DLL periphery above it latches both edges of every hit as 32-tap phase codes
together with two 12-bit Gray counts that the block drives. The block turns
each hit into a 17-bit time and an 8-bit time over threshold (ToT), buffers
it per column pair in a two-clock SRAM FIFO, applies a walk correction per
partition and streams 40-bit words out of two lanes on the south edge.

The block is four identical hardened partitions (``eoc_partition``) in a
row on the north and a top spine (``eoc_top``) on the south. Each partition
serves ``COLUMNS`` columns (10; even, 4 to 12), with one FIFO SRAM per
column pair and one walk table, so a partition holds six SRAMs and the
block 24. The ports, word formats, ring registers and the outcome of
requests that meet are given in the Elazig-EOC interface document; this
document explains how the block produces them.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - domain
   * - ``clk_tdc``
     - 6.45 ns
     - 0.2 ns
     - column front ends, FIFO write sides, Gray counts, pass-through, counters
   * - ``clk_ser``
     - 10 ns
     - 0.3 ns
     - FIFO read sides, walk correction, lanes
   * - ``clk_ring``
     - 50 ns
     - 1.5 ns
     - configuration ring
   * - ``clk_scan``
     - 40 ns
     - 1.0 ns
     - every flop, shift mode only

Hold uncertainty is 0.05 ns on every clock. The functional clocks are
asynchronous to each other. Setup is timed at the slow corner
(``slow_1p08V_125C``) and hold at the slow and fast corners, with 5% OCV.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1 and only ``clk_scan`` runs. Each level has one clock
mux per functional clock (``eoc_clock_mux``) that selects ``clk_scan`` when
``test_mode`` is 1.

Resets
~~~~~~

Each domain has its own active-low reset pin. The top asserts a domain's
reset asynchronously and releases it through one two-flop reset
synchronizer per domain (``eoc_reset_sync``), then distributes the
synchronized reset to the four partitions, so they all leave reset on the
same edge and their Gray counts agree. In test mode a mux in the reset
synchronizer passes the pin straight through, so shifting through its two
flops never resets a domain (DR-04).

A reset of one domain clears every flop of that domain asynchronously. The
other domains keep running. Every crossing between two domains must then be
cleared on both sides without disturbing the running side, which sees the
resetting side only through synchronizers. We use one rule for every
crossing:

* Each side is cleared by its own domain's reset asynchronously, and by the
  other domain's reset synchronously: the other reset is brought into the
  side's clock through a two-flop synchronizer (``eoc_sync``), and while it
  reads low the side holds its crossing state (pointers, toggles, mark
  registers and mark toggles) at the reset values and accepts no new
  transfer.
* Data that crosses (Gray pointers, toggles, Gray counts) passes a
  three-flop synchronizer. The receiving side therefore always sees the
  other side's reset no later than the cleared values that the reset
  produces, and never takes a cleared pointer or toggle for a transfer.

This answers the case in which ``rst_ser_n`` alone falls while a FIFO is
full and a hit waits in a column buffer (second review, case 2). The write
pointer belongs to ``clk_tdc`` and is cleared only on a ``clk_tdc`` edge
after the synchronized ``rst_ser_n`` reads low, so the pair arbiter and the
hit buffer see a clean change of the full flag. A FIFO is thus flushed by
either reset, and writes and reads start again only when both sides are out
of reset, which avoids stale words after a one-sided reset (DR-01).

The hit buffers and their mark counts are no crossing state. They keep
running through a ``clk_ser`` reset, so a hit that waits in a buffer across a
long reset is dropped by its mark count when the FIFO takes words again,
whatever its 12-bit age reads (design review R4-3).

Minimum reset length. A reset must reach every side of every crossing. The
slowest receiving clock is ``clk_ring`` (50 ns): two edges of its
synchronizer, one edge to clear, and one more for a synchronizer that
resolves late make four periods, so every reset pin must stay low for at
least 200 ns. All clocks must run during the reset.

After ``rst_tdc_n``. ``col_ack`` keeps its level through a reset of one or
two domains, so the periphery never sees a false acknowledge (DR-02). It is
cleared only while all three resets are low, which gives it a known value at
power-up, when the periphery is reset too. The request synchronizer
is cleared, though, and would read 0 for two edges while ``col_ack`` may be
1. The front end therefore ignores ``col_req`` for the first three edges
after release, until the synchronizer has reloaded from the pin (second
review, case 4). After that, every hit whose ``col_ack`` toggles on or
before the ``clk_tdc`` edge on which count A becomes 1024 is acknowledged
and dropped, and counted as a drop (see the interface document, Clocks and
resets, for the edges). This post-reset window (1024 periods, 6.6 us)
covers a hit whose pulse spans the reset and whose leading count predates
it (second review, case 5), provided the periphery toggles ``col_req``
within 1000 periods of the leading edge, as the column interface requires.
A hit that was pending when the reset ended falls in the window too.

Column front end
----------------

One ``eoc_column`` per column, on ``clk_tdc``. The periphery toggles
``col_req`` with the data stable from 1 ns before, and holds the data until
``col_ack`` toggles. The pipeline, counted from the first edge that samples
the request:

.. list-table::
   :header-rows: 1

   * - edge
     - clock
     - stage
   * - E0, E1
     - ungated
     - two-flop request synchronizer; pending = synchronized request
       differs from ``col_ack``
   * - E2
     - ungated
     - pair enable register
   * - E3
     - pair gate
     - capture of both phase codes, the four Gray counts and the pixel;
       ``col_ack`` toggles
   * - E4
     - pair gate
     - decode of both codes, count choice, Gray to binary, 17-bit leading
       and trailing times
   * - E5
     - pair gate
     - ToT, pixel mask, write into the hit buffer or drop; ``ev_hit`` or
       ``ev_drop``
   * - E6
     - pair gate
     - pair arbiter writes the FIFO SRAM, or drops a stale hit; ``ev_drop``

The partition registers ``ev_hit`` and ``ev_drop`` once more, so they leave
its ports one edge after the stage named here.

Request to FIFO write is six periods from E0. Between the toggle at the pin
and E0 pass up to one period and the path from the pin to the first
synchronizer stage, which the constraints bound at 1.05 ns with the stage's
setup. A toggle that reaches the pin less than 1.05 ns before an edge can
miss it and is then sampled by the next one, so the worst case is 7.16
cycles, over the limit of seven (DR-15), and it is listed as open. Meeting the limit takes
one stage less, for example writing the SRAM from E5 when the hit buffer is
empty, and no stage can be added. The request synchronizer and ``col_ack`` are clocked at the same
latency as the gated leaves (see Clock tree), which leaves the periphery
about 5 ns from the ``col_ack`` toggle at the pin to its next request. The
next request is then sampled at E4, which gives one hit every four cycles
(DR-08).

Decoding. Both codes are decoded by the majority-and-edge rule of the
interface document. In parallel, the four Gray counts are converted to
binary and ``B + 1`` is formed, and the phase then selects B + 1, A or B by
the split taps. The split taps are ``clk_tdc`` registers written from the
ring (defaults 17 and 32).

The defaults follow from the count arrival at the periphery's latches,
which spans 0.5 ns to 3.0 ns after the edge (second review, case 1). Count
A is unsafe from 0.5 ns to 3.0 ns (taps 2 to 14) and count B from 3.7 ns to
6.2 ns (taps 18 to 30). ``B + 1`` is valid up to 3.7 ns and A from 3.0 ns
to 6.95 ns, so the split between them lies between taps 15 and 18, and
tap 17 serves: a hit at tap 16 ends 0.3 ns before B can change, and one
at tap 17 starts 0.43 ns after A has settled. The closest margin of the
count choice is 0.225 ns, at tap 0, where B last changed 3.0 ns after the
previous falling edge. B itself is valid only from
6.2 ns, which leaves tap 31 too little margin, so A serves up to tap 31 and
``SPLIT_HIGH`` defaults to 32. The plan's first defaults (12 and 28)
assumed counts that settle within 1.4 ns at the latches, and would fail for
any periphery delay above about 1 ns.

ToT, mask and buffer. ToT is the difference of the trailing and leading
times in whole periods, saturated at 255. The pixel mask (64 bits per
column, behind the pair gate) is read at E5. While the post-reset window is
open every hit is dropped and counted as a drop, masked or not. Otherwise a
masked hit is discarded without a count, and any other hit enters the
four-entry hit buffer, or is dropped if the buffer is full.

An entry that leaves the buffer on an edge, written to the FIFO or dropped as
stale (see Column pair), frees its place for the hit at E5 on the same edge.
A full buffer therefore drops the hit only when no entry leaves. For example,
with four entries waiting behind a full FIFO, the edge on which the FIFO
takes a word and the arbiter drops a stale head is also the edge on which a
new hit enters with ``ev_hit``, and the edge carries one drop. The
post-reset window never meets a stale drop either, because the buffer stays
empty while the window is open. A column thus reports at most one drop per
edge, and each drop has its own ``ev_drop`` strobe (design review R4-10).

Each buffer entry also holds a two-bit count of the marks (see Marks) that
it has seen while waiting, cleared when the entry is written and saturating
at two. It counts in every cycle with count A's low ten bits at zero, also
while ``clk_ser`` is in reset, because a hit can wait in the buffer then as
well. An entry written on the edge that ends such a cycle starts at zero,
because the clear wins, so an entry counts only the marks of the cycles in
which it waited (design review R4-7). The pair gate stays open while the
buffer holds an entry, so no mark is missed.

Column pair
-----------

Two columns share one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (through
``eoc_fifo_ram``) as a FIFO, written on port A from the pair's gated
``clk_tdc`` and read on port B from ``clk_ser``. The FIFO word is
``{column in pair, pixel[5:0], ToT[7:0], time[16:0]}``, exactly 32 bits.
The pointers are nine bits wide (eight address bits and a wrap bit) and
cross in Gray code through three-flop synchronizers.

The pair arbiter alternates when both columns hold a word: the column not
written or dropped as stale last goes first. A single waiting column is
written or dropped at once, on the edge after its hit enters the buffer
(E6).

Stale hits. At the FIFO write the arbiter checks the hit that it has
chosen. The hit is stale when its age, count A minus its leading count
modulo 4096, is 1016 periods or more, or when its buffer entry has seen two
marks. A stale hit leaves the buffer in the write slot without a FIFO
write and is counted as a drop of its column (``ev_drop``), on top of the
``ev_hit`` that it gave when it entered the buffer. Like a written entry, it
frees its place for a hit at E5 on the same edge. The alternation goes on
as if it had been written. The bound of 1016 follows from the mark rule
below.

The mark count keeps the 12-bit age exact however long the FIFO stays full.
Two marks lie 1024 periods apart, so an entry that has seen two has waited
at least 1025 periods and is past the bound in any case. An entry that has
seen fewer is checked for the last time at most 2047 cycles after the cycle
in which it entered, and it entered at most 1007 counts after its leading
count when the periphery keeps to the interface's 1000 periods, so its true
age is at most 3054 and the difference modulo 4096 is its age.

The rule drops only hits that waited. E0 follows the toggle within one
period plus the synchronizer's sampling window, so a hit whose request comes
within 1000 periods of its leading edge is ready for the FIFO after E5 in a
cycle whose count A is at most 1007 past its leading count. For example, a
hit at tap 31 of the cycle with count n whose request reaches the pin 1000
periods later, 0.2 ns before the edge that starts count n + 1001, is sampled
only by the next edge and enters the buffer at count n + 1007 (design
review R4-1). Behind the other column it is written one cycle later, at age
1008, 8 periods below the bound. A hit waits behind at most three earlier
entries of its column and four of the other, so a hit requested in time
whose FIFO takes a word in every cycle is written at age 1014 at most. The
bound is reached when the pair drains full buffers after a ``clk_ser``
reset (design review R4-2). A hit
that finds its FIFO able to take it is thus never dropped as stale, and a
stale drop of a hit requested in time means that its FIFO could not take a
word in at least two cycles while the hit waited. A hit requested later
than the interface allows can be dropped as soon as it is chosen, and one
requested more than about 2000 periods late can be written with a wrong
age.

The pair clock gate (``eoc_clock_gate``) is enabled by the pair enable
register, which loads at E2 the OR of: either column's pending flag, any
valid stage E3 to E5, a non-empty hit buffer, a synchronized mask write to
one of the pair's columns, and an active FIFO flush. A mask write to an
idle pair thus opens its gate for that cycle (DR-06); the write's
acknowledge toggle is a flop on the gated clock, so it answers only after
the write has been made.

Marks. Every 1024 periods (count A's low ten bits at zero) each FIFO's
write pointer is copied into a mark register on the ungated clock, also
when the FIFO is stalled, and a mark toggle crosses to ``clk_ser``. The copy
is taken on the edge that ends the marked cycle, before that edge's write, so
a word written on that edge is not ahead of the mark (design review R4-7).
The read side keeps, for each FIFO, the number of words ahead of each of the
three most recent marks, decremented by every read. A word read while the
count for the third most recent mark is above zero was written at least
2048 periods ago and is stale, whatever its count says (second review,
case 3).

Every other word was written in a cycle with count A at or after the third
most recent mark that the read side has applied. The mark toggle flips on
the edge that ends the marked cycle and crosses through three flops, as
count A does, and the read side applies a mark one ``clk_ser`` cycle after
the count taken on the same edge. With one more ``clk_ser`` cycle for a
toggle that resolves late, the count against which the read side judges a
word runs at most 4 periods past the next mark before that mark is applied.
Such a word has therefore been in the FIFO for at most 3 x 1024 + 4 = 3076
periods. For example, with the marks at 2048, 3072 and 4096 applied, the
word was written at count 2048 or later and is judged at count 5124 at the
latest.

The 12-bit comparison is exact while a word's age from its leading count is
below 4096 when it is judged, so the age at the FIFO write must stay below
4096 - 3076 = 1020 periods. We drop at 1016 (see Column pair), which keeps
a margin of 4 periods (design review R4-15). It leaves 8 periods above the
write at age 1008 of a hit that meets the interface's request limit, and 2
above the 1014 of such a hit behind a backlog of seven entries.

.. list-table::
   :header-rows: 1

   * - step
     - periods
   * - leading count to the first cycle after E5 of a hit requested in time
     - 1007
   * - leading count to its FIFO write behind the other column
     - 1008
   * - leading count to its FIFO write behind three entries of its column and
       four of the other, with a word taken in every cycle
     - 1014
   * - stale at the FIFO write from
     - 1016
   * - longest stay in the FIFO of a word that the marks do not discard
     - 3076
   * - largest age that the 12-bit count shows correctly
     - 4095

Partition read side
-------------------

On ``clk_ser``. The occupancy arbiter reads the fullest non-empty FIFO as
the read side sees it, lowest pair index on a tie. A non-empty FIFO passed
over by eight reads goes first, so every FIFO is read within 13 reads.

The read pipeline is three stages: R0 chooses a FIFO and reads its SRAM;
R1 checks the age (12-bit count difference against ``AGE_LIMIT``, and the
mark rule) and reads the walk table at address ToT; R2 subtracts the entry
from the time modulo 2^17 and writes the word into the skid buffer. The
arbiter counts the words in flight and the skid buffer's free entries, so
it never issues a read that the skid buffer cannot take. The skid buffer
holds four words, enough to stream at one word per cycle behind the top's
registered ``rd_ready``.

The issue term of R0 (``clk_tdc`` running, no table clear, no steal,
credit and a non-empty FIFO) drives the FIFO SRAMs' read enables, the
pass-over counts and ``r1_valid``. Its latest input is ``rd_ready``, which
the top delivers up to 4.0 ns after the mean ``clk_ser`` arrival at the
registers. In sign-off run
partition-1.2 the issue path keeps 2.20 ns of setup slack at the slow
corner (into ``B_MEN`` of a FIFO SRAM, 3.00 ns into the pass-over counts and
4.31 ns into ``r1_valid``), and a change to the issue term must stay within
that. The partition's worst ``clk_ser`` path (0.60 ns, an SRAM word into R2)
does not pass through it.

Stale words are discarded in R1 and reported to ``clk_tdc``. For each
column a five-bit Gray counter of stale drops crosses through a three-flop
synchronizer, and the ``clk_tdc`` side emits one ``ev_drop`` strobe per
cycle until it has caught up. It skips every cycle in which the column
itself reports a drop, at E5 or as stale at the FIFO write, because both
leave the column on the same strobe register. The catch-up and a drop of the
same column never share a cycle, so no two drops merge into one strobe
(design review R4-11).

The interface promises that a discard reaches ``ev_drop`` within 16
``clk_tdc`` cycles, counted from the ``clk_ser`` edge that registers the
discard at the end of R1. Without other drops of the column the report takes
at most 6.55 periods:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk_tdc`` periods
   * - the Gray counter takes the discard one ``clk_ser`` cycle later
     - 1.55
   * - first synchronizer flop, with one more edge for a late resolution
     - 2
   * - second and third flop
     - 2
   * - strobe into the ``ev_drop`` register
     - 1

Two things can then hold the strobe back. Earlier discards of the same
column come at most one per ``clk_ser`` cycle, 0.65 per ``clk_tdc`` cycle,
while the catch-up emits one per cycle. The column's own drops take cycles
from it. Each hit gives at most one such drop, and a column's hits reach E5
at most once every four cycles, so any n cycles hold at most 4 + n/4
(rounded up) of them: the four buffer entries that can be stale together,
and the hits that arrive. The worst pattern blocks six cycles in a row (four
stale entries and two new hits) and then every fourth cycle. Worked through
cycle by cycle against discards at the full read rate, with one of them held
a cycle by the synchronizer, it delays a discard by at most 7 cycles. The
backlog stays at five discards or fewer, well inside the five-bit counter.
A discard is thus reported within 14 cycles, two inside the bound, and the
stale drops at the FIFO write do not lengthen it past 16 (design review
R4-13). The unit test of drop collisions times each report and saw at most
10 cycles.

The walk table (``RM_IHPSG13_1P_256x16_c2_bm_bist`` through
``eoc_walk_ram``) is single-port. A ring write to it takes a cycle in which
no read is issued, or steals the next slot after it has waited 16 cycles,
so the rate of one word per cycle is stated for periods without table
writes (DR-09). After a ``clk_ser`` reset the read side writes zero into
all 256 entries before it reads any FIFO.

``rd_level`` is the fullest FIFO's occupancy divided by 16, saturated at 15.

Partition ring node, Gray counts and pass-through
-------------------------------------------------

The ring node registers each byte, decrements the hop count, and acts as
the target for hop 0. Writes to ``clk_tdc`` registers (masks, split taps)
and to ``clk_ser`` registers (walk table, age limit) each cross through
their own toggle handshake, which holds address and data stable in
``clk_ring`` until the destination's acknowledge toggle returns. A frame
that finds its handshake busy or its destination in reset is refused with
that status (second review, case 6).

Snapshots. A snapshot of a partition register uses the same two
handshakes. The ring side sends the register's address with a copy flag,
which adds one flop to each side of each handshake (on the ungated
``clk_tdc`` branch, with the rest of the destination). A write must not use
a payload that a ring reset cleared, so it waits three settling edges after
the capture, but a copy changes nothing in its domain and is presented on
the first edge after the capture. The destination tells the two apart by
the payload that it has captured, never by the payload that the source
holds. A ring reset just before the capture edge clears the held payload,
and the clear can reach some of the destination's registers in time and
others too late, so a decision taken from the held payload on that edge
could make a write of the cleared payload. A copy flag cleared before the
capture instead makes the transfer a write, which then settles and is
dropped as before. After the capture the destination works from its own
copy of the payload, so a ring reset can no longer turn a copy into a
write; the copy finishes in its domain and its acknowledge is ignored.

The copy itself needs no register in ``clk_tdc``. While a copy's
handshake is busy no write can reach that domain, so the masks and the
split taps hold still, and the ring side reads them as they stand. The
address that the ring side's handshake source holds goes to every pair, and
each pair adds its addressed mask word to a 16-bit chain that runs through
the pairs in order and ends at the ring node, so that no mask bit is wired
across the partition. The
destination acknowledges a ``clk_tdc`` copy in the cycle in which it
presents it. In
``clk_ser`` the age limit is read the same way. A ``WALK`` copy waits for
a read slot as a table write does, reads the table, and loads the entry
into a 16-bit copy register on the next edge, together with the done that
returns the acknowledge. The table cannot be cleared under a copy: the
read side raises its clearing flag while ``clk_ser`` is in reset, and the
ring side's three-flop synchronizer shows it before the node can take a
frame, so ``WALK`` and ``AGE_LIMIT`` frames come back busy until the clear
ends.

The ring side watches each destination's acknowledge through a two-flop
synchronizer of its own, beside the three-flop one that frees the
handshake. While a copy waits, ``READBACK`` loads the selected value on
every ``clk_ring`` edge, and it stops on the edge on which the synchronized
acknowledge arrives, that edge included. The value has then been still
for at least one ``clk_ring`` period, since it settles before the
acknowledge leaves its domain. The paths from the copied registers to
``READBACK`` are timed by the constraints' maximum delays between the
clocks (6.45 ns from ``clk_tdc``, 10 ns from ``clk_ser``), so the value
also arrives well within that period. Reads of ``READBACK`` are decided
when the frame's byte 4 passes the node, and their status is registered
then, so data and status agree.

A lost flag covers the resets of the copied domain. It is set when a
snapshot has come back done and the ring side's reset synchronizer shows
that domain not ready on the next ``clk_ring`` edge, where the request
would be sent (no request is sent then), and when it shows the domain in
reset while the copy waits or in the three cycles after it ended. That
synchronizer is two flops, so a reset that clears the copied register just
before ``READBACK`` stops loading is seen within three edges. While the
flag is set a read of ``READBACK`` comes back in reset, and the next
snapshot that comes back done clears it.

Configuration lost. From version 1.3 a sticky flag, ``CONFIG_LOST``,
keeps a reset of ``clk_tdc`` or ``clk_ser`` for the master. It is one
``clk_ring`` register with the ring side's reset, set on every edge at which
either handshake source's two-flop reset synchronizer shows its domain not
ready, which are the levels behind ``STATUS`` bits 0 and 1. A read of
``STATUS`` returns it as bit 6 when byte 4 passes, as it returns the other
bits. The flag is cleared on the edge on which the frame's byte 6 is
registered, which is where the node decides that the frame comes back done,
and a set on that edge wins. The node gives that edge as a strobe (byte 6 of
a run aimed at the node), and the clear takes it together with the read hit
and an address other than ``READBACK``. A set between the read's byte 4
and byte 6 is never lost: the synchronizer keeps a domain not ready for at
least four edges after the shortest reset begins, so such a set is still
there when byte 6 passes. The flag was added by metal alone, on spares of
cluster p11 (see Spare cells).

The 400 ns bound of the interface is set by the ``WALK`` copy. Counted from
the ``clk_ring`` edge that toggles the request, which is the edge on which
partition 3's done status leaves ``ring_out`` (earlier for the other
partitions):

.. list-table::
   :header-rows: 1

   * - step
     - worst case
   * - three-flop request synchronizer, with one late resolution
     - 40 ns
   * - capture in the destination, and the copy presented on the next edge
     - 20 ns
   * - read side takes the copy, waits 16 cycles and stops R0 for one
     - 180 ns
   * - table read, copy register and done
     - 20 ns
   * - acknowledge toggle
     - 10 ns
   * - two-flop synchronizer in ``clk_ring``, whose first edge then comes
       30 ns or more after the toggle
     - 80 ns

In the worst case the acknowledge toggles between 260 ns and 270 ns after
the request, so the ``clk_ring`` edge at 300 ns samples it cleanly and
``READBACK`` holds the copy at 350 ns. An earlier acknowledge can meet a
``clk_ring`` edge and resolve late, which costs one more edge, but it then
toggled before 250 ns, and the copy is still held by 350 ns. A ``clk_tdc``
copy ends within 150 ns.

Each partition drives its own count A (rising edge) and B (falling edge)
from registers at its north pins, on the ungated branch. The read side's
running count is count A through a three-flop synchronizer into
``clk_ser``.

The pass-through register takes ``bm_in`` to ``bm_out`` on the ungated
branch. The top registers ``bm_in`` once more at the west end of the spine
and feeds partition 0, so ``bm_out`` comes from partition 3's register
through the top's port buffer. At the block's pins ``bm_in`` arrives up to
3.2 ns after the mean ``clk_tdc`` arrival at the registers, and ``bm_out``
must not change before that arrival and must be settled 2.9 ns before the
next edge (the top's port budgets in sign-off). A partition keeps 3.7 ns in
and 3.4 ns out and leaves 0.5 ns of each to the top's port buffer and wire.
In run top-1.2 the path from partition 3 to ``bm_out`` keeps 0.048 ns of
setup slack at the slow corner, and flat timing on the 1.2 layouts 0.025 ns,
so no cell can be added to it. The path from the top's register into
partition 0 keeps 2.38 ns of setup slack at the slow corner and 0.38 ns of
hold slack at the fast one.

Top
---

The top holds the reset synchronizers, the lane arbiter and its two-entry
lane buffers, the 80 counters, the top ring node and the top pass-through
register.

Lane arbiter. ``rd_ready`` is a top register and ``lane_ready`` arrives
5 ns into the cycle, so each lane has a two-entry output buffer and the
arbiter grants only against free entries, counting the words already
granted (DR-03). Each cycle it offers each lane with a free entry to a
different partition: partitions that have waited four cycles or more with
``rd_valid`` first, then the highest ``rd_level``, then the lowest index.
It adds the partition index and the even parity bit. The block reaches two
words a cycle only when two or more partitions hold data.

Counters. Per global column a 24-bit hit counter and a 24-bit drop
counter on ``clk_tdc``. The partitions' strobes are registered once on the
ungated branch; each partition's group of 20 counters sits behind a top
regional clock gate enabled by those registered strobes and by a snapshot
request for that group (DR-13). The ring's snapshot command crosses into
``clk_tdc`` by a toggle handshake, the counter is copied into the snapshot
register, and the acknowledge toggle returns to ``clk_ring``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
   * - pin
     - ``clk_tdc``
     - ``col_req``
     - two-flop synchronizer
   * - pin
     - ``clk_tdc``
     - column data
     - held stable by the handshake, captured at E3
   * - ``clk_tdc``
     - ``clk_ser``
     - FIFO write pointer, mark toggle, count A
     - Gray code or toggle, three-flop synchronizer
   * - ``clk_ser``
     - ``clk_tdc``
     - FIFO read pointer, stale-drop counters
     - Gray code, three-flop synchronizer
   * - ``clk_tdc``
     - ``clk_ser``
     - FIFO SRAM word
     - read only behind the synchronized write pointer
   * - ``clk_ring``
     - ``clk_tdc``, ``clk_ser``
     - register writes, snapshot requests
     - toggle handshake, three-flop synchronizer; held data
   * - ``clk_tdc``, ``clk_ser``
     - ``clk_ring``
     - acknowledges, snapshot data, status bits
     - toggle or level, three-flop synchronizer; held data
   * - ``clk_tdc``, ``clk_ser``
     - ``clk_ring``
     - masks, split taps, age limit, walk copy into ``READBACK``
     - held in their domain while the copy's handshake is busy; loaded
       until a two-flop synchronizer of the acknowledge arrives
   * - every domain
     - every other domain
     - reset
     - two-flop synchronizer, synchronous flush
   * - reset pins
     - their domain
     - reset
     - reset synchronizer at the top

Every path of a crossing, from its launching register to the first
synchronizer flop or to the register that takes a held word, is bounded by
the period of the faster clock (6.45 ns where ``clk_tdc`` is one of the two,
10 ns between ``clk_ser`` and ``clk_ring``), without clock latency. For a
Gray word this is the bound on the spread between its bits, path by path.
The constraints set none on the spread itself or on the clock skew between
the launching registers. In sign-off run partition-1.2 the slacks of one
word's bits differ by at most 0.40 ns at the slow corner (count A, and
0.35 ns for a FIFO write pointer), the clock arrivals of its launching
registers by at most 0.05 ns, and every Gray path keeps at least 4.36 ns of
its bound. The spread thus stays far below the 6.45 ns between two steps
of a ``clk_tdc`` word, and a cell of about 0.1 ns added to one bit changes
little.

Floorplan
---------

The block is a 5:1 strip. Partitions sit in a row with channels of 25 um
at most, and the spine runs under them. With partition width ``w``, height
``h``, spine height ``s`` and 25 um channels between the partitions and
between them and the spine, the strip gives ``4w + 75 = 5 (h + 25 + s)``,
so ``w = 1.25 h + 12.5 + 1.25 s``.

A 2P 256x32 SRAM is 702.83 x 136.97 um (0.096 mm2) and the 1P 256x16 is
236.8 x 118.78 um, so a partition carries 0.51 mm2 of SRAM. Utilization is
(standard cells + macros) / core, as the placer reports it, and is 58% in
the partitions. Two stacks of 703 um SRAMs side by side need a partition at
least about 1480 um wide. The outline is set from the first synthesis; the
figures in the README come from the placed runs.

The partition floorplan, north to south: column front ends under their
pins, the pair clock control, then two SRAM stacks left and right of a
central channel (pairs 0 to 2 left, pairs 3 and 4 and the walk table right,
alternately mirrored so that every SRAM's pins face a channel), then the
read band with the occupancy arbiter, the walk correction, the ``rd_``
port, the pass-through register, the ring node and the clock entry. SRAMs
stay R0 or MX, so that their Metal2 pins on the long edge are reached in
the preferred direction and the Metal5 straps cross their upright Metal4
supply pins. The pass-through and the ring enter and leave at the south
corners and cross along the read band, away from the column buses.

Signals use Metal1 to Metal5. Each partition's grid is the Metal1 rails,
upright TopMetal1 straps with via stacks down to the rails, and Metal5
straps over the SRAM stacks that join the TopMetal1 straps (DR-12). The
top continues TopMetal1 on the same pitch and offset. The static IR limit
of 3% per rail is split 1.5% to each level.

Clock tree
----------

The ``clk_tdc`` trunk is a balanced H along the spine from the mid-south
pin to the four partition clock pins and to the top's counter groups.
Inside a partition the pin feeds the test mux, one partition gate, and one
gate per column pair. Synchronizers, pending flags, enable registers, Gray
registers and the pass-through register hang on an ungated branch that is
delayed to the gated leaves' latency, so every sink of the block sees one
leaf latency (DR-10, DR-11). The ungated branch starts with two gates that
never close (``u_balance_gate`` and ``u_balance_pair_gate``), built of the
same cell as the partition and pair gates. With buffers alone the branch
matched the gated leaves at one corner only, since a buffer slows down more
than a gate does at the slow corner, and the Gray registers then came
0.12 ns early at the fast corner and 0.33 ns late at the slow one. The
balance gates are no regional gates and are not counted as such. The first estimate is 1.3 ns of trunk, 0.9 ns
to the pair gates and 1.3 ns below them, about 3.5 ns at every leaf against
the limit of 5.1 ns. A pair enable register at 3.5 ns then drives a gate
clocked at 2.2 ns and keeps about 3.7 ns of slack. About 85% of the
``clk_tdc`` flops (17,000 of 20,011 in the block) are behind regional gates
against the target of 80%, a margin of about 1,240 flops (PW-10).

Windows across the levels
-------------------------

The windows at the north ports count from the mean clock arrival at the
block's registers. Each level is signed off alone against the mean of its
own registers, and flat timing times the assembled block against the mean
of all of them. Sign-off's timer takes a budget's reference register with
the derate of the launching path, late for setup and early for hold, and
the flow and the flat session time the output budgets the same way. A 5%
derate on a clock path therefore counts only where the launching path and
the reference path differ.

For the late edge of the Gray counts at the slow corner the flat check is

``1.05 (Ti + L + dp + dt) <= 1.05 (Tj + R) + 1.4 ns - 0.2 ns``

where ``Ti`` is the top's latency to the launching partition's clock pin,
``L`` the partition's latency to its Gray register, ``dp`` and ``dt`` the
partition's and the top's data paths, and ``Tj + R`` the latency of the
block's mean register (``Tj`` to its partition's pin). The partition checks
``1.05 (L + dp) <= 1.05 Rp + 1.15 ns - 0.2 ns`` against its own mean ``Rp``,
and keeps 0.25 ns for the top's port buffer and wire (the smallest buffer
alone takes 0.17 ns at the slow corner; the 0.1 ns first kept here left the
top 0.31 ns short in its flow at ``d35e2ac``). The top checks the same
path through the partition's model against the mean of its own registers
``Rt`` with the whole 1.4 ns. The flat result thus follows from the levels'
when three terms stay small:

* ``1.05 (Ti - Tj)``, which is 5% of the other level's latency where it
  differs between the launch and the reference: the four partition pins lie
  within 14 ps of each other at the slow corner and 11 ps at the fast one,
  so the term is below 1 ps;
* ``Rp - R``: the partitions are identical, so the block's mean register has
  its partition's mean latency within the pins' spread;
* ``Rt - (Tj + R)``: the top's delay lines put its registers at the
  partitions' mean behind their clock pin at the slow corner, which the
  partition's views write out with its timing models (2.01 ns at ``d35e2ac``,
  where a fixed 1.89 ns had left the top's registers 0.14 ns early). A late
  ``Rt`` eases the top's late-edge check by that much and tightens its
  early-edge check.

The early edge at the fast corner follows alike with the early derate and
the 0.1 ns lower bound. The column handshake's bounds carry no clock: the
request's 0.9 ns in the partition and 0.15 ns in the top, the
acknowledge's 0.6 ns and 0.15 ns, and the data's 12.9 ns and 2.0 ns simply
add across the levels.

In shift mode the tester drives the column request against the mean of
the block's ``clk_scan`` registers, which in the assembled block stands
about 0.1 ns later against the request synchronizers than the partition's
own mean at the fast corner. The partition's flow therefore repairs that
hold with 0.05 ns more in hand than its other paths.

Test
----

Scan flops with asynchronous reset (``sg13g2_sdfrbpq_1``), clock gates with
a test enable (``sg13g2_slgcp_1``) and lockup latches (``sg13g2_dllrq_1``)
where a chain changes clock root. Eight chains per partition and four in
the top, stitched by location after the first global placement. No chain
ends on a synchronizer's first stage. SRAM BIST pins are tied off and the
SRAM delay pins tied to 1.

Spare cells
-----------

From version 1.2 both levels carry clusters of unused cells, so that a fix
after first silicon can be made by changing the metal and via masks alone.
A fix cuts a spare's ties and joins its pins to the design by new wires and
vias. Every cluster holds one of each of the thirteen cells below and four
or five tie cells, and was added by placement alone on the routed layouts
of version 1.1. A spare is named ``spare_<cluster>_<cell>`` after its cell
without the kit's prefix (``spare_p07_xor2_1``), a tie
``spare_<cluster>_tie<n>`` and a tie net ``spare_<cluster>_low<n>``. All of
them stand in each level's final DEF and netlist.

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - typical use in a fix
   * - two-input inverting gates
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - an enable gated or forced, a term added to a condition
   * - two-input non-inverting gates
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - the same without changing the sense
   * - AOI and OAI
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - a set or clear term merged into a next-state function
   * - multiplexer
     - ``sg13g2_mux2_1``
     - a hold or load path of a new register, a select
   * - exclusive OR
     - ``sg13g2_xor2_1``
     - a counter bit, an inverted sense, a parity
   * - inverters
     - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - an inverted enable, a constant 1 from a tie
   * - buffers
     - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - a repeater on a long new wire, a new clock leaf
   * - register
     - ``sg13g2_sdfrbpq_1``
     - a sticky flag, a counter bit, a pipeline stage; the design's own
       register cell (rising edge, asynchronous active-low reset)
   * - ties
     - ``sg13g2_tielo``, four or five
     - hold every spare input low, at most eight inputs each

The kit's tie-high cell is not needed, since every spare input is tied low
and a constant 1 for a fix comes from the cluster's inverter. The spares
take 185.1 um2 and the ties 29.0 or 36.3 um2 of a cluster.

Area
~~~~

The floorplan check allows the partition's utilization (cells and SRAMs
over the core) to lie within 1.5 points of 58%. Version 1.1 routes at
59.28% of the 1.907 mm2 core (run e02), which leaves 4,127 um2 below
59.5%. Thirteen clusters of four ties take 2,783 um2 and bring the
partition to 59.43%, with 0.07 points kept for rounding. A fix's wires do
not count towards utilization, and a fix adds no cell, so no antenna diode
either: a long new wire must meet the antenna rule by its choice of layers. The top has no utilization
rule, and its spine and north rows have room for more clusters than its
reach needs.

The 1.1 change left 108 released gates without loads (64 of them
``sg13g2_inv_1`` and 20 ``sg13g2_o21ai_1``). Their 194 inputs hang on 173
live nets. Freeing them onto ties would reroute those 173 released nets and
take about 200 um2 of ties beside them, which the partition's room does
not allow, so they stay as they are and are not counted as spares. A fix
can still use one by cutting its input branch, and the 1.1 change's cell
report lists them.

Clusters by region
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - region
     - clusters
     - where
   * - partition
     - column pairs
     - 10
     - p01 to p05 over the column front ends of pairs 0 to 4, p06 and p09
       north of the pair 0 and pair 3 SRAMs, p07 in the central channel,
       p08 in the west channel between pairs 1 and 2, p10 in the east
       channel beside the walk table
   * - partition
     - read side
     - 1
     - p11 in the read band
   * - partition
     - ring node
     - 2
     - p12 and p13 at the south-west and south-east corners, where the ring
       and the pass-through enter and leave
   * - top
     - pass-through
     - 1
     - t01 at the west end of the spine
   * - top
     - lane arbiter
     - 2
     - t03 and t05
   * - top
     - counters
     - 4
     - t02, t04, t06 and t09
   * - top
     - ring node
     - 2
     - t07 and t08
   * - top
     - port rows
     - 8
     - t10 to t17 in the rows north of the partitions, which carry the
       column and Gray port buffers

The spine clusters stand where no more than five cells with less than
0.15 ns of setup slack at the slow corner lie within 130 um, so that their
tie wires stay clear of the top's critical paths.

Version 2.0 is laid out again from synthesis, and its flow sets the
clusters down right after the first global placement, at the same aim
points, and fixes them before the rest of the cells are placed again. The
partition gets a second read-side cluster, p14 at (450, 150) um, where the
read side's logic begins at the west end of the read band, about 400 um from
p11 (``flow/spare/eoc_partition_2.0.clusters.tsv``). The top keeps its 17
clusters.

Reach
~~~~~

Every standard cell of a level lies within 500 um of a spare of each type,
measured between cell centres as the Manhattan distance, which a fix's new
wire at least covers. Macros, fillers and the clusters themselves aside,
that is 34,116 cells in the partition and 20,613 in the top. Inside a
cluster every cell lies within 60 um of its aim point, and every spare input
within 40 um of its tie.

Isolation
~~~~~~~~~

A spare's inputs are held by ties of its own cluster and its outputs are
left open. The register's ``CLK`` is tied, so it adds no sink to any clock
tree, and its ``RESET_B`` is tied low, so it is cleared from power-up and
the four-state reset check sees it as 0. Its ``SCE`` and ``SCD`` are tied
low, so it is on no scan chain.

Clocking a spare register
~~~~~~~~~~~~~~~~~~~~~~~~~

A fix joins the register's ``CLK`` to a leaf net of its domain that drives
fewer than eight sinks, the fanout limit that the tree keeps, and takes the
leaf of the same regional gate as the logic that the register joins, so
that it stops with that logic's clock. The new sink and its wire make every
sink of that leaf later by the wire's delay, so a leaf that carries
registers of the windows across the levels (Gray counts, pass-through,
request synchronizers, ``col_ack``) is not used. ``RESET_B`` joins the
synchronized reset of the register's domain that the logic it joins takes,
and ``SCE`` and ``SCD`` stay on their ties. One register on an ungated leaf
lowers the ``clk_tdc`` gated share by about 0.004 points (of 20,011 sinks),
and one on a gated leaf raises it by about 0.0007 points. In the partition 242 of the 750 register leaves have room, and the
farthest spare register is 349 um from one. At the top 68 of 342 leaves
have room, and a spare register may lie up to 1,607 um from one. There the
fix splits a full leaf: the cluster's ``sg13g2_buf_4`` takes its input from
the leaf and drives three of the leaf's sinks and the new register, which
puts those three sinks one buffer later than the rest of the leaf.

The register stays off the scan chains after the fix, so its state is not
shifted out and stuck-at faults in the logic that it alone drives are not
covered by scan.

A fault in logic that repeats for every column (the column front end, the
top's counters) needs one gate in each copy, more than the clusters hold,
and cannot be fixed by metal alone.

A fix reruns, at both levels since a partition fix changes all four
instances: sign-off, flat timing, the clock targets (insertion delay, skew
in each region, regional gating), the equivalence proof against the fixed
RTL, the four-state reset check and the scan shift check. The spare check
takes the fix's table of connections, checks each used spare against it
and every other spare for its ties, and gives the reach of the spares that
remain.

Fixes made with spares
~~~~~~~~~~~~~~~~~~~~~~

Version 1.3 is the first use of the spares. It adds ``CONFIG_LOST`` (see
Partition ring node, Gray counts and pass-through) to the routed 1.2 partition with eight
spares of cluster p11, in the read band at (855, 151) um. The ring node's
logic lies 150 to 250 um east of it, and p12 and p13 are over 400 um away.
The fix table (``flow/metal/eoc_partition.fix.tsv``) lists every pin that
changes net. The nets named below are those of the 1.2 netlist.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
   * - ``spare_p11_and2_1``
     - both domains ready
     - ``eco_tap_net_52`` and ``eco_tap_net_10``, the buffered copies of
       ``u_ring.u_tdc_source.u_reset_sync.stage2`` and
       ``u_ring.u_ser_source.u_reset_sync.stage2``, whose own outputs already
       drive eight pins each
   * - ``spare_p11_nor2_1``
     - byte 6 of a frame not addressed to ``READBACK``
     - ``_18571_`` (the node's byte-6 strobe, inverted, which loads
       ``accepted``), ``eco_net_03813`` (address is ``READBACK``)
   * - ``spare_p11_nand2_1``
     - clear, inverted
     - the ``nor2``, ``eco_net_03801`` (read hit: command ``0x02`` with
       address ``0x2003`` or ``0x2004``)
   * - ``spare_p11_a21oi_1``
     - flag held, inverted
     - A1 the flag, A2 the ``nand2``, B1 on its tie
   * - ``spare_p11_o21ai_1``
     - next state
     - A1 the ``a21oi``, A2 on its tie, B1 the ``and2``
   * - ``spare_p11_sdfrbpq_1``
     - ``CONFIG_LOST``
     - ``CLK`` on ``clknet_leaf_15__00344_`` (five ``clk_ring`` sinks, no
       window register), ``RESET_B`` on ``net12947`` of the ``rst_ring_n``
       tree, ``SCE`` and ``SCD`` on their ties
   * - ``spare_p11_inv_1``
     - byte-4 sample strobe
     - ``eco_tap_net_2`` (its inverse, the hold enable of ``read_low``)
   * - ``spare_p11_mux2_1``
     - read data bit 6
     - S ``eco_net_03813``, A1 ``u_ring.readback[6]``, A0 the flag

Bit 6 of ``read_low`` was loaded by an ``sg13g2_a22oi_1``
(``eco_cell_23909``) from the term "sample and ``READBACK``"
(``eco_net_04817``) and from ``READBACK`` bit 6. The fix moves its A1 pin
to the sample strobe and its A2 pin to the multiplexer, so the sample loads
bit 6 of either register, and ``eco_net_04817`` keeps its other loads.
The read hit and the ``READBACK`` decode come from the node's command and
address registers, which hold from byte 3 to the end of the frame, so they
are steady from byte 4 to byte 6. The equivalence proof of the routed
netlist against the 1.3 RTL confirms what each net decodes.
The flag's next state is ``not (tdc ready and ser ready) or (flag and not
clear)``, built as ``o21ai(a21oi(flag, nand2(nor2(...), hit), 0), 0,
and2(...))``, since the cluster holds one of each two-input gate and a
tied input turns the AOI and OAI into a NAND. The or2, xor2, both buffers
and ``sg13g2_inv_4`` of p11 stay free.

The eight new nets (``fix_*``) are routed whole, and the fourteen 1.2 nets
that gained or lost a pin are routed again from their pins, with every
other net held as it stands. The clock leaf and the reset branch are among
them. No antenna diode can be added, so the router's layers must keep each
gate's antenna ratio within the rule, and the router's check found no
violation.

.. list-table:: Routed wire of the fix's nets, um (run m01)
   :header-rows: 1

   * - net
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - vias
   * - ``fix_ready``
     - 2.5
     - 10.6
     - 0.0
     - 0.0
     - 4
   * - ``fix_status_byte``
     - 14.8
     - 13.4
     - 0.0
     - 0.0
     - 4
   * - ``fix_keep``
     - 7.2
     - 7.7
     - 0.0
     - 0.0
     - 4
   * - ``fix_hold_n``
     - 12.3
     - 1.9
     - 0.0
     - 0.0
     - 4
   * - ``fix_config_lost_next``
     - 0.7
     - 2.9
     - 0.0
     - 0.0
     - 4
   * - ``fix_config_lost``
     - 12.7
     - 21.1
     - 0.0
     - 0.0
     - 6
   * - ``fix_sample``
     - 8.4
     - 158.7
     - 37.4
     - 0.0
     - 6
   * - ``fix_read_bit6``
     - 25.6
     - 160.7
     - 8.4
     - 9.6
     - 10
   * - ``eco_tap_net_52``
     - 7.1
     - 58.7
     - 154.2
     - 140.6
     - 23
   * - ``eco_tap_net_10``
     - 11.8
     - 73.6
     - 153.4
     - 148.7
     - 27
   * - ``_18571_``
     - 21.1
     - 50.7
     - 39.1
     - 177.1
     - 18
   * - ``eco_net_03813``
     - 35.0
     - 202.9
     - 27.7
     - 0.0
     - 22
   * - ``eco_net_03801``
     - 34.9
     - 96.9
     - 7.6
     - 85.0
     - 22
   * - ``eco_tap_net_2``
     - 79.6
     - 230.3
     - 37.0
     - 0.0
     - 20
   * - ``u_ring.readback[6]``
     - 14.8
     - 58.6
     - 196.1
     - 0.0
     - 11
   * - ``eco_net_04817``
     - 42.1
     - 43.2
     - 12.6
     - 0.0
     - 20
   * - ``clknet_leaf_15__00344_``
     - 4.3
     - 0.5
     - 27.3
     - 176.6
     - 26
   * - ``net12947``
     - 53.6
     - 65.3
     - 108.4
     - 0.0
     - 19
   * - ``spare_p11_low0``
     - 12.2
     - 0.0
     - 0.0
     - 0.0
     - 3
   * - ``spare_p11_low1``
     - 13.1
     - 3.8
     - 0.0
     - 0.0
     - 5
   * - ``spare_p11_low2``
     - 18.3
     - 4.3
     - 0.0
     - 0.0
     - 9
   * - ``spare_p11_low3``
     - 15.6
     - 9.1
     - 0.0
     - 0.0
     - 7

The flag's register is off the scan chains, so the stuck-at faults of the
eight cells are not covered by scan, and only the functional testbench
exercises them. In capture the flag loads bit 6 of ``read_low`` for every
sampled read other than ``READBACK``, where 1.2 loaded 0, so scan patterns
must treat the flag as a non-scan register of unknown state.


Registers constant from reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A wrong reset value can only be mended in metal if synthesis kept the
register. The synthesis script therefore tells synthesis to keep every
register of the RTL, including one that is constant or equal to another
from reset on, and synthesis then removes only register bits that nothing
reads. We checked this on the partition:

.. list-table::
   :header-rows: 1

   * - netlist or source
     - registers
   * - synthesis of the 1.1 RTL, the reference of the 1.2 equivalence proof
     - 5,518, and 32 bits removed as unread (address bits 6 to 12, 14 and 15
       of the ``clk_tdc`` handshake's source and destination payloads, bits
       8 to 11 and 13 to 15 of the ``clk_ser`` handshake's)
   * - routed 1.2 partition (run s01)
     - 5,531, the same 5,518 by name and the 13 spare registers
   * - the 1.2 RTL, each register bit checked alone by a one-step induction
     - 30 bits constant from reset, all among the 32 unread bits
   * - synthesis of the 1.2 RTL with the clearing flag's reset value set
       to 0
     - 5,518, the same 32 bits removed

The walk-table clearing flag (``u_read_side.clearing``), its address counter
(``u_read_side.clear_address[7:0]``) and the ring side's synchronizer of the
flag (``u_ring.u_clearing_sync.stage1`` to ``stage3``) stand in both
netlists. The flag resets to 1, so synthesis builds it as a reset-0 cell
that holds its complement. With its reset value set to 0, which makes the
flag and the counter constant from reset, synthesis still keeps all twelve
registers and the logic that reads them, so such a fault is mended like any
other reset value, with an inverter at D and one at Q. Note that the
induction takes each bit alone and misses bits that are constant only
together with others.

Power
-----

Power is what sign-off's ``power`` check reads from the final netlist of a
level with its extracted parasitics, at the typical corner (1.20 V, 25 C),
in functional mode, with the activity of every pin taken from a gate-level
simulation of the testbench's ``workload`` run. We use the same run, corner
and window for every version, so the figures of two versions compare.

Where the power goes in 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups below are sign-off's figures from runs partition-1.3 and top-1.3.
The top's macro group is its four partitions, each measured with the
activity that it sees in the block.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - partition
     - top
   * - clock (tree buffers, gates, muxes)
     - 4.356
     - 3.189
   * - sequential (flops and latches)
     - 9.594
     - 4.712
   * - combinational
     - 1.496
     - 5.292
   * - macro (SRAMs; at the top, the partitions)
     - 0.015
     - 61.844
   * - internal / switching / leakage
     - 11.258 / 4.194 / 0.009
     - 6.882 / 6.307 / 0.005
   * - total (``power_mw``)
     - 15.461
     - 75.037

By unit, ``scripts/power_breakdown.py`` sums sign-off's
``power/instances.tsv``. A cell goes to a unit by its hierarchical name.
Repair and port buffers follow their loads and then their driver, and a
cell that drives only clock pins counts as clock tree.

.. list-table::
   :header-rows: 1

   * - unit (1.3)
     - mW
     - share
     - of which flops
   * - partition: clock-tree buffers and gates
     - 4.374
     - 28.3 %
     - 0
   * - partition: read side and walk table (with the stale-drop strobes)
     - 3.167
     - 20.5 %
     - 3.105
   * - partition: pass-through
     - 3.139
     - 20.3 %
     - 1.869
   * - partition: pair FIFOs and pair gates
     - 3.080
     - 19.9 %
     - 3.056
   * - partition: columns
     - 0.739
     - 4.8 %
     - 0.665
   * - partition: ring and its registers
     - 0.630
     - 4.1 %
     - 0.614
   * - partition: timebase and reset synchronizers
     - 0.328
     - 2.1 %
     - 0.284
   * - top: pass-through
     - 6.534
     - 8.7 % of the block
     - 1.983
   * - top: clock-tree buffers, trunk and gates
     - 3.254
     - 4.3 %
     - 0
   * - top: counters
     - 1.504
     - 2.0 %
     - 1.484
   * - top: lanes
     - 1.295
     - 1.7 %
     - 0.901
   * - top: ring, periphery ports and the rest
     - 0.607
     - 0.8 %
     - 0.344

The sequential group is mostly clock. A scan flop takes about 6.7 uW on an
ungated ``clk_tdc`` branch and 4.3 uW on ``clk_ser``, whether its data
moves or not, and about 0.05 uW behind a closed gate. The pair gates are
open between 0.1 % and 2.6 % of the workload, so the 3,770 flops of the
columns and the pairs' write sides take 0.34 mW together, while the 1,749
flops on ungated branches (662 on ``clk_tdc``, 930 on ``clk_ser`` and 157
on ``clk_ring``) take 9.24 mW. In 1.0 the partition's clock group
was 4.26 mW of 15.29 mW, and in 1.3 it is 4.36 mW of 15.46 mW.

The workload drives a new random word onto ``bm_in`` in every ``clk_tdc``
cycle, so about half of the pass-through's 128 bits switch at each of its
five registers and along the whole spine. That is 3.14 mW in each
partition and 6.53 mW in the top, 19.1 mW or 25 % of the block. It is set
by the function and the workload, and version 2.0 leaves it as it is.

Power plan of version 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Version 2.0 has exactly the function of 1.3 in functional mode and is laid
out again from synthesis. The scan chains are stitched anew by location,
so their order, and what ``scan_out`` shows in shift, are new, and
``CONFIG_LOST`` joins a chain like any other register. The fixes below
follow from the breakdown, largest first, and each milliwatt of it is
claimed once. The savings are estimates from the 1.3 figures per flop and
per leaf. Note that the top's macro group is four times the partition's
own figure, so a partition's saving counts four times in the block.

Bank gates below the regional gates
   Cause: register banks with an enable that load in a few cycles of a
   hundred sit on ungated branches. On ``clk_ser`` these are the read
   side's skid buffer (159 flops, 0.61 mW), the pairs' mark counts
   (``ahead``, 135 flops, 0.58 mW), read pointers and occupancy (180
   flops, 0.75 mW), the stale-drop counters (50 flops, 0.22 mW), the ring
   handshake's payload (26 flops, 0.10 mW) and the read side's
   configuration and arbiter state (61 flops, 0.25 mW). On ``clk_tdc`` they
   are the stale-drop strobe counters (``emitted``, 50 flops, 0.33 mW), the
   mark registers (45 flops, 0.28 mW), the ring handshake's payload (24
   flops, 0.15 mW) and ``u_tdc_registers`` (19 flops, 0.13 mW). Together
   that is about 750 flops and 3.4 mW.
   Each bank gets an ``eoc_clock_gate`` whose test enable is ``scan_en``.
   Its enable is the OR of every term of the bank's 1.3 next-state logic,
   the clears while ``tdc_running`` or ``ser_running`` is low among them,
   and the 1.3 hold path stays behind the gate. The bank therefore keeps
   exactly its 1.3 value in every cycle (PW-01). Enables come from
   registers of the bank's own clock (PW-09). A configuration bank opens
   on its domain's write strobe and keeps its address decode on the data
   side.
   Saving: about 3.3 mW of flops and about 0.9 mW of the leaf nets and
   buffers behind the gates (about 95 leaves at 7 to 11 uW for the net and
   2 uW for the buffer), less under 0.1 mW for the gates themselves, near
   4.1 mW a partition.
   Cost: an enable must be set up at the gate's clock pin. A ``clk_tdc``
   bank gate is clocked about 1.3 ns ahead of its flops (2.2 ns against
   3.5 ns), which leaves an enable launched at a leaf about 4.9 ns, and a
   ``clk_ser`` bank gate 0.3 to 0.6 ns ahead (PW-08). Sign-off times every
   gate's enable. Every ``clk_tdc`` bank keeps two gate levels like every
   other ``clk_tdc`` sink. On ``clk_ser`` a bank gate is a new level of
   about 0.1 ns, which the tree builder balances. The bank gates are not
   regional gates and leave the gated share of requirement 4 as it is.
   Area: about 31 um2 a gate, under 0.1 points of utilization.

   As built, the partition has 35 gates where 1.3 had 8:

   .. list-table::
      :header-rows: 1

      * - gate
        - clock above it
        - enable
        - bank
      * - ``u_read_side.g_skid[i].u_skid_gate`` (3)
        - ``clk_ser``
        - ``r2_valid`` and ``skid_write`` = i
        - one skid entry each
      * - ``u_read_side.u_word_gate``
        - ``clk_ser``
        - ``skid_count`` not 0
        - ``rd_word``
      * - ``u_read_side.u_stale_gate``
        - ``clk_ser``
        - ``!tdc_running`` or ``r2_stale``
        - stale-drop counts
      * - ``u_read_side.u_passed_gate``
        - ``clk_ser``
        - ``!tdc_running`` or an issue slot with credit
        - arbiter pass counts
      * - ``u_read_side.u_write_gate``
        - ``clk_ser``
        - clearing, a ring write or copy under way, or its done
        - walk copy, age limit, clear address, wait count
      * - ``g_pair[n].u_pointer_gate`` (5)
        - ``clk_ser``
        - ``!tdc_running``, ``read_last``, or a change of the write count
        - read pointer, read Gray, occupancy
      * - ``g_pair[n].u_ahead_gate`` (5)
        - ``clk_ser``
        - ``!tdc_running``, ``mark_event`` or ``read_last``
        - mark counts ``ahead``
      * - ``g_pair[n].u_mark_gate`` (5)
        - partition gate, whose enable also takes ``mark_load`` and
          ``!ser_running``
        - ``mark_load`` or ``!ser_running``
        - mark registers
      * - ``u_register_gate``
        - ``tdc_balance_clk``
        - the ``clk_tdc`` register handshake active
        - ``u_tdc_registers``
      * - ``u_drops_gate``
        - ``tdc_balance_clk``
        - a stale drop pending in any column
        - ``emitted`` counters
      * - ``u_ring.u_tdc_payload_gate``, ``u_ring.u_ser_payload_gate``
        - the partition's ``clk_tdc`` branch, ``clk_ser``
        - the handshake's capture
        - ring payloads

   ``u_ring.u_tdc_balance_gate`` never closes and takes the ring's own
   ``clk_tdc`` registers to two gate levels beside the payload gate. Note
   that ``rd_word`` and the top's lane buffer heads, which drive ports, are
   gated too, against the fix first given for PW-07. Sign-off's ``clocks``
   check and the port budgets pass at both levels with them (run v03), so
   they stay.

Bank gates in the top
   Cause: the lane buffers' entries (160 flops on ``clk_ser``, 0.73 mW),
   the counter groups' ``clk_ring`` side (960 flops, 0.72 mW) and the
   ring's snapshot register (24 flops on ``clk_tdc``, 0.15 mW). As built,
   each lane buffer entry has its own gate, each column's hit and drop
   counters in a counter group have one gate each below the group's
   regional gate, the group's snapshot copy has one, and the ring's
   snapshot register one. Saving: about 1.4 mW and 0.2 mW of leaves. Cost
   as above. Each bank gate of the top gets a delay line of its own from
   its tap, aimed like the others at the partitions' register mean.

Smaller leaf buffers
   Cause: most of the 2.49 mW of the partition's 762 leaf buffers is the
   switching of the leaf nets of ungated flops, about 50 fF each, which
   no buffer size changes. What is left after the bank gates is about
   0.4 mW of the buffers' own power (PW-03). A leaf of eight clock pins
   is driven within the slew limit by a ``sg13g2_buf_2`` or
   ``sg13g2_buf_4``. Saving: at most 0.3 mW a partition. Cost: up to about
   0.1 ns more insertion delay and a looser skew, against 5.1 ns and
   0.5 ns.

Downsizing on the routed database
   Cause: repair sizes cells for the slow corner. Outside the flops, the
   pass-through and the clock tree, the partition's cells take only
   0.22 mW (PW-04). Saving: a few tens of microwatts. The pass-through,
   Gray count, ``col_ack`` and request paths are left out, since flat
   timing keeps little on them (0.025 ns on ``bm_out`` in 1.3). Slack is
   kept at or above 1.3's sign-off margins, and flat timing is rerun.

Measured by sign-off on 2.0 (run v03), the partition takes 10.20 mW and
the block 50.48 mW. The tree gave more than planned, 1.87 mW in the
partition, because the flow's leaves are now mostly ``sg13g2_buf_2``.

In one account the plan took the partition from 15.46 mW to about 11 mW
(15.46 - 4.1 - 0.3) and the block from 75.04 mW to about 56 mW
(4 x 11.1 + 13.19 - 1.4), against goals of 13.9 mW (aim 13.1 mW) and
67.5 mW (aim 63.8 mW). The bank gates alone meet both goals.

Other candidates were weighed and left:

* SRAM port enables. The SRAMs' models give 0.015 mW for all six
  together, so nothing is there to save.
* Holding datapath registers and decoder inputs while no hit is in flight.
  The columns' decoders and pipeline registers are behind the pair gates
  already and take 0.74 mW together. The read side's R2 registers
  (40 flops, about 0.17 mW) load in every cycle, and holding them would
  change values that 1.3 loads, so they stay.
* A ``clk_ring`` gate in the partition. Its 157 ``clk_ring`` flops take
  0.13 mW.
* The synchronizers (about 2.5 mW a partition) and the pass-through stay
  ungated, as requirement 4 asks.
* The pass-through. Its share is set by the workload. In the top, 413
  ``sg13g2_buf_1`` cells on the bus between the partitions' pins take
  2.45 mW, nearly all of it the switching of their nets, and 267 hold
  delay cells take 0.50 mW (PW-12). They stay as the flow builds them.

Verification plan
-----------------

The top-level testbench checks every lane word against a scoreboard built
from its own periphery model and the reference model's rules, and every
counter against its own event count. Its runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - workload
     - hot-spot traffic on at least two full-rate pairs on each side of the
       boundary between partitions 1 and 2, plus background; prints
       ``FIGURE hotspot_words_per_kcycle``; activity for power
   * - resets
     - each reset alone in mid-traffic, at 200 ns, with a request held and a
       ring write in flight; an access in the first cycle after each reset;
       ``clk_ring`` resets half a ring period after each edge around the end
       of a walk-table write, after which no word may be discarded; all
       resets together; no word delivered twice, out of order or stale
       (DR-01, DR-02, second review cases 2, 4 and 5)
   * - rate
     - one column at one hit every four cycles with the slowest allowed
       periphery answer (DR-08); request-to-FIFO-write latency (DR-15)
   * - taps
     - hits at taps 0, 11, 12, 15, 16, 17, 27, 28 and 31 with the counts
       arriving at 0.5 ns and at 3.0 ns (DR-05, second review case 1)
   * - masks
     - mask writes to idle pairs, then hits to masked and unmasked pixels
       (DR-06)
   * - overload
     - the age limit, stale discards past 4096 periods, hits held in their
       hit buffers behind full FIFOs for over 4096 periods and dropped at
       the FIFO write, drop counts that add up (DR-07, second review case
       3, R3-1)
   * - walk
     - walk-table writes during traffic (DR-09), busy and in-reset status
       (second review case 6)
   * - lanes
     - ``lane_ready`` low on one lane for a stretch, no word lost (DR-03);
       starvation bounds at both arbiters
   * - counters
     - snapshot reads of hit and drop counters
   * - scan
     - ``test_mode`` at 1 and ``scan_en`` at 0 with the functional clocks
       stopped. Count A steps on every ``clk_scan`` edge, and ring frames
       reach every partition and take a counter snapshot at the top, five
       ``clk_scan`` cycles through the ring. A mask write's ``clk_tdc``
       handshake, timed by STATUS reads, lasts at least two cycles longer
       than a split-tap write's (the pair's enable register and gated
       acknowledge)
