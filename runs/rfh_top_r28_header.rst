rfh_top, run 28: the header side with 48 fill entries, stopped in global routing
==============================================================================

Several ports that miss the header cache on every tile fell far below one tile per 16 cycles while the channel was
mostly idle (design review R39). The header side now has 48 fill entries without line registers, 24 line buffers (one
for each bank and sixteen spares), a waiter place for each lookup of each stub and a fill unit that takes a fill every
cycle (commits 916eeb4, bae7c2f and c05ef1f). The header bench's cases ``rate_ports_2``, ``rate_ports_4`` and
``rate_ports_8`` pass on this RTL and failed on the RTL before it; eight ports in one bank remain a listed miss.

Each commit was placed before the next one was made, with the floorplan, tree and repair settings of run 26, and the
worst setup ends were read from the placed database (a timing session on ``3_place.odb`` with placement parasitics and
ideal clocks, ``constraints/rfh_top.func.sdc`` at SS). Commit 916eeb4 missed by up to 102 ps on the fill unit's pick,
71 ps on the bank spacing counters, 58 ps from the return pointer into the buffer choice and 61 ps from a drained
waiter's entry into the answer register. Commit bae7c2f put registers on those paths and left 74 ps on the S2 line
compare into the buffer number, 72 ps on the spares' write data into the data SRAMs and 54 ps on the drain choice,
which commit c05ef1f registers as well. The paths from the partitions' core inputs (``u_portK/core_pix_ready``, -73
ps with ideal clocks) missed in the same way on every earlier placed top and are met once the tree gives them their
latency.

Run 28 is commit c05ef1f from synthesis on 8 threads. It was stopped in global routing after 13 of 30 extra
iterations, with the overflow falling by less than 2% an iteration:

.. code-block:: text

   synthesis: 97,322 cells, 27,494 registers, 65,064 um2 (run 26: 56,632 cells, 58,954 um2)
   placement: utilization 51.6%, 55.6% after the tree's hold repair
   tree: worst setup -100.9 ps, u_port1/clk_fab -> u_header.g_stub[1].u_stub.lookup_if_stayed[12]
   tree, after hold repair: 1,631 ends miss setup beyond the repair's margin, worst -115.6 ps; 9,296 hold buffers
   global route: overflow of the first routes 252,338 tracks on 141,867 gcell edges
   global route, extra iteration 13: 33,271 tracks on 25,501 edges, 5,866 edges short of tracks

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 26 (RTL before R39)
     - run 28 (commit c05ef1f)
   * - top cells at synthesis
     - 56,632
     - 97,322
   * - setup at SS after the tree
     - met (+0.04 ps on run 25)
     - -100.9 ps
   * - hold buffers inserted by the tree stage
     - 6,779 in the routed top
     - 9,296
   * - global route overflow
     - none
     - 33,271 tracks when stopped

``rfh_top_r28_placed.png`` shows the placed top of run 28: the logic band between the two rows of partitions is
filled from end to end. The band's height is set by the rows of partitions and its cells grew by 6,110 um² at
synthesis, so the routes of the header side's line buffers and compares do not fit. The picture is made by
``flow/rfh_top/picture.tcl`` (``DEF`` written from ``3_place.odb``, ``RESOLUTION=0.25``).

Not done on run 28: detailed routing, the ECO, the routed report, the own checks, the hand-off views and the sign-off
run. The stub paths from the partitions' outputs into the stubs' search (-100.9 ps) met on run 26 and now cross a band
that is longer to route. A layout of this RTL needs a taller logic band or a smaller header side; neither was tried.

A trial from the same commit with the band 32.4 um taller (``FLOOR_SPINE`` 155.25 um in place of 122.85, three M6
strap pitches; not committed) was stopped in the tree stage for want of time. Its placement reached 41.7% utilization,
and setup after placement repair missed by 76.4 ps on 531 ends (``u_fill.buffer_busy[21]`` into
``u_fill.waiter_buffer[311]``) and after the tree's repair by 110.3 ps on 1,116 ends, worse than run 28 because the
header side's paths spread over the taller band. Its global routing was not reached, so whether the taller band
routes is not known.
