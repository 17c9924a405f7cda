rfh_top, runs 31 to 33: header-side paths registered, one cell for each root clock multiplexer
==============================================================================================

Run 30 (record "rfh_top, runs 29 and 30") missed setup at SS by 49.7 ps in the routed report. A session of its own on
run 30's final database, with the sign-off run's SS parasitics and the functional constraints, listed 62 failing ends:
the stubs' ``lookup_if_stayed`` registers (-45.1 ps from the checker's ``check_valid`` and -28.0 ps from the
partitions' ``hub_hdr_req_valid``), the fill unit's line-buffer clock-gate enables and ``judged`` flags from the frame
table's ``commit_slot`` (-37.5 ps), the data SRAMs' write data from the spare buffers (-31.1 ps), the writer's choice
of the next spare line (-24.8 ps), the S3 answer header (-18.1 ps), the fill address product (-17.2 ps), the AXI input
ports (-14.9 ps) and the entries' write-back flags (-11.2 ps). The header SRAMs' read paths had 250 ps or more to
spare, so the SRAM clock lead was left as it was.

Commits 6ea63af and 5e65876 change the RTL at each of these places but the product and the AXI ports. The stub searches
its held entries without ``check_valid`` and without the cycle's arrival, and takes both in last. The fill carries each
request's slot with the request and compares the commit with it. Each spare buffer keeps the word that its writer
writes next in a register. The writer finds its next spare line with and without the line that ends in the cycle.
An entry sees its buffer's last written word a cycle late, and S3 keeps its word select one-hot. Commit 695c4da runs
the ECO's slew repair again at the end of its second round. The header bench and the top's testbench give the same
results as before. Run 31 is commit 5e65876, built from synthesis on 8 threads.

.. code-block:: text

   synthesis            101,158 cells (run 30: 98,145)
   placed, own session  setup -72.7 ps at the core ports alone (ideal clocks); no end of the header side fails
   after the tree       setup -9.7 ps, hold +1.0 ps (run 30: -38.7 ps, +0.9 ps); the tree step took 48 minutes
   global route         66 gcell edges exceed the adjusted capacity by 66 tracks; all have free tracks
   detailed route       19 minutes; 64 V6 cut-spacing markers left on supply vias (8 places at x = 203.24 um)
   ECO, extracted       before it setup -62.2 ps, hold -54.2 ps (run 30: -273.5 ps, -32.5 ps)
                        after its first round's routing -139.0 ps, -26.4 ps; after the second round -8.4 ps, -23.6 ps
                        the last routing pass reports 64 V6 cut-spacing markers on supply vias, 8 places at
                        x = 203.24 um; 16 M6-M7 via arrays inside larger ones are then taken out

.. list-table:: Routed report (``make rfh_top-routed-report``)
   :header-rows: 1

   * - figure
     - run 30 (commit 50a3e91)
     - run 31 (commit 5e65876)
   * - setup, func at SS
     - -49.7 ps (TNS -1,822.3 ps)
     - +0.6 ps
   * - hold, func at SS / FF
     - met / +0.7 ps
     - -5.9 ps / -2.6 ps, at the scan inputs of two AXI skid registers
   * - hold, shift at FF
     - -15.8 ps
     - -22.6 ps (TNS -3,886.9 ps), the AXI input ports into ``u_axi_request`` and ``u_axi_response``
   * - ``clk_fab`` skew of the top's registers and partition pins, SS / FF
     - 56.9 ps / 43.6 ps
     - 69.9 ps / 58.4 ps, against the share of 55.5 ps
   * - cells / area
     - 132,912 / 21,463.2 um²
     - 137,736 / 22,194.5 um²
   * - hold buffers
     - 7,231, 3.23% of the cell area
     - 9,939, 4.12%
   * - SLVT share
     - 16.9%
     - 15.4%

The ECO's first round puts 1,208 cells on the tails of the ends that miss hold, which costs setup (-139.0 ps once
routed), and its second round wins setup back by sizing. The ends that stay are inputs whose window between the
setup budget at SS and the hold budget at FF is narrow, as on run 25: the AXI ports reach registers whose clock
arrives late in a tree whose top registers spread over 85.0 ps at SS before the ECO's trim and 69.9 ps in the
routed report, with no common-path credit between an input's reference register and the register that captures it.

