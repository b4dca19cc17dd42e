Both levels on the stale-hit RTL (p12, t10)
===========================================

Runs p12 and t10 take the RTL of ``2caf95d``, which adds the stale-hit rule
of design-review case R3-1, through the whole flow and both sign-off runs.
The rule adds 779 synthesized cells to the partition (23,895 against
23,116), and the floorplan script derives a slightly larger outline from
the synthesized area: partitions of 1626.24 x 1186.92 um (1.930 mm2) and a
block of 6576.96 x 1315.44 um.

What the rebuilds found
-----------------------

.. list-table::
   :header-rows: 1

   * - rebuild
     - finding
     - fix
   * - partition, first
     - the pair arbiter's FIFO write enable, now behind the stale decision,
       missed by 0.010 ns at the flow's ECO (an ``and4_2`` driving 178 fF)
     - setup repaired at the ECO with 0.03 ns in hand: +0.001 ns
   * - partition sign-off, first
     - ``output_setup/func/slow`` failed at ``gray_b[10]`` by 0.021 ns, on a
       path with a 0.288 ns hold delay cell that the early edge no longer
       needed
     - hold buffers on paths within 0.05 ns of setup taken out at the ECO
       where hold keeps 0.05 ns (31 of them); ``--only slack`` then read
       +0.010 ns
   * - top, first
     - the reset to partitions 0 and 3 missed by 0.552 and 0.298 ns: 22
       ``sg13g2_buf_16`` from the synchronizer to partition 0's pin, and the
       partition's setup at the pin rose from 1.244 to 1.304 ns
     - placement's setup repair weighs area at 20 per period
       (``set_opt_config -area_per_period``): +0.002 ns at the ECO

Sign-off
--------

::

    SIGNOFF PASS eoc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS eoc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition (p12)
     - top (t10)
   * - setup slack
     - +0.010 ns
     - +0.006 ns
   * - hold slack
     - +0.094 ns
     - +0.095 ns
   * - placed cells
     - 32,715
     - 21,233
   * - utilization
     - 58.5 % routed
     - 
   * - lines / branches
     - 99.7 % / 99.6 %
     - 99.5 % / 99.4 %
   * - mutants, all / control
     - 96.7 % / 100 %
     - 100 % / 95 %

Flat timing on the flow's eco outputs passed 38 of 38 items before the top's
sign-off run.

The top's first whole run was stopped once its ``gatesim`` check had failed
all 11 runs at both seeds: the column assertion ``stale_pop_alone`` fired at
10 ns in the top's gate-level bench, which simulates the partitions as RTL.
The bench runs every register from an arbitrary value for four ring periods
before the power-up reset, so that each reset synchronizer loads 1 and the
falling pins reach every domain as an edge. Holding the assertion off while
``rst_n`` is low did not change the result (``--only gatesim``, 22 failures
of 22 runs), since the column's own reset is still high from its
synchronizer's arbitrary start. The assertion states a property of reset
logic, so the bench now holds the design's assertions off (``$assertoff``)
until the power-up reset has been released and turns them on again
(``$asserton``) before the first test step. ``--only gatesim`` then passed
22 of 22, and the whole run above passed with it (36 minutes at ``-j 10``).

The placed cells count every instance of the final DEF less fill and decap
cells (21,233 at the top, 32,721 by the same count at the partition). The
top's worst setup item is ``output_setup/func/slow`` at ``col_ack[5]`` from
partition 0 (+0.006 ns), and its worst hold item ``hold/shift/fast`` at
``col_req[23]`` (+0.095 ns). ``min_period/func/slow`` at the partitions'
``clk_tdc`` pin, which the partition's timing model takes from its own
worst register-to-register path, leaves +0.006 ns.

Not run
-------

The strict antenna deck, flat timing on sign-off's outputs and the clock
targets were not rerun on these layouts. The hand-off views (``make
handoff``, ``make views-block``) were not rebuilt.
