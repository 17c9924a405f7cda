rfh_top, sign-off of run 18j
============================

The whole sign-off run of the top, ``signoff run signoff/rfh_top.toml -j 9 --record``, on the layout of run 18j
(``runs/rfh_top_r18_hold_repair.rst``), from the tree of commit 3f31f3e, with the partition's views and its passing
sign-off report beside it. The partition enters as its Liberty views and LEF, and its GDS is merged into the top's.
The status lines below are taken from the run's output, in the order in which it printed them; notes are left out.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 124 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        24 of 24 items passed, 178 s
   PASS  placement    4 of 4 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  crossings    7 of 7 items passed, 326 s
   PASS  gatesim      24 of 24 items passed, 669 s
   PASS  rtl          7 of 7 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 1259 s
   PASS  lvs          7 of 7 items passed, 1830 s
   PASS  power        12 of 12 items passed, 2213 s
   PASS  grid         7 of 7 items passed, 3197 s
   PASS  drc          3 of 3 items passed, 3248 s
   PASS  ir           2 of 2 items passed, 3625 s
   PASS  macros       19 of 19 items passed, 3637 s
   PASS  parasitics   3 of 3 items passed, 3673 s
   PASS  electrical   13 of 13 items passed, 3673 s
   PASS  slack        48 of 48 items passed, 3677 s
   PASS  corners      11 of 11 items passed, 3677 s
   PASS  exceptions   3 of 3 items passed, 6682 s
   PASS  clocks       13 of 13 items passed, 6682 s
   PASS  constrained  19 of 19 items passed, 6682 s
   PASS  sdc          31 of 31 items passed, 6686 s
   PASS  routing      5 of 5 items passed, 7137 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_channel_busy_pct=100 bench_port_cycles_per_tile=16 synth_cells=47015 die_area_um2=1.2863e+05 core_area_um2=62044 cell_area_um2=11678 wire_length_um=1.5914e+06 power_mw=175.05 period_ns=0.937 setup_slack_ns=0.015364 hold_slack_ns=0.001471 timed_endpoints=81050 exceptions=18 excepted_endpoints=398 max_delays_ns=0.937
   SIGNOFF PASS rfh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run's IR analysis reads 1.68% on VDD and 1.71% on VSS (``Percentage drop`` in its logs), against the top's 2.2%.
Run 18i's run, on the layout before the ECO sized the repeaters of ``scan_mode``, failed the electrical check on seven
pins of that net, 6 ps over the slew limit at SS, and was stopped after its slack check passed.

Run 17's whole run, the one before, failed slack on the core inputs' hold in shift mode (9.7 ps at FF), the sdc check
on the source latency that its shift constraints set on ports, and was stopped with its machine before its last
checks. Both causes are mended in run 18j's constraints.

The project's own checks on run 18j pass the hit latency, the four-state reset, the scan flush of 40 chains, the layout
figures (hold buffers 5.17%, SLVT 8.4%, widest channel 9.978 um), the IR split (1.834% against 2.5%) and the core-port
latencies. Two fail, each a row of ``signoff/pending``: the routed report's skew share (56.9 ps at SS against 46.2 ps),
and flat timing (``clk_fab`` insertion 616.2 ps at SS against 595 ps, hold at FF at the AXI data inputs -0.2 ps in
functional and -5.1 ps in shift mode).