Sessions of their own on run 31's final database with the sign-off run's parasitics, one corner a session, read:
setup -7.9 ps at SS in func (``u_axi_request.out_address[22]``, from ``axi_arready``), hold -3.4 ps at FF in func (the
scan input of ``g_skid[0].entry_data[159]``) and hold -14.5 ps at FF in shift (``u_axi_request.out_length[1]``, from
``axi_arready``). Run 31 therefore cannot pass sign-off's slack check.

Checks of run 31
----------------

A whole sign-off run of the top takes longer than the session had left (six timing sessions of about 30 minutes one
after another, and two audits of the constraints; run 30's whole run had not ended after 6 hours 15 minutes). Run 31's
checks were therefore run in groups with ``--only``, each with its own output folder, which gives no verdict of the
whole. Passed: lock, design, bench (24 of 24), coverage, placement, mutants (kill rates met), LVS, grid, size,
structure, equiv, crossings (8 of 8), rtl, gatesim (24 of 24), power (12 of 12) and IR (2 of 2, 1.69%). The first run
of the group with DRC, routing, antenna and macros was ended by the machine's out-of-memory killer during DRC. A second
run of those four, the timing group and the group of sdc, constrained and exceptions were stopped unfinished once
run 33 was routed, so that its own checks could run; they have no verdict. The first
runs of the timing, power and IR groups stopped at once on a missing partition timing view of the top's build
(``rfh_top-port-typical``, written by ``make signoff`` and not by the layout targets), and ran again once it was
written. The timing sessions that had ended:

.. code-block:: text

   mode   corner  setup      hold       slew and capacitance
   func   TT      +107.6 ps  -3.9 ps    none over the limits
   func   SS      -2.6 ps    -7.9 ps    none over the limits
   shift  SS      +606.6 ps  -7.9 ps    none over the limits
   func FF, shift FF and shift TT had not ended when the group was stopped

The setup end is ``u_axi_request.out_address[22]`` from ``axi_arready``, and the hold end in each session the scan input
of ``u_axi_response.g_skid[0].entry_data[159]``. The slack check fails. ``make check-flat-timing`` on the group run's
netlist and parasitics (``FLAT_TOP`` set to its folder) meets setup (+2.5 ps in func at SS), the ``clk_fab``
insertion through the hierarchy (591.2 ps against 595 ps) and its skew (81.3 ps against 100 ps), and misses hold
(-7.9 ps in func at SS, -3.4 ps in func at FF, -7.9 ps in shift at SS, -12.0 ps in shift at FF). ``make
check-ir-split`` on the group run's report passes: 1.689% at the top, 0.142% in the partition, 1.831% together.

The mutant draw (default seed) left three survivors: ``!drain_last`` in the checker, bit 60 of spare buffer 8's write
data in bank 0's writer, which is bit 28 of a header and read by no partition, and ``advance`` stuck at 1 for the fill
pipeline's new ``sum_slot`` register. The testbench's ``cache`` run has since gained a part aimed at the last
(``stalled_fill_commit``), which fails on it; bit 2 of entry 38's buffer number, a survivor on run 30, is caught by the
part ``entry_release``.

The root clock multiplexer: run 32
----------------------------------

The clock path of ``u_axi_request.out_length[1]`` at FF in shift mode shows where the AXI inputs lose their window.
Synthesis had made the ``clk_fab`` root multiplexer (``rfh_clock_mux``) an OA222 with ``scan_clk`` on two inputs and
``clk_fab`` on two others, and the input's launch took the fast arc while its capture took the slow one:

.. code-block:: text

   early   1   54.0   76.1 ^ wire77134/Y (BUFx6f_ASAP7_75t_R)
           1   99.0  175.0 ^ _106393_/Y (OA222x2_ASAP7_75t_SL)
   late    1   61.4   86.1 ^ wire77134/Y (BUFx6f_ASAP7_75t_R)
           1  170.7  256.8 ^ _106393_/Y (OA222x2_ASAP7_75t_SL)

A port budget counts from a reference register's clock, and an input path gets no common-path credit for the spread.
Commit 09b5d72 puts one AO22x2 cell in each of the top's root multiplexers, each clock on one input and the select
through an INVx2 (``rfh_root_clock_mux``); the partition keeps ``rfh_clock_mux``. The testbench passes (24 of 24, the
same figures). Run 32 is that commit, from synthesis on 8 threads, in 42 minutes to the routed report:

.. code-block:: text

   synthesis            101,244 cells
   after the tree       setup -20.0 ps, hold +7.2 ps; the tree step took 19 minutes (run 31: 48)
   global route         50 gcell edges exceed the adjusted capacity by 50 tracks; all have free tracks
   ECO, extracted       before it setup -10.4 ps, hold -10.8 ps; 64 hold buffers in its first round

.. list-table:: Routed report
   :header-rows: 1

   * - figure
     - run 31 (commit 5e65876)
     - run 32 (commit 09b5d72)
   * - setup, func at SS
     - +0.6 ps
     - +14.0 ps
   * - hold, func at SS / FF
     - -5.9 ps / -2.6 ps
     - +20.8 ps / +6.0 ps
   * - hold, shift at FF
     - -22.6 ps (TNS -3,886.9 ps)
     - -6.5 ps (TNS -11.9 ps), at ``apb_prdata[30]``, ``[23]``, ``[3]`` and ``[29]``
   * - ``clk_fab`` insertion mean at SS, skew of the top's registers and partition pins at SS / FF
     - 550.7 ps, 69.9 ps / 58.4 ps
     - 421.0 ps, 35.6 ps / 33.7 ps
   * - cells / area / hold buffers
     - 137,736 / 22,194.5 um² / 4.12%
     - 127,579 / 21,041.7 um² / 1.27%

The four outputs miss hold against their minimum output delay of 0, with 5 ns of setup budget. The ECO repairs hold at
register inputs alone; run 33 is run 32's final stage again with an ECO step that puts buffers in front of such
outputs. Runs 32 and 33 ran in a build folder of their own, beside the sign-off checks of run 31, and have no sign-off
run. The skew share check of their routed report read no partition sign-off report in that folder and printed a
failure for it, which is not a miss of the design.

Run 33: outputs buffered
------------------------

Commit 87dc0f9 adds the ECO step, and run 33 is run 32's final stage again. Five outputs took one BUFx2 each:

.. code-block:: text

   eco: output apb_prdata[30] from -4.5 ps of hold to 6.3 with 1 buffers
   eco: output apb_prdata[23] from -1.4 ps of hold to 10.0 with 1 buffers
   eco: output apb_prdata[3] from 0.6 ps of hold to 17.9 with 1 buffers

Its routed report meets setup and hold in both modes at both corners: setup +14.0 ps at SS, hold +20.8 ps at SS and
+6.0 ps at FF in func, and +3.2 ps at FF in shift, with 127,584 cells and hold buffers 1.27% of the cell area.
``make rfh_top-routed-report`` passes on it, with the skew of the top's registers and partition pins at 35.6 ps at SS
against the share of 55.5 ps. Sessions of one corner on its final database with the routed report's extraction and
the kit's views as sign-off reads them:

.. code-block:: text

   mode   corner  setup      hold      slew and capacitance over the limits
   func   SS      +9.9 ps    +20.8 ps  none
   func   FF      +145.0 ps  +6.0 ps   none
   shift  SS      +397.4 ps  +16.4 ps  none
   shift  FF      +664.8 ps  +3.8 ps   none

On run 31 the routed report read setup +0.6 ps at SS and sign-off -2.6 ps, and a session of this kind with the sign-off run's parasitics -7.9 ps. ``make check-flat-timing``
on the netlist and SS parasitics of run 33's unfinished sign-off timing group passes in func at SS (setup +1.0 ps, hold
+19.7 ps, ``clk_fab`` insertion through the hierarchy 440.9 ps, skew 53.6 ps) and in shift at SS (hold +11.1 ps); at FF
it did not run, since that group had not written the FF parasitics, so the check fails. ``rfh_top.png`` shows run 33
as routed.

Run 33's sign-off checks started in two groups once it was routed; neither had ended when this record was written.
Lock, size, structure, equiv, rtl (7 of 7), crossings (8 of 8), gatesim (24 of 24), placement, grid, LVS, macros (19 of 19), routing (5 of 5), DRC (3 of 3; antenna not applicable) and mutants had passed, the
mutant draw with two survivors, bit 60 of spare buffer 8's write data and ``!drain_last``, and the first timing session, func at
TT, read setup +131.2 ps and hold +14.4 ps with no slew or capacitance over the limits. Run 33 has no whole sign-off run: its checks, the whole run with
``--record`` above all, are the next step.
