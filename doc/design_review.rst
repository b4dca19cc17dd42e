Elazig-EOC design review
========================

The plan was read against the requirements by readers who had no part in
writing it, first in three readings (ordinary operation; limits, errors and
mode changes; budgets) and then in a second reading of the corrected plan.
Each finding below is a concrete case worked through the plan. The
specification carries every fix. The last column names the test or run
that covers the case; its result is in the README's table of targets.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - ``rst_ser_n`` alone with a FIFO at write pointer 300 and read pointer
       290: the read side restarts at 0 and streams up to 290 stale words.
       ``rst_tdc_n`` alone gives 222.
     - high
     - Every FIFO is flushed on both sides by either reset, and reads and
       writes start only when both sides are out of reset.
     - bench ``resets``: each reset alone in mid-traffic, no word twice or
       out of order
   * - DR-02
     - ``col_ack`` cleared by ``rst_tdc_n`` while ``col_req`` is 1 gives
       the periphery a false acknowledge; the ring-to-``clk_ser`` toggle
       after ``rst_ring_n`` alone writes ``walk[0] = 0``.
     - high
     - ``col_ack`` keeps its level through a reset of one domain; a hit
       pending at release is acknowledged and dropped. Both ends of every
       toggle handshake are reset from both domains, the other one through
       a synchronizer that is one stage shorter than the toggle's.
     - bench ``resets`` with a request held and a ring write in flight;
       ring unit test
   * - DR-03
     - With a registered ``rd_ready`` and one register per lane, ``lane_ready``
       falling 5 ns into a cycle loses a word or halves the rate.
     - high
     - Two-entry lane buffers, grants only against free entries.
     - bench ``lanes`` and ``workload``
   * - DR-04
     - In shift mode a 0 shifted into a reset synchronizer's last stage
       resets a whole domain and empties the chains of the other level.
     - high
     - Test-mode bypass mux in the reset synchronizer; reset crossings are
       ``func`` only.
     - scan shift simulation through every chain
   * - DR-05
     - Count B holds the previous count in the first half period, and count
       A can still be changing at tap 16: a hit there comes out one period
       early.
     - high
     - Gray registers at the pins, split taps in ring registers. The
       defaults were revised by the second reading (R2-1).
     - bench ``taps`` and ``cases``; clock-to-pin report of the Gray registers
   * - DR-06
     - A ring mask write to an idle pair is lost, because the pair enable
       is formed from requests only.
     - high
     - The synchronized mask write is an input of the pair enable, and the
       acknowledge comes from the gated write.
     - bench ``masks``
   * - DR-07
     - Under overload a word waits longer than the 26.4 us range of the
       17-bit time, so its time is one range off.
     - medium
     - The read side discards words older than ``AGE_LIMIT`` and counts
       them as drops (extended by R2-3).
     - bench ``overload``
   * - DR-08
     - The ``col_ack`` leaf at 3.5 ns and a synchronizer at 2.2 ns leave the
       periphery 4.1 ns, so one hit per five cycles, and the hot-spot run
       falls short.
     - medium
     - Synchronizers clocked at the leaf latency; hot-spot run with two
       full-rate pairs on each side of the boundary between partitions 1
       and 2.
     - bench ``rate``; flat timing of the acknowledge-to-request loop
   * - DR-09
     - Each walk-table write takes a read slot, so a full-rate partition
       gives 19 words in 20 cycles during a table load.
     - medium
     - The rate is stated for periods without table writes; writes take an
       idle slot or steal one after 16 cycles.
     - bench ``walk``
   * - DR-10
     - The ungated branch at 2.3 ns against gated leaves at 3.5 ns gives
       1.2 ns of skew in a partition against 0.5 ns.
     - high
     - Every sink is balanced to one leaf latency; the ungated branch starts
       with about 1.2 ns of delay.
     - skew script on the routed design at both corners
   * - DR-11
     - The top's counters and pass-through register on the trunk taps
       arrive 1.65 ns before the partition leaves, against 0.8 ns of block
       skew.
     - high
     - The top's sinks are regions of the trunk plan with the partition
       leaf latency as their target.
     - flat timing and the region-latency script
   * - DR-12
     - Metal1 and Metal5 are both horizontal, so Metal5 straps feed only
       the rails under them.
     - high
     - TopMetal1 straps with via stacks to the rails; Metal5 straps only
       over the SRAM stacks.
     - grid and IR checks at both levels; sum of both levels' drop
   * - DR-13
     - With the top's 1,920 counter flops and the masks ungated, 68% of the
       ``clk_tdc`` flops are behind regional gates.
     - medium
     - Counter groups behind per-partition gates fed from registered
       strobes; masks behind the pair gates.
     - gating-ratio script over both levels' netlists
   * - DR-14
     - The block comes to about 7.9 mm2 against the 5.8 mm2 estimate.
     - medium
     - The deviation and its causes are stated; the outline stays 5:1 and
       is set from the first synthesis.
     - README table of area, from the placed runs
   * - DR-15
     - Request to FIFO write is exactly seven periods, with no spare cycle.
     - medium
     - No extra stage unless another is removed. Counted from the toggle at
       the pin, with the path to the first synchronizer stage, the worst case
       is 7.16 cycles, and the miss is listed as open.
     - own latency test that sees the SRAM write, from the toggle at the pin

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The count choice assumed counts settled within 1.4 ns at the latches,
       but the periphery adds its own delay. With counts arriving up to
       4.4 ns after the edge, a hit at tap 15 takes the old count A.
     - high
     - The periphery's delay is bounded (counts at its latches 0.5 ns to
       3.0 ns after the edge), and the split-tap defaults become 17 and 32.
     - bench ``taps`` at both arrival times; directed ``cases``
   * - R2-2
     - ``rst_ser_n`` alone clears the ``clk_tdc`` write pointer
       asynchronously while the pair arbiter and the hit buffer run, so
       they can see a pop inconsistently.
     - high
     - The running side of a crossing is flushed only on its own clock
       after a two-flop synchronizer of the other reset; crossing data
       passes three flops.
     - bench ``resets`` at each phase; pair unit test
   * - R2-3
     - A word that waits more than 4096 periods has an age that wraps below
       the limit, and is delivered.
     - high
     - Marks every 1024 periods; a word written before the third most
       recent mark is stale.
     - bench ``overload`` with a stall longer than 4096 periods; read-side
       unit test
   * - R2-4
     - After a ``clk_tdc`` reset the cleared request synchronizer makes a
       false pending flag against a ``col_ack`` of 1, so ``col_ack`` toggles
       without a request and a later hit is lost.
     - high
     - The front end ignores ``col_req`` for three edges after release.
     - bench ``resets`` with ``col_req = col_ack = 1`` at the reset; column
       unit test
   * - R2-5
     - A hit whose pulse spans a ``clk_tdc`` reset is accepted with a
       leading count from before the reset.
     - high
     - Every hit seen in the first 1024 periods after release is
       acknowledged and dropped as a drop.
     - bench ``resets``
   * - R2-6
     - The ring can neither refuse nor report a write, so a write to a
       domain in reset, or one that finds its handshake busy, is lost
       silently.
     - high
     - Seven-byte frames end with a status byte that the target sets to
       done, busy, in reset or error; the master repeats refused writes.
     - bench ``walk`` and ``resets``; ring unit test

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A hit that waits in its column's hit buffer behind a FIFO that stays
       full (for instance while ``lane_ready`` is held low) for more than
       about 1000 periods is written to the FIFO late. The mark rule counts
       from the FIFO write, so the word can then reach an age past 4096
       periods that the 12-bit count shows as young, and it is delivered.
     - medium
     - A hit whose age at the FIFO write is 1016 periods or more, or whose
       hit-buffer entry has seen two marks, is dropped there and counted as
       a drop. The mark rule keeps a word in the FIFO at most 3076 periods,
       so every written word is judged below an age of 4096. A hit requested
       within the interface's 1000 periods is written at an age of 1008 at
       most on its own and 1014 behind a full backlog (R4-1, R4-2), and is
       dropped only after waiting behind a full FIFO.
     - bench ``overload``: hits held in full hit buffers behind full FIFOs
       for about 4700 periods; pair unit test at the bound

Review of the stale-hit rule
----------------------------

