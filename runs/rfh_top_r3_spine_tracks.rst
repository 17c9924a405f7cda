rfh_top, run 3: M6 tracks over the spine
========================================

Run 3 takes the top of run 2 from the floorplan to global routing, with fewer M6 supply straps over the spine
and a smaller M6 and M4 reserve in the global router. Global routing now ends with 2,286 tracks over adjusted
capacity where run 2 had 34,526, but not with none. Detailed routing was not started.

Cause
-----

Of the 27,500 tracks of overflow that the congestion report of run 2 lists by gcell edge, 27,006 lie on
horizontal edges, and the map of them by position shows two columns across the whole spine: over the
header's data columns 1 and 2 (x 155 to 172 um and 243 to 260 um), which stand on either side of the tag
stack in the middle of the die, and in the stub strips and gaps straight above and below them. These columns carry the bisection of the hub,
so every bus between the western partitions and the payload buffer and AXI zone in the east crosses them.
The partitions obstruct M1 to M6 over their whole outline, so the spine is the only way east or west, and
over the 84 um of the SRAM band M6 is its only horizontal layer.

Over the SRAMs every overflowing edge had a capacity of 6 and a usage of 7 to 9. A gcell of 0.57 um holds 8
or 9 M6 tracks, so the router had filled M6 there to the last track and only the quarter held back by the
platform's layer adjustment was over. The SRAM grid then had an M6 pair every 5.4 um (16 pairs in a data
column), and the spine grid had a pair at y 72.7 to 73.4 um, in the 3 um gap between the south stub strip and
the lower edge of the band, where the tightest gcells lay.

At the worst cut (x 255.9 um) the edges were short of 731 tracks in all, 344 of them over the band.

Changes
-------

- The M6 straps of the spine grid and of the SRAM grid are at 10.8 um, the M7 pitch, in place of 5.4 um. The
  offset keeps the spine's pair at y 67.3 um, in the middle of the south strip, so the gap under the band
  holds no strap. Each data column keeps 8 pairs, each 6 um tag bank one. The M5 straps are unchanged.
- A hook before global routing sets the adjustment of M6 to 0.10 and of M4 to 0.15, the other layers staying
  at the platform's 0.25. Over the SRAMs M6 carries through-routes alone, because the banks' pins and
  obstructions stop at M4, so it needs little reserve for pin access.

A global route of run 2's tree database with the new adjustments alone, outside the flow and without timing
weights, left 5,860 tracks over adjusted capacity (M6 2,776, M2 1,951, M4 912), with the same tightest gcell.

Global routing
--------------

The columns below are each layer's resource and demand in tracks, its usage, the largest overflow of a horizontal and
of a vertical edge, and the tracks over adjusted capacity.

.. code-block:: text

   M2             1259062        319403           25.37%             4 /  0 / 724
   M3             1704586        587579           34.47%             0 /  4 / 66
   M4             1438580        531026           36.91%             2 /  0 / 383
   M5             1476267        443807           30.06%             0 /  3 / 42
   M6             1382713        609517           44.08%             2 /  0 / 1030
   M7             1935350        704165           36.38%             0 /  3 / 41
   Total          9196558       3195497           34.75%             8 / 10 / 2286

The router's last round left 2,540 tracks over capacity on 2,127 gcell edges, 48 of them short of tracks. Its tightest
area, (255.4, 73.0) to (257.6, 75.2) um, stood at 137% of what detailed routing can fill, and 7.7% of the die was above
100%.

What is left lies in one narrow column at x 250 to 260 um, where the worst cut is now short of 313 tracks (82
over the band, 105 south and 126 north of it). There the gap between partitions 5 and 6 (and 1 and 2) meets
the spine. The stub strips are fences that held their registers at 37% at most, so the rest of the logic at
the partition edges was packed into the 6 um gaps between partitions (79 to 83% of the area) and into the
3 um gap under the band (65 to 75%). Over the band M6 is still full to the last track in that column. The
share of the die above what detailed routing can fill rose from 5.3% to 7.7%, since M6 now carries more of
the spine's routes.

