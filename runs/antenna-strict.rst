Both levels: strict antenna check of the final GDS
==================================================

A gate whose protecting diode joins its net only through a higher metal is
charged unprotected while the lower metals are etched. Sign-off does not
see such a gate, and the kit's antenna deck passes it, since it credits a
diode joined at any layer (``signoff help closing``, section ihp-sg13g2).
We expect them on the nets that cross a partition's edge, because the
top's router knows the gates behind a partition pin only from the abstract.
``make antenna-strict`` runs the kit's deck on both final GDS files with
the edit given in those notes. The edited deck credits a diode at a layer
only once the net is joined up to that layer, and applies the limit
without diode (200 for the cumulative metal ratio) everywhere else.

.. code-block:: text

   make antenna-strict                      # build/eoc_partition/eoc_partition.gds, build/eoc_top/eoc_top.gds
   make antenna-strict ANTENNA_TOP_GDS=... ANTENNA_TOP_CELL=... ANTENNA_THREADS=4

The stricter copy of the deck is written to ``build/antenna`` from
``$PDK_ROOT`` at each run, and the report check
(``scripts/check_antenna.py``) lists every entry with its rule, cell,
location and cumulative ratio. A metal ratio up to 220 is listed as OPEN and
passes, because the notes allow that much over the limit of 200 on this
reading, which goes beyond the kit's own deck. Any other entry
fails, as do a missing or unreadable report and a report without the deck's
last rule (Ant.i), which means that the deck did not finish.

The check is seen to fail on ``make antenna-cases``, which is also a CI
step. Hand-written reports with one entry over 220 (274.2), one within the
allowance (210.4), a via entry, a truncated file, an unfinished run and a
missing file each give the expected verdict. Two small layouts built from
the kit's cells at run time test the deck edit itself. An inverter input on
400 um of Metal2 with a diode joined on Metal2 passes, and the same diode
joined only through a Metal3 bridge fails from Ant.b_Metal2 up, at a ratio
of 335.0. The kit's unedited deck passes that second layout.

Runs
----

The deck reads the GDS once, at its start. The present final layouts were
rebuilt twice while this record was made. The first pair of runs read them
as they stood when we started, with a top GDS of the same size to the byte
as this branch's own rebuild of ``148074f``, so we take both for the layout
of that commit. The second pair read the files rebuilt at 07:04 and 07:05,
with the new band of port buffers along the north edge.

.. list-table::
   :header-rows: 1

   * - layout
     - level
     - threads
     - run time
     - entries over 200
     - over 220
   * - ``148074f``
     - partition
     - 2
     - 406 s
     - 0
     - 0
   * - ``148074f``
     - top
     - 2
     - 918 s
     - 0
     - 0
   * - rebuilt at 07:04 and 07:05
     - partition
     - 1
     - 417 s
     - 0
     - 0
   * - rebuilt at 07:04 and 07:05
     - top
     - 2
     - 914 s
     - 0
     - 0

   * - this branch's rebuild of ``148074f``, ``make antenna-strict``
     - partition
     - 3
     - 373 s
     - 0
     - 0
   * - this branch's rebuild of ``148074f``, ``make antenna-strict``
     - top
     - 3
     - 807 s
     - 0
     - 0

``make antenna-strict ANTENNA_THREADS=3`` on this branch's build took
1,180 s for both levels and ended with exit 0:

.. code-block:: text

   antenna: eoc_partition took 373 s, klayout exit 0
   PASS antenna: eoc_partition.lyrdb: 0 entries at 0 gates, 0 over the allowance at 0 gates
   antenna: eoc_top took 807 s, klayout exit 0
   PASS antenna: eoc_top.lyrdb: 0 entries at 0 gates, 0 over the allowance at 0 gates

No entry was found at either level in any run, so nothing was over 220
and there was nothing to fix. The flow scripts are unchanged on this
branch, and the figures before and after are the same.

How close the layout comes
--------------------------

Zero entries say only that every ratio is under 200. To see the margin we
ran the same strict copy once more on this branch's rebuild of ``148074f``
with the metal limit lowered to 100 and the via limit to 10, through a
rule-value file in the build folder (``-rd drc_json_default``). The worst
cumulative metal ratio is 199.8 at both levels. Each gate shape is counted
once, at its highest ratio, and an inverter input counts as two shapes.

.. list-table::
   :header-rows: 1

   * - GDS, report cell
     - gate shapes over 100
     - over 150
     - over 180
     - over 190
     - worst ratio
   * - partition GDS, ``eoc_partition``
     - 981
     - 425
     - 95
     - 49
     - 199.8
   * - top GDS, ``eoc_partition``
     - 297
     - 95
     - 35
     - 19
     - 199.8
   * - top GDS, ``eoc_top``
     - 2,850
     - 1,366
     - 222
     - 98
     - 199.1

In the top's GDS the deck reports a gate in the ``eoc_top`` cell when its
net crosses a partition's edge. Of those 2,850 shapes, 2,700 lie inside the
partitions' outlines and 150 in the south band. The highest, at 199.1,
is a north input of each of the four partitions: the delay cell
``input6551`` on ``col_lead_phase[12]``. The
north inputs get no diode at the top, since they come straight from the die
edge. The worst partition-internal gate (199.8) is a scan flop of
``g_pair[1].u_pair.g_column[1].u_column``. The highest ratio in the south
band is 196.7, at the inverter ``rebuffer612``. A few lines of the report
check on that run:

.. code-block:: text

   FAIL Ant.b_Metal4: eoc_partition at (723.86, 274.98) um, ratio 199.8 (limit 100.0)
   FAIL Ant.b_Metal4: eoc_top at (4779.09, 1159.66) um, ratio 199.1 (limit 100.0)
   FAIL Ant.b_Metal4: eoc_top at (4898.16, 32.88) um, ratio 196.7 (limit 100.0)
   FAIL antenna: eoc_top.lyrdb: 13322 entries at 3147 gates, 13322 over the allowance at 3147 gates, worst ratio 199.8

We read the ratios stopping just short of 200 as the router's own check at
work, which takes the same limit of 200 from the technology LEF. The diodes that the top places before global routing
beside the partitions' south inputs and the loads of their outputs keep
the crossing nets inside the rule on the strict reading too.

Not run
-------

The flow was rebuilt in this branch's build folder at two threads
(``make gds`` and ``make abstract`` for the partition, ``make gds`` for the
top) while the decks ran, not at four. With no flow change there was no
rerun after a fix. Sign-off was not run. The strict deck is not part of
``make ci``, where the top alone would take about a quarter of an hour. The
kit's unedited deck was run only on the small case layout.

Final layouts
-------------

The deck was run again on the GDS files that were signed off last: the
partition of p12 (stale-hit RTL) and the top of t11 (450 um H with wide
wire), with ``make antenna-strict-partition ANTENNA_THREADS=2`` and ``make
antenna-strict-top ANTENNA_THREADS=3``:

.. code-block:: text

   antenna: eoc_partition took 484 s, klayout exit 0
   PASS antenna: eoc_partition.lyrdb: 0 entries at 0 gates, 0 over the allowance at 0 gates
   antenna: eoc_top took 1091 s, klayout exit 0
   PASS antenna: eoc_top.lyrdb: 0 entries at 0 gates, 0 over the allowance at 0 gates

Neither level has an entry, so there was nothing to fix. The margin run
with lowered limits was not repeated on these layouts.
