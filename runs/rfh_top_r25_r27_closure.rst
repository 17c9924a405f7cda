rfh_top, runs 25 to 27: the repaired RTL, routed report met, sign-off not passed
===============================================================================

Run 24 missed setup by 27.6 ps at SS on paths from the bank pipeline's answer register into the header stubs'
registered offers (record "rfh_top, runs 22 to 24"). The stub now searches for its oldest waiting lookup without this
cycle's answer, compares an answered entry that waits again by age with the entry found, and takes the older one
(commit b7eec99), so the answer bus meets only the last multiplexer in front of the offer registers. Synthesis of
this RTL reports 56,632 cells, 19,487 of them registers. The floorplan, tree and repair settings are those of run 24.

Run 25 (commit b7eec99, partition run 9) reached GDS in 37 minutes on 8 threads. The clock-tree stage ended at +0.04
ps. No header path missed after the ECO, but two kinds of input ends did:

.. code-block:: text

   routed: func slow setup wns -19.3 ps tns -22.4 ps, hold wns 35.7 ps tns 0.0 ps
   routed: shift fast setup wns 724.6 ps tns 0.0 ps, hold wns -8.6 ps tns -110.7 ps

   -19.3 cmp_gen[5]  -> u_header.u_watermarks.message_gen[5]      (setup, func, SS)
    -8.6 axi_rdata[40] -> u_payload.u_axi_response.capture_data[40] (hold, shift, FF)

An input port is held between its budget of half the period at SS and a minimum input delay of 0 at FF, both counted
from the clock at the register nearest the mean arrival, with the early clock at one end of the hold check and the
late clock at the other. On run 25 this left the path from ``cmp_gen[5]`` between 266 and 300 ps at SS for a delay
ratio of about 2.25 between the corners. The ECO's setup repair had put buffers on it whose wires (8 to 10 fF) the
ECO's timing did not see, and a tail of small inverters on long wires (ratio 2.7) ended it at -19.3 ps. At the AXI
data inputs the ECO kept the paths whose setup was under 35 ps and had only the D pin's driver to slow; behind three
BUFx4 hold buffers, the slowest buffer at such a load, no size gained anything.

The ECO became three steps (commits c269d68 and eee880e):

- the slower-cell step walks back along the end's worst hold path through up to eight cells whose outputs drive
  only that path, and inverters try every size;
- a second round extracts the first round's wires and changes only sizes and thresholds: faster cells on the tails of
  ends under 5 ps of setup (hold kept at 3 ps), then the slower tails for ends within 6 ps of hold;
- an end still within 3 ps of hold gets the scan flip-flop size and threshold that gives its register the most hold
  while the register's other ends keep their setup. SDFHx4 gave 4 to 6 ps more hold at the D pins of
  ``spare_valid``, ``message_gen[15]`` and ``capture_data[176]``; 23 registers changed.

With the first two steps (run 25 from the routed database again), setup reached +4.8 ps and shift hold -4.0 ps on
seven input ends. Run 26 is run 25 with all three steps, from the routed database, on 8 threads (13 minutes; a trial
of the same steps on 4 threads gave the same figures):

.. code-block:: text

   routed: func slow setup wns 4.5 ps tns 0.0 ps, hold wns 20.1 ps tns 0.0 ps
   routed: func fast setup wns 168.1 ps tns 0.0 ps, hold wns 4.8 ps tns 0.0 ps
   routed: shift fast setup wns 724.6 ps tns 0.0 ps, hold wns 1.8 ps tns 0.0 ps
   routed: func slow clk_fab top registers: 19402, insertion mean 507.0 ps (492.1 to 529.5), skew 37.3 ps
   routed: func slow clk_fab top registers and partition pins offset: skew 41.7 ps, latest 529.5 ps
   routed: 82244 cells, area 13618.3 um2, RVT 57501, LVT 11721, SLVT 13022 (15.8%)
   routed: 6779 hold buffers, 612.0 um2, 4.49% of the cell area
   routed: func targets met
   routed: shift targets met

``rfh_top.png`` shows run 26 (``make rfh_top-routed-picture``).

.. list-table:: ECO run 1 on run 21 (release 1.4) and run 26
   :header-rows: 1

   * - figure
     - ECO run 1
     - run 26
   * - setup, func, SS, routed report (ps)
     - +6.3
     - +4.5
   * - hold, FF, worst mode, routed report (ps)
     - +0.7
     - +1.8 (shift)
   * - hold buffers, share of cell area
     - 3.87%
     - 4.49%

Sign-off of run 26
------------------

The whole sign-off run with ``--record`` on run 26 (commit eee880e, 14 jobs) failed two checks; the checks after
crossings (routing, ir, clocks, electrical, the SDC checks, levels, goals, faults, record) had not ended when this
record was written, so it gives no verdict yet. Excerpt of its summary so far (the notes left out):

.. code-block:: text

   PASS  lock, size, structure, design, bench (24 of 24), coverage, equiv, gatesim (24 of 24), rtl, mutants,
         placement, lvs (7 of 7), grid, power, parasitics, corners, macros (19 of 19), crossings (8 of 8)
   FAIL  drc          3 of 4 items passed, 3370 s
           fail rule/V6.S.1-2-3: 32 of 'Min. spacing between V6 : 45nm' at (203.24, 132.77) in rfh_top, ...
   FAIL  slack        47 of 48 items passed, 5843 s
           fail setup/func/SS: -0.000588 ns (at least 0), cmp_gen[5] to u_header.u_watermarks.message_gen[5]$_DFF_P_/D;
           1 of 43777 endpoints miss

The mutant draw left one survivor, ``!drain_last`` stuck at 1 in the checker's drain turn, as on CI's draw of commit
c245578; the header bench's case ``drain_turn`` fails on it, the top-level testbench does not.

The DRC markers lie on VDD at x = 203.2 and 203.5 um, y = 89 to 165 um: where a narrow M7 strap of one grid runs
along the edge of a wide one of another, each grid put an M6-M7 via array on the same M6 strap, and the narrow
array's cuts stand 7 nm from the wide array's. The grid scripts are those of release 1.4, whose sign-off found no
marker; the partition's outline of run 9 (120.42 x 60.21 um against 121.01 x 60.48 um) moved the partitions' grid. Run
27 (commit 52a9ada) is run 26 with a last ECO step that removes each M6-M7 via array lying wholly inside a larger one
of its net: 16 arrays, with the routed report unchanged. The sign-off's DRC check was started on run 27 in a separate
build and had not finished when this record was written; run 27 has no whole sign-off run.

The setup miss of 0.6 ps is at the end that the second round's faster-tail step took from -19.1 ps to +6.0 ps in its
own session; once routed, the routed report puts the worst setup end at +4.5 ps and the sign-off this end at -0.6 ps.
The step's margin of 5 ps on the ECO's timing is therefore short for this end by about 7 ps; it is not mended in run 27.
