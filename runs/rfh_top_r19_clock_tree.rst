rfh_top, run 19: the clk_fab tree from the centre, clock gates split by place, late leaves trimmed
==================================================================================================

Run 18j met every limit of the sign-off command but two of the project's own: the top's share of the ``clk_fab``
skew (56.9 ps at SS against 46.2 ps) and the insertion through the hierarchy (616.2 ps against 595 ps, flat timing).
Run 19 starts from run 18j's placement (the stages before the tree are unchanged and were not run again) and changes
the tree and the ECO. Its commit is 6abc0ae.

Diagnosis
---------

The arrivals of run 18j's 17,076 top registers at SS, read one by one on the routed wires (555.9 to 612.3 ps before the
ECO), with the cells of each register's clock path:

- The 121 registers past the share all sat behind clock gates of the frame table (slots 13, 14 and 31) and one header
  stub entry. Each slot gate drives 108 registers spread along the whole table, 270 to 283 um of half perimeter, and
  the tree builder hung a subtree of three to five levels under each gate. In slot 31 that subtree alone spread 30 ps
  (582.8 to 612.6 ps): the gate's first buffer drove a 27 ps wire to the next level. 67 gates drive registers more
  than 120 um apart.
- Against the tree stage's own estimate, routing made most registers 10 to 40 ps earlier, but left the frame table's
  gated branches where they were (0 to +3 ps): the long wires under the gates gained nothing from routing.
- Insertion: the root multiplexer of ``clk_fab`` and ``scan_clk`` stood at (109.7, 148.8) um, between the scan ports
  on the west edge, 250 um from the ``clk_fab`` port at the middle of the north edge. The tree builder gave the port's
  net four buffer levels of its own, 159 ps at SS up to the multiplexer's output, and from the west the tree reached
  the east end over 400 um, with 17 levels in all.
- With BUFx4 in the tree, chains of the weak buffer under the gates spread 61 ps at SS where the same tree spread 33 ps
  at FF.

Repairing the routed tree in place (the router's clock-tree repair, with and without timing) changed nothing: the
repair judges its own skew figure, which counts the SRAM clock pins that are placed early on purpose, and undid its
round.

Changes
-------

- ``flow/rfh_top/clock_root.tcl`` (before the tree): the root multiplexer moves to the centre of the loads of its
  output net, (266.9, 129.6) um.
- ``flow/rfh_top/gate_split.tcl`` (before the tree): a clock gate whose registers lie more than 120 um apart (half
  perimeter) gets a copy for each group of nearby registers, groups halved along their longer side down to 12
  registers at the least. Each copy takes the gate's clock, enable and test enable. 67 gates gained 172 copies.
- The tree is built of BUFx8 and BUFx12f, without BUFx4 (``CTS_ARGS``).
- ``flow/rfh_top/clock_trim.tcl`` (in the ECO, before its repairs): on the extracted wires, a leaf buffer whose
  registers lie more than 38 ps after the earliest register, and the buffer in front of it, take the SLVT cell of the
  same footprint. Then the earliest leaves take the RVT cell of the same footprint until the top's registers lie
  within 32 ps, since the partitions' pins, offset by their own insertion, fall among the latest. No wire changes.
  A first version took late leaves out and hung their registers on the net in front of them. Its sign-off run
  failed the clock check at TT on one register (65.1 ps of slew against 60 ps), which had lost its leaf buffer.
- The ECO reads its constraints on the extracted wires, as the routed report does. Read before the wires, the port
  budgets named other reference registers, and ends at the AXI data inputs that the ECO timed 8 ps clear of hold then
  missed by 0.7 ps in the routed report. Hold is repaired in up to three rounds at ends within 6 ps of a miss. An end
  with less than 35 ps of setup keeps its path, and the cell in front of its D pin takes the size or threshold of
  the same function that gives it the most hold while 10 ps of setup stay (design review R33 and R34).

Trials, judged on the routed wires before the ECO
-------------------------------------------------

Each trial started from run 18j's placement in a build of its own. The figures are the top's registers at SS and FF,
read as the routed report reads them, without the partitions' pins.

.. list-table::
   :header-rows: 1

   * - trial
     - change against run 18j
     - mean at SS (ps)
     - range at SS (ps)
     - spread SS / FF (ps)
     - clock buffers
     - overflow (tracks)
   * - run 18j
     - none
     - 577.2
     - 555.9 to 612.3
     - 56.4 / 42.3
     - 2,371
     - 377
   * - a
     - gates split
     - 594.7
     - 577.5 to 624.9
     - 47.4 / 33.9
     - 1,779
     - 506
   * - b
     - gates split, root at the centre
     - 500.0
     - 472.5 to 533.4
     - 60.9 / 33.0
     - 2,769
     - 208
   * - c
     - root at the centre, no BUFx4
     - 491.2
     - 473.7 to 518.4
     - 44.7 / 31.0
     - 1,934
     - 273
   * - d
     - gates split, root at the centre, no BUFx4
     - 468.5
     - 450.2 to 494.8
     - 44.6 / 29.8
     - 1,446
     - 155

Trial d became run 19. The ECO's hold repair took eight versions, each judged by the routed report (setup at SS in
functional mode, hold in shift mode at FF, where the misses lay):

