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

When this record was written (10:50 by the machine's clock, 2 h 33 min into the run) the timing audits of
functional and shift mode at SS and the VSS drop analysis were still running, so the checks sdc, constrained,
exceptions, clocks, ir, levels and record had given no verdict. The run's shift constraints set a source latency on
the ``clk_decK`` ports, which the sdc check refuses (the early run of the same constraints in CI failed it with "set
a source latency on the clock, not on a pin or port"); commit 379845f mends them. The VDD drop is 1.68%
(``Percentage drop  : 1.68 %`` in the IR log).

The pending rows of run 14 for functional setup, the core ports' budgets and the core outputs' hold in shift mode
are met and were removed. The remaining slack misses are the core inputs' hold in shift mode, by up to 9.7 ps at FF
and 1.2 ps at TT, which run 17's repairs did not mend (``runs/rfh_top_r17_final.rst``).

The first whole run of the top, on run 14's layout, ended with SIGNOFF FAIL on slack (``clk_fab`` setup -133.5 ps at
SS on the payload arbitration, the core ports counted from the ``clk_decK`` pins, shift-mode hold), IR drop (6.37% on
VSS at the tag stack) and the missing record; 27 checks passed.
