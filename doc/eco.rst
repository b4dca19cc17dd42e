Functional ECO of the partition
===============================

Version 1.1 of ``eoc_partition`` is made as a functional ECO on the routed
layout of version 1.0, which is never built again. The RTL change comes as
unified diffs in ``eco/*.patch``. The flow synthesizes the patched sources
with the released script, finds the registers whose logic changed, copies
their cones of the new netlist into the released database and routes what it
touched. Every cell of the released layout keeps its place, and the ECO's
files have the names that the released flow gives them, under
``build/eco/eoc_partition``.

Running it
----------

The released partition must be built and current in ``build/eoc_partition``
(``make gds abstract LEVEL=eoc_partition``). ``make eco-base`` runs the
stage runner with ``STAGE_CHECK_ONLY=1`` over the released stages and stops
if any of them would run, so that the ECO never starts from a layout that
the committed sources no longer make.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make eco-src``
     - copies ``rtl``, ``tb``, ``model``, ``designs``, ``tests`` and any other
       folder that a patch touches to ``build/eco/src`` and applies the patches
       there; the design files of the copy name the patched files
   * - ``make eco-synth``
     - synthesis of the patched RTL with ``tools/synth.tcl`` and the released
       settings into ``build/eco/eoc_partition/1_synth.v``
   * - ``make eco-changes``
     - the change finder: ``changes.rpt`` and ``patch.tsv``
   * - ``make eco-layout``
     - the ECO stage on the released ``6_final.odb``, to ``5_3_eco.odb`` and its SPEF
   * - ``make eco-finish``
     - ``6_final.odb``, ``6_final.def`` and ``6_final.v`` by ``flow/finish.tcl``
   * - ``make eco-report``
     - ``eco.rpt``, the ECO's figures against the released DEF
   * - ``make eco-views``
     - all of the above, the GDS, the abstract LEF, the slow, typical and fast
       Liberty views with their means files (``flow/abstract.tcl``, one session
       a corner) and the SPEF of each corner (``flow/extract.tcl``)
   * - ``make eco-equivalence``
     - the ECO's final netlist against the patched synthesis

``ECO_PATCHES`` names other patches and ``ECO_DIR`` another build folder, as
in ``make eco-views eco-equivalence ECO_PATCHES=tests/cases/eco/trial_readback.patch
ECO_DIR=build/eco-trial``. The trial patch is a small change of the same kind
(a snapshot of the frame's data into a ``clk_ring`` READBACK register) and
is kept as a test input. Sign-off of version 1.1 reads
``signoff/eoc_partition_1.1.toml``.

Finding the change
------------------

``scripts/eco_changes.py`` compares the released synthesis
(``build/eoc_partition/1_synth.v``) with the patched one. Registers pair by
name without the cell suffix of the synthesis (``u_ring.readback[3]`` for
``u_ring.readback[3]$_DFFE_PN0P_``), macros and ports by name. Gate and net
names differ between the two netlists, and a small change of the RTL can
make the synthesis draw unrelated logic anew, so each input pin of every
register and macro and each output port is compared by the function of the
logic behind it, back to registers, macros and ports:

1. Equal structure (buffers are passed through) settles a pin as unchanged.
2. Random signatures of 256 patterns that differ settle it as changed.
3. The rest go to Z3. A pin that it does not prove equal, by a time-out or
   any other failure, counts as changed.

On the readback change 3,555 pins needed the solver. Its differences (the
snapshot command at one address) are out of reach of random patterns, so
every changed register of the ring node was found by proof.

The patch for the layout holds the gates of the patched netlist that the
changed pins need, from each pin back to registers, macros, ports or a net
that the released layout already carries with the same function. Such a net
is taken over where its driver in ``6_final.v`` is the released synthesis's
own, found by structure or by proof, so that no gate is copied twice. A new
register becomes ``sg13g2_sdfrbpq_1``, as the released scan replacement
does. A register whose clock changes, or which changes to another kind of
cell, stops the flow.

The ECO stage
-------------

``flow/eco/eoc_partition.tcl`` works on the released ``6_final.odb`` and
keeps to OpenROAD's commands. The fillers are taken out, and every start cell
is locked whenever cells are legalized.

* New cells start where a star model of their nets puts them: each net at
  the mean of its pins and each cell at the mean of its nets, weighted by
  1/(pins - 1), so that a wide select net pulls little and a gate stays by
  the register bits it reads. The legalizer then finds free sites.
* A pin on a signal of the layout takes the nearest copy of that signal
  (its net, or one repeated by buffers in the same polarity) that lies
  within 100 um, has fewer than 8 loads and keeps 0.1 ns of setup slack.
  Otherwise the signal gets a tap buffer beside its nearest copy with room,
  which all later new pins of that signal share. Where every copy is full,
  the copy hands its load with the most setup slack to the tap. Resets and
  scan enables take only copies that already feed such pins, since those
  arrive in time for their hold checks.
* A new flop's clock pin takes the nearest leaf of its clock root (port,
  test mux or clock gate) and edge that has room within 50 um. The others
  are grouped, eight at most, and each group gets a new leaf driver, a copy
  of the nearest leaf's driver on a net at the same depth of the tree.
* New flops join the scan chains between two neighbouring flops of their own
  clock root and edge, after a flop that may hand a chain on (no synchronizer
  stage, no flop that drives a port). No chain changes domain or gets a new
  tail, so no lockup latch is needed.
* Old gates whose loads all moved to the patch stay in place with their
  outputs open. The structure and frozen checks accept them.
* Every start cell and start net is set dont_touch for the repairs. Design
  rules are repaired on placement estimates, the touched nets are routed,
  and timing is then repaired on the extracted wires and the nets that the
  repair touched are routed again. On placement estimates the released
  paths show misses that their extraction does not, and the repair, which
  may not touch them, gave up on the new paths as well.
* Antenna repair, fillers, extraction and the released checks of routing
  and flow rules follow. The stage fails if a start cell was removed, moved
  or resized, and traces every scan chain from ``scan_in`` to ``scan_out``.

Its reports lie in ``build/eco/eoc_partition/reports``: ``eco_figures.tsv``,
``eco_cells.tsv`` (every added cell and every gate left without loads),
``eco_taps.tsv``, ``eco_clock_taps.tsv``, ``eco_clock_leaves.tsv``,
``eco_scan.tsv`` and ``scan_chains.tsv``.

Results
-------

The figures come from ``eco.rpt`` and the stage's reports, at six threads.
Slack is the flow's own timer on its extraction, before on the released
layout and after on the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - trial patch
     - readback change
   * - registers new / changed
     - 16 / 18
     - 47 / 110
   * - cells of the changed cones (patched synthesis)
     - 203
     - 1,214
   * - cells copied into the layout, nets taken over
     - 151, 33
     - 1,088, 56
   * - cells added in all (taps, clock leaf drivers, repair, diodes)
     - 192
     - 1,866
   * - tap buffers, new clock leaf drivers
     - 30, 0
     - 456, 6
   * - start cells removed, moved, resized
     - 0, 0, 0
     - 0, 0, 0
   * - start nets rerouted
     - 200
     - 1,981
   * - setup slack, slow corner, before / after
     - +0.003 / +0.003 ns
     - +0.003 / -0.318 ns
   * - hold slack, fast corner, before / after
     - +0.050 / +0.050 ns
     - +0.050 / +0.050 ns
   * - sign-off slack, setup / hold (worst over modes and corners)
     - not run
     - -0.136 / +0.094 ns, 6 of 11,343 endpoints miss setup
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - equivalence with the patched synthesis
     - equal
     - equal

The longest scan chains grow from 684 to 712 flops on the readback change,
so a scan load takes 713 cycles.

Known limits
------------

The readback change adds about 270,000 um of new wire to the partition's
1.9 million, most of it in the 640-to-16 mask multiplexer, whose trees run
from the columns through the channel between the SRAM stacks to the ring
node. Its coupling slows released ``clk_tdc`` paths beside it. In the flow's
timer the worst setup slack at the slow corner falls from +0.003 to -0.318 ns
(a hit buffer's write pointer into ``ev_drop`` and the FIFO SRAM's enables of
``g_pair[3]``), and the ``rst_tdc_n`` recovery into ``g_pair[3].u_pair.enable``
from +0.217 to -0.035 ns. Sign-off's timer finds 6 setup misses, the worst
-0.136 ns, and no recovery miss. One net of the worst path
(``net3570``) went from 74 to 118 fF, 59 fF of it coupling to new nets. With
the new nets' wires taken out of the same layout every released path meets
again (worst ``clk_tdc`` setup +0.001 ns in the flow's timer), so the loss
is the new wires' own. The repairs may not touch released cells, so these
paths stay as they are. Three ways of keeping new wires off the released
ones were tried and dropped: a non-default rule of twice the spacing on the
new nets (on all of them, or on those over 150 um) left shorts that the
extraction refused, and new nets kept to Metal4 and Metal5 lost more slack
(-0.389 ns).

The router also reroutes nets that the patch did not touch, clock nets among
them. On the readback change the mean register latency behind the clock
pins, which the top's budgets take from the means files, rises by 47 ps for
``clk_tdc``, 11 ps for ``clk_ser`` and 33 ps for ``clk_ring`` at the slow
corner.
