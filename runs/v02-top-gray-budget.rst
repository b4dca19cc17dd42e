Top: count B against its budget with the 2.0 RTL (v02)
=======================================================

Run v02 closes the top's sign-off timing of 2.0 with the 2.0 RTL. The
partition was not touched: its ``6_final.def`` has the same SHA-256 before and
after every try (``1f630a71...6d91``). Each try rebuilt the top from the tree
stage on (``make v2-views``) and was judged by sign-off's slack, electrical,
clocks and sdc sections alone. No whole sign-off run was made. The figures
before are those of the whole run ``top-2.0`` of the same layout.

Cause
-----

The whole run failed one item, the functional mode's setup at the slow corner:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.045437 ns (at least 0), g_partition[2].u_partition/gray_b[5] to gray_b[29]; 13 of 391 endpoints miss, by 0.3555 ns in all

The Gray budgets count from the top register that sign-off's SDC helper
picks near the mean clock arrival of the top's ``clk_tdc`` registers, here
``u_counters.g_group[1].u_group.hit_count[9][16]``. Count B leaves on the
falling edge, which reached that register 3.446 ns after the edge, while the
count left the partition's pin 2.961 ns after the partition's clock pin (1.577
ns). The top's lines aim at 1.05 times the partition's register mean behind
the pin, and that mean fell from 1.9649 ns in 1.3 to 1.9212 ns in 2.0, which
took 0.046 ns off the aim. The same output of partition 0 (``gray_b[5]``)
passed in 1.3 with 0.187 ns, and the worst Gray endpoint with 0.083 ns. Of
the 0.226 ns that this output lost, 0.046 ns is the aim. The rest was not
broken down between the partition's output arc, the trunk and the edge at the
reference register.

Fix
---

With ``V2_LAYOUT=1`` the top's lines aim a fixed amount later
(``LINE_AIM_LATE``, top level only). The tree stage reads it as a variable
that reruns the stage, and without it the aim is exactly that of 1.0 to 1.3.
Two amounts were tried:

.. list-table::
   :header-rows: 1

   * - try
     - extra aim (slow)
     - reference register, rising edge
     - worst count B setup
     - func hold, fast
     - shift hold, fast
     - reset to the partitions, setup
   * - before
     - 0
     - 3.425 ns
     - -0.0454 ns
     - 0.1066 ns
     - 0.0898 ns
     - 0.142 ns
   * - 1
     - 0.065 ns
     - 3.506 ns
     - 0.0657 ns
     - 0.0777 ns
     - 0.0641 ns
     - 0.088 ns
   * - 2
     - 0.045 ns
     - 3.460 ns
     - 0.1322 ns
     - 0.0846 ns
     - 0.0669 ns
     - 0.226 ns

Try 2 is kept, and the committed flow rebuilds its top with the same
``6_final.def`` (SHA-256 ``8b9f1500...c845``). Its count B margin is larger than that of try 1 although its
reference comes earlier, because sign-off picked a register in counter group
3 whose falling edge comes 0.150 ns after its rising edge (0.021 ns for the
register picked before).

Results
-------

Worst slack of each mode and corner, from sign-off's timing sections:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - -0.0454 ns
     - 0.0189 ns
     - 0.3657 ns
     - 0.3422 ns
   * - func, typical
     - 0.0679 ns
     - 0.0679 ns
     - 0.2255 ns
     - 0.2102 ns
   * - func, fast
     - 0.0959 ns
     - 0.0960 ns
     - 0.1066 ns
     - 0.0846 ns
   * - shift, slow
     - 6.1112 ns
     - 6.1795 ns
     - 0.3659 ns
     - 0.3243 ns
   * - shift, typical
     - 7.2593 ns
     - 7.2868 ns
     - 0.1948 ns
     - 0.1641 ns
   * - shift, fast
     - 7.8702 ns
     - 7.8809 ns
     - 0.0898 ns
     - 0.0669 ns

The worst setup after the fix is the bound on ``col_ack`` from the partition's
pin to the port (0.0189 ns at the slow corner), which the clocks do not move.
The slack, electrical, clocks and sdc sections all passed.

Open
----

* ``make v2-clock-targets V2_TARGETS_FROM=flow`` passes 106 of 108 items,
  before and after the fix. The two that fail are ``top_counter_gates`` at
  both corners (1.831 to 2.293 ns at the slow corner before, 1.834 to 2.332
  ns after, against a plan of 2.86 ns), since the plan's figures were taken
  on the 1.3 RTL without the bank gates.
* The count B margin rests on the falling edge at whichever register sign-off
  picks. A register whose falling edge followed its rising edge by 0.02 ns
  would leave count B with about 0.0 ns, and any change to the top's layout
  can change the pick.
* The short counter group line of partition 0 (``clk_tdc_gated_0``) swings
  between 2.75 and 3 stages in the tree stage's rounds and stops 0.037 ns
  after its aim.
* Only the tree stage of the 1.0 top was rerun, on the placed 1.0 layout of
  the main build, once with the scripts before the fix and once after. Both
  wrote the same ``4_cts.odb`` as the one that build held (SHA-256
  ``61c6e341...b73c``). The 1.1 to 1.3 makefiles run no tree stage of their
  own, and no version was rebuilt to its final DEF.
