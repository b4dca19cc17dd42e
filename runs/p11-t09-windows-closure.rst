Both levels: windows shared out again, flow closed on the 58 % outline (p11, t09)
==================================================================================

Runs p11 and t09 take both levels through the whole flow on the 58 %
outline (partition 1616.64 x 1179.36 um, block 6538.56 x 1307.88 um) after
the budgets of the north windows were shared out again between the levels.
The sign-off runs on the final layouts have a record of their own.
Each row below is one rebuild of both levels at six threads (about two
minutes each) followed by flat timing on the flow's outputs
(``make flat-timing`` with the eco netlists and SPEF). Figures are the flow's
own at the ECO stage, which times output budgets as sign-off does.

.. list-table::
   :header-rows: 1

   * - rebuild
     - change
     - partition setup / hold
     - top setup / hold
     - flat timing
   * - A (``d35e2ac``)
     - starting point
     - +0.017 / +0.050 ns
     - -0.311 / -0.013 ns
     - not run
   * - B
     - Gray share 1.15 / 0.25 ns, top registers at the partition's measured
       register mean
     - +0.008 / -0.017 ns
     - -0.007 / -0.008 ns
     - 37 of 38, shift hold at ``col_req`` -0.034 ns (fast)
   * - C
     - ``col_req`` 0.9 ns in the partition, ``col_ack`` port buffers buf_2
     - +0.014 / +0.088 ns
     - -0.040 / +0.085 ns
     - 37 of 38, ``bm_out[123]`` -0.074 ns (slow)
   * - D
     - hold buffers on failing top paths taken out at the ECO
     - +0.014 / +0.088 ns
     - -0.005 / +0.085 ns
     - 37 of 38, ``bm_out[113]`` -0.039 ns
   * - E
     - the same on the partition too, and on paths within 0.05 ns
     - +0.052 / +0.074 ns
     - -0.998 / +0.081 ns
     - 36 of 38, top reset to partition 0 -0.998 ns
   * - F (``87bb023``)
     - E undone at the partition; top paths within 0.3 ns
     - +0.014 / +0.088 ns
     - +0.002 / +0.085 ns
     - 37 of 38, ``bm_out[19]`` -0.032 ns
   * - G (``715dd67``)
     - buffers that the repair keeps are passed over; trimmed again after
       the hold repair
     - +0.014 / +0.088 ns
     - +0.016 / +0.085 ns
     - 38 of 38, worst +0.018 ns (``bm_out[26]``, slow)

Gray window
-----------

At A the top missed the late edge of the Gray counts by 0.311 ns. The path
from ``g_partition[2].u_partition`` to ``gray_b[35]`` showed two causes. The
top's ``sg13g2_buf_1`` port buffer alone took 0.165 ns of the 0.1 ns that
the partition left, and the top's delay lines had been set to a fixed
1.89 ns behind the partitions' pins, while the partition's register mean
at the slow corner was 1.79 to 2.01 ns depending on the build. The
partition now keeps 1.15 ns of the 1.4 ns window and leaves 0.25 ns to the
top (``constraints/eoc_partition.func.sdc``), and its views write the
registers' mean latency per clock and corner
(``eoc_partition_means_slow.txt``), which the top's tree stage reads to set
its lines. From B on the Gray paths pass at both levels and in flat timing
at both corners.

Column request
--------------

