Top ECO 1: the generation wrap against a header fill
====================================================

ECO run 1 is functional ECO 1 (Specification, section Functional ECO 1; Design review, entries R30 and R37) on the
routed top of run 21, rebuilt from the committed files to run 21's DEF. The ECO script is
``flow/rfh_top_eco1/eco.tcl`` at commit e403f28, and the layout that it writes is the shipped top ``rfh_top_eco1``.
``make rfh_top_eco1-final`` takes under a minute on 8 threads, the GDS merge included.

Change
------

On the frozen RTL a commit that wraps a slot's generation in the cycle of a good fill's resolve leaves the fill's line
live, so it is written back valid. The patch lets the flush win. In gates, each header bank's ``line_live`` register
gets an AND2 in front of its D pin, of its old next-state net and the inverse of the flush. The routed top already
holds that inverse, an OR2 of the QN outputs of ``commit_valid`` and ``wrap`` in the frame table with three buffered
copies, and the script takes the copy with a load nearest each register. Two tries came before it:

- A new OR2 of the two QN outputs beside the frame table, driving a new net to all eight gates across about 100 um,
  with the QN nets' wires removed. The router moved 72 neighbouring nets on M5 to M7 to fit the new route, among them
  8 ``clk_fab`` tree nets (91 nets in all, against the target of 24), and the netlist had a net and a cell of the same
  name, which the sign-off's netlist reader refused.
- The present script: no new net crosses the die, and the router moved one neighbouring net (``_044295_``).

The cells and nets that changed:

.. list-table::
   :header-rows: 1

   * - object
     - change
   * - ``eco1_line_live_0`` to ``eco1_line_live_7``
     - new AND2x2 cells, each 0.3 to 1.2 um from its register, in fill sites (24 fill cells removed, none added)
   * - ``eco1_line_live_d_0`` to ``eco1_line_live_d_7``
     - new nets from the gates to the registers' D pins
   * - the registers' old next-state nets (8)
     - now end at the gates
   * - ``net13498``, ``net16407``
     - buffered copies of the inverse flush, now also at the gates' B pins (7 gates and 1 gate)
   * - ``_044295_``
     - a neighbouring net that the router moved

The sign-off run's frozen check against run 21's DEF: ports, pin shapes, pin order, outline, clock tree and placement
unchanged; 8 cells added, 0 removed, 0 resized, 0 moved, 19 nets routed again, each within its goal.

Timing through the new cells
----------------------------

From the ECO's own session on the extracted wires, both modes at both corners (reports ``eco1.SCENE.setup.txt`` and
``eco1.SCENE.hold.txt`` beside the database). The worst paths:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - ``func``, SS
     - +114.3 ps, ``u_pipeline.s3_bank[0]`` to bank 2's ``line_live``
     - +137.9 ps
   * - ``func``, FF
     - +499.7 ps
     - +50.0 ps, ``u_fill.resolve_valid[6]`` to bank 6's ``line_live``
   * - ``shift``, SS
     - +8,907.3 ps
     - +137.9 ps
   * - ``shift``, FF
     - +9,292.7 ps
     - +50.0 ps

.. code-block:: text

   0.8   32.0   18.8 1245.1 v _073825_/Y (NOR2x1_ASAP7_75t_R)
   0.7   14.9   38.8 1283.9 v eco1_line_live_2/Y (AND2x2_ASAP7_75t_R)
         14.9    0.0 1283.9 v u_header.g_bank[2].u_bank.line_live$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)

No slew, capacitance or fanout limit is broken in either mode. The routed report of the ECO's top
(``make rfh_top_eco1-report``) gives the same lines as run 21's.

.. image:: rfh_top_eco1_bank.png

The gate of bank 0 (``eco1_line_live_0``, highlighted) and its nets, with the cells and the M2 and M3 wires of 12 um
around it (``make rfh_top_eco1-pictures``).

Sign-off
--------

The whole sign-off run of ``signoff/rfh_top_eco1.toml`` with ``--record`` on commit e403f28's layout (the working
copy with the documents of 0ab4b60), 12 cores, took 1 hour 38 minutes. Every check passed but one:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 438 s
   PASS  gatesim      24 of 24 items passed, 653 s
   PASS  mutants      2 of 2 items passed, 944 s
   PASS  slack        48 of 48 items passed, 2539 s
   PASS  routing      5 of 5 items passed, 5104 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rfh_port: build/signoff/rfh_port/report.json says FAIL
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rfh_top_eco1 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The levels check read the partition's report of a run that had started before the ECO's locked limits were copied
into ``signoff/``, whose lock check had failed on that file alone (its 27 other checks passed). The ECO's run is
therefore not a SIGNOFF PASS. The release run of ``make signoff`` runs the partition's sign-off first, in the same
clone. The bench and gate-simulation checks ran the top-level testbench on the patched RTL and on the ECO's netlist
(24 of 24 each), the equivalence check proved the ECO's netlist equal to the patched RTL synthesized again, and the
mutant draw on the patched RTL caught 29 of 30, with the same survivor as release 1.3 (``rfh_hdr_stub.sv:192``, bit 13
of a stub entry's generation).

The project's own checks on the ECO's layout (``make rfh_top_eco1-checks``) all passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (release 1.3)
     - ECO run 1
   * - sign-off setup / hold, worst of both modes
     - +12.8 / +7.8 ps
     - +12.8 / +7.8 ps
   * - routed report setup, ``func`` SS / hold, ``shift`` FF
     - +6.3 / +0.7 ps
     - +6.3 / +0.7 ps
   * - flat setup ``func`` SS / hold ``func`` FF / hold ``shift`` FF
     - +7.3 / +5.3 / +5.4 ps
     - +7.3 / +5.3 / +4.8 ps
   * - ``clk_fab`` insertion and skew through the hierarchy, SS
     - 494.2 / 40.2 ps
     - 494.2 / 40.2 ps
   * - IR drop, top / top and partition
     - 1.707% / 1.826%
     - 1.707% / 1.826%
   * - hold buffers / SLVT share / widest channel
     - 3.87% / 10.9% / 9.978 um
     - 3.87% / 10.9% / 9.978 um
   * - placed cells / cell area
     - 69,090 / 11,440.0 um²
     - 69,098 / 11,440.7 um²
   * - cells at synthesis (sign-off count)
     - 47,015
     - 47,036 (the patched RTL synthesized again)
   * - hit latency / unknown control outputs / scan flush
     - 8 cycles / 0 / 40 chains
     - 8 cycles / 0 / 40 chains

Flat hold in shift mode at FF is 0.6 ps lower, at ``axi_arready`` into ``u_axi_request.out_address[3]`` (Design
review, entry R36), a path through no net that the ECO touched. The cause of the difference was not traced.
