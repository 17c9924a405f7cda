rfh_top, run 15: registered payload take, shift-clock gates, core-port clocks
==============================================================================

Run 15 is the first layout of the top after the changes that run 14's sign-off run asked for: the payload take
registered beside the arbiter, each partition's ``scan_clk`` pin driven from the ``clk_fab`` tree through a clock
gate, the ``coreK_`` ports timed against virtual clocks at the partitions' registers, and an ECO that repairs hold
in both modes. Its files are those of commit 6be9128, with the post-tree hook joining the shift-clock gates first, as
committed in c1a6df1. The flow ran from synthesis to GDS in one pass.

With the payload loop gone, the top met setup at SS (+5.8 ps) and hold (+5.0 ps) after the tree on the flow's
estimates. Routing then took 56 ps (-50.7 ps extracted before the ECO), and the ECO took 90 ps more. Its slew
repair buffered 1,067 nets over and into the partitions against crosstalk, which the flow had meant to turn off, and
the nets that it rerouted ran round the crowded spine. The worst paths are short
ones that routing stretched: the header pipeline's tile lookup, the payload address adder and the APB read mux.

.. code-block:: text

   worst slack max 5.78            (after the tree)
   worst slack max -50.74          (ECO, extracted, before its repairs)
   [INFO RSZ-0038] Inserted 1508 buffers in 1338 nets.
   routed: func slow setup wns -141.2 ps tns -15805.7 ps, hold wns 20.8 ps tns 0.0 ps
   routed: shift slow setup wns 643.1 ps tns 0.0 ps, hold wns 27.0 ps tns 0.0 ps
   routed: shift fast setup wns 802.2 ps tns 0.0 ps, hold wns 2.1 ps tns 0.0 ps
   routed: func slow clk_fab top registers: 17076, insertion mean 588.0 ps (570.4 to 631.5), skew 61.2 ps
   routed: 14989 hold buffers, 1377.8 um2, 9.50% of the cell area
   routed: hold buffers by chain: 5 at SRAM inputs, 0 behind SRAM outputs, 12344 at scan inputs, 1460 at partition pins and ports, 1180 others

The routed report's fast-corner hold of -23.4 ps on the core outputs came from timing both corners in one
session with the slow corner's core-port latency, 129 ps too late at FF. The report now moves those checks to the
fast corner's latency as the repairs do. Shift mode meets hold with the gates in place (run 14: -250.7 ps at SS).

The skew of the top's registers, 61.2 ps at SS, is a tail of gated branches. 99% of the registers lie within
575 to 614 ps. The frame table's slot gates and the header banks' tracker and line gates put theirs up to 631 ps.

.. list-table:: Runs 14 and 15, routed report
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - ``clk_fab`` setup at SS
     - -246.6 ps (pin-based core ports), -125.6 ps on ``clk_fab``
     - -141.2 ps, all on ``clk_fab``
   * - shift hold at SS / FF
     - -250.7 / -153.4 ps
     - +27.0 / +2.1 ps
   * - skew of the top's registers at SS / FF
     - 61.7 / 51.2 ps
     - 61.2 / 47.2 ps
   * - hold buffers
     - 7.53%
     - 9.50%
   * - cells, SLVT
     - 93,803, 9.8%
     - 96,384, 12.5%

Run 16 sets the crosstalk part off in the database, aims the repairs after the tree 40 ps above the limit, moves
late clock gates to earlier tree nets and carries the new grid of the tag stack. Not run on run 15: the sign-off
command, flat timing, the scan flush and the IR check.
