rfh_top, run 18: hold repair after the tree, scan order and shift latencies by corner
=====================================================================================

Run 18 is the first layout of the top on the shift constraints of commit 379845f, built from a clean checkout of
049452d with the partition rebuilt from its committed files (the same figures as its run 6: 22,497 cells, 4,500.1 um²,
hold buffers 3.93%). Its ECO before fill stopped with more hold misses than an ECO should mend:

.. code-block:: text

   worst slack min -25.82          (after the tree, 1,582 ends short of hold)
   Error: fillcell.tcl, 16 eco: 206 ends miss hold, more than an ECO should mend

The hold repair after the tree had run out of buffers, having put in 14,790, its limit. Timed after the tree and before
any repair (run 18's tree with run 18b's scan order, which differs from run 18 only in the scan links), the ends short
of hold fall into four groups:

.. list-table:: Hold before repair: ends short of hold and their total negative slack
   :header-rows: 1

   * - paths
     - shift, SS
     - shift, FF
     - func, FF
   * - partitions' core outputs (``u_portK/core_pix_*`` to ``coreK_pix_*``)
     - 1,471, -75.3 ns
     - 1,382, -22.9 ns
     - none
   * - ``axi_rdata`` to the AXI response's capture registers
     - 241, -12.9 ns
     - 255, -12.6 ns
     - 222, -5.5 ns
   * - the APB bridge's ``prdata`` and ``apb_irq`` (pclk side, short tree in shift mode)
     - 33, -5.2 ns
     - 33, -4.6 ns
     - none
   * - scan links
     - 5, 0.0 ns
     - 186, -0.9 ns
     - 186, -0.9 ns
   * - all
     - 1,789, -94.6 ns
     - 2,024, -42.8 ns
     - 525, -6.9 ns

With run 18's own scan order, 1,582 ends were still short after its repair, about 700 of them scan links at FF.

Two of the groups are causes that the layout can remove:

- The shift constraints set each ``scan_clk_decK`` latency from one corner's arrivals. With both corners in one shift
  mode, the flow's session took the fast corner's arrivals. At SS the partitions' core outputs were therefore timed
  against a core-side clock some 64 ps too early. The repair padded some 1,400 outputs for a miss that sign-off does
  not see, because it times one corner at a time. Each corner is now a mode of its own in the flow (``shift_slow``, ``shift_fast``), and the constraints take
  the arrivals of the scene that the flow names in ``::arrival_scene``. On run 18's repaired tree the SS slack of
  ``core0_pix_data`` moved from +134.0 to +198.3 ps, and its FF slack stayed +72.4 ps.
- The chains were stitched by location after global placement, before the tree existed. 11,611 of their links join
  flops on different leaf nets. After the tree the chains are now ordered again (``scan_order.tcl``), each keeping its
  flops, ports and lockup latch.

Run 18b ordered each chain by leaf groups, the groups along the chain's loop. Links across leaf nets fell to 2,401, but
global routing overflowed on 673 tracks (run 18: 249) and detailed routing stood at 14,000 violations after five
iterations, so it was stopped. Run 18c picks each next flop from the next 64 of the placement order, by distance plus
15 um for a change of leaf net: 3,847 links cross leaf nets, and the chains' links are 42,296 um long against 45,550 um
before.

Run 18c routed with 12,531 hold buffers (8.72% of the cell area), but the core inputs still missed hold in shift mode at
FF by up to 20.4 ps. The shift constraints counted every port from the mean arrival of ``scan_clk`` at the top's
registers, and the partitions' core-side registers, which take the core inputs, shift a partition insertion later.
Those ports have no register at the top, so run 18d counts them from the partitions' core-side registers, as
functional mode does. Each port group gets a virtual clock ``scan_clk_decK_inside``, whose latency is the stand-in
clock's arrival at the partition's ``clk_dec`` pin plus the partition's insertion at the corner. ``make
check-core-latency`` now compares both constraint files with the partition's layout. The repair after the tree then put in 6,260 hold buffers
instead of 11,699, none of them at partition pins.

