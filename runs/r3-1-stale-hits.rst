R3-1: hits that go stale in the hit buffer
==========================================

A hit can wait in its column's four-entry hit buffer while the pair's FIFO
is full, for instance while ``lane_ready`` is held low. The read side's mark
rule counts from the FIFO write, so a hit that waited over about 1000
periods could be written, read with a true age past 4096 periods, shown as
young by the 12-bit count and delivered. This was case R3-1 of the design
review.

The read side applies a mark at most 4 periods of count A after it was
taken, so a word that the marks leave alone has been in the FIFO for at
most 3 x 1024 + 4 = 3076 periods. Its age must still be below 4096 when it
is judged, so the age at the FIFO write must stay below 1020. We drop a hit
at the write when count A minus its leading count is 1016 or more, which
keeps 4 periods for clock tolerance, and we count it as a drop. Each
hit-buffer entry also counts the marks that it sees, up to two, so that the
12-bit difference stays exact however long the FIFO is stalled (two marks
mean at least 1025 periods of waiting). A hit requested within the
interface's 1000 periods reaches the write at an age of 1007 at most, so it
is dropped only after waiting behind a full FIFO or a ``clk_ser`` reset. The
specification's Marks and Column pair sections carry the derivation.

Tests first
-----------

The ``overload`` run now holds pair 1 of partition 1 and pair 3 of
partition 3 behind full FIFOs for about 4700 periods with 136 hits per
column. The pair unit test gives leading counts near the request limit and
past it, stalls reads for 4400 periods and holds ``clk_ser`` in reset for
4300, and checks every write and stale drop against the bound and the marks
each hit saw. On the frozen RTL both failed:

.. code-block:: text

   ERROR at 157134.274 ns: column 13 delivered word 27d1ff7d84 at an age of 4854.2 periods
   ERROR at 157144.274 ns: column 12 delivered word 24b00f9e35 at an age of 4594.2 periods
   ERROR at 174481.650 ns: 28 held words delivered, more than two partitions' and the lanes' buffers hold
   BENCH FAIL: 17 errors

   ERROR: tests/unit/eoc_pair_tb.sv:202: 1501600: column 1 wrote a stale hit: age 1017, 0 marks
   ERROR: tests/unit/eoc_pair_tb.sv:202: 23401000: column 0 wrote a stale hit: age 214, 4 marks

The overload run gave 16 words delivered at ages of 4586 to 4894 periods.
The pair test wrote 234 stale hits. With the fix the overload run delivers
3 of each held column's 136 hits (words that the output buffers held when
the stall began) and counts the other 133 as drops. The pair test's first
seed reports 370 hits stale by age, 8 by their marks alone and 163 written
within 12 periods of the bound.

Three test changes followed from the rule or from surviving mutants. The
``cases`` run presented directed hits up to 2000 periods after their
leading counts, past the column interface's limit, and now presents them
within 900. A mutant that moved the bound from 1016 to 504 survived, so
the ``overload`` run now sends six hits to every column with a pulse of 940
to 989 periods, requested at once, and requires all of them delivered. At
the top a control mutant that froze the pair arbiter's ``last_column``
survived, so the ``lanes`` run now runs each pair index behind full FIFOs
and requires both columns of every hot pair to deliver the same number of
words to within 6%. With ``last_column`` held in every pair that run fails
on all 20 pairs (145 against 599 words, for example). On the RTL the two
counts differ by 2 at most.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - frozen RTL
     - with the fix
   * - bench runs, partition and top
     - ``overload`` fails after the new test
     - 11 of 11 pass at each level, 19.1 s of simulation
   * - unit tests
     - pair test fails after the new test
     - 18 of 18 runs pass
   * - synthesized cells, partition
     - 23,154 (5,391 flops)
     - 23,932 (5,471 flops), +778
   * - synthesized area, partition
     - 934,989.5 um2
     - 944,744.3 um2, +9,754.8 (+1.0 %)
   * - coverage, partition, lines / branches
     - 99.3 % / 98.8 % (README)
     - 99.66 % / 99.61 %
   * - coverage, top, lines / branches
     - 99.5 % / 99.4 % (README)
     - 99.50 % / 99.41 %
   * - mutants, partition, all / control
     - 96.7 % / 95 % (README)
     - 96.7 % (29 of 30) / 100 % (20 of 20)
   * - mutants, top, all / control
     - 100 % / 90 % (README)
     - 100 % (30 of 30) / 90 % (18 of 20)
   * - routed partition, WNS clk_tdc / clk_ser / hold (flow's timer)
     - +0.151 / +0.893 / -0.019 ns (p09)
     - +0.016 / +0.811 / +0.025 ns
   * - equivalence, routed partition against RTL
     - proved (README)
     - EQUIVALENT, exit 0

The frozen cell count is our own synthesis of the frozen RTL in this build
folder. The figure given for main's build is 23,148, and we did not find out
where the 6 cells differ. Of the 778 added cells, 80 are the mark flops (two
per hit-buffer entry), and the rest is the mark logic, the 12-bit age
compare in each pair and the head-entry selection. Without the SRAMs the
cell area grows by 2.3 %. The routed ``clk_tdc`` slack is set by the
``gray_b`` output ports, as before, and not by the new logic. The
partition's one surviving mutant (a ring request synchronizer stage that is
never reset) and the top's two (the mask write's done compare and the
counter index's accept) are the ones the README already names. The
partition's draw was run before the last change to the ``lanes`` run, and
the top's after it, where the frozen ``last_column`` mutant is caught.

Gate-level counters run
-----------------------

