Integration
===========

The hub (``rfh_top``) is delivered as one hard block with its eight partitions placed inside it. Decoder core K abuts
the hub over partition ``u_portK``, cores 0 to 3 on the north edge and 4 to 7 on the south edge. The AXI4 read port and
the completion port face the NoC router on the east edge, and the APB port, the scan ports, ``clk_fab``, ``pclk`` and
their resets are on the west edge. The ports, formats, protocols and registers are given in the Interface chapter.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - requirement
   * - ``clk_fab``
     - 0.937 ns
     - the LPDDR5X-8533 rate divided by 8, also the clock of the router's AXI port
   * - ``clk_dec0`` to ``clk_dec7``
     - 1.0 ns or longer
     - core K's DVFS clock. It may change between DVFS points and may stop, provided that no cycle is shorter than
       1.0 ns.
   * - ``pclk``
     - 10 ns
     - the APB clock
   * - ``scan_clk``
     - 10 ns
     - used in shift mode only

All clocks are asynchronous to one another, and the hub assumes no phase or frequency relation between any two of them.
A stopped ``clk_decK`` stalls port K once its pixel FIFO is full. The other ports go on.

Clock alignment and port budgets
--------------------------------

The hub's port budgets count from the mean clock arrival at the registers that each port serves, not from its clock
ports. The scan ports count from the top's registers (section Scan). The router's registers that drive and capture
``axi_`` and ``cmp_`` must therefore be clocked in step with the hub's registers, that is, with the same insertion from
the common ``clk_fab`` source. In the same way, core K's registers at ``coreK_`` must be clocked in step with the
partition's core-side registers. Their clock arrives through the top's path from the ``clk_decK`` port to the
partition's ``clk_dec`` pin and then the partition's ``clk_dec`` insertion. The hub's constraints model each core's side
as a virtual clock with that latency (``clk_decK_inside`` in functional mode, ``scan_clk_decK_inside`` in shift mode).
``make check-core-latency`` checks the partition's share of these latencies against its layout and fails on a difference
of more than 5 ps.

.. list-table:: Clock insertion from the hub's clock ports (top run 21, partition run 6)
   :header-rows: 1

   * - clock, registers
     - SS
     - FF
   * - ``clk_fab``, the top's registers, mean and range
     - 468.8 ps, 455.4 to 487.3 ps
     - 279.5 ps, 270.3 to 299.0 ps
   * - ``clk_fab``, all registers through the hierarchy, range
     - 454.1 to 494.2 ps
     - 263.0 to 304.9 ps
   * - ``clk_decK``, the partitions' core-side registers
     - 291.3 to 302.3 ps
     - 177.7 to 186.5 ps
   * - ``pclk``, the APB bridge's registers, mean
     - 196.7 ps
     - 117.9 ps
   * - ``scan_clk`` in shift mode, the top's registers, mean
     - 610.8 ps
     - 360.1 ps

The partition's ``clk_dec`` insertion, which the core-port virtual clocks add to the top's path to the pin, is 251.2 ps
at SS, 185.0 ps at TT and 148.5 ps at FF (partition run 6). The top's figures in the table above are not measured at TT.
The ``clk_fab`` tree starts at the root multiplexer, which is placed at the centre of the core. ``scan_clk`` therefore
travels 265 um from its port on the west edge before it reaches the multiplexer (top run 19).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay outside the hub
     - driver and load assumed
   * - ``coreK_``
     - ``clk_decK``
     - 400 ps
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - ``axi_``, ``cmp_``
     - ``clk_fab``
     - 500 ps
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``apb_``
     - ``pclk``
     - 5 ns
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - ``scan_``, in shift mode
     - ``scan_clk``
     - 5 ns
     - ``BUFx4_ASAP7_75t_R``, 10 fF

Cores
-----

Each core drives its request port and takes its rows with the valid/ready handshakes of the Interface chapter, section
Partition ports. A core must drive:

- ``coreK_req_valid`` and ``coreK_req_data``, with the request word of the Interface chapter, section Block request
- ``coreK_pix_ready``, high when it can take a row

A port reaches its rate of one tile per 16 cycles of the slower clock only while its core takes a row in each
``clk_decK`` cycle. A core that holds ``coreK_pix_ready`` low stalls only its port, and no row is lost.

Frame slots and completions
---------------------------

Software programs a slot by writing the staging registers and then COMMIT with the slot's number (Interface, section
Frame table and registers (APB)). STAGE_COUNT is 0 for a frame that is still being written and the frame's height in
tile rows for a frame that is complete. Once the COMMIT transfer has ended, a read of SLOT_GENERATION for the slot
returns its new generation. That generation is given to the write path of the frame, which must put it into
``cmp_gen`` of each completion for the slot. A completion with another generation is dropped without an error, and
late completions of an earlier frame in the slot do no harm. Completions of the slot that the hub has taken but not yet
applied when the commit takes effect are dropped as well.

