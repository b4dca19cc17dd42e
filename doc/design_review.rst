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
     - No extra stage unless another is removed.
     - own latency test that sees the SRAM write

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
       within the interface's 1000 periods is written at an age of 1007 at
       most and is dropped only after waiting behind a full FIFO.
     - bench ``overload``: hits held in full hit buffers behind full FIFOs
       for about 4700 periods; pair unit test at the bound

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
     - 7 edges worst over 640 requests
