rfh_top, run 10: core inputs without hold padding
=================================================

Run 10 builds the top from the clock tree on with the repairs timing the partitions' core ports from the
partitions' own registers in both modes (``flow/rfh_top/repair.sdc``, ``repair_shift.sdc``), at the mean
``clk_dec`` arrival of the partition's routed report at the slow corner (251.2 ps after the ``clk_decK`` pins).
Run 9 had padded every core input with about 330 ps of hold buffers for a hold that counts from the
``clk_decK`` pin, and flat timing found those inputs 189 to 230 ps late for setup. Floorplan, placement and
the ECO before fill are those of run 9. The shift constraints of this run gave the ``clk_decK`` ports a clock of
their own. Flat timing showed that to be wrong, and run 11 returns to the earlier constraints.

Global routing ended with 174 tracks over capacity on 172 edges, none of them short of tracks.

.. code-block:: text

   [INFO RSZ-0032] Inserted 12839 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 5 hold buffers
   routed: func slow setup wns -188.2 ps tns -27324.0 ps, hold wns -149.9 ps tns -52302.8 ps
   routed: func fast setup wns 180.0 ps tns 0.0 ps, hold wns -111.7 ps tns -44584.2 ps
   routed: func slow clk_fab top registers: 17076, insertion mean 539.1 ps (515.3 to 576.8), skew 61.5 ps
   routed: 95380 cells, area 14515.4 um2, RVT 73721, LVT 12356, SLVT 9303 (9.8%)
   routed: 15007 hold buffers, 1242.6 um2, 8.56% of the cell area

The routed report reads the committed constraints, in which the ``clk_decK`` ports count from the
``clk_decK`` pin, with the partition as its timing view. By clock:

.. list-table:: Worst slack of run 10 by clock, committed constraints, extracted
   :header-rows: 1

   * - clock
     - setup, SS (ps)
     - hold, FF (ps)
   * - ``clk_fab``
     - +4.4 (``u_payload.u_prepare.add_match``)
     - +2.3
   * - ``pclk``
     - met
     - +2.7
   * - ``clk_dec0`` to ``clk_dec7``
     - -107.4 to -188.2 (``coreK_`` outputs to -126.3, ``scan_out[4k]`` to -188.2)
     - -108.7 to -111.7 (``coreK_`` inputs)

All misses are on the ``coreK_`` ports and the ``clk_dec`` chains' scan outputs. Flat timing of this layout
(``make check-flat-timing`` on the sign-off run's netlists and parasitics, both levels) counts them from the
partitions' registers and meets them in functional mode. At SS it reads setup +14.8 ps and hold +21.1 ps, and at FF
setup +176.5 ps and hold +1.7 ps. The ``clk_fab`` insertion through the hierarchy is 579.2 ps and the skew 64.9 ps at
SS. In shift mode it found the core inputs 488 ps short of hold against the stand-in clock. With the earlier shift
constraints it found the core outputs of partitions 0 and 4 164 ps short, since their ``clk_dec`` side hangs on
``scan_clk`` wires that reach them first (363 ps at SS, against 616 ps at partitions 3 and 7).

.. list-table:: Runs 9 and 10, extracted, committed constraints
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - ``clk_fab`` setup, SS / hold, FF (ps)
     - +5.1 / +2.9
     - +4.4 / +2.3
   * - ``coreK_`` outputs, setup, SS (ps), ``scan_out[4k]`` apart
     - -82.0 to -99.1
     - -107.4 to -126.3
   * - ``coreK_`` inputs, hold, FF (ps)
     - met (padded)
     - -108.7 to -111.7
   * - hold buffers, share of the cell area
     - 10.73%
     - 8.56%
   * - skew of the top's registers and the partitions' pins, SS / FF (ps)
     - 57.6 / 45.3
     - 61.5 / 48.9

No result of a sign-off run of this layout is recorded.