The write path reports each tile row of the slot once, in any order. A row may be reported only while it is at most
32 rows above the lowest row not yet reported. A row further ahead is dropped and sets the slot's ERROR bit and, if
enabled, ``apb_irq``. The slot's count cannot pass that row, and lookups of it and of later rows wait. Software
recovers by committing the slot again once the frame is complete, with STAGE_COUNT set to its height.

A slot must be reprogrammed only when no core references it, that is, when no request to it is outstanding or still to
come. Otherwise a core can receive rows of either frame or error rows. Lookups that wait at the watermark leave with the
new generation and read the new frame's headers. Lookups whose fill is in flight look up again under the new generation.
Payload requests that carry the old generation return error rows, and payload already read returns the old frame. No
error marks rows that come from the other frame.

Software and the write path must use the generation read from SLOT_GENERATION, or count modulo 2^17. A commit that
wraps a slot's generation to 0 empties the header cache for all slots (Interface, section Frame table and registers
(APB)). The next lookups then read their header lines from memory again, one AXI read per line, and nothing else
changes.

A slot's generation returns to the same value after 2^17 commits. Software must therefore not commit a slot 2^17 - 1
times while anything carrying one of its generations is still outstanding: a lookup past its watermark, a header fill,
a header response that a partition holds before its payload request, a payload request, or a completion message in the
write path. Because each commit is an APB write of at least two ``pclk`` cycles (20 ns), this holds when all such
items are retired within 2.6 ms.

Software reads ERROR again after clearing it, because a write of 1 in the cycle of a new error of that slot leaves the
bit set (Interface, section Where requests meet).

Memory port
-----------

The hub is a read-only AXI4 manager with a 256-bit data bus and no write channels, and its bursts are 1 to 10 beats
long (Interface, section AXI4 read manager). Port k reads with ID k and the header cache with ID 8, and the
interconnect must carry 4-bit IDs. It must return the reads of one ID in order and ``arlen + 1`` beats for each burst,
because the hub counts the beats and does not use ``axi_rlast``. A response other than OKAY turns the rows that depend
on the beat into error rows.

The channel carries 32 bytes per ``clk_fab`` cycle, 34.1 GB/s. The throughput figures assume a memory latency of 64
``clk_fab`` cycles from the read-address handshake to the first beat of the burst (Specification, section Throughput).
One port on raw tiles, with its core always ready, keeps its full rate of 16.0 ``clk_dec`` cycles per tile up to the
latencies below, and beyond them its time per tile grows with the latency. The testbench's memory model returns one beat
a cycle and the beats of different IDs in turn. AXI leaves that order to the memory, and with a header miss on every tile
the limit depends on it. The figures are rates over 400 tiles at steady state (Specification, section Throughput).

.. list-table::
   :header-rows: 1

   * - header lines, order of beats
     - full rate up to
     - ``clk_dec`` cycles per tile beyond
   * - every header line cached, any order
     - 87 cycles
     - 16.09 at 88 cycles
   * - a header miss on every tile (each tile in a header line not read before), beats of different IDs returned in
       turn
     - 81 cycles
     - 16.07 at 82 cycles
   * - a header miss on every tile, beats of different IDs interleaved at random
     - 79 cycles
     - 16.00 to 16.05 at 80 cycles, by the random draw
   * - a header miss on every tile, each burst returned whole, oldest first
     - 77 cycles
     - 16.08 at 78 cycles
   * - a header miss on one tile in eight (raster order, 8 tiles to a header line), any of the three orders
     - 81 cycles
     - 16.05 at 82 cycles

Resets
------

``rst_fab_n``, ``rst_dec0_n`` to ``rst_dec7_n`` and ``presetn`` are active low and may be asserted at any time. The hub
synchronizes the release of each in the domain that it resets, and a release need not be aligned to any clock. Because
a reset takes effect at clock edges, each domain's clock must run for its reset to complete.

The two sides of a partition leave reset in turn. Its fabric side leaves reset only after its core side has been
cleared on ``clk_decK``, and its core side leaves reset two ``clk_decK`` edges after the fabric side. A partition that
is reset while its ``clk_decK`` is stopped therefore stays in reset, with ``coreK_req_ready`` low and no lookup of port
K made, until ``clk_decK`` runs again. ``clk_fab`` must run for the fabric side's reset to complete, and until it has,
the core side stays in reset as well.

``rst_fab_n`` is also the ARESETn of the hub's AXI port. The router's port that the hub connects to must be reset by the
same signal. The hub forgets its outstanding reads at a fabric reset, and a beat of such a read that arrived after the
reset would be taken as part of a new burst. A release synchronous to ``clk_fab``, as AXI asks of the interconnect, is
also correct for the hub. The Interface chapter, section Resets, gives how the AXI, completion and APB ports behave
in reset. Software must program the frame table again after a fabric reset.