Run 18d missed setup at SS by 2.2 ps on an AXI data input behind five hold buffers that leave it 40 ps of hold at FF.
Run 18e raised the ECO's setup margin from 5 to 20 ps. Its repair then timed that input at +4.2 ps and left it, and
the routed report still reads -2.1 ps. Run 18f took the first hold buffer out of such paths, which left a gate driving
a hold buffer's long wire (-76.0 ps), and was dropped.

Run 18e's whole sign-off run stopped at its crossings check. The fabric-up flag of the APB bridge
(``u_apb_bridge.fabric_up``) reached its synchronizer from a frame-table register. The flag ended a chain, and its
output reached both the synchronizer and ``scan_out`` through one inverter. The new order moved that inverter's input
to the chain's new last flop, and so changed the function. The order now moves only repeaters that serve the scan
output alone (run 18i).

Run 18i's whole sign-off run passed slack at every corner and mode (48 of 48 items) and 16 other checks, and failed the
electrical check on seven pins of one net:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2937 s
           fail slew/func/SS: 7 pins over; worst rebuffer3547/A 0.3259 ns (at most 0.32), rebuffer3546/A 0.3246 ns (at most 0.32)
   PASS  slack        48 of 48 items passed, 2942 s

The net is ``scan_mode`` behind an ``INVx1`` that drives the root multiplexer, a header-side clock gate and four
further inverters. ``scan_mode`` is held by case analysis in both modes, so neither the repairs after the tree nor the
ECO's ``repair_design`` see its slew. The run was stopped there, and the ECO now gives every repeater on ``scan_mode``
that is smaller than x4 the x4 size (run 18j).

Run 18j
-------

The whole sign-off run of run 18j, ``signoff run signoff/rfh_top.toml -j 9 --record`` from the tree of commit 3f31f3e,
passed. It is the top's layout of release 1.0 (record "Releases"). Its last lines:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_channel_busy_pct=100 bench_port_cycles_per_tile=16 synth_cells=47015 die_area_um2=1.2863e+05 core_area_um2=62044 cell_area_um2=11678 wire_length_um=1.5914e+06 power_mw=175.05 period_ns=0.937 setup_slack_ns=0.015364 hold_slack_ns=0.001471 timed_endpoints=81050 exceptions=18 excepted_endpoints=398 max_delays_ns=0.937
   SIGNOFF PASS rfh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two of the project's own checks fail on run 18j. The skew of the top's registers and the partitions' pins is 56.9 ps at
SS against the top's share of 46.2 ps. Flat timing gives a ``clk_fab`` insertion through the hierarchy of 616.2 ps at SS
against 595 ps, and misses hold at FF at the AXI data inputs by 0.2 ps in functional mode and 5.1 ps in shift mode.
Run 19 rebuilds the tree for both (record "rfh_top, run 19").

.. list-table:: Runs 17 to 18j, routed report (run table)
   :header-rows: 1

   * - figure
     - run 17
     - run 18c
     - run 18d
     - run 18i
     - run 18j
   * - WNS / TNS, func, SS (ps)
     - +3.4 / 0
     - -1.4 / -2.1
     - -2.2 / -4.7
     - -0.7 / -0.7
     - +11.0 / 0
   * - hold, func, FF (ps)
     - +2.0
     - +2.4
     - +3.9
     - +2.0
     - +2.3
   * - hold, shift, FF (ps)
     - -157.8 (slow corner's arrivals)
     - -20.4 (``coreK_`` inputs)
     - +5.3
     - +1.4
     - +1.9
   * - hold buffers, share of the cell area
     - 11.99%
     - 8.72%
     - not recorded
     - not recorded
     - 5.17%
   * - global-route overflow (tracks on edges)
     - 247 on 242
     - 330 on 322
     - 427 on 411
     - 377 on 369
     - 377 on 369
   * - cell area (um²)
     - 12,814
     - 12,069
     - 11,573
     - 11,677
     - 11,679
   * - sign-off run
     - stopped, with slack, exceptions, sdc and ir failed
     - none recorded
     - none recorded
     - electrical failed, stopped
     - SIGNOFF PASS, 29 checks

The routed report lines of runs 18c to 18j and the hold-buffer shares of runs 18d and 18i were not kept in a record.
