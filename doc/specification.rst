Specification
=============

The reference-frame fetch hub returns reference pixels to the eight decoder cores of a television SoC. Reference frames
are stored in LPDDR5X as losslessly compressed tiles of 16 by 16 samples of 10 bits. A core asks for a block inside one
tile with a 64-bit request. The hub looks up the tile's header in a common cache, reads the payload over its AXI4 read
port, unpacks and rebuilds the rows, crops them to the block and returns them on the core's clock, one row of 160 bits
per transfer. A lookup of a tile row that the decoder has not finished writing waits until the write path reports the
row complete. Ports, formats, protocols and registers are given in the Interface chapter.

A request of core K enters partition ``u_portK`` on ``clk_decK`` and crosses to ``clk_fab`` in the request FIFO. It
takes a tracker entry, and the partition sends a header lookup to the top. The top's port stub holds the lookup until
the tile row lies below its slot's count, then passes it through the request crossbar to one of eight cache banks. A hit
comes back to the partition 8 cycles after the lookup left it. With the header in hand the partition sends a payload
request. The top reads the payload with one or two AXI bursts into the port's region of the payload buffer, and the
spine carries the beats to the partition against credits. The unpacker delivers one residual row per cycle, the
rebuilder adds it to the row above, the crop masks it, and the pixel FIFO returns it on ``clk_decK``.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - placement
     - own cells, estimate
   * - partition
     - ``rfh_port``
     - ``u_port0`` to ``u_port7``
     - 0 to 3 north of the spine (R0), 4 to 7 south of it (MX)
     - 24,000
   * - top
     - ``rfh_top``
     - one
     -
     - 18,000 and 20 SRAMs

All placed cells come to about 210,000. The partition is hardened once and placed eight times. Its only parameter is
``PIXEL_FIFO_DEPTH``, which is 8 and may be set from 8 to 16 in the module after trial synthesis. It is never overridden
at an instance. Throughput is the same at every depth in that range.

.. list-table:: SRAMs of the top
   :header-rows: 1

   * - macro
     - count
     - use
     - size (um)
     - power for IR analysis
   * - ``fakeram_256x64``
     - 8
     - header data, one per cache bank
     - 16.72 x 42.0
     - 4 mW
   * - ``fakeram7_64x28``
     - 8
     - header tags, one per cache bank
     - 14.63 x 6.0
     - 1 mW
   * - ``fakeram_256x128``
     - 4
     - payload buffer, two pairs
     - 16.72 x 84.0
     - 7 mW

Every SRAM, clock multiplexer, clock gate and synchronizer is used through a wrapper (``rfh_sram_*``, ``rfh_clock_mux``,
``rfh_clock_gate``, ``rfh_sync``, ``rfh_reset_sync``). The SRAM wrappers hold the chip enable off while their block
input is high, which the design drives with reset or ``scan_mode``. The SRAM models of the kit have one timing table for
every corner, so every figure that rests on an SRAM path is an estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ports
     - period
     - setup uncertainty
     - drives
   * - ``clk_fab``
     - ``clk_fab``
     - 0.937 ns
     - 30 ps
     - the top and the hub side of every partition
   * - ``clk_dec``
     - partition ``clk_dec``, top ``clk_dec0`` to ``clk_dec7``
     - 1.000 ns at the fastest DVFS point
     - 30 ps
     - the core side of one partition
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 300 ps
     - the APB bridge's ``pclk`` side
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - 300 ps
     - every scan flip-flop in shift mode

Hold uncertainty is 10 ps on every clock. All clocks are asynchronous to one another.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks timed
   * - ``func``
     - 0
     - 0
     - ``clk_fab``, ``clk_dec``, ``pclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``

In shift mode a clock multiplexer at each clock root selects ``scan_clk``. The top has one at the root of the
``clk_fab`` tree and one at ``pclk``. Each partition has one at its ``clk_dec`` pin. A partition has no multiplexer on
``clk_fab``, because the top's root multiplexer already sends ``scan_clk`` down the same tree to the partition's
``clk_fab`` pin. Shift mode therefore sees the same skew between the levels as functional mode. The multiplexer select
is held by case analysis in each mode (Clock constraints in static timing analysis, section 5).

In the partition's shift-mode constraints ``scan_clk`` is one clock with two source ports, ``clk_fab`` and ``scan_clk``.
The first reaches the hub side through the top's tree, the second reaches the core side through the partition's
multiplexer. At the top, ``scan_clk`` is defined at its port and reaches both root multiplexers and the eight
partitions' ``scan_clk`` pins.