The stale-hit rule of R3-1 was read in the same way: the Column pair and
Marks sections and the hit buffer's mark count in the Elazig-EOC
specification, and Stale words, Events and Requests that meet in the
Elazig-EOC interface. A row whose fix begins with "none needed" was checked
and holds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - A hit at tap 31 of the cycle with count n has its leading edge 0.2 ns
       before edge n+1, and ``col_req`` toggles 1000 periods later, 0.2 ns
       before the edge that starts count n+1001. That edge cannot sample the
       request (the fifth-edge case of the interface's column handshake), so
       E0 is the next edge, the hit enters the buffer at count n+1007 and,
       behind the other column, is written at age 1008, not 1007. The rule
       holds, since 1008 is below 1016. The mark-count paragraph's "at most
       1005 periods" does not match the 1006 of the next paragraph either.
     - low
     - The specification's section Column pair now says that E0 follows the
       toggle within one period plus the sampling window, with this case as
       its example, and gives 1007 for a hit ready after E5 and 1008 at the
       write, 8 periods below the bound; the Marks section and its table say
       the same. The mark-count paragraph now has the entry at most 1007
       counts after the leading count and its last check with one mark 2047
       cycles later, so its true age is at most 3054.
     - closed. Unit test of the stale-hit rule: a request at the limit is
       written at age 1006 or 1007 alone, by the edge that samples it, and
       at 1008 behind the other column; an entry pushed on a mark edge keeps
       one mark up to 2047 cycles after it entered. The same test fails on a
       request synchronizer one flop longer.
   * - R4-2
     - After a ``clk_ser`` reset the FIFO is empty and the pair drains eight
       buffered hits, one per cycle. Two cycles in, column 1 holds three
       entries and column 0 four when hit X of column 1, requested at the
       limit, enters. Alternation writes seven words before X, so X is
       written at age 1014 (1013 with the early sample). The rule holds, but
       "behind the other column of its pair it waits at most one more cycle"
       leaves out the entries of its own column.
     - low
     - The Column pair section now says that a hit waits behind at most
       three earlier entries of its column and four of the other, so a hit
       requested in time whose FIFO takes a word every cycle is written at
       age 1014 at most, and that a stale drop of such a hit means that its
       FIFO could not take a word in at least two cycles while it waited.
       The Marks section's margin and table give 1014 as well.
     - closed. Unit test of the stale-hit rule: this case after a
       ``clk_ser`` reset, with X written at age 1014 (1013 when sampled at
       once) behind three entries of its column and four of the other. The
       same test fails with the bound lowered to 1014.
   * - R4-3
     - Column 4 holds a hit with leading count 95, entered at count 100,
       and ``rst_ser_n`` stays low for 30 us (4650 periods). After the
       release the 12-bit age reads (4750 - 95) mod 4096 = 559, but the
       entry has counted the marks at 1024 and 2048 and is dropped. The rule
       holds because the mark count runs on ``clk_tdc`` during the reset.
       The crossing rule in the specification's section Resets, however,
       holds the "marks" of the ``clk_tdc`` side at their reset values while
       the synchronized ``rst_ser_n`` reads low. Applied to the buffer's
       mark counts, that would keep them at zero and write a hit whose true
       age is 4655.
     - low
     - The crossing rule's list in the specification's section Resets now
       reads "pointers, toggles, mark registers and mark toggles", and the
       section says that the hit buffers and their mark counts are no
       crossing state and keep running through a ``clk_ser`` reset, as the
       RTL does.
     - closed. Unit test of the stale-hit rule: this case with leading
       count 93, in the buffer from count 100 and ``clk_ser`` in reset for
       4650 periods; the entry sees its second mark at count 2049 during the
       reset and is dropped at an age that reads 556. The same test fails on
       a mark count gated by the running ``clk_ser``.
   * - R4-4
     - Pair 1's FIFO is full from count 100 to count 5000 while the lanes
       stall, and column 2's buffer holds four hits with leading counts near
       95. The specification drops a stale hit "in the write slot" and the
       interface "at that write", but neither says whether a cycle with a
       full FIFO, a flush or a ``clk_ser`` reset is a write slot. If it is,
       the four hits leave near count 1111 and later hits enter and go stale
       in turn, each with ``ev_hit`` and ``ev_drop``. If not, they stay until
       count 5000 and every later hit is dropped at E5 with ``ev_drop``
       alone. The counters and the words after the stall differ.
     - low
     - The specification should say that the arbiter checks and drops a
       hit only in a cycle in which its FIFO can take a word, so that a full
       FIFO, a flush or a ``clk_ser`` reset keeps stale hits in the buffer,
       as the overload run assumes. The interface's section Stale words
       should say the same.
     - bench ``overload``: hits held behind full FIFOs for over 4096
       periods
   * - R4-5
     - Column 0 holds three entries behind a full FIFO when ``rst_tdc_n``
       falls alone. The reset clears the entries, their mark counts, count A
       and the counters, so no count goes wrong. Count A restarts at 0, the
       marks at 0 and 1024 fall in the post-reset window while the buffers
       stay empty, and every later hit that keeps to the request limit has a
       leading count from after the release. The rule holds. The interface's
       row for ``rst_tdc_n`` names only the flushed FIFOs as losing words.
     - low
     - None needed for the rule. The interface's row for ``rst_tdc_n`` now
       adds that hits in the hit buffers and in stages E3 to E5 are lost as
       well, without a count.
     - closed. Unit test of the stale-hit rule: a ``clk_tdc`` reset with
       three and two buffered hits and hits at E3 and E4 gives no pop and no
       event after it, and the next two hits are the first words. The same
       test fails on a hit buffer and stages E3 and E4 that keep their hits
       through a ``clk_tdc`` reset.
   * - R4-6
     - After a ``clk_tdc`` reset a hit seen at count 1023 is dropped at E5
       with ``ev_drop`` and no ``ev_hit``. It never enters the buffer and
       cannot be dropped again at the FIFO write. A hit seen at count 1024
       enters at 1029 with an age of a few periods.
     - none
     - None needed: the rule holds because the window drops at E5 and the
       buffers stay empty until it closes.
     - bench ``resets`` (second review case 5)
   * - R4-7
     - A hit enters the buffer on the edge that ends a cycle with count 2048.
       The mark count is "cleared when the entry is written" and counts "in
       every cycle" with the low ten bits at zero, and the specification
       does not say which wins. If the mark counts, the entry starts at one
       and is dropped on two marks after 1024 periods in the buffer instead
       of 1025, at an age of at least 1029. A hit with one mark chosen in the
       cycle with count 3072 is checked against one mark and written. Its
       word is behind or ahead of the FIFO's mark taken on that edge; if
       ahead, it is discarded only after 2048 periods in the FIFO. The rule
       holds in every reading.
     - low
     - The RTL already does both. The specification's section Column front
       end now says that the clear wins, so that an entry counts only the
       marks of cycles in which it waited, and the Marks section that the
       FIFO's mark taken on the edge of a write does not include that word.
     - closed. Unit test of the stale-hit rule: an entry pushed on the edge
       that ends the marked cycle shows two marks from 2049 cycles after
       that cycle, one pushed an edge earlier from 1025 cycles after; a word
       written on that edge is not ahead of the mark at the read side, one
       written an edge earlier is. The same test fails on a push that loses
       to the mark, and on a mark register that takes its own edge's
       write.
   * - R4-8
     - A hit with leading count 3100 enters the buffer at count 10 (4106
       modulo 4096) behind a full FIFO. At count 19 its age reads
       (19 - 3100) mod 4096 = 1015 and it can be written; at count 20 it
       reads 1016 and it is dropped. An entry with fewer than two marks has a
       true age of at most 3054, so the modulo difference is its age.
     - none
     - None needed: the rule holds because the mark count keeps the true
       age below 4096 at every check.
     - closed. Unit test of the stale-hit rule: two hits with leading count
       3100 that enter on the edge that loads count 19, written at age 1015
       in the cycle with count 19 and dropped at 1016 in the next. The same
       test fails on an age that does not wrap at 4096.
   * - R4-9
     - After a long stall pair 2's FIFO frees one word per read. Column 4
       was written last, and both columns hold four stale entries. The
       arbiter drops column 5's head, then column 4's, and so on, one drop
       per free slot with one ``ev_drop`` on its own column, and a fresh hit
       of either column waits one slot per stale drop ahead of it, as behind
       a written word. The rule holds. The interface's section Requests that
       meet says "the column not written last goes first". Read literally,
       after column 5's stale drop column 4 is still the column written
       last, so column 5 would go first again, against the specification's
       "as if it had been written".
     - low
     - The RTL already alternates on stale drops. The interface's row now
       reads "the column not written or dropped as stale last goes first"
       and "a single waiting column is written or dropped at once".
     - closed. Unit test of the stale-hit rule: a lone stale hit dropped in
       the cycle after it enters, eight stale heads after a stall dropped
       alternately with one ``ev_drop`` each on their own column, and every
       choice between two waiting columns checked against the last pop. The
       same test fails when a stale drop leaves the last column unchanged.
   * - R4-10
     - Column 2's buffer holds four entries behind a full FIFO. At count
       1300 the FIFO takes a word and the arbiter drops column 2's head
       (leading count 190, age 1110). On the same edge a new hit of column 2
       at E5 finds four entries and is dropped. Both drops need
       ``ev_drop[2]`` in the same cycle, one strobe counts one, and the drop
       counter ends one short of the interface's section Events. The
       documents do not say whether an entry that leaves on that edge frees
       its place.
     - medium
     - The RTL already frees the place: a full buffer takes the hit at E5
       when the arbiter pops its head on the same edge, written or stale, so
       the edge carries one drop and the new hit enters with ``ev_hit``. The
       documents lacked the rule. The specification's Column front end and
       Column pair sections and the interface's section Events now state it,
       and the model's front-end outcome takes the leaving entry.
     - closed. Unit test of drop collisions: hits at E5 on full buffers
       beside stale pops, with exact hit and drop counts. The same test fails
       on a buffer that drops such a hit.
   * - R4-11
     - Column 5's read-side stale counter is one ahead, and the ``clk_tdc``
       side would emit ``ev_drop[5]`` in the cycle in which the arbiter
       drops a stale hit of column 5. The section Partition read side skips
       cycles "in which the front end reports a drop", but the stale drop
       comes from the pair arbiter, not from the column front end. Read that
       way, the two strobes merge and one drop is lost.
     - medium
     - The RTL already skips both: the catch-up reads the column's own drop
       strobe, which carries the drops at E5 and the stale drops at the FIFO
       write. The specification's section Partition read side now says that
       every cycle with a drop of the same column is skipped.
     - closed. Unit test of drop collisions: read-side discards caught up
       beside stale pops, with exact drop counts. The same test fails on a
       catch-up that skips only the drops at E5.
   * - R4-12
     - A hit enters with ``ev_hit`` at count 100 and is dropped stale with
       ``ev_drop`` at count 1200, so each counter counts it once, as for a
       word that the read side discards. Every unmasked hit gives one
       ``ev_hit`` or one ``ev_drop`` at E5, and every ``ev_hit`` ends in one
       word, one stale drop, one read-side discard or a reset. The
       interface's sections Hit results and Events say the same.
     - none
     - None needed: the rule holds because a stale drop at the FIFO write is
       counted like a read-side discard, also in the collisions of R4-10
       and R4-11.
     - bench ``overload``: drop counts that add up
   * - R4-13
     - The interface promises that a read-side discard reaches ``ev_drop``
       within 16 ``clk_tdc`` cycles. After a stall, column 3's four stale
       entries are dropped at the FIFO write in the same stretch as the
       read side's discards of column 3, and each such drop takes a cycle
       from the catch-up, up to four in a row when column 3 is the only
       waiting column. The documents give no derivation of the 16 cycles to
       which these can be added, so the bound is not shown.
     - low
     - The specification's section Partition read side derives the bound. An
       unhindered report takes at most 6.55 periods. The column's own drops,
       at most 4 + n/4 in any n cycles, and earlier discards at the full read
       rate delay it by at most 7 more, so a discard is reported within 14
       cycles and the 16 stand. The interface now says that the cycles count
       from the ``clk_ser`` edge that ends the discarding read stage.
     - closed. Unit test of drop collisions: every discard's report timed,
       at most 10.0 cycles over three seeds. The same test fails on a
       catch-up slowed to one strobe in eight cycles.
   * - R4-14
     - With ``AGE_LIMIT`` at 2048 and the lanes stalled for 1100 periods,
       words in the FIFO are delivered up to an age of about 2040, while
       hits in the hit buffers are dropped from 1016. With ``AGE_LIMIT`` at
       500, a hit at age 900 is written and then discarded by the read side.
       Both follow the interface's section Stale words, whose bounds of
       ``AGE_LIMIT - 8`` and ``AGE_LIMIT + 8`` apply to words that the read
       side judges.
     - none
     - None needed: the rule holds because a word written at age 1015 or
       less stays at most 3076 periods and is judged at 4091 at most, below
       4096 for every ``AGE_LIMIT`` up to 2048.
     - closed. No test of its own: both outcomes follow from two rules
       that are tested apart, and the hit buffers' bound does not depend on
       ``AGE_LIMIT``. The read-side unit test checks the ``AGE_LIMIT - 8``
       and ``AGE_LIMIT + 8`` bounds at limits of 0, 300, 2047 and 2048, and
       the pair unit test the bound of 1016 at the FIFO write and the
       discard of words written before the third most recent mark.
   * - R4-15
     - In the Marks derivation 4096 - 3076 = 1020 and 1020 - 1016 = 4, and a
       word written at age 1015 is judged at 4091 at most. The 3076 already
       holds the crossing of the mark toggle and the count, so the 4 periods
       kept "for the tolerance of the two clocks" stand for no further term.
       The rule holds.
     - low
     - The Marks section should call the 4 periods a margin.
     - pair unit test at the bound (R3-1)

Runs on the routed layouts
--------------------------

The rows whose cover is a run on the layout were taken there with the
routed partition of run p09 and the routed top of run t07:

.. list-table::
   :header-rows: 1

   * - id
     - run
     - result
   * - DR-04
     - ``make scan-check`` on both routed netlists
     - 8 of 8 partition chains and 36 of 36 top chains shift
   * - DR-05
     - ``make gray-targets`` on the flat block
     - bits within 0.169 ns; 0.247 ns to 0.881 ns from the register's edge
       to the pin; the flat Gray window itself is still missed (README)
   * - DR-08
     - ``make flat-timing``, the ``col_req`` and ``col_ack`` bounds of
       both levels applied to every partition
     - ``col_req`` into its first stage +0.185 ns (slow)
   * - DR-10
     - ``make clock-targets`` at the slow and fast corners
     - skew 0.402 ns over the block, 0.318 ns in a partition
   * - DR-11
     - ``make clock-targets`` against ``flow/clock_plan.csv``
     - every region within 0.158 ns of plan
   * - DR-12
     - sign-off ``grid`` and ``ir`` at both levels, ``make ir-sum``
     - VDD 0.496 %, VSS 0.301 % summed
   * - DR-13
     - ``make clock-targets`` over the flat block
     - 85.2 % of the ``clk_tdc`` registers behind regional gates
   * - DR-14
     - README table
     - 8.029 mm2 routed
   * - DR-15
     - ``make latency-targets``
     - 7 edges worst over 640 requests, from the first synchronizer stage;
       counted from the pin, see the review row

Review of configuration read-back
---------------------------------

The configuration read-back of version 1.1 (snapshot command ``0x03`` to a
partition register and ``READBACK`` at ``0x2004``) was read in the same
way, with the three functional clocks at arbitrary phases and each reset
alone or together. The sections read were Clocks and resets, the status
table, Partition registers, Partition snapshots and Requests that meet in
the Elazig-EOC interface, and the snapshot paragraphs, the derivation of
the 400 ns bound and the Crossings table in the Elazig-EOC specification.
A row whose fix begins with "none needed" was checked and holds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RB-1
     - A ``WALK`` snapshot of ``0x1040`` goes to partition 1 while its read
       side runs at one word per cycle. The request toggles on ring edge R,
       and ``clk_ser`` captures the address with the copy flag about 50 ns
       later and waits for a read slot, without the three settling edges of
       a write. ``rst_ring_n`` falls at R + 70 ns, and the destination's
       synchronizer of it reads low about 20 ns later. The specification
       says that a copy flag cleared by a ring reset turns the transfer into
       a write, and the crossing rule clears the destination's side of the
       handshake, which now includes its copy flag flop. If that flop is
       cleared while the copy waits, the read side takes its slot near
       R + 210 ns and writes the captured data bytes of the snapshot frame
       (usually 0) into ``WALK[64]``. No settling edge is left to stop it,
       and every later word with ToT 64 carries the wrong correction.
     - high
     - Made. The specification now says that the destination works from
       its own copy of the payload after the capture, so a ring reset can
       no longer turn a copy into a write; the copy finishes and its
       acknowledge is ignored.
     - bench ``readback``: ring resets swept from 35 ns before to 400 ns
       after the done status of snapshots of ``SPLIT_HIGH``, ``WALK[64]``,
       ``MASK`` and ``AGE_LIMIT`` in turn; ``READBACK`` reads 0 afterwards
       and each register, ``WALK[64]`` included, reads back its written
       value
   * - RB-2
     - ``rst_ser_n`` rises at t. The read side leaves reset at t + 20 ns and
       clears the walk table until about t + 2.58 us. The ring side sees the
       release through its two-flop synchronizer at about t + 100 ns, but it
       sees the clearing flag through the three-flop synchronizer of the
       status bits, which shows 0 while ``clk_ser`` is in reset (the reset
       clears the flag's flop) and passes the 1 only after the release. For
       one to three ``clk_ring`` edges STATUS bits 1 and 4 are then both 0,
       and a ``WALK`` snapshot whose byte 6 passes the partition in that
       window comes back done. Its copy meets the clear. Either it waits for
       the clear to end, so a read of ``READBACK`` sent after the done
       status comes back busy for more than 2 us, or it takes a slot after
       16 cycles and returns an entry that the clear has not reached yet,
       with its value from before the reset instead of the promised 0. A
       ``WALK`` write in the same window comes back done and can be
       overwritten by the clear.
     - high
     - None needed in the RTL, which already sets the clearing flag during
       the ``clk_ser`` reset (its reset value is 1), so the ring side's
       three-flop synchronizer shows it before the node can take a frame.
       The specification and the interface's status rules now say so.
     - bench ``readback``: busy while the walk table is cleared after a
       ``clk_ser`` reset, and ``WALK`` and ``AGE_LIMIT`` read 0 and 2048
       after it; frames in every ``clk_ring`` cycle of the clear are not
       swept
   * - RB-3
     - ``SPLIT_LOW`` holds 20 and a snapshot of it comes back done.
       ``rst_tdc_n`` falls 20 ns after the request, before the destination
       has seen it. The ring side sees the reset while the copy waits, ends
       the snapshot and clears ``READBACK``, and a read then comes back done
       with 0, a value the register never held. If the reset comes later,
       it returns the taps to 17 and the acknowledge toggle to its reset
       value. The ring side watches that toggle through two flops, no more
       than its reset synchronizer has, so it can take the cleared toggle
       for the acknowledge and load 17, or a bitwise mix of 20 and 17 (16 or
       21) when the reset meets the loading edge. Status done promises valid
       data in each outcome, and the interface's "0 once the snapshot has
       ended" with its mix clause leaves the master no way to tell.
     - medium
     - Made, as a lost flag. A snapshot whose domain is in reset at the
       end of its frame, or is seen in reset while the copy waits or in
       the three ``clk_ring`` cycles after it ended, marks ``READBACK``
       lost, and reads of it come back in reset until the next snapshot
       comes back done. The table Resets and snapshots gives that in place
       of 0 and the mix.
     - bench ``readback``: ``rst_tdc_n`` (``SPLIT_LOW``) and ``rst_ser_n``
       (``WALK``) swept from 35 ns before to 510 ns after the done status,
       in steps shorter than a destination cycle while the handshake is
       there; each read is lost, or lost or the copy in the 100 ns after
       the end, or the copy; the unit test of snapshots failed on a copy
       of the RTL without the flag
   * - RB-4
     - A ``WALK`` snapshot to partition 2 is being taken, and a read of
       STATUS sent right behind it passes the partition 200 ns after the
       request. The status table of the interface gives busy "while a
       snapshot is still being taken" for any frame, so STATUS bit 5 could
       never be read as 1. The same row gives busy "while the walk table is
       being cleared", so bit 4 could never be read as 1 either, and a
       ``MASK`` write during the clear would be refused. The section
       Partition snapshots refuses only snapshots and reads of ``READBACK``
       during a snapshot, limits the clear to ``WALK`` and ``AGE_LIMIT``,
       and lets writes to the other domain go ahead, as Requests that meet
       does.
     - medium
     - Made. The status table's busy and in-reset rows now refer to
       per-frame rules, which the interface's section Partition snapshots
       gives in a table.
     - bench ``readback``: with ``clk_tdc`` and ``clk_ser`` 16 times
       slower, STATUS bits 2 to 5 and a write to the other domain during a
       snapshot; at the stated clock rates a frame behind a snapshot
       cannot meet it
   * - RB-5
     - ``SPLIT_LOW`` is written with data ``0x0041`` and ``AGE_LIMIT`` with
       ``0x1005``. The register table gives "data bits 5:0; larger values
       are stored as 32" and "data bits 11:0; larger values are stored as
       2048". One reading takes the field (1 and 5), the other compares the
       whole data word (32 and 2048). Before version 1.1 the difference
       showed only in the count choice and the age check. ``READBACK`` now
       returns the value as stored, so the testbench and the design must
       agree on it.
     - medium
     - Made. The register table now says that the other data bits are
       ignored and values above 32 and 2048 are stored as those.
     - bench ``readback``: 63 and 33 stored as 32, ``0xfff`` and 2049 as
       2048, upper bits ignored, each read back
   * - RB-6
     - A snapshot of ``SPLIT_HIGH`` reaches partition 1. Byte 6 passes on
       ring edge a while the ring side sees ``clk_tdc`` running, so the
       status is done. ``rst_tdc_n`` fell 30 ns before a, and the ring
       side's synchronizer reads low on a + 1, the edge on which the run
       ends and the request would toggle. The handshake source then holds
       its toggle at its reset value and sends nothing. The documents do not
       say whether the snapshot is taken from the status or from the
       request. If from the request, STATUS bit 5 never rises, ``READBACK``
       keeps the previous snapshot's value, and a read returns it with
       status done as the value of ``SPLIT_HIGH``.
     - low
     - Made, with RB-3: a snapshot whose domain is in reset at the end of
       its frame sends no request and is lost.
     - bench ``readback``: reset sweeps start 35 ns before the done
       status, which covers the end of the frame at its target; the unit
       test of snapshots checks the lost status after a reset at that
       point
   * - RB-7
     - A snapshot of ``SPLIT_LOW`` has ended and ``READBACK`` holds 20.
       ``rst_tdc_n`` falls with no snapshot in flight, and the taps return
       to 17. The table Resets and snapshots covers only a snapshot in
       flight. By the mechanism ``READBACK`` loads only while a copy waits,
       so it keeps 20, but the table's row for the copied register's domain
       can be read as clearing it. A testbench written from the interface
       could expect either.
     - low
     - Made. The interface now says that a reset with no snapshot in
       flight leaves ``READBACK`` unchanged.
     - bench ``readback``: values after each domain reset; a read of
       ``READBACK`` after such a reset without a new snapshot is not made
       separately
   * - RB-8
     - A ``MASK`` snapshot comes back done and ``rst_ring_n`` falls 300 ns
       later, before the master has read ``READBACK``. The interface's row
       for ``rst_ring_n`` says that only a write or snapshot that came back
       done less than 100 ns before the reset can be lost. The table Resets
       and snapshots clears ``READBACK`` on every ring reset, so afterwards a
       read returns 0 with status done however long ago the snapshot was
       taken. A master that follows the first row reads 0 as the mask.
     - low
     - Made. The row for ``rst_ring_n`` and the table Resets and snapshots
       now say that the master repeats every snapshot whose ``READBACK``
       it has not read.
     - bench ``readback``: ring-reset sweep, ``READBACK`` 0 afterwards and
       the repeated snapshot
   * - RB-9
     - A ``WALK`` snapshot goes to partition 0. Its run ends there on ring
       edge R, where the request toggles, and its done status leaves
       ``ring_out`` on R + 3. A master that sends a read of ``READBACK`` in
       the next cycle has its byte 3 at partition 0 on R + 8, only 250 ns
       after the status. The interface lets the snapshot run for 400 ns
       after the status and still promises that this read comes back done.
       The promise holds only because the request came 150 ns before the
       status. For every partition the read's byte 3 arrives on R + 8 and
       the copy is in ``READBACK`` by R + 7, one ring edge to spare. The
       interface states neither the request edge nor which byte decides a
       read, and the specification's "fourth byte" can be taken as byte 3
       or byte 4.
     - low
     - Made in part. The interface keeps the bound of 400 ns from the done
       status at ``ring_out`` and adds that a read is decided as its byte
       4 passes the node; the specification counts from the request edge,
       which is that status edge for partition 3 and earlier for the
       others.
     - bench ``readback``: a read of ``READBACK`` sent once the done
       status is seen comes back done, for every register kind in every
       partition and for a ``WALK`` snapshot while partition 3 streams a
       word per cycle; the copy was held 350 ns after the status at most.
       The bench cannot tell a copy that ends at 390 ns from one at 420 ns
   * - RB-10
     - The specification's 400 ns table adds 90 ns for the two-flop
       synchronizer because "no ``clk_ring`` edge can then meet" an
       acknowledge that toggles at most 260 ns after the request "within
       40 ns". That is so only for a toggle between 250 ns and 260 ns. The
       ``clk_ser`` edges fall at any phase of ``clk_ring``, so an
       acknowledge that toggles at 249 ns meets the edge at 250 ns, which can
       resolve late. The bound still holds, since the edge at 300 ns then
       takes the toggle and the second flop passes it on at 350 ns, but the
       step as written does not show it.
     - low
     - Made. The derivation now treats an acknowledge before 250 ns and
       one between 250 ns and 260 ns separately.
     - none: a correction of the derivation; the bound is checked under
       RB-9
   * - RB-11
     - While a ``WALK`` copy waits, ``READBACK`` loads the copy register on
       every ``clk_ring`` edge and "stops on the edge on which the
       synchronized acknowledge arrives". If the load on that edge is left
       out, the last load can come 10 ns after the copy register changed
       (the acknowledge toggles one ``clk_ser`` edge after the load, and the
       first flop can take it at once), not the "one ``clk_ring`` period"
       that the specification claims. The earlier loads can sample the copy
       register while it changes and go metastable, which is harmless only
       if a read that is not done never carries ``READBACK``. The paths from
       the masks, split taps, age limit and copy register to ``READBACK``
       join asynchronous clocks, and no document gives them a constraint, so
       a flow that declares the clocks asynchronous leaves them untimed.
     - low
     - Made in part. The specification now says that ``READBACK`` loads on
       that edge too, and that the paths are timed by the constraints'
       maximum delays between the clocks (6.45 ns from ``clk_tdc``, 10 ns
       from ``clk_ser``), which are tighter than the 40 ns proposed. The
       data bytes of a read that is not done carry no value.
     - sign-off ``slack`` on the 1.1 partition, which times these paths
       against the crossing bounds; bench ``readback`` for the values
   * - RB-12
     - Both lanes stall, the skid buffer holds four words and every FIFO
       holds words, so R0 issues no read. The specification lets a table
       write or ``WALK`` copy take "a cycle in which no read is issued", so
       the copy goes at once. The interface's "a read slot in which no word
       waits" makes it wait 16 cycles, since words wait in the FIFOs. Both
       end within the bound, but the end of the snapshot moves by 160 ns.
       The read rate holds in either reading. A snapshot takes at most one
       slot, only one is taken at a time, and snapshot frames come at least
       eight ``clk_ring`` cycles apart, so a partition loses at most one
       word in 40 cycles.
     - low
     - Made in the interface's Requests that meet, which now gives the
       same rule as the specification (a cycle with no word in R1, or R0
       stopped after 16 cycles); a ``WALK`` snapshot takes one read slot.
     - bench ``readback`` and ``workload``: ``WALK`` snapshots while
       partition 3 streams, every word checked, and the workload's 2000
       words per 1000 cycles with read-backs interleaved
   * - RB-13
     - A snapshot of ``0x2003`` (STATUS) arrives while a ``MASK`` snapshot
       is taken, and a ``WALK`` snapshot arrives while ``clk_ser`` is in
       reset and a ``MASK`` snapshot is taken. The documents give error,
       in reset and busy without an order between them, so the first can
       come back error or busy and the second in reset or busy. Nor do they
       say what bytes 4 and 5 of a read of ``READBACK`` carry when it comes
       back busy. "A read replaces them with the register's value" suggests
       ``READBACK`` while it is still loading.
     - low
     - Made. The interface gives the order error, in reset, busy, done,
       and says that the data bytes of a read that is not done carry no
       value.
     - bench ``readback``: error ahead of in reset and the in-reset and
       busy checks; the ring master checks data bytes only of frames that
       come back done
   * - RB-14
     - A snapshot of ``MASK[3][1]`` is taken while hits to pixel 20 of
       column 3 arrive every four cycles, with the pair gate opening and
       closing between them. The copy reads the mask flops through the ring
       side's multiplexer and gates, writes and clocks nothing in
       ``clk_tdc``, so every hit's check at E5 uses the stored mask. The
       mask holds still because the busy handshake keeps writes out.
     - none
     - None needed: the rule holds because the copy only reads the stored
       mask.
     - bench ``readback``: ``MASK`` snapshots while hits arrive on masked
       and unmasked pixels of that word, every hit's outcome against the
       scoreboard
   * - RB-15
     - The master writes ``WALK[7]`` and sends a snapshot of it right
       behind. The snapshot comes back busy while the write's transfer is in
       flight, and once repeated it is accepted only after the write's
       acknowledge, which is toggled after the table write. A snapshot
       followed by a write is the same case the other way round, and the
       write cannot reach the table before the copy register is loaded.
     - none
     - None needed: the rule holds because both transfers use one
       handshake, which stays busy until the earlier one's acknowledge has
       returned.
     - bench ``readback``: a write and a snapshot of one register in both
       orders, each repeated until done, ``READBACK`` against the written
       value
   * - RB-16
     - ``rst_ser_n`` alone falls 60 ns into a ``MASK`` snapshot. The
       ``clk_tdc`` handshake is reset only from ``clk_tdc`` and
       ``clk_ring``, so the copy goes on and ``READBACK`` holds the mask.
       With all three resets together the ring reset clears ``READBACK``
       and the snapshot is lost, as the table Resets and snapshots gives.
     - none
     - None needed: the rule holds because each handshake is cleared only
       by the resets of its own two domains.
     - bench ``readback``: a reset of the other domain during a snapshot;
       all three resets together are covered by the ring-reset sweep only
       as far as ``rst_ring_n`` goes
   * - RB-17
     - ``rst_tdc_n`` rises, and byte 6 of a ``SPLIT_LOW`` snapshot passes
       the target on the first ``clk_ring`` edge on which the ring side's
       synchronizer shows ``clk_tdc`` out of reset. The synchronizer needs
       at least one ``clk_ring`` period after the pin, while the ``clk_tdc``
       domain left reset on its second edge, 13 ns after the pin, and the
       request still passes three flops. The destination is running and the
       snapshot returns 17 (0 for ``MASK``, 32 for ``SPLIT_HIGH``).
     - none
     - None needed: the rule holds because the ring side sees the release
       after the ``clk_tdc`` domain has left reset.
     - bench ``readback``: a snapshot, a read of ``READBACK`` and a read
       of STATUS in the first cycle that each reset allows after its
       release
   * - RB-18
     - ``rst_ring_n`` is released while the master is in the middle of a
       snapshot frame. Every node leaves reset on the same edge and passes
       on only what it receives after it, so each sees a run shorter than
       seven bytes, and none starts a snapshot or sets STATUS bit 5.
       ``READBACK`` reads 0. The first whole frame ends at its target at
       least eight cycles after the release, long after the destinations'
       synchronizers of the ring reset read high.
     - none
     - None needed: the rule holds because a run of another length has no
       effect.
     - bench ``readback``: ``rst_ring_n`` released during a frame, then a
       read of ``READBACK`` and a repeated snapshot
   * - RB-19
     - ``rst_ring_n`` falls 10 ns after the request of an ``AGE_LIMIT``
       snapshot toggles, before ``clk_ser`` has seen it. The destination can
       capture the cleared payload with the copy flag at 0, which makes it a
       write of the cleared address and data. The write waits three settling
       edges, and the destination's synchronizer of the ring reset reads low
       within three ``clk_ser`` edges of the clear, so the write is dropped
       like any write whose payload the reset cleared.
     - none
     - None needed: the rule holds because a ring reset can only turn a
       copy into a write, and writes keep their three settling edges. A
       flag cleared after the capture is RB-1.
     - bench ``readback``: the ring-reset sweep of RB-1, whose points
       before the capture turn the copy into a write that is dropped;
       every register reads back its written value

Spare cells, version 1.2
------------------------

The specification's section Spare cells was read on its own, with only the
rest of the specification beside it, and concrete metal-only fixes were
worked through it: an inverted enable, a wrong reset value, a counter bit
and a new sticky status flag, each in a column pair, in the read side and
in the top spine. Distances in the cases are estimates from the
specification's Floorplan section, not from the layouts. The fix column
gives what the specification took from each case, or says that the case
is open. None of the fixes was built on a layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-01
     - Pair enable, inverted flush term. The active-FIFO-flush term enters
       each pair's enable OR with the wrong sense, so every pair gate stays
       open in ``func`` and closes during a flush. After ``rst_ser_n`` alone
       an idle pair then keeps its write pointer (DR-01 again). The fix cuts
       the tie of the ``sg13g2_inv_1`` in the pair's own cluster (p01 to p05,
       next to the pair clock control), cuts the flush branch at the OR input
       and puts the inverter between them. That is one inverter from each of
       five clusters and no register, so counts and reach suffice. The path
       into the enable register gains about 0.3 ns at the slow corner against
       6.45 ns, the gated share is unchanged and the power of the open gates
       is saved. The specification does not say whether the flush reaches the
       pairs on one net shared with the write-pointer clear, which decides
       between five inverters on branches and one at the source.
     - low
     - None needed.
     - The spare check (run s01) finds an ``sg13g2_inv_1`` within 433 um of
       every cell of the partition. The fix was worked on paper, not built.
   * - SP-02
     - ``WALK`` copy register, inverted load enable. The 16-bit copy register
       loads on every edge but the copy's, so under traffic ``READBACK``
       returns the entry that R1 read last, and an idle bench sees nothing
       wrong. The enable net drives 16 hold selects, so the fix cuts it at
       its driver and inserts p11's ``sg13g2_inv_4`` after cutting its tie.
       If the done that returns the acknowledge shares the net, it stays on
       the driver side. The copy keeps its edges, so the 400 ns bound and the
       10 ns maximum delay into ``READBACK`` hold. The fix leaves p11 with
       one inverter for every later fix in the read band.
     - low
     - None needed.
     - As SP-01. Not built.
   * - SP-03
     - Counter group gate at the top, inverted snapshot term. Each group's
       gate is open except while a snapshot is requested, so a snapshot of an
       idle group copies nothing before the acknowledge returns (DR-13
       again). The fix is one ``sg13g2_inv_1`` per group at the input of the
       gate's enable OR, one from each counter cluster (t02, t04, t06 and
       t09). The specification does not say which cluster serves which group,
       and the groups lie about 1.5 mm apart, so only the layout shows that
       each gate has its own cluster within 500 um. The enable feeds a gate
       clocked at trunk latency, and the specification gives that slack for
       the pair gates (3.7 ns) but not for the top's counter gates.
     - low
     - The Elazig-EOC integration document lists every cluster with its
       region and aim point. The slack of the top's gate enables is not
       stated.
     - spare check, clusters/placement (run s01). Not built.
   * - SP-04
     - FIFO write pointer, wrap bit out of reset at 1. The read pointer's
       comes out 0, so after every reset each FIFO looks full to the pair
       arbiter and non-empty to the read side. Synthesis builds a reset-1
       register as the reset-0 cell holding the complement. Where that
       inversion sits in separate cells, the fix only rewires D and Q around
       them. Where it is merged into the increment and the full compare, the
       fix puts an inverter at D and one at Q for each pair, which takes both
       inverters of one cluster per pair (for example p06, p08, p07, p09 and
       p10 by the SRAMs). The Q inverter delays one bit of the Gray pointer
       on its way to the three-flop synchronizer, and the specification gives
       no bound on the delay between the bits of a Gray crossing to check it
       against. The four-state reset check must be told the new value.
     - medium
     - Crossings now gives the bound. Every path of a Gray crossing is held
       within the faster clock's period (6.45 ns) without clock latency,
       which bounds the spread path by path. In run partition-1.2 the bits
       of a word differ in slack by at most 0.40 ns and keep at least
       4.36 ns of the bound, so the Q inverter fits. Nothing bounds the
       spread itself or the skew between the launching registers, and a
       reset-1 fix still takes both inverters of a cluster (SP-14).
     - Read: the crossing maximum delays of the partition's constraints
       (no bound on the spread itself), and the slow and fast corner slacks
       of all 152 Gray bits into their synchronizers in sign-off run
       partition-1.2. Not built.
   * - SP-05
     - Walk-table clearing flag out of reset at 0. It must be 1, so the table
       is never cleared after a ``clk_ser`` reset and ``WALK`` and
       ``AGE_LIMIT`` frames are never refused busy. A flag that is only ever
       cleared and starts at 0 is constant from reset. Synthesis removes such
       a register unless told to keep it, and with it the clear's address
       counter, the zero write, the R0 hold-off and the ring side's
       synchronizer of the flag. The specification does not say which it
       does. If they are gone, there is nothing to rewire, and rebuilding
       them takes nine registers (flag and 8-bit address) against the one in
       p11, so no metal fix exists. The only workaround is for software to
       write all 256 entries after every ``clk_ser`` reset.
     - high
     - Spare cells now says that synthesis keeps every register that
       something reads, constant from reset or not, and removes only unread
       bits. The flag, its counter, the zero write, the R0 hold-off and the
       synchronizer all stay, so the fault is mended as the wrong reset
       value of SP-04, with both inverters of p11.
     - Read: the register settings of the synthesis script, the 1.1
       synthesis (5,518 registers, 32 unread payload bits removed) and the
       routed 1.2 partition (5,531, the 5,518 by name and 13 spares).
       ``u_read_side.clearing``, ``u_read_side.clear_address[7:0]`` and
       ``u_ring.u_clearing_sync.stage1`` to ``stage3`` stand in both. A
       per-bit induction on the 1.2 RTL found 30 constant bits, all
       unread. A synthesis with the flag's reset value at 0 kept all twelve
       registers (not a recorded run). Not built on a layout.
   * - SP-06
     - Top pass-through register out of reset at 1. ``bm_out`` must be 0, so
       every ``rst_tdc_n`` gives the next chip a false marker. If the
       inversion sits in separate cells the fix rewires around them.
       Otherwise it takes both inverters of t01 at the west end of the spine,
       and the Q inverter then lies between the register and the ``bm_out``
       pin. That adds about 0.05 to 0.1 ns at the slow corner and less at the
       fast one, which shifts and widens the output's window. The
       specification gives no ``bm_out`` budget to check that against.
     - medium
     - The pass-through paragraph now gives the budgets (``bm_out`` settled
       2.9 ns before the next edge at the block, 3.4 ns at a partition). The
       top's register stands at the west end and feeds partition 0, not
       ``bm_out``, so the Q inverter falls on that path, which keeps 2.38 ns
       of setup (slow) and 0.38 ns of hold (fast) in run top-1.2. The path
       from partition 3 to ``bm_out`` keeps only 0.048 ns (0.025 ns in flat
       timing), so a fix there has no room.
     - Read: the ``bm_*`` budgets of both levels' constraints and sign-off
       limits, the slacks of all ``bm`` paths in runs partition-1.2 and
       top-1.2, and the slow-corner report of flat timing on the 1.2
       layouts. Not built.
   * - SP-07
     - FIFO pointers, carry into the wrap bit. The pointer module takes the
       carry into bit 8 from bit 6 instead of bit 7 in both pointers, so the
       wrap bit toggles every 128 words. A FIFO holding 256 words then looks
       empty and is never full, so the next word overwrites the oldest. The
       fix ANDs the old carry with bit 7, which is one ``sg13g2_and2_1`` per
       pair and fits one per cluster, provided the carry still exists as a
       net after synthesis. The five read pointers need five more AND
       functions. p11 can make four (its ``and2``, its ``mux2`` with A0 left
       on the tie, and its ``nand2`` and ``a21oi`` each followed by one of
       its inverters). The fifth must come from p07, p10, p12 or p13, whose
       distance from the read pointers is not given. The specification does
       not even say whether the read pointers sit in the read band or by each
       SRAM's port B.
     - medium
     - Open. Cluster positions are in the Elazig-EOC integration document;
       the second-nearest spare of each type is not measured.
     - Not covered.
   * - SP-08
     - Walk-write wait counter one bit short. It is four bits and compared
       with 16, so the steal never comes, and under full-rate reads a table
       write or a ``WALK`` copy waits until the read side idles. That breaks
       DR-09 and the 400 ns read-back bound, which counts on the steal.
       Synthesis has removed the constant-false compare, and a wrapping
       counter has no carry-out, so the fix must decode 15 and block one read
       issue. Six cells of p11 do it (``and2`` and ``mux2`` for the decode,
       ``a21oi`` with B1 on its tie, ``o21ai`` and both inverters into the
       issue enable). Stealing after 15 cycles shortens the 180 ns step to
       170 ns. The two new cells sit on R0's issue path, whose slack the
       specification does not give, and the fix uses half of p11.
     - medium
     - Partition read side now gives the issue path's slack, 2.20 ns at the
       slow corner in run partition-1.2 (``rd_ready`` into a FIFO SRAM's
       ``B_MEN``), which the fix's two cells must stay within. The fix
       still takes half of p11.
     - Read: the setup slacks at every endpoint of the issue term (FIFO
       read enables, pass-over counts, ``r1_valid``) at the three corners in
       sign-off run partition-1.2. Not built.
   * - SP-09
     - Top hit counters, carry into bit 16 from bit 14. The counter is one
       module with a copy per global column (40, or 80 with the drop
       counters), and a fix needs a gate in every copy against four counter
       clusters, so no metal fix exists. The low 16 bits still count right,
       so the host can rebuild the count if it takes a snapshot of each
       counter at least every 65,535 hits (about 1.7 ms at one hit every four
       cycles). The same limit holds for any fault in ``eoc_column``, ten
       copies per partition, where p01 to p05 give one spare of each type per
       two columns.
     - medium
     - Spare cells now says that a fault in logic repeated for every column
       cannot be fixed by metal alone. The software workaround is not stated.
     - Not covered.
   * - SP-10
     - New flag per pair, FIFO full seen, set by the pair arbiter and cleared
       by a read or ``rst_tdc_n``. The set-and-hold logic fits the pair's
       cluster (register on a leaf of that pair's gate, ``or2``, ``and2`` and
       an inverter, ties cut on D, ``CLK`` and ``RESET_B``). The read fails.
       The copy path reads the register directly with no copy in ``clk_tdc``,
       so a clear in the copy's first cycle empties the flag before
       ``READBACK`` stops loading, and a safe read-and-clear needs a second
       register per pair, all ten of the region. Each pair's link of the
       16-bit chain would also need a new address decode, and the clear
       arrives from the ring node's ungated branch while the pair gate may be
       closed. A single partition flag near the ring node fits only if a
       readable word has a free bit, and the specification names none.
     - high
     - Open. A spare status word needs an RTL change, which 1.2 leaves out.
     - Not covered.
   * - SP-11
     - New read-side flag, a word discarded by the mark rule, set in R1 and
       cleared by a read or ``rst_ser_n``. p11's register, ``or2``, ``and2``
       and an inverter make it. A read-and-clear through the ``AGE_LIMIT``
       path needs a copy register as in SP-10, and the second register must
       come from p12, p13, p07 or p10 at an unstated distance. The section
       asks for a leaf of the logic's regional gate, but the specification
       describes regional gates only in ``clk_tdc``, and its figures (242 of
       750 leaves with room, 349 um at most) do not separate the domains. The
       extra register adds one ``clk_ser`` edge to the copy, far inside the
       400 ns bound. No free status bit is named.
     - high
     - Open, as SP-10. The ``clk_ser`` and ``clk_ring`` trees are not
       described further.
     - Not covered.
   * - SP-12
     - New top flag, a lane held off by ``lane_ready`` with both entries
       full, on ``clk_ser``. The event and the set-and-hold logic take about
       six gates and both inverters from t03 and t05, and the register sits
       in t03 on a split leaf (SP-17). The specification describes the top
       ring node's handshake only into ``clk_tdc``, so nothing can read a
       ``clk_ser`` register at the top. Bringing the flag to ``clk_ring`` and
       the clear back needs two synchronizers, four to six registers from
       clusters spread along a 6 mm spine, so no metal fix exists. The new
       branch on ``lane_ready`` also loads an input that arrives 5 ns into
       the cycle.
     - high
     - Open, as SP-10.
     - Not covered.
   * - SP-13
     - Reset of a used register. Isolation ties ``RESET_B`` low and Clocking
       a spare register covers only ``CLK``, so a fix that follows the
       section leaves the register held at 0. Nothing says which reset net it
       joins, where that net can be reached from each cluster, that crossing
       state also takes the other domain's synchronized clear, or that
       ``SCE`` and ``SCD`` stay on their ties.
     - medium
     - Clocking a spare register now says that ``RESET_B`` joins the
       synchronized reset of the register's domain and that ``SCE`` and
       ``SCD`` stay tied.
     - Not covered by a check, since no fix was built.
   * - SP-14
     - Reset-1 registers and constants. The only spare register clears to 0,
       so every reset-1 fix (SP-04 to SP-06) takes both inverters of a
       cluster, and the section's constant 1 also comes from an inverter. A
       fix that needs both runs out in one cluster. The section does not say
       which inverter makes the 1, nor that every tied ``nand2``, ``nor2``,
       ``a21oi`` and ``o21ai`` already drives one. The 108 released gates (64
       of them ``sg13g2_inv_1``) would help, but the specification gives
       neither their places nor their names.
     - medium
     - Open. The clusters keep the design's own register cell, and a constant
       1 comes from an inverter on a tie.
     - Not covered.
   * - SP-15
     - One spare of each type per cluster. Fixes that need two registers
       (SP-10, SP-11) or five AND functions (SP-07) must use a second
       cluster, but Reach covers only the nearest spare of each type, no
       positions are given, and no rule says how many clusters or regions a
       fix may draw from. The read band, about 1.5 mm wide with the state of
       five FIFOs and ten stale-drop counters, has one cluster (p11), while
       p10 beside the walk table counts under the column pairs. "One spare of
       each of the types" reads as one per row of the table, whereas the
       185.1 um2 is exactly one of each of the thirteen cells.
     - high
     - Spare cells now says "one of each of the thirteen cells". The second-nearest spare and more clusters in the read band are open.
     - spare check, reach per type (run s01), nearest spare only.
   * - SP-16
     - Leaf for a new register. The rule asks for a leaf of the register's
       own domain and gate, but the figures cover all leaves together, and no
       skew limit is given in figures. The new load delays every sink of the
       leaf, not only the new one. By the kit's tables 349 um of wire and the
       ``CLK`` pin (about 35 fF) slow a whole leaf by about 20 ps behind
       ``sg13g2_buf_8`` and 45 ps behind ``sg13g2_buf_4`` at the slow corner,
       which on a leaf of Gray registers eats into the windows across the
       levels. The gated-share figure holds only for an ungated sink, since a
       gated one raises the share by (1 - 0.93)/20,011, about 0.0004 points.
     - medium
     - The share figures are corrected (about 0.004 points down for an
       ungated sink and 0.0007 up for a gated one), and leaves of window
       registers are barred. A table of leaves with room per cluster, domain
       and gate is open.
     - Not covered.
   * - SP-17
     - Split leaf at the top. The section does not say when to split a full
       leaf rather than run a clock wire (up to 1,607 um), nor how far that
       leaf may lie. With about 29 fF the ``sg13g2_buf_4`` puts the three
       moved sinks about 0.19 ns late at the slow corner and 0.10 ns at the
       fast one. That costs hold on every path into them and setup on every
       path out, and only the ``buf_1`` is left to add hold delay. It also
       takes the buffer that a long data wire would need.
     - medium
     - Open.
     - Not covered.
   * - SP-18
     - What a fix reruns. The section asks for sign-off and the clock targets
       only. A partition fix changes all four partitions and their timing
       models, so top sign-off and flat timing must follow, and a fix also
       needs the four-state reset check, an equivalence proof against the
       fixed RTL and the scan shift check. The spare-cell check itself fails
       after every fix, since a used spare no longer has its inputs on ties
       and its outputs open, and its reach figures no longer hold for the
       spares that are left.
     - medium
     - Spare cells now lists the reruns at both levels. The spare check takes
       no list of used spares yet.
     - Not covered.
   * - SP-19
     - Wires, diodes and reach. Area keeps 0.07 points for a fix's wires and
       diodes and says in the same sentence that they do not count. A metal-only fix cannot add a diode and the clusters hold none, so a long new
       wire must meet the antenna rules by layer jumps. Reach is Manhattan
       between centres, while an inserted cell needs a wire there and back
       and may have to pass an SRAM stack on Metal5 between the straps.
     - low
     - The Area paragraph now keeps the 0.07 points for rounding and says
       that a fix adds no diode. No diode was added to the clusters, and
       reach stays the Manhattan distance between centres.
     - spare check, reach per type (run s01).
   * - SP-20
     - Finding a spare. The section names clusters but not instances, and
       does not say whether spares and ties appear in the netlists that sign-off and equivalence read. A team cannot write the change from the
       specification, and the cell report that lists the released gates is
       outside it.
     - low
     - Spare cells now gives the names of spares, ties and tie nets, which
       stand in each level's final DEF and netlist.
     - spare check, clusters/names and clusters/complete (run s01).
   * - SP-21
     - Scan after a fix. The new register stays off the chains and captures
       its D on every ``clk_scan`` edge in shift, which is harmless. The
       statement that stuck-at faults in the fixed logic are not covered
       holds only for the register and the logic that it alone drives,
       because the rest of the fix is observed by scan flops.
     - low
     - The statement now covers the register's own cone only.
     - Not covered.

