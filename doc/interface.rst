Interface
=========

The hub (``rfh_top``) is seen from outside through its top ports and registers, and each partition (``rfh_port``)
through its pins. Times are in cycles of the named clock. All buses are little-endian, with bit 0 the least
significant bit and the first byte or field of a stream at bit 0.

Top ports (``rfh_top``)
-----------------------

The clocks' periods and the requirements on them are given in the Integration chapter, section Clocks.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_fab``, ``rst_fab_n``
     - in
     - 1
     - 
     - fabric clock and its reset, active low, asynchronous assertion. The reset is also the AXI port's ARESETn.
   * - ``clk_dec0`` to ``clk_dec7``, ``rst_dec0_n`` to ``rst_dec7_n``
     - in
     - 1
     - 
     - core clock k and core k's reset, active low
   * - ``pclk``, ``presetn``
     - in
     - 1
     - 
     - APB clock and APB reset, active low
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     - 
     - shift clock, shift-mode select and shift enable. ``scan_mode`` and ``scan_en`` are both 0 in functional mode
       and both 1 in shift mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - ``scan_clk``
     - chain inputs and outputs. Bits 4k to 4k+3 are the four chains of partition k, and bits 32 to 39 are the eight
       chains of the top.
   * - ``coreK_req_valid``, ``coreK_req_ready``, ``coreK_req_data``
     - in, out, in
     - 1, 1, 64
     - ``clk_decK``
     - block requests of core K, passed to partition K's ``core_req_*``
   * - ``coreK_pix_valid``, ``coreK_pix_ready``, ``coreK_pix_data``, ``coreK_pix_row``, ``coreK_pix_tag``, ``coreK_pix_last``, ``coreK_pix_error``
     - out, in, out, out, out, out, out
     - 1, 1, 160, 4, 16, 1, 1
     - ``clk_decK``
     - returned rows of core K, from partition K's ``core_pix_*``
   * - ``axi_arvalid``, ``axi_arready``, ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out, in, out, out, out, out, out
     - 1, 1, 4, 40, 8, 3, 2
     - ``clk_fab``
     - AXI4 read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - in, out, in, in, in, in
     - 1, 1, 4, 256, 2, 1
     - ``clk_fab``
     - AXI4 read data channel
   * - ``cmp_valid``, ``cmp_ready``, ``cmp_slot``, ``cmp_row``, ``cmp_gen``
     - in, out, in, in, in
     - 1, 1, 5, 9, 17
     - ``clk_fab``
     - tile-row completion messages from the write-response path
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - APB requester signals
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB completer signals. ``apb_pslverr`` is always 0.
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - interrupt, level, active high

Partition ports (``rfh_port``)
------------------------------