The asynchronous crossings are the request FIFO (``clk_dec`` to ``clk_fab``), the pixel FIFO (``clk_fab`` to
``clk_dec``), each partition's resets synchronized into the other domain, the APB bridge's request and acknowledge, and
the interrupt into ``pclk``. Each is bounded by ``set_max_delay -ignore_clock_latency`` to 0.937 ns, one period of
``clk_fab``, which is the faster clock of every crossing, and its hold check is removed with ``set_false_path -hold``
(Clock constraints in static timing analysis, sections 3.2 and 4.3). With that bound, a FIFO entry's data settle before
its pointer has passed the two synchronizer stages on the reading side. In shift mode the crossing paths keep their hold
exceptions, written from register group to register group since both ends now share ``scan_clk``. This is safe because
the functional D input of a scan flip-flop is not selected while ``scan_en`` is 1, and the synchronizers are not in the
chains.

Resets
------

The resets are ``rst_fab_n``, ``rst_dec0_n`` to ``rst_dec7_n`` (``rst_dec_n`` in a partition) and ``presetn``. Each is
asserted asynchronously and released through an ``rfh_reset_sync`` in the domain that it resets. Functional registers
take a synchronous reset from that synchronizer, or none, because no ASAP7 scan flip-flop has an asynchronous reset.
Only the flip-flops of ``rfh_sync`` and ``rfh_reset_sync`` are asynchronous.

A partition is one reset unit. ``rst_fab_n`` and ``rst_dec_n`` are each synchronized in their own domain and also into
the other domain. The hub side is in reset while either is asserted, and so is the core side. Both sides of both
asynchronous FIFOs are cleared while either reset is asserted, so no pointer can be left pointing at stale entries.
``core_req_ready`` and ``core_pix_valid`` stay low until both domains have left reset.

The partition reports its state with ``hub_ready``, a registered level that is high only while its hub side is out of
reset, which implies that both resets are released. The top captures it in ``port_ready[k]``, which both the header side
and the payload side use. The top raises ``hub_grant[k]`` (registered) when ``port_ready[k]`` is high and neither side
holds anything of port k. It lowers it in the cycle after ``port_ready[k]`` falls. While ``hub_grant`` is low the
partition sends no lookup and no payload request and ignores ``hub_hdr_rsp_valid`` and ``hub_pay_valid``. The top's
stubs accept lookups and payload requests of port k only while ``hub_grant[k]`` is high, and forward responses and beats
to port k only then. Whatever they cannot forward is dropped.

When a partition enters reset, the top drains the port. Lookups in the header stub are dropped, lookups still in a bank
or waiting on a fill complete and their responses are dropped at the stub, payload requests not yet sent to AXI are
discarded, and returning AXI beats of the port are dropped with their buffer space freed, as are beats already in the
buffer. When the counts of all of these are zero and ``port_ready[k]`` is high again, the top grants the port and holds
8 spine credits for it. The top and the partitions may therefore leave ``rst_fab_n`` on different cycles without harm.

``rst_fab_n`` resets the whole top and, through each partition's synchronizers, both sides of every partition. It is
also the AXI port's ARESETn, so reads outstanding at a fabric reset are not answered. ``presetn`` resets only the APB
bridge's ``pclk`` side. The reset behaviour seen at the ports is given in the Interface chapter, section "Resets".

Partition ``rfh_port``
----------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - content
   * - reset and clock
     - both
     - reset synchronizers of both domains and their cross synchronization, ``hub_ready``, the ``clk_dec`` multiplexer
   * - request FIFO
     - ``clk_dec`` to ``clk_fab``
     - 4 entries of 64 bits, Gray pointers through ``rfh_sync``
   * - request tracker
     - ``clk_fab``
     - up to 8 tiles in flight, in order, lookups, payload requests and retirement
   * - payload staging
     - ``clk_fab``
     - 8 entries of 256 bits (``STAGE_BEATS``), one ``hub_pay_credit`` pulse for each entry freed
   * - unpacker
     - ``clk_fab``
     - width decode, corrupt detection, bit alignment, field split, sign extension
   * - rebuilder and crop
     - ``clk_fab``
     - 16 adders of 10 bits, row register, window mask
   * - pixel FIFO
     - ``clk_fab`` to ``clk_dec``
     - ``PIXEL_FIFO_DEPTH`` entries of 182 bits (160 data, 4 row, 16 tag, last, error)

A tile takes a tracker entry before its lookup is sent, so the partition can always take the response when it comes.
Lookups run ahead of payload requests, and payload requests run ahead of the unpacker, so header and payload latency of
later tiles overlap the unpacking of earlier ones. Constant tiles, tiles whose size field marks them corrupt and tiles
whose lookup returned an error send no payload request. Their rows are produced by the unpacker from the header alone.
Every ``hub_`` output comes straight from a flip-flop, and every ``hub_`` input enters a flip-flop through at most a few
gates.

