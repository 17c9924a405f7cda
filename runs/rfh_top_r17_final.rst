rfh_top, run 17: the layout of the second whole sign-off run
==============================================================

Run 17 is run 16 from the tree on, with the shift constraints meant to take the fast corner's pin arrivals in
sessions that load both corners, and without the step that moved late clock gates (commit 1099d9c). It is the
layout of the top's second whole sign-off run (section Sign-off).

The shift constraints' choice of corner did not take effect. The router names its scenes by object, not by the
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

The routed report's shift-mode hold at FF (-157.8 ps) is the same artefact of the slow corner's arrivals. Timed at
one corner, the core inputs miss hold in shift mode by about 30 ps (flat timing below). The skew of the top's
registers stays a tail of gated branches. The latest register at SS is in the frame table's slot 25
(``g_slot[25].gen[16]``), and the earliest ungated ones lie in the partitions' hub side and the AXI response.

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

Of the project's own checks on run 17, the scan flush passes (40 chains, once the tracer took clock inverters as
repeaters), and so does the proof of the shift exceptions (79 register inputs across the APB bridge's groups). The
layout figures fail on the hold buffers (11.99% against 10%), and flat timing fails as above.

Sign-off
--------

The whole sign-off run, ``signoff run signoff/rfh_top.toml --record -j 10`` on the files of commit 1099d9c, was
stopped 2 h 52 min in, when its machine was shut down. It had not yet given its verdicts on levels, goals and record,
and it wrote no report. 22 checks had passed, electrical and DRC among them. The failures, with notes and the two
empty pending rows of the slack check left out:

.. code-block:: text

   FAIL  slack        46 of 50 items passed, 4733 s
           fail hold/shift/TT: -0.001225 ns (at least 0), core2_pix_ready to u_port2/core_pix_ready; 2 of 38895 endpoints miss, by 0.002448 ns in all
           fail hold/shift/FF: -0.009747 ns (at least 0), core7_req_data[5] to u_port7/core_req_data[5]; 39 of 38895 endpoints miss, by 0.1406 ns in all [open: one scan link between two frame-table registers (g_slot[2].height[7] to g_slot[27].height[7]) misses hold by 0.3 ps at FF in shift mode; the ECO before fill mends hold in functional mode only, with no shift-mode timing loaded]
   FAIL  exceptions   2 of 3 items passed, 9333 s
           fail reasons: 2 of 18 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_case_analysis at constraints/rfh_top.shift.sdc:12, set_case_analysis at constraints/rfh_top.shift.sdc:14
   FAIL  sdc          30 of 31 items passed, 9340 s
           fail read/shift: clk_dec0, clk_dec1, clk_dec2 and 5 more: set a source latency on the clock, not on a pin or port
   FAIL  ir           2 of 3 items passed, 9664 s
           fail pending/*: nothing fails under the pending row rfh_top:ir: remove the row

The slack misses are the core inputs' hold in shift mode, by up to 9.7 ps at FF and 1.2 ps at TT, which run 17's
repairs did not mend. The pending rows of run 14 for functional setup, the core ports' budgets and the core outputs'
hold in shift mode are met, and they were removed.

Three failures are not faults of the layout:

- The sdc check refuses the source latency that the run's shift constraints set on the ``clk_decK`` ports. Commit
  379845f gives each port a stand-in clock of its own instead, and its early run in CI passes the check.
- The exceptions check found no comment beside the case analyses at lines 12 and 14 of the shift constraints. Those
  are the line numbers of the file that the run's timing sessions read. Commit 379845f was merged into the working
  tree while the run went on, and in the merged file lines 12 and 14 hold other commands. Both case analyses carry
  their comments in either file.
- Both IR drops pass (1.68% on VDD, 1.71% on VSS against 2.2%). The item that fails is the pending row for IR drop,
  written while the run went on. Nothing fails under it, and it was removed.
