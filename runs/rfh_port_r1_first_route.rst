rfh_port, run 1: first route to GDS
===================================

The partition was taken from the placed database through the clock tree, global and detailed routing,
filler cells and the final database to a GDS, on the RTL of the day (19,027 cells after routing, 5,630
registers on the ``clk_fab`` tree). Timing after the tree is repaired at the slow and the fast corner
together, with the constraints read again once the tree is built.

Clock tree
----------

Three trees were built on the same placement and judged at the tree stage, before routing. The tree
builder left ``clk_dec`` unbalanced (path depth 1 to 8) until its skew was bounded. With RVT buffers the
``clk_fab`` insertion came out above the 220 ps share of the partition, and the hold repair that followed
needed close to 3,000 buffers, most of them on scan links between registers behind different clock gates.
LVT buffers shortened the tree by about 60 ps and its spread between gated branches with it, which more
than halved the hold buffers. The LVT tree with a 40 ps skew bound was kept.

.. list-table:: Trees at the tree stage (estimated wires, slow corner)
   :header-rows: 1

   * - tree cells
     - ``clk_fab`` latency (ps)
     - tree skew (ps)
     - registers apart, derates included (ps)
     - hold buffers
   * - RVT, no skew bound, hold margin 10 ps
     - 225.5 to 248.9
     - 23.3
     - not reported
     - 2,898
   * - RVT, 40 ps skew bound, hold margin 10 ps
     - 244.4 to 265.5
     - 21.1
     - 68.8
     - 3,528
   * - LVT, 40 ps skew bound, hold margin 5 ps
     - 182.4 to 196.1
     - 13.7
     - 47.3
     - 1,221

Result
------

Global routing left no edge short of tracks, and detailed routing ended with no violation after five
iterations. Functional mode met setup and hold at both corners. Shift mode failed in two ways, both in
the constraints and the repair rather than in the layout:

.. code-block:: text

   routed: func slow setup wns 66.5 ps tns 0.0 ps, hold wns 29.0 ps tns 0.0 ps
   routed: func fast setup wns 392.8 ps tns 0.0 ps, hold wns 5.0 ps tns 0.0 ps
   routed: func slow clock clk_fab: 5630 registers, insertion mean 179.0 ps (170.4 to 189.8), skew 19.4 ps
   routed: shift slow setup wns -4291.9 ps tns -34258.9 ps, hold wns -54.5 ps tns -184.3 ps
   routed: 2271 hold buffers, 179.7 um2, 4.97% of the cell area

- The shift constraints gave ``rst_fab_n`` and ``rst_dec_n`` the 5 ns input delay of the other ports
  and also bounded them to 0.937 ns, so every recovery check missed by 4.3 ns. The resets now count from
  the mean arrival in shift mode as in functional mode, under the same bound.
- The chain inputs ``scan_in[3:0]`` are held by case analysis in functional mode, so the repair never
  saw their hold, which missed by 54 ps at the first flop of each chain. The sign-off slack and
  electrical checks on this layout also found no input buffer on ``scan_clk`` and ``scan_in[3:0]``,
  which the flow leaves out for ports under case analysis.

Both were fixed for run 2. The sign-off run on this layout read the partition's configuration with the
draft design description of the build folder, since the project's own is not written yet.