For a coded tile the unpacker reads the 16 widths in the tile's first cycle and decides there whether the tile is
corrupt (a width above 10, or ``64 + 16 * sum(w)`` above ``256 * size``). It then delivers one residual row per cycle. A
row holds four sub-blocks of four fields each, so it is at most 4 x 4 x 10 = 160 bits long. It can start at any bit of a
beat, so it is cut from a window of two beats, and the 512-bit shifter that aligns it is split over two pipeline stages.
The field split and sign extension follow. The unpacker runs across tile boundaries without a gap, so a full tile of 16
rows takes at most 17 ``clk_fab`` cycles including its width header.

The rebuilder adds each residual row to the row register (the row above, zero before row 0) in 16 adders of 10 bits,
modulo 1024. The crop sets the samples outside the column window to 0 and writes only the rows inside the row window
into the pixel FIFO. Rows of a corrupt tile or of a failed lookup are written with the error bit and all samples 0. A
beat that arrives with ``hub_pay_error`` marks the first row that reaches into it, and every later row of that tile, in
the same way.

The pixel FIFO's pointers cross to the other domain through ``rfh_sync``. A depth that is not a power of two cannot use
a binary Gray code, so the pointer uses a code of length ``2 * PIXEL_FIFO_DEPTH`` that changes one bit at every step,
the wrap included (a Johnson-style or reflected code). An exhaustive check of the code at every depth from 8 to 16 is
part of the tests.

The partition's ``scan_out`` is tied low in the RTL. Its four chains are stitched in layout.

Top ``rfh_top``
---------------

The top holds what the ports share. It is split into the header side (``rfh_header_side``), the payload side
(``rfh_payload_side``), the APB bridge (``rfh_apb_bridge``), the clock multiplexers and reset synchronizers, and the
port stubs that face the eight partitions. Partition K receives ``clk_decK`` and ``rst_decK_n`` from the top's ports
unchanged, ``rst_fab_n`` unsynchronized, ``clk_fab`` from the top's tree, and scan inputs ``scan_in[4K+3:4K]``. Its
``scan_out`` drives ``scan_out[4K+3:4K]``.

Port stubs
~~~~~~~~~~

Every ``hub_`` pin of a partition is driven by, and captured in, a register of its port stub. The floorplan places these
registers within 20 um of the pins, so each ``hub_`` path is one register in the partition, the pin, a short wire and
one register in the top. The stub of port k consists of a header stub, a payload stub, the ``port_ready[k]`` and
``hub_grant[k]`` registers, the spine credit counter and the output registers for responses and beats.

Header side
~~~~~~~~~~~

**Header stubs and the watermark wait.** Each port's header stub holds up to 4 lookups of its port in order, each with a
sequence number. The oldest lookup not yet sent waits at the watermark. It is answered at once with an error when ``ty``
is not below the slot's height. Otherwise it leaves when ``ty`` is below the slot's count, and takes the slot's
generation of that cycle. A waiting lookup waits in its own stub, ahead of the crossbar, so it never holds a bank that
another port's lookups need. Each stub sends at most one lookup a cycle into the request crossbar and returns responses
to its port in request order, reordering them by sequence number.

**Request and response crossbars.** The request crossbar connects 8 stubs to 8 banks, with a round-robin arbiter per
bank, and is registered. The response crossbar returns each bank's answers, and lookups sent back for replay, to their
stubs.

**Cache banks.** Bank ``b`` serves ``tx[5:3] = b``. It holds a tag SRAM ``fakeram7_64x28``, a data SRAM
``fakeram_256x64`` and 64 valid flip-flops. The line index is ``{ty[2:0], tx[8:6]}``, one of 64 lines. A line holds 8
headers, selected by ``tx[2:0]``, two to a data word, in 4 words at data addresses ``{line index, tx[2:1]}``. The even
header lies in the low half. The tag is ``{gen[16:0], slot[4:0], ty[8:3]}``.

The generation width follows from the tag SRAM. Bank, line index and header position use all 9 bits of ``tx``, so the
tag must hold only the slot (5 bits) and the part of ``ty`` above the index (6 bits). The 28-bit tag word leaves 28 - 5
- 6 = 17 bits for the generation, which is ``GEN_BITS``.

.. list-table:: Lookup pipeline, counted from acceptance at the partition's pins
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - stub input register
   * - 2
     - watermark compare and selection for the crossbar
   * - 3
     - S1, request crossbar register
   * - 4
     - S2, tag and data SRAM read, compare with the bank's line register
   * - 5
     - S3, tag and valid compare, hit or miss
   * - 6
     - S4, response crossbar register
   * - 7
     - stub reorder
   * - 8
     - stub output register, response on the partition's pins

The planned hit latency is 8 cycles. The limit is 10 cycles without a bank conflict, which leaves two cycles for
registers that timing closure may add.