.. list-table::
   :header-rows: 1

   * - ECO version
     - setup (ps)
     - hold, shift, FF (ps)
   * - one buffer an end within 2 ps, constraints read before the wires, late leaves taken out
     - +9.8
     - -6.8 (12 ends)
   * - up to three rounds at 4 ps
     - +10.4
     - -3.3
   * - the same, with the early leaves set to RVT (on the run's own build)
     - +10.4
     - -3.1 (10 ends)
   * - rounds at 8 ps
     - -2.4 (a hold buffer at ``u_axi_request.out_address[12]``)
     - -0.7
   * - constraints read on the extracted wires, ends with less than 25 ps of setup left alone
     - -3.5 (a hold buffer at ``out_address[10]``)
     - +0.6
   * - rounds at 6 ps, ends with less than 40 ps of setup left alone
     - +14.8
     - -0.1 (``out_address[12]``, left with 36.8 ps)
   * - the same at 35 ps (commit 557cd1b)
     - +6.3
     - +0.5
   * - late leaves set to SLVT instead of taken out, and a slower cell in front of the D pin of an end left alone,
       chosen by its slack over every scene (commit 6abc0ae, run 19)
     - +6.4
     - +1.8

The whole sign-off run of commit 557cd1b (``signoff run signoff/rfh_top.toml -j 14 --record``) passed every check but
one: the clock check at TT found one register's clock pin at 65.1 ps of slew against 60 ps
(``u_header.g_stub[7].u_stub.g_entry[3].low_value[30]``), one of the two whose leaf buffer the trim had taken out
(setup +15.4 ps, hold +1.2 ps in that run). Its record was not kept. The trim therefore changes thresholds only.

A first search for the slower cell timed the current mode alone, since a search without ``-corner`` sees only the
current mode's scenes. A BUFx2 in place of a BUFx4 then made hold worse (``out_address[3]`` -1.4 ps in the routed
report). The search now takes the worst slack over all four scenes and tries each size and threshold.

The ``u_axi_request.out_address`` registers take ``axi_arready`` as their enable. Their setup at SS in functional
mode and their hold at FF in shift mode leave a window of about 35 ps, against a BUFx2 that costs about 30 ps at SS.

Run 19
------

The build of commit 6abc0ae, repeated in a clean clone (its last stage at 6 threads, against 8 here), gave the same
routed report. Routed report (``make rfh_top-routed-report``):

.. code-block:: text

   routed: func slow setup wns 6.4 ps tns 0.0 ps, hold wns 10.6 ps tns 0.0 ps
   routed: func fast setup wns 186.2 ps tns 0.0 ps, hold wns 6.4 ps tns 0.0 ps
   routed: func slow clk_fab top registers: 17076, insertion mean 468.8 ps (455.4 to 487.3), skew 31.9 ps
   routed: func slow clk_fab partition pins: 8, arrival 287.2 to 303.1 ps, with the partition's own 189.3 to 190.8 ps 476.5 to 493.9 ps
   routed: func slow clk_fab top registers and partition pins offset: skew 38.5 ps, latest 493.9 ps
   routed: func fast clk_fab top registers and partition pins offset: skew 31.4 ps, latest 301.6 ps
   routed: shift fast setup wns 730.1 ps tns 0.0 ps, hold wns 1.8 ps tns 0.0 ps

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 18j
     - run 19
   * - top registers and partition pins, skew at SS / FF (share 46.2 ps)
     - 56.9 / 42.3 ps
     - 38.5 / 31.4 ps
   * - ``clk_fab`` mean insertion of the top's registers at SS
     - 577.0 ps
     - 468.8 ps
   * - clock buffers of ``clk_fab`` built by the tree
     - 2,371
     - 1,446
   * - global-route overflow
     - 377 tracks
     - 155 tracks
   * - cells (top's own), cell area
     - 71,656, 11,678.5 um²
     - 68,994, 11,433.0 um²
   * - hold buffers (repairs and ECO), share of cell area
     - 5.17%
     - 3.88%
   * - SLVT share
     - 8.4%
     - 10.9%
   * - routed setup at SS / hold at FF, func / hold at FF, shift
     - +11.0 / +2.3 / +1.9 ps
     - +6.4 / +6.4 / +1.8 ps

The ``scan_clk`` insertion in shift mode grew (the top's registers' mean at SS 554.7 to 609.8 ps), since the root
multiplexer now stands 265 um from the ``scan_clk`` port on the west edge. Shift mode runs at 100 MHz.

Open after this run
-------------------

Flat timing of both levels misses hold in shift mode at FF at the partitions' scan inputs on run 19, by 23.0 ps from
``scan_in[1]`` into ``u_port0``'s chain 1 and by 9.1 ps from ``scan_in[0]`` into its chain 0 (record "rfh_top, sign-off
of run 19"). Run 20 changed the shift constraints for it and failed the sign-off command (record "rfh_top, run 20").
Run 21 meets it with delay in front of those inputs (record "rfh_top, run 21").

``make signoff`` was not run on commit 6abc0ae itself. It ran in a clean clone of release 1.1 (commit 143e94a, the same
DEF as run 19) and failed on this flat-timing miss alone (record "Releases", section Release 1.1).
