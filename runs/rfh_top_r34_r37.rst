rfh_top, runs 34 to 37: 64 fill entries and dropped lines, the tree trimmed by branch
======================================================================================

Commit 52fa482 gives the header side 64 fill entries, reads the fills of a bank as they come and drops the lines that
a bank's writer cannot write within 15 cycles (design review R40). The partition is unchanged. Run 34 is that commit
from synthesis on 8 threads, 20 minutes to the final stage:

.. code-block:: text

   synthesis            105,786 cells (run 32: 101,244)
   tree                 clk_fab 29,717 sinks, 3,955 buffers; the builder copied the root multiplexer
   ECO clock trim       top registers at SS 441.2 to 526.3 ps before it, 447.7 to 514.8 ps after it

Run 34's routed report meets setup and hold in both modes (setup +12.4 ps at SS, hold +5.9 ps in ``func`` and +5.7 ps in
``shift`` at FF), and misses the top's share of the ``clk_fab`` skew: the top's registers and the partition pins spread
over 67.1 ps at SS and 50.5 ps at FF against 55.5 ps (100 ps less the partition's 44.5 ps, from the partition's
sign-off clocks check on this commit). Its ``shift`` mode spread over 86.3 and 68.3 ps. Binned by the place of their
leaf buffers, the top's registers west of the band's middle, around the root multiplexer and the header side, arrived
480 to 487 ps on average at SS, and those in the east 454 to 458 ps. Most of the late leaves had already taken the
faster threshold, so the trim of single leaves could go no further.

Commit 51a778c (with fa491fc) lets the ECO's trim take whole branches: the highest buffer whose registers all lie in
the late part takes a faster threshold, and the highest whose registers all lie in the early part the slower one,
with buffers that also clock a partition or an SRAM left as they are. Run 35 is run 34's routed database with that
final stage: the branch trim swapped 390 buffers in its first round and 165 in its second, and the top's registers
spread over 50.2 ps at SS. Its ``func`` mode meets the share (54.1 ps at SS, 45.4 ps at FF), but ``shift`` does not
(71.2 and 63.2 ps). Per register, ``scan_clk`` in shift mode arrived either 234.4 or 253.5 ps after ``clk_fab`` in
functional mode: the tree builder had copied the root multiplexer, and ``scan_clk`` reaches the two copies over
wires buffered apart from the tree, 17.7 ps apart at SS.

Commit b5307f8 buffers ``scan_clk`` at the earlier copy. Its first form (run 36) added BUFx2 cells of RVT to the two
copies in turn, each 23 to 43 ps, which met the share at SS (54.5 ps) but left 55.5 ps at FF and put 44 ps on every
register's ``scan_clk``, so hold in ``shift`` at FF fell to +1.0 ps. The second form (commits 07a954b and 64bffb6, run 37)
inserts one buffer and chooses its size and threshold for the closest arrivals at both corners: a BUFx6f of LVT left
the copies 4.9 ps apart at SS and 4.7 ps the other way at FF, from 17.7 and 16.8 ps. Run 37's routed report passes
(``make rfh_top-routed-report``), and ``runs/rfh_top.png`` shows it.

.. list-table:: Routed report
   :header-rows: 1

   * - figure
     - run 34
     - run 35
     - run 36
     - run 37
   * - setup, ``func`` at SS
     - +12.4 ps
     - +9.8 ps
     - +13.3 ps
     - +13.3 ps
   * - hold, ``func`` at FF / ``shift`` at FF
     - +5.9 / +5.7 ps
     - +6.0 / +5.3 ps
     - +6.0 / +1.0 ps
     - +6.0 / +2.5 ps
   * - skew of the top's registers and partition pins, ``func`` at SS / FF
     - 67.1 / 50.5 ps
     - 54.1 / 45.4 ps
     - 54.0 / 45.3 ps
     - 54.0 / 45.3 ps
   * - the same in ``shift`` at SS / FF
     - 86.3 / 68.3 ps
     - 71.2 / 63.2 ps
     - 54.5 / 55.5 ps
     - 54.0 / 52.5 ps
   * - ``clk_fab`` insertion mean of the top's registers at SS
     - 468.1 ps
     - 480.3 ps
     - 480.2 ps
     - 480.2 ps
   * - cells / hold buffers
     - 139,011 / 1.60%
     - 139,005 / 1.60%
     - 139,124 / 1.64%
     - 139,120 / 1.63%

Checks of run 34 in groups (``--only``, each with its own output folder, no verdict): size, structure, equiv,
placement, rtl, crossings (8 of 8), grid, macros, routing and LVS passed, antenna is not applicable. The timing group
and DRC were stopped once run 35 changed the layout. Runs 35 and 36 had no sign-off checks.

Sign-off of run 37
------------------

The partition's whole run with ``--record`` on commit 3dece1a passed (SIGNOFF PASS, 27 checks, the same figures in
``signoff.csv`` as before). The top's whole run with ``--record`` on the same commit ran from 23:51 for about 2 hours
40 minutes, its six timing sessions one after another (14 to 25 minutes each) and then two audits of the constraints.
The timing sessions' reports read setup +10.7 ps in ``func`` at SS and hold +4.3 ps at FF in both modes.
Every check that ended passed all of its own items, but slack (48 of 49 items) and electrical (13 of 14) failed on
one item each, the rule that a pending row under which nothing fails must go:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 8834 s
           fail pending/*: nothing fails under the pending row rfh_top:electrical: remove the row
   FAIL  slack        48 of 49 items passed, 8844 s
           fail pending/*: nothing fails under the pending row rfh_top:slack: remove the row

The rows had been written for run 33 and were not taken out before the run. When this record was committed the run
was in its first audit of the constraints (started 02:25), with clocks, sdc, constrained, exceptions, IR, routing,
macros, levels and record still to report; lock, size, structure, design, bench (24 of 24), coverage, equiv,
placement, crossings, gatesim (24 of 24), rtl, grid, mutants, LVS, DRC, parasitics, corners and power (12 of 12)
had passed.

The mutant draw of that run kept three survivors (README, Open). Commits 002a0bc and 41d401a add two parts to the
testbench's ``cache`` run aimed at two of them, and the top's lock, design, bench, coverage and mutants checks on
commit 41d401a then pass with bit 60 of the spare write data the one survivor. ``make check-flat-timing`` on the
whole runs' files meets everything but hold in ``shift`` at SS, -0.6 ps at the input ``cmp_gen[13]``.
``make check-scan-flush``, ``check-hit-latency``, ``check-reset-x``, ``check-layout``, ``check-layout-top`` and
``check-core-latency`` pass on run 37.