The partition's ``core_`` ports connect to the top's ``coreK_`` ports with the same suffixes. Its ``clk_fab`` pin is
driven by the top's clock tree, which in shift mode carries ``scan_clk``. Its ``rst_fab_n`` is the top's port,
unsynchronized. Each ``hub_`` pin has one register on each side, one in the partition and one in the top's port stub.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_fab``, ``rst_fab_n``, ``clk_dec``, ``rst_dec_n``
     - in
     - 1
     - 
     - the two clocks and resets
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     - 
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``scan_clk``
     - four chains
   * - ``core_req_valid``, ``core_req_ready``, ``core_req_data``
     - in, out, in
     - 1, 1, 64
     - ``clk_dec``
     - block request, valid/ready
   * - ``core_pix_valid``, ``core_pix_ready``
     - out, in
     - 1, 1
     - ``clk_dec``
     - returned row, valid/ready
   * - ``core_pix_data``, ``core_pix_row``, ``core_pix_tag``, ``core_pix_last``, ``core_pix_error``
     - out
     - 160, 4, 16, 1, 1
     - ``clk_dec``
     - row samples and sideband
   * - ``hub_ready``
     - out
     - 1
     - ``clk_fab``
     - ready level, registered (section Header lookup and payload)
   * - ``hub_grant``
     - in
     - 1
     - ``clk_fab``
     - grant level (section Header lookup and payload)
   * - ``hub_hdr_req_valid``, ``hub_hdr_req_ready``, ``hub_hdr_req_slot``, ``hub_hdr_req_tx``, ``hub_hdr_req_ty``
     - out, in, out, out, out
     - 1, 1, 5, 9, 9
     - ``clk_fab``
     - header lookup, valid/ready
   * - ``hub_hdr_rsp_valid``, ``hub_hdr_rsp_header``, ``hub_hdr_rsp_gen``, ``hub_hdr_rsp_error``
     - in
     - 1, 32, 17, 1
     - ``clk_fab``
     - header response, one cycle, always accepted
   * - ``hub_pay_req_valid``, ``hub_pay_req_ready``, ``hub_pay_req_slot``, ``hub_pay_req_gen``, ``hub_pay_req_offset``, ``hub_pay_req_beats``
     - out, in, out, out, out, out
     - 1, 1, 5, 17, 22, 4
     - ``clk_fab``
     - payload request, valid/ready
   * - ``hub_pay_valid``, ``hub_pay_data``, ``hub_pay_error``
     - in
     - 1, 256, 1
     - ``clk_fab``
     - payload beat from the spine, one cycle, always accepted
   * - ``hub_pay_credit``
     - out
     - 1
     - ``clk_fab``
     - one pulse for each staging entry freed or beat dropped

Valid/ready handshakes follow AXI rules: a transfer happens in a cycle in which both are high, valid never waits for ready,
and valid and its data hold until the transfer.

Block request
-------------

``core_req_data`` holds one request. Bits 63 to 55 are reserved, must be written as 0 and are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 4:0
     - slot
     - frame slot, 0 to 31
   * - 13:5
     - tx
     - tile column
   * - 22:14
     - ty
     - tile row
   * - 26:23
     - row_first
     - first row of the crop window inside the tile
   * - 30:27
     - row_last
     - last row of the window
   * - 34:31
     - col_first
     - first sample column of the window
   * - 38:35
     - col_last
     - last sample column of the window
   * - 54:39
     - tag
     - returned with every row of the request

A request returns rows ``row_first`` to ``row_last`` of its tile, in increasing order, one row each. In each row, the samples
of columns ``col_first`` to ``col_last`` carry the tile's samples and all others are 0. A request with ``row_first`` greater
than ``row_last`` returns no row. A request with ``col_first`` greater than ``col_last`` returns its rows with every sample 0.
A partition returns its requests' rows in the order in which it accepted the requests.

Returned row
------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``core_pix_data``
     - sample of column c at bits 10c+9 to 10c
   * - ``core_pix_row``
     - row index inside the tile
   * - ``core_pix_tag``
     - the request's tag
   * - ``core_pix_last``
     - 1 on the request's last returned row
   * - ``core_pix_error``
     - 1 when the row comes from a corrupt tile, a failed read or a lookup that could not be served. Its samples are
       then 0.

Frame layout in memory
----------------------

A frame slot describes one plane of one frame: a header table and a payload area. Tile (tx, ty) has its 32-bit header at byte
address ``header_base + 32 * pitch * ty + 4 * tx``, where ``pitch`` is the header table's row pitch in 32-byte units. Eight
headers of tiles 8n to 8n+7 of one tile row form a header line of 32 bytes, which is one AXI beat. Header ``tx mod 8`` lies at
bits ``32 * (tx mod 8) + 31`` to ``32 * (tx mod 8)`` of the beat.

.. list-table:: Tile header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 21:0
     - offset
     - payload start, in 32-byte units from ``payload_base``. For a constant tile, bits 9:0 hold the sample value.
   * - 25:22
     - size
     - payload length in 32-byte beats: 0 constant, 1 to 9 coded, 10 raw, 11 to 15 corrupt
   * - 31:26
     - 
     - reserved, ignored

