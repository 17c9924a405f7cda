Specification
=============

The reference-frame fetch hub returns reference pixels to the eight decoder cores of a television SoC. Reference frames
are stored in LPDDR5X as losslessly compressed tiles of 16 by 16 samples of 10 bits. A core asks for a block inside one
tile with a 64-bit request. The hub looks up the tile's header in a common cache, reads the payload over its AXI4 read
port, unpacks and rebuilds the rows, crops them to the block and returns them on the core's clock, one row of 160 bits
per transfer. A lookup of a tile row that the decoder has not finished writing waits until the write path reports the
row complete. Ports, formats, protocols and registers are given in the Interface chapter.

A request of core K enters partition ``u_portK`` on ``clk_decK`` and crosses to ``clk_fab`` in the request FIFO. It
takes a tracker entry, and the partition sends a header lookup to the top. The top's header stub for port K holds the
lookup until the tile row lies below its slot's count. One watermark checker serves the eight stubs in turn and passes
each lookup into one tag and data pipeline that reaches all eight cache banks, and a registered answer bus returns the
result to the stub, which returns it to the partition. With the header in hand the partition sends a payload request.
The top reads the payload with one or two AXI bursts into the port's region of the payload buffer, and the spine carries
the beats to the partition against credits. The unpacker delivers one residual row per cycle, the rebuilder adds it to
the row above, the crop masks it, and the pixel FIFO returns it on ``clk_decK``.

The 8x8 crossbar between the ports and the cache banks is built as the round-robin watermark checker, the common
bank pipeline and the answer bus described under "Header side". Any port reaches any bank
through them, one lookup a cycle for the whole header side.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - placement
     - local cells, planned
     - local cells, synthesized (release 1.2)
   * - partition
     - ``rfh_port``
     - ``u_port0`` to ``u_port7``
     - 0 to 3 north of the spine (R0), 4 to 7 south of it (MX)
     - 18,300
     - 18,262
   * - top
     - ``rfh_top``
     - one
     -
     - 47,300 and 20 SRAMs
     - 47,015 and 20 SRAMs

