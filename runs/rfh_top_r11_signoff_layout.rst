rfh_top, run 11: the sign-off layout
====================================

Run 11 builds the top from the clock tree on with the shift constraints of run 9 (every port counts from
``scan_clk``'s mean arrival, the repairs leave the core outputs' shift hold) and the repairs of run 10 (the
``coreK_`` ports count from the partitions' registers). Floorplan and placement are those of runs 7 to 10.
A whole sign-off run and flat timing of both levels were run on this layout.

Global routing ended with 227 tracks over capacity on 224 edges, none of them short of tracks.

.. code-block:: text

   [INFO RSZ-0032] Inserted 12803 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 7 hold buffers
   routed: func slow setup wns -164.0 ps tns -27924.1 ps, hold wns -149.6 ps tns -51642.1 ps
   routed: func fast setup wns 186.8 ps tns 0.0 ps, hold wns -111.6 ps tns -44270.3 ps
   routed: shift slow setup wns 576.5 ps tns 0.0 ps, hold wns -250.8 ps tns -332217.0 ps
   routed: shift fast setup wns 763.3 ps tns 0.0 ps, hold wns -153.4 ps tns -206680.5 ps
   routed: func slow clk_fab top registers: 17076, insertion mean 537.2 ps (514.8 to 576.5), skew 61.7 ps
   routed: 93394 cells, area 14529.3 um2, RVT 72930, LVT 11258, SLVT 9206 (9.9%)
   routed: 13064 hold buffers, 1095.8 um2, 7.54% of the cell area

By clock, with the committed constraints and the partition as its timing view, ``clk_fab`` misses setup by
34.1 ps at SS on the payload arbitration (``u_payload.g_port[5].u_stub.request_held`` to
``g_port[7].u_stub.hub_pay_req_ready``). Run 10 met that path by 4.4 ps with the same placement. The repairs
after the tree ended there at -18.5 ps on their estimates, and the ECO before fill resized 31 cells. The
``clk_decK`` misses (``scan_out[4k]`` and ``coreK_`` outputs in setup, ``coreK_`` inputs in hold, ``coreK_``
outputs in shift hold) count from the ``clk_decK`` pins. ``make check-layout-top`` passes: hold buffers 7.54%
of the cell area (5.93% on scan inputs), SLVT 9.9%, widest channel 9.978 um.

The arbitration loop crosses the die twice in one cycle, from a stub's request registers to the single
round-robin arbiter and back into every stub, and its slack has ranged from -300 ps to +5 ps over runs 5 to 11
with the placement. Registering the take next to the arbiter, with the port granted in the cycle before left
out of the next arbitration, cuts the loop to one crossing a cycle. That RTL change came with run 15 (record
"rfh_top, run 15").

.. list-table:: Runs 10 and 11, extracted, committed constraints
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - ``clk_fab`` setup, SS (ps)
     - +4.4
     - -34.1
   * - hold buffers, share of the cell area
     - 8.56%
     - 7.54%
   * - skew of the top's registers and the partitions' pins, SS / FF (ps)
     - 61.5 / 48.9
     - 61.7 / 50.7
   * - shift hold, SS (ps), ``coreK_`` outputs
     - met (stand-in clock)
     - -250.8 (scan_clk's mean)

The whole sign-off run of this layout was stopped before its DRC and IR checks had ended. It failed the electrical
check on 50 pins over the 320 ps slew limit at SS (18 at TT), most of them the scan enable pins of the clock gates on
the ``scan_en`` tree, and on ``presetn``, which meets logic with no buffer. Its failure lines are in the record
"rfh_top, runs 12 to 14". The figures of flat timing on this layout are not in this record.