**Misses, fill tracker and line register.** Each bank has one fill tracker and one line register. A miss on the line
that the tracker is filling, or that the line register holds, joins that fill's waiter list (stub and sequence number,
up to 8 waiters). A miss on another line while the tracker is busy or the line register is occupied, or a miss that
finds the waiter list full, goes back to its stub (replay). There it waits at the watermark again and takes the slot's
generation anew when it passes. A bank starts a fill only with an empty line register and no fill in flight,
so it can always take the fill's return. The fill reads one AXI beat with ID 8 at
``header_base + 32 * pitch * ty + 32 * (tx >> 3)`` through the fill request interface of the AXI manager.

**Fill return.** The returning beat is loaded into the line register, which answers lookups to that line from the next
cycle on. If the slot's generation changed while the fill was out, the line is not kept (neither written nor marked
valid) and its waiters go back to their stubs to pass the watermark again. Otherwise the waiters are answered from the
line register. A fill that returns with an AXI error answers its waiters with an error and keeps nothing.

**Write-back in idle cycles.** A kept line is written into the bank's SRAMs, the tag with the first of the 4 data words,
only in cycles in which no lookup uses the bank, so a fill never delays a hit. The line's valid bit is cleared with the
first word, because the old line at that index is then partly overwritten, and set with the last. The line register
answers for the line until then and is freed once its waiters are answered.

**Valid bits and the generation wrap.** The 512 valid bits are flip-flops, because the SRAMs have no reset and the first
lookup after reset must not read an unknown tag. They are cleared by reset. A commit that takes a slot's generation from
2^17 - 1 to 0 also clears every valid bit and every line register in the same cycle. Without that flush, a line tagged
with an old generation of the slot would hit again once the generation came round to the same value. A line register
that the flush clears answers no further lookups and is not written into the bank. Waiters already on it are still
answered from it, because the line was read under their own generation. A flush costs only refills, and a slot needs
131,072 commits to wrap.

**Watermarks.** ``rfh_watermarks`` keeps for each of the 32 slots a count of 9 bits, a window of the next 32 rows and a
sticky error bit. It handles completion messages as the Interface chapter, section "Watermarks and completions", gives.
A completion whose generation is not the slot's current one is dropped, so late completions of an abandoned frame cannot
advance the new frame's count. A completion and a lookup of the same row in one cycle let the lookup pass in the next
cycle at the earliest.

**Frame table.** ``rfh_frame_table`` holds the staging registers and the 32 slots. A commit loads a slot in one
``clk_fab`` cycle, sets its count from the staging count, clears its window and advances its 17-bit generation.

Payload side
~~~~~~~~~~~~

**Payload stubs.** The payload stub of a port registers ``hub_pay_req``, computes the address
``payload_base[slot] + 32 * offset`` and compares the request's generation with the slot's. On a mismatch it answers the
request with as many error beats as it asked for and reads nothing. A request is split at a 4 KB boundary into at most
two bursts, since it is at most 10 beats (320 bytes) long. The stub sends a request to the AXI manager only when the
port's buffer region has room for all its beats, and the room is allocated when the burst is sent (AR time).

**AXI manager.** It arbitrates round-robin over the 8 ports' bursts and the header fills. A burst of port k has ``arid``
k, ``arlen`` beats - 1, ``arsize`` 5 and ``arburst`` INCR. On the R channel, ID 8 goes to the header side's fill return
and every other ID goes into the payload buffer at the beat's allocated place. Beats of a port whose ``port_ready`` is
low are dropped and their space freed.

**Payload buffer.** Four ``fakeram_256x128`` form two pairs, each pair holding one 256-bit beat per address in two banks
side by side. The buffer holds 2 x 256 = 512 beats (16 KB). Port k owns 64 beats, addresses 32k to 32k + 31 in each
pair. Its n-th beat goes to pair ``n mod 2`` at address ``32k + (n / 2) mod 32``. The regions are static, so every
port's reserve and cap are both 64 beats, and a stalled port cannot take space from another.

**Skid buffer.** Each pair is single-ported. In each cycle the spine's read goes first, and an AXI beat for the same
pair waits in a skid buffer of two beats. ``axi_rready`` comes from a register, so it falls one cycle after the first
collision, and one more beat can arrive in that cycle. Two entries hold both.

**Spine and credits.** The spine reads one beat a cycle from one pair. A port is eligible when its next beat is in the
buffer and it holds a spine credit. The credit counter is set to 8 (``STAGE_BEATS``) when ``hub_grant`` rises, decreases
with each beat sent and increases with each ``hub_pay_credit`` pulse. The arbiter is round-robin and prefers a port
whose next beat lies in the pair that no AXI write holds in that cycle. Because a port's beats alternate between the
pairs, such a port can usually be found. The 256 data bits run westward in a pipeline with a valid and an error bit for
each port.

