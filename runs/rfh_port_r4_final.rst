rfh_port, run 4: supply straps, shift budgets, sign-off
=======================================================

Run 4 is the layout handed to sign-off. It starts from the same RTL as run 3, with three changes.

Supply drop
-----------

Before the workload ran on the partition, the drop was estimated in a router session at the typical
corner. Every signal net toggled in a fifth of the ``clk_fab`` cycles, and every clock, gated ones
included, toggled at each edge. The grid was fed where the top's M7 straps cross the partition's M6 pins
(10.8 um apart). On the
layout of run 3, rebuilt after a small RTL change, the worst drop was 5.1 mV on VDD (0.73% of 0.7 V), at
the root buffers of the gated trees of the staging entries, which stand together near (47, 11) um. The M5
straps were put at 2.7 um, half the M6 pitch, which took the estimate to 3.7 mV (0.53%). Feeding M6
every 1.35 um in place of 10.8 um then moved it only to 3.5 mV, so what was left lay in the rails and
their vias under the clock buffers, not in the feed.

That estimate counted 22 mW. Sign-off, with the workload of the top's testbench, finds 2.7 mW, since the
gated trees of the FIFO and staging entries switch only when an entry is written, and a worst drop of
0.88 mV (0.13%) at the same feed points, within the partition's 0.3%.

Constraints
-----------

- Sign-off found the functional exception from the ``clk_fab`` registers to the ``core_`` outputs
  matching no path: the pixel FIFO now drives its row port from a register on ``clk_dec``. It was
  removed.
- In shift mode the ``core_`` and ``hub_`` inputs had a minimum delay of 0 against the mean arrival of
  all registers, which the ``clk_fab`` tree sets, so the repair added up to six hold buffers on each
  ``core_`` input towards the ``clk_dec`` registers. These inputs reach only D pins, which shifting does
  not select, and change half a scan period after the edge like every port. Their minimum delay is now
  the same 5 ns, and the sign-off configuration's port entries say so. The chain inputs keep 0.
- The hold exceptions of shift mode lie inside one clock. ``make rfh_port-shift-exceptions`` proves on
  the routed netlist that the 539 register inputs they cover are D pins of scan flops whose SE follows
  ``scan_en`` or pins of the 38 synchronizer flops, which feed nothing that shifting selects. It fails
  when one SE pin is tied low.

Result
------

.. code-block:: text

   routed: func slow setup wns 54.8 ps tns 0.0 ps, hold wns 19.0 ps tns 0.0 ps
   routed: func fast setup wns 386.1 ps tns 0.0 ps, hold wns 5.2 ps tns 0.0 ps
   routed: func slow clock clk_fab: 7110 registers, insertion mean 187.9 ps (175.9 to 195.9), skew 20.1 ps
   routed: func fast clock clk_fab: 7110 registers, insertion mean 107.9 ps (97.5 to 115.3), skew 17.8 ps
   routed: func slow clock clk_dec: 467 registers, insertion mean 250.9 ps (244.8 to 256.1), skew 11.3 ps
   routed: func fast clock clk_dec: 467 registers, insertion mean 149.5 ps (143.4 to 152.3), skew 8.9 ps
   routed: shift slow setup wns 556.4 ps tns 0.0 ps, hold wns 19.0 ps tns 0.0 ps
   routed: shift fast setup wns 756.0 ps tns 0.0 ps, hold wns 5.2 ps tns 0.0 ps
   routed: 22226 cells, area 4353.3 um2, RVT 21549, LVT 647, SLVT 30 (0.1%)
   routed: 2626 hold buffers, 204.4 um2, 4.70% of the cell area

.. list-table:: Runs 3 and 4
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - setup slack, func, slow (ps)
     - 41.9
     - 54.8
   * - hold slack, func and shift, fast (ps)
     - 4.3
     - 5.2
   * - hold buffers (share of cell area)
     - 2,390 (4.26%)
     - 2,626 (4.70%)
   * - worst supply drop, estimate without the workload
     - 0.73%
     - 0.62%

The ``clk_fab`` tree reaches the registers 188 ps after the pin at the slow corner, 32 ps short of the
partition's 220 ps share in the specification, because LVT buffers build it (run 1). The top must balance its partition
pins to the measured figure, which the views carry. Global routing ended with no overflow, and detailed
routing with no violation.

Sign-off
--------

The whole run was made as ``signoff run signoff/rfh_port.toml --out build/rfh_port/signoff_full -j 6
--record``, once the partition's design description and the top's testbench were in place. It wrote the
first row of ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  crossings    9 of 9 items passed
   ERROR rtl          0 of 1 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        14 of 14 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   ERROR mutants      0 of 1 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      0 of 20 items passed
   SIGNOFF FAIL rfh_port (not signed off): 23 passed; failed: mutants, gatesim, rtl

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS (worst of all modes and corners)
     - 65.5 ps
   * - hold slack, func and shift, FF
     - 5.0 ps (SS 18.9 ps, TT 14.8 ps)
   * - ``clk_fab`` mean arrival at the registers, SS / TT / FF
     - 185.8 / 134.8 / 106.9 ps
   * - ``clk_dec`` mean arrival at the registers, SS / TT / FF
     - 246.6 / 182.6 / 147.5 ps
   * - clock skew, largest
     - 57.1 ps
   * - clock slew at the registers, typical
     - 32.1 ps
   * - power with the workload
     - 2.71 mW
   * - worst supply drop
     - 0.88 mV (0.13%)
   * - DRC markers judged, router violations
     - 0, 0
   * - placed cells, cell area, utilisation
     - 22,226, 4,353 um², 66.8%
   * - die
     - 118.8 x 59.4 um

The three failures are not in the layout. Gate simulation fails the same way on the synthesized and on
the routed netlist: from an all-ones start every run stops at time 0 on an AXI burst at ``ffffffffe0``
of the top's payload side, and ``test=reset_port`` also fails from two random starts (port 2 sees an
unexpected row 5 of tag 4002). The mutant check stops because ``test=reset_port`` already fails on the
RTL as Yosys reads it. The RTL check stops in its reader: read_slang leaves ``$mem_v2`` cells for the
partition's register arrays, and the fallback reader rejects the package import in the header of
``rfh_port``. Each has a row in the pending list.

The hold slack of 5 ps at the fast corner is the repair's margin and no more, and shift-mode hold after
the clock tree rests on it, since later stages repair the functional mode alone. The run's skew figure
(57.1 ps) was not traced to its clock. The routed report measures the spread of register arrivals as
20 ps on ``clk_fab`` and 11 ps on ``clk_dec`` at the slow corner, and the clocks check passed with the
port registers within 11 ps of the mean.