The payload of a tile is the bit stream of ``size`` beats starting at byte ``payload_base + 32 * offset``. Bit k of the stream
is bit ``k mod 256`` of beat ``k / 256``, the first beat being the one at the lowest address.

- Constant tile: every sample is ``offset[9:0]``. No payload is read.
- Raw tile: sample (r, c) is the field at stream bits ``10 * (16r + c) + 9`` to ``10 * (16r + c)``.
- Coded tile: stream bits ``4j + 3`` to ``4j`` hold the width ``w[j]`` of sub-block j, for j = 0 to 15, where sub-block j
  covers rows ``4 * (j / 4)`` to ``4 * (j / 4) + 3`` and columns ``4 * (j mod 4)`` to ``4 * (j mod 4) + 3``. From bit 64 on
  follow the residuals of row 0, then row 1, up to row 15. Each row holds 16 fields in column order, the field of column c being
  ``w[j]`` bits wide for the sub-block j that holds (r, c), read as a two's-complement number. A width of 0 gives a field of no
  bits and a residual of 0. Sample (r, c) is ``(sample(r - 1, c) + residual(r, c)) mod 1024``, with sample(-1, c) = 0.
- A coded tile is corrupt when any width exceeds 10, or when its stream, ``64 + 16 * (w[0] + ... + w[15])`` bits, is longer
  than ``256 * size``. Bits after the stream's end are ignored.
- A tile with a size of 11 to 15 is corrupt.

All returned rows of a corrupt tile have ``core_pix_error`` set and all samples 0. The window and the order of rows are kept.

A payload beat that the top marks as failed (``hub_pay_error``) makes the first row whose stream bits reach into that beat, and
every later row of the tile, return with ``core_pix_error`` set and all samples 0. A row reaches into beat e when its last
stream bit lies at or above bit ``256 * e``. A row of no bits reaches into no beat. Rows before it are returned normally.
A failed first beat of a coded tile, which holds the widths, makes every row of the tile return with ``core_pix_error`` set
and all samples 0.

Header lookup and payload (``hub_``)
------------------------------------

A partition issues a lookup (``hub_hdr_req_*``) for each request's tile and receives one response for it. Responses
come in the order of the lookups, at any later cycle. ``hub_hdr_rsp_gen`` is the slot's generation under which the header was
read. With ``hub_hdr_rsp_error`` set, the header is not usable and the tile is returned as an error, with no payload request.

For a tile of size 1 to 10, the partition then issues one payload request (``hub_pay_req_*``) with the slot, the generation of
the response, the header's offset and its size as the number of beats. Payload requests are issued in the order of the
lookups. The top returns the beats of a partition's payload requests on ``hub_pay_*`` in request order, at most one beat a
cycle, and only while it holds a spine credit for the partition. A beat is marked with ``hub_pay_error`` when its AXI beat came
back with a response other than OKAY, or when the payload request's generation is not the slot's current one, in which case no
memory is read.

A partition holds ``STAGE_BEATS`` (8) staging entries for beats. When ``hub_grant`` rises the top holds 8 spine credits
for the partition. It spends one for each beat sent and gains one for each cycle with ``hub_pay_credit`` high. A beat
that lies wholly past the end of a coded tile's stream, and every beat after the first of a corrupt coded tile, is
dropped as it arrives and its credit returned at once. ``hub_pay_credit`` pulses at most once a cycle, so credits freed
together are returned in consecutive cycles.

``hub_ready`` is a registered level. A partition raises it when its fabric side leaves reset, which it does only once
both resets are released and its core side has been cleared, and lowers it as soon as either reset is asserted. The top
raises ``hub_grant`` once ``hub_ready`` is high and it holds no work of the partition: no lookup in the stub or the
cache, no payload request unissued, no AXI beat of the partition still to come and no beat of it in the payload buffer.
It lowers ``hub_grant`` in the cycle after ``hub_ready`` falls. A partition issues no lookup and no payload request
while ``hub_grant`` is low. The top ignores ``hub_*_valid`` while ``hub_ready`` is low.

