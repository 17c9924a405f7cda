rfh_top, run 9: shift constraints by side, the sign-off layout
==============================================================

Run 9 builds the top from the clock tree on, after the shift constraints changed: the partitions' core ports
and ``clk_dec`` chain outputs count from ``scan_clk_dec``, which stands in for ``scan_clk`` at the partitions'
``scan_clk`` pins, and the repairs no longer leave the core outputs' shift hold out. Floorplan, placement,
repair settings and the ECO before fill are those of run 8.

Global routing ended with 253 tracks over capacity on 249 edges, none of them short of tracks.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco: 1 hold buffers
   routed: func slow setup wns -99.1 ps tns -32522.2 ps, hold wns 22.7 ps tns 0.0 ps
   routed: func fast setup wns 190.8 ps tns 0.0 ps, hold wns 2.9 ps tns 0.0 ps
   routed: shift slow setup wns 500.1 ps tns 0.0 ps, hold wns 21.4 ps tns 0.0 ps
   routed: shift fast setup wns 730.1 ps tns 0.0 ps, hold wns 4.1 ps tns 0.0 ps
   routed: func slow clk_fab top registers: 17076, insertion mean 531.1 ps (509.3 to 566.9), skew 57.6 ps
   routed: 99703 cells, area 14688.8 um2, RVT 76813, LVT 12956, SLVT 9934 (10.0%)
   routed: 18406 hold buffers, 1576.5 um2, 10.73% of the cell area

``clk_fab`` meets setup by 5.1 ps at the slow corner (``axi_rdata[105]`` into ``u_axi_response``). The
functional misses are the partitions' ``coreK_`` outputs, -82.0 to -99.1 ps, whose budget counts from the
``clk_decK`` pin. The tree stage took 687 s (run 7: 1,257 s). Its repairs ended at -77.3 ps on the tree's
estimates, and the ECO before fill closed ``clk_fab`` on the extracted wires.

.. list-table:: Runs 8 and 9, extracted
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - ``clk_fab`` setup, slow corner (ps)
     - +5.0
     - +5.1
   * - ``coreK_`` outputs, setup, slow corner (ps)
     - -97.0
     - -99.1
   * - hold, fast corner, func / shift (ps)
     - +2.8 / +2.8
     - +2.9 / +4.1
   * - skew of the top's registers and the partitions' pins, slow / fast (ps)
     - 64.3 / 53.3
     - 57.6 / 45.3
   * - hold buffers, share of the cell area
     - 10.66%
     - 10.73%
   * - SLVT share of cells
     - 8.4%
     - 10.0%

``make check-layout-top`` splits the hold buffers: 12,216 on scan inputs (6.70% of the cell area), 5,909 on
other paths (3.86%), 279 at macros and 2 at domain boundaries. The chains are stitched by place before the tree,
so neighbours on a chain can hang on different clock leaves. That cause is likely but was not measured.

Open after this run: the skew over the top's 40 ps share, the hold buffers over 10%, and the ``coreK_`` outputs.

No result of a sign-off run of this layout is recorded. Flat timing found its padded core inputs 189 to 230 ps
late for setup (record "rfh_top, run 10").