Configuration lost, version 1.3
-------------------------------

The rule of the interface's Configuration lost section and the
specification's account of the fix (Partition ring node, Gray counts and
pass-through, and Spare cells, Fixes made with spares) were read on their
own, with the kit's cell and technology data beside them. Each case was
worked through the gates of the fix, and the new wires' timing and antenna
ratios were estimated from their lengths by layer. The fix column gives
what the documents took from each case.

Two parts of the plain rule (set while bit 0 or 1 would read 1, cleared
by a read of STATUS that comes back done, the read returning the value
before the clear, a set winning over a clear) changed in the metal fix. A
read returns the flag as it stood at byte 4 and clears it at byte 6, two
edges later, which loses no set because a reset of the minimum length keeps
the set term for four edges. The clear is the node's byte-6 strobe with
the read hit and an address other than ``READBACK``, so a run of eight
bytes or more aimed at STATUS clears the flag as well (CL-11). Holding the
clear until the run ends would need a second register, and p11 holds one.

The cases were worked on the first routing of the fix, which took the two
ready levels from the synchronizers' second stages. Sign-off then found
those outputs at nine pins against the fanout limit of eight, and the final
table takes the levels from their buffered copies (``eco_tap_net_52`` and
``eco_tap_net_10``). The logic is the same, the wire figures of CL-19 to
CL-23 for the two ``stage2`` nets no longer apply, and the final routing's
antenna ratios are given in CL-22.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - case
     - severity
     - fix
     - covered by
   * - CL-01
     - ``rst_tdc_n`` alone for 200 ns in mid-traffic. Take e1 as the first
       ``clk_ring`` edge after the pin falls. Bit 0 is 1 after e2 and the flag
       is set at e3. The domain leaves reset 6.45 to 12.9 ns after the pin
       rises, so ``stage2`` of ``u_tdc_source`` shows it ready after e6 at the
       earliest, and the set term is active on e3 to e6 (four edges, five when
       the release misses e5). The first read whose byte 6 passes after that
       returns bit 6 = 1 and clears it, and a second read returns 0. Both
       documents and the gates agree, and no event is lost.
     - none
     - Accepted. The set term outlasts every read frame that overlaps the
       reset.
     - the testbench's reset run, with STATUS reads before, during and after
       the reset

   * - CL-02
     - ``rst_ser_n`` alone for 200 ns. Same timing with bit 1 and
       ``u_ser_source``. Bit 4 stays 1 for the 256-cycle walk-table clear (2.56
       us) after bit 1 falls, so the first read usually returns bit 6 = 1 with
       bit 1 = 0 and bit 4 = 1, and clears bit 6 while the table is still being
       cleared. The ``WALK`` and ``AGE_LIMIT`` rewrites then come back busy
       until bit 4 falls and are repeated. The second read returns bit 6 = 0.
       Documents and gates agree, and no event is lost.
     - none
     - Accepted. The busy rule of the interface's Partition snapshots section
       already holds the rewrites back until the clear has ended.
     - the testbench's reset run and walk run

   * - CL-03
     - ``rst_ring_n`` alone. ``net12947`` holds the flag at 0 while no frame
       can pass. Both ``stage2`` flops restart at not ready, so the set term is
       active on the first two edges after the ring leaves reset and bit 6
       reads 1 although nothing was lost. The first read returns 1 and clears
       it, the second returns 0. The same effect protects a read that cleared
       the flag in partition p at its byte 6 and was then lost downstream
       (partitions p+1 to 3 and the top) to a ring reset, because that reset
       sets the flag again.
     - none
     - Accepted as the interface documents it. The master repeats its writes
       after a ring reset in any case.
     - the testbench's reset run

   * - CL-04
     - Power-up, all three pins low together for 200 ns or more and released in
       each of the six orders. While ``rst_ring_n`` is low the flag is 0 and no
       frame passes. If the ring leaves reset first, the set term keeps the
       flag at 1 until both domains show ready, and a read made in between
       returns bit 6 = 1 with bit 0 or 1 = 1 and keeps it because the set wins.
       If the ring leaves reset last or between the two domains, its two
       restart cycles set the flag. In every order bit 6 is 1 once all three
       are released, the first read returns 1 and the second 0. Documents and
       gates agree.
     - none
     - Accepted.
     - the testbench's reset run (all resets together, each release order), the
       four-state reset check

   * - CL-05
     - ``rst_tdc_n`` inside a ``rst_ring_n`` reset and released first
       (``rst_ser_n`` alike). The flag is held at 0 for the whole ``clk_tdc``
       reset, so the loss is recorded only because ``stage2`` restarts at not
       ready with the ring and sets the flag on the first edge after the ring
       release. Bit 0 reads 1 for two cycles, bit 6 is 1 afterwards and the
       first read returns it. Documents and gates agree. The outcome rests on
       the two ``stage2`` flops being cleared to not ready by the ring reset,
       which both documents state for version 1.2 and the fix does not change.
     - none
     - Accepted.
     - the testbench's reset run (overlapping resets), the four-state reset
       check

   * - CL-06
     - A reset that starts during a STATUS read. Byte k of the read is
       registered at edge Bk, and e1 is the first edge after the pin falls.
       Before byte 4: with e1 = B1 the flag is 1 after B3, the read returns
       bits 0 and 6 at 1, and the set at B6 beats the clear, so bit 6 stays 1.
       With e1 = B2 the read returns bit 0 = 1 and bit 6 = 0, and the set on B4
       to B7 covers B6. With e1 = B3 or B4 it returns 0 and 0, and the set
       reaches the flag on B5 or B6, where it wins. Between byte 4 and byte 6
       (e1 = B5 or B6): the clear at B6 acts on a flag at 0 and the set follows
       on B7 or B8. On byte 6 or just after it (e1 = B7 or later): the set
       comes on B9 or later. In every case bit 6 is 1 after the reset and the
       first read after it returns 1. A flag already at 1 from an earlier reset
       is returned by this read, and where the clear wins the new reset sets it
       again. A first flop that resolves late moves each case by one edge with
       the same outcome, and bit 0 then rises on the third edge rather than the
       second that the interface gives.
     - none
     - Accepted. The argument needs the set term on B4 to B6, three edges, and
       the 200 ns minimum gives four.
     - the testbench's reset run, sweeping the pin fall across the seven byte
       slots of a STATUS read in half-period steps, and the equivalence proof

   * - CL-07
     - A read whose byte 4 passes while bit 0 or 1 is still 1 and whose byte 6
       passes after both have fallen returns bit 6 = 1 together with bit 0 or 1
       = 1 and clears it. The ``rst_tdc_n`` row of the interface's
       Configuration lost table says the first read after bit 0 has fallen
       returns 1, but in this case that read returns 0. The paragraph under the
       table covers the case, so a master that acts on bit 6 in any read loses
       nothing.
     - low
     - The row now says that the first read whose byte 6 passes after bit 0
       has fallen returns 1, with bit 0 also 1 if its byte 4 came before the
       fall.
     - the testbench's reset run

   * - CL-08
     - Bit 6 is one flag for both domains. The read that returns it normally
       shows bits 0 and 1 at 0, so the master cannot tell whether the masks and
       split taps or the walk table and age limit were lost. The interface's
       Configuration lost section nevertheless tells it to rewrite the
       configuration of that domain. A master that rewrites only one domain
       leaves the other at its reset values, which loses the event in effect.
     - medium
     - The interface now tells the master to rewrite both domains, since bit 6
       does not say which was reset.
     - the interface text, and the testbench's master model, which must rewrite
       both domains

   * - CL-09
     - Set and clear on one edge, a read whose byte 6 passes while bit 0 or 1
       is 1. ``fix_ready`` is 0, so the ``o21ai`` output is 1 whatever the hold
       term, and the flag stays 1. This matches both documents.
     - none
     - Accepted.
     - the equivalence proof, the testbench's reset run

   * - CL-10
     - A 6-byte run aimed at ``STATUS`` has no byte 6. The byte-6 strobe
       (``_18571_`` low) does not fire and bit 6 is kept. Its bytes 4 and 5 may
       carry the value, which the master discards with the run. This matches
       the interface's Frames and Configuration lost sections.
     - none
     - Accepted.
     - the testbench's ring traffic with runs of 6 bytes aimed at STATUS after
       a reset

   * - CL-11
     - A run of eight or more bytes aimed at ``STATUS`` gives the byte-6 strobe
       on its seventh byte, because the node knows the run's length only at its
       end. The flag is cleared there, although the interface's Frames section
       says a run of another length has no effect and the Configuration lost
       section names only the short run. A master that drops the answer of such
       a run, as the Frames section allows, loses the event. Holding the clear
       until the run ends would need a second register, and p11 holds only one.
     - medium
     - Kept, since p11's single register is used. The interface's
       Configuration lost section now says that a run of eight bytes or more
       aimed at STATUS clears bit 6, and the Frames section names that
       exception.
     - the testbench's ring traffic with 8-byte runs aimed at STATUS after a
       reset, the equivalence proof against RTL written to the same rule

   * - CL-12
     - A read of ``READBACK`` sets ``eco_net_03813``, so the ``nor2`` output is
       0 and no clear reaches the flag. The ``mux2`` passes
       ``u_ring.readback[6]`` to ``eco_cell_23909``, which loads bit 6 of
       ``read_low`` as in version 1.2. Writes and snapshots of ``READBACK``
       come back error and clear nothing, as long as ``eco_net_03801`` is 0 for
       them (CL-14). Both documents agree.
     - none
     - Accepted.
     - the equivalence proof, the testbench's snapshot reads after a reset

   * - CL-13
     - A STATUS read aimed at another partition passes this node with a hop
       count other than 0. The node gives its byte-6 strobe only for a run
       aimed at itself, so bit 6 is kept. Frames with a hop count above 4 reach
       no node and clear nothing. A domain reset sets the flag in all four
       partitions, and each is cleared only by its own read. Both documents
       agree.
     - none
     - Accepted.
     - the testbench's reset run, reading STATUS of one partition twice and
       then of the others, which must still return 1

   * - CL-14
     - The clear is the byte-6 strobe and ``eco_net_03801`` and not
       ``eco_net_03813``. The documents name ``eco_net_03801`` only as the read
       hit. If it is 1 for every read aimed at the node, a read of ``MASK``,
       ``WALK``, ``SPLIT_LOW``, ``SPLIT_HIGH``, ``AGE_LIMIT`` or an unknown
       address comes back error with no data and still clears bit 6, so the
       master never sees the event. The interface's rule, cleared by a read of
       ``STATUS`` that comes back done, holds only if ``eco_net_03801`` decodes
       command 0x02 with address 0x2003 or 0x2004. The documents also do not
       say that both nets hold their values from byte 4 to byte 6.
     - high
     - ``eco_net_03801`` is the read hit of version 1.2, command 0x02 with
       address 0x2003 or 0x2004, as the 1.2 netlist's cone shows. The
       specification's fix table now says so, and that the command and address
       registers hold from byte 3 to the end of the frame. The equivalence
       proof of the routed netlist against the 1.3 RTL, which clears only on a
       read of STATUS, passed.
     - the equivalence proof against RTL that clears only on a STATUS read, and
       the testbench's reset run with a read of MASK between the reset and the
       first STATUS read

   * - CL-15
     - The read returns bit 6 as it stood at byte 4 and clears it two edges
       later, so the plain rule that a read returns the value before the clear
       becomes a read returning the value at byte 4. A set seen only at B5
       would be lost. With the 200 ns minimum the set term lasts four edges or
       more, so a set first seen at B5 is still active at B6 and wins. A pin
       pulse shorter than about 100 ns can set the flag at B5 alone, and one
       shorter than a ``clk_ring`` period can clear a domain's configuration
       without the ring side seeing it.
     - low
     - The interface now says that bit 6 records a reset only when its pin
       meets the 200 ns minimum.
     - the testbench's reset run at the minimum length

   * - CL-16
     - First and second STATUS read after each reset ends, bit 6 returned.
       ``rst_tdc_n`` alone gives 1 then 0. ``rst_ser_n`` alone gives 1 then 0,
       with bit 4 possibly still 1. ``rst_ring_n`` alone gives 1 then 0 with
       nothing lost. Power-up gives 1 then 0 in every release order. A domain
       reset inside a ring reset gives 1 then 0. A read that straddles the fall
       of bit 0 or 1 returns 1 and the next read 0 (CL-07). Documents and gates
       agree.
     - none
     - Accepted.
     - the testbench's reset run

   * - CL-17
     - Next-state function of the gates. ``a21oi`` with B1 tied and ``o21ai``
       with A2 tied act as NANDs, so the flag's D is not (``stage2`` tdc and
       ``stage2`` ser) or (flag and not (strobe and read hit and not
       READBACK)). This is the spec's equation and the interface's set-wins
       rule. The eight spares, eight ``fix_`` nets and fourteen rerouted 1.2
       nets are counted consistently, and the thirteen spares come to 185.1 um2
       from the cell sizes.
     - none
     - Accepted.
     - the equivalence proof, the spare check

   * - CL-18
     - ``eco_net_04817`` is in the routed-wire table of the spec's Fixes made
       with spares but not in its connection table. It is presumably the
       sample-and-READBACK term that lost the A1 pin of ``eco_cell_23909``. The
       interface's Partition registers row for ``STATUS`` gives no reset value
       and does not say that a read clears bit 6.
     - low
     - The specification names ``eco_net_04817`` as the sample-and-READBACK
       term that loses A1 of ``eco_cell_23909``. The STATUS row now gives
       "read; a read clears bit 6" and "bit 6 is 1 after every ring reset".
     - the spare check against the fix table

   * - CL-19
     - Timing of the new ``clk_ring`` paths at slow_1p08V_125C. Wires are taken
       as 0.20 um wide, 0.515 ohm/um on Metal2 to Metal5, 20 ohm per via with
       every via in series, and 0.089 to 0.093 fF/um from the tech LEF (area
       and two edges), doubled for coupling. The worst new path is
       ``eco_tap_net_2`` through the ``inv_1`` and ``eco_cell_23909`` at 1.47
       ns plus 0.35 ns setup, counted from the input of an assumed ``nand2_1``
       driver. The flag's D paths take 1.0 to 1.6 ns with setup (``stage2``
       1.38 ns, ``_18571_`` 1.63 ns). Wire RC adds at most 25 ps (the
       ``clk_tdc`` ``stage2``, 342 um and 28 vias). The rerouted 1.2 nets load
       their drivers with 50 to 64 fF instead of about 17 fF, which adds 0.22
       to 0.44 ns to their existing paths. Against 48.5 ns (50 ns less 1.5 ns
       uncertainty) at least 46 ns remain before any upstream logic.
     - none
     - Accepted.
     - sign-off and flat timing at both levels

   * - CL-20
     - Clock leaf ``clknet_leaf_15__00344_`` goes from five sinks on about 32
       um of Metal2 to Metal4 to six sinks on 208.7 um, adding 16 fF of wire by
       the LEF values (31 fF with coupling) and 2.7 fF of ``CLK``. With a
       ``sg13g2_buf_16`` to ``sg13g2_buf_4`` driver the five existing sinks get
       5 to 44 ps later at the slow corner and 2 to 20 ps later at the fast
       corner. Slew at the sinks rises by 5 to 48 ps, to between 45 and 110 ps,
       and the new sink sits a further 8 to 14 ps later on its wire. This is
       under 0.1% of the 50 ns period. Paths launched from these sinks gain
       hold margin, and paths captured by them lose up to 20 ps at the fast
       corner, which matters only where a hold slack was under 0.02 ns. The
       flag's own inputs have 0.23 ns or more of data delay against a hold
       requirement near -0.09 ns.
     - low
     - Sign-off's hold slack is +0.094424 ns in the partition and +0.056065 ns
       at the top, as in 1.2. In flat timing the worst ``clk_ring`` hold at the
       fast corner is now a sink of the leaf (``u_ring.u_ser_source.payload[19]``
       in partition 3, scan input) at +0.146 ns, 0.004 ns below the worst
       ``clk_ring`` hold of 1.2 (+0.150 ns on another register), run m01.
     - sign-off hold at the slow and fast corners, the clock targets, flat
       timing where a leaf sink is a ring port register

   * - CL-21
     - Reset net ``net12947`` gains a ``RESET_B`` pin (4.8 fF) and is rerouted
       to 227.3 um. The ring reset is released on a ``clk_ring`` edge by the
       top's synchronizer, so recovery and removal at the flag and the other
       sinks keep close to 50 ns of room, and the added driver delay is well
       under 0.5 ns.
     - none
     - Accepted.
     - sign-off (recovery and removal), the four-state reset check

   * - CL-22
     - Antenna, worst case. The tech LEF allows a cumulative metal area over
       gate area of 200 on Metal1 to Metal5 without a diffusion connection. The
       assumption is that each net's lower layers lie on one branch that
       reaches only the new pin and meets the driver on the net's top layer.
       Then ``u_ring.u_tdc_source.u_reset_sync.stage2`` (314.3 um of Metal2 and
       Metal3 on the ``and2`` A input, 0.1924 um2) reaches 327, and its Metal3
       alone 248. ``eco_tap_net_2`` (309.9 um on the ``inv_1`` A input, 0.2418
       um2) reaches 256. ``eco_net_03813`` (237.9 um on the ``nor2`` B input)
       reaches 197, 2% under the rule, or 73 if the branch also reaches the
       ``mux2`` S input (0.4069 um2). The router's check found no violation, so
       these branches must meet the driver or more gate area below Metal4, but
       the documents do not show it and no diode can be added.
     - medium
     - The router's per-pin check on the final routing gives a worst
       cumulative ratio of 60.4 of 200 (``eco_tap_net_52`` at the ``and2``
       A input, Metal4), 54.7 for ``eco_tap_net_2``, 39.4 for
       ``eco_tap_net_10`` and 23.9 for ``eco_net_03813`` (run m01), because
       every long branch meets the driver or other gates below Metal4.
     - the antenna check in sign-off, with its per-pin report

   * - CL-23
     - Antenna, the other nets under the same assumption.
       ``u_ring.readback[6]`` reaches 163 (``mux2`` A1, 0.2262 um2),
       ``fix_read_bit6`` 161, ``u_ring.u_ser_source.u_reset_sync.stage2`` 151,
       ``fix_sample`` 138, ``eco_net_03801`` 115, ``_18571_`` 92,
       ``eco_net_04817`` 71 (one ``a22oi_1`` input assumed), ``net12947`` 70
       and the clock leaf 27 for a single ``CLK`` input. The six short ``fix_``
       nets stay at 30 or below, and the tie nets below 30 with the tie's
       diffusion on them. On each net's top layer the branch joins the driver's
       diffusion, where the limit is above 3200.
     - none
     - Accepted, with at least 18% margin on every net.
     - the antenna check in sign-off

   * - CL-24
     - The flag is off the scan chains and ``eco_cell_23909`` now loads bit 6
       of ``read_low`` from the flag for every sampled read other than
       ``READBACK``, where version 1.2 loaded 0. The flag's state in capture
       depends on ``stage2`` values shifted in, so it is an uncontrolled state
       element for pattern generation, and the 1.2 production patterns expect
       the old bit 6 value in those captures. The stuck-at faults of the eight
       spares are covered by no scan pattern.
     - medium
     - The specification now says that scan patterns must treat the flag as a
       non-scan register of unknown state. No scan patterns are generated in
       this project, so nothing was regenerated, and the production ring
       test stays open.
     - the scan shift check, pattern capture in the simulator, the production
       ring test

   * - CL-25
     - Spare rules. The leaf goes from five to six sinks, under the fanout
       limit of eight, and carries no window register. ``RESET_B`` takes the
       ring reset that the ring node uses, and ``SCE`` and ``SCD`` stay on
       their ties. p11 lies 150 to 250 um from the ring node, inside the 500 um
       reach. The or2, xor2, both buffers and ``sg13g2_inv_4`` of p11 stay
       tied.
     - none
     - Accepted.
     - the spare check, the clock targets

