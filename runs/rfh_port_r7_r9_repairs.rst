rfh_port, runs 7 to 9: the repaired RTL
========================================

The partition's RTL changed after release 1.4: the reset unit leaves reset one side after the other, staging drops
every beat past a tile's stream on arrival, the unpacker has no drain phase, and the tracker loads its lookup fields
only with a request taken. Synthesis gives 18,707 cells (18,267 before) and 3,600 um² (3,523). Each run started from
synthesis with the settings of run 6.

Run 7 (commit 9106ad0) routed with both modes' targets met (setup +37.8 ps at SS, hold +2.5 ps at FF). Its sign-off
run, stopped once these were seen, had failed two checks: ``crossings`` found the reset unit's new synchronizers between the domains unlisted,
and ``electrical`` found ``scan_out[2]`` driven straight by the last flop of its chain, which also feeds logic. The
stitch now puts a buffer of its own, kept through the repairs, between such a flop and its pin, and the crossing list
names the four synchronizers (commit 70e4a6d).

Run 8 met both modes (setup +45.4 ps, hold +5.9 ps) and passed ``crossings`` and ``electrical``, but its whole run
failed ``goals``: at the core target of 62% the larger RTL gave a die of 7,450.2 um² against the goal of 7,320.
Run 9 sets the target to 64% (commit c245578), which gives the outline of 120.42 x 60.21 um (7,250.5 um², 63.5% by
the estimated placed area).

.. code-block:: text

   routed: func slow setup wns 43.7 ps tns 0.0 ps, hold wns 21.3 ps tns 0.0 ps
   routed: func fast setup wns 382.4 ps tns 0.0 ps, hold wns 5.1 ps tns 0.0 ps
   routed: func slow clock clk_fab: 7581 registers, insertion mean 191.1 ps (181.8 to 202.5), skew 20.7 ps
   routed: func slow clock clk_dec: 469 registers, insertion mean 246.9 ps (244.8 to 249.7), skew 4.9 ps
   routed: shift slow setup wns 542.5 ps tns 0.0 ps, hold wns 21.3 ps tns 0.0 ps
   routed: shift fast setup wns 750.2 ps tns 0.0 ps, hold wns 5.3 ps tns 0.0 ps
   routed: 24489 cells, area 4703.6 um2, RVT 23286, LVT 834, SLVT 369 (1.5%)
   routed: 3780 hold buffers, 287.0 um2, 6.10% of the cell area

The chains hold 425, 2,513, 2,513 and 2,513 flops. Hold buffers rose from 3.92% of the cell area on run 6 to 6.10%,
within the specification's 8%.

.. list-table:: Runs 6 to 9
   :header-rows: 1

   * - figure
     - run 6
     - run 7
     - run 8
     - run 9
   * - setup, func, SS (ps)
     - +68.3
     - +37.8
     - +45.4
     - +43.7
   * - hold, FF (ps)
     - +5.6
     - +2.5
     - +5.9
     - +5.1
   * - die (um²)
     - 7,318.9
     - 7,450.2
     - 7,450.2
     - 7,250.5
   * - whole sign-off run
     - pass
     - crossings, electrical fail (run stopped)
     - goals fail
     - pass (27 checks)

Sign-off
--------

``signoff run signoff/rfh_port.toml -j 6 --record`` on run 9 passed every check and renewed the partition's rows
of ``runs/signoff.csv`` (39 minutes beside the top's layout):

.. code-block:: text

   figures: bench_channel_busy_pct=100 bench_port_cycles_per_tile=16 synth_cells=18707 die_area_um2=7250.5
     core_area_um2=6739.6 cell_area_um2=4703.6 power_mw=2.8591 period_ns=0.937 setup_slack_ns=0.049137
     hold_slack_ns=0.006138 timed_endpoints=32838 exceptions=18
   SIGNOFF PASS rfh_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The DEF of run 9 has the MD5 sum beginning d92e5191. No release run was made on it.
