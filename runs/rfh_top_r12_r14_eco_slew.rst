rfh_top, runs 12 to 14: slew repair and presetn buffer in the ECO
=================================================================

The whole sign-off run of run 11's layout was stopped before its DRC and IR checks had ended. It failed the
electrical check on 50 pins over the 320 ps slew limit at SS (18 at TT), most of them the scan enable pins of
the clock gates on the ``scan_en`` tree, and on ``presetn``, which meets logic with no buffer. Runs 12 to 14 redo
only the final stage from run 11's routed database, with the ECO before fill (``flow/rfh_top/eco.tcl``) extended.
The electrical check of run 11 printed:

.. code-block:: text

   fail slew/func/SS: 50 pins over; worst _056385_/A1 0.5897 ns (at most 0.32), _051746_/B 0.5781 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

- Run 12 puts an input buffer on ``presetn`` and runs ``repair_design`` on the extracted wires before the
  setup repair. The repair also buffered the ``scan_clk`` wires as data, since functional mode holds them at 0.
  ``scan_clk`` then reached the top's registers 209 ps later in shift mode (mean 865.9 ps at SS, run 11 656.8 ps),
  and shift hold fell to -464.8 ps.
- Run 13 keeps the nets from the ``scan_clk`` port through its buffers out of the slew repair (9 nets).
  Shift mode is back to run 11's figures, but the repair put delay cells, which the flow does not use, on an APB
  read path (``clk_fab`` -73.3 ps, ``u_apb_bridge.access_word`` to ``held_read_data``).
- Run 14 gives the ECO the flow's cell restrictions. This layout is the one of the top's first whole sign-off run
  (section Sign-off of run 14).

.. code-block:: text

   eco: 9 scan_clk nets kept
   [INFO RSZ-0039] Resized 210 instances.
   [INFO RSZ-0038] Inserted 408 buffers in 328 nets.
   eco: 7 hold buffers
   routed: func slow setup wns -246.6 ps tns -30844.0 ps, hold wns -149.7 ps tns -51571.3 ps
   routed: func fast setup wns 186.8 ps tns 0.0 ps, hold wns -111.6 ps tns -44234.7 ps
   routed: shift slow setup wns 576.4 ps tns 0.0 ps, hold wns -250.7 ps tns -332073.2 ps
   routed: 93803 cells, area 14548.3 um2, RVT 73239, LVT 11365, SLVT 9199 (9.8%)
   routed: 13064 hold buffers, 1095.8 um2, 7.53% of the cell area

.. list-table:: Runs 11 to 14, extracted, committed constraints
   :header-rows: 1

   * - figure
     - run 11
     - run 12
     - run 13
     - run 14
   * - ``clk_fab`` setup, SS (ps)
     - -34.1
     - -51.8
     - -73.3
     - -125.6
   * - ``clk_decK`` outputs, setup, SS (ps)
     - -164.0
     - -227.1
     - -227.4
     - -246.6
   * - shift hold, SS (ps)
     - -250.8
     - -464.8
     - -250.7
     - -250.7
   * - ``scan_clk`` mean at the top's registers, shift, SS (ps)
     - 656.8
     - 865.9
     - 656.7
     - 656.7
   * - skew of the top's registers and the partitions' pins, SS (ps)
     - 61.7
     - 61.8
     - 61.6
     - 61.7

The slew repair buffers long late wires as well, and the setup repair that follows on the routed database
resizes cells only: run 14's worst ``clk_fab`` path is again the payload arbitration, now 125.6 ps late. The
``clk_decK`` outputs grew later by 60 to 80 ps from the buffers on the chains' long wires to the west edge.
The arbitration needs the RTL change of the record "rfh_top, run 11" in any case. A slew repair before detailed
routing, on the global routes, would leave the setup repair its buffers.

Sign-off of run 14
------------------

The whole sign-off run, ``signoff run signoff/rfh_top.toml --out build/signoff/rfh_top -j 10``, with the partition's
views and its passing sign-off report of run 6 beside it, ended with SIGNOFF FAIL. Electrical passed (13 of 13 items)
after the ECO's slew repair and the ``presetn`` buffer. From its output, with notes and some fail lines left out:

.. code-block:: text

   FAIL  slack        39 of 48 items passed, 2627 s
           fail setup/func/SS: -0.13348 ns (at least 0), u_payload.g_port[5].u_stub.request_held$_SDFFE_PP0P_/QN to u_payload.g_port[7].u_stub.hub_pay_req_ready$_SDFF_PP0_/D; 67 of 38927 endpoints miss, by 3.087 ns in all
           fail output_setup/func/SS: -0.24565 ns (at least 0), u_port1/scan_out[0] to scan_out[4]; 1291 of 1592 endpoints miss, by 29.37 ns in all
           fail hold/func/FF: -0.11077 ns (at least 0), core5_req_valid to u_port5/core_req_valid; 457 of 38906 endpoints miss, by 42.34 ns in all
           fail output_hold/shift/SS: -0.13048 ns (at least 0), u_port4/core_pix_data[113] to core4_pix_data[113]; 1472 of 1592 endpoints miss, by 153.3 ns in all
           fail hold/shift/FF: -0.00034 ns (at least 0), u_header.u_frame_table.g_slot[2].height[7]$_SDFF_PP0_/QN to u_header.u_frame_table.g_slot[27].height[7]$_SDFF_PP0_/SI; 1 of 38894 endpoints miss, by 0.00034 ns in all
   PASS  electrical   13 of 13 items passed, 2615 s
   FAIL  ir           0 of 2 items passed, 8009 s
           fail drop/VDD: 4.5266 % (at most 2.2), 31.7 mV at u_header.g_bank[3].u_bank.u_tag.u_ram (211.701, 128.4)
           fail drop/VSS: 6.3703 % (at most 2.2), 44.6 mV at u_header.g_bank[4].u_bank.u_tag.u_ram (211.701, 121.536)
   SIGNOFF FAIL rfh_top (not signed off): 27 passed; failed: ir, slack, record; not applicable: frozen, antenna, rebuilt, faults

The slack misses are the payload arbitration, the ``coreK_`` budgets counted from the ``clk_decK`` pins, the core
outputs' hold in shift mode and one scan link at FF. The IR drop sits at the stack of eight tag banks (x 211.7 um),
and its cause was not analysed in this run. The record check failed because no run of the top had yet been made with
``--record``. Each failure became a row of the pending list. Run 15 carries the changes that the slack misses asked
for (record "rfh_top, run 15"), and the IR check passed on run 17 (record "rfh_top, run 17").
