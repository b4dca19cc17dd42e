Mutant survivors at the frozen RTL
==================================

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic, runs every bench run on each, and counts a mutant caught when
a run fails or hangs. At the frozen RTL (``07ef508``) four mutants survived
the present bench: 8 and 91 in the partition's draw, 94 and 105 in the top's.
Two more partition mutants that an older full run listed (16, ``scan_clk``
of the ring clock mux stuck at 0, and 95, a constant of the ``clk_ser``
handshake destination's state) are caught by the present bench, in the
``scan`` and ``resets`` runs.

Of the four, 94 changes a port under a legal stimulus and is now caught by
the ``scan`` run. The other three cannot change any port, and ``make formal``
proves that on the whole level under the specification's input rules. The
sign-off check still lists them as survivors: its own proof knows no input
rules, such as the minimum reset length, and did not show them equivalent.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - outcome
   * - partition, all
     - 8: ``u_ring.u_tdc_destination.u_request_sync.stage1`` never reset
     - proved unable to change a port (``request_sync``), still a survivor
       in the check
   * - partition, control
     - 91: ``!clearing`` stuck at 1 in ``walk_write_now``
     - proved unable to change a port (``walk_write``), still a survivor in
       the check
   * - top, control
     - 94: ``mask_request == mask_done`` inverted in the logic of
       ``g_partition[1]...u_tdc_registers.write_done``
     - caught by ``test=scan``
   * - top, control
     - 105: ``accept`` inverted as the load condition of
       ``u_counters.column``
     - proved unable to change a port (``snapshot_column``), still a
       survivor in the check

Mutant 94: the mask write's done
--------------------------------

In the mutant, ``eoc_tdc_registers`` reports a mask write done while the
pair's acknowledge still differs from its request, and not when it arrives.
The write is then acknowledged two ``clk_tdc`` cycles early, on the same
edge as the pair writes the mask word, so the ring sees its handshake idle
earlier. Nothing is lost or corrupted, which is why no run noticed. With
asynchronous clocks the difference is seen only now and then, as a STATUS
read that finds ``tdc_busy`` clear one ring edge early.

In test mode every domain runs on ``clk_scan``, so the handshake's length is
exact. The ``scan`` run now sends a write frame and, after a gap that grows
by one cycle per try, a STATUS read to the same partition, and takes the
smallest gap at which the read finds the ``clk_tdc`` handshake idle. It does
this for a split-tap write and a mask write in each partition, both with the
reset values. A split-tap write is done on the first edge that sees it. A
mask write must also wait for the pair enable register to open the gate and
for the gated acknowledge flop, and may be reported done only after that
(Elazig-EOC specification, section Column pair), so its gap must be at least
two cycles longer. The original reads 7 and 10 cycles in every partition.

The check's run of mutant 94 (``build/signoff-mut-top/mutants/runs/94.log``)::

   partition 0: clk_tdc handshake of a split-tap write 7 cycles, of a mask write 10
   partition 1: clk_tdc handshake of a split-tap write 7 cycles, of a mask write 8
   ERROR at 63823.100 ns: partition 1: mask write done 1 cycles after a split-tap write, expected 2 or more
   BENCH FAIL: 1 errors

and its row in ``mutants.csv``::

   94,control,caught,test=scan,"rtl/eoc_tdc_registers.sv:73: 'mask_request == mask_done' inverted, ..."

The ``scan`` run now ends at about 124 us of simulated time, and the bench
check of the top still passes (17 of 17 items, 41 s for all runs).

The proofs
----------

Each proof reads the whole level with Yosys's SystemVerilog front end and
checks it with SymbiYosys (``abc pdr``, multiclock, so every clock and reset
is a free input that may change in any step). A tap module brings out the
nodes around the mutant. The checker keeps a copy of the mutated node as the
mutant has it, beside the original, and asserts that every reader of the node
gets the same value from both. As long as that holds, the rest of the mutated
level runs exactly as the original, so no port can differ.

Every level input that is not constrained below is free. The SRAMs are empty
shells whose read data is free, which covers any content. The kit's clock
mux and clock gate are modelled by their function (``formal/cells.sv``), and
the RTL's own assertions are not read. Every proof starts from the power-up
reset, all three reset pins low in the first step, with every flop that has
no reset at an arbitrary value.

.. list-table::
   :header-rows: 1

   * - proof
     - level
     - assertion
     - environment beyond power-up
     - control that must fail
   * - ``walk_write``
     - ``eoc_partition``
     - ``walk_write_now`` equals ``state == WALK && !r1_valid`` in every step
     - none
     - no power-up reset
   * - ``request_sync``
     - ``eoc_partition``
     - on every edge of the synchronizer's clock outside reset, the mutant's
       stage 1 (a flop that is never reset) held the same value as the
       original's
     - ``test_mode`` constant (one task for each mode); at least four edges
       of the selected ring clock while ``rst_tdc_n`` is low; in func mode a
       ``clk_tdc`` edge between two ``clk_ring`` edges
     - two ring edges per reset
   * - ``snapshot_column``
     - ``eoc_top``
     - whenever a bit of ``u_counters.request`` is set, the mutant's column
       register equals the original's
     - none
     - a column register that never loads

Mutant 91. A walk write (state ``WALK``) starts only from ``ser_write_valid``,
and the ``clk_ser`` handshake destination starts a transfer only while
``hold`` (the read side's ``clearing``) is low. ``clearing`` rises only with
``rst_ser_n``, which also returns both state machines to idle. The mutated
term therefore equals the original in every reachable state. The control
leaves out the power-up reset: any divergence needs a walk write, which
first waits for the 256 cycles of clearing, too deep for a quick
counterexample, while without the reset the read side may start in ``WALK``
with ``clearing`` set.

Mutant 8. The specification asks every reset pin to stay low for at least
200 ns with all clocks running (Elazig-EOC specification, section Resets),
which is four ``clk_ring`` periods. Within three ring edges of ``rst_tdc_n``
falling, the ring side has seen the destination in reset and cleared its
request toggle, and the next ``clk_tdc`` edge loads that 0 into the mutant's
stage 1. The proof states the rule in edges: a ring edge in the same step
as the reset's fall does not count, and a ``clk_tdc`` edge in the same step
as a ring edge does not count as lying between two of them. A reset of only
two ring edges (the control) lets a stage 1 that was set before the reset,
or at power-up, reach stage 2.

Mutant 105. The counter groups read ``column`` only while their snapshot
request is out. The request follows the accepting cycle, in which the
mutant's register holds the column it loaded one cycle before. The snapshot
index is the handshake destination's payload, which holds for the three
settle cycles before ``snap_valid`` rises, so the two columns agree.

``make formal`` runs the three proofs one task at a time and fails unless
every proof task ends PASS and every control task ends FAIL, so a failed,
undecided or timed-out proof (600 s limit per task) fails the target. Its
output on ``2fa793b``::

   walk_write proof: PASS as expected
   walk_write control: FAIL as expected
   request_sync func: PASS as expected
   request_sync test: PASS as expected
   request_sync control: FAIL as expected
   snapshot_column proof: PASS as expected
   snapshot_column control: FAIL as expected
   formal: PASS

It takes 95 s. The solver's lines, from ``build/formal/*.log``::

   [walk_write_proof] summary: engine_0 (abc pdr) returned PASS
   [walk_write_control] summary:   failed assertion walk_write._witness_.check_assert_walk_write_v_47_1877 at walk_write.v:47.13-47.47
   [request_sync_func] summary: engine_0 (abc pdr) returned PASS
   [request_sync_test] summary: engine_0 (abc pdr) returned PASS
   [request_sync_control] summary:   failed assertion request_sync._witness_.check_assert_request_sync_v_95_1934 at request_sync.v:95.7-95.66 step 3
   [snapshot_column_proof] summary: engine_0 (abc pdr) returned PASS
   [snapshot_column_control] summary:   failed assertion snapshot_column._witness_.check_assert_snapshot_column_v_58_8613 at snapshot_column.v:58.7-58.39 step 39

The target was seen to fail once on a bad input: with the column register of
``snapshot_column.v`` never loaded in the proof task too, the proof failed at
step 40 and ``make formal`` ended with ``formal: FAIL: snapshot_column
snapshot_column/proof``. A first version of ``request_sync`` counted a ring
edge in the step of the reset's fall, which the design's flops do not see
in reset, and failed at step 20 on a reset that had only three effective
edges. The edge rules above come from that trace.

Figures
-------

Mutants-only runs of the check (``--only mutants -j 3``). The figures before
come from runs on the bench before ``b476aa2``, the ones after from runs on
``b476aa2``.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - control, before
     - all, after
     - control, after
     - survivors after
   * - partition
     - 96.7% (29 of 30)
     - 95% (19 of 20)
     - 96.7% (29 of 30)
     - 95% (19 of 20)
     - 8, 91 (proved)
   * - top
     - 100% (30 of 30)
     - 90% (18 of 20)
     - 100% (30 of 30)
     - 95% (19 of 20)
     - 105 (proved)

The partition's figures before are from ``build/signoff-mut-partition-before``
(at ``148074f``), after from ``build/signoff-mut-partition``. The top's
before are from the earlier run ``/var/cache/eoc-build/mutants-dev/top-after``
on the same RTL and bench, after from ``build/signoff-mut-top``. The bars are
85% and 70%, so both levels passed before as well.

What was not run or not covered
-------------------------------

- The full sign-off and gate-level simulation were not run with the new
  ``scan`` run, nor the partition's coverage. The top's design, bench and
  coverage checks were (coverage unchanged at 99.5% of lines and 99.4% of
  branches), besides the two mutants-only runs.
- The proofs hold ``test_mode`` constant. A change of mode while
  ``rst_tdc_n`` is low is not covered for mutant 8.
- The proofs take the SRAMs as free outputs and the clock cells as their
  functions, not the kit's models.
- The sign-off check cannot take these proofs into account, so mutants 8, 91
  and 105 stay listed as survivors in its report.

Version 1.3
-----------

The 1.3 RTL gives the ring node a byte-6 strobe of its own
(``target_status_sample``), and the top's draw (run top-1.3) took mutant 3
there: ``byte_index == LAST_BYTE`` inverted. At the top's node the strobe
only loads ``accepted``, so the mutant decides whether a frame executes
from its status at byte 5 while the status byte still leaves from byte 6.
The two differ only where the top's snapshot handshake frees between byte
5 and byte 6 of a second snapshot frame, which no run reached, and the
mutant survived. The ``counters`` run now sweeps a second snapshot frame
over the first one's handshake end, one ring edge a step, with ``clk_tdc``
at the ring's period so that the handshake frees on the same ring edge at
every step. A frame that comes back done must take its snapshot and one
that comes back busy must not. Under the mutant the step 14 edges behind
the first frame comes back done with the first frame's counter in the
register, and the run fails. Sign-off's mutants check on the new bench
(``build/signoff-runs/top-1.3-bench``) catches mutant 3 in ``test=counters``
and all 30 of the top's ``all`` draw, and control mutant 110
(``accept`` inverted in ``u_counters.column``, 105 in the 1.0 draw) still
survives as before.

Version 2.0
-----------

The 2.0 draws (runs partition-2.0 and top-2.0, run v03) leave eight
survivors. The bench is locked for 2.0, so none of them could be answered by
a change of the bench. Four of them are now answered by a proof that passes
on the 2.0 sources and fails on the mutant, and ``make
power-formal-mutants`` checks both. The sign-off check cannot take these
proofs into account, so all eight stay listed as survivors in its report.
No survivor was traced in simulation.

.. list-table::
   :header-rows: 1

   * - run, mutant
     - change
     - answer
   * - partition 9
     - ``u_ring.u_tdc_destination.u_request_sync.stage1`` never reset
     - ``request_reset`` fails on it. Under the specification's reset rule
       no port can change (``request_sync``, below).
   * - partition 14
     - the clock of pair 2's ``u_ahead_gate`` held at 0
     - ``gate_clocks`` fails on it. Pair 2's mark counts then never change,
       which can change a stale discard and so a port.
   * - partition 17, top 26
     - ``clk_scan`` at the ``clk_ser`` test mux held or inverted
     - Not answered. Changes only shift and test-mode clocking of the
       ``clk_ser`` registers. The scan shift check on the netlists shifts
       every chain.
   * - partition 26
     - ``held < PLACES`` held at 0 in the enable of the pass counts
     - ``passed_any_state`` fails on it. ``passed`` did not decide it.
   * - top 1
     - ``partition_enable`` held at 1 in the partition gate's enable
     - Not answered. The gate then never closes. Every bank behind it still
       has its own enable, so no port can change, only the power.
   * - top 93 (control)
     - ``tdc_running`` held at 1 in a pair's ``pointer_open``
     - ``pointer`` of ``make power-formal`` fails on it.
   * - top 110 (control)
     - ``accept`` inverted in ``u_counters.column``
     - Not answered. As in 1.0 to 1.3, proved unable to change a port by
       ``make formal``.

The mutants as edits
~~~~~~~~~~~~~~~~~~~~

The sign-off check mutates one cell or pin of the flattened design. We
write each answered mutant as an edit of the 2.0 sources, one row of
``formal/power/mutants.tsv`` with the file, the original text, the mutated
text and the proof that must fail. Where the module cannot tell its
instances apart, the edit sits as close to the mutated instance as the
sources allow, and the row's comment says so:

.. list-table::
   :header-rows: 1

   * - mutant
     - edit
   * - partition 26
     - ``held < 3'(PLACES)`` replaced by ``1'b0`` in ``credit_open``
       (``eoc_read_side.sv``, line 250)
   * - top 93
     - ``!tdc_running`` replaced by ``(PAIR == 3 ? 1'b0 : !tdc_running)``
       in ``pointer_open`` (``eoc_pair.sv``, line 324). The check mutated
       pair 3 of the top's partition 3. The proof reads one partition,
       which is the module of all four copies.
   * - partition 14
     - ``ser_clk`` replaced by ``(PAIR == 2 ? 1'b0 : ser_clk)`` at the clock
       of ``u_ahead_gate`` (``eoc_pair.sv``), which puts the cell's ``CLK``
       pin in pair 2 at 0 as the check did in ``eoc_clock_gate.sv``
   * - partition 9
     - stage 1 moved to a flop without reset in ``eoc_sync3.sv``. This
       changes every three-flop synchronizer of the partition, and the
       proof reads only the ring's ``clk_tdc`` request synchronizer.

``make power-formal-mutants`` first runs every proof that the table names on
the 2.0 sources, with the rule of ``make power-formal``: the proof task must
pass and the control task must fail. For each row it then copies the 2.0
sources to ``build/power-mutants/<run>-<number>/src``, where
``scripts/apply_mutant.py`` replaces the original text, which must be found
exactly once, and runs the proof task there. The row counts only if the
proof fails with a failed assertion. A proof that passes on the mutant, an
error, a time-out (900 s per task), an undecided result or an edit that
cannot be applied fails the target, and each is printed on its own line.

Mutant 26. With ``held < PLACES`` at 0, the pass counts' gate opens for a
read only when all ``PLACES`` places are taken and ``rd_word`` holds a word.
A read issued with room to spare loads the counts (the chosen pair's count
clears, every other waiting pair counts up) behind a closed gate. The
proof ``passed`` starts from the power-up reset, and the first read comes
only after the walk table's 256 cycles of clearing. Run by hand on the
mutant, it was still undecided at its 900 s limit (``DONE (TIMEOUT)``). We
added ``passed_any_state``, the same check from any state. It passes on
2.0 because the enable covers every load of the counts in every state,
reachable or not, and fails on the mutant at step 2: pair 0 chosen with its
count at 1, ``held`` at 0 and the gate closed.

Mutant 93. ``pointer`` fails at pair 3's check. In the trace, pair 3's
``tdc_running`` is high for one ``clk_ser`` edge, on which the pointer
registers load ``occupancy_taken`` as 511 (0 less one). ``rst_tdc_n`` then
falls, ``tdc_running`` drops, and the next edge must clear
``occupancy_taken``. No other term of the enable holds, because 511 is
``occupancy_kept`` less one, so the mutant's gate stays closed and the
register keeps 511.

Mutant 14. The bank proofs take every gate as always open and show that a
bank holds on each edge on which its enable is low, so they cannot see a
gate that passes no clock at all. ``gate_clocks`` reads the partition with
the kit's gate cell as its function (``formal/cells.sv``). For each of the
partition's 35 gates it takes the clock and the enable the gate should get
and the gated clock that its bank sees from the nets of the gate's parent,
not from the gate's pins. On every rising edge of the clock with the enable
high in the step before, the gated clock must rise. The proof starts from
any state with every input free, and its script asserts that the partition
holds exactly 35 gates. Together with the bank proofs it shows
that every edge on which a bank can change reaches the bank. The control
asks for a pulse on every edge and fails at step 1. On the mutant the proof
fails at step 1 at gate 26, pair 2's ahead gate.

Mutant 9. ``request_reset`` shows that all three stages of the ring's
``clk_tdc`` request synchronizer read 0 while ``rst_tdc_n`` is low, from any
state, so the destination leaves reset with no request pending. The
mutant's stage 1 keeps whatever it held, and the proof fails in the first
step. The control also asks for 0 in the step before the reset falls and
fails at step 1. This answers the mutant as a check of the reset only. It
is mutant 8 of the frozen RTL, and under the reset rule of four ring
periods stage 1 has loaded the cleared request before the reset ends. The
proof ``request_sync`` of ``make formal``, run by hand on the 2.0 sources
(``build/v2.0/src/formal``), passes in both modes with its control failing
at step 3, so no port can change.

.. list-table::
   :header-rows: 1

   * - mutant
     - proof
     - on 2.0
     - control on 2.0
     - on the mutant
   * - partition 26
     - ``passed_any_state``
     - PASS
     - FAIL
     - FAIL, step 2
   * - top 93
     - ``pointer``
     - PASS
     - FAIL
     - FAIL, step 10, pair 3
   * - partition 14
     - ``gate_clocks``
     - PASS
     - FAIL
     - FAIL, step 1, gate 26
   * - partition 9
     - ``request_reset``
     - PASS
     - FAIL
     - FAIL, step 0

The output of ``make power-formal-mutants`` on ``cf42900``, which took 59 s
with the default three jobs::

   gate_clocks proof: PASS as expected
   gate_clocks control: FAIL as expected
   passed_any_state proof: PASS as expected
   passed_any_state control: FAIL as expected
   pointer proof: PASS as expected
   pointer control: FAIL as expected
   request_reset proof: PASS as expected
   request_reset control: FAIL as expected
   partition-26 mutant, passed_any_state: FAIL as expected (gate_check.v:30.9-30.37 step 2, flatten_u_check__assert_gate_check_v_30_2653)
   top-93 mutant, pointer: FAIL as expected (gate_check.v:30.9-30.37 step 10, flatten_g_pointer_3__u_check__assert_gate_check_v_30_2660)
   partition-14 mutant, gate_clocks: FAIL as expected (gate_clocks.v:61.7-61.38 step 1, flatten_g_gate_26__u_check__assert_gate_clocks_v_61_2616)
   partition-9 mutant, request_reset: FAIL as expected (request_reset.v:33.7-33.32, assert_request_reset_v_33_2605)
   power-formal-mutants: PASS (4 mutants, each failing its proof)

The step of mutant 93 differs between runs (8 in an earlier one), with the
same sequence of events as above. ``make power-formal`` still passes with the
``ANY_STATE`` switch in ``partition_banks.v`` (16 proofs and their
controls, 3 min 5 s).

The target was seen to fail on a bad table, kept outside the project, with
a row whose mutated text equals the original, a row that only adds
parentheses, a row whose original text is not in the file and one good
row::

   partition-26 mutant: not applied, apply_mutant: partition-26: the mutated text equals the original, so the edit changes nothing
   noop-26 mutant, passed_any_state: not FAIL but 'PASS' (see build/bad-input/run/noop-26/sby.log)
   missing-93 mutant: not applied, apply_mutant: missing-93: the original text is found 0 times in rtl/eoc_pair.sv, not once
   partition-14 mutant, gate_clocks: FAIL as expected (gate_clocks.v:61.7-61.38 step 1, flatten_g_gate_26__u_check__assert_gate_clocks_v_61_2616)
   power-formal-mutants: FAIL (3 lines above)

A table whose header is wrong stops the target before any proof runs.

What was not run or not covered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off's mutants check was not rerun. It cannot see these proofs,
  and the four mutants stay survivors in its report.
- The edits for 93, 14 and 9 are the mutated instance's change written in
  the sources as described above, not the check's own mutated netlist.
  Mutant 9's edit changes every ``eoc_sync3`` of the partition.
- ``request_reset`` fails on mutant 9 only under a reset that the
  specification forbids, such as a power-up reset without clock edges.
- ``gate_clocks`` takes the gate cell as its function, a latch and an AND
  gate. Glitches and the cell's timing are not covered, and neither are the
  top's gates.
- A time-out was not seen within the target. ``passed`` on mutant 26 ended
  in a time-out when run by hand, outside the target.
- Partition 17 and top 26, top 1 and top 110 have no proof that fails on
  them, for the reasons in the first table.

Version 2.1
-----------

The 2.1 draws (runs partition-2.1 and top-2.1, run v05) leave nine
survivors: the eight of 2.0 under the same numbers and changes, and top
control mutant 90. The bench is still locked.

.. list-table::
   :header-rows: 1

   * - run, mutant
     - change
     - answer
   * - top 90 (control)
     - ``ser_valid && age_limit_copy`` held at 1 in the ``done`` of
       partition 1's ``clk_ser`` destination
     - ``ser_write_hold`` fails on it. The destination then leaves a WALK
       or ``AGE_LIMIT`` write, and returns its acknowledge, before the read
       side has taken the write.
   * - the other eight
     - as in Version 2.0
     - as in Version 2.0

``ser_write_hold`` starts from any state with ``test_mode`` and ``scan_en``
at 0, and asks that a write or WALK copy presented to the read side on a
``clk_ser`` edge stays presented on the next edge unless the read side's
done was set. It passed on the 2.1 sources in 16 s, its control (the same
rule without the done) failed at step 1, and on the mutant's edit (the
expression replaced by ``1'b1`` in ``eoc_ring_partition.sv``, which changes
all four partitions) it failed at step 1. The row is in
``formal/power/mutants.tsv``. The sign-off check was not rerun, and
mutant 90 stays a survivor in its report.