APB bridge
~~~~~~~~~~

The bridge's ``pclk`` side holds ``psel``, ``pwrite``, ``paddr`` and ``pwdata`` in registers (the data registers have no
reset) and raises a request level. The request and its acknowledge cross through ``rfh_sync`` in a four-phase handshake.
The ``clk_fab`` side performs the access once, when it sees the request rise, and raises the acknowledge. It holds the
read data while the acknowledge is high. The ``pclk`` side completes the transfer when it sees the acknowledge, drops
the request, and starts a new request only once the acknowledge has fallen. ``apb_pready`` stays low while either side
is in reset. ``apb_irq`` is ``IRQ_ENABLE[0]`` and the OR of the ERROR bits, synchronized to ``pclk``.

A ``presetn`` in mid-transfer neither repeats nor loses a write that the ``clk_fab`` side has taken. The request
register resets synchronously, so once it has risen it stays high for at least one ``pclk`` period (10 ns, more than ten
``clk_fab`` cycles), and the ``clk_fab`` side always sees the rise. That side acts only on a rise, and the reset
``pclk`` side raises the request again only for a new transfer and only after the acknowledge has fallen. The
acknowledge synchronizer on the ``pclk`` side is reset too and reads 0 for two ``pclk`` cycles after the release, but
the ``clk_fab`` side drops its acknowledge within a few of its own cycles of the request falling, long before. A write
taken before the reset is therefore done once, and the transfer that the reset interrupted is abandoned.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 2:1 rectangle at 62% utilization. With ``A`` the placed standard-cell area of the first full
placement, the outline is given by

.. code-block:: text

   core area   = A / 0.62
   height H    = sqrt(A / (2 * 0.62)), rounded up to whole rows of 0.27 um
   width  W    = 2 * H

The die adds a margin of 4 rows (1.08 um) above and below the core and twice that at the sides, which keeps it 2:1
and the pins clear of the rows. At the estimate of 24,000 cells and about 0.134 um² per cell the core is about 102 um
by 51 um. The final figures are set at RTL freeze from the first placed cell area.

.. code-block:: text

              outer edge (die side): core_req_*, core_pix_*, clk_dec, rst_dec_n
     +------------------------------------------------------------------+
     |  request FIFO   |  reset and clock  |        pixel FIFO           |
     |------------------------------------------------------------------|
     |                     rebuilder and crop                           |
     |                     unpacker                                     |
     |  request tracker    |           payload staging                  |
     +------------------------------------------------------------------+
              inner edge (spine side): hub_*, clk_fab, rst_fab_n, scan_*

The data flows from the inner edge, where the beats enter, through the unpacker and the rebuilder to the pixel FIFO at
the outer edge. The request FIFO lies at the outer edge beside the pixel FIFO. The drawing shows the partition as placed
in the north row, and the south row is mirrored about the x axis, so there the inner edge faces north.

All pins lie on the two long edges, on M5. ``clk_dec`` and ``rst_dec_n`` enter at the middle of the outer edge, and
``clk_fab``, ``rst_fab_n`` and the scan ports at the middle of the inner edge. The inner edge carries 400 pins (387
``hub_`` pins and 13 clock, reset and scan pins) and the outer edge 252. At about 102 um and an M5 pitch of 48 nm an
edge has about 2,100 tracks, so one track in five carries a pin on the inner edge.

Signals route on M1 to M5. The power grid has M1 and M2 rails along the rows and straps on M5 and M6. The M6 straps are
the partition's supply pins, to which the top connects from M7.

Top
~~~

.. code-block:: text

                  north edge: core0_ to core3_, clk_dec0 to clk_dec3, rst_dec0_n to rst_dec3_n
              +-----------+  +-----------+  +-----------+  +-----------+
              |  u_port0  |  |  u_port1  |  |  u_port2  |  |  u_port3  |   R0
              +-----------+  +-----------+  +-----------+  +-----------+
                 stubs 0        stubs 1        stubs 2        stubs 3
   west edge   APB bridge     frame table    header banks   payload buffer   east edge
   apb_        clock muxes    watermarks     crossbars      AXI manager      axi_
   scan_                                                    skid buffer      cmp_
   clk_fab
   pclk          stubs 4        stubs 5        stubs 6        stubs 7
              +-----------+  +-----------+  +-----------+  +-----------+
              |  u_port4  |  |  u_port5  |  |  u_port6  |  |  u_port7  |   MX
              +-----------+  +-----------+  +-----------+  +-----------+
                  south edge: core4_ to core7_, clk_dec4 to clk_dec7, rst_dec4_n to rst_dec7_n

The spine between the two rows runs from the APB bridge and frame table in the west, through the header banks and
crossbars, to the payload buffer and AXI manager at the east edge, where the AXI and completion pins are. Each port's
stubs sit in the spine beside that partition's inner edge, within 20 um of its ``hub_`` pins. The SRAMs keep their own
orientation with their signal pins (left edge, M4) facing the logic that they serve.

