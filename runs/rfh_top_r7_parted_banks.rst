rfh_top, run 7: parted SRAM stacks, first clean route
=====================================================

Run 7 parts the stacked SRAMs of run 6. The two banks of each data column stand 1.2 um apart and the tag
banks at a pitch of 6.48 um, 0.48 um apart, so that every bank stays on the 2.16 um grid. Placement and
repair settings are those of run 6. Detailed routing ends with no violation, and the top has a GDS with
the routed partition merged.

Results
-------

The new placement let the repairs after the tree reach the payload arbitration: from -297.6 ps at their
start they ended at +10.1 ps on the tree's estimates (1,235 s, against 124 s in run 6). On the
extracted layout the top's own ``clk_fab`` paths miss by 13.5 ps, on the frame-table lookup of
``u_payload.u_prepare`` (``lookup_slot`` to ``add_match``). The ``clk_decK`` misses are the partitions'
core and chain outputs, whose budget counts from the ``clk_decK`` pin (``signoff/pending``).

Global routing ended with 187 tracks over capacity on 187 edges, none of them short of tracks.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   routed: func slow setup wns -97.0 ps tns -48216.8 ps, hold wns 17.7 ps tns 0.0 ps
   routed: func fast setup wns 188.4 ps tns 0.0 ps, hold wns -4.2 ps tns -4.2 ps
   routed: func slow clk_fab top registers and partition pins offset: skew 64.6 ps, latest 578.2 ps
   routed: shift slow setup wns 635.2 ps tns 0.0 ps, hold wns -244.2 ps tns -307548.7 ps
   routed: shift fast setup wns 790.5 ps tns 0.0 ps, hold wns -151.6 ps tns -196545.8 ps
   routed: 98751 cells, area 14743.9 um2, RVT 77472, LVT 12991, SLVT 8288 (8.4%)
   routed: 18247 hold buffers, 1577.0 um2, 10.70% of the cell area

.. list-table:: Worst setup by clock, functional mode, slow corner, extracted (``make rfh_top-routed-report``)
   :header-rows: 1

   * - clock
     - worst end
     - slack (ps)
   * - ``clk_fab``
     - ``u_payload.u_prepare.add_match``
     - -13.5
   * - ``clk_dec0`` to ``clk_dec7``
     - ``coreK_pix_last``, ``coreK_pix_data``, ``coreK_req_ready``, ``scan_out[0]``
     - -84.5 to -97.0

.. list-table:: Runs 6 and 7
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - detailed-route violations
     - 11
     - 0
   * - global routing, tracks over adjusted capacity
     - 45
     - 187
   * - ``clk_fab`` setup, slow corner (ps)
     - -296.8 (global routes)
     - -13.5 (extracted)
   * - setup repairs after the tree, end on the tree's estimates (ps), run time
     - -344.3, 124 s
     - +10.1, 1,235 s
   * - hold buffers, share of the cell area
     - not measured (no routed report)
     - 10.70%

Open after this run:

- ``clk_fab`` setup (-13.5 ps) and hold at the fast corner (-4.2 ps, one end)
- the skew of the top's registers and the partitions' pins (64.6 ps at the slow corner, against the top's 40 ps)
- hold buffers (10.70% of the cell area, against 10%)
- the ``clk_decK`` outputs in both modes

This record holds no result of a sign-off run, flat timing or an IR check of run 7.
