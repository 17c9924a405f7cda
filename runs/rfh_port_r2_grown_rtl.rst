rfh_port, run 2: outline after the RTL grew, scan ports
=======================================================

The partition's RTL grew from 5,630 to 7,577 registers between runs (17,603 cells after synthesis, area
3,381 um²). The outline was sized from a fixed placed cell area of 3,262 um², so run 2 first placed the
new netlist into the old core at 82% and its chains were 2,356 flops long against a setting of 1,900.

Cause and fix
-------------

The outline now follows the synthesized area, times the ratio of placed to synthesized area that
placement showed (1.19, scan flops, taps and repair buffers), so that the core stays at 62% while the
RTL changes. The die became 118.314 x 59.130 um. The chain-length setting was raised to 2,600, since the
specification fixes four chains and leaves their length to the flow.

The fixes of run 1 were added: the resets count from the mean arrival in shift mode, the repair
constraints time the chain inputs from the mean arrival of the ``clk_fab`` tree, and the post-tree hook
puts an input buffer on ``scan_clk`` and on each chain input.

Result
------

.. code-block:: text

   routed: func slow setup wns 52.6 ps tns 0.0 ps, hold wns 26.6 ps tns 0.0 ps
   routed: func fast setup wns 379.8 ps tns 0.0 ps, hold wns 5.2 ps tns 0.0 ps
   routed: shift fast setup wns 753.6 ps tns 0.0 ps, hold wns -11.0 ps tns -525.4 ps
   routed: 21469 cells, area 4305.7 um2, RVT 20725, LVT 689, SLVT 55 (0.3%)
   routed: 2042 hold buffers, 160.3 um2, 3.72% of the cell area

Shift mode still missed hold by 11 ps at the fast corner, from the ``core_`` inputs to the request FIFO
entries. Shift mode counts every port from the mean arrival of all registers, which the ``clk_fab`` tree
sets, while the ``core_`` registers sit on the ``clk_dec`` tree behind the clock multiplexer, about
46 ps later at the fast corner. The functional repair counts these ports from the ``clk_dec`` mean and
cannot see the difference, which led to run 3.

.. list-table:: Runs 1 and 2, routed report
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - registers
     - 5,630
     - 7,577
   * - setup, func, slow (ps)
     - 66.5
     - 52.6
   * - hold, func, fast (ps)
     - 5.0
     - 5.2
   * - hold, shift (ps)
     - -54.5 (slow corner, chain inputs)
     - -11.0 (fast corner, ``core_`` inputs)
   * - hold buffers (share of cell area)
     - 2,271 (4.97%)
     - 2,042 (3.72%)
   * - cell area (um²)
     - 3,616
     - 4,306

The global-routing overflow and the detailed router's violation count of run 2 were not kept. No sign-off run of
run 2 is recorded.
