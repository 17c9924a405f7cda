Cell counts at synthesis
========================

The counts come from the synthesis log of each level (the summary line of ``build/NAME/synth/synth.log``),
at the slow corner, with registers kept and every partition a black box at the top. The first estimates
(24,000 cells for the partition and 18,000 for the top's own logic) came before any synthesis. The sign-off
size check holds the synthesized netlist to the locked limits, 36,600 cells for the partition and 94,600 for
the top, twice the planned sizes of trial synthesis (specification, section Levels and instances).

.. list-table::
   :header-rows: 1

   * - netlist
     - commit
     - cells
     - registers
     - first estimate
   * - ``rfh_port``, first synthesis, ``PIXEL_FIFO_DEPTH`` 8, tracker of 8
     - a2d57c6
     - 14,421
     - 5,743
     - 24,000
   * - ``rfh_port``, depth 16, the depth nearest the first estimate
     - 47007d3
     - 18,022
     - 7,547
     - 24,000
   * - ``rfh_port``, tracker of 12, packed register arrays
     - 080fd72
     - 18,267
     - 7,911
     - 24,000
   * - ``rfh_header_side`` alone, first synthesis
     - f06944f
     - 62,797
     - 13,550
     - 
   * - ``rfh_header_side`` alone, one checker and pipeline for all stubs
     - d016764
     - 35,948
     - 11,442
     - 
   * - ``rfh_payload_side`` alone
     - 7336766
     - 15,717
     - 5,657
     - 
   * - ``rfh_top`` own cells, first synthesis of the full RTL
     - 47007d3
     - 71,034
     - 19,444
     - 18,000
   * - ``rfh_top`` own cells
     - 080fd72
     - 47,281
     - 17,161
     - 18,000
   * - ``rfh_top`` own cells
     - 016288c
     - 47,015
     - 17,161
     - 18,000

The partition comes to 18,267 cells at the largest allowed pixel FIFO depth, so no depth reaches the
first estimate of 24,000, and no logic was added to reach it. The top's own logic is 2.6 times its estimate.
The frame table (3,456 registers), the eight line registers (2,048), the stub registers on every ``hub_``
pin and the watermark state are registers that the specification fixes. Each ASAP7 flip-flop has only an
inverted output, which costs an inverter where a register drives a port or a wide select.

The routed design holds 249,066 cells, eight partitions of 22,497 (partition run 6) and 69,090 at the top
(top run 21, release 1.2), taps and repair buffers included.