The synthesized figures are those of the RTL of release 1.2. The partition figure comes from synthesis with the
tracker of 12 tiles and ``PIXEL_FIFO_DEPTH`` of 16 (commit "Partition: twelve tiles in flight and padding beats dropped
on arrival"). The widths-error change after it adds 5 cells, which gives the 18,267 cells of commit 080fd72 in the
record "Cell counts at synthesis" of Layout runs. The top figure comes from synthesis of the top with the partitions as
black boxes (47,043 cells less 8 partitions and 20 SRAMs, 17,161 of them flip-flops, 8,133 um², commit 016288c of
release 1.2). Synthesized alone, the header side came to 35,948 cells and the payload side to 15,717 (same record).
The top of the present RTL, with 64 fill entries and 24 line buffers in its header side, synthesizes in the layout flow
to 105,786 cells and 66,374 um² (top run 34), against 56,632 cells and 58,954 um² with the 8 fill entries of design
review R39's starting point and 101,244 cells with 48 entries (top run 32).

The planned sizes are those of trial synthesis of each level, 18,300 cells for the partition at ``PIXEL_FIFO_DEPTH`` 16
and 47,300 for the top's logic. The sign-off limit on cells is twice the planned size of each level. It is a ceiling by
design, because synthesis settings alone move a count by half. The first estimates, 24,000 and 18,000 cells, came before
any synthesis. The estimate for the top was low by a factor of about 2.6. It left out state that the top must hold in
flip-flops: the frame table and watermarks (32 slots of 151 bits, 4,832 flip-flops), the line buffers of the header
fills (24 x 256 as built), the cache valid bits (512), the fill entries and waiter places (64 and 64 as built), the stub
entries (8 lookups in each of 8 stubs), and the registers on the 387 ``hub_`` pins of each of the eight port stubs
(about 3,100). The ASAP7 flip-flops that synthesis uses have only an inverted output, and most flip-flops therefore
also cost an inverter. The partition's estimate was high. The routed design of release 1.2 holds 8 x 22,497 partition
cells (partition run 6) and 69,090 cells of the top (top run 21), 249,066 in all.

The partition's only parameter is ``PIXEL_FIFO_DEPTH``, which is set to 16 in the module and is not overridden at any
instance.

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

Each SRAM, clock multiplexer, clock gate and synchronizer is used through a wrapper (``rfh_sram_*``, ``rfh_clock_mux``,
``rfh_clock_gate``, ``rfh_sync``, ``rfh_reset_sync``). The SRAM wrappers hold the chip enable off while their block
input is high, which the design drives with reset or ``scan_mode``.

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

Hold uncertainty is 10 ps on each clock. All clocks are asynchronous to one another.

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

The asynchronous crossings are the request FIFO (``clk_dec`` to ``clk_fab``), the pixel FIFO (``clk_fab`` to
``clk_dec``), each partition's resets synchronized into the other domain, the APB bridge's request, acknowledge and
fabric-up level, and the interrupt into ``pclk``. Each is bounded by ``set_max_delay -ignore_clock_latency`` to one
period of ``clk_fab``, the faster clock of each crossing (section Budgets). Its hold check is removed with
``set_false_path -hold`` (Clock constraints in static timing analysis, sections 3.2 and 4.3). With that bound, a FIFO
entry's data settle before its pointer has passed the two synchronizer stages on the reading side.

In shift mode a clock multiplexer at each clock root selects ``scan_clk``. The top has one at the root of the
``clk_fab`` tree and one at ``pclk``. Each partition has one at its ``clk_dec`` pin. A partition has no multiplexer on
``clk_fab``, because the top's root multiplexer already sends ``scan_clk`` down the same tree to the partition's
``clk_fab`` pin. Shift mode therefore sees the same skew between the levels as functional mode. The multiplexer select
is held by case analysis in each mode (Clock constraints in static timing analysis, section 5).

In the partition's shift-mode constraints ``scan_clk`` is one clock with two source ports, ``clk_fab`` and ``scan_clk``.
The first reaches the hub side through the top's tree, the second reaches the core side through the partition's
multiplexer. At the top, ``scan_clk`` is defined at its port and reaches both root multiplexers. Each partition's
``scan_clk`` pin is driven from the ``clk_fab`` tree through a clock gate (``g_shift_clock[k].u_gate``) that
``scan_mode`` enables. The gate is placed beside the partition's ``clk_fab`` pin and joined after the tree to the net
that drives that pin, so that both sides of a partition shift on one clock with about one gate delay between them. In
functional mode the gate holds the pin low.

The partitions' timing views time their core side from the ``clk_dec`` pin. In the top's shift constraints each
``clk_decK`` port therefore carries a stand-in clock ``scan_clk_decK`` with the period of ``scan_clk``. Its source
latency is the difference of the two pins' arrivals in the layout, so that each view sees its ``clk_dec`` pin at the
arrival of its ``scan_clk`` pin. The ``coreK_`` ports are referenced, in shift mode as in functional mode, to the
partition's core-side registers. They use a virtual clock ``scan_clk_decK_inside`` whose latency is the arrival of the
stand-in clock at the ``clk_dec`` pin plus the mean ``clk_dec`` insertion delay of the partition at that corner.
Referenced to the top's registers, which shift ahead of the partitions' core side, these ports asked for a hold margin
at the core inputs that functional setup could not give (top run 18c). The layout flow reads the shift constraints
once for each corner, as a separate mode, because the stand-in latencies come from one corner's arrivals.

Each scan port is referenced to the mean arrival of ``scan_clk`` at the top's registers, as the sign-off command
requires of a top's ports. Referencing the partitions' chains to their own registers instead (top run 20) failed the
sign-off command's input-delay check. Leaving hold unchecked from the functional inputs to the D pins of the scan
flip-flops failed its port-hold check (Design review, entries R35 and R36).

In shift mode the crossing paths keep their hold exceptions, written from register group to register group because
both ends now share ``scan_clk``. This is safe because the functional D input of a scan flip-flop is not selected while
``scan_en`` is 1, and the synchronizers are not in the chains.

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
     - 4 entries of 55 bits (request bits 54 to 0, the reserved bits are not stored), Gray pointers through ``rfh_sync``
   * - request tracker
     - ``clk_fab``
     - up to 12 tiles in flight, in order, lookups, payload requests and retirement, the sizes of the payloads
       still to arrive
   * - payload staging
     - ``clk_fab``
     - 8 entries of 256 bits (``STAGE_BEATS``), padding drop, one ``hub_pay_credit`` pulse for each entry freed or
       beat dropped
   * - unpacker
     - ``clk_fab``
     - width decode, corrupt detection, count of staged beats, bit alignment, field split, sign extension
   * - rebuilder and crop
     - ``clk_fab``
     - 16 adders of 10 bits, row register, window mask
   * - pixel FIFO
     - ``clk_fab`` to ``clk_dec``
     - 16 entries of 182 bits (160 data, 4 row, 16 tag, last, error), Johnson-coded pointers, an output register on
       ``clk_dec``

A tile takes a tracker entry before its lookup is sent, because the partition must be able to take the response when it
comes. Lookups run ahead of payload requests, and payload requests run ahead of the unpacker. The header and payload
latency of later tiles therefore overlap the unpacking of earlier ones. Each ``hub_`` output comes straight from a
flip-flop, and each ``hub_`` input enters a flip-flop through at most a few gates. The lookup's fields are loaded from
the request FIFO only when the tracker takes a request, so that no flip-flop samples a FIFO entry before the write
pointer has passed the synchronizer.

For a coded tile the unpacker reads the 16 widths in the tile's first cycle and then delivers one residual row per
cycle. A row holds four sub-blocks of four fields each, which makes it at most 4 x 4 x 10 = 160 bits long. It can start
at any bit of a beat. It is therefore cut from a window of two beats, and the 512-bit shifter that aligns it is split
over two pipeline stages. The field split and sign extension follow. The unpacker runs across tile boundaries without a
gap, and a full tile of 16 rows takes at most 17 ``clk_fab`` cycles including its width header.

The rebuilder adds each residual row to the row register (the row above, zero before row 0) in 16 adders of 10 bits,
modulo 1024. The crop sets the samples outside the column window to 0 and writes only the rows inside the row window
into the pixel FIFO. When the pixel FIFO is full, the rebuilder holds its row and the unpacker's pipeline stages stop
through their clock gates. The whole fabric side of the row path thus stalls without a hold multiplexer.

Constant tiles, tiles whose size field marks them corrupt and tiles whose lookup returned an error send no payload
request. Their rows are produced by the unpacker from the header alone. In the widths cycle the unpacker also decides
whether a coded tile is corrupt (a width above 10, ``64 + 16 * sum(w)`` above ``256 * size``, or a first beat that
arrived with ``hub_pay_error``). A failed widths beat leaves the row lengths unknown, and each row of the tile is then
returned as an error. Rows of a corrupt tile or of a failed lookup are written with the error bit and all samples 0. A
beat that arrives with ``hub_pay_error`` marks the first row that reaches into it, and each later row of that tile, in
the same way.

Staging keeps only the beats that the unpacker reads. These are every beat of a raw tile, the first beat of a coded
tile and each later beat k that holds stream bits (``64 + 16 * sum(w)`` above ``256 * k``). A corrupt coded tile keeps
its first beat alone. Every other beat is dropped as it arrives and its credit is returned at once, whichever tile the
unpacker is working on. Staging finds the tile boundaries from the payload sizes, which the tracker queues in request
order. The queue has 16 entries. At most 14 payloads are outstanding, namely the tracker's 12 tiles, the tile being
unpacked and one earlier tile whose padding is still arriving. The first beat's widths are held in a register for the
decisions on the tile's later beats. In the cycle after the widths the unpacker counts the same beats from the row
lengths. The last row with bits ends in the last of them, so the tile's last row releases them all and the next tile's
header follows without a wait.

The pixel FIFO's pointers cross to the other domain through ``rfh_sync``. A depth that is not a power of two cannot use
a binary Gray code. Both pointers therefore use a Johnson code of ``PIXEL_FIFO_DEPTH`` bits, which has
``2 * PIXEL_FIFO_DEPTH`` states and changes one bit at every step, the wrap included. States k and k + depth address the
same entry. The code is used at all depths, including the present 16. The core side moves the oldest row into an output
register on ``clk_dec`` once the write pointer has passed the synchronizer, and the ``core_pix_`` outputs come from
flip-flops.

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
registers within 20 um of the pins. Each ``hub_`` path is therefore one register in the partition, the pin, a short wire
and one register in the top. The stub of port k consists of a header stub, a payload stub, the ``port_ready[k]`` and
``hub_grant[k]`` registers, the spine credit counter and the output registers for responses and beats.

Header side
~~~~~~~~~~~

**Header stubs.** Each port's header stub holds up to 8 lookups of its port in order, each identified by its 3-bit
entry number. The oldest lookup not yet sent is offered to the watermark checker, one offer at a time. The stub writes
each answer into its entry and returns the answers to its port in request order from an output register.

A miss takes about 90 cycles from acceptance to answer at a memory latency of 64 cycles, and one port asks for a tile
every 16 / 0.937 = 17.07 cycles at full rate. A port at full rate therefore has 90 / 17.07 = 5.3 lookups in the header
side, which 8 entries cover with room for the answers that wait in the stub for the port's output register.

**Watermark checker.** One checker serves all eight stubs. A round-robin arbiter over the eight stubs takes one offer a
cycle into the check register, and in the next cycle the lookup is compared with its slot's height, count and
generation. A lookup with ``ty`` not below the height is answered at once with an error. A lookup with ``ty`` below the
count passes into S1 of the bank pipeline and takes the slot's generation of that cycle. Otherwise it stays in its stub
and is offered again. A waiting lookup therefore does not hold the pipeline that other ports need.

While a fill entry has waiters to answer, the checker takes one cycle without a lookup at the end of each round of the
stub arbiter, which leaves the answer bus a free cycle in S3, and every cycle while every spare line buffer is taken.
This drain turn does not move the stub arbiter's pointer. The next stub granted after a drain turn is the one that
follows the last stub granted, so a turn spent on waiters never hands the next lookup to the lowest-numbered port.

Lookups reach the header side at most once per 17 cycles per port, 8 / 17 = 0.47 a cycle for all ports at full rate.
The checker takes up to one a cycle, about twice that demand. A lone lookup passes the checker without delay, and
lookups that meet in it wait one cycle for each lookup granted ahead of them.

**Cache banks.** Bank ``b`` serves ``tx[5:3] = b``. It holds a tag SRAM ``fakeram7_64x28``, a data SRAM
``fakeram_256x64`` and 64 valid flip-flops. The line index is ``{ty[2:0], tx[8:6]}``, one of 64 lines. A line holds 8
headers, selected by ``tx[2:0]``, two to a data word, in 4 words at data addresses ``{line index, tx[2:1]}``. The even
header lies in the low half. The tag is ``{gen[16:0], slot[4:0], ty[8:3]}``.

The generation width follows from the tag SRAM. Bank, line index and header position use all 9 bits of ``tx``, so the
tag must hold only the slot (5 bits) and the part of ``ty`` above the index (6 bits). The 28-bit tag word leaves 28 - 5
- 6 = 17 bits for the generation, which is ``GEN_BITS``.

**Fill entries.** Misses are tracked in 64 fill entries that all banks share (``rfh_hdr_fill``). An entry holds the
line it fills (slot, ``ty`` and ``tx[8:3]``, which includes the bank), the number of its waiters (up to 8) and its
state. It holds no generation. An entry whose slot is committed after its miss is marked stale and is joined by no
further lookup, so every entry that a lookup can join or hit holds a line of its slot's current frame. A miss takes a
free entry in S3. Any number of entries can fill lines of one bank, and lines of two slots with the same bank and line
index have separate entries.

The waiters are kept apart from the entries, in one place for each lookup of each stub (64 places of the entry number
and ``tx[2:0]``). A waiter is judged when its entry's fill is judged or dropped, and at once if it joins an entry that
has been judged. A round-robin arbiter over the 64 places picks the judged waiter that is answered next.

A header fill takes about 86 cycles at a memory latency of 64 cycles, from the miss in S3 to the waiters' answers. A
port at full rate whose every tile misses asks for a fill every 17.07 cycles and therefore needs 86 / 17.07 = 5.04
entries, and eight such ports need 40.3. A partition sends a lookup as soon as its tracker takes the request, so each
stub fills its 8 places and eight such ports keep 64 lookups in the header side. There is one entry for each of them.
A miss then finds no free entry only while lines whose waiters are all answered still wait for their write-back, at most
15 cycles each (Write-back, below). With fewer entries than lookups, misses that found none were replayed and parked,
and each such lookup took a cycle of S3 that the waiters' answers need.

**Line buffers.** A fill's beat lands in a line buffer of 256 bits. Each bank has one, and sixteen spare buffers are
shared by all banks. A good beat takes its bank's buffer if that is free, else a free spare buffer. A line in a spare
buffer answers its waiters and lookups of it as a line in a bank's buffer does, and is written back in the same way. A
buffer stays with its entry until the entry is freed, which is once its waiters are answered and its line is written
back or dropped (Write-back, below). While every spare buffer is taken, three things free buffers sooner: the waiters'
answers go ahead of new lookups at the checker (Watermark checker, above), a line whose waiters are answered is dropped
without waiting for its writer, and an entry whose line is written or dropped and which still has waiters gives up its
buffer and answers them with a replay, so that they look the line up again. A good beat that
finds no free buffer is judged stale, so its waiters are replayed and the line is read again. The beat is always taken,
and ``axi_rready`` stays high.

**Bank pipeline and answer bus.** One pipeline of four stages serves all eight banks. S1 reads the tag and data SRAM of
the lookup's bank and compares the lookup's line with each of the 64 fill entries. S2 compares the tag read with the
lookup, takes for an entry allocated in the S1 cycle the compare with the line that S3 allocated then, and compares the
line with the one that S3 allocates in the same cycle. S3 decides, and reads the header word from the line buffer of the
entry matched in S2, or of the entry of the waiter answered. The answer bus (S4) is a register that carries one answer a
cycle, a header, an error or a replay, to the stub of the lookup's port.

.. list-table:: Lookup pipeline, in cycles after acceptance at the partition's pins
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - lookup accepted at the partition's pins and written into the stub entry
   * - 1
     - stub offer, round-robin grant, check register
   * - 2
     - watermark compare, S1 register
   * - 3
     - S1, tag and data SRAM read of the bank
   * - 4
     - S2, tag and valid bit compare, line compare against the fill entries
   * - 5
     - S3, hit, join, fill or replay, header word of a line buffer, answer bus register
   * - 6
     - stub entry takes the answer
   * - 7
     - stub output register
   * - 8
     - response on the partition's pins

The hit latency is 8 cycles. The limit is 10 cycles without a bank conflict.

**S3 decisions.** A lookup hits when a live fill entry holds its line or the SRAM line is valid with a matching tag. A
lookup whose slot was committed after its watermark check hits no fill entry, because the entries hold no generation.
A miss on a line that an entry is filling or holds live (matched on slot, ``ty`` and ``tx[8:3]``) joins that
entry's waiters. A miss on any other line takes a free entry and starts a fill. Every other miss goes back to its
stub (replay): no entry is free for it, the waiter list of its line is full, or its slot was committed after its
watermark check. A replayed lookup passes the watermark again, taking the slot's generation anew. A lookup replayed for
want of an entry or of waiter room is parked in its stub until its port has the turn.

**Turns.** An arbiter goes round the ports that have parked lookups, one turn at a time, and its pointer moves only
when a turn starts. While a port has the turn, its parked lookups are released in every cycle in which an entry is
free, and the last free entry is kept for it: a miss of another port takes an entry only while two or more are free.
The turn ends when the port takes an entry, or after 32 cycles in which an entry was free (the released lookup hit,
joined a fill or waits at the watermark).

A lookup parked for want of an entry is therefore served within eight turns, whatever the port numbers. At most seven
turns of other ports come before its port's turn, and each of them takes at most the one kept entry. A turn lasts until
an entry is free and then at most 32 cycles. An entry is free at the latest when the oldest fill in flight has returned
and its waiters are answered, at most 8 of them at one per round of the checker, which at a memory latency of 64
cycles is within about 150 cycles. In its own turn the oldest parked lookup of the port reaches S3 within about 12
cycles of an entry being free, finds the kept entry and takes it, or hits or joins a fill. The wait is thus bounded by
8 turns of at most about 185 cycles each, about 1,500 cycles. A port with k lookups parked has each of them served
within 8k turns.

**Fills.** One fill unit serves the entries in round-robin order through a pipeline of address steps (pick, line, base
and pitch, product, sum), ``header_base + 32 * pitch * ty + 32 * (tx >> 3)``, and takes a new fill every cycle, of any
bank. The unit hands each read to the AXI manager as one beat with ID 8, and
the manager's fill register takes a new fill in the cycle in which it is granted the one it holds, so fills can leave at
one a cycle. Fills return in the order in which they were taken, each into a line buffer. The fill is judged two cycles
after its beat. A stale fill (its slot committed since the miss) keeps nothing and replays its waiters. A fill with an
AXI error keeps nothing and answers its waiters with an error. When a fill is both, staleness wins. A good fill makes
the entry live, and its waiters are answered from its line buffer, one a cycle on the answer bus in cycles with no
lookup in S2. A lookup that joins or starts a fill in S3 is counted by its entry at once and takes its waiter place in
the next cycle, so that the place is written from registers.

**Write-back.** Each bank has one writer, which writes the good lines of its own buffer and of the spare buffers that
hold lines of its bank into its SRAMs, one line at a time, taking a line of its own buffer and one of a spare buffer in
turn. The banks write at the same time. The tag, with the generation that the slot has when the fill is judged, which is
the generation of the miss, is taken then. Each word is written only in a cycle with no lookup to its bank in S1, and
the tag goes with the first of the 4 data words. The valid bit is cleared with the first word, because the old line at
that index is then partly overwritten, and set with the last. The entry answers for its line until then.

A writer takes at least 4 cycles a line, and a lookup of its bank in S1 takes a cycle from it, so the writer cannot keep
every line of a bank on which several ports miss. Eight ports that miss on every tile in one bank bring a line every
2.1 cycles. A line that is not written within 15 cycles of its judgment, and every line while every spare buffer is
taken, is therefore dropped as soon as its waiters are answered, written part way or not at all. Its entry and buffer
are freed as for a written line. A line dropped after its first word leaves its index invalid, and any other leaves the
bank as it was. The next lookup of a dropped line misses and reads it again. Lookups are never held back for a write.
The cache therefore keeps every line that its bank's writer can write within 15 cycles, which covers one port's misses
and lines that several ports bring to a bank a few at a time, and drops the rest. A line whose waiters are answered frees
its entry and buffer at the latest 15 cycles after its judgment, plus four cycles, however its bank is loaded, so a miss
to another line that finds no free entry is served within eight turns (Turns, above), unless its fill's beat finds no
free line buffer and the line is read again.

**Valid bits and the generation wrap.** The 512 valid bits are flip-flops, because the SRAMs have no reset and the first
lookup after reset must not read an unknown tag. They are cleared by reset. A commit that takes a slot's generation from
2^17 - 1 to 0 also clears every valid bit and marks every fill entry not live in the same cycle, an entry whose fill is
judged good in that cycle included. Without that flush, a line tagged with an old generation of the slot would hit
again once the generation came round to the same value. A flushed entry answers no further lookups and is not written
into the bank. Waiters already on it are still answered from it, because the line was read under their generation.

**Watermarks.** ``rfh_watermarks`` keeps for each of the 32 slots a count of 9 bits, a window of the next 32 rows and a
sticky error bit. A completion passes an input register, a read stage and an update stage, and the checker sees the
slot's new count 4 cycles after the completion was taken. Completions follow the Interface chapter, section "Watermarks
and completions". A completion whose generation is not the slot's current one is dropped, and so is any completion of
a slot that is in the watermark pipeline when the slot is committed, with no effect on the count or the error bit.

**Frame table and registers.** ``rfh_frame_table`` holds the staging registers and the 32 slots, each written through
a separate clock gate. A COMMIT takes effect 2 ``clk_fab`` cycles after the APB access reaches the fabric side. In that
cycle the slot loads the staging registers, its count is set from the staging count, its window is cleared and its
17-bit generation advances. A write of 1 to an ERROR bit and a new error of the same slot in one cycle leave the bit
set.

**Rules from the protocol models.** The Murphi models of the fill and watermark protocol found four faults in the
first pipeline design. The design closes them with these rules.

- A miss whose slot was committed after its watermark check starts no fill, joins no fill and is replayed. Otherwise
  the fill would read the new frame's table for a row that has not passed the new watermark.
- A fill is dropped, and its waiters replayed, when its slot is committed before the AXI manager takes its read.
- A miss decided after its line's beat arrived joins the waiters of the fill entry that holds the line and is answered
  from it. A waiter that joins in the cycle in which the beat arrives stays on the list and is answered with the others.
- A slot's generation returns to the same value after 2^17 commits. Software must therefore not commit a slot
  2^17 - 1 times while anything carrying one of its generations is still outstanding: a lookup past its watermark, a
  header fill, a header response that a partition holds before its payload request, a payload request, or a completion
  message in the write path. Because every commit is an APB write of at least two ``pclk`` cycles (20 ns), this holds
  whenever each such item is retired within 2.6 ms.

One window remains. A fill that the AXI manager has already taken when its slot is committed still reads the old
frame's line, which lies in a row below the old count. It returns marked stale and is not kept, and its waiters are
replayed.

The models follow one bank with a single fill tracker and line register. The design keeps each of these rules for every
fill entry. The models match a fill on its generation, while the design's entries hold none and are no longer joined or
hit once their slot is committed, which pairs the same lookups and lines (Fill entries, above). The models do not
contain several fills in flight, the shared fill entries and line buffers, the turns or the write-back of the banks, and
these are checked only by the header bench.

Payload side
~~~~~~~~~~~~

**Payload stubs.** The payload stub of a port holds ``hub_pay_req`` in its pin registers, raising ``hub_pay_req_ready``
in at most every other cycle. One preparation pipeline serves the eight stubs in round-robin order. Its arbiter takes
one request a cycle, and the acceptance is registered beside the arbiter. It reaches the stub one cycle after the grant,
and no path runs from one stub through the arbiter into another. A port granted in one cycle still shows its request in
the next and is left out of that cycle's arbitration. This costs no throughput, because a port needs one grant per tile,
and the time from the grant to the read address is unchanged.

The pipeline reads the slot's payload base and generation and computes the address ``payload_base[slot] + 32 * offset``.
It then compares the generations and splits the request at a 4 KB boundary into at most two bursts, because a request is
at most 10 beats (320 bytes) long. The stub sends the bursts to the AXI manager once its buffer region has room for all
the request's beats, and the room is allocated when the first burst is sent (AR time). A request whose generation is not
the slot's current one reads nothing. It waits until the port's region has drained and is then answered with as many
error beats as it asked for.

**AXI manager.** It arbitrates round-robin over the 8 ports' bursts and the header fills. A fill is first taken into a
one-entry register, so that the fill unit's ready comes from a flip-flop. The address channel has an output register and
one spare entry, so that ``axi_arready`` moves only registers. A burst of port k has ``arid`` k, ``arlen`` beats - 1,
``arsize`` 5 and ``arburst`` INCR. On the R channel each beat is captured in a register at the pins. ID 8 goes to the
header side's fill return, and every other ID goes into the payload buffer at the next place of its port's region.
``axi_rlast`` is not used, because the stubs count the beats of every burst. Beats of a port without grant are dropped.

**Payload buffer.** Four ``fakeram_256x128`` form two pairs, each pair holding one 256-bit beat per address in two banks
side by side. The buffer holds 2 x 256 = 512 beats (16 KB). Port k owns 64 beats, addresses 32k to 32k + 31 in each
pair. Its n-th beat goes to pair ``n mod 2`` at address ``32k + (n / 2) mod 32``. The regions are static. Each port's
reserve and cap are both 64 beats, and a stalled port cannot take space from another.

**Skid buffer.** Each pair is single-ported. In each cycle the spine's read goes first, and an AXI beat for the same
pair waits in a skid buffer of two beats. While the skid buffer is full, the spine reads only from the pair that the
waiting beat does not need, and the oldest waiting beat is written in that cycle. The buffer therefore cannot overflow,
and ``axi_rready`` stays high whenever the top is out of reset.

**Spine and credits.** The spine reads one beat a cycle from one pair. A port is eligible when its next beat is in the
buffer (or it owes error beats) and it holds a spine credit. The credit counter is set to 8 (``STAGE_BEATS``) when
``hub_grant`` rises, decreases with each beat sent and increases with each ``hub_pay_credit`` pulse. The arbiter is
round-robin and prefers a port whose next beat lies in the pair that the waiting AXI beat does not need. Because a
port's beats alternate between the pairs, such a port can usually be found. The turn moves on only when the port in
turn is read. A port passed over for the free pair therefore keeps its turn, while a preferred port behind it may be
read more than once. In every cycle in which the port in turn is not read, the waiting AXI beat is written, and that
beat lies in the pair of the next beat of the port in turn. The beats of one port alternate between the pairs, so such
cycles come in stretches of at most 8 for one pair. Before an eligible port is read, at most 7 ports ahead of it are
read, and at most 7 take the turn by becoming eligible ahead of the port in turn. This gives at most 15 stretches and
8 reads, and an eligible port is therefore read within 15 x 8 + 8 = 128 cycles, provided that no grant falls
meanwhile. The 256 data bits run westward in a pipeline with a valid and an error bit for each port.

**Port flush.** While a port's grant is low (section Resets), its payload stub, region use, write pointer and spine
counters are held clear, and beats of the port are dropped. Nothing of the port survives into its next grant. A stub
does not withdraw a request that it offers to the arbiter, because the arbiter may be granting it in that same cycle. A
request offered while the grant falls is therefore kept until it is accepted, then prepared and dropped at the
descriptor without a read, and it reserves no space. A read already issued is counted as outstanding, and its beats are
dropped on arrival. The port is not idle, and is not granted again, until the count is zero. Its grant then rises at
most 5 ``clk_fab`` cycles after its last beat is taken on the R channel: the beat waits behind at most the two beats
of the skid buffer and is dropped at once, and the beat's completion, the count and the grant take one register each.
How long the last beat takes after the flush is the memory's choice, since AXI orders no returns between IDs.

APB bridge
~~~~~~~~~~

A transfer starts when the ``pclk`` side sees ``psel`` high, in the setup phase. The ``pclk`` side holds ``pwrite``,
``paddr`` and ``pwdata`` in registers (without reset) and raises a request level. The request and its acknowledge cross
through ``rfh_sync`` in a four-phase handshake. The ``clk_fab`` side performs the access once, when it sees the request
rise, and raises the acknowledge. It holds the read data while the acknowledge is high. The ``pclk`` side drops the
request and raises ``apb_pready`` for one cycle when it sees the acknowledge, and starts a new request only once the
acknowledge has fallen. ``apb_irq`` is ``IRQ_ENABLE[0]`` and the OR of the ERROR bits, synchronized to ``pclk``, and
follows a change of that level two ``pclk`` edges later.

The bridge's synchronizers are listed below. The fabric-up synchronizer is an ``rfh_reset_sync`` on ``pclk`` whose reset
is the top's synchronized fabric reset. It is low from the moment the ``clk_fab`` side enters reset until two ``pclk``
edges after that side has left it. The ``pclk`` side ANDs it with its own synchronized ``presetn`` and uses the result
in three ways. It holds the acknowledge and interrupt synchronizers clear, so that no acknowledge or interrupt level from
before a reset is seen. It masks the ``apb_pready`` register, so that an ``apb_pready`` registered in the cycle before a
reset is withheld. The ``pclk`` side also raises no request while the fabric-up level is low. ``apb_pready`` is
therefore low at every ``pclk`` edge while either side of the bridge is in reset, and ``apb_irq`` is low as well.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - cell
     - from
     - to
   * - request
     - ``rfh_sync``
     - ``pclk`` request register
     - ``clk_fab``
   * - pclk side up
     - ``rfh_sync``
     - ``pclk`` side's synchronized ``presetn``
     - ``clk_fab``
   * - acknowledge
     - ``rfh_sync``
     - ``clk_fab`` acknowledge register
     - ``pclk``
   * - interrupt
     - ``rfh_sync``
     - ``IRQ_ENABLE[0]`` and the ERROR bits, registered
     - ``pclk``
   * - fabric up
     - ``rfh_reset_sync``
     - the top's synchronized fabric reset
     - ``pclk``
   * - ``presetn``
     - ``rfh_reset_sync``
     - ``presetn``
     - ``pclk``

A ``rst_fab_n`` in mid-transfer resets the ``clk_fab`` side and its acknowledge. If the request is still high, the
``clk_fab`` side performs the access on the reset registers once it is out of reset. If the ``pclk`` side had already
dropped the request and its ``apb_pready`` was withheld, the master still holds the transfer, and the ``pclk`` side
raises a new request for it once the fabric-up level is high. Either way a write that the fabric side had taken before
the reset is applied again after it, and a read returns the value after reset. The transfer ends 6 to 8 ``pclk``
cycles after the release of ``rst_fab_n``.

A ``presetn`` in mid-transfer neither repeats nor loses a write that the ``clk_fab`` side has taken. The request
register resets synchronously, so once it has risen it stays high for at least one ``pclk`` period (10 ns, more than
ten ``clk_fab`` cycles), and the ``clk_fab`` side always sees the rise. That side acts only on a rise, and the reset
``pclk`` side raises the request again only for a new transfer and only after the acknowledge has fallen. A write whose
request had risen is therefore done once, and one whose request had not is not done. The interrupted transfer ends
without ``apb_pready``.

After its own reset the ``clk_fab`` side takes no request until the pclk-side-up synchronizer has shown the ``pclk``
side out of reset once. A request register that ``presetn`` has not yet cleared, at power-up before ``pclk`` has run or
when both resets fall together, is therefore never acted on, and a transfer cut by both resets is not carried out
after them. A ``presetn`` that arrives later does not hold the ``clk_fab`` side back.

Resets
------

The resets are ``rst_fab_n``, ``rst_dec0_n`` to ``rst_dec7_n`` (``rst_dec_n`` in a partition) and ``presetn``. Each is
asserted asynchronously and released through an ``rfh_reset_sync`` in the domain that it resets. Functional registers
take a synchronous reset from that synchronizer, or none, because no ASAP7 scan flip-flop has an asynchronous reset.
Only the flip-flops of ``rfh_sync`` and ``rfh_reset_sync`` are asynchronous. A register with a synchronous reset is
cleared only at an edge of its clock, so a unit whose state is read across a crossing leaves reset only once the other
side's registers have been cleared.

A partition is one reset unit (``rfh_port_reset``). Both of its sides enter reset at once when either reset is
asserted, and they leave it in turn, through the synchronizers below.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - reset input
     - released
   * - ``u_dec_in_dec``
     - ``clk_dec``
     - ``rst_dec_n``
     - two ``clk_dec`` edges after ``rst_dec_n``
   * - ``u_fab_in_dec``
     - ``clk_dec``
     - ``rst_fab_n``
     - two ``clk_dec`` edges after ``rst_fab_n``
   * - ``u_fab_in_fab``
     - ``clk_fab``
     - ``rst_fab_n``
     - two ``clk_fab`` edges after ``rst_fab_n``
   * - ``u_dec_own_in_fab``
     - ``clk_fab``
     - the core side's own reset, the AND of the first two
     - two ``clk_fab`` edges after the core side's own reset
   * - ``u_fab_reset_in_dec``
     - ``clk_dec``
     - the fabric side's reset
     - two ``clk_dec`` edges after the fabric side's reset

The core side's own reset is released once both resets have been synchronized to ``clk_dec``, and by then its
registers have seen a ``clk_dec`` edge in reset. The fabric side's reset is the AND of ``u_fab_in_fab`` and
``u_dec_own_in_fab``, so the fabric side leaves reset only after the core side has cleared its FIFO pointers and output
register. The core side's reset is its own reset ANDed with ``u_fab_reset_in_dec``, so the core side leaves reset last,
after the fabric side has cleared its half. Every synchronizer in this chain asserts without a clock edge, so both sides
enter reset at once. With both clocks at their nominal periods, the fabric side leaves reset at the third or fourth
``clk_fab`` edge after the release and the core side at the fourth or fifth ``clk_dec`` edge.

While ``clk_dec`` is stopped, a partition that has been reset keeps both sides in reset, and its fabric side reads
nothing of the core side's uncleared state. The partition leaves reset once ``clk_dec`` runs again. ``clk_fab`` must run
for the fabric side's reset to complete, and until it has, the core side stays in reset too. Both sides of both
asynchronous FIFOs are cleared while either reset is asserted, to avoid a pointer left pointing at stale entries.
``core_req_ready`` and ``core_pix_valid`` fall as soon as either reset is asserted and stay low until both domains have
left reset.

The partition reports its state with ``hub_ready``, a registered level that is high only while its hub side is out of
reset, which implies that both resets are released and that the core side has completed its reset. The top captures it
in ``port_ready[k]``, which both the header side and the payload side use. The top raises ``hub_grant[k]`` (registered)
when ``hub_ready`` and ``port_ready[k]`` are high and neither side holds anything of port k. It lowers it at the first
clock edge after ``hub_ready`` falls. While ``hub_grant`` is low the partition sends no lookup and no payload request and
ignores ``hub_hdr_rsp_valid`` and ``hub_pay_valid``. The top's stubs accept lookups and payload requests of port k only
while ``hub_grant[k]`` is high, and forward responses and beats to port k only then. Whatever they cannot forward is
dropped.

When a partition enters reset, the top drains the port. Lookups waiting in the header stub are dropped. Lookups already
in the bank pipeline or on a fill complete, and their answers are dropped at the stub. The payload side flushes the port
while its grant is low (section "Payload side", port flush). Once nothing of the port is left and ``port_ready[k]`` is
high again, the top grants the port. The top and the partitions can therefore leave ``rst_fab_n`` on different cycles
without harm.

``rst_fab_n`` resets the whole top and, through each partition's synchronizers, both sides of every partition. It is
also the AXI port's ARESETn, and reads outstanding at a fabric reset are not answered. ``cmp_ready`` and ``axi_arvalid``
are masked by the top's synchronized fabric reset, which asserts without waiting for a clock edge, so no completion is
taken and no read address is offered on the edge at which the reset arrives. ``presetn`` resets only the APB bridge's
``pclk`` side. The reset behaviour seen at the ports is given in the Interface chapter, section "Resets".

Every control output has a known value after reset. ``hub_hdr_rsp_error`` and ``hub_pay_error`` come from registers
that are reset and load only with a response or a beat, and ``core_pix_last`` and ``core_pix_error`` are masked by
``core_pix_valid``, since the pixel FIFO stores the row's flags without reset.

RTL and layout
--------------

Both levels are laid out from the RTL of the repository, and no commit of it is frozen. The change that functional
ECO 1 made on the routed top of release 1.4, a generation-wrap flush that wins over a fill judged good in the same
cycle, is part of the RTL (section "Header side", valid bits and the generation wrap). The scripts and the patch of
that ECO, under ``eco/``, belong to release 1.4 and are not part of the build.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 2:1 rectangle at 64% utilization before the clock tree. The outline follows the synthesized cell area
``A``, times the ratio of placed to synthesized area that placement measured (1.19, for scan flip-flops, tap cells and
repair buffers, partition run 2), so that it follows changes of the RTL.

.. code-block:: text

   core area   = 1.19 * A / 0.64
   height      = sqrt(core area / 2), rounded up to whole rows of 0.27 um
   width       = 2 * height, rounded up to whole sites of 0.054 um

The die adds a margin of 4 rows (1.08 um) above and below the core and twice that at the sides, which keeps it 2:1 and
the pins clear of the rows. The RTL of partition run 9 synthesized to A = 3,594.7 um², which gives a core area of
6,683.9 um². The height sqrt(6,683.9 / 2) = 57.81 um is 214.1 rows and is rounded up to 215 rows (58.05 um), and twice
that height is exactly 2,150 sites (116.10 um). The core of 116.10 x 58.05 um (6,739.6 um²) is filled to 63.5% by the
estimated placed area, and the margins of 2.16 um at the sides and 1.08 um above and below give the die of 120.42 x
60.21 um (7,250.5 um²).

.. list-table:: Partition outlines as built
   :header-rows: 1

   * - figure
     - run 4
     - run 5
     - run 6
   * - core (um)
     - 114.48 x 57.24
     - 116.69 x 58.32
     - 116.694 x 58.320
   * - die (um)
     - 118.8 x 59.4
     - 121.01 x 60.48
     - 121.014 x 60.480
   * - utilization
     - 66.8% routed
     - 62.6% placed
     - 62.5% placed, 66.5% routed
   * - cells and cell area, routed
     - 22,226, 4,353 um²
     - 22,756, 4,521 um²
     - 22,497, 4,500.1 um²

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
in the north row. The south row is mirrored about the x axis, and there the inner edge faces north.

All pins lie on the two long edges, on M5. ``clk_dec`` and ``rst_dec_n`` enter at the middle of the outer edge, and
``clk_fab``, ``rst_fab_n`` and the scan ports at the middle of the inner edge. The inner edge carries 400 pins (387
``hub_`` pins and 13 clock, reset and scan pins) and the outer edge 252. At 116.69 um and an M5 pitch of 48 nm an edge
has about 2,430 tracks, and one track in six carries a pin on the inner edge.

Signals route on M2 to M5. The power grid has M1 and M2 rails along the rows at 0.54 um, M5 straps at 2.7 um and M6
straps at 5.4 um. The M5 straps stand at half the M6 pitch because the rails between them carried the largest drop, at
the strong clock buffers (partition run 4). The M6 straps are the partition's supply pins, to which the top connects
from M7.

Top
~~~

.. code-block:: text

                  north edge: core0_ to core3_, clk_dec0 to clk_dec3, rst_dec0_n to rst_dec3_n
              +-----------+  +-----------+  +-----------+  +-----------+
              |  u_port0  |  |  u_port1  |  |  u_port2  |  |  u_port3  |   R0
              +-----------+  +-----------+  +-----------+  +-----------+
                 stubs 0        stubs 1        stubs 2        stubs 3
   west edge   APB bridge     header data    tag banks,     payload buffer   east edge
   apb_        frame table    banks 0 to 3   header data    AXI manager      axi_
   scan_       watermarks                    banks 4 to 7   skid buffer      cmp_
   pclk          stubs 4        stubs 5        stubs 6        stubs 7
              +-----------+  +-----------+  +-----------+  +-----------+
              |  u_port4  |  |  u_port5  |  |  u_port6  |  |  u_port7  |   MX
              +-----------+  +-----------+  +-----------+  +-----------+
                  south edge: core4_ to core7_, clk_dec4 to clk_dec7, rst_dec4_n to rst_dec7_n

The spine between the two rows holds an SRAM band of 85.2 um, two data banks with 1.2 um between them, and a strip of
about 35 um on each side, ``S = 155.25`` um (575 rows). The stub registers take 10 um of each strip, and the rest
carries the header buses that cross the inner data columns and the logic of the header side. Top run 4 had strips of
about 13 and 14 um (``S = 112.05`` um), and global routing overflowed by 1,772 tracks over the data columns. One M6
strap pitch more (``S = 122.85`` um, top runs 5 to 27) routed until the header side of design review R39 grew the
top's logic by 6,110 um² at synthesis. Run 28 then filled the band from end to end and overflowed by 33,271 tracks in
global routing. Three more strap pitches, 32.4 um, keep the offsets of the grid, and top run 29 routed globally with
140 tracks over the adjusted capacity on 137 gcell edges and no edge short of tracks. Each register on a ``hub_`` pin is held in a region of 8 um along its
partition's edge and 10 um into the spine. Channels between neighbouring partitions are at most 10 um wide. The
floorplan asks for 9.936 um, the widest whole number of sites (184) and of track pitches (46) under that limit (top run
4, up from 6.048 um). The
partitions' origins, snapped to the placement grid, leave channels of 9.930 and 9.978 um (top runs 19 to 21). With
partition width ``W`` and height ``H`` (die), channel ``c`` and edge margin ``m`` of 2.16 um, the top's die is

.. code-block:: text

   width  = 4 * W + 3 * c + 2 * m
   height = 2 * H + S + 2 * m

The die follows the partition's view on each run. The top was first floorplanned around the partition outline of run 2,
118.314 x 59.13 um, which gave a die of 495.72 x 234.63 um. On the outline of partition runs 5 and 6 (table Partition
outlines as built), with 9.936 um channels and one track pitch (0.216 um) kept east of the last partition for the pin
snap of its placement, the die is 518.40 x 248.13 um (top runs 5 to 9).

The SRAMs keep R0, with their signal pins on their west edge (M4), in a band from y = 82.08 to 167.28 um, on a 2.16 um
grid where rows and M4 tracks meet. Stacked banks stand apart, 1.2 um in a data column. Abutted banks left 11 spacing
faults after detailed routing (top run 6), because the upper bank's lowest pin stood too near the lower bank's
obstruction. The tag banks stand at a pitch of 10.8 um, one M6 strap pitch. The stack then spans the band between both
VSS bump rows, and each bank gets two M6 pairs (top run 16). The earlier pitch of 6.48 um dropped too much of the
supply, as the paragraphs after the power-grid table describe. From the east the spine holds a 20 um zone for the AXI
manager, the four payload banks, two columns of data banks, the stack of eight tag banks, two more columns of data
banks, and a west zone for the APB bridge, the frame table and the watermarks. Each of the nine SRAM columns faces a
logic channel to its west, which carries its pins and the 256-bit buses. The channels share the width that is left,
29.48 um on the die of top runs 5 to 9. Channels of 18 um left the payload banks at 175% routing demand.

.. list-table:: SRAM columns as placed (x of the west edge, top runs 16 to 19)
   :header-rows: 1

   * - column
     - instances
     - x (um)
   * - data 0
     - banks 0 (upper) and 1
     - 111.98
   * - data 1
     - banks 2 and 3
     - 158.18
   * - tags
     - banks 0 to 7, bank 0 on top, at a pitch of 10.8 um (6.48 um to top run 15)
     - 204.39
   * - data 2
     - banks 4 and 5
     - 248.50
   * - data 3
     - banks 6 and 7
     - 294.70
   * - payload
     - pair 0 bank 0, pair 0 bank 1, pair 1 bank 0, pair 1 bank 1
     - 340.91, 387.11, 433.32, 479.52

The ``coreK_`` pins on the north and south edges sit over the matching partition pins on M5, which makes each connection
a short straight wire. The AXI and completion pins are spread on M4 over the spine on the east edge, the APB, scan,
``pclk`` and ``presetn`` pins on the west edge. ``clk_fab`` and ``rst_fab_n`` enter on M5 at the north edge in the
middle channel, at the centre of the tree that feeds the top and all partitions. The top routes signals on M2 to M7. The
top's logic (21,463 um² routed, hold buffers included, top run 30) and the 20 SRAMs (about 11,940 um²) fill about 44%
of the spine (491.40 x 155.25 um). On top run 8, of the RTL before design review R39, 14,739 um² of logic filled about
44% of a spine of 491.40 x 122.85 um.

.. list-table:: Top power grid
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - over the spine's logic
   * - M5
     - 0.12
     - 2.7
     - over the data and payload SRAMs, joined to their M4 supply pins
   * - M5
     - 0.12
     - 0.9
     - over the tag banks
   * - M6
     - 0.288
     - 10.8
     - over the spine and the SRAMs, one pair mid-strip in each stub strip (top run 3)
   * - M6
     - 0.288
     - two pairs 3.24 apart on each tag bank
     - over the tag banks
   * - M7
     - 0.544
     - 5.4
     - whole die, joined to the partitions' M6 pins
   * - M8
     - 1.44
     - 5.0
     - whole die
   * - M9
     - 2.0
     - 10.0
     - whole die, under the bumps

The sign-off run of top run 14 found 6.37% of drop on VSS and 4.53% on VDD at the tag stack. Each tag bank draws 4 mW at
sign-off (3 mW from its Liberty view and 1 mW given), 32 mW for the stack, or 45.6 W/mm² on a bank, four times the
figure of section Budgets. The worst bank dropped 44.6 mV:

- about 16 mV inside the bank's connection, from its M4 rails through one M6 pair to M7,
- about 8 mV along the single M7 strap of its net that crossed the stack,
- about 20 mV in the M8 and M9 mesh to bumps 20 um away.

The tag banks now have a separate grid (M5 at 0.9 um and two M6 pairs each). M7 and M8 straps are twice as dense, M9
straps are at their widest, and the stack at a 10.8 um pitch reaches both VSS bump rows. The IR analysis of the sign-off
command, run on the grid of the changed floorplan, then reads 1.71% on VDD and 1.73% on VSS, worst at the tag banks (top
run 16's grid, before routing).

The supply is applied on M9 at 100 bump sites, 50 for VDD and 50 for VSS (``make rfh_top-bumps`` on the grid of top
run 30, whose taller die has a fifth row of VSS sites; 40 VSS sites from top run 5 to run 28). Each site is a 16 um pad on a 50 um grid for its rail and feeds the strap of its net at five
points 4 um apart. The VSS grid is offset by 25 um in x and y from the VDD grid, which puts each bump over a strap of
its net. The sites are written into the sign-off configuration of the top.

M6 is the one horizontal signal layer over the SRAM columns, whose pins and obstructions reach M4. Each bus between
the western partitions and the payload buffer crosses the spine there. Its straps were first at 5.4 um over the logic
and 2.7 um over the SRAMs, which left global routing 34,526 tracks over capacity (top run 2). At 10.8 um, with the
router's reserve on M6 at 10% and on M4 at 15%, the overflow is 2,286 tracks (top run 3). With 9.936 um channels and
the taller spine, global routing leaves at most 253 tracks over adjusted capacity and none short of tracks (top runs 5
to 9). Detailed routing ends with no violation once the stacked banks stand apart (top runs 7 to 9).

.. list-table:: Bump sites (centres, i and j from 0)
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
     - 40
     - 46.36 + 50 i, i up to 9
     - 44.56 + 50 j, j up to 3

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - split between the levels
   * - ``clk_fab`` insertion delay
     - 595 ps through the hierarchy
     - about 330 ps in the top's tree to the partition pins and 220 ps in the partition, 550 ps at the registers
   * - ``clk_fab`` skew
     - 100 ps over the top's and all partitions' registers
     - 60 ps inside the partition at SS and FF, and the rest at the top over its registers and the eight partition
       pins offset by the partition's insertion delay (planned as 40 ps, and 100 - 53.8 = 46.2 ps at SS from the
       skew of the partition's sign-off run)
   * - SRAM clock pins
     - about 50 ps early at FF
     - a separate skew group at the top, not counted in the register skew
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

The 550 ps of planned ``clk_fab`` insertion delay leave a margin of 45 ps against the 595 ps limit (Clock tree metrics,
section "Latency"). From the partition's side, the top's share is source latency that the partition's tree cannot change
(Clock constraints in static timing analysis, section 2.2). The root multiplexer is followed at once by a clock buffer
of full drive, because a weak cell at the root adds delay that no balancing below it can remove (CTS problems and hold
repair, section 2.1). At the top the root multiplexer stands at the centre of the registers and pins that it clocks, not
between its inputs at the west edge, where the wire from the ``clk_fab`` port took 159 ps before the tree began (top run
18j). A clock gate whose registers lie more than 120 um apart is copied, one copy beside each group of them, so that the
long wires lie in the balanced tree above the gates and not in the branch of one gate (top run 19). The partition's
tree, built of LVT buffers, has a mean insertion delay 36.9 ps under its share at SS (partition run 6, section Measured
figures). The top balances its partition pins to the figure that the partition's timing view carries, and the top's
share can grow by that much.

A partition closed with 70 ps of internal skew and copied eight times would leave only 30 ps for the top. The skew is
therefore split as above (Clock tree metrics, section "Skew"). The top balances each partition's ``clk_fab`` pin ahead
of the top's registers by the partition's insertion delay, so that all registers of the hierarchy share one mean
arrival.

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
partition's 0.3% covers its straps and rails. The given SRAM powers reach 7 mW / (16.72 um x 84 um) = 5.0 W/mm² on
the payload banks, 5.7 W/mm² on the data banks and 11.4 W/mm² on the tag banks, so the top's mesh is denser over the
SRAM columns.

Port delays
~~~~~~~~~~~

Port budgets are referenced to the mean clock arrival at the port registers of the level, not to the clock port.

.. list-table::
   :header-rows: 1

   * - ports
     - level
     - mode
     - input and output delay
   * - ``core_``, ``coreK_``
     - both
     - ``func``
     - 400 ps, minimum 0 ps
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
   * - ``core_``, ``hub_`` inputs
     - partition
     - ``shift``
     - 5 ns, minimum 5 ns
   * - every other port
     - both
     - ``shift``
     - 5 ns, half the ``scan_clk`` period, minimum 0 ps

The partition's ``core_`` budget equals the top's ``coreK_`` budget, because the top places nothing but a short wire
between the two pins. The partition keeps 1,000 - 30 - 400 = 570 ps for the logic in front of a ``core_`` input
register and behind a ``core_`` output register.

Each register on ``clk_decK`` lies inside partition K, which the top sees only as its timing view. The top therefore has
no ``clk_decK`` register to take a mean arrival from, and the outside of each ``coreK_`` port is a virtual clock
``clk_decK_inside`` with the period of ``clk_decK``, as in the partition's constraints. Its latency is the mean arrival
of the clock at the partition's registers, referenced to the top's ``clk_decK`` port. It is the arrival at the
partition's ``clk_dec`` pin in the layout being timed, plus the mean ``clk_dec`` insertion delay of the partition at
that corner (251.2 ps at SS, 185.0 ps at TT and 148.5 ps at FF, partition run 6). The budgets stay 400 ps.
``make check-core-latency`` measures the partition's mean arrival one corner a session and fails when it differs from
these figures by more than 5 ps. Referenced to the ``clk_decK`` pin, as before, the budgets were about 300 ps
pessimistic for output setup and input hold and as much optimistic for input setup and output hold. The flow's repairs
load both corners in one session, where a virtual clock has one latency. They take the SS latency and move the hold
checks to the FF latency by the minimum delays (the top's repair constraints).

The ``hub_`` budgets follow from the stubs. Each ``hub_`` path has one register on each side of the pin (section "Port
stubs"), and the part outside the partition is small and fixed. On an input it is the stub's clock-to-output (about 65
ps at the slow corner), a repeater and 20 um of wire (about 35 ps), the 40 ps of ``clk_fab`` skew planned for the top
between its registers and the partition pins, and 5% derate, about 145 ps in all. On an output it is the wire and
repeater, the stub's setup (about 30 ps) and the same skew, about 110 ps. Both are rounded up, to 180 ps and 150 ps, to
leave the top room for a hold buffer at the pin. The partition keeps 937 - 30 - 180 = 727 ps for the few gates in front
of an input register and 937 - 30 - 150 = 757 ps behind an output register. The 60 ps of skew inside the partition is
seen in the partition's analysis. The minimum external delay of 0 ps asks the partition to hold its inputs as if new
data arrived at the mean clock arrival. The flat timing of the hierarchy checks the real paths.

In shift mode the ``core_`` and ``hub_`` inputs reach only D pins, which shifting does not select, and they change half
a scan period after the edge like each port. Their minimum delay is therefore 5 ns as well (partition run 4).

Throughput
----------

A port must rebuild one tile per 16 cycles of the slower of its two clocks. Sixteen rows in 16 ``clk_dec`` cycles of 1.0
ns take 16 ns, which is 16 / 0.937 = 17.07 ``clk_fab`` cycles. The hub side may therefore spend one cycle per tile on
the width header and 16 on the rows, and 17 x 0.937 = 15.93 ns stays below 16 ns. The pixel FIFO takes a row each
``clk_fab`` cycle while the core side reads one per ``clk_dec`` cycle.

The AXI data channel moves 32 bytes per ``clk_fab`` cycle, 32 B / 0.937 ns = 34.1 GB/s, and it bounds the aggregate. A
raw tile needs 10 beats, so one port at full rate takes 10 beats per 16 cycles, and eight ports at full rate on raw
tiles would ask for five times the channel.

The workload's memory model returns one beat per cycle after a latency of 64 ``clk_fab`` cycles from the read-address
handshake to the first beat of the burst, and every memory latency in this section is counted in the same way. One
port at full rate then has 64 x 10 / 16 = 40 beats in flight, within its 64-beat region. The whole channel has at most
64 x 1 = 64 beats in flight, well within the 512 beats of the buffer, and with all eight ports busy each port's share
(about 8 beats) is far below its region.

The region must also cover the hub's own cycles. A place in a port's region is taken when its burst's read address is
granted and freed when the spine reads its beat, and a burst is granted only once all its beats fit. On raw tiles six
bursts of 10 beats hold 60 of the 64 places, so the read of tile j + 6 waits until beat 5 of tile j has left the
buffer. At a memory latency of L cycles this loop takes L + 15 cycles. The 15 are the hub's own: the read-address
register, the read-data capture, the buffer write and its wait behind the spine's reads of the same pair, the spine's
count and pick, the place of beat 5 in its burst, and the region count and room registers. Six tiles last
6 x 17.07 = 102.4 cycles, so a port whose header lines are all cached keeps its rate while L + 15 is at most 102.4,
which holds up to a latency of 87 cycles. The ``latency_sweep`` run gives 16.00 ``clk_dec`` cycles per tile at 87
cycles and 16.09 at 88, on raw tiles with every header line cached.

The tracker must cover the longest chain from a tile's lookup to its header and payload. A header miss followed by the
tile's payload read takes 166 cycles from lookup to header at a memory latency of 64 cycles (two memory reads of 64
cycles and 38 cycles of pipeline). Twelve tiles of 17 cycles last 12 x 17 = 204 cycles, which covers it. The chain grows
by two cycles for each cycle of memory latency, so 12 tiles hold a port's rate with header misses up to about (204 - 38)
/ 2 = 83 cycles of memory latency. AXI leaves the order of beats of different IDs to the memory, and the estimate counts
each read as exactly the memory latency, so a beat that waits behind the beats of another ID lengthens the chain. With a
header miss on every tile (each tile in a header line not read before) the limit therefore depends on that order.
Measured over 400 tiles at steady state on the RTL of commit 52fa482, with the testbench's memory model changed for each
order since it has no setting for it, one port keeps 16.00 cycles per tile up to 81 cycles with the beats of different
IDs returned in turn (16.07 at 82), up to 79 with them interleaved at random (16.00 to 16.05 at 80, by the random draw)
and up to 77 with each burst returned whole, oldest first (16.08 at 78). With one miss in eight tiles (raster order, 8
tiles to a header line) it keeps 16.00 up to 81 cycles in each of the three orders (16.05 at 82), and with every header
line cached up to 87 in each (16.09 at 88). The ``latency_sweep`` run, whose memory model returns the beats in turn,
prints the rate over 80 tiles at points of these curves from 32 to 102 cycles. At a memory latency of 64 cycles the fill
entries shared by the banks keep 16.00 cycles per tile also for a column of constant tiles, for blocks of 2x2 and of 4x4
raw tiles and for two planes fetched block by block (``miss_rate`` run). Eight ports that each miss on every tile, each
in a bank of its own or all in one bank, keep 16.00 ``clk_dec`` cycles a tile each with their partitions sending lookups
as soon as they can, so that the stubs hold 64 lookups (testbench run ``header_rate``, part of ``fill_error``). With
each lookup sent at its due cycle, two, four and eight ports in banks of their own and eight in one bank keep one lookup
per 17.07 cycles, each answered within 89 cycles of its due cycle against a lone miss of 87 (header bench, cases
``rate_ports_2``, ``rate_ports_4``, ``rate_ports_8`` and ``rate_one_bank``). Eight such ports ask the channel for 8
header beats per 17.07 cycles, 47% of it, and their lookups and the waiters' answers take 2 x 8 / 17.07 = 94% of the
cycles of S3. In one bank they bring a line every 2.1 cycles, about twice what its writer can write, and the lines that
it cannot write within 15 cycles are dropped (section Header side, Write-back).

Eight staging entries keep a port at 10 beats per 17 cycles as long as a credit returns to the top within 8 x 17 / 10 =
13.6 cycles of the beat leaving it, counting the spine, the stub registers, the time in staging and the credit pulse.
Padding beats past a coded tile's stream would otherwise hold entries until the tile's last row, and they are therefore
dropped on arrival. With cached headers at a memory latency of 20 cycles, constant tiles alternating with coded tiles
of size 9 whose stream ends in the first beat, and raw tiles alternating with one-beat coded tiles of size 5, each
take 16.00 cycles per tile (``padding_rate`` run).

The pixel FIFO's pointer loop (write, two synchronizer stages, read, two stages back, and the pointer registers) takes
about seven cycles, so eight entries would carry one row per cycle. Throughput is the same at each depth from 8 to 16,
and the partition uses 16, the depth nearest the planned size. The request FIFO needs only one request per tile, and
four entries are ample.

The testbench reports both figures. ``FIGURE port_cycles_per_tile`` comes from the ``tile_rate`` run (one port streaming
full tiles at steady state, in cycles of the slower clock) and must be at most 16. ``FIGURE channel_busy_pct`` comes
from the ``workload`` run and must be at least 90. In that run all eight ports stream, each requesting whole tiles in
raster order over a finished frame of its own, 32 tiles wide and 8 rows high, whose tiles are drawn at random as 10%
constant, 45% raw and 45% coded. The figure is the share of ``clk_fab`` cycles with an accepted read beat.

Scan
----

The top's own ``scan_out[39:32]`` is tied low in the RTL, as the partition's ``scan_out`` is, and its chains are
stitched in layout. Every functional flip-flop outside the synchronizers is replaced by an ``SDFH`` scan flip-flop after
the floorplan, and the chains are stitched by location after the first global placement. At the top, each chain is
ordered again once the clock tree is built, keeping its flip-flops, ports and lockup latch. Each next flip-flop is the
nearest of the next 64 in the placement order, with 15 um added for a change of the tree's leaf net. Fewer links then
cross from one branch of the tree to another and need hold buffers (11,611 such links before, 3,847 after, top runs 18c
to 18j). The SRAMs are disabled in shift mode. The clock gates of the partition and of the payload side take ``scan_en``
as their test enable. Those of the header side take ``scan_mode``, which is also 1 in shift mode.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
     - length
   * - partition
     - 4
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - chain 0 the ``clk_dec`` flip-flops, 425, chains 1 to 3 the ``clk_fab`` flip-flops, 2,468, 2,467 and 2,467
       (partition run 6)
   * - top
     - 8 of its own, and the partitions' 32 passed through
     - ``scan_in[39:32]``, ``scan_out[39:32]`` for its own, ``[4K+3:4K]`` for partition K
     - 2,144 flip-flops in chains 32 to 38 and 2,141 in chain 39. Chain 32 holds the 77 ``pclk`` flip-flops ahead of
       its lockup latch (top runs 18 to 18j)

A chain stays on one clock tree, or has a lockup latch (the PDK's transparent-low latch, clocked by the tree that it
leaves) where it passes from one tree to another. In the partition, chain 0 holds the flip-flops of the ``clk_dec`` tree
and chains 1 to 3 those of the ``clk_fab`` tree in three strips from west to east, and no chain leaves its tree. At the
top, chain 32 takes a lockup latch where it leaves the ``pclk`` tree for the ``clk_fab`` tree. The flip-flops of the
synchronizers have asynchronous resets and no scan version. They stay out of the chains, and no chain ends on a
synchronizer's first stage.

Measured figures
----------------

The partition's figures come from its run 6 layout, rebuilt unchanged from the committed files, and the top's from its
run 21, both rebuilt unchanged from the commit of release 1.2 and laid out from the RTL of that release. The runs,
their records and the sign-off runs are listed in Layout runs.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - ``clk_fab`` insertion, partition, SS / FF
     - 220 ps (share)
     - 183.1 ps / 105.0 ps
     - partition run 6
   * - ``clk_fab`` skew, partition, SS
     - 60 ps
     - 18.5 ps, the spread of the register arrivals in functional mode (routed report). 53.8 ps, the largest skew of
       the sign-off run, which sets the top's share.
     - partition run 6
   * - ``clk_dec`` insertion and skew, SS
     - 350 ps, 80 ps
     - 251.2 ps, 6.6 ps
     - partition run 6
   * - ``clk_fab`` insertion of the top's registers, SS / FF
     - 595 ps through the hierarchy
     - 468.8 ps mean (455.4 to 487.3 ps) / 279.5 ps mean. Through the hierarchy, 494.2 ps at SS.
     - top run 21 (routed report, and ``check-flat-timing`` of release 1.2)
   * - skew of the top's registers and the partitions' pins, each offset by the partition's insertion delay, SS / FF
     - 46.2 ps (section Budgets)
     - 38.5 ps / 31.4 ps (run 18j: 56.9 ps / 42.3 ps)
     - top run 21 (routed report)
   * - SLVT cells, partition / top
     - 32%
     - 1.1% / 10.9%
     - partition run 6 / top run 21
   * - setup and hold slack, partition, both modes
     - 0 ps
     - +61.8 ps, +4.7 ps
     - sign-off of partition run 6
   * - ``FIGURE port_cycles_per_tile``
     - 16
     - 16.00
     - ``tile_rate``, present RTL
   * - ``FIGURE channel_busy_pct``
     - 90
     - 100
     - ``workload``, present RTL
   * - header hit latency
     - 10 cycles
     - 8 cycles
     - ``check-hit-latency`` and the header unit bench

Hold buffers are the cells named ``hold`` (inserted by hold repair) and ``eco_hold`` (inserted by the ECO) at each
level, measured by ``make check-layout`` and ``make check-layout-top`` on the routed layouts. A buffer is put in one
class by the ends of its path, through any further buffers and inverters, and the first class that fits is taken: an
SRAM's input or an SRAM's read path (macro), a partition's pin, a scan input, a path from an input port or to an output
port, a path between clock domains, and any other path within one domain.

.. list-table:: Hold-buffer area by class, as a share of each level's cell area
   :header-rows: 1

   * - class
     - partition (run 6, 4,500.1 um²)
     - top (run 21, 11,440.0 um²)
   * - domain boundary
     - 0
     - 0
   * - macro
     - 0
     - 11 cells, 0.9 um², 0.01%
   * - partition pins
     - none at this level
     - 0
   * - ports
     - 6 cells, 0.5 um², 0.01%
     - 556 cells, 54.3 um², 0.47%
   * - scan
     - 1,447 cells, 105.9 um², 2.35%
     - 2,953 cells, 233.4 um², 2.04%
   * - other paths within one domain
     - 834 cells, 70.5 um², 1.57%
     - 1,778 cells, 154.5 um², 1.35%
   * - all, against 8% in the partition and 10% at the top
     - 2,287 cells, 176.9 um², 3.93%
     - 5,298 cells, 443.2 um², 3.87% (run 18j: 7,427 cells, 5.17%)

Verification
------------

The self-checking top-level testbench is written from this chapter and the Interface chapter and compares the returned
rows, read addresses and handshakes with a reference model. Its memory model returns one beat per cycle after a
latency of 64 ``clk_fab`` cycles, which a run may set otherwise (``+memory_latency=N`` sets it for a whole run),
interleaves IDs and drops its outstanding reads on ``rst_fab_n``. Each reset starts asserted at time 0. The design
description lists 12 runs, the most that the sign-off takes, and each must pass. Six of them go on, after a new
power-on, with further parts, each given in the table by its own name and the run that holds it.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - all eight ports streaming, prints ``FIGURE channel_busy_pct``, gives the activity for power
   * - ``tile_rate``
     - one port streaming full tiles, prints ``FIGURE port_cycles_per_tile``, then the same tiles again as header hits,
       then coded tiles of nine beats whose stream ends in the first beat, which must keep 16 cycles per tile
   * - ``formats``
     - constant, raw, coded and corrupt tiles, whole and in random windows and windows at their limits, with the read
       address channel stalling
   * - ``watermark``
     - lookups below the count, completions out of order within the window, an old generation, rows beyond the height
       and the window, a finished frame, a lookup waiting on rows that another port's traffic completes, a commit while
       a lookup waits in its stub
   * - ``cache``
     - misses on one line from four ports, misses on four lines of one bank, hits while a fill is held back, a commit
       during a fill, fills of every line then hits, evictions, a second lookup of a line whose held fill beat is let
       go one cycle later on each trial (answered no later than the fill's first lookup or a hit of its own), lines
       that differ in one bit of the slot, of ``ty`` or of the generation, every line buffer taken by lines of one
       bank (a line of another bank with a waiter from every port and the first two lines are written back, a line
       whose beat finds no buffer is read again), all 64 fill entries taken with the beats held and a line looked up
       from every port as it returns into a spare buffer, and the line of fill entry 42 looked up 24 times from all
       ports as its beat returns, so that most lookups meet it live in the entry's line buffer (the bench checks the
       answers, not which path gave them)
   * - ``registers``
     - values after reset, staging masks, byte lanes, unlisted addresses, commits of every slot twice, ERROR after
       clears and other writes, the interrupt, a window that a commit clears
   * - ``reset_fabric``
     - ``rst_fab_n`` in mid-traffic with reads outstanding, an APB transfer started in reset, new tables under the same
       generation, ``presetn`` cutting a commit at eight points and a burst of writes
   * - ``reset_port``
     - Each partition reset in mid-traffic with rows and reads in flight, with its pixel FIFO full, and with a lookup
       waiting in its stub. A commit while each port holds answered lookups behind held reads, so that runs of payload
       requests come back as error beats, and port 3 reset while the spine holds its error beats. A reset of port 5
       moved across a lone payload request one cycle a trial, from before its transfer to after its read, then as many
       beats read ahead of a stalled core as on port 6 and 16 cycles per tile.
   * - ``reset_apb``
     - ``presetn`` in mid-transfer, a taken write seen once, a transfer in the first cycle after it
   * - ``stall``
     - One core stalled and one at random ready, the other ports unaffected. Then every port asks at once for 16 tiles
       of one to four beats whose header lines are cached. Between two payload reads of a port, each other port must
       be read exactly once, judged from the point at which every port has been read three times and for as long as
       each still expects five reads.
   * - ``fill_error``
     - Header fills returned with an error, the waiting lookups answered as errors, the line read again. Lookups
       beyond the height through each tracker entry of each port.
   * - ``first_beat``
     - coded tiles with a failed first beat, some with no bits in rows 0 to 3
   * - ``apb_fabric_reset`` (in ``reset_apb``)
     - A fabric reset moved across an APB write and an APB read in steps of a fraction of a ``pclk`` cycle.
       ``apb_pready`` must be low at every ``pclk`` edge in reset, the write must be applied after the reset, and the
       read must return the reset value, unless the transfer ended before the reset.
   * - ``header_fairness`` (in ``cache``)
     - Port 0 walks down a column, a miss on a new line of one bank in every tile. A single miss of port 5 on another
       line of that bank must be answered within 1,000 cycles, and 28 such misses of ports 1 to 7 within 4,000.
   * - ``entry_release`` (in ``cache``)
     - With the header beats held, 38 misses take fill entries 0 to 37 and a 39th, on the one line of bank 1, takes
       entry 38, while bank 5 gets no line. Once all have drained, 64 misses on new lines with the beats held must each
       start a fill, so every entry must have been freed.
   * - ``spare_write_back`` (in ``cache``)
     - 21 lines of bank 0 are held and then returned back to back. The first lands in bank 0's own buffer and the
       second in a spare buffer, and every header of both must then hit in the bank, with no new fill and the right
       rows. The writer cannot write most of the others within 15 cycles of their judgment. One header of each is
       looked up again, and at least as many must be read again as the writer, at 4 cycles a line, cannot have
       written from the first judgment to 15 cycles after the last, less the lines read again for want of a buffer.
   * - ``stalled_fill_commit`` (in ``cache``)
     - With ``axi_arready`` held low, four fills take the AXI manager's registers and the request step, and misses of
       slots 20, 21 and 22 move on one step for each read let through, until the fill of slot 21 waits for the manager
       with the fill of slot 22 behind it. Slot 22 is then committed. The fill of slot 21 must not be dropped, so its
       line must be read before the line of a later miss, and once only. Then, with three fills held in the manager,
       misses on 61 lines of slot 24 take fill entries 3 to 63 and slot 24 is committed to a new table. None of its
       old lines may be read, and every lookup must be answered from the new table after one read of each line.
   * - ``reset_stopped_clock`` (in ``reset_port``)
     - A fabric reset and a port reset, each asserted and released while a core clock is stopped. No row of a request
       from before the reset may come back, and the port must return the rows of a new request once its clock runs.
   * - ``header_rate`` (in ``fill_error``)
     - All eight cores request whole constant tiles without a gap at a memory latency of 64 cycles. Core k asks for
       tile (8b + 64r, n mod 511) of a complete frame for n = 0, 1, 2 and so on, with r drawn at random from 0 to 7,
       so that every tile misses on a new header line of bank b. In the first load b is k and the cores share one
       slot, and in the second every core uses bank 5 in a slot of its own. Over a window of 8,000 ``clk_fab`` cycles
       after 2,000 of warm-up each port must take at most 16.05 ``clk_dec`` cycles per tile, and its rate is printed
       as a figure.
   * - ``miss_rate`` (in ``tile_rate``)
     - One port at a memory latency of 64 cycles on tiles whose header lines miss: a new line in every tile, a column
       of constant tiles, blocks of 2x2 and 4x4 raw tiles, and two planes block by block. Each must take at most
       16.05 cycles per tile.
   * - ``padding_rate`` (in ``tile_rate``)
     - One port with cached headers at a memory latency of 20 cycles, on constant tiles alternating with coded tiles of
       size 9 whose stream ends in the first beat, and on raw tiles alternating with coded tiles of size 5 with a
       one-beat stream. Each must take at most 16.05 cycles per tile.
   * - ``latency_sweep`` (in ``workload``)
     - One port's rate on raw tiles at several memory latencies, with every header line cached (64 to 110 cycles), with
       a header miss on every tile (32 to 90) and with one miss in eight tiles (64 to 102). Only the rows are checked,
       and the rates are printed as figures.

.. list-table:: Unit benches (``tests/``)
   :header-rows: 1

   * - bench
     - content
   * - ``header``
     - The header side with the overwriting SRAM models: miss then hit and the hit latency, two ports on one line, a hit
       from a fill's line buffer, a commit with a fill in flight, an AXI error on a fill, the watermark wait, a
       lookup held at the watermark while the other ports hit (Design review, entry R6), completions, the port reset,
       the generation wrap (the generation register forced to 2^17 - 1), every generation bit set and then clear in
       each entry of each stub (the register forced to 2^17 - 2 before two commits), ``presetn`` in mid-transfer,
       random traffic, and the models' counterexamples (commit between the watermark and the miss, commit while a fill
       waits for its read, the fill beat against a second lookup, whose answer may come at most 2 cycles after the
       first lookup's or 9 cycles after its acceptance, eight ports loading one bank). The case
       ``generation_wrap_fill`` moves a commit that wraps the generation over 0 to 6 cycles after the beat of a good
       fill of the slot and then looks the line up under generation 2^17 - 1 again, which must miss.
       ``make benches`` runs these in the default run and then the cases ``walking_port`` (a port that misses on a new
       line of one bank in every lookup, beside single misses of the other ports on that bank), ``parked_miss``
       (every stub filled with misses on new lines of one bank, whose beats are held until every fill entry is taken
       and then come back to back, so that answered lines hold their entries while they wait for the writer; a miss
       of port 7 in another bank must be parked in at least one of six trials and each answered within the wait of
       eight turns, and every miss that finds no free entry must meet an entry whose waiters are all answered) and
       ``rate_new_lines``, ``rate_column``, ``rate_blocks_2x2``, ``rate_blocks_4x4`` and ``rate_two_planes`` (one
       port's lookups at full rate, each answered within a lone miss's latency and one tile interval of its due
       cycle), ``rate_ports_2``, ``rate_ports_4`` and ``rate_ports_8``
       (two, four or eight ports at full rate, each missing on every lookup in a bank of its own, with the same bound
       for each port), ``rate_one_bank`` (eight such ports in one bank, each in a frame of its own, with the same
       bound) and ``drain_turn`` (four ports hit bank 0 with one lookup out each while 32
       waiters of four held fills are answered; each hit within a lone hit's latency and
       one cycle for each other hitting port and the drain turn). At every answer the bench also checks that it goes
       to a sent entry of the stub that no check of the same cycle touches. On commit 5d3cb94, 22,433 checks in the
       other cases and 3,175 in ``rate_one_bank``, all passing.
   * - ``payload``
     - The payload side against an AXI memory with random ID interleaving: one port's rate, eight ports streaming
       (``FIGURE channel_busy_pct``), bursts and 4 KB splits, old generations, slow credits, port resets, the
       round-robin order under full contention, a port reset moved across the grant of a lone request, the beats
       that each port holds with no credit returned (64 + 8). The spine's round-robin turn is checked against the
       bench's own in every cycle, and every eligible port must be read within 128 cycles, also while the memory
       returns beats for the pair of port 3's next read so that port 3 is often passed over
       (``FIGURE spine_read_within_cycles``). Four-state outputs after reset.
   * - ``apb``
     - The APB bridge alone: a fabric reset moved across write and read transfers in steps of 0.7 ns, ``presetn`` in
       mid-transfer, and both resets together, at ``clk_fab`` periods of 0.937 ns and 3.1 ns
   * - ``port``
     - The partition against a stand-in top: every width, raw, constant and corrupt tiles, padding beats, windows,
       failed beats, back-pressure, each reset alone, the steady state with the latencies of the full hub, and constant
       tiles between coded or corrupt tiles of size 9 and raw tiles between one-beat coded tiles of size 5, at short
       and at the hub's latencies, each at 16.00 cycles per tile at most. Throughout, each beat past its tile's
       stream must be dropped as it arrives, a tile's last row must find all its kept beats staged, and the lookup
       fields must change only while the request FIFO holds a request on ``clk_fab``. The request FIFO, the pixel
       FIFO and the reset unit alone, the last also with each reset asserted and released while either clock is
       stopped.
   * - ``pointer_code``
     - the Johnson code at every depth from 8 to 16, exhaustively, and a broken code that must fail

In the payload bench, port 3 is reset with reads outstanding and must be granted again within 5 cycles of its last
beat. The bench's memory returns one beat a cycle from a randomly chosen ID with reads due, so the time from the
reset is printed and not bounded (183 to 446 cycles over the default seed and seeds 1 to 6; the check passes on
each).

Two Murphi models check the fill and watermark protocol at the smallest size at which requests meet (two ports, one
cache bank, two tile rows, generations modulo 2), and ``make model`` runs them in CI. The
message model (3,344,922 states) covers lookups, fills, AXI returns out of order between IDs, completions out of order,
commits, a port reset with reads outstanding, and a completion that one port's write path sends only after another
port's lookup is answered. The pipeline model (1,400,048 states) follows one bank cycle by cycle, with the stub's wait,
S1 to S4, the fill tracker, line register, waiters, replay, write-back and valid bits. Both check that no header or
payload is read from a tile row at or above its slot's count, that no stale header is served, that every lookup is
answered in order, and that nothing deadlocks. Both pass with each cover point hit, and each of ten planted defects
gives a counterexample (``model-defects``), in the runs listed in Header cache models, section "Results". The first
rules without the four rules above give their counterexamples (``model-findings``).

.. list-table:: The project's checks
   :header-rows: 1

   * - target
     - checks
     - state
   * - ``check-hit-latency``
     - the hit latency at ``u_port0``'s pins in the full top, against 10 cycles
     - 8 cycles, pass (release 1.2)
   * - ``check-reset-x``
     - a four-state simulation of ``rfh_top`` in which no control output is unknown after reset
     - pass (release 1.2)
   * - ``check-scan-flush``
     - a shift simulation of each level's netlist through every chain
     - pass on the partition's 4 routed chains and on the top's 40 (top run 21, release 1.2), with 0 wrong bits
   * - ``check-layout``, ``check-layout-top``
     - SLVT share, utilization, channel widths against 10 um, hold-buffer area by domain boundary, macro and scan
     - pass on partition run 6 and on top run 21 (hold buffers 3.87%, SLVT 10.9%, widest channel 9.978 um, release
       1.2)
   * - ``check-flat-timing``
     - ``clk_fab`` insertion and skew through the hierarchy and setup and hold across it, both modes at SS and FF,
       with the crossing exceptions of each partition
     - Pass on top run 21 (release 1.2), with ``func`` setup +7.3 ps and hold +24.8 ps at SS and hold +5.3 ps at FF,
       ``shift`` hold +26.5 ps at SS and +5.4 ps at FF (top run 19: -23.0 ps at FF at ``scan_in[1]``), and an
       insertion delay of 494.2 ps and skew of 40.2 ps at SS. Note that the flat session stays more pessimistic than
       the sign-off at every input port (Design review, entry R35).
   * - ``check-ir-split``
     - the drop of each level against 2.2% and 0.3%, and their sum against 2.5%
     - pass on top run 21 (release 1.2, top 1.707%, partition 0.119%, sum 1.826%)
   * - ``check-core-latency``
     - the partition's mean ``clk_dec`` arrival at SS, TT and FF, one corner a session, against the figures of the
       top's core-port virtual clocks, within 5 ps
     - pass on partition run 6, 0.0 ps apart at each corner

Each has a bad input that must fail (``make checks-bad``). ``make rfh_port-shift-exceptions`` shows on the routed
partition (run 6) that the shift-mode hold exceptions reach only D pins of scan flip-flops whose SE follows
``scan_en``, or pins of synchronizer flip-flops. ``make rfh_top-shift-exceptions`` shows the same on the routed top
(run 21) for the APB bridge's crossings (79 register inputs).

Not covered yet:

- A run of shift mode followed at once by functional traffic. The scan flush check shifts only.
- The generation wrap through 131,072 real commits. The unit bench forces the generation register.
- Generations of 8,192 and above in the top-level testbench. A COMMIT takes 60 ns (six ``pclk`` cycles) at the
  fastest rate that the APB bridge allows, since its acknowledge crosses a two-stage synchronizer, so a slot reaches
  generation 8,192 only after 491.5 us of simulation, beyond the testbench's 400 us watchdog. The Verilator build of the
  testbench, as the sign-off command runs it, simulated 5.0 to 6.0 us per second of wall time (runs ``registers``,
  ``reset_apb`` and ``workload``, and a throw-away copy of the tests that queued 1,000 and 4,000 COMMITs of one slot), so
  the commits alone would take 83 to 94 s against a run's limit of 30 s. No such case was added, and a stuck upper bit
  of a stub entry's generation passes every run. The header unit bench forces the generation register and sets and
  clears each generation bit of each stub entry, but the top-level testbench does not.
- A second stage of the pixel FIFO's write-pointer synchronizer without its reset. This changes nothing that can be
  seen, and no run tells it apart. The core side stays in reset for at least two ``clk_dec`` edges after any reset,
  and the first edge loads the second stage from the reset first stage. The read pointer, the output register and
  ``core_pix_valid`` are held in reset meanwhile.
- The hit latency at the pins of the top while fills are in progress. The header unit bench checks hits from the line
  register, but not at the top's pins.
- The SRAM clock group's offset, for which no check exists.
- The models answer a fill's waiters all at once, while the design answers them one a cycle on the answer bus. The
  models have one bank with one fill tracker and line register. They have neither the shared fill entries and line
  buffers with several fills in flight, nor the parking of replayed lookups and the turns, nor the write-back of the
  banks and its 15-cycle bound.
- Gate simulation with cell delays. The sign-off command's gate simulation of the partition runs ten of the testbench's
  runs (not ``fill_error`` and ``first_beat``) on the synthesized and the routed netlist without delays, each from an
  all-ones start and from three random starts, with all eight ports replaced by the netlist. On partition run 6 every
  one passes (20 of 20 items, the partition's gate-simulation check run alone on this commit's rebuild). The all-ones
  failures of runs 4 and 5 came from the testbench of that time, which released its resets at time 0 and judged the
  AXI read channel at the first two ``clk_fab`` edges, before any reset had acted: with the read-address registers of
  ``rfh_axi_request`` all ones, that is a burst with ID 15 at ``ffffffffe0``. That bench, rebuilt in a scratch copy,
  gives the same failure on the RTL partition alone. The claim of run 5 that the synthesized netlist passed while the
  routed one failed was not reproduced, and no log of that run is left.
- The kit's flip-flop models under Verilator change their output at the clock edge itself, so a flop whose clock
  arrives a few buffers later on the same edge takes the new value. The routed partition with those models fails
  ``workload`` at 4,064.7 ns from every start. No project check simulates the kit's flop models in Verilator: the scan flush check
  writes its flop models from the Liberty functions, and the RTL benches take only the kit's clock-gate model.

Limits and open items
---------------------

- The SRAM models of the PDK have one timing table and a given power for all corners. SRAM timing and IR figures are
  therefore estimates.
- Only the ``func`` and ``shift`` modes are constrained. A capture cycle with ``scan_mode`` 1 and ``scan_en`` 0 is not
  timed by the hand-off constraints.
- A completion that lies more than 32 rows ahead of its slot's count is dropped with an error, and the count cannot pass
  that row until the slot is committed again.
- A commit of a slot that a core still uses can give that core rows of either frame, or error rows, with no error
  for the rows of the other frame.
- Software must keep to the limit on commits of a slot while anything carrying one of its generations is outstanding
  (section "Header side", rules from the protocol models).
- Flat timing launches an input port from the early clock arrival at its reference register and times the capturing
  register at its late arrival, with no credit for the clock path that both share. The top's sign-off references the
  same input to a later arrival (Design review, entry R35). The top's ECO therefore puts three buffers in front of
  each partition's scan input, and flat timing meets hold there in shift mode at FF by 5.4 ps (top run 21, release
  1.2).
- The throughput derivation assumes the workload's memory latency of 64 cycles. Section Throughput gives the latencies
  up to which a port keeps its rate.
