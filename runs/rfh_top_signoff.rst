rfh_top, sign-off of run 17
===========================

The whole sign-off run of the top, ``signoff run signoff/rfh_top.toml --record -j 10``, on the layout of run 17
(``runs/rfh_top_r17_final.rst``, the files of commit 1099d9c), with the partition's views and its passing sign-off
report on the present limits beside it. The partition enters as its Liberty views and LEF, and its GDS is merged into
the top's. The status lines and failures below are taken from the run's output; notes are left out.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 122 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        24 of 24 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  crossings    7 of 7 items passed, 432 s
   PASS  gatesim      24 of 24 items passed, 871 s
   PASS  mutants      2 of 2 items passed, 1124 s
   PASS  rtl          7 of 7 items passed, 1200 s
   PASS  placement    4 of 4 items passed, 2080 s
   PASS  grid         7 of 7 items passed, 3610 s
   PASS  power        12 of 12 items passed, 4172 s
   PASS  lvs          7 of 7 items passed, 4598 s
   PASS  parasitics   3 of 3 items passed, 4726 s
   PASS  electrical   13 of 13 items passed, 4727 s
   FAIL  slack        46 of 50 items passed, 4733 s
           fail hold/shift/TT: -0.001225 ns (at least 0), core2_pix_ready to u_port2/core_pix_ready; 2 of 38895 endpoints miss, by 0.002448 ns in all
           fail pending/setup/func/SS: nothing fails under the pending row rfh_top:slack:setup/func/SS: remove the row
           fail pending/output_hold/shift/*: nothing fails under the pending row rfh_top:slack:output_hold/shift/*: remove the row
           fail hold/shift/FF: -0.009747 ns (at least 0), core7_req_data[5] to u_port7/core_req_data[5]; 39 of 38895 endpoints miss, by 0.1406 ns in all [open: one scan link between two frame-table registers (g_slot[2].height[7] to g_slot[27].height[7]) misses hold by 0.3 ps at FF in shift mode; the ECO before fill mends hold in functional mode only, with no shift-mode timing loaded]
   PASS  corners      11 of 11 items passed, 4734 s
   PASS  drc          3 of 3 items passed, 4864 s
   FAIL  exceptions   2 of 3 items passed, 9333 s
           fail reasons: 2 of 18 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_case_analysis at constraints/rfh_top.shift.sdc:12, set_case_analysis at constraints/rfh_top.shift.sdc:14
   PASS  constrained  19 of 19 items passed, 9335 s
   PASS  clocks       13 of 13 items passed, 9335 s
   FAIL  sdc          30 of 31 items passed, 9340 s
           fail read/shift: clk_dec0, clk_dec1, clk_dec2 and 5 more: set a source latency on the clock, not on a pin or port
   PASS  macros       19 of 19 items passed, 9351 s
   FAIL  ir           2 of 3 items passed, 9664 s
           fail pending/*: nothing fails under the pending row rfh_top:ir: remove the row

The run was stopped 2 h 52 min in (11:09 by the machine's clock), when its machine was shut down, before it gave
its verdicts on levels, goals and record or wrote its report. Three failures are not faults of the layout:

- sdc: the run's shift constraints set a source latency on the ``clk_decK`` ports, which the check refuses; commit
  379845f gives each port a stand-in clock of its own instead (its early run in CI passes the check).
- exceptions: its reasons item found no comment beside the case analysis at lines 12 and 14 of the shift
  constraints. Those are the line numbers of the file that the run's timing sessions read; 379845f was merged
  into the working tree while the run went on, and in the merged file lines 12 and 14 hold other commands. Both
  case analyses carry their comments in either file.
- ir: both drops pass (1.68% on VDD, 1.71% on VSS against 2.2%); the item that fails is the pending row for IR drop,
  written while the run went on, under which nothing fails, and which is now removed.

The pending rows of run 14 for functional setup, the core ports' budgets and the core outputs' hold in shift mode
are met and were removed. The remaining slack misses are the core inputs' hold in shift mode, by up to 9.7 ps at FF
and 1.2 ps at TT, which run 17's repairs did not mend (``runs/rfh_top_r17_final.rst``).

The first whole run of the top, on run 14's layout, ended with SIGNOFF FAIL on slack (``clk_fab`` setup -133.5 ps at
SS on the payload arbitration, the core ports counted from the ``clk_decK`` pins, shift-mode hold), IR drop (6.37% on
VSS at the tag stack) and the missing record; 27 checks passed.
