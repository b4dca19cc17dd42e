R4-10, R4-11 and R4-13: drops of one column that meet
=====================================================

Every hit of a column is counted on ``ev_hit`` or ``ev_drop``, and a drop
counter counts one per strobe, so two drops of one column on the same
``clk_tdc`` edge would leave the counter one short. Three sources can drop a
hit of a column: the front end at E5 (full buffer or post-reset window), the
pair arbiter at the FIFO write (stale by age or marks), and the read side's
catch-up of its stale discards. The design review of the stale-hit rule
named two meetings of these sources as failing (R4-10, R4-11) and asked for
a derivation of the 16-cycle report bound (R4-13).

We found that the RTL already counts both meetings. The column's hit buffer
takes the hit at E5 when the arbiter pops its head on the same edge,
whether the head is written or dropped as stale, so that edge carries one
drop and the new hit enters with ``ev_hit``. The catch-up skips the cycles
of the column's own drop strobe, which carries the stale drops at the FIFO
write as well as the drops at E5. What was missing was the rule in the
documents, which left room for the readings that the review worked through.
The specification (Column front end, Column pair, Partition read side), the
interface (Events) and the model's front-end outcome now state it. The RTL
is unchanged apart from a comment in the catch-up.

Tests first
-----------

A new unit test of the partition (four columns, column 1 alone in pair 0,
columns 2 and 3 sharing pair 1) makes both meetings happen often. It first
stalls the lanes for 2600 cycles, as in the review's case, so the buffered
hits go stale behind full FIFOs. It then sends half of the hits with a
leading count 1100 to 1900 periods back, which the arbiter drops as soon as
it chooses them, and reads slowly, so stale pops come every few cycles
while the buffers are full. A last stretch sets ``AGE_LIMIT`` to 40 so that
the read side discards most words while the stale pops go on. The test
counts every hit, word and strobe per column and requires that drops equal
hits minus words, and that hit strobes equal words plus stale pops plus
read-side discards, exactly. It also times every discard from the
``clk_ser`` edge that registers it to its ``ev_drop`` edge.

On the RTL of the branch it passes at seeds 1 to 3, with 26 to 34 hits at
E5 meeting a stale pop on a full buffer and 577 to 619 catch-up cycles
meeting a stale pop. To see that it can fail, we ran it on two copies of
the RTL that follow the readings of the review, and on a slowed catch-up.
With a full buffer that drops the hit beside a stale pop (R4-10), each
column came short by its number of meetings (4, 13 and 15):

.. code-block:: text

   column 1: sent 6810 words 1032 hits 6486 drops 5774 ... collisions 4 at the buffer, 283 with the catch-up
   ERROR: ... column 1: 5774 drop events for 6810 hits and 1032 words
   ERROR: ... column 2: 5176 drop events for 6812 hits and 1623 words
   ERROR: ... column 3: 5140 drop events for 6814 hits and 1659 words

With a catch-up that skips only the drops at E5 (R4-11), the columns came
short by 273, 155 and 140, again their numbers of meetings:

.. code-block:: text

   ERROR: ... column 1: 5505 drop events for 6810 hits and 1032 words
   ERROR: ... column 2: 5033 drop events for 6812 hits and 1624 words
   ERROR: ... column 3: 5016 drop events for 6814 hits and 1658 words

With the catch-up cut to one strobe in eight cycles, the report bound
failed at once:

.. code-block:: text

   ERROR: ... column 1: discard reported on ev_drop after 18.56 clk_tdc cycles

Report bound
------------

An unhindered discard reaches ``ev_drop`` 6.55 periods after the edge that
registers it: one ``clk_ser`` cycle into the Gray counter, four edges
through the synchronizer with one for a late resolution, and one into the
``ev_drop`` register. The column's own drops take cycles from the catch-up.
Each hit gives at most one, and hits reach E5 at most every fourth cycle,
so any n cycles hold at most 4 + n/4 of them. The worst pattern (six
blocked cycles, then every fourth) delays a discard at the full read rate by
at most 7 cycles when worked through cycle by cycle, with a backlog of five
at most. That gives 14 cycles against the interface's 16. The test measured
9.12, 9.99 and 9.94 cycles at seeds 1 to 3.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - unit test of drop collisions
     - 3 of 3 seeds pass
   * - unit tests
     - 21 of 21 runs pass
   * - model tests
     - 41 pass
   * - bench runs, partition and top
     - 11 of 11 pass at each level
   * - equivalence of the routed partition with the RTL
     - EQUIVALENT (exit 0)
   * - gate-level runs, partition
     - 22 of 22 items pass (11 runs on the synthesized and the routed
       netlist, each from three random starts and all ones)
   * - coverage, partition
     - lines 589 of 591 (99.66 %), branches 257 of 258 (99.61 %)
   * - mutants, partition
     - 29 of 30 caught over all modules, 20 of 20 in control logic

The RTL did not change beyond a comment, and synthesis gives the same cell
and area reports as at the start of the branch:

.. list-table::
   :header-rows: 1

   * - synthesized partition
     - branch start
     - after the changes
   * - cells
     - 23,901
     - 23,901
   * - registers
     - 5,471
     - 5,471
   * - area (um2)
     - 945,043.3
     - 945,043.3

The one surviving mutant is 8, the first flop of the ``clk_tdc``
handshake destination's request synchronizer left without reset. It is the
survivor that the record Mutant survivors at the frozen RTL already lists
as unable to change a port, and its proof (``make formal FORMAL_PROOFS=request_sync``)
passes again on this branch, with its control task failing as it must. No
test can catch it, so it has no new test.

The partition was laid out again from the same netlist (``make gds
abstract``) with every session held to four processors, which keeps the
flow's own thread count. Routing ended with no router violations and no
antenna nets, and the ECO stage reported ``wns_clk_tdc_ns -0.010``,
``tns_clk_tdc_ns -0.012`` and ``hold_ns 0.058``. The synthesized netlist
did not change, so the miss is not due to these changes, but the layout of
the branch start was not rebuilt here to compare, and no sign-off timing was
run on this one. The top was not laid out again, and its
gate-level, coverage and mutant checks were not run.
