Layout runs
===========

Each run that decided something about the layout of a level has a record here. Figures come from the
routed-design report (``make NAME-report``), the router's logs and the sign-off command. WNS and TNS are
setup at the slow corner in functional mode, hold is the worst hold slack over both modes at the fast
corner, overflow is that of global routing after its repairs, and DRC is the detailed router's count
(the sign-off deck's verdict is in the record). Area is the cell area without fillers and taps. A
commit marks the repository that the run started from; the flow files of the runs, and for runs 5 and 6
the partition RTL, were not yet committed.

``signoff.csv`` holds the figures that the sign-off's record check compares later runs with. The partition's rows
come from the whole run with ``--record`` on run 6's rebuild (record "rfh_port, sign-off of run 6"), and the top's
from the whole run with ``--record`` on run 21 (record "rfh_top, run 21"). The shipped top's rows (``rfh_top_eco1``)
come from the whole run with ``--record`` on ECO run 1 (record "Top ECO 1"). Release 1.1 compared its run 19 with the
rows of run 19's whole run, which commit 143e94a carries, and release 1.2 compared run 21 with the present rows. The release runs of both levels
are in the record "Releases". ``rfh_port.png`` shows the routed partition of run 6 (cells, M4 to M6, ``make
rfh_port-picture``), ``rfh_top.png`` the routed top of run 21 (``make rfh_top-routed-picture``), ``rfh_top_eco1.png`` the shipped top of
ECO run 1 and ``rfh_top_eco1_bank.png`` the new gate of bank 0 (``make rfh_top_eco1-pictures``), and
``rfh_top_placed.png`` the placed top of run 2 (``make rfh_top-placed-picture``). Cell counts at synthesis are in the
record "Cell counts at synthesis", the runs of the header-cache models in the record "Header-cache models", and each SRAM's clock lead and slacks on
run 21 in the record "SRAM clock leads on run 21".

The repaired RTL after release 1.4 has the records "rfh_port, runs 7 to 9" (``rfh_port_r7_r9_repairs.rst``), "rfh_top,
runs 22 to 24" (``rfh_top_r22_r24_repairs.rst``), "rfh_top, runs 25 to 27" (``rfh_top_r25_r27_closure.rst``), for
the header side of design review R39 "rfh_top, run 28" (``rfh_top_r28_header.rst``, with ``rfh_top_r28_placed.png``),
and for the taller logic band "rfh_top, runs 29 and 30" (``rfh_top_r29_r30_band.rst``). The partition's rows of
``signoff.csv`` come from the whole run with ``--record`` on partition run 9 at commit 84102ac, whose testbench runs
carry the header side of design review R39, and ``rfh_port.png`` shows that run. The whole partition run on commit
50a3e91 passed again. The top's rows are still those of run 21: the whole run with ``--record`` on top run 30 (record
"rfh_top, runs 29 and 30") ended with its session before its timing checks did, and wrote none. Runs 31 to 33, on the RTL with
the header-side paths registered and, from run 32, one cell for each root clock multiplexer, have the record
"rfh_top, runs 31 to 33" (``rfh_top_r31_r33.rst``), and ``rfh_top.png`` shows run 33 as routed.

CI on commit 1543de8 (the root clock multiplexers as one cell each and the new testbench parts), in a clean clone with an
empty home folder and beside the sign-off checks of run 33, printed 9 passed, 1 failed in about 65 minutes: port_bench
failed, since the partition's bench files did not reach the new multiplexer's cells (top_bench 1,658 s, top_early
2,103 s). Commit ec11dc3 adds them, and the partition's lock, design and bench checks then pass. CI on commit 0dfea8f
in a clean clone with an empty home folder printed 10 passed, 0 failed (top_bench 1,437 s, top_early 2,371 s).