The spine is as tall as the payload banks need, with a strip for the port stubs on each side,
``S = 84 um + 2 x 14 um = 112 um``. The 14 um strip keeps every stub register within 20 um of its partition's pins.
The header data banks (42 um) stack two to the banks' height. Channels between neighbouring partitions are at most
10 um wide, and the floorplan uses 6 um. With partition width ``W`` and height ``H`` (die, margins included), channel
``c`` and edge margin ``m``, the top's die is

.. code-block:: text

   width  = 4 * W + 3 * c + 2 * m
   height = 2 * H + S + 2 * m

At the same estimate this is about 450 um by 225 um. The top's own logic (18,000 cells, about 2,400 um² at 0.134 um²
per cell) and the 20 SRAMs (about 11,900 um²) then fill about 30% of the spine, which leaves room for the crossbars and
the 256-bit spine that run through it at high density.

The ``coreK_`` pins on the north and south edges sit over the matching partition pins on M5, so each connection is a
short straight wire. The east and west pins are on M4 and M6. The top routes signals on M1 to M7. The top's grid has M1
and M2 rails in its rows, M5 and M6 straps over the spine, which connect to the SRAMs' M4 supply stripes, and M7 straps
that join the partitions' M6 pins. M8 and M9 carry only power, as a mesh over the whole die, denser over the SRAM
columns. The supply is applied on M9 at the bump sites given by the top's power-grid script, as sources of the bump's
size.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - split between the levels
   * - ``clk_fab`` insertion
     - 595 ps through the hierarchy
     - about 330 ps in the top's tree to the partition pins and 220 ps in the partition, 550 ps at the registers
   * - ``clk_fab`` skew
     - 100 ps over the top's and all partitions' registers
     - 60 ps inside the partition at SS and FF, 40 ps at the top over its own registers and the eight partition pins
       offset by the partition's insertion
   * - SRAM clock pins
     - about 50 ps early at FF
     - a skew group of their own at the top, not counted in the register skew
   * - ``clk_dec`` insertion and skew
     - 350 ps, 80 ps
     - all in the partition
   * - IR drop
     - 2.5% of each rail
     - 2.2% at the top, 0.3% in the partition
   * - hold buffers
     - 8% of cell area in a partition, 10% at the top
     - reported by domain boundary, macro and scan
   * - SLVT cells
     - 32% of cells
     - at each level
   * - asynchronous crossings
     - 0.937 ns
     - at each level

The 550 ps of planned ``clk_fab`` insertion leave a margin of 45 ps against the 595 ps limit (Clock tree metrics,
section "Latency"). From the partition's side, the top's share is source latency that its own tree cannot change (Clock
constraints in static timing analysis, section 2.2). The root multiplexer is followed at once by a clock buffer of full
drive, because a weak cell at the root adds delay that no balancing below it can remove (CTS problems and hold repair,
section 2.1).

A partition closed with 70 ps of internal skew and copied eight times would leave only 30 ps for the top, so the skew is
split as above (Clock tree metrics, section "Skew"). The top balances each partition's ``clk_fab`` pin 220 ps ahead of
its own registers, so that all registers of the hierarchy share one mean arrival.

The 1,432 SRAM input pins (592 on the data banks, 288 on the tag banks, 552 on the payload banks) each need 50 ps of
hold. Clocked with their registers, each falls about 27 to 32 ps short at FF, which would take more than 2,900 hold
buffers and break the top's 10% budget. Their clock pins therefore form a skew group about 50 ps ahead of the registers
that drive them. This is a deliberate useful skew (Clock tree metrics, section "Skew"). The offset comes from a shorter
branch, not from slower edges, and the SRAM clock pins keep the same transition limit as the registers (Clock tree
metrics, section "Transition"). The SRAM read paths gain the same 50 ps, and the input paths lose it at SS, which the
registers that drive the SRAM inputs from close by can spare. Hold repair that remains goes where the short paths are,
at the SRAM inputs, the ``hub_`` pins and the scan chains between domains (CTS problems and hold repair, sections 3.1
and 3.3).

The IR limit is divided between the levels because their drops add. The partition's grid hangs from the top's mesh at
its M6 pins, so the top's 2.2% covers the path from the bumps to those pins and to the spine's cells, and the
partition's 0.3% covers its own straps and rails. The given SRAM powers reach 7 mW / (16.72 um x 84 um) = 5.0 W/mm² on
the payload banks, 5.7 W/mm² on the data banks and 11.4 W/mm² on the tag banks, so the top's mesh is denser over the
SRAM columns.

Port delays
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers of the level, not from the clock port.

