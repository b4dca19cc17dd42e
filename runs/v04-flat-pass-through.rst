Top: pass-through outputs in flat timing (v04)
==============================================

Flat timing of the 2.0 block (run v03) missed one item, the late edge of
``bm_out[4]`` at the slow corner in functional mode:

.. code-block:: text

   FAIL flat/func/slow/setup/clk_tdc: worst slack -0.019 ns at bm_out[4]

Cause
-----

The path leaves partition 3's ``bm_out[4]`` register, whose clock arrives
3.551 ns after the edge, and reaches the port through a hold delay cell of the
top (``hold10732``, ``sg13g2_dlygate4sd3_1``), which takes 0.711 ns of it at
the slow corner. The top's own sign-off passed the same output with 0.094 ns,
since its budget counts from a top register near the mean of the top's
registers (3.71 ns with the late derate), while flat timing counts from the
block's mean register (3.539 ns). The top's output hold there was 0.89 ns at
the fast corner, so the cell was not needed. The ECO round's trimming of
hold cells had found it, but the buffer removal refuses a hold cell that
feeds a port buffer, and nine more cells on pass-through outputs were kept
for the same reason.

Fix
---

The power-recovery stage (``flow/power.tcl``) now swaps, at the top only and
after the recovery itself, each ``sg13g2_dlygate*`` hold cell on a path into
an output with under 0.3 ns of setup slack for ``sg13g2_buf_1``, and swaps it
back where the hold slack would fall under 0.1 ns. The recovery before it is
unchanged: it resized 1,090 cells and added 371 buffers, as in v03. The
partition's stage reran and gave the same ``6_final.def`` (SHA-256
``1f630a71...6d91``).

From the stage's log:

.. code-block:: text

   power: hold10732 from sg13g2_dlygate4sd3_1 to sg13g2_buf_1: setup slack 0.081 ns to 0.598 ns, hold slack 0.665 ns
   power: hold10745 from sg13g2_dlygate4sd3_1 to sg13g2_buf_1: setup slack 0.099 ns to 0.602 ns, hold slack 0.687 ns
   power: 10 hold cells before output buffers down to sg13g2_buf_1

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - v03
     - v04
   * - flat timing items
     - 37 of 38
     - 38 of 38
   * - flat worst ``clk_tdc`` setup, func, slow
     - -0.019 ns at ``bm_out[4]``
     - 0.0567 ns at ``gray_b[17]``
   * - flat worst hold (``u_ring.u_node.out_valid``, shift, fast)
     - 0.029 ns
     - 0.0179 ns
   * - clock targets
     - 108 of 108
     - 108 of 108
   * - top sign-off, ``bm_out[4]`` setup, func, slow
     - 0.094 ns
     - 0.615 ns
   * - top sign-off, ``bm_out[4]`` hold, func, fast
     - 0.890 ns
     - 0.679 ns
   * - top sign-off worst setup (timing sections)
     - 0.018868 ns (``col_ack``)
     - 0.007134 ns (``gray_b[17]``)
   * - top sign-off worst hold (timing sections)
     - 0.06689 ns
     - 0.064589 ns
   * - top DEF SHA-256
     - ``8b9f1500...c845``
     - ``1d6f1097...48d8``

The top's figures come from a sign-off run of the timing sections alone
(parasitics, electrical, corners, slack, clocks, exceptions, constrained and
sdc, all passed), and the flat and clock targets were run on that run's
netlist and parasitics with the partition-2.0 run's. A second run of the
layout sections (placement, structure, antenna, equiv, frozen, routing,
power, macros, ir, lvs, gatesim, levels) passed them all, and a run of
the drc section alone passed in 34 minutes, with
``power_mw`` 50.463 against 50.485 in v03; its ``goals`` check erred only
because that run had no bench figures. The whole sign-off of this layout
is part of the release run.

Open
----

* Count B's margin fell from 0.132 ns to 0.007 ns, which is still above the
  1.3 top's worst setup (0.0062 ns). The wires that were routed again moved
  the clock arrivals slightly, and sign-off's SDC helper now picks
  ``u_counters.g_group[0].u_group.hit_count[8][15]`` as the reference
  register in place of ``g_group[3]``'s ``hit_count[0][22]``. Its falling edge
  comes later against its rising edge. This is the weakness that run v02
  noted, and it was not addressed.
* With the flow's own parasitics (``make v2-targets V2_TARGETS_FROM=flow``)
  the clock target ``top_counter_gates`` at the slow corner misses by 0.001
  ns (2.321 ns against a plan of 2.020 ns, limit 0.3 ns). On sign-off's
  parasitics the same region spans 1.771 to 2.259 ns and passes with 0.249
  ns off. The targets count with sign-off's parasitics.
