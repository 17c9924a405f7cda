rfh_top, run 1: scan, clock tree and a spine that global routing refused
=========================================================================

Run 1 is the first run of the top past placement. It takes the partition's routed views as they stood
when it started, swaps and stitches the top's own scan chains, builds the ``clk_fab`` tree with the SRAM
clock pins hung on it afterwards, and repairs setup and hold in both modes. Global routing then stopped on
congestion (GRT-0232). The figures below come from ``flow/rfh_top/routed.tcl`` on the tree's database with
the flow's placement estimates (``ESTIMATE=1``).

Scan
----

17,149 flops of the top became ``SDFH`` after the floorplan, and the 12 flops of the synchronizers stayed
as they were. After global placement the flops were cut into eight bands by height, one chain each, which
runs east through the upper half of its band and back west through the lower half, so that both ends lie
near the scan ports on the west edge. The 77 flops of the APB bridge's ``pclk`` side lead chain 32, and a
``DLLx1`` lockup latch clocked by the ``pclk`` tree joins them to the ``clk_fab`` flops. No chain holds a
synchronizer flop.

.. list-table:: Chains of the top
   :header-rows: 1

   * - chain
     - ports
     - flops
   * - 32
     - ``scan_in[32]``, ``scan_out[32]``
     - 2,144 (77 on ``pclk``, lockup latch, 2,067 on ``clk_fab``)
   * - 33 to 38
     - ``scan_in[33:38]``, ``scan_out[33:38]``
     - 2,144 each
   * - 39
     - ``scan_in[39]``, ``scan_out[39]``
     - 2,141

Clock tree
----------

The SRAM clock pins were taken off the net before the tree was built and hung on it afterwards, each behind
a buffer of its own on the tree net whose arrival put the pin about 50 ps ahead of the registers' mean at
the fast corner. ``scan_clk`` is a clock only in shift mode, where no tree had been built, so its long wires
to the root multiplexers and the partitions were buffered in that mode.

.. code-block:: text

   routed: func slow clk_fab top registers: 17076, insertion mean 500.4 ps (485.6 to 518.1), skew 32.5 ps
   routed: func slow clk_fab partition pins: 8, arrival 323.2 to 356.7 ps, with the partition's own 186.7 to 194.3 ps 509.9 to 551.0 ps
   routed: func slow clk_fab top registers and partition pins offset: skew 65.4 ps, latest 551.0 ps
   routed: func slow clk_fab SRAM clock pins: 20, 391.9 to 443.4 ps, 70.9 ps ahead of the top registers' mean
   routed: func fast clk_fab top registers and partition pins offset: skew 49.2 ps, latest 338.5 ps
   routed: func fast clk_fab SRAM clock pins: 20, 238.6 to 266.6 ps, 44.7 ps ahead of the top registers' mean

The tree builder balanced the partitions' pins against the earliest and latest paths of the partition's
view alike, so the partitions' registers land about 30 ps after the top's own. Moving each partition pin to
an earlier tree net, as the SRAMs are, was tried on the same tree: the four corner partitions, whose pins lie
far from the upper levels of the tree, came out later, not earlier, and the change was taken out.

Constraints
-----------

- In shift mode the resets were bounded from the mean arrival of ``scan_clk``, which the ``clk_fab`` tree
  puts 700 ps after the port, so ``rst_fab_n`` missed its one-period bound by 64 ps with a path of 219 ps.
  The bound is on the reset's own wire, so the reset inputs now count from the clock edge in both modes.
- The partitions' ``core_`` outputs leave on the ``clk_dec`` side. In shift mode that side is clocked about
  250 ps ahead of the mean of the top's registers, and the repair spent 17,500 hold buffers (10.2% of the
  cell area) on the outputs' hold without meeting it. The flow's repairs now leave that hold alone (a
  shift-mode copy of the constraints for the repairs only), and the miss stands for sign-off.
- In functional mode the same outputs miss setup by 197 ps. The timer counts the port budget from the
  ``clk_decK`` port, because the top has no register of its own on those clocks and the partition's
  registers are not seen through its view, so the partition's own 250 ps of ``clk_dec`` insertion falls
  into the 400 ps budget.

Global routing
--------------

The columns below are each layer's resource and demand in tracks, its usage, the largest overflow of a horizontal and
of a vertical edge, and the tracks over adjusted capacity.

.. code-block:: text

   M2             1258904        358578           28.48%             4 /  0 / 6462
   M4             1290638        532622           41.27%             3 /  0 / 6355
   M6              946813        502212           53.04%             3 /  0 / 19191
   Total          8612527       3270091           37.97%            10 / 10 / 32615
   [ERROR GRT-0232] Routing congestion too high.

Over the SRAM columns M6 is the only horizontal layer, and every bus that runs along the spine crosses
them. The SRAM grid had M6 straps at 2.7 um, twice the spine's density. They now keep the spine's 5.4 um,
and the M5 straps over the SRAMs stay at 2.7 um.

.. list-table:: Run 1 at the clock tree, placement estimates
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow (ps)
     - -197.1 (``core_`` outputs only; ``clk_fab`` met)
   * - hold, func, fast (ps)
     - 0.9
   * - hold, shift, fast (ps)
     - -131.3 (``core_`` outputs only)
   * - hold buffers
     - 9,375, 826 um², 6.08% of the top's cell area
   * - SLVT share
     - 11.0%
   * - overflow at global routing
     - 32,615 tracks over adjusted capacity, stopped

Not done: detailed routing, GDS, the routed report, the IR estimate and a sign-off run of the top. The figures above
are placement estimates at the tree.
