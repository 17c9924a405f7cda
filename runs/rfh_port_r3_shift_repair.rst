rfh_port, run 3: shift mode in the repair
=========================================

Run 2 left shift-mode hold missed by 11 ps at the fast corner, on the ``core_`` inputs into the request
FIFO. The functional constraints that the repair reads count these inputs from the ``clk_dec`` mean, and
shift mode counts them from the mean of all registers, about 46 ps earlier, so no functional margin
covered the difference.

Fix
---

The post-tree hook now builds the shift mode beside the functional one, with its own scenes at the slow
and the fast corner, and reads the committed shift constraints into it. The first mode of the session is
named ``func`` before the functional constraints are read again, because naming a second mode would
otherwise replace the one that the stage loaded. ``repair_timing`` then repairs setup and hold over the
four scenes together. Later stages load only the functional constraints, so shift hold after the tree
rests on the margin of this repair (5 ps).

Result
------

.. code-block:: text

   routed: func slow setup wns 41.9 ps tns 0.0 ps, hold wns 25.4 ps tns 0.0 ps
   routed: func fast setup wns 383.9 ps tns 0.0 ps, hold wns 4.3 ps tns 0.0 ps
   routed: func slow clock clk_fab: 7110 registers, insertion mean 192.0 ps (185.3 to 199.3), skew 14.0 ps
   routed: func slow clock clk_dec: 467 registers, insertion mean 247.7 ps (243.9 to 249.9), skew 6.1 ps
   routed: shift fast setup wns 753.9 ps tns 0.0 ps, hold wns 4.3 ps tns 0.0 ps
   routed: 21990 cells, area 4337.8 um2, RVT 21063, LVT 807, SLVT 120 (0.5%)
   routed: 2390 hold buffers, 185.0 um2, 4.26% of the cell area

Global routing ended with one edge over its adjusted capacity and a free track on it, and detailed
routing with no violation. The sign-off slack and electrical checks passed on this layout (setup slack
62.6 ps, hold slack 4.0 ps over both modes and three corners), and the input buffers on ``scan_clk`` and
the chain inputs cleared the port-buffer item.

A whole sign-off run on this layout, with the draft design description of the build folder in place of
the project's, passed placement, size, equivalence, crossings, routing, LVS, grid, corners, parasitics,
slack and electrical. It failed structure on 15 unread inputs, which the Interface chapter reserves
(request bits 63 to 55, tile header bits 31 to 26) and which the configuration now lists with that
reason. Bench, coverage, mutants, gate simulation, power and IR could not run without a testbench, and
the RTL check stopped in the RTL reader on the pixel FIFO's package import.

.. list-table:: Runs 2 and 3, routed report
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - setup, func, slow (ps)
     - 52.6
     - 41.9
   * - hold, func, fast (ps)
     - 5.2
     - 4.3
   * - hold, shift, fast (ps)
     - -11.0
     - +4.3
   * - hold buffers (share of cell area)
     - 2,042 (3.72%)
     - 2,390 (4.26%)
   * - SLVT share of cells
     - 0.3%
     - 0.5%
