Partition: the readback change as an ECO (e00, e01)
===================================================

Runs e00 and e01 take the released partition (``build/eoc_partition`` of
release 1.0, unchanged, ``make eco-base`` clean) through the functional ECO
of ``doc/eco.rst``. e00 applies the trial patch
``tests/cases/eco/trial_readback.patch``, e01 the readback change of
``eco/readback.patch`` (sha256 ``b8584905e728``). Both ran ``make eco-views
eco-equivalence`` at six threads for synthesis and layout, and gave the same
files again when repeated at that count (e00 compared byte for byte).

.. list-table::
   :header-rows: 1

   * - step
     - e00 trial
     - e01 readback
   * - sources and synthesis
     - 5 s
     - 5 s
   * - change finder
     - 13 s
     - 25 s
   * - ECO stage
     - 35 s
     - 62 s
   * - final files, report, GDS, abstract and views, SPEF
     - 21 s
     - 22 s
   * - equivalence
     - 7 s
     - 7 s

Cause and fix
-------------

The first layout of e01 ended with the new crossings into READBACK 1.7 ns
late. ``repair_timing`` had run on placement estimates, on which the released
``clk_tdc`` paths show misses that their extraction does not, and it gave up
(``RSZ-9960``) before it reached the new paths. The stage now repairs timing
on the extracted wires of a first route and routes the touched nets again.
The new crossings then meet (worst +0.003 ns on the ``col_req`` bounds,
which are released paths).

The first placement put each new gate at the plain mean of its neighbours,
which pulled the multiplexer's gates towards the ring node along the select
nets and gave 305,592 um of new wire. A star model weighted by 1/(pins - 1)
brought it to 273,481 um and the worst slack from -0.397 to -0.318 ns.

Results
-------

From ``build/eco/eoc_partition/eco.rpt`` and the stage's reports; slack from
the flow's timer on its own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - e00 trial
     - e01 readback
   * - setup slack, slow / fast corner
     - +0.003 / +0.375 ns
     - +0.003 / +0.375 ns
     - -0.318 / +0.375 ns
   * - hold slack, slow / fast corner
     - +0.248 / +0.050 ns
     - +0.248 / +0.050 ns
     - +0.251 / +0.050 ns
   * - cells added, removed, start cells moved
     - 
     - 192, 0, 0
     - 1,866, 0, 0
   * - start nets rerouted, new nets
     - 
     - 200, 192
     - 1,981, 1,866
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - longest scan chain
     - 684 flops
     - 699 flops
     - 712 flops
   * - mean ``clk_tdc`` register latency, slow corner
     - 1.9405 ns
     - 1.9423 ns
     - 1.9880 ns

The change finder of e01, from ``changes.rpt``:

.. code-block:: text

   endpoints_compared      18449
   endpoints_proved_equal  3555
   endpoints_undecided     0
   registers_new           47
   registers_changed       110
   cone_cells              1214
   reused_nets             56

Sign-off runs on e01 (``signoff/eoc_partition_1.1.toml``):

.. code-block:: text

   PASS  placement    3 of 3 items passed, 16 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  frozen       4 of 4 items passed, 60 s
   PASS  routing      6 of 6 items passed, 155 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  crossings    13 of 13 items passed, 16 s
   FAIL  slack        41 of 42 items passed, 50 s
           fail setup/func/slow_1p08V_125C: -0.13566 ns (at least 0), g_pair[3].u_pair.g_column[1].u_column.u_hit_buffer.write_pointer[0]$_DFFE_PN0P_/Q to g_pair[3].u_pair.g_column[0].u_column.ev_drop$_DFF_PN0_/D; 6 of 11343 endpoints miss, by 0.564 ns in all

The frozen check counts 1,866 cells added, none removed, resized or moved,
and 3,827 nets rerouted (new nets included).

What failed or went unchecked
-----------------------------

e01 misses setup on released ``clk_tdc`` paths of ``g_pair[3]`` and
``g_pair[2]``. The loss is the coupling of the new wires, as the document
shows, and the repairs may not touch released cells. Spacing rules and
upper layers for the new nets were tried and dropped. The rest of sign-off
(bench, coverage, mutants, gate-level runs, DRC, LVS, power, electrical and
the other timing checks) was not run on either layout. The crossings check
failed at first on the new acknowledge synchronizers and READBACK's reads,
which the 1.1 configuration now lists. The scan
chains were traced from port to port, but no shift was simulated, and the
top was not built on the new views.