.. list-table:: Global routing, runs 2 and 3
   :header-rows: 1

   * - figure
     - run 2
     - run 3
     - run 3, strips 7 um deep (taken back)
   * - M2 / M4 / M6 overflow (tracks)
     - 5,454 / 4,836 / 23,742
     - 724 / 383 / 1,030
     - 4,086 / 1,923 / 3,715
   * - M3 / M5 / M7 overflow (tracks)
     - 211 / 167 / 116
     - 66 / 42 / 41
     - 68 / 53 / 43
   * - total over adjusted capacity (tracks)
     - 34,526
     - 2,286
     - 9,888
   * - last round of the router
     - 35,789 on 24,939 edges, 241 short of tracks
     - 2,540 on 2,127 edges, 48 short of tracks
     - 10,162 on 8,177 edges, 74 short of tracks
   * - tightest area (um), share of the die above 100%
     - (257.6, 73.0), 142%, 5.3%
     - (255.4, 73.0), 137%, 7.7%
     - (169.9, 73.0), 140%, 7.5%

A second run made the stub strips 7 um deep in place of 10, to give the edge logic room outside the fences.
The fences then held up to 53% of their area, and the overflow rose to 9,888 tracks, spread over the strips,
the gaps and the band, with the tightest place under data column 1. The placement of that run was not
examined further. The change was taken back, so the flow files are those of the first
run. The build folder still holds the databases of the second run, and the next make redoes the top from the
grid.

Clock tree and timing
---------------------

Figures from ``flow/rfh_top/routed.tcl`` on the tree's database of the first run (``ESTIMATE=1``):

.. code-block:: text

   routed: func slow setup wns -177.2 ps tns -126225.0 ps, hold wns 17.9 ps tns 0.0 ps
   routed: func fast setup wns 128.4 ps tns 0.0 ps, hold wns 5.0 ps tns 0.0 ps
   routed: func slow clk_fab top registers: 17076, insertion mean 529.9 ps (517.2 to 550.9), skew 33.6 ps
   routed: func slow clk_fab top registers and partition pins offset: skew 64.7 ps, latest 582.0 ps
   routed: func fast clk_fab top registers and partition pins offset: skew 46.4 ps, latest 357.7 ps
   routed: func slow clk_fab SRAM clock pins: 20, 442.1 to 460.2 ps, 76.1 ps ahead of the top registers' mean
   routed: shift slow setup wns 481.6 ps tns 0.0 ps, hold wns -215.8 ps tns -268743.9 ps
   routed: shift fast setup wns 717.8 ps tns 0.0 ps, hold wns -115.6 ps tns -144540.9 ps
   routed: 91984 cells, area 14127.1 um2, RVT 66664, LVT 11043, SLVT 14277 (15.5%)
   routed: 7526 hold buffers, 610.9 um2, 4.32% of the cell area

The setup misses of functional mode and the hold misses of shift mode are on the partitions' ``core_``
outputs, as in runs 1 and 2. ``clk_fab`` now misses setup by 4.2 ps at the ``axi_arvalid`` output. The tree
came out worse than in run 2, with 64.7 ps of skew over the top's registers and the offset partition pins at
the slow corner (run 2 50.5 ps, budget 40 ps) and the latest arrival at 582.0 ps (run 2 536.3 ps).

.. list-table:: Runs 2 and 3 at the clock tree
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - setup, func, slow (ps)
     - -178.3
     - -177.2
   * - ``clk_fab`` skew, top registers and partitions offset, slow / fast (ps)
     - 50.5 / 25.4
     - 64.7 / 46.4
   * - latest ``clk_fab`` insertion, slow (ps)
     - 536.3
     - 582.0
   * - hold buffers (share of the top's cell area)
     - 5,619 (3.34%)
     - 7,526 (4.32%)

Not done
--------

- Global routing still ends with 2,286 tracks over adjusted capacity, so the aim of none is not met.
- The IR drop of the thinner M6 grid was not estimated. The power grid table of the specification still gives
  M6 at 5.4 um over the spine's logic and 2.7 um over the SRAMs.
- No detailed route, GDS, routed report or sign-off run of the top.