Power recovery, version 2.0
---------------------------

The Power section of the specification, with its plan for 2.0, was read
against the requirements and the plan by a reader who had no part in it.
The cases asked for were an enable at a reset edge and in the first cycle
after it, a hit that arrives while its gate closes, a shift with the gates
closed, an enable path against the insertion delay, and each claimed
saving against the breakdown. The fixes are in the specification's Power
section.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PW-01
     - ``rst_tdc_n`` alone for 200 ns while a column's stale-drop Gray
       counter on ``clk_ser`` reads 5. 1.3 clears it while ``tdc_running``
       is low. A gate that opens only on a discard stays closed through the
       reset, the counter keeps 5, and after the release the ``clk_tdc`` side
       emits five ``ev_drop`` strobes that 1.3 does not. The bench's resets
       run starts from zero counts, and a proof of the 2.0 netlist against
       the 2.0 RTL carries the same enable.
     - high
     - A bank's enable is the OR of every term of its 1.3 next-state logic,
       the clears while ``tdc_running`` or ``ser_running`` is low among them,
       and the 1.3 hold path stays behind the gate.
     - one formal proof per bank gate that the 1.3 logic keeps the bank in
       every cycle with the enable low, each with a control that closes the
       enable a cycle early; equivalence of the 2.0 RTL with the 1.3 RTL
   * - PW-02
     - The breakdown is the workload's average. The top's macro group is
       exactly four times the partition's 15.461 mW, and the lane flops take
       the clock-only figure, so the hot-spot stretch, in which the read
       banks of two partitions load in nearly every ``clk_ser`` cycle, weighs
       little. There those banks' gates save nothing, about 4.9 mW of the
       block's expected saving.
     - medium
     - None to the measure, which is sign-off's and the same for every
       version. The skid buffer is gated per entry and the read pointers and
       mark counts per FIFO, so that a streaming partition still stops most
       of them.
     - sign-off ``power`` at both levels on 2.0
   * - PW-03
     - The 2.49 mW of the leaf buffers is mostly the switching of the leaf
       nets of ungated flops (about 50 fF, 11.2 uW on ``clk_tdc`` and
       7.2 uW on ``clk_ser`` a leaf), which no buffer size changes. After
       the bank gates about 0.4 mW of buffer power is left, so resizing saves
       at most 0.3 mW, while the bank gates stop about 1 mW of leaves and
       claimed only 0.3 mW.
     - medium
     - The leaves are counted once: the stopped leaves go to the bank gates
       and resizing claims at most 0.3 mW.
     - the breakdown of the 2.0 sign-off runs
   * - PW-04
     - Outside the flops, the pass-through and the tree, the partition's
       cells take 0.22 mW, so downsizing cannot save 0.1 to 0.3 mW. The
       only larger pool is the pass-through's buffers, on a path with
       0.025 ns of flat slack that a sizer on one level does not see.
     - medium
     - Downsizing claims a few tens of microwatts and leaves the
       pass-through, Gray, ``col_ack`` and request paths alone. Flat timing is
       rerun after it.
     - flat timing on 2.0, sign-off ``power``
   * - PW-05
     - The listed savings give 10.9 to 11.6 mW a partition and 55.2 to
       58.0 mW for the block, not the stated 11.5 to 12 mW and about 59 mW.
     - low
     - The plan is one account in which each milliwatt is claimed once.
     - the 2.0 power record, claimed against measured per item
   * - PW-06
     - The ``clk_tdc`` bank gates on ``tdc_balance_clk`` load the net that
       also feeds the pass-through, Gray and synchronizer registers through
       ``u_balance_pair_gate``. A buffer there brings back the mismatch of
       buffers against gates seen before (0.12 ns early fast, 0.33 ns late
       slow), against 0.025 ns of flat slack on ``bm_out``.
     - medium
     - The ring's ``clk_tdc`` registers and payload take a gate of their
       own that never closes, beside the payload gate. The two other
       ``clk_tdc`` bank gates (``u_tdc_registers`` and the stale-drop
       strobes) hang from ``tdc_balance_clk`` beside
       ``u_balance_pair_gate``, three gates on that net in all, and the mark
       registers sit below the partition gate. Every bank flop keeps two gate
       levels. Flat timing on 2.0 keeps +0.013 ns on ``bm_out`` and the Gray
       targets pass.
     - flat timing and Gray targets at both corners, clock targets
   * - PW-07
     - A ``clk_ser`` bank gate adds a level to ``rd_word`` and to the lane
       buffers that drive ``lane_data``, but not to ``rd_valid`` and
       ``lane_valid``. Data and valid of one port then leave about 0.1 ns
       apart and ``lane_data`` loses that much of its 4.5 ns budget.
     - medium
     - As built, ``rd_word`` and the lane buffers' heads are gated. The tree
       builder balances the gated leaves with the others, and sign-off's
       ``clocks`` check and port budgets pass at both levels (run v03), so
       the gates stay.
     - sign-off ``clocks`` and port budgets at both levels, flat timing
   * - PW-08
     - A ``clk_tdc`` bank gate beside the balance gates is clocked about
       1.3 ns ahead of its flops, not 0.3 to 0.6 ns, so an enable launched
       at a leaf has about 4.9 ns. An enable closed against the stated lead
       with under 0.7 ns of slack would fail.
     - low
     - The lead is given as about 1.3 ns on ``clk_tdc`` and 0.3 to 0.6 ns on
       ``clk_ser``. Every gate's enable is timed.
     - sign-off ``slack`` (clock gating checks) at both corners
   * - PW-09
     - An exact enable for ``u_tdc_registers`` or the read side's
       configuration decodes the address held in ``clk_ring`` registers of
       the ring node, an unconstrained crossing into a clock gate of another
       domain.
     - medium
     - Every enable is built from registers of the bank's own clock. A
       configuration bank opens on its domain's settled write strobe and the
       address decode stays on the data side.
     - sign-off ``crossings`` and ``constrained`` on 2.0
   * - PW-10
     - The plan's 93 % of ``clk_tdc`` flops behind regional gates is 85.0 %
       by its own counts (17,000 of 20,011), a margin of about 1,240 flops
       over 80 %, not 3,250.
     - low
     - Corrected to 85 %. The clock target script counts the regional gates
       by name, so neither the balance gates nor the bank gates count.
     - clock targets on 2.0
   * - PW-11
     - 2.0 is placed afresh and the chains are stitched by location, so the
       chain order and ``scan_out`` in shift differ from 1.3, and
       ``CONFIG_LOST`` goes onto a chain. "The same at every port in every
       cycle" cannot hold in shift.
     - medium
     - The specification states that 2.0 equals 1.3 in functional mode and
       with ``test_mode`` at 1 and ``scan_en`` at 0, and that the chains are
       new.
     - the scan shift check through every chain, the bench's scan run on the
       2.0 netlists
   * - PW-12
     - The top's pass-through takes 6.534 mW, of which its flops take
       1.983 mW. The other 4.551 mW, 35.6 uW a bit, is 3.6 times a
       partition's figure a bit over a shorter run, and the breakdown does
       not say where it goes.
     - low
     - The breakdown lists the unit's cells: 413 ``sg13g2_buf_1`` on the bus
       between the partitions' pins take 2.45 mW, nearly all the switching
       of their nets, and 267 hold delay cells 0.50 mW.
     - ``scripts/power_breakdown.py --list pass-through`` on top-1.3 and on
       2.0
   * - PW-13
     - A request, word or mark that arrives in the cycle in which a gate
       closes. A bank gate's latch takes its enable in the low phase and
       passes the next edge, the one on which 1.3 loads the bank.
     - none
     - None needed, since every load condition is a function of registers
       of the bank's own clock (PW-01, PW-09).
     - the per-bank proofs, bench ``overload`` and ``resets``
   * - PW-14
     - A shift with every functional enable low. ``scan_en`` opens every
       bank gate, so every bank flop shifts, and in capture a bank loads
       only when its functional enable is high, as in 1.3.
     - none
     - None needed. The ``clk_ser`` bank gates add a level in shift too, so
       chain paths into bank flops need hold repair at the fast corner.
     - the scan shift check, hold in shift at the fast corner
