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

On the readback change 3,394 pins needed the solver. Its differences (the
snapshot command at one address) are out of reach of random patterns, so
every changed register of the ring node was found by proof.

The patch for the layout holds the gates of the patched netlist that the
changed pins need, from each pin back to registers, macros, ports or a net
that the released layout already carries with the same function. Such a net
is taken over where its driver in ``6_final.v`` is the released synthesis's
own, found by structure or by proof, and where its random signature in
``6_final.v`` is still the same. The second test is needed because repair
puts inverter pairs ahead of kept gates: on the readback change a gate fed
from ``u_tdc_registers.split_high[1]`` kept its name and output net but
carried the complement, and the equivalence check found the copy of
``SPLIT_HIGH`` inverted (INCONCLUSIVE, so the stage failed) until the test
was added. A new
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
* An SRAM output takes no new load, only a tap buffer beside its pin,
  because its capacitance limit is 64 fF: the walk copy's flops on
  ``A_DOUT`` took it to 91 fF.
* Every start cell and start net is set dont_touch for the repairs. Design
  rules are repaired on placement estimates, the touched nets are routed,
  and timing is then repaired on the extracted wires, after repeaters on
  every new wire over 400 um (the timing repair added none on the mask
  chain's hops between the pairs), and the nets that the repair touched are
  routed again. On placement estimates the released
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
layout and after on the ECO. The readback change's column is the patch of
``eco/readback.patch`` as released in version 1.1, with the mask read-back
as a chain through the pairs (run e02, ``runs/e02-readback-eco.rst``).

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
     - 1,247
   * - cells copied into the layout, nets taken over
     - 151, 33
     - 1,076, 52
   * - cells added in all (taps, clock leaf drivers, repair, diodes)
     - 192
     - 1,401
   * - tap buffers, new clock leaf drivers
     - 30, 0
     - 132, 6
   * - start cells removed, moved, resized
     - 0, 0, 0
     - 0, 0, 0
   * - start nets rerouted
     - 200
     - 1,676
   * - setup slack, slow corner, before / after
     - +0.003 / +0.003 ns
     - +0.003 / +0.003 ns
   * - hold slack, fast corner, before / after
     - +0.050 / +0.050 ns
     - +0.050 / +0.049 ns
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - equivalence with the patched synthesis
     - equal
     - equal

The longest scan chain grows from 684 to 712 flops on the readback change,
so a scan load takes 713 cycles.

.. figure:: images/eoc_partition_1.1_routed.png

   The partition of version 1.1 as routed by the ECO (``make eco-picture``).

Known limits
------------

A first form of the readback change read the masks through one 640-to-16
multiplexer beside the ring node. It added about 270,000 um of new wire to
the partition's 1.9 million, and the coupling of those wires slowed
released ``clk_tdc`` paths beside them, by up to 0.136 ns below zero in
sign-off's timer (run e01). The repairs may not touch released cells, so the
RTL change was made differently: each pair adds its addressed word to a
16-bit chain through the pairs, and released slack is kept.

The router also reroutes nets that the patch did not touch, clock nets among
them. On the readback change the mean register latency behind the clock
pins, which the top's budgets take from the means files, rises by 24 ps for
``clk_tdc``, 12 ps for ``clk_ser`` and 17 ps for ``clk_ring`` at the slow
corner. The released top meets its budgets with those views.

Old gates that lose all their loads stay in place (108 on the readback
change), since the frozen check's placement kind counts a removed cell.

Version 1.2
-----------

Version 1.2 adds the spare clusters of the specification's section Spare
cells to both levels as a change of placement on the routed layouts of 1.1,
and keeps the RTL of 1.1. The stage starts from the 1.1 partition in
``build/eco/eoc_partition`` and from the released top in ``build/eoc_top``,
which 1.1 kept unchanged, and reads neither the RTL nor a patch::

   make spare-views            # both levels: stage, final files, GDS, abstract, timing views, parasitics
   make spare-equivalence      # each level's netlist against the synthesis of 1.1
   make spare-picture          # doc/images/*_1.2_spares.png

The clusters' aim points are the tables ``flow/spare/eoc_partition.clusters.tsv``
and ``flow/spare/eoc_top.clusters.tsv``. The stage, ``flow/spare/stage.tcl``,
does the following on each level.

* The fillers are taken out and every start cell is locked. The 13 spares
  of each cluster are set down around the aim point and legalized, with
  placement blockages over the start's clock wires on Metal2 within 80 um,
  so that no spare pin lies under a clock wire. Each cluster's ties are
  then set down in the middle of the spares they serve, eight inputs at
  most, and legalized.
* Every start net is set ``FIXED`` while the tie nets are routed. The
  detailed router never rips up a fixed wire, so it routes the tie nets
  around the start's wires. Where the held wires shut a spare pin in, the
  router stops before routing (DRT-0073), and the stage frees the signal
  nets with Metal2 or Metal3 wire within 1 um of that pin and routes again.
  Clock nets are never freed. After routing every start net is set
  ``ROUTED`` again, shape for shape, so that an untouched net's DEF is
  byte-identical to the start's.
* Fillers go back, and the stage extracts, writes its figures and fails if
  a start cell was removed, moved or resized. ``make spare-report`` then
  compares the final DEF with the start's and fails if any clock net of the
  start has other wires.

The 1.1 change let the router reroute clock nets of the start. Of the 58
clock nets whose wires differ between 1.0 and 1.1, 11 gained pins (new
flops on leaves and new leaf drivers) and 47 kept their pins and were moved
by the router's repair passes around the new wires, as were 587 signal nets
with unchanged pins. Together they moved the mean latency by 12 to 24 ps;
the two shares were not separated. Holding the start's wires ``FIXED``
keeps the router off them in 1.2, and the stage adds no clock sink.

The verification sources of 1.2 are those of 1.1 with a second patch,
``eco/v1.2/verification.patch``, applied after the readback change by
``make spare-src`` into ``build/spare/src``. The patch touches the bench,
the reference model and the unit tests, never ``rtl/``. ``make eco-src``
takes only ``eco/*.patch``, so the ECO flow and its bench step read the 1.1
sources as before.

.. list-table::
   :header-rows: 1

   * - change
     - where it runs
     - what fails it
   * - every register of every partition written with its own value and read
       back: 40 mask words, all 256 walk entries, both split taps and the age
       limit (1,196 registers, 1,024 of them walk entries)
     - end of the bench's ``readback`` run
     - a register that reads back other than written
   * - the model's latest FIFO write of a hit requested in time is 1008
       periods after its leading count, as the specification's section Column
       pair gives, where the model had 1007
     - model tests, and ``model/gen_cases.py``, which writes the bound to
       ``tests/cases/stale_bounds.txt``
     - the model's own tests
   * - the unit test of the stale-hit rule reads the request limit and that
       bound from the model's file and expects the hit behind the other
       column to be written at that age
     - ``tests/unit/run_units.py``
     - the RTL and the model giving different ages

The full read-back costs about 1.4 ms of ring frames, because every register
takes a write, a snapshot and a READBACK read of 400 ns each. The ``readback``
run grows from 0.57 ms to 2.0 ms of simulated time, and its watchdog is set
to 4 ms. In sign-off's simulator that run took 32 s instead of 8 s, and the
bench's runs took 64 s in all, above the 40 s that sign-off advises for its
gate-level and mutant checks. The bench already has twelve runs, the most
that sign-off accepts, so the read-back could not become a run of its own.

We checked both new checks on bad inputs. With a copy of the RTL in which a
ring write of walk entry 0xA7 lands at 0xA6, the ``readback`` run of 1.2
failed on ``WALK[166]`` and ``WALK[167]`` of every partition, while the 1.1
bench passed the same copy. With the model set back to 1007, the stale-hit
unit test failed with "R4-1 behind the other column: written at age 1008,
expected a write at age 1007".

Version 1.3
-----------

Version 1.3 adds ``CONFIG_LOST`` (``STATUS`` bit 6) to the routed 1.2
partition as a metal-only fix, the way it would be made after first
silicon: every cell of 1.2, fillers included, stays where it is at its
size, and only wires, vias and the connections of spare cells change. The
top is the 1.2 top, unchanged. The RTL change is
``eco/v1.3/config_lost.patch`` and the bench and model change
``eco/v1.3/verification.patch``, both applied after the 1.1 and 1.2
patches by ``make metal-src`` into ``build/metal/src``::

   make metal-prove         # the fix table applied to the 1.2 netlist, proved against the 1.3 synthesis
   make metal-views         # the fix on the 1.2 partition and the 1.2 top around it, with their views
   make metal-equivalence   # the routed 1.3 netlist against the synthesis of the 1.3 RTL
   make metal-picture       # doc/images/eoc_partition_1.3_fix.png

The fix is written as a table, ``flow/metal/eoc_partition.fix.tsv``, of
instance, pin and net. It was drawn up from the 1.2 netlist: the cones of
``read_low`` bit 6, of ``replace`` and of ``accepted`` give the sample
strobe, the read hit, the ``READBACK`` decode and the byte-6 strobe as
existing nets, and the synchronizers' buffered copies give the two ready
levels. The specification's section Spare cells gives the gates. ``make
metal-prove`` applies the table to the 1.2 netlist as text
(``scripts/metal_netlist.py``) and proves it against the synthesis of the
1.3 RTL before any wire is drawn. The same proof of the unchanged 1.2
netlist fails.

The stage, ``flow/metal/stage.tcl``, reads the routed 1.2 database,
moves each listed pin to its net (new nets are named ``fix_*``), and
destroys the wires of every net that gained or lost a pin. Every other net
is set ``FIXED`` as in 1.2, and only the touched nets are routed. The clock
leaf that takes the new register is among them, and no other clock net is
freed. The stage fails on any antenna violation, since no diode can be
added, and on any cell that changed. ``make metal-report`` then compares the
final DEF with the 1.2 DEF, counts and names the new, rerouted and freed
nets, gives the new wire by layer, and fails on a changed cell, a clock net
that the table does not name, or a changed net that the stage did not
route.

The first table took the ready levels from the synchronizers' second
stages, which already drove eight pins each, and sign-off's fanout limit
of eight failed on both. The table now takes their buffered copies
(``eco_tap_net_52`` and ``eco_tap_net_10``), which carry the same levels.

In the partition's sign-off configuration the ``[frozen]`` table keeps
``base_layers``, placement, pins, outline and clock tree against the 1.2
DEF, with the used register excepted from the clock tree. Sign-off holds
the layers that ``layers`` lists, so that list names the supply layers
above the signal metals (TopVia1 to TopMetal2), which the fix must not
touch, and the signal metals and their vias are left free. The top's DEF
is the 1.2 DEF, copied and compared byte by byte, and sign-off refuses a
``[frozen]`` start that is the final layout itself, so the top is held
against the 1.2 netlist (ports, netlist, clock tree, logic) instead.