Runs 34 to 37, on the header side of design review R40 (64 fill entries and the lines that a bank's writer cannot keep
dropped), have the record "rfh_top, runs 34 to 37" (``rfh_top_r34_r37.rst``), and ``rfh_top.png`` shows run 37 as
routed. The partition's whole runs with ``--record`` on commits d62e5f0 and 3dece1a passed (27 checks) and wrote the
same figures to ``signoff.csv``. The top's whole run with ``--record`` on commit 3dece1a (run 37) is in that record.
CI on commit 3dece1a in a clean clone with an empty home folder printed 10 passed, 0 failed (top_bench 1,174 s,
top_early 904 s), and on commit 41d401a (the testbench parts aimed at run 37's mutant survivors) 10 passed, 0 failed
(top_bench 778 s, top_early 774 s).

CI on commit 50a3e91 (the registered header-side paths and the taller logic band), in a clean clone with an empty
home folder, beside top run 30's layout and the partition's sign-off run, printed 10 passed, 0 failed in about 50
minutes (top_bench 1,671 s, top_early 1,532 s).

CI on commit 84102ac (the header side of design review R39 and its testbench), in a clean clone with an empty home
folder and beside the partition's sign-off run, printed 10 passed, 0 failed in about 56 minutes (top_bench 1,486 s,
top_early 1,835 s).

CI on commit eee880e (top run 26's flow), in a clean clone with an empty home folder and beside the top's sign-off
run, printed 10 passed, 0 failed in about 50 minutes.

CI on commit c245578, in a clean clone with an empty home folder, printed 3 passed, 7 failed in 23 minutes: the
partition's placed-design check found the supplies of the new scan_out buffers unconnected (and the five steps after
it failed with it), and the top's design check counted 18 testbench runs against at most 12. Commits 07bee19 and
14287ec mend both.

