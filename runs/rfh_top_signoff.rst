rfh_top, sign-off of run 14
===========================

The whole sign-off run of the top, ``signoff run signoff/rfh_top.toml --out build/signoff/rfh_top -j 10``, on
the layout of run 14 (``runs/rfh_top_r12_r14_eco_slew.rst``), with the partition's views and its passing sign-off
report of run 6 beside it. The partition enters as its Liberty views and LEF, and its GDS is merged into the top's.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 93 s
           note: cells inside rfh_port are not counted
   PASS  structure    7 of 7 items passed, 103 s
           note: latches that are listed: 1
           note: constant outputs that are listed: 15
           note: unread inputs that are listed: 4
   PASS  design       14 of 14 items passed, 145 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        24 of 24 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 327 s
   PASS  placement    4 of 4 items passed, 370 s
   PASS  crossings    7 of 7 items passed, 402 s
           note: crossings inside rfh_port, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_fab_n, other/rst_fab_n#2
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 478 s
   PASS  equiv        6 of 6 items passed, 492 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
   PASS  gatesim      24 of 24 items passed, 875 s
   PASS  mutants      2 of 2 items passed, 1232 s
           note: survivor 7 (all): rtl/rfh_pay_round_robin.sv:17: '|masked' stuck at 0, in the logic of u_payload.u_prepare.u_arbiter.chosen
           note: survivor 10 (all): rtl/rfh_hdr_stub.sv:192: u_header.g_stub[6].u_stub.g_entry[2].gen_value[13] stuck at 0 (Yosys's $dff, pin Q, bit 13 of 17)
           note: survivor 15 (all): rtl/rfh_hdr_pipeline.sv:217: 'line_live[s3_bank]' stuck at 0, in the logic of u_header.u_pipeline.follow
           note: survivor 95 (control): rtl/rfh_port_tracker.sv:249: 'head_entry == INDEX_BITS'(i)' stuck at 0, in the logic of u_port7.u_tracker.head_error
           note: survivor 96 (control): rtl/rfh_spine.sv:154: u_payload.g_port[0].u_stub.error_idle stuck at 1
   PASS  rtl          7 of 7 items passed, 1250 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
           note: not a full proof: 13 of 57614 compare points rest on 20000 random cycles (u_header.u_fill.product[10], u_header.u_fill.product[11], u_header.u_fill.product[12] and 10 more)
   PASS  electrical   13 of 13 items passed, 2615 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2620 s
   FAIL  slack        39 of 48 items passed, 2627 s
           fail setup/func/SS: -0.13348 ns (at least 0), u_payload.g_port[5].u_stub.request_held$_SDFFE_PP0P_/QN to u_payload.g_port[7].u_stub.hub_pay_req_ready$_SDFF_PP0_/D; 67 of 38927 endpoints miss, by 3.087 ns in all
           fail output_setup/func/SS: -0.24565 ns (at least 0), u_port1/scan_out[0] to scan_out[4]; 1291 of 1592 endpoints miss, by 29.37 ns in all
           fail hold/func/SS: -0.14895 ns (at least 0), core5_req_valid to u_port5/core_req_valid; 456 of 38906 endpoints miss, by 49.46 ns in all
           fail hold/func/TT: -0.12665 ns (at least 0), core5_req_valid to u_port5/core_req_valid; 456 of 38906 endpoints miss, by 44.61 ns in all
           fail hold/func/FF: -0.11077 ns (at least 0), core5_req_valid to u_port5/core_req_valid; 457 of 38906 endpoints miss, by 42.34 ns in all
           fail output_hold/shift/SS: -0.13048 ns (at least 0), u_port4/core_pix_data[113] to core4_pix_data[113]; 1472 of 1592 endpoints miss, by 153.3 ns in all
           fail output_hold/shift/TT: -0.10511 ns (at least 0), u_port4/core_pix_data[113] to core4_pix_data[113]; 1472 of 1592 endpoints miss, by 127.6 ns in all
           fail output_hold/shift/FF: -0.090602 ns (at least 0), u_port4/core_pix_data[113] to core4_pix_data[113]; 1472 of 1592 endpoints miss, by 112.2 ns in all
           fail hold/shift/FF: -0.00034 ns (at least 0), u_header.u_frame_table.g_slot[2].height[7]$_SDFF_PP0_/QN to u_header.u_frame_table.g_slot[27].height[7]$_SDFF_PP0_/SI; 1 of 38894 endpoints miss, by 0.00034 ns in all
           note: paths that touch fakeram7_64x28, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: rfh_port
           note: the worst paths are in /var/cache/rfh_build/signoff/rfh_top/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      11 of 11 items passed, 2627 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 2965 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rfh_port
   PASS  macros       19 of 19 items passed, 2992 s
   PASS  power        12 of 12 items passed, 3901 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rfh_port counts with the 2.822 mW of its own run
           note: the power of fakeram_256x64, fakeram7_64x28, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  drc          3 of 3 items passed, 5035 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x128, fakeram_256x64
           note: the deck ran on 260 of the die's 1300 windows; --seed draws others
           note: 213148 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  ir           0 of 2 items passed, 8009 s
           fail drop/VDD: 4.5266 % (at most 2.2), 31.7 mV at u_header.g_bank[3].u_bank.u_tag.u_ram (211.701, 128.4)
           fail drop/VSS: 6.3703 % (at most 2.2), 44.6 mV at u_header.g_bank[4].u_bank.u_tag.u_ram (211.701, 121.536)
           note: static, with ideal supplies: VDD at the 250 points of power.sources; VSS at the 200 points of power.sources
   PASS  clocks       13 of 13 items passed, 8165 s
   PASS  exceptions   3 of 3 items passed, 8165 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/rfh_top.shift.sdc:73, constraints/rfh_top.shift.sdc:77
   PASS  constrained  19 of 19 items passed, 8165 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_dec0_n, rst_dec1_n, rst_dec2_n, rst_dec3_n and 5 more
   PASS  sdc          31 of 31 items passed, 8169 s
   PASS  routing      5 of 5 items passed, 8433 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL rfh_top (not signed off): 27 passed; failed: ir, slack, record; not applicable: frozen, antenna, rebuilt, faults

The run ended with SIGNOFF FAIL: 27 checks pass, and ir, slack and record fail. The IR drop of 4.53% (VDD) and
6.37% (VSS) against the top's 2.2% sits at the stack of eight tag banks (x 211.7 um); its cause was not analysed in this pass.
``make check-ir-split`` reads it as 6.49% for the top and the
partition together, against 2.5%. The record check has no recorded figures of the top yet, since no run of it
was made with ``--record``. Each failure is a row of ``signoff/pending``.