At B the flat run missed shift-mode hold into the request synchronizers by
0.034 ns at the fast corner, while the partition's flow stopped 0.017 ns
short of its hold target there. The partition's worst setup path showed
why: ``col_req[0]`` reaches the first synchronizer stage through a 0.324 ns
hold buffer and a 0.113 ns input buffer, with 0.006 ns of wire, and the scan
flop's setup takes 0.347 ns of the 0.8 ns bound. The stage sits under its
pin, as it should, so only the bound could move. It is 0.9 ns now (the
top's 0.15 ns on top of it, and 4.65 ns left to the periphery), and at C
the partition meets hold with its 0.05 ns margin and the flat run passes
this item (+0.090 ns slow, fast passing).

The flat run also showed where the 0.067 ns between the partition alone
and the assembled block comes from. The tester's reference register and
the capturing synchronizer share the top's 0.7 ns clock path to the
partition pin at the fast corner, which sign-off derates early for one and
late for the other. The partition's flow keeps that margin in its
constraints.

Pass-through output
-------------------

From C on, the top's worst path is ``bm_out`` from partition 3: the top's
hold repair at the tree and at global routing left two
``sg13g2_dlygate4sd3_1`` cells (1.47 ns at the slow corner) on each of many
``bm_out`` ports, where the extracted layout shows 1.11 ns of hold slack at
the fast corner with them. The ECO stage now takes a hold buffer out of a
path that misses setup, or meets it by less than 0.3 ns, when the path's
hold slack without it keeps 0.05 ns (``trim_hold_buffers`` in
``flow/lib/route.tcl``; 11 of them at D). At E the same
step on the partition moved the partition's views enough that the top's
placement built a reset tree to partition 0 that missed by 0.998 ns, so the
partition keeps its own hold buffers.

At F the flat run still missed ``bm_out[19]`` by 0.032 ns, behind four top
hold cells (0.88 ns at the slow corner). The ECO log showed two faults of
the step: it tried one buffer that the repair keeps as a port's own 360
times over, and the hold repair that follows it padded the same outputs
again, against about 1 ns of hold slack once it had finished. The step now
passes over a buffer it cannot take out, and runs once more after the hold
repair. At G both levels meet their flow targets and flat timing passes
all 38 items in both modes at both corners, the tightest being
``bm_out[26]`` at +0.018 ns (slow) and the request synchronizers in shift
mode at +0.058 ns (fast).

First sign-off runs
-------------------

The partition's whole run on the layout of G (``715dd67``, 18.5 minutes at
eight jobs) ended SIGNOFF PASS with setup +0.014 ns and hold +0.104 ns,
against +0.014 ns and +0.088 ns in the flow (the flow's hold figure keeps
the column inputs' extra 0.05 ns). The top's first run on G failed two
checks:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - slack, ``output_setup/func/slow``
     - ``scan_out[6]`` of partition 0 reached its port 0.738 ns after the
       6.45 ns bound, behind a ``sg13g2_buf_1`` and a ``sg13g2_buf_2``
       driving 170 fF and 288 fF. The flow's constraints removed that bound
       for the shift paths and never timed it.
     - the flow keeps the bound for chains that end in a functional domain
       (``constraints/eoc_top.flow.sdc``)
   * - placement, ``legal``
     - OpenROAD's ``check_placement`` stopped with a range error on the
       routed top. It passes once the band's region and group are removed.
     - the ECO stage removes the fence, which only steers placement, before
       the layout is saved
   * - (rebuild with the first fix)
     - the reset to partitions 3 and 0 missed by 0.616 ns: their
       ``rst_tdc_n`` pins hung at the far ends of the counters' reset tree,
       25 loaded ``sg13g2_buf_16`` from the synchronizer
     - a buffer of their own at the synchronizer before placement, so
       that the repair builds a separate chain
       (``flow/eoc_top/place.tcl``)

Rebuild H (``6578bb5``) with the three fixes meets the flow's targets at
+0.016 ns and +0.095 ns, and flat timing passes 38 of 38 (worst +0.019 ns at
``bm_out[20]``).

Sign-off on H
-------------

Both whole runs were made with ``--record``, which wrote their figures to
``runs/signoff.csv``: the partition at eight jobs in 18.5 minutes, the top
at ten jobs in 29 minutes (most of it DRC).

::

    SIGNOFF PASS eoc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS eoc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack (worst mode and corner)
     - +0.014 ns
     - +0.019 ns
   * - hold slack
     - +0.104 ns
     - +0.121 ns
   * - placed cells
     - 31,213
     - 20,034
   * - die area
     - 1.907 mm2
     - 8.552 mm2
   * - static IR drop
     - 0.234 %
     - 0.788 %

``make targets`` on the two runs' outputs then passed flat timing (38 of
38, worst +0.014 ns), the Gray spread, the IR sum, the floorplan and the
latencies, and failed ``clock-targets``: ten partition regions lie 0.310 to
0.503 ns after the plan at the slow corner (listed open). The flow's final
figures lay within 5 ps of sign-off's setup slack at both levels.

Not run
-------

Sign-off was not run on the layouts of A to F. Equivalence, gate-level
simulation and the clock targets were not rerun on them either. The strict
antenna deck was not rerun on H. Flat
timing at G ran on the flow's own eco netlists and SPEF, not on sign-off's
extraction.