CI, run in a clean clone of commit d5808fe with an empty home folder, printed 10 passed, 0 failed in about 14
minutes. The top's bench with coverage and mutants (595 s) runs beside the header-cache models (172 s), the unit
benches (101 s), the partition's bench, its flow through placement, equivalence and early sign-off, and the early
sign-off of the top. On commit ee3e1ac (release 1.3), on a newly installed machine with the
release build of ``make signoff`` running beside it, CI installed Rumur and the C compiler and printed 10 passed, 0
failed in 29 minutes. On commit e403f28, with the ECO's bench as an eleventh step and the ECO's sign-off run beside it, CI
printed 11 passed, 0 failed in 22 minutes. On commit fdad03f, after release 1.4, alone on the machine, CI installed
Rumur and the C compiler and printed 11 passed, 0 failed in 16 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
   * - ``rfh_port_r1_first_route``
     - f06944f
     - GDS, routed report
     - 66.5 (shift -4,291.9)
     - 0 (shift -34,258.9)
     - 5.0 (shift -54.5)
     - 5 edges over adjusted capacity, none short of tracks
     - 0
     - 3,616
   * - ``rfh_port_r2_grown_rtl``
     - 47007d3
     - GDS, routed report
     - 52.6
     - 0
     - -11.0 (shift)
     - not kept
     - not kept
     - 4,306
   * - ``rfh_port_r3_shift_repair``
     - 47007d3
     - GDS, slack and electrical passed, whole sign-off run without a testbench
     - 41.9
     - 0
     - 4.3
     - 1 edge over adjusted capacity, none short of tracks
     - 0
     - 4,338
   * - ``rfh_port_r4_final``
     - e501c59
     - GDS, whole sign-off run: 23 checks passed, mutants, gate simulation and the RTL check failed
     - 54.8
     - 0
     - 5.2
     - 0
     - 0
     - 4,353
   * - ``rfh_port_r5_rtl_update``
     - 097f0bb
     - GDS, whole sign-off run: 21 checks passed, the testbench and coverage failed, mutants, gate
       simulation and the RTL check open
     - 52.8
     - 0
     - 4.9
     - 0
     - 0
     - 4,521
   * - ``rfh_port_r6_rtl_update``
     - adb9ef3
     - GDS, whole sign-off run: 21 checks passed, mutants and the RTL check open, three failed on stale
       pending rows
     - 68.3
     - 0
     - 5.6
     - 1 edge over adjusted capacity, none short of tracks
     - 0
     - 4,493
   * - ``rfh_port_r6_rtl_update``, rebuild
     - 080fd72
     - GDS, slack and electrical passed
     - 54.6
     - 0
     - 4.4
     - 2 edges over adjusted capacity, none short of tracks
     - 0
     - 4,500
   * - ``rfh_port_r7_r9_repairs``, run 7
     - 9106ad0
     - routed; sign-off run stopped once its crossings and electrical checks had failed
     - 37.8
     - not recorded
     - 2.5
     - not recorded
     - not recorded
     - not recorded
   * - run 8
     - not recorded
     - whole sign-off run: crossings and electrical passed, goals failed (die 7,450.2 um² against the goal of 7,320)
     - 45.4
     - not recorded
     - 5.9
     - not recorded
     - not recorded
     - not recorded
   * - run 9
     - c245578 (core target utilization 64%)
     - routed report, whole sign-off run with ``--record`` (SIGNOFF PASS, 27 checks), and the same again at 84102ac
     - 43.7 (sign-off 49.1)
     - 0
     - 5.1 (sign-off 6.1)
     - not recorded
     - not recorded
     - 4,703.6
   * - ``rfh_top_r1_spine_congestion``
     - d79617a
     - clock tree; global routing stopped on congestion
     - -197.1 (``core_`` outputs, at the tree)
     - -144,280 (at the tree)
     - 0.9 (func), -131.3 (shift, ``core_`` outputs)
     - 32,615 tracks over adjusted capacity, stopped (GRT-0232)
     - not reached
     - 13,578
   * - ``rfh_top_r2_route_cut_short``
     - d20c049
     - global route; detailed route cut after six passes with 2,244 violations and unrouted nets, not saved
     - -178.3 (``core_`` outputs, at the tree)
     - -125,632 (at the tree)
     - 0.9 (func), -108.0 (shift, ``core_`` outputs)
     - 34,526 tracks over adjusted capacity, 241 edges short of tracks
     - 2,244 (router, route not finished)
     - 13,935
   * - ``rfh_top_r3_spine_tracks``
     - c0f1af2
     - global route with 2,286 tracks over adjusted capacity, 48 edges short of tracks; detailed route not
       started
     - -177.2 (``core_`` outputs, at the tree)
     - -126,225 (at the tree)
     - 5.0 (func), -115.6 (shift, ``core_`` outputs)
     - 2,286 tracks over adjusted capacity, 48 edges short of tracks
     - not reached
     - 14,127
   * - ``rfh_top_r4_wide_channels``
     - b4117d8
     - global route with 1,772 tracks over adjusted capacity, 3 edges short of tracks; detailed route not
       started
     - -140.9 (``core_`` outputs, at the tree)
     - -71,239 (at the tree)
     - 0.9 (func), -133.9 (shift, ``core_`` outputs)
     - 1,772 tracks over adjusted capacity, 3 edges short of tracks
     - not reached
     - 13,955
   * - ``rfh_top_r5_spine``
     - 15dad7c
     - global route with 76 tracks over adjusted capacity, none short of tracks
     - -346.3 (payload arbitration, at the tree)
     - -36,587 (at the tree)
     - 1.2 (at the tree)
     - 76 tracks over adjusted capacity, none short of tracks
     - not reached
     - not kept
   * - ``rfh_top_r6_first_route``
     - 40f7813
     - detailed route, 11 violations left; GDS
     - -296.8 (payload arbitration, on the global routes)
     - -83,624 (on the global routes)
     - 8.4 (on the global routes)
     - 45 tracks over adjusted capacity, none short of tracks
     - 11
     - not kept
   * - ``rfh_top_r7_parted_banks``
     - 7381b1a
     - GDS, routed report, sign-off run
     - -97.0 (``clk_decK`` outputs; ``clk_fab`` -13.5)
     - -48,216.8
     - -4.2 (func, fast), -244.2 (shift, ``core_`` outputs)
     - 187 tracks over adjusted capacity, none short of tracks
     - 0
     - 14,744
   * - ``rfh_top_r8_eco``
     - 8fccfbd
     - GDS, routed report
     - -97.0 (``clk_decK`` outputs; ``clk_fab`` +5.0)
     - -47,996.2
     - 2.8 (func, fast)
     - as run 7
     - 0
     - 14,739
   * - ``rfh_top_r9_shift_constraints``
     - 4667d65
     - GDS, routed report
     - -99.1 (``clk_decK`` outputs; ``clk_fab`` +5.1)
     - -32,522.2
     - 2.9 (func, fast), 4.1 (shift, fast)
     - 253 tracks over adjusted capacity, none short of tracks
     - 0
     - 14,689
   * - ``rfh_top_r10_core_inputs``
     - 679b586
     - GDS, routed report, flat timing
     - -188.2 (``clk_decK`` outputs; ``clk_fab`` +4.4)
     - -27,324.0
     - -111.7 (``coreK_`` inputs, func, fast)
     - 174 tracks over adjusted capacity, none short of tracks
     - 0
     - 14,515
   * - ``rfh_top_r11_signoff_layout``
     - 59dc3f1
     - GDS, routed report, flat timing; sign-off run stopped once its electrical and slack checks had failed
     - -164.0 (``clk_decK`` outputs; ``clk_fab`` -34.1)
     - -27,924.1
     - -111.6 (``coreK_`` inputs, func, fast), -250.8 (shift, ``coreK_`` outputs)
     - 227 tracks over adjusted capacity, none short of tracks
     - 0
     - 14,529
   * - ``rfh_top_r12_r14_eco_slew``
     - def13c6
     - GDS, routed report, flat timing, whole sign-off run (``rfh_top_signoff.rst``)
     - -246.6 (``clk_decK`` outputs; ``clk_fab`` -125.6)
     - -30,844.0
     - -111.6 (``coreK_`` inputs, func, fast), -250.7 (shift, ``coreK_`` outputs)
     - as run 11
     - 0
     - 14,548
   * - ``rfh_top_r15_registered_take``
     - 6be9128
     - GDS, routed report, layout check
     - -141.2 (``clk_fab``, after the ECO's crosstalk buffers)
     - -15,805.7
     - -23.4 (``coreK_`` outputs, func, fast, both corners in one session); shift +2.1
     - 1,092 tracks over adjusted capacity, none short of tracks
     - 0
     - 14,503
   * - ``rfh_top_r16_tag_grid``
     - cd06783
     - GDS, routed report; sign-off run stopped after its structural and bench checks
     - +4.0
     - 0
     - -9.2 (func, fast); shift -159.5 (slow corner's arrivals at both corners)
     - 178 tracks on 172 edges, 1 edge short of tracks
     - 0
     - 12,657
   * - ``rfh_top_r17_final``
     - 1099d9c
     - GDS, routed report, flat timing, own checks, whole sign-off run with ``--record`` (``rfh_top_signoff.rst``)
     - +3.4
     - 0
     - +2.0 (func, fast); shift at FF -9.7 in the sign-off run (``coreK_`` inputs)
     - 247 tracks on 242 edges, none short of tracks
     - 0
     - 12,814
   * - ``rfh_top_r18_hold_repair`` (run 18)
     - 049452d
     - detailed route; the ECO stopped on 206 ends short of hold (the repair after the tree had run out of buffers)
     - not reached
     - not reached
     - -25.8 after the tree; -22.5 (scan links, func, fast) before the ECO
     - 249 tracks on 246 edges, 1 edge short of tracks
     - 0 before the ECO
     - not reached
   * - run 18b
     - 049452d with the chains ordered by leaf groups
     - detailed route, stopped (14,000 violations after five iterations)
     - not reached
     - not reached
     - +4.1 after the tree
     - 673 tracks on 640 edges, none short of tracks
     - stopped
     - not reached
   * - run 18c
     - 049452d with the chains ordered by distance and leaf net, shift mode by corner
     - GDS, routed report
     - -1.4
     - -2.1
     - +2.4 (func, fast); shift at FF -20.4 (``coreK_`` inputs)
     - 330 tracks on 322 edges, none short of tracks
     - 0
     - 12,069
   * - run 18d
     - run 18c with the ``coreK_`` ports of shift mode against the partitions' registers
     - GDS, routed report
     - -2.2
     - -4.7
     - +3.9 (func, fast); shift +5.3
     - 427 tracks on 411 edges, none short of tracks
     - 0
     - 11,573
   * - run 18e
     - dcf1c32 (the ECO aims 20 ps above setup)
     - GDS, routed report; its sign-off run failed the crossings check (a chain's end moved a functional inverter) and
       was stopped
     - -2.1
     - -2.1
     - +3.9 (func, fast); shift +5.5
     - as run 18d
     - 0
     - 11,573
   * - run 18i
     - 68f0b03 (the chains' ends move only repeaters that serve the scan output)
     - GDS, routed report, own checks, whole sign-off run with ``--record`` (``rfh_top_signoff.rst``)
     - -0.7
     - -0.7
     - +2.0 (func, fast); shift +1.4
     - 377 tracks on 369 edges, none short of tracks
     - 0
     - 11,677
   * - run 18j
     - 3f31f3e (the ECO sizes the repeaters of ``scan_mode``)
     - GDS, routed report, flat timing, own checks, whole sign-off run with ``--record`` (SIGNOFF PASS), release run
     - +11.0 (sign-off +15.4)
     - 0
     - +2.3 (func, fast); shift +1.9; sign-off +1.5
     - as run 18i
     - 0
     - 11,679
   * - ``rfh_top_r19_clock_tree``, trial a (wide clock gates split)
     - 5fa4b58, flow files not committed
     - detailed route; clock arrivals and slack read on extracted wires before the ECO
     - -7.1 (before the ECO)
     - not read
     - -12.6 (func, slow; before the ECO)
     - 506 tracks on 475 edges
     - not read
     - not read
   * - trial b (and the root multiplexer at the centre)
     - 5fa4b58, flow files not committed
     - as trial a
     - -19.9 (before the ECO)
     - not read
     - -26.9 (shift, fast; before the ECO)
     - 208 tracks on 191 edges, 2 short of tracks
     - not read
     - not read
   * - trial c (root at the centre, no BUFx4, gates whole)
     - 5fa4b58, flow files not committed
     - as trial a
     - -15.1 (before the ECO)
     - not read
     - -13.3 (shift, fast; before the ECO)
     - 273 tracks on 267 edges, 1 short of tracks
     - not read
     - not read
   * - trial d (a, b and no BUFx4), then seven versions of the ECO
     - 5fa4b58 to 557cd1b
     - GDS, routed report; at 557cd1b a whole sign-off run (SIGNOFF FAIL: one clock pin at 65.1 ps of slew at TT)
     - -12.4 before the ECO; +9.8, +10.4, +10.4, -2.4, -3.5, +14.8, +6.3 after its versions (sign-off +15.4 at
       557cd1b)
     - not read
     - shift, fast, after the same versions: -6.8, -3.3, -3.1, -0.7, +0.6, -0.1, +0.5 (sign-off +1.2 at 557cd1b)
     - 155 tracks on 148 edges, 1 short of tracks
     - 0
     - 11,428 to 11,435
   * - run 19
     - 6abc0ae (the tree from the centre, gates split, leaves trimmed by threshold in the ECO)
     - GDS, routed report, own checks, flat timing, whole sign-off run with ``--record`` (SIGNOFF PASS)
     - +6.4 (sign-off +12.7)
     - 0
     - +6.4 (func, fast); shift +1.8; sign-off +7.8
     - 155 tracks on 148 edges, 1 short of tracks
     - 0
     - 11,433.0
   * - ``rfh_top_r20_shift_budgets``, run 20a (the partitions' chains counted from their registers)
     - 871bcd3 without the functional inputs' exception
     - GDS, routed report (shift hold missed)
     - +3.5
     - 0
     - +6.6 (func, fast); shift -7.5 (``out_address`` enables from ``axi_arready``)
     - not read
     - 0
     - not read
   * - run 20
     - 871bcd3 (with the exception); d3c3e4a rebuilt it identically
     - GDS, routed report, own checks, flat timing, whole sign-off run (SIGNOFF FAIL: sdc and constrained checks,
       stopped before its last checks)
     - +24.4 (sign-off setup passed)
     - 0
     - +5.4 (func, fast); shift +7.2; sign-off hold passed
     - 475 tracks on 451 edges, none short of tracks
     - 0
     - 11,280.0
   * - run 19, rebuilt (release 1.1)
     - 143e94a (run 19's constraints, the router's options moved to the tools folder)
     - the same DEF as run 19 in a clean clone; ``make signoff`` with the release bars (SIGNOFF PASS at both levels; own checks pass but flat timing, -23.0 ps in shift mode at FF)
     - +6.4 (sign-off +12.7)
     - 0
     - +6.4 (func, fast); shift +1.8; sign-off +7.8
     - 155 tracks on 148 edges, 1 short of tracks
     - 0
     - 11,433.0
   * - ``rfh_top_r21_scan_input_delay``, run 21
     - a13df8c (three buffers in front of each partition scan input in the ECO)
     - GDS, routed report, own checks, flat timing, whole sign-off run with ``--record`` (SIGNOFF PASS, 29 checks)
     - +6.3 (sign-off +12.8)
     - 0
     - +6.4 (func, fast); shift +0.7; sign-off +7.8
     - 155 tracks on 148 edges, 1 short of tracks (global routing before the ECO, as in run 19)
     - 0
     - 11,440.0
   * - ``rfh_top_eco1_r1``, ECO run 1 (functional ECO 1 on run 21)
     - e403f28 (8 AND2 cells in fill sites, 19 nets routed again)
     - GDS, routed report, own checks, flat timing, whole sign-off run with ``--record`` (SIGNOFF FAIL on levels alone,
       which read a partition report that had failed on the lock)
     - +6.3 (sign-off +12.8)
     - 0
     - +6.4 (func, fast); shift +0.7; sign-off +7.8
     - not run again (global routing was incremental)
     - 0
     - 11,440.7
   * - ECO run 1, rebuilt (release 1.4)
     - 09982c8 (the shipped top's recorded figures)
     - the same DEFs as partition run 6, top run 21 and ECO run 1 in a clean clone; ``make signoff`` with the release
       bars (SIGNOFF PASS at ``rfh_port`` and ``rfh_top_eco1``, own checks pass)
     - +6.3 (sign-off +12.8)
     - 0
     - +6.4 (func, fast); shift +0.7; sign-off +7.8
     - as ECO run 1
     - 0
     - 11,440.7
   * - ``rfh_top_r22_r24_repairs``, run 22
     - RTL of df7c74a
     - routed (a trial, stopped after routing)
     - -106.6 (``u_fill.order_write`` into the stubs' ``oldest``, at the tree); placement -64
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - run 24
     - c245578 (partition run 9)
     - GDS, routed report after the ECO; no sign-off run
     - -27.6 (``answer_valid`` into the stubs' ``lookup_if_stayed``); -94.2 at the tree
     - -852.6
     - +6.4 (func, fast); shift -4.2
     - not recorded
     - not recorded
     - 13,429.8
   * - ``rfh_top_r25_r27_closure``, run 25
     - b7eec99 (partition run 9)
     - GDS, routed report
     - -19.3 (``cmp_gen[5]`` into ``message_gen[5]``); +0.04 at the tree
     - -22.4
     - shift -8.6 (``axi_rdata[40]`` into ``capture_data[40]``); func at FF not recorded
     - not recorded
     - not recorded
     - not recorded
   * - run 25 again, the ECO's first two steps on its routed database
     - not recorded (the ECO's steps are in commits c269d68 and eee880e)
     - routed report
     - +4.8
     - not recorded
     - shift -4.0 (seven input ends); func at FF not recorded
     - not recorded
     - not recorded
     - not recorded
   * - run 26
     - eee880e (run 25's routed database with the ECO's three steps)
     - routed report; whole sign-off run with ``--record`` failed drc and slack and did not end
     - +4.5 (sign-off -0.6 at ``message_gen[5]``)
     - 0
     - +4.8 (func, fast); shift +1.8; sign-off hold met at every corner
     - none
     - not recorded (sign-off: 32 markers of V6.S.1-2-3)
     - 13,618.3
   * - run 27
     - 52a9ada (run 26 with a last ECO step that removes 16 M6-M7 via arrays)
     - routed report; the sign-off's DRC check started in a separate build and not finished, no whole sign-off run
     - as run 26
     - as run 26
     - as run 26
     - not recorded
     - not recorded (sign-off DRC not finished)
     - as run 26
   * - ``rfh_top_r28_header``, run 28
     - c05ef1f
     - global route, stopped after 13 of 30 extra iterations; detailed route not started
     - -100.9 (``u_port1`` into the stubs' ``lookup_if_stayed``, at the tree); -115.6 after the tree's hold repair
     - not recorded
     - not recorded
     - 33,271 tracks on 25,501 edges, 5,866 edges short of tracks, stopped
     - not reached
     - not recorded
   * - run 28's trial (logic band 32.4 um taller)
     - c05ef1f with ``FLOOR_SPINE`` 155.25 um, not committed
     - clock tree, stopped for want of time; global routing not reached
     - -110.3 after the tree's repair; -76.4 after placement repair (``u_fill.buffer_busy[21]`` into
       ``u_fill.waiter_buffer[311]``)
     - not recorded
     - not recorded
     - not reached
     - not reached
     - not recorded
   * - ``rfh_top_r29_r30_band``, run 29
     - 95cb7af with ``FLOOR_SPINE`` 155.25 um, not committed
     - global route; detailed route not started
     - -50.7 after the tree; -189.8 at global route (spare write data into a data SRAM)
     - -22,178 at global route
     - +1.0 after the tree
     - 137 gcell edges over the adjusted capacity by 140 tracks, none short of tracks
     - not reached
     - not recorded
   * - run 30
     - 50a3e91 (stub sequence numbers of their own, band of 155.25 um)
     - GDS, routed report, whole sign-off run with ``--record`` (not ended when recorded; LVS and DRC passed)
     - -49.7 (-38.7 after the tree)
     - -1,822.3
     - +0.7 (func, fast); shift -15.8
     - 3,303 gcell edges over the adjusted capacity by 3,652 tracks, none short of tracks
     - 0
     - 21,463.2
   * - run 31
     - 5e65876 (stub search, fill commit compare, spare write data, writer's next line and S3 word select registered
       or reordered; ECO slew repair at the end)
     - GDS, routed report, sign-off runs of groups of checks (record "rfh_top, runs 31 to 33")
     - +0.6 (-9.7 after the tree)
     - 0.0
     - -2.6 (func, fast), -5.9 (func, slow); shift -22.6
     - 66 gcell edges over the adjusted capacity by 66 tracks, none short of tracks
     - 64 V6 cut-spacing markers on supply vias, at 8 places; 16 M6-M7 via arrays then taken out
     - 22,194.5
   * - run 32
     - 09b5d72 (one AO22 cell for each root clock multiplexer)
     - GDS, routed report (in a build folder of its own)
     - +14.0 (-20.0 after the tree)
     - 0.0
     - +6.0 (func, fast); shift -6.5 at four outputs
     - 50 gcell edges over the adjusted capacity by 50 tracks, none short of tracks
     - as run 31
     - 21,041.7
   * - run 33
     - 87dc0f9 (run 32's final stage with buffers in front of outputs that miss hold)
     - GDS, routed report
     - +14.0
     - 0.0
     - +6.0 (func, fast); shift +3.2
     - as run 32
     - as run 31
     - 21,042.1
   * - run 34
     - 52fa482 (64 fill entries, fills of a bank as they come, lines dropped that the writer cannot keep)
     - GDS, routed report (fails the top's skew share, 67.1 ps at SS)
     - +12.4
     - 0.0
     - +5.9 (func, fast); shift +5.7
     - 61 gcell edges over the adjusted capacity by 61 tracks, none short of tracks
     - 64 V6 cut-spacing markers on supply vias after routing, 16 via arrays taken out by the ECO
     - 22,456.5
   * - run 35
     - fa491fc (run 34's final stage with the clock trim by branch)
     - GDS, routed report (fails the skew share in shift mode)
     - +9.8
     - 0.0
     - +6.0 (func, fast); shift +5.3
     - as run 34
     - as run 34
     - 22,457.9
   * - run 36
     - b5307f8 (run 34's final stage with delay buffers on scan_clk at the root multiplexer's copies)
     - GDS, routed report (55.5 ps of skew in shift mode at FF, on the share)
     - +13.3
     - 0.0
     - +6.0 (func, fast); shift +1.0
     - as run 34
     - as run 34
     - 22,466.3
   * - run 37
     - 64bffb6 (run 34's final stage with one fitted buffer there)
     - GDS, routed report
     - +13.3
     - 0.0
     - +6.0 (func, fast); shift +2.5
     - as run 34
     - as run 34
     - 22,466.1
