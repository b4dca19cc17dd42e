Top: routed, GDS and full sign-off (t07)
========================================

Run t07 (``433428a``) takes ``eoc_top`` to GDS on the routed partition of
p09, with ``make views LEVEL=eoc_top`` at eight threads in about two and a
half minutes: placement with port buffers, the placed ``clk_tdc`` H and its
delay lines, the tree below them, global route with antenna diodes beside
the partitions' inputs, detailed route, the ECO round and the GDS with the
four partitions' layouts merged in. The full sign-off run (17 minutes at ten
jobs) passes 29 checks and fails one item, ``electrical:port_buffers``,
which stands open as a ``tool:`` row (below). A second whole run on the
same layout with that row in ``signoff/pending`` ends SIGNOFF OPEN, with 30
checks passed and the recorded figures matched.

What the first runs found
-------------------------

The first full run of the routed top failed eleven checks. Each cause and
its fix:

.. list-table::
   :header-rows: 1

   * - finding
     - fix
   * - the partition views had ideal clocks, so their arcs left out the
       partition's 2 ns of insertion delay, and the top's tree and repairs
       worked against wrong figures
     - views written with the clocks propagated (``flow/abstract.tcl``)
   * - every trunk buffer drove a net of its own name, which stopped the
       netlist reader of seven checks
     - nets named ``..._clock``; the tree stage now stops on such a name
   * - 5,040 north nets without parasitics: the ports lay right on the
       partitions' pins, so no wire was drawn
     - partitions one row (3.78 um) below the north edge, each net a short
       Metal2 wire
   * - 41 lane ports straight on flops
     - a buffer at every port that meets the top's own logic (273)
   * - shift-mode hold at the column ports, -0.020 ns
     - delay lines set at the fast corner, ``clk_scan`` to the test mux by
       one buffer
   * - scan_in setup at slow, -0.049 ns, once the lines moved
     - functional ``scan_in`` budget of 0.5 ns (the chains carry nothing
       while ``scan_en`` is 0)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, func slow
     - +0.136 ns
   * - hold slack, func fast
     - +0.020 ns (``gray_b[24]`` from partition 2)
   * - hold slack, shift fast
     - +0.006 ns (``col_ack[26]``)
   * - clock latency / skew of the top's registers
     - 3.62 ns / 0.27 ns
   * - clock pin slew, typical
     - 57 ps
   * - static IR drop, VDD / VSS
     - 0.291 % / 0.150 %
   * - cells placed at the top
     - 14,571 (with 1,325 antenna diodes and 273 port buffers)
   * - power, typical workload
     - 71.45 mW, the four partitions' included

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 5057 ports meet logic with no buffer or pad between
   PASS  slack        48 of 48 items passed
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL eoc_top (not signed off): 29 passed; failed: electrical

The failing item names the 5,057 top ports that reach a partition pin with
nothing but antenna diodes on the net. Sign-off reads the partition as a cell
and counts its pin as logic, while inside the partition each of those pins
sits behind one buffer (the partition's own ``port_buffers`` item passes).
``scripts/check_port_buffers.py`` checks that on both final DEFs and passes
(5,057 ports, 1,377 partition pins). The item is listed in
``signoff/pending`` with a reason that starts with ``tool:``.

Open
----

The hold margins on the ports that join the partitions straight are thin:
+0.006 ns in shift and +0.020 ns at the Gray outputs, and a rebuild can move
them. The flow's own timer reads -0.125 ns at the eco stage on the Gray
outputs, because it takes the budget's reference register at its latest
arrival; that figure is listed in ``signoff/pending`` and is not used to
judge these ports. Flat timing of the whole block (``make flat-timing``)
misses the Gray window by 0.102 ns (slow, late edge) and 0.079 ns (fast,
early edge), and shift hold at the north ``col_ack`` ports by 0.257 ns,
where the full clock path's derates count.