.. list-table::
   :header-rows: 1

   * - ports
     - level
     - mode
     - input and output delay
   * - ``core_``, ``coreK_``
     - both
     - ``func``
     - 400 ps
   * - ``axi_``, ``cmp_``
     - top
     - ``func``
     - 500 ps
   * - ``apb_``
     - top
     - ``func``
     - 5 ns
   * - ``hub_``
     - partition
     - ``func``
     - 180 ps on inputs, 150 ps on outputs, minimum 0 ps
   * - every port
     - both
     - ``shift``
     - 5 ns, half the ``scan_clk`` period

The partition's ``core_`` budget equals the top's ``coreK_`` budget, because the top places nothing but a short wire
between the two pins.

The ``hub_`` budgets follow from the stubs. Every ``hub_`` path is a partition register, its pin, at most 20 um of wire
and a stub register, so the part outside the partition is small and fixed. On an input it is the stub's
clock-to-output (about 65 ps at the slow corner), a repeater and 20 um of wire (about 35 ps), the 40 ps of ``clk_fab``
skew that the top keeps between its registers and the partition pins, and 5% derate, about 145 ps in all. On an output
it is the wire and repeater, the stub's setup (about 30 ps) and the same skew, about 110 ps. Both are rounded up, to
180 ps and 150 ps, to leave the top room for a hold buffer at the pin. The partition keeps 937 - 30 - 180 = 727 ps for
the few gates in front of an input register and 937 - 30 - 150 = 757 ps behind an output register. The partition's own
60 ps of skew is seen in its own analysis. The minimum external delay of 0 ps asks the partition to hold its inputs as
if new data arrived at the mean clock arrival. The flat timing of the hierarchy checks the real paths.

Throughput
----------

A port must rebuild one tile per 16 cycles of the slower of its two clocks. Sixteen rows in 16 ``clk_dec`` cycles of 1.0
ns take 16 ns, which is 16 / 0.937 = 17.07 ``clk_fab`` cycles. The hub side may therefore spend one cycle per tile on
the width header and 16 on the rows, and 17 x 0.937 = 15.93 ns stays below 16 ns. The pixel FIFO takes a row each
``clk_fab`` cycle while the core side reads one per ``clk_dec`` cycle.

The AXI data channel moves 32 bytes per ``clk_fab`` cycle, 32 B / 0.937 ns = 34.1 GB/s, and it bounds the aggregate. A
raw tile needs 10 beats, so one port at full rate takes 10 beats per 16 cycles, and eight ports at full rate on raw
tiles would ask for five times the channel.

The workload's memory model returns one beat per cycle after a fixed latency of 64 ``clk_fab`` cycles. One port at full
rate then has 64 x 10 / 16 = 40 beats in flight, within its 64-beat region. The whole channel has at most 64 x 1 = 64
beats in flight, well within the 512 beats of the buffer, and with all eight ports busy each port's share (about 8
beats) is far below its region. A port alone keeps its full rate up to a latency of 64 x 16 / 10 = 102 cycles.

Eight staging entries keep a port at 10 beats per 17 cycles as long as a credit returns to the top within 8 x 17 / 10 =
13.6 cycles of the beat leaving it, counting the spine, the stub registers, the time in staging and the credit pulse.
Eight tiles in flight cover a header hit and the payload latency, about 10 + 75 cycles or five tiles of 17 cycles. A
header miss, at most once per 8 tiles along a tile row, adds a memory latency that the stream run measures.

The pixel FIFO's pointer loop (write, two synchronizer stages, read, two stages back, and the pointer registers) takes
about seven cycles, so eight entries carry one row per cycle. The request FIFO needs only one request per tile, so four
entries are ample.

The testbench reports both figures. ``FIGURE port_cycles_per_tile`` comes from the stream run (one port streaming full
tiles at steady state, in cycles of the slower clock) and must be at most 16. ``FIGURE channel_busy_pct`` comes from the
workload run (all eight ports streaming, the share of ``clk_fab`` cycles with an accepted read beat) and must be at
least 90.

Scan
----

Every functional flip-flop outside the synchronizers is replaced by an ``SDFH`` scan flip-flop after the floorplan, and
the chains are stitched by location after the first global placement. The clock gates take ``scan_en`` as their test
enable, and the SRAMs are disabled in shift mode.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
     - length
   * - partition
     - 4
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - given by the flow record
   * - top
     - 8 of its own, and the partitions' 32 passed through
     - ``scan_in[39:32]``, ``scan_out[39:32]`` for its own, ``[4K+3:4K]`` for partition K
     - given by the flow record