The header hit latency, from the cycle in which a lookup is accepted at the partition's pins to the cycle in which its
response is there, is at most 10 ``clk_fab`` cycles for a lookup that hits in the cache, passes the watermark at once and meets
no other lookup on its way.

Header cache behaviour at the ports
-----------------------------------

A lookup for (slot, tx, ty) is answered with the header that memory holds at the slot's header table under the generation
with which the lookup passed its watermark. Memory is read once per header line and generation while the line stays in the
cache. The cache is direct-mapped with 512 lines: bank ``tx[5:3]``, line ``{ty[2:0], tx[8:6]}`` in the bank. Its content is
not visible at the ports except through the number of AXI reads.

Frame table and registers (APB)
-------------------------------

Addresses are byte addresses on ``apb_paddr``. ``apb_paddr[1:0]`` are ignored. Unlisted addresses read 0 and ignore writes.
Bits outside the listed fields read 0 and ignore writes. A transfer starts when ``apb_psel`` is high, in its setup phase, and
ends with ``apb_pready`` high for one ``pclk`` cycle and ``apb_pslverr`` low. A transfer waits (``apb_pready`` low) while
either side of the bridge is in reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - STAGE_HEADER_BASE_LO
     - RW
     - [31:5] header base bits 31 to 5; [4:0] read 0
   * - 0x004
     - STAGE_HEADER_BASE_HI
     - RW
     - [7:0] header base bits 39 to 32
   * - 0x008
     - STAGE_PAYLOAD_BASE_LO
     - RW
     - [31:5] payload base bits 31 to 5; [4:0] read 0
   * - 0x00C
     - STAGE_PAYLOAD_BASE_HI
     - RW
     - [7:0] payload base bits 39 to 32
   * - 0x010
     - STAGE_PITCH
     - RW
     - [11:0] header row pitch in 32-byte units
   * - 0x014
     - STAGE_HEIGHT
     - RW
     - [8:0] frame height in tile rows
   * - 0x018
     - STAGE_COUNT
     - RW
     - [8:0] starting count of completed tile rows
   * - 0x01C
     - COMMIT
     - W
     - [4:0] slot to load from the staging registers; reads 0
   * - 0x020
     - ERROR
     - RW1C
     - [31:0] sticky completion error of each slot; writing 1 clears a bit
   * - 0x024
     - IRQ_ENABLE
     - RW
     - [0] interrupt enable
   * - 0x028
     - IRQ_STATUS
     - R
     - [0] 1 when any ERROR bit is set
   * - 0x080 + 4s
     - SLOT_COUNT
     - R
     - [8:0] slot s's count of completed tile rows
   * - 0x100 + 4s
     - SLOT_GENERATION
     - R
     - [16:0] slot s's generation
   * - 0x180 + 4s
     - SLOT_WINDOW
     - R
     - [31:0] bit i is set when row count + 1 + i of slot s has completed

``apb_irq`` is ``IRQ_ENABLE[0]`` and ``IRQ_STATUS[0]``, synchronized to ``pclk`` within 3 ``pclk`` cycles. A write of
COMMIT takes effect 2 ``clk_fab`` cycles after the bridge performs it on the ``clk_fab`` side, and all of the slot
changes in that one cycle: the slot takes the staging registers' header base, payload base, pitch and height, its count
becomes STAGE_COUNT, its window is cleared, and its generation advances by one, modulo 2^17. The commit has taken effect
when the COMMIT transfer ends. A commit that takes a generation from 2^17 - 1 to 0 also invalidates every line of the
header cache in the same cycle. The staging registers keep their values. After ``rst_fab_n`` every register is 0, and
``presetn`` changes no register.

Watermarks and completions
--------------------------

A slot's count is the number of its tile rows, from row 0 up, that are complete. A lookup of tile row ty waits in its port stub
while ty is not below its slot's count, and leaves with the slot's generation of that cycle. A lookup with ty not below the
slot's height is answered at once with ``hub_hdr_rsp_error`` set.

