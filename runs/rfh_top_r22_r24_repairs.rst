rfh_top, runs 22 to 24: the repaired RTL, not closed
====================================================

The top's RTL changed after release 1.4: the header side has 8 fill entries shared by the banks, stubs of 8 lookups
and turns for parked misses (design review R38), the APB bridge masks ``apb_pready`` during a fabric reset, and the
spine keeps a skipped port's turn. Synthesis gives 52,739 cells with 19,262 registers (47,036 on release 1.4). The
flow, floorplan and settings are those of run 21.

Run 22 (RTL of commit df7c74a) was a trial stopped after routing. Its placement missed by 64 ps and its clock-tree
stage by 106.6 ps, every one of the worst ends in the header side:

.. code-block:: text

   -106.6   18 u_header.u_fill.order_write[] -> u_header.g_stub[].u_stub.oldest[]
    -72.2    6 u_header.u_fill.order_write[] -> u_header.g_stub[].u_stub.found
    -55.2    9 u_header.g_stub[].u_stub.oldest[] -> u_header.u_checker.check_ty[]
    -34.9  111 u_header.u_fill.order_write[] -> u_header.g_bank[].u_bank.u_data.u_ram/wd_in[]

The fill's write-back position ran through the bank hold, the checker's compare and the stubs' search for the oldest
lookup, and the stubs' entry number through the offer mux into the checker. The RTL now keeps the write-back entry in a
register, registers the offer for both outcomes of a check and lets the checker's registered result choose (commits
30b1195, 46e0661, b37c24c, d4ecdea). Two further starts were stopped before routing: one because the partition was laid
out again under it, one because synthesis reported the checker's result undriven at the stubs.

Run 24 (commit c245578, partition run 9) reached GDS in 23 minutes. The clock-tree stage ended at -94.2 ps, and the
ECO on the routed database took the setup miss to -27.6 ps but mended hold in three rounds of 303, 221 and 200 ends
(the guard was raised from 200 to 400 ends a round for this):

.. code-block:: text

   routed: func slow setup wns -27.6 ps tns -852.6 ps, hold wns 30.8 ps tns 0.0 ps
   routed: func fast setup wns 174.5 ps tns 0.0 ps, hold wns 6.4 ps tns 0.0 ps
   routed: shift fast setup wns 770.5 ps tns 0.0 ps, hold wns -4.2 ps tns -37.8 ps
   routed: func slow clk_fab top registers: 19402, insertion mean 559.8 ps (543.8 to 583.1), skew 39.3 ps
   routed: 79897 cells, area 13429.8 um2, RVT 57659, LVT 9614, SLVT 12624 (15.8%)
   routed: 7077 hold buffers, 591.1 um2, 4.40% of the cell area

The worst setup paths run from the bank pipeline's answer register (``u_pipeline.answer_valid``) across the die into
the stubs' registered offer for a lookup that stays (``lookup_if_stayed``): the answer reaches each stub's entry state
and its search for the oldest waiting lookup in the same cycle. The skew line reads FAIL because the report ran
before the partition's sign-off report existed. Shift-mode hold misses by 4.2 ps at FF.

No sign-off run was made on run 24. The next step is to take the answer bus off the search in the same way as the
check result (search with and without the answered entry and choose by a registered answer), then lay out again.

.. list-table:: ECO run 1 on run 21 (release 1.4) and run 24
   :header-rows: 1

   * - figure
     - ECO run 1
     - run 24
   * - cells at synthesis
     - 47,036
     - 52,739
   * - setup, func, SS, routed report (ps)
     - +6.3
     - -27.6
   * - hold, FF, worst mode (ps)
     - +0.7
     - -4.2 (shift)
   * - hold buffers, share of cell area
     - 3.87%
     - 4.40%
