rfh_top, sign-off of run 19
===========================

The whole sign-off run of the top, ``signoff run signoff/rfh_top.toml -j 14 --record``, on the layout of run 19
(record "rfh_top, run 19"), from the tree of commit 6abc0ae, with the partition's views and its passing
sign-off report beside it. The partition enters as its Liberty views and LEF, and its GDS is merged into the top's.
The status lines below are taken from the run's output, in the order in which it printed them, with the notes left out.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        24 of 24 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  crossings    7 of 7 items passed, 240 s
   PASS  placement    4 of 4 items passed, 372 s
   PASS  gatesim      24 of 24 items passed, 466 s
   PASS  rtl          7 of 7 items passed, 539 s
   PASS  mutants      2 of 2 items passed, 774 s
   PASS  lvs          7 of 7 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1404 s
   PASS  power        12 of 12 items passed, 1927 s
   PASS  grid         7 of 7 items passed, 2000 s
   PASS  parasitics   3 of 3 items passed, 2125 s
   PASS  electrical   13 of 13 items passed, 2126 s
   PASS  slack        48 of 48 items passed, 2127 s
   PASS  corners      11 of 11 items passed, 2128 s
   PASS  ir           2 of 2 items passed, 3812 s
   PASS  macros       19 of 19 items passed, 3813 s
   PASS  clocks       13 of 13 items passed, 4163 s
   PASS  constrained  19 of 19 items passed, 4163 s
   PASS  exceptions   3 of 3 items passed, 4163 s
   PASS  sdc          31 of 31 items passed, 4165 s
   PASS  routing      5 of 5 items passed, 4568 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_channel_busy_pct=100 bench_port_cycles_per_tile=16 synth_cells=47015 die_area_um2=1.2863e+05 core_area_um2=62044 cell_area_um2=11433 wire_length_um=1.5857e+06 power_mw=174.18 period_ns=0.937 setup_slack_ns=0.012715 hold_slack_ns=0.007835 timed_endpoints=81394 exceptions=18 excepted_endpoints=398 max_delays_ns=0.937
   SIGNOFF PASS rfh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run's IR analysis reads 1.68% on VDD and 1.71% on VSS (``Percentage drop`` in its logs), against the top's 2.2%.
Setup slack is +12.7 ps and hold slack +7.8 ps over both modes and the three corners (run 18j: +15.4 ps and +1.5 ps).

The whole run of commit 557cd1b, the layout before it, failed the clock check alone: at TT one register's clock pin
had 65.1 ps of slew against 60 ps, where the ECO's clock trim had taken its leaf buffer out. Its record was not kept.

The project's own checks on run 19 pass, and each of them fails on its bad input:

- the hit latency and the four-state reset
- the scan flush of 40 chains
- the layout figures (hold buffers 3.88%, SLVT 10.9%, widest channel 9.978 um)
- the routed report (skew of the top's registers and the partitions' pins 38.5 ps at SS against 46.2 ps)
- the IR split (1.826% against 2.5%)
- the core-port latencies and the shift-mode exception proof

Flat timing passes in functional mode at SS and FF (``clk_fab`` insertion through the hierarchy 494.3 ps against
595 ps, skew 40.2 ps) and in shift mode at SS. It fails in shift mode at FF on hold at the partitions' scan inputs,
-23.0 ps from ``scan_in[1]`` into ``u_port0``'s chain 1 and -9.1 ps from ``scan_in[0]`` into its chain 0. That miss
was the pending list's row for run 19. Run 21 meets it (record "rfh_top, run 21").

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 18j
     - run 19
   * - sign-off setup / hold slack
     - +15.4 / +1.5 ps
     - +12.7 / +7.8 ps
   * - skew of the top's registers and the partitions' pins, SS (share 46.2 ps)
     - 56.9 ps
     - 38.5 ps
   * - ``clk_fab`` insertion through the hierarchy, SS (flat, limit 595 ps)
     - 616.2 ps
     - 494.3 ps
   * - flat hold at FF, functional / shift
     - -0.2 / -5.1 ps (AXI data inputs)
     - +5.3 / -23.0 ps (partitions' scan inputs)
   * - hold buffers, SLVT share
     - 5.17%, 8.4%
     - 3.88%, 10.9%