A completion message (``cmp_*``) is accepted when ``cmp_valid`` and ``cmp_ready`` are high. ``cmp_ready`` is low only in reset.
A message whose ``cmp_gen`` differs from the slot's generation is dropped with no other effect. Otherwise, with c the slot's
count:

.. list-table::
   :header-rows: 1

   * - row
     - effect
   * - ``row = c`` and row below the height
     - the count advances past this row and every directly following row recorded in the window
   * - ``c < row <= c + 32`` and row below the height, not yet recorded
     - recorded in the window
   * - any other row (already counted, already recorded, beyond the window, not below the height)
     - dropped, and the slot's ERROR bit is set

AXI4 read manager
-----------------

Every read is an INCR burst (``axi_arburst`` = 1) of 32-byte beats (``axi_arsize`` = 5) at a 32-byte-aligned address. A header
fill reads one beat with ID 8. A payload request of partition k reads its beats with ID k at ``payload_base + 32 * offset``, as
one burst, or as two where the beats cross a 4 KB boundary, and no burst crosses one. Reads of one ID are issued in request order.
Responses of different IDs may come in any order and interleave. ``axi_rready`` comes from a register and is high whenever the
hub is out of reset. The hub accepts read data of every issued burst without waiting on a partition, because it issues a
payload burst only when the payload buffer has room for it. Each partition has a share of 64 beats of the 512-beat buffer,
which is both its reserve and its cap. ``axi_rlast`` is not used. The hub counts the beats of each read, so every burst must
return exactly ``axi_arlen + 1`` beats.

Where requests meet
-------------------