``rst_decK_n`` resets partition K alone, and the other ports are not disturbed. Requests that the partition accepted
before the reset are lost and their rows do not come, and the core must send them again. ``presetn`` resets only the
APB bridge's ``pclk`` side.

Supply and bumps
----------------

The hub has one supply, VDD and VSS, with no power domains and no retention. The supply is applied on M9 at 100 bump
sites, 16 um pads on a 50 um grid for each rail, as the sign-off configuration of the top lists them. The hub's IR-drop
limit of 2.5% of each rail counts from those sites, and the drop in the bumps and the package is left to the chip.

.. list-table:: Bump sites on the die of 516.02 x 279.99 um (centres, with i and j from 0, top run 30)
   :header-rows: 1

   * - rail
     - count
     - x (um)
     - y (um)
   * - VDD
     - 50
     - 21.36 + 50 i, i up to 9
     - 19.56 + 50 j, j up to 4
   * - VSS
     - 50
     - 46.36 + 50 i, i up to 9
     - 44.56 + 50 j, j up to 4

The die follows the partition's outline and the height of the logic band, and the sites move with it when the top is
floorplanned again. On the die of 518.40 x 248.13 um (top runs 5 to 19) there were 40 VSS sites, j up to 3.

Of the 2.5%, the top takes 1.71% (VDD 1.68%, VSS 1.71%, top run 21) and a partition 0.12% (partition run 6), both
with the sign-off workload, 1.83% in all (``make check-ir-split``, release 1.2). The SRAMs come with typical views
only. Their timing at SS and FF, which the constraints cover by doubling the derate on their cells, and their power are
therefore estimates, and so are the hub's power and the IR drop near the banks.

Scan
----

The scan ports and shift mode are given in the Interface chapter, sections Top ports and Scan. Functional mode and
shift mode are the only modes that the hand-off constraints time. In shift mode all chains shift on ``scan_clk``.

.. list-table:: Chains in shift mode
   :header-rows: 1

   * - chains
     - ports
     - flip-flops
     - clock tree
   * - partition K, chain 0
     - ``scan_in[4K]``, ``scan_out[4K]``
     - 425
     - the partition's ``clk_dec`` tree, fed by ``scan_clk`` through the partition's ``scan_clk`` pin
   * - partition K, chains 1 to 3
     - ``scan_in[4K+3:4K+1]``, ``scan_out[4K+3:4K+1]``
     - 2,468, 2,467, 2,467
     - the ``clk_fab`` tree
   * - top, chain 32
     - ``scan_in[32]``, ``scan_out[32]``
     - 2,144 (77 on the ``pclk`` tree, a lockup latch, then 2,067 on the ``clk_fab`` tree)
     - ``pclk``, then ``clk_fab``
   * - top, chains 33 to 39
     - ``scan_in[39:33]``, ``scan_out[39:33]``
     - 2,144 each, 2,141 in chain 39
     - the ``clk_fab`` tree

The lengths are those that the scan flush check traces in the routed netlists (partition run 6, top runs 18j and 19).
A scan input must be held for 5 ns around the ``scan_clk`` edge counted from the mean arrival of ``scan_clk`` at the
top's registers (the ``scan_clk`` row of the clock insertion table), and a scan output changes within the same
window. This holds for the partitions' chains too, whose registers see ``scan_clk`` within the range of ``clk_fab``
through the hierarchy. Some chains invert from input to output, and the chip's test patterns must allow for this.

Hand-off views
--------------

``make handoff`` builds every view of both levels from a clean checkout into ``build/handoff/rfh_port`` and
``build/handoff/rfh_top``, each folder with a manifest that names every file, its corner or mode and the commit. The
top's views are written from its own routed database. Each Liberty view is written in a session with only its corner
loaded, from the functional constraints without ``set_driving_cell``, so that no driver delay enters its arcs. The top's
views stand for the hub as one block, and their arcs count from the hub's pins, through the partitions' views.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - content
   * - GDS
     - partition, top
     - the routed layout, at the top with the eight partitions merged in. The kit's SRAMs have no layout and stay
       empty cells.
   * - LEF
     - partition, top
     - abstracts with pins, blockages and supply pins
   * - Liberty
     - partition (SS, FF, TT), top (SS, FF)
     - timing models of one corner each
   * - netlist
     - partition, top
     - routed netlists with the scan chains stitched
   * - SPEF
     - partition, top
     - extracted parasitics at each corner of the Liberty views
   * - SDC
     - partition, top
     - the constraints of each mode as the sign-off ran them, and the same resolved at each corner (clock latencies
       and port budgets as numbers)

The kit's extraction rules hold one RC corner, so the SPEF files of the corners carry the same values.
