Release 1.0 (r1.0)
==================

Version 1.0 is commit ``a3067ec`` (tag ``v1.0``). The release run took a
fresh clone of that commit, with ``build/`` a link to an empty folder, and
ran ``make release``: both levels from synthesis to GDS with their ECOs, the
views, both sign-off runs with ``--release``, the hand-off checks of the
standalone constraints, the block's views, every own target script, and the
gate-level scan and reset checks. It ended with exit 0 after 29 minutes 40
seconds (22:31:11 to 23:00:50 UTC on 2026-12-24, 15 cores, the flow pinned
at six threads). The local landing checks (``.ci/run`` on a clean clone of
the same commit, empty ``HOME``) ran beside it and passed 18 of 18 in 24
minutes.

Sign-off
--------

::

    SIGNOFF PASS eoc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eoc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports carry ``release: true``. The ``record`` check compared every
figure with ``runs/signoff.csv`` and found each equal to the recorded one,
but for the top's cell area in its last digit (3.3857e+05 against
3.3856e+05 um2).
The release bars leave the kit's extra DRC rules out at this size (590
rules ran at each level, against 862 in the sign-off runs p12 and t11).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, worst mode and corner
     - +0.010 ns (Gray output, slow)
     - +0.006 ns (``col_ack[5]``, slow)
   * - hold slack
     - +0.094 ns (FIFO SRAM address, fast)
     - +0.048 ns (Gray output ``gray_b[46]``, fast)
   * - placed cells
     - 32,715
     - 20,613
   * - die area
     - 1.930 mm2
     - 8.652 mm2
   * - power, workload, typical
     - 15.29 mW
     - 74.34 mW

Own checks
----------

.. code-block:: text

   eoc_partition: PASS, 0 faults, limit 5 ps        (make handoff)
   eoc_top: PASS, 0 faults, limit 5 ps
   38 passed, 0 failed                              (flat timing)
   108 passed, 0 failed                             (clock targets, slow and fast)
   20 passed, 0 failed                              (Gray)
   2 passed, 0 failed                               (IR sum)
   1 passed, 0 failed                               (clock slew)
   14 passed, 0 failed / 15 passed, 0 failed        (floorplan, partition / top)
   targets: all passed
   PASS  scan  eoc_partition: 8 chains, 0 failed, 940 edges of clk_scan
   PASS  scan  eoc_top: 36 chains, 0 failed, 940 edges of clk_scan
   PASS  reset  eoc_partition: 5307 of 5473 flops X before reset, 0 still X after reset
   PASS  reset  eoc_top: 23644 of 24446 flops X before reset, 0 still X after reset

The latency tests (640 requests, at most 6.99 cycles to the FIFO write, 5
cycles through the pass-through) passed within ``make targets``. The
figures are those of the README's targets table: flat timing worst +0.030
ns in setup and hold, insertion delay 3.746 / 1.586 ns, skew 0.360 / 0.183
ns, worst region 0.216 / 0.081 ns off its plan, 85.5 % of the ``clk_tdc``
registers gated, static drop 0.428 % (VDD) and 0.985 % (VSS).

Against the sign-off runs
-------------------------

The release run's final DEF files are equal byte for byte to those of the
sign-off runs p12 and t11, and KLayout's layout compare finds the GDS files
identical (they differ only in the time stamps of the GDS records). The
flow's final figures are those of the rows ``r1.0-release`` in the run
table: partition +0.003 / +0.050 ns, top +0.002 / +0.040 ns. The
partition's flow hold figure keeps the column inputs' extra 0.05 ns.

A first release run, on ``54c0612`` (the same design inputs, before the
documents were brought to these layouts), was stopped after its partition
had passed (``SIGNOFF PASS eoc_partition: 30 passed``, every recorded figure
equal), so that the release run would be made at the commit that carries
the documents.

Not covered
-----------

The strict antenna deck is not part of ``make release``. It ran on the same
layouts before the release (``runs/antenna-strict.rst``, no entry at either
level). ``make formal`` (the surviving mutants) ran on the main line at the
released RTL and passed, outside the release run. The DRC density rules
were not run, since the block carries no fill. The top's global route
reports overflow in the south-middle (about 2,600 tracks, where the lanes,
scan and clock ports meet the spine's logic), which detailed routing
resolves with no violation, so it was not pursued.