A chain stays on one clock tree, or has a lockup latch (the kit's transparent-low latch, clocked by the tree that it
leaves) where it passes from one tree to another. In the partition, chain 0 holds the flip-flops of the ``clk_dec`` tree
and chains 1 to 3 those of the ``clk_fab`` tree in three strips from west to east, so no chain leaves its tree. At the
top, a chain that passes between the ``clk_fab`` and ``pclk`` trees takes a lockup latch. The flip-flops of the
synchronizers have asynchronous resets and no scan version, so they stay out of the chains, and no chain ends on a
synchronizer's first stage.

Verification
------------

The self-checking top-level testbench is written from this chapter and the Interface chapter and compares every returned
row with a reference model. Its memory model returns one beat per cycle after 64 ``clk_fab`` cycles and drops its
outstanding reads on ``rst_fab_n``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - content
   * - ``mixed``
     - constant, raw, coded, corrupt and failed tiles on all ports, with crop windows
   * - ``stream``
     - one port streaming full tiles, prints ``FIGURE port_cycles_per_tile``
   * - ``workload``
     - all eight ports streaming, prints ``FIGURE channel_busy_pct``, gives the activity for power
   * - ``reset_fab``
     - ``rst_fab_n`` in mid-traffic with AXI reads outstanding, and an access in the first cycle after it
   * - ``reset_dec``
     - each ``rst_decK_n`` alone in mid-traffic with reads outstanding, the other ports running, and an access in the
       first cycle after it
   * - ``reset_apb``
     - ``presetn`` in mid-transfer, a taken write seen once, and a transfer in the first cycle after it
   * - ``shift_then_func``
     - shift mode with random data, then functional mode with a lookup in the first cycle
   * - ``commit_fill``
     - a commit of a slot while a fill of it is in flight
   * - ``watermark``
     - a finished frame, completions out of order within the window, one beyond it (error and interrupt), and late
       completions of an old generation after a commit
   * - ``cross_port``
     - a port that waits on rows which another port's traffic completes
   * - ``generation_wrap``
     - 131,072 commits of one slot, then a lookup of a line cached before the wrap, which must read memory again

Two Murphi models check the fill and watermark protocol at the smallest size at which requests collide (two ports, one
cache bank, two tile rows), and ``make model`` runs them outside CI. The message model covers lookups, fills, AXI
returns out of order between IDs, completions out of order, commits, a port reset with reads outstanding, and a
completion that one port's write path sends only after another port's lookup is answered. The pipeline model follows one
bank cycle by cycle, with its stub wait, S1 to S4, fill tracker, line register, waiters, replay, write-back and valid
bits, and only the stalls and bypasses given here. Both check that no header or payload is read from a tile row at or
above its slot's count, that no stale header is served, that every lookup is answered in order, and that nothing
deadlocks. Each counterexample becomes a testbench run.

.. list-table:: The project's scripts
   :header-rows: 1

   * - script
     - checks
   * - scan flush
     - a shift simulation of the routed netlist through every chain of both levels
   * - four-state reset
     - a short four-state simulation in which no control output is unknown after reset
   * - pixel FIFO code
     - the pointer code at every depth from 8 to 16, exhaustively
   * - flat timing
     - setup and hold across the hierarchy in both modes at SS and FF
   * - hold-buffer split
     - hold-buffer area at each level by domain boundary, macro and scan, against 8% and 10%
   * - SLVT share
     - SLVT cells at each level against 32%
   * - channel widths
     - the gaps between neighbouring partitions against 10 um
   * - utilization
     - the partition's utilization and aspect ratio
   * - skew and insertion
     - ``clk_fab`` insertion and skew through the hierarchy, the SRAM group's offset, ``clk_dec`` at the partition
   * - IR split
     - the drop of each level against 2.2% and 0.3%, and their sum against 2.5%
   * - header hit latency
     - the hit latency at the partition's pins, with and without fills in progress, against 10 cycles

Everything else, from the testbench on RTL and netlists to IR drop and DRC, is checked by the project's sign-off.

Limits and open items
---------------------

- Nothing has been measured yet. Cell counts, the partition outline, chain lengths, insertion, skew, IR drop, hold
  buffers, the SLVT share, the header latency and both throughput figures are open until the runs named above have
  been made.
- The SRAM models have one timing table and a given power for every corner, so SRAM timing and IR figures are
  estimates.
- Only the ``func`` and ``shift`` modes are constrained. A capture cycle with ``scan_mode`` 1 and ``scan_en`` 0 is not
  timed by the hand-off constraints.
- A completion that lies more than 32 rows ahead of its slot's count is dropped with an error, and the count cannot pass
  that row until the slot is committed again.
- A commit of a slot that a core still uses can give that core rows of either frame, or error rows, with no error
  for the rows of the other frame.
- The throughput derivation assumes the workload's memory latency of 64 cycles. Above about 100 cycles one port alone
  falls below its full rate.
- The pixel FIFO depth may change from 8 up to 16 after trial synthesis.
