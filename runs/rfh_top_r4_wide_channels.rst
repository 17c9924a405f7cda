rfh_top, run 4: wider channels and open stub strips
===================================================

Run 4 takes the top of run 3 from the floorplan to global routing with the channels between partitions at
9.936 um in place of 6.048 um, and with the stub regions taken off before legal placement. Global routing ends
with 1,772 tracks over adjusted capacity where run 3 had 2,286, and 3 edges short of tracks where it had 48.
Detailed routing was not started.

Cause
-----

The overflow of run 3 lay in one column at x 250 to 260 um, where the channels between partitions 1 and 2
and between partitions 5 and 6 meet the spine. The partitions obstruct M1 to M6, so every route between the
spine and the channel turns in the few gcells at the partitions' corners. The stub regions held their
registers at 37% of their area at most, while the rest of the logic at the partition edges was packed into
the spine in front of the channels and into the 3 um gap under the SRAM band.

The legalizer keeps every cell that is outside a group out of all regions, whatever the region's type. A
test on the placement database that run 3 left in the build folder (strips 7 um deep) gave the same result
for exclusive and suggested regions: global placement left
2,579 other cells inside the stub boxes, and legal placement moved all of them out.

Changes
-------

- The channels between partitions are 9.936 um (46 track pitches, 184 sites), the widest under the
  specification's 10 um that keeps the pins of every partition on the same track offset. The die grows by
  11.66 um in x to 518.40 x 237.33 um (run 3: 506.74 x 237.33 um), and the core to 2.16 to 516.24 um by 2.16 to
  235.17 um. The logic channels of the SRAM columns widen from 28.19 to 29.48 um.
- Global placement still holds each stub register in its box of 8 by 10 um. A hook before legal placement
  (``open_stubs.tcl``) then deletes the 120 stub regions and their groups, so the strips' free rows are open
  to the rest of the logic. In the same test the legalizer then moved no register by more than 2.0 um.

The bump sites that ``make rfh_top-bumps`` derives from the new grid are the same 40 VDD and 40 VSS sites as
before, so the sign-off configuration needs no change.

Global routing
--------------

The columns below are each layer's resource and demand in tracks, its usage, the largest overflow of a horizontal and
of a vertical edge, and the tracks over adjusted capacity.

.. code-block:: text

   M2             1339012        331478           24.76%             4 /  0 / 755
   M3             1801988        542493           30.11%             0 /  4 / 14
   M4             1515959        546824           36.07%             2 /  0 / 425
   M5             1541352        398911           25.88%             0 /  3 / 14
   M6             1443616        613094           42.47%             2 /  0 / 553
   M7             1983729        696521           35.11%             0 /  2 / 11
   Total          9625656       3129321           32.51%             8 /  9 / 1772

The router's last round left 1,783 tracks over capacity on 1,622 gcell edges, 3 of them short of tracks. Its tightest
area, (263.3, 62.7) to (265.6, 65.0) um, stood at 135% of what detailed routing can fill, and 7.4% of the die was above
100%.

Of the 1,772 tracks in the congestion report, 1,733 lie on horizontal edges. The column moved east with the
channel between partitions 5 and 6, which now spans x 254.1 to 264.1 um. The 10 um slice at x 260 to 270 um
holds 823 tracks (46%), and the slices over data column 1 and its logic channel (x 150 to 180 um) hold 756.
The tightest gcells are at the north-west corner of partition 6, at the foot of the south stub strip. M6
overflow fell from 1,030 to 553 tracks, and M3, M5 and M7 keep 39 tracks together.

.. list-table:: Overflow by place, run 4 (tracks, from the congestion report)
   :header-rows: 1

   * - place
     - whole die
     - x 250 to 275 um
   * - south stub strip
     - 488
     - 332
   * - SRAM band
     - 472
     - 322
   * - north stub strip
     - 469
     - 125
   * - gap above the band
     - 213
     - 65
   * - gap under the band
     - 119
     - 87

Cell area over free area, measured on the placed database of this run:

.. list-table:: Fill at the partition edges, run 4
   :header-rows: 1

   * - zone
     - fill
     - of it stub registers
   * - stub strips (10 um deep, each partition's width)
     - 21.7 to 24.9%
     - 12.1 to 12.9%
   * - spine in front of the channels, strip depth
     - 12.5 to 23.3% (23.3% between partitions 5 and 6)
     - 1.0 to 2.5%
   * - gap under the band, whole width / x 260 to 270 um
     - 21.1% / 33.6%
     - 3.9% / 0
   * - gap above the band, whole width / x 260 to 270 um
     - 23.8% / 30.9%
     - 1.9% / 0

The fill figures of run 3 were measured by another method, which its record does not give, so they are not
compared one to one with these.

.. list-table:: Global routing, runs 3 and 4
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - M2 / M4 / M6 overflow (tracks)
     - 724 / 383 / 1,030
     - 755 / 425 / 553
   * - M3 / M5 / M7 overflow (tracks)
     - 66 / 42 / 41
     - 14 / 14 / 11
   * - total over adjusted capacity (tracks)
     - 2,286
     - 1,772
   * - last round of the router
     - 2,540 on 2,127 edges, 48 short of tracks
     - 1,783 on 1,622 edges, 3 short of tracks
   * - tightest area (um), share of the die above 100%
     - (255.4, 73.0), 137%, 7.7%
     - (263.3, 62.7), 135%, 7.4%
   * - die (um)
     - 506.74 x 237.33
     - 518.40 x 237.33

Stub registers
--------------

``make rfh_top-placed-timing`` finds 455 stub registers on each partition, at most 17.7 um from their pins
(Manhattan). The same measure on the tree's database gives 17.7 um too. Without the regions, 367 of the
3,640 registers reach beyond their strip on the placed database, by 1.3 um at most, and 376 after the tree,
by 3.5 um at most. The check reports eight ``hub_hdr_req_valid`` pins that reach no register.

Clock tree and timing
---------------------

Figures from ``flow/rfh_top/routed.tcl`` on the tree's database (``ESTIMATE=1``):

.. code-block:: text

   routed: func slow setup wns -140.9 ps tns -71238.5 ps, hold wns 12.6 ps tns 0.0 ps
   routed: func fast setup wns 153.8 ps tns 0.0 ps, hold wns 0.9 ps tns 0.0 ps
   routed: func slow clk_fab top registers: 17076, insertion mean 524.0 ps (509.2 to 544.6), skew 35.4 ps
   routed: func slow clk_fab top registers and partition pins offset: skew 47.8 ps, latest 557.0 ps
   routed: func fast clk_fab top registers and partition pins offset: skew 38.1 ps, latest 343.1 ps
   routed: func slow clk_fab SRAM clock pins: 20, 433.5 to 463.0 ps, 81.5 ps ahead of the top registers' mean
   routed: shift slow setup wns 542.8 ps tns 0.0 ps, hold wns -241.0 ps tns -326299.0 ps
   routed: shift fast setup wns 747.5 ps tns 0.0 ps, hold wns -133.9 ps tns -182571.5 ps
   routed: 85355 cells, area 13954.5 um2, RVT 62818, LVT 11177, SLVT 11360 (13.3%)
   routed: 7115 hold buffers, 640.0 um2, 4.59% of the cell area

Setup in functional mode misses only on the partitions' ``core_`` outputs and on ``scan_out[28]``, which
leaves partition 7 on ``clk_dec7``. ``clk_fab`` meets setup by 1.9 ps at the ``axi_arready`` input. The
hold misses of shift mode are on the partitions' outputs, as in runs 1 to 3. The skew over the top's
registers and the offset partition pins is 47.8 ps at the slow corner, over the 40 ps budget, and the hold
miss of shift mode at the fast corner grew from 115.6 to 133.9 ps.

.. list-table:: Runs 3 and 4 at the clock tree
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - setup, func, slow (ps)
     - -177.2
     - -140.9
   * - ``clk_fab`` skew, top registers and partitions offset, slow / fast (ps)
     - 64.7 / 46.4
     - 47.8 / 38.1
   * - latest ``clk_fab`` insertion, slow (ps)
     - 582.0
     - 557.0
   * - hold, shift, fast (ps)
     - -115.6
     - -133.9
   * - hold buffers (share of the top's cell area)
     - 7,526 (4.32%)
     - 7,115 (4.59%)

Not done
--------

- Global routing still ends with 1,772 tracks over adjusted capacity and 3 edges short of tracks, so the
  aim of none is not met.
- The specification's floorplan section still gives 6.048 um channels and the older die.
- Detailed routing, GDS, the routed report, the IR estimate and the sign-off run of the top were not run.
  The placed checks (``make rfh_top-place``) and the equivalence check were not rerun.
