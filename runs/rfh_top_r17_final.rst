rfh_top, run 17: the layout of the second whole sign-off run
==============================================================

Run 17 is run 16 from the tree on, with the shift constraints meant to take the fast corner's pin arrivals in
sessions that load both corners, and without the step that moved late clock gates (commit 1099d9c). It is the
layout of the top's second whole sign-off run (``runs/rfh_top_signoff.rst``).

The shift constraints' choice of corner did not take effect: the router names its scenes by object, not by the
corner's name, so the search for the fast corner found none and the slow corner was taken again, as in run 16.
The repair after the tree therefore again chased core-input hold in shift mode that only the slow corner's
arrival creates, and put in 3,656 hold buffers. Commit 379845f reads the scene names through the objects.

The tree builder reported a skew of 28.0 ps for ``clk_fab``, to which routing may add 39.3 ps, and found it within the
tree's skew bound. Global routing ended with 247 tracks over capacity on 242 edges, none of them short of tracks.

.. code-block:: text

   worst slack max 0.00            (after the tree)
   worst slack min 5.52
   worst slack max -9.73           (ECO, extracted, before its repairs)
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   eco: 17 hold buffers
   [INFO DRT-0199]   Number of violations = 0.
   routed: func slow setup wns 3.4 ps tns 0.0 ps, hold wns 21.3 ps tns 0.0 ps
   routed: func fast setup wns 178.6 ps tns 0.0 ps, hold wns 2.0 ps tns 0.0 ps
   routed: func slow clk_fab top registers: 17076, insertion mean 580.9 ps (560.8 to 621.3), skew 60.4 ps
   routed: 82558 cells, area 12814.0 um2, RVT 65580, LVT 6743, SLVT 10235 (12.4%)
   routed: 18452 hold buffers, 1536.8 um2, 11.99% of the cell area
   routed: hold buffers by chain: 1 at SRAM inputs, 0 behind SRAM outputs, 12425 at scan inputs, 4390 at partition pins and ports, 1636 others

The routed report's shift-mode hold at FF (-157.8 ps) is the same artefact of the slow corner's arrivals; timed at
one corner the core inputs miss hold in shift mode by about 30 ps (flat timing below). The skew of the top's
registers stays a tail of gated branches: the latest register at SS is in the frame table's slot 25
(``g_slot[25].gen[16]``), the earliest ungated ones lie in the partitions' hub side and the AXI response.

Flat timing of both levels (``make check-flat-timing``, the sign-off run's netlists and parasitics):

.. code-block:: text

   flat_timing: func SS clk_fab insertion 617.7 ps (limit 595), skew 74.3 ps (limit 100), over 76628 registers
   flat_timing: func SS worst setup slack 14.6 ps (limit 0)
   flat_timing: func SS worst hold slack 18.5 ps (limit 0)
   flat_timing: func FF worst hold slack 1.9 ps (limit 0)
   flat_timing: shift SS worst hold slack -30.1 ps (limit 0)
   flat_timing: shift FF worst hold slack -28.8 ps (limit 0)

The shift-mode misses are the core inputs into the partitions' clk_dec-side registers (``core6_pix_ready`` to
``u_port6/u_pixel_fifo.output_valid``), launched at the mean arrival of ``scan_clk`` at the top's registers and
taken by registers that sit the partition's own insertion later. They end at functional D pins, which shifting
does not select, but the top's port budgets allow no minimum delay above 0, so the layout must hold them.

.. list-table:: Runs 15 to 17, routed report (SS unless named)
   :header-rows: 1

   * - figure
     - run 15
     - run 16
     - run 17
   * - ``clk_fab`` setup
     - -141.2 ps
     - +4.0 ps
     - +3.4 ps
   * - func hold at FF
     - -23.4 ps (both corners in one session)
     - -9.2 ps
     - +2.0 ps
   * - skew of the top's registers, SS / FF
     - 61.2 / 47.2 ps
     - 66.5 / 59.2 ps
     - 60.4 / 48.7 ps
   * - hold buffers
     - 9.50%
     - 12.45%
     - 11.99%
   * - cells, SLVT
     - 96,384, 12.5%
     - 83,592, 13.1%
     - 82,558, 12.4%

Own checks on run 17: scan flush passes (40 chains, after the tracer learnt clock inverters as repeaters), the
proof of the shift exceptions passes (79 register inputs across the APB bridge's groups), the layout figures fail
on the hold buffers (11.99% against 10%), flat timing fails as above.