Cycles are ``clk_fab`` cycles. A commit takes effect in the cycle given under "Frame table and registers (APB)", and the
slot shows its new fields from the next cycle on. A completion is taken in the cycle of its handshake. The header side
tracks its misses in 64 fill entries that all banks share, one for each lookup that the stubs hold, each with up to 8
waiting lookups. A fill's line lands in its bank's line buffer, or in one of sixteen spare buffers when that is taken.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lookups of several ports in one cycle, to one bank or to several
     - The watermark checker takes one a cycle in round-robin order of the ports, and each waits one cycle for every
       lookup taken ahead of it. A further turn at the end of a round, taken only while a fill has waiters to answer,
       leaves the answer bus free and does not move the round-robin pointer. The order among ports is free.
   * - lookups of one header line by one port or several, in one cycle or in successive cycles, while the line is
       in its bank or in a line buffer
     - Each hits and is answered with the same header.
   * - lookups of one header line that the cache does not hold, in one cycle or in successive cycles
     - The first miss takes a free fill entry and starts the fill, and up to eight misses, the first included, wait
       on it and are answered from it, one a cycle in cycles that no lookup uses. One fill is read. A further miss
       returns to its stub and is parked, as for a miss that finds no free entry.
   * - a lookup misses on a line whose fill is in flight
     - It waits for that fill and is answered from it.
   * - a lookup misses on a line whose fill beat has just arrived, or joins the fill in the beat's cycle
     - It is answered from the fill's line buffer with the fill's other waiters.
   * - a lookup of a line whose fill has returned but is not yet written into its bank
     - It is answered from the fill's line buffer, with no delay.
   * - a lookup reads a bank in a cycle in which a returned line waits to be written into it, on the same line or
       another
     - The lookup reads first, and the write waits for a cycle with no lookup of the bank. Each bank writes one
       returned line at a time, and the banks write at the same time. Lookups of a returned line are answered from
       its line buffer until its last word is written or the line is dropped. A lookup that reads the bank after the
       line's first word is written misses the old line on the same index.
   * - a miss on a line that no fill entry holds, while other lines of its bank are being filled
     - It takes a free fill entry and starts its fill. Any number of entries can fill lines of one bank, and lines of
       two slots with the same bank and line index are filled in separate entries.
   * - misses on new lines of one bank, more often than one in 4 cycles
     - The fills are read as they come, one a cycle at most. The bank's writer takes at least 4 cycles a line, and
       the lines that it cannot write in time are dropped, as below. Eight ports that miss on every tile in one bank
       each keep one tile per 16 ``clk_dec`` cycles.
   * - a fill's beat arrives while its bank's line buffer and every spare line buffer are taken
     - The line is not kept. Its waiting lookups return to their stubs, look the line up again and start another
       fill of it if it is still not in its bank.
   * - a miss that finds no free fill entry, only the entry kept for another port's turn, or a full waiter list on
       its line
     - It returns to its stub and is parked there, with the later lookups of its port behind it. The ports with
       parked lookups take turns in round-robin order. In its port's turn the lookup passes the watermark again, and
       the last free entry is kept for it. A miss parked for want of an entry is served within eight turns, however
       the other ports keep missing, which at a memory latency of 64 cycles is within about 1,500 cycles
       (Specification, section Header side), unless its fill's beat finds every line buffer taken and the line is
       read again. A port with k parked lookups has each of them served within 8k turns.
   * - a returned line not written into its bank within 15 cycles of its fill's judgment, or any returned line while
       every spare line buffer is taken
     - Once its waiting lookups are answered, the line is dropped, and its fill entry and line buffer are freed. A
       line dropped after its first word is written leaves its index invalid. The next lookup of the line reads it
       again. Lookups of the bank are not held back for a write.
   * - payload requests of several ports in one cycle
     - The payload preparation takes one a cycle in round-robin order of the ports, and leaves out a port that it took
       in the cycle before. The order among ports is free, and each port's beats keep its request order.
   * - payload bursts of several ports and a header fill, all ready in one cycle
     - The AXI manager takes at most one a cycle, in round-robin order over the eight ports and the fills.
   * - payload requests of several ports and the space of the payload buffer
     - A request waits until its port's share of the buffer can hold all its beats, and does not wait for another
       port.
   * - beats of several ports ready for the spine in one cycle
     - The spine sends one a cycle, round-robin over the ports that hold a spine credit, and prefers a port whose beat
       lies in the pair that a waiting AXI beat does not need.
   * - an AXI beat and a spine read on one bank pair in one cycle
     - The spine read goes first and the beat waits in the skid buffer. While two beats wait, the spine reads only from
       the other pair. No beat is lost and ``axi_rready`` stays high.
   * - a header fill returns with a response other than OKAY
     - Every lookup waiting on it is answered with ``hub_hdr_rsp_error`` set. The line is not kept, and the next lookup
       of it reads it again.
   * - a completion of a row and a lookup of that row in one cycle
     - The lookup waits in its stub. The checker sees the new count 4 cycles after the completion is taken, and the
       lookup passes then at the earliest. Either order gives the same header.
   * - a completion with an old generation
     - Dropped, as above.
   * - a write of a staging register while lookups, fills or payload requests of a slot are in flight
     - No effect on them. A slot's fields change only when the slot is committed.
   * - a commit of a slot in the cycle of a lookup's watermark check, or between that check and the lookup's
       decision in the bank
     - The lookup is checked against the old count, height and generation. If it passed, a hit in its bank is answered
       under the old generation. A miss, and a lookup of a line that is held only in a line buffer, reads nothing,
       returns to its stub, passes the new watermark and looks up again under the new generation. A lookup at or beyond the old height is answered with an error.
   * - a commit of a slot while a lookup of it waits in a stub
     - The lookup is checked against the new count and leaves with the new generation.
   * - a commit of a slot before the AXI manager takes the read of a fill of it
     - The fill is dropped and reads nothing. Its waiting lookups return to their stubs and pass the new watermark.
   * - a commit of a slot after the AXI manager took the read of a fill of it, up to 2 cycles after the fill's beat
       on the read data channel
     - The read is still issued, possibly after the commit, and reads the old frame's header line, which lies below the
       old count. The line is not kept, and its waiting lookups return to their stubs, pass the new watermark and look
       up again under the new generation.
   * - a commit of a slot that does not wrap its generation, 3 or more cycles after the beat of a good fill of it
     - The lookups already waiting on the fill are answered from it. The line is written into its bank under the old
       generation and from then on answers only lookups of that generation. No lookup joins the fill or hits its line
       buffer after the commit.
   * - a commit that takes a slot's generation from 2^17 - 1 to 0, 3 or more cycles after the beat of a good fill of
       that slot on the read data channel
     - The commit clears every valid bit and drops every line that a fill entry holds, that of a fill judged good in
       the commit's cycle included. Lookups already waiting on the fill are still answered from it. A dropped line is
       not written into its bank, so the old frame's line does not hit when the slot's generation comes round to
       2^17 - 1 again.
   * - a commit of a slot while a payload request of it is in the hub
     - The request's generation is compared once, in the cycle after the preparation takes it, which is 2 cycles after
       its transfer at the earliest. A request compared before the commit takes effect, or in that cycle, reads the old
       frame's payload. A later one is answered with error beats.
   * - a payload request whose generation is not the slot's
     - It waits until the partition's earlier beats have left the payload buffer, reads nothing, and is answered with
       as many beats as it asked for, each with ``hub_pay_error`` set.
   * - a completion of a slot taken in the cycle in which a commit of the slot takes effect, or later
     - It is checked against the new generation. A completion that carries the new generation and is taken earlier is
       dropped with no effect.
   * - a completion of the old generation taken 1 or 2 cycles before its slot's commit takes effect
     - Dropped with no effect on the count, the window or the ERROR bit.
   * - a completion taken 3 or more cycles before its slot's commit takes effect
     - It is applied before the commit. The commit then sets the count and clears the window, and an ERROR bit that
       the completion set stays set.
   * - a write of 1 to an ERROR bit and a new error of that slot in one cycle
     - The bit stays set. So does a bit whose error comes from a completion that the hub took before the write and
       applied after it.
   * - a read of SLOT_COUNT, SLOT_WINDOW, ERROR or IRQ_STATUS while completions change it
     - The value is that of the one ``clk_fab`` cycle in which the bridge performs the read. SLOT_COUNT and SLOT_WINDOW
       are read in separate transfers, so a completion between the two can advance the count that the window is
       relative to.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_fab_n``
     - The whole top, each partition's fabric side and, through its other synchronizer, its core side are reset. The
       frame table, watermarks and cache valid bits are cleared. The AXI interface is reset with it, and reads
       outstanding at the reset are not answered. ``axi_arvalid`` and ``cmp_ready`` fall at once, with no clock edge,
       and stay low until at least two ``clk_fab`` cycles after the release. ``axi_rready`` is low from the first
       ``clk_fab`` edge of the reset. ``cmp_ready`` and ``axi_rready`` are high again within four ``clk_fab`` cycles of
       the release. An APB transfer in progress waits and is carried out on the reset registers once the fabric side is
       out of reset.
   * - ``rst_decK_n``
     - Partition K resets both sides and clears both FIFOs. ``coreK_req_ready`` and ``coreK_pix_valid`` fall at once
       when ``rst_decK_n`` or ``rst_fab_n`` is asserted and stay low until both domains are out of reset. The top
       answers or discards each lookup, payload request and beat of port K, frees its buffer space and grants its
       credits again only once nothing of it is left. Other ports go on.
   * - ``presetn``
     - Only the APB bridge's ``pclk`` side is reset. A write whose request had reached the fabric side is done once and
       not repeated, and one whose request had not is not done. The interrupted transfer ends without ``apb_pready``,
       and the next one is served normally.

Each reset is asserted asynchronously and released through a synchronizer in the domain that it resets. Requests
accepted before a reset of their partition are lost.

Scan
----

In shift mode (``scan_mode`` and ``scan_en`` at 1) all functional registers shift on ``scan_clk``. The top's clock
multiplexers at the roots of ``clk_fab`` and ``pclk``, and each partition's at its ``clk_dec`` pin, then select ``scan_clk``.
The SRAMs are disabled. The chains' counts and lengths are given in the Specification, section Scan.