After main was merged, the partition was routed again and sign-off's
gate-level simulation was run on it. That item runs every bench run on the
synthesized and on the routed netlist from three random starts and from all
ones, and each start also reseeds the bench's random stimulus. The
``counters`` run failed:

.. code-block:: text

   FAIL  gatesim      20 of 22 items passed, 209 s
     fail synth/test=counters: fails from seed2, seed3: ... column 34 counters 132 hits and 174 drops for 305 unmasked hits and 0 met by a mask write
     fail final/test=counters: fails from seed1: ... column 35 counters 133 hits and 180 drops for 312 unmasked hits and 0 met by a mask write

The netlists behave as the RTL does. We built the RTL bench in the same
simulator and ran the ``counters`` run from random starts with seeds 2 to
40. It failed with the same error at seeds 18, 20, 21, 24, 25, 27 and 34
(column 34 at five of them, column 35 at two), passed at 13 and stopped
before reset at the other 19 (see Not run). From a zero start it failed at
12 of the seeds 1 to 40. In the netlist all 80 mark flops are present and
reset by ``rst_tdc_n``, and their next-state logic is the thermometer of
the RTL. The synthesis removed 32 registers, all unread ring payload bits,
and the equivalence check proves the routed netlist equal to the RTL.

The extra count is a stale drop that the bench did not expect. In the
full-FIFO phase of the run the lanes are stopped, both columns of pair 2 in
partition 3 fill their FIFO, and the four hits left in each hit buffer wait
about 750 periods. One hit in sixteen is a pulse of 200 to 349 periods, so
its leading count is already that old when it is requested. At seed 2 on
the synthesized netlist, entry 2 of column 34 held a hit with leading count
1437, which reached the write at count A 2495. At an age of 1058 it was
dropped, as the rule requires, and counted once as a hit and once as a drop
(132 + 174 = 305 + 1). The scoreboard took hits plus drops to equal the
offered hits in every run that does not expect stale drops, which held only
while no long pulse happened to wait in those buffers.

We fixed the bench. The scoreboard now counts, per column, the lost hits
whose age at the evidence of their loss is 1014 periods or more (the bound
less two periods for the lag of count A), and hits plus drops may exceed the
offered hits by that many at most. Column 34 now takes pulses of 340 periods
in the full-FIFO phase, so its four buffered hits go stale in every run (at
ages of 1080 to 1085 in the run as sign-off starts it), and the run fails if
no stale drop is counted. Each of these bad inputs fails the ``counters`` run:

.. list-table::
   :header-rows: 1

   * - bad input
     - first error
   * - the previous scoreboard with the new stimulus
     - ``column 34 counters 132 hits and 177 drops for 305 unmasked hits and 0 met by a mask write``
   * - RTL that counts every pop as a drop
     - ``column 0 counters 1 hits and 1 drops for 1 unmasked hits, 0 met by a mask write, 0 lost old``
   * - RTL with the write bound at 2000
     - ``column 34 counted no stale drop behind its full FIFO``

.. list-table::
   :header-rows: 1

   * - check
     - before the bench fix
     - after
   * - gate-level simulation, partition
     - 20 of 22 items, ``counters`` fails on the synthesized netlist from
       seeds 2 and 3 and on the routed one from seed 1
     - 22 of 22 items, 44 of 44 runs on each netlist
   * - ``counters`` run, RTL, random starts with seeds 2 to 40
     - 7 fail, 13 pass, 19 stop before reset
     - 20 pass, 19 stop before reset
   * - ``counters`` run, RTL, zero start with seeds 1 to 40
     - 12 fail at column 34 or 35, 28 pass
     - 40 pass
   * - bench runs, partition and top
     - 11 of 11 pass at each level
     - 11 of 11 pass at each level
   * - coverage, partition, lines / branches
     - 99.66 % / 99.61 %
     - 99.66 % / 99.61 %
   * - mutants, partition, all / control
     - 96.7 % (29 of 30) / 100 % (20 of 20)
     - 96.7 % (29 of 30) / 100 % (20 of 20)
   * - coverage, top, lines / branches
     - 99.50 % / 99.41 %
     - 99.50 % / 99.41 %
   * - mutants, top, all / control
     - 100 % (30 of 30) / 90 % (18 of 20)
     - 100 % (30 of 30) / 95 % (19 of 20)
   * - equivalence, routed partition against RTL
     - EQUIVALENT, exit 0
     - EQUIVALENT, exit 0 (the netlist did not change)
   * - unit tests
     - 18 of 18 runs pass
     - 18 of 18 runs pass

Before the fix, the figures of the bench, coverage, mutants, equivalence and
unit tests are those of Results above, taken before the merge. The top's
control draw now also catches the mask write's done compare, in the
``scan`` run that came with main.

After the merge the synthesized partition has 23,900 cells (5,471 of them
registers) and 945,035.9 um2, against 23,932 cells and 944,744.3 um2 before
it. The RTL did not change, so the difference comes from main's changes to
the functional constraints, which the synthesis reads.

Not run
-------

No full sign-off run, top-level layout, top gate-level simulation or top
equivalence was made. The partition was routed, simulated at gate level and
proved with this RTL, but its DRC, LVS and sign-off timing were not run.
The README still lists R3-1 as open and gives the RTL freeze and the
coverage and mutant figures of the frozen RTL. It was not edited here.

The column's assertion ``stale_pop_alone`` has no reset term. From a random
start it fires a few nanoseconds in, before the bench asserts reset, and
stops the RTL run, which is why 19 of the random starts above ended early.
Sign-off's bench starts the RTL from zeros and passes, and the netlists
carry no assertions, so no sign-off item meets it. It was left as it is.
