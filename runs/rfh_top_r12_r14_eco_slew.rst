rfh_top, runs 12 to 14: slew repair and presetn buffer in the ECO
=================================================================

The whole sign-off run of run 11's layout, stopped before its DRC and IR checks had ended, failed the
electrical check: 50 pins over the 320 ps slew limit at SS (18 at TT), most of them the scan enable pins of
the clock gates on the ``scan_en`` tree, and ``presetn`` meeting logic with no buffer. Runs 12 to 14 redo only
the final stage from run 11's routed database, with the ECO before fill (``flow/rfh_top/eco.tcl``) extended:

.. code-block:: text

   fail slew/func/SS: 50 pins over; worst _056385_/A1 0.5897 ns (at most 0.32), _051746_/B 0.5781 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

- Run 12 puts an input buffer on ``presetn`` and runs ``repair_design`` on the extracted wires before the
  setup repair. The repair also buffered the ``scan_clk`` wires, which functional mode holds at 0, as data:
  ``scan_clk`` reached the top's registers 209 ps later in shift mode (mean 865.9 ps at SS, run 11 656.8 ps),
  and shift hold fell to -464.8 ps.
- Run 13 keeps the nets from the ``scan_clk`` port through its buffers out of the slew repair (9 nets).
  Shift mode is back to run 11's figures, but the repair put delay cells, which the flow does not use, on an APB
  read path (``clk_fab`` -73.3 ps, ``u_apb_bridge.access_word`` to ``held_read_data``).
- Run 14 gives the ECO the flow's cell restrictions. This layout is the one of the top's whole sign-off run
  (``runs/rfh_top_signoff.rst``).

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
The arbitration needs the RTL change of run 11's record in any case; a slew repair before detailed routing, on
the global routes, would leave the setup repair its buffers.
