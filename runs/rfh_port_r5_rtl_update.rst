rfh_port, run 5: the same flow on the changed RTL
=================================================

The partition's RTL changed after run 4 (tracker, staging, unpacker and the top module of the
partition): 18,295 cells after synthesis, 7,909 registers, area 3,523 um². The flow ran again from
synthesis with the settings of run 4. The outline followed the synthesized area to 116.694 x 58.320 um
of core (62.6% after placement), and the chains grew to 425, 2,467, 2,467 and 2,466 flops. The feed
points of the sign-off configuration were written again from the routed database and came out the
same, since the M6 straps kept their rows and no further M7 strap reaches the wider die.

.. code-block:: text

   routed: func slow setup wns 52.8 ps tns 0.0 ps, hold wns 20.1 ps tns 0.0 ps
   routed: func fast setup wns 391.5 ps tns 0.0 ps, hold wns 4.9 ps tns 0.0 ps
   routed: func slow clock clk_fab: 7442 registers, insertion mean 187.3 ps (176.8 to 200.6), skew 23.8 ps
   routed: func fast clock clk_fab: 7442 registers, insertion mean 107.3 ps (99.5 to 117.6), skew 18.2 ps
   routed: func slow clock clk_dec: 467 registers, insertion mean 256.0 ps (249.7 to 263.0), skew 13.3 ps
   routed: func fast clock clk_dec: 467 registers, insertion mean 150.3 ps (145.4 to 153.8), skew 8.4 ps
   routed: shift slow setup wns 540.5 ps tns 0.0 ps, hold wns 20.1 ps tns 0.0 ps
   routed: shift fast setup wns 748.6 ps tns 0.0 ps, hold wns 4.9 ps tns 0.0 ps
   routed: 22756 cells, area 4520.5 um2, RVT 21627, LVT 844, SLVT 285 (1.3%)
   routed: 2470 hold buffers, 191.4 um2, 4.23% of the cell area
   shift_exceptions: 687 register inputs reached from the other tree, 38 of them on flops in no chain

Global routing ended with no overflow (the tightest spot at 101% of what detailed routing can fill) and
detailed routing with no violation.

Sign-off
--------

The whole run, ``signoff run signoff/rfh_port.toml --out build/rfh_port/signoff_full -j 6 --record``,
renewed ``runs/signoff.csv`` and ended as follows.

.. code-block:: text

   FAIL  bench        13 of 14 items passed
           fail run/test=reset_port: BENCH FAIL, after: [4819.050 ns] ERROR port 2: unexpected row 5 tag 4002
   ERROR coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      10 of 20 items passed
   OPEN  rtl          0 of 1 items passed
   PASS  slack, electrical, clocks, sdc, constrained, exceptions, crossings, equiv, structure, design,
         size, placement, grid, routing, lvs, drc, power, ir, parasitics, corners, lock
   SIGNOFF FAIL rfh_port (not signed off): 21 passed; failed: bench, coverage; open: mutants, gatesim, rtl

.. list-table:: Sign-off figures, runs 4 and 5
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - setup slack, func, SS
     - 65.5 ps
     - 60.2 ps
   * - hold slack, func and shift, FF
     - 5.0 ps
     - 4.4 ps
   * - ``clk_fab`` mean arrival, SS / FF
     - 185.8 / 106.9 ps
     - 185.7 / 106.6 ps
   * - ``clk_dec`` mean arrival, SS / FF
     - 246.6 / 147.5 ps
     - 252.1 / 148.7 ps
   * - clock skew figure
     - 57.1 ps
     - 60.7 ps
   * - power, worst supply drop
     - 2.71 mW, 0.13%
     - 2.78 mW, 0.11%
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - cell area, placed cells
     - 4,353 um², 22,226
     - 4,521 um², 22,756

The changed RTL now fails the port-reset run of the testbench itself, which stops the coverage and
mutant checks. Gate simulation passes every run on the synthesized netlist and fails every run on the
routed one. From an all-ones start the top's AXI port issues a burst with ID 15 at 0 ns, and the
port-reset run fails from two random starts. The equivalence check between the two netlists passes, so
the difference lies in how the two simulations start or run, and its cause was not found in this run.
These rows stand in the pending list, with the RTL reader's stop.

The hold slack at the fast corner (4.4 ps) is the repair's margin and no more. The skew figure of the
run (60.7 ps) was not traced to its clock. The routed report measures 24 ps on ``clk_fab`` and 13 ps on
``clk_dec`` over the register arrivals at the slow corner, and the clocks check passed.
