rfh_top, run 2: global routing passed, detailed routing cut short
=================================================================

Run 2 starts from run 1 with the SRAM grid's M6 straps at the spine's 5.4 um. The partition's views changed
while it ran, and the flow took them from synthesis on. Global routing passed, detailed routing was stopped
after six passes for lack of time, and the flow wrote no routed database. No GDS was streamed and the
sign-off command was not run on the top.

Global routing
--------------

The first global route of the spine passed with 26,527 tracks over adjusted capacity and no edge short of
tracks. The repair that the stage then makes on the global routes read the detours of the crowded spine as
long wires (21,705 of them) and put in 53,933 buffers, after which the reroute had 64,612 tracks over
capacity and stopped (GRT-0232). That repair is now skipped (``SKIP_INCREMENTAL_REPAIR``), and the repairs
after the tree stand. On the partition's newer views the route reads, by layer (resource and demand in tracks,
usage, the largest overflow of a horizontal and of a vertical edge, and the tracks over adjusted capacity):

.. code-block:: text

   M2             1258591        366758           29.14%             4 /  0 / 5454
   M4             1290638        559256           43.33%             3 /  0 / 4836
   M6              980447        545783           55.67%             3 /  0 / 23742
   Total          8645848       3348135           38.73%            10 / 10 / 34526

The router's last round left 35,789 tracks over capacity on 24,939 gcell edges, 241 of them short of tracks. Its
tightest area, (257.6, 73.0) to (259.9, 75.2) um, stood at 142% of what detailed routing can fill, and 5.3% of the die
was above 100%.

The tightest places lie along the lower edge of the SRAM band, next to the south stub strip, and M6 still
carries two thirds of the overflow.

Detailed routing
----------------

.. list-table:: Violations after each pass
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - end
   * - violations
     - 28,198
     - 19,822
     - 13,401
     - 12,677
     - 11,947
     - 10,996
     - 2,244

The route was restarted with ``DETAILED_ROUTE_END_ITERATION = 6`` so that a layout could be streamed in
time. It ended after 26 minutes with 2,244 violations and unrouted nets, and the flow writes no database
then. The cap is taken out again: the count fell to a fifth in the route's last step, so the route is
expected to close with its default number of passes.

Clock tree and timing
---------------------

Figures from ``flow/rfh_top/routed.tcl`` on the tree's database, placement estimates:

.. code-block:: text

   routed: func slow setup wns -178.3 ps tns -125631.5 ps, hold wns 8.8 ps tns 0.0 ps
   routed: func fast setup wns 127.6 ps tns 0.0 ps, hold wns 0.9 ps tns 0.0 ps
   routed: func slow clk_fab top registers: 17076, insertion mean 500.2 ps (485.7 to 536.3), skew 50.5 ps
   routed: func slow clk_fab partition pins: 8, arrival 310.4 to 325.4 ps, with the partition's own 192.3 to 195.4 ps 502.7 to 519.3 ps
   routed: func slow clk_fab top registers and partition pins offset: skew 50.5 ps, latest 536.3 ps
   routed: func slow clk_fab SRAM clock pins: 20, 381.0 to 456.7 ps, 75.8 ps ahead of the top registers' mean
   routed: func fast clk_fab top registers and partition pins offset: skew 25.4 ps, latest 322.7 ps
   routed: func fast clk_fab SRAM clock pins: 20, 235.6 to 280.8 ps, 48.3 ps ahead of the top registers' mean
   routed: func slow pclk: 85 registers, insertion mean 193.7 ps (192.6 to 194.6), skew 2.0 ps
   routed: shift slow setup wns 542.1 ps tns 0.0 ps, hold wns -192.3 ps tns -235663.2 ps
   routed: shift fast setup wns 741.6 ps tns 0.0 ps, hold wns -108.0 ps tns -135118.6 ps
   routed: 89335 cells, area 13935.0 um2, RVT 64202, LVT 10993, SLVT 14140 (15.8%)
   layout: hold buffers (hold*) 5619 cells, 466.1 um2, 3.34% of 13935.0 um2 cell area (limit 10%)
   layout:   domain     0 cells, 0.00% of cell area
   layout:   macro   1403 cells, 0.82% of cell area
   layout:   scan    2363 cells, 1.33% of cell area
   layout:   other   1853 cells, 1.19% of cell area

Every setup miss in functional mode and every hold miss in shift mode is on the partitions' ``core_``
outputs (run 1, section Constraints). ``clk_fab`` and ``pclk`` meet setup at the slow corner and hold at both. The
top's own registers spread over 50.5 ps at the slow corner, 10.5 ps over the top's share, while the
partitions' registers land within them. The hold split comes from ``make check-layout`` on a DEF of the
tree's database.

.. list-table:: Runs 1 and 2 at the clock tree
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup, func, slow (ps)
     - -197.1
     - -178.3
   * - ``clk_fab`` skew, top registers and partitions offset, slow / fast (ps)
     - 65.4 / 49.2
     - 50.5 / 25.4
   * - latest ``clk_fab`` insertion, slow (ps)
     - 551.0
     - 536.3
   * - hold buffers (share of the top's cell area)
     - 9,375 (6.08%)
     - 5,619 (3.34%)
   * - SLVT share
     - 11.0%
     - 15.8%
   * - overflow at global routing (tracks over adjusted capacity)
     - 32,615, stopped
     - 34,526, 241 edges short of tracks

Constraints
-----------

An early sign-off run on the placed DEF of this run, with the reset inputs counted from the clock edge,
passed the constraint checks: lock, placement (taps), constrained (19 items), exceptions (3) and sdc (31).
It notes that the two hold exceptions of shift mode inside ``scan_clk`` (the APB bridge's groups) still
need the project's proof.

Not done
--------

No routed database, no final DEF, GDS, routed report, IR estimate or picture, and no sign-off run of the top.
The figures above are estimates before routing.

After the run, the post-tree hook buffers ``scan_mode`` with a procedure of the flow. It no longer uses the router's
repair option that runs 1 and 2 used. ``scan_mode`` is held in both modes and already sits behind a port buffer from
placement. That version has not run yet.
