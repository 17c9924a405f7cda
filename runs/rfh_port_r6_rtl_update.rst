rfh_port, run 6: the flow on the RTL of twelve tiles in flight
==============================================================

The partition's RTL changed again after run 5 (twelve tiles in flight, padding beats dropped on arrival):
18,267 cells after synthesis, 7,911 registers, area 3,523 um². The flow ran from synthesis with the
settings of run 4, on the same outline as run 5 (116.694 x 58.320 um of core, 62.5% after placement),
and the feed points of the sign-off configuration came out the same.

.. code-block:: text

   routed: func slow setup wns 68.3 ps tns 0.0 ps, hold wns 18.1 ps tns 0.0 ps
   routed: func fast setup wns 393.3 ps tns 0.0 ps, hold wns 5.6 ps tns 0.0 ps
   routed: func slow clock clk_fab: 7444 registers, insertion mean 183.2 ps (173.9 to 191.4), skew 17.5 ps
   routed: func fast clock clk_fab: 7444 registers, insertion mean 104.6 ps (97.3 to 111.9), skew 14.7 ps
   routed: func slow clock clk_dec: 467 registers, insertion mean 243.4 ps (239.7 to 247.7), skew 8.0 ps
   routed: func fast clock clk_dec: 467 registers, insertion mean 144.5 ps (139.0 to 148.8), skew 9.9 ps
   routed: shift slow setup wns 546.0 ps tns 0.0 ps, hold wns 24.0 ps tns 0.0 ps
   routed: shift fast setup wns 751.8 ps tns 0.0 ps, hold wns 6.2 ps tns 0.0 ps
   routed: 22553 cells, area 4493.4 um2, RVT 21206, LVT 1020, SLVT 327 (1.4%)
   routed: 2279 hold buffers, 176.2 um2, 3.92% of the cell area
   shift_exceptions: 687 register inputs reached from the other tree, 38 of them on flops in no chain

Global routing ended with one edge over its adjusted capacity by one track, with free tracks on it, and
detailed routing with no violation. The chains hold 425, 2,468, 2,467 and 2,467 flops.

Sign-off
--------

``signoff run signoff/rfh_port.toml --only slack,electrical --out build/rfh_port/signoff_se_r6 -j 6``
passed both checks (setup slack 77.1 ps, hold slack 5.8 ps). The whole run, with ``--record``, renewed
``runs/signoff.csv``:

.. code-block:: text

   FAIL  bench        14 of 15 items passed
           fail pending/run/test=reset_port: nothing fails under the pending row rfh_port:bench:run/test=reset_port: remove the row
   FAIL  coverage     3 of 4 items passed
           fail pending/*: nothing fails under the pending row rfh_port:coverage: remove the row
   FAIL  gatesim      20 of 21 items passed
           fail pending/*: nothing fails under the pending row rfh_port:gatesim: remove the row
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   OPEN  rtl          0 of 1 items passed
   PASS  slack, electrical, clocks, sdc, constrained, exceptions, crossings, equiv, structure, design,
         size, placement, grid, routing, lvs, drc, power, ir, parasitics, corners, lock
   SIGNOFF FAIL rfh_port (not signed off): 21 passed; failed: bench, coverage, gatesim; open: mutants, rtl

With this RTL the testbench, coverage and gate simulation pass on both netlists, and these three checks
failed only on the rows that run 5 had left in the pending list. The rows were removed after the run, and the
mutant row then stated the catch rate. The whole run on the rebuild later passed every check (record "rfh_port,
sign-off of run 6").

.. list-table:: Sign-off figures, runs 5 and 6 (the rebuild's from the record "rfh_port, sign-off of run 6")
   :header-rows: 1

   * - figure
     - run 5
     - run 6
     - run 6, rebuild
   * - setup slack, func, SS
     - 60.2 ps
     - 77.1 ps
     - 61.8 ps
   * - hold slack, func and shift, FF (SS)
     - 4.4 ps (not recorded)
     - 5.8 ps (22.2 ps)
     - 4.7 ps (not recorded)
   * - ``clk_fab`` mean arrival, SS / FF
     - 185.7 / 106.6 ps
     - 181.1 / 103.7 ps
     - 181 / 104 ps
   * - ``clk_dec`` mean arrival, SS / FF
     - 252.1 / 148.7 ps
     - 239.4 / 142.8 ps
     - 247 / 147 ps
   * - clock skew figure, clock slew at the registers
     - 60.7 ps, not recorded
     - 50.0 ps, 32.6 ps
     - 53.8 ps, 31.6 ps
   * - power, worst supply drop
     - 2.78 mW, 0.11%
     - 2.68 mW, 0.79 mV (0.11%)
     - 2.82 mW, 0.83 mV (0.12%)
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
     - DRC check passed, 0
   * - cell area, placed cells, utilisation
     - 4,521 um², 22,756, not recorded
     - 4,493 um², 22,553, 66.4%
     - 4,500 um², 22,497, 66.5%
   * - die
     - not recorded
     - 121.014 x 60.480 um
     - 121.01 x 60.48 um
   * - testbench figures
     - not recorded (the port-reset run failed)
     - 16 cycles per tile, channel busy 100%
     - not recorded

The hold slack at the fast corner (5.8 ps) is the repair's margin and little more, and shift-mode hold
after the clock tree rests on it, since later stages repair the functional mode alone.

Rebuild on packed register arrays
---------------------------------

During the whole run the partition's register arrays were rewritten as packed vectors (commit 080fd72),
so that the sign-off RTL reader builds flip-flops in place of memory cells. The netlist keeps its 7,911
registers. The RTL checks of the run may have read either version. The flow then ran again from
synthesis, and the rebuild's routed report reads:

.. code-block:: text

   routed: func slow setup wns 54.6 ps tns 0.0 ps, hold wns 22.8 ps tns 0.0 ps
   routed: func fast setup wns 393.5 ps tns 0.0 ps, hold wns 5.7 ps tns 0.0 ps
   routed: shift fast setup wns 748.2 ps tns 0.0 ps, hold wns 4.4 ps tns 0.0 ps
   routed: func slow clock clk_fab: 7444 registers, insertion mean 183.1 ps (174.0 to 192.5), skew 18.5 ps
   routed: func slow clock clk_dec: 467 registers, insertion mean 251.2 ps (247.7 to 254.4), skew 6.6 ps
   routed: 22497 cells, area 4500.1 um2, RVT 21330, LVT 917, SLVT 250 (1.1%)
   routed: 2287 hold buffers, 176.9 um2, 3.93% of the cell area

``--only slack,electrical`` passed on it (setup slack 61.8 ps, hold slack 4.7 ps). Global routing ended
with two edges over their adjusted capacity, none short of tracks, and detailed routing with no
violation. The picture in this folder shows the rebuild.

``--only rtl`` on the rebuild passed the RTL check itself (6 of 7 items, 206 of 24,005 compare points
resting on random cycles) and failed only on the pending row, which was then removed. The whole sign-off run
on the rebuild, with ``--record``, later passed every check (record "rfh_port, sign-off of run 6").
