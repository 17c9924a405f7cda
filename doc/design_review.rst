Design review
=============

Each row below is a case that failed, with the change that the design now carries. The last column names the tests or
runs that exercise the change, or says that none does. R1 to R13 and S1 to S4 came from working concrete cases through
the first design against the requirements of the specification, and the figures of their failing cases are estimates of
that design, not measurements of a layout. R14 to R36 were found later, by synthesis, the protocol models, the testbench
and the project checks. R37 is functional ECO 1, which mended R30 on the routed top of release 1.4, R38 gives the
header side its shared fill entries, R39 gives it enough of them, with line buffers apart from the entries, for
eight ports that miss at once, and R40 one for each lookup that the stubs hold, with the lines that a bank's writer
cannot keep dropped. Testbench runs are named by their test (``+test=NAME``), unit benches by their
folder under ``tests/`` and their case, and model checks and project checks by their make target and setting.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - A pixel FIFO of depth 8 holds write pointer 13 and read pointer 9, and ``rst_dec2_n`` alone sets the read pointer
       to 0, so the core pops 13 stale or repeated rows. With ``rst_fab_n`` alone, ``core_req_ready`` stays high while
       the hub side is in reset.
     - serious
     - A partition is one reset unit. Each reset is synchronized into both domains, both FIFO sides clear while either
       is asserted, and ready and valid stay low until both are released. The top drains the port before it grants
       it again.
     - runs ``reset_port`` and ``reset_fabric``; ``port`` bench, each reset alone, and its reset, request FIFO and pixel
       FIFO benches
   * - R2
     - Port 2 has bursts of 10 and 7 beats outstanding when a 16-cycle ``rst_fab_n`` arrives. Its next 4-beat read
       receives the old beats, and every later tile of the port is shifted.
     - serious
     - ``rst_fab_n`` is the AXI port's ARESETn, and the Integration chapter (section Resets) requires the router's
       port to be reset with it. A port reset leaves the top running, and the top drops that port's returning beats
       while its grant is low.
     - runs ``reset_fabric`` and ``reset_port`` with reads outstanding; ``payload`` bench, port reset and one-cycle port
       resets; ``model-defects`` message model ``DEFECT=4``
   * - R3
     - The tag SRAM has no reset. The first lookup therefore reads unknown tags, and the hit signal is unknown. Shift
       mode writes garbage into the banks, and a line being filled at ``rst_fab_n`` is never filled.
     - serious
     - Valid bits are flip-flops cleared by reset, and the SRAM chip enables are held off in reset and in shift mode.
     - ``check-reset-x``; run ``reset_fabric`` (new tables under the same generation after the reset); shift mode
       followed by traffic not covered
   * - R4
     - A fill for slot 3 is out when slot 3 is reprogrammed, and a new lookup that waits on the old fill is served the
       old frame's header. Writing the fields one by one leaves the slot inconsistent for about 80 cycles.
     - serious
     - Staging registers and one COMMIT per slot, which loads the count and advances a generation carried by lookups,
       fills and payload requests. A fill that returns under an old generation is not kept, and its waiters look up
       again.
     - run ``cache`` (commit during a fill); ``header`` bench, commit with a fill in flight; ``model`` (cover "commit
       with a fill in flight"); ``model-defects`` message ``DEFECT=2``, pipeline ``DEFECT=1``
   * - R5
     - A frame finished before its slot was programmed gets no completions, so its count stays 0 and every fetch waits.
       A completion far ahead of the count is dropped, and the count never passes it.
     - serious
     - The commit sets the starting count, and a 32-row window records rows ahead. A completion beyond the window is
       dropped with a sticky error and the interrupt, and the Integration chapter (section Frame slots and
       completions) bounds the write path's disorder to 32 rows.
     - run ``watermark``; ``header`` bench, completions out of order and beyond the window; the models do not cover the
       window's bound
   * - R6
     - Core 3 waits on row 100 of slot 2, which core 5 is writing. If the wait sat in a bank, core 5's lookups to that
       bank would queue behind it and row 100 would never complete.
     - serious
     - A waiting lookup waits in its port stub, ahead of the common watermark checker, and is offered again in its
       turn.
     - ``header`` bench, watermark wait beside traffic of other ports; run ``watermark`` (rows that another port's
       traffic completes); ``model-defects`` pipeline ``DEFECT=4``
   * - R7
     - The payload SRAMs are single-ported and a beat needs a bank pair, so an AXI write and a spine read collide on a
       pair. A fixed map gives 67 to 77% channel use, and 50% with two ports in phase, against the 90% goal.
     - serious
     - A port's beats alternate between the pairs. The spine reads first and prefers a port whose next beat is in the
       free pair. A two-beat skid buffer takes a colliding beat, and while the skid buffer is full the spine reads only
       the free pair.
     - run ``workload``, ``FIGURE channel_busy_pct`` 100; ``payload`` bench, eight ports streaming
   * - R8
     - Port 1 hits bank 3 while port 6's fill writes its four words there. The hit waits up to 4 cycles, which gives a
       hit latency of 12 cycles against the limit of 10.
     - minor
     - The line register of the line's fill entry answers lookups to the returning line, and the line is written only
       in cycles in which no lookup uses the bank.
     - ``header`` bench, hit during a fill; ``check-hit-latency``, 8 cycles without fills in progress; the latency at
       the top's pins with fills in progress is not measured
   * - R9
     - At depth 12 the Gray pointer wraps from 23 to 0 and changes three bits at once, so a synchronizer can see a value
       that was never written.
     - minor
     - Every depth from 8 to 16 uses a Johnson code of ``2 * PIXEL_FIFO_DEPTH`` states that changes one bit at every
       step, the wrap included.
     - ``pointer_code`` bench, and its broken code that must fail; every run at depth 16
   * - R10
     - The 1,432 SRAM input pins each need 50 ps of hold. Balanced with their registers, each would be about 27 to 32
       ps short at FF. That would take more than 2,900 hold buffers and break the top's 10% budget.
     - serious
     - The SRAM clock pins form a separate skew group about 50 ps ahead of the registers that drive them at FF.
     - ``check-layout-top`` (hold-buffer split), top run 21: 11 hold buffers on SRAM paths (macro class). No check
       measures the group's offset.
   * - R11
     - The given SRAM powers reach 5 to 11 W/mm² over the banks, and the drop over the SRAM columns comes to 2.2 to
       3.1% with bump-sized feeds, above the 2.0% first planned for the top.
     - serious (estimate)
     - Denser M5 and M6 straps over the SRAMs, an M7 to M9 mesh fed at 90 bumps (50 VDD, 40 VSS), and a split of
       2.2% at the top and 0.3% in the partition.
     - partition sign-off IR 0.13% (partition run 4) and 0.12% (partition run 6); top sign-off IR 1.71% (top run 21);
       ``check-ir-split`` passes on top run 21 (release 1.2)
   * - R12
     - In shift mode the top's registers get ``scan_clk`` through the planned 550 ps ``clk_fab`` tree, while a
       partition's hub side got it from its pin and multiplexer, about 150 ps apart. The ``hub_`` paths keep their hold
       checks in shift mode and miss by about 110 ps.
     - serious
     - The partition has no ``clk_fab`` multiplexer, and the top's root multiplexer drives ``scan_clk`` down the same
       tree. Crossing hold exceptions are written by register group in shift mode too.
     - partition shift hold met in partition runs 3 to 5, ``rfh_port-shift-exceptions``; ``check-flat-timing`` in shift
       mode on top run 21 (release 1.2), met at SS and FF (hold +26.5 ps and +5.4 ps). Top run 19 missed at FF at the
       partitions' scan inputs (R35).
   * - R13
     - A partition that closes with 70 ps of internal skew, copied eight times, plus 30 ps between its pins spends the
       whole 100 ps.
     - minor
     - 60 ps inside the partition and 40 ps at the top over its registers and the partition pins, later set to 100 ps
       less the partition's measured skew (R28).
     - partition ``clk_fab`` skew 20.1 ps (partition run 4); ``check-flat-timing``, top run 21 (40.2 ps at SS through
       the hierarchy)
   * - R14
     - The 8x8 request and response crossbars and the per-stub slot selects cost about 27,000 cells (an estimate).
       The header side synthesized to 62,797 cells (commit f06944f) and put the top over its size bar.
     - serious
     - One round-robin watermark checker over the eight stubs, one select of count, height and generation, one tag and
       data pipeline into the eight banks and a registered answer bus. It takes one lookup a cycle, twice the peak
       demand of eight ports at one lookup per 17 cycles. The header side fell to 35,948 cells (commit d016764) with the
       hit latency unchanged at 8 cycles.
     - ``header`` bench, watermark wait beside traffic of other ports (the R6 case) and the hit latency;
       ``check-hit-latency``, 8 cycles
   * - R15
     - A lookup of row 0 passes the watermark, its slot is committed with a count of 0, and the lookup then misses and
       starts a fill, which reads row 0 of the new frame before it is complete.
     - serious
     - A miss whose slot was committed after its watermark check starts no fill and replays. A fill is dropped, its
       waiters replayed, when its slot is committed before its read is taken.
     - ``model-findings`` (``FILL_GENERATION_CHECK=false`` fails in both models), ``model`` passes; ``header`` bench,
       commit between the watermark and the miss, commit while a fill waits for its request
   * - R16
     - Two lookups of one line follow each other. The fill beat arrives after the second one's S2 compare, so at S3 it
       waits on a fill that is no longer in flight. A lookup that joins in the beat's cycle is lost in the same way.
     - serious
     - A miss decided after its line's beat arrived, and a waiter joining in the beat's cycle, are answered from the
       line register.
     - ``model-findings`` (``LATE_LINE_CHECK=false``, ``SAME_CYCLE_JOIN=false``); ``header`` bench, fill beat against a
       second lookup of the line
   * - R17
     - A lookup, fill or completion that outlives 2^17 commits of its slot meets its generation number again and is
       taken as current.
     - serious
     - A rule on software and the write path (Integration, section Frame slots and completions, and Specification,
       section Header side).
     - ``model-findings`` (``ALIASING=true`` fails in both models); the design cannot check a rule on software
   * - R18
     - Seven ports hit one bank in every cycle and port 7 misses on other lines of it. The line register never gets a
       cycle for its write-back, and port 7's miss replays for over 600 cycles.
     - serious
     - A returned line that has waited 15 cycles holds back new lookups to its bank until its four words are written,
       and a miss replayed for want of a fill entry is parked in its stub until its port's turn (R38).
     - ``header`` bench, write-back under full load of one bank, ``walking_port`` and ``parked_miss``; the models do
       not cover it
   * - R19
     - One port streaming full tiles took 18.69 cycles per tile. A header miss and its payload read need 166 cycles
       at a memory latency of 64 cycles (Specification, section Throughput), which 8 tiles of 17 cycles (136) do not
       cover, and padding beats past a coded stream held staging entries.
     - serious
     - A tracker of 12 tiles (204 cycles), and padding beats dropped on arrival with their credits returned at once.
     - run ``tile_rate``, ``FIGURE port_cycles_per_tile`` 16.00; ``port`` bench, steady state with the latencies of the
       full hub
   * - R20
     - ``rst_fab_n`` arrives with a completion and a read address offered. ``cmp_ready`` and ``axi_arvalid`` stay high
       on the first edge of the reset, so a completion is taken and a read issued that the reset then forgets.
     - serious
     - Both are masked by the synchronized fabric reset, which asserts without a clock edge.
     - run ``reset_fabric``
   * - R21
     - The first beat of a coded tile, which holds its widths, returns with an error, and rows 0 to 3 of a tile whose
       top band has width 0 come back without the error flag.
     - serious
     - A failed widths beat makes the whole coded tile an error.
     - run ``first_beat``
   * - R22
     - After reset ``hub_hdr_rsp_error``, ``hub_pay_error``, ``coreK_pix_last`` and ``coreK_pix_error`` are unknown.
     - minor
     - The two response flags come from registers that are reset, and the two row flags are masked by
       ``coreK_pix_valid``.
     - ``check-reset-x``
   * - R23
     - The payload arbitration closes in one ``clk_fab`` cycle a loop from a stub's request registers, next to its
       partition, through the round-robin arbiter common to all stubs and back into every stub, up to 450 um each way.
       Its slack moved between -300 and +5 ps with the placement (top runs 5 to 11) and was -133.5 ps in the sign-off
       run of top run 14.
     - serious
     - The arbiter's accept is registered next to the arbiter, and the port granted in the cycle before is left out of
       the next arbitration. Each path then crosses the die once a cycle (Specification, section Payload side).
     - top runs 5 to 14 (Layout runs); the sign-off run of top run 14; ``payload`` bench and top bench on the change
   * - R24
     - Every ``clk_decK`` register lies inside a partition. The sign-off command times a partition by its view and
       leaves it out of the mean clock arrival. The top's constraints therefore counted the ``coreK_`` budgets from
       the ``clk_decK`` pin, about 300 ps ahead of the registers. Repairs that followed them padded each core input
       with about 330 ps of hold buffers, which left those inputs up to 230 ps late for setup in flat timing.
     - serious
     - The top's constraints time each ``coreK_`` port against a virtual clock whose latency is the clock's mean
       arrival at the partition's registers, the arrival at the partition pin plus the partition's mean insertion at
       each corner. ``check-core-latency`` fails when the partition's layout and those figures differ by more than
       5 ps.
     - top runs 9 and 10; on top run 21 (release 1.2), ``check-flat-timing`` in functional mode,
       ``check-core-latency`` and the sign-off run's slack check
   * - R25
     - In shift mode each partition's ``clk_dec`` side runs on its ``scan_clk`` pin, which the top's ``scan_clk`` wires
       reach one after another, from 363 ps at partitions 0 and 4 to 616 ps at 3 and 7 (SS, top run 10), while the
       top's registers see ``scan_clk`` at about 650 ps (top run 14). The core outputs of the early partitions miss
       hold by 166 ps in flat timing (top run 14).
     - minor (shift mode only, where the cores shift too)
     - Each partition's ``scan_clk`` pin is driven from the ``clk_fab`` tree through a clock gate that ``scan_mode``
       enables, placed beside the partition's ``clk_fab`` pin and joined to the net that drives that pin.
     - on top run 21 (release 1.2), ``check-flat-timing`` in shift mode (hold +26.5 ps at SS and +5.4 ps at FF, where
       top run 19 missed at the partitions' scan inputs, R35), ``check-scan-flush`` and ``check-reset-x``
   * - R26
     - The payload accept, once registered, reaches the stub one cycle after the grant. A stub that clears its
       request when its port's grant falls can drop a request that the arbiter grants in that cycle. The request is
       then neither outstanding nor dropped, and its beats could reach the port's next tile.
     - serious
     - A stub does not withdraw a request that it offers. A request offered while the grant falls is kept until it is
       accepted, then prepared and dropped at the descriptor without a read.
     - ``payload`` bench, port reset one cycle before the grant, in the grant cycle and one cycle after
   * - R27
     - The top's shift-mode constraints grouped the APB bridge's registers by ``all_registers``, which counts the
       chain's lockup latch among the fabric side. The hold exception to the fabric side's D pins therefore removed
       the hold check of the scan link into that latch.
     - minor (shift mode only)
     - The groups take edge-triggered registers alone, and ``rfh_top-shift-exceptions`` proves on the routed
       netlist that both exceptions end only at D pins that shifting does not select.
     - ``make rfh_top-shift-exceptions``
   * - R28
     - The top keeps a skew share that run 14 missed (61.7 ps at SS), and its share is 100 ps less the partition's
       measured skew (53.8 ps in the sign-off run of partition run 6), at most 46.2 ps, with each partition pin
       offset by the partition's insertion at each corner.
     - serious
     - Met since top run 19 by the changes of R33. The routed report offsets each pin by the partition's view at each
       corner and judges the share against the partition's sign-off skew. The late registers were behind clock gates
       (the frame table's slot gates latest). Moving late gates to earlier tree nets narrowed the tree's estimate
       (44.5 to 36.0 ps) but not the routed tree (run 16: 66.5 ps) and was dropped. Run 17 had 60.4 ps at SS and run
       18i 56.4 ps.
     - ``make rfh_top-routed-report`` (38.5 ps at SS, top run 21); ``check-flat-timing`` (40.2 ps through the
       hierarchy, top run 21; 69.0 ps, run 18i)
   * - R29
     - SRAM banks clocked about 50 ps ahead of the registers at FF gain input hold but move hold buffers to the SRAM
       read paths.
     - minor
     - Open in part. The routed report counts hold buffers on SRAM outputs apart (none on runs 15 to 19), and the
       layout check counts 11 on SRAM paths of any kind on top runs 19 and 21. The SRAM clock offset is one target for
       all banks. On top run 21 each bank's lead (39.0 to 52.2 ps at FF) lies inside the window that its measured input
       and read-path slacks allow, at least 17.2 ps from either end, and the read paths bind nowhere (record "SRAM
       clock leads on run 21"). An offset for each bank, set at the centre of its window, was not built: it needs a
       new layout from the clock tree on, and at most the 11 hold buffers (0.9 um²) could go.
     - ``make rfh_top-routed-report``, hold buffers by chain; ``make rfh_top-sram-slack`` on top run 21
   * - R30
     - A commit wraps a slot's generation from 2^17 - 1 to 0 exactly 3 cycles after the beat of a good header fill of
       that slot. The bank's branch that makes the returned line live wins over the flush, the write-back sets the
       valid bit again, and the line hits with the old frame's header once the generation comes round to 2^17 - 1,
       unless another line replaced it. S4's fix does not hold in that cycle.
     - minor (needs 131,072 commits of one slot and a one-cycle coincidence)
     - The flush wins in the cycle in which a good fill is judged: the fill entry still answers the waiters that it
       holds, and its line is neither live nor written back (Specification, section Header side). Found by reading
       the header bank against the table of requests that meet (Interface, section Where requests meet), and
       reproduced by the ``header`` bench's case ``generation_wrap_fill``.
     - ``header`` bench, case ``generation_wrap_fill`` in the default run, which moves the wrapping commit from 0 to 6
       cycles after the beat and looks the line up again once the generation is back at 2^17 - 1, passing at every
       offset
   * - R31
     - The top's chains, stitched by location before the tree, join flops on different leaf nets in 11,611 of their
       links. After the tree the hold repair ran out of buffers on them (top run 18: 1,582 ends short of hold).
     - serious (the layout could not be finished)
     - Each chain is ordered again after the tree, keeping its flops, ports and lockup latch. It prefers the next flop
       on the same leaf net, counting a change of leaf net as 15 um of extra wire (3,847 links across leaf nets).
       Grouping by leaf net alone doubled the global router's overflow (run 18b). Moving a repeater that also fed logic
       at a chain's end changed the function (run 18e), and only repeaters that serve the scan output alone are moved.
     - top runs 18b to 18i; ``make check-scan-flush`` (40 chains); the sign-off run's equivalence and crossings
       checks on run 18i
   * - R32
     - In shift mode the top counted the ``coreK_`` ports from the mean arrival of ``scan_clk`` at the top's registers,
       which shift ahead of the partitions' core side. The core inputs then needed a hold margin that functional setup
       could not give (run 18c: -20.4 ps at FF), and the slow corner, timed with the fast corner's stand-in latencies,
       padded some 1,400 core outputs.
     - serious
     - The core ports count in both modes from the partitions' core-side registers, through virtual clocks whose latency
       ``make check-core-latency`` checks against the partition's layout. The flow reads the shift constraints once for
       each corner.
     - top runs 18c and 18d (hold buffers 8.72% to 4.94%, shift hold met); ``make check-core-latency``
   * - R33
     - The top's ``clk_fab`` tree missed the top's skew share (56.9 ps at SS against 46.2 ps) and the insertion through
       the hierarchy (616.2 ps against 595 ps, top run 18j). Each frame-table slot gate drove 108 registers along the
       whole 270 um table, the tree builder hung three to five levels under it, and routing left those branches up to
       35 ps after the rest. The root multiplexer stood 250 um from the ``clk_fab`` port, which cost 159 ps before
       the tree, and the tree reached the east end over 400 um.
     - serious (limits of the specification missed)
     - The root multiplexer is placed at the centre of its loads. A clock gate whose registers lie more than 120 um
       apart gets a copy beside each group of them (67 gates, 172 copies). The tree contains no BUFx4. The ECO trims
       the latest and earliest leaves on the extracted wires by swapping each leaf buffer to another threshold voltage
       of the same cell, which changes no wire.
     - top run 19 (trials a to d in its record); ``make rfh_top-routed-report`` on top run 21: 38.5 ps at SS, 31.4 ps
       at FF, mean insertion 468.8 ps at SS
   * - R34
     - The ECO read its constraints before the extracted wires. The registers nearest the mean clock arrival, from which
       the port budgets count, were therefore chosen on other arrivals than the routed report's. Ends at the AXI data
       and compression-message inputs that the ECO timed clear of hold missed by up to 3.1 ps in shift mode at FF, and a
       hold buffer put in front of an end with too little setup missed setup by 3.5 ps.
     - minor (found before sign-off)
     - The ECO reads the parasitics first and the constraints on them, as the routed report does, repairs hold in up
       to three rounds at ends within 6 ps of a miss, and leaves an end with less than 35 ps of setup as it is.
     - trials of top run 19; run 19's routed report (hold +0.5 ps in shift mode at FF, setup +6.3 ps at SS);
       run 21's routed report (hold +0.7 ps in shift mode at FF, setup +6.3 ps at SS)
   * - R35
     - Flat timing of both levels missed hold in shift mode at FF at the partitions' scan inputs, by 23.0 ps at
       ``scan_in[1]`` into ``u_port0``'s chain 1 and 9.1 ps at ``scan_in[0]`` (top run 19), which the top's sign-off
       met. The flat session's timer launches an input port from the early clock arrival at its reference register
       and times the capturing register at its late arrival, with no credit for the clock path that both share from
       the ``scan_clk`` port through the root multiplexer. At FF in shift mode that register's arrivals are 320.2 ps
       early and 401.6 ps late, and the sign-off's timer counted the same input from 409.8 ps.
     - minor (a project check failed)
     - The top's ECO puts three buffers in front of each partition's scan input, a shift-mode path with 5 ns of
       setup (top run 21). Counting each partition's chains from the partition's registers instead (top run 20) failed
       the sign-off command's input-delay check, which holds a top's ports to the mean arrival at the top's
       registers.
     - top run 20 (sign-off FAIL, input delays in shift mode); ``check-flat-timing`` on top run 21 (hold +5.4 ps in
       shift mode at FF)
   * - R36
     - With the partitions' chains counted from the partitions' registers (R35, top run 20a), the layout flow's run
       missed hold in shift mode at FF by 7.5 ps from ``axi_arready`` to the enables of ``u_axi_request.out_address``,
       whose 18 to 35 ps of functional setup at SS left no room for a hold buffer. The path's clock latency in shift
       mode is about 100 ps longer than in functional mode, and the derates take more of it.
     - minor (found before sign-off)
     - None in the design. Leaving hold unchecked in shift mode from the functional inputs to the scan flip-flops' D
       pins, which shifting does not select, met it (top run 20) but failed the sign-off command's port-hold check,
       since those ports then had no hold check at all. The layouts of runs 19 and 21 meet these ends (+1.8 and +0.7 ps
       in shift mode at FF), and the ECO gives such ends a slower cell in front of D where a buffer does not fit (R34).
     - top run 20 (routed report, sign-off FAIL); the routed reports of top runs 19 and 21
   * - R37
     - R30 on the routed top of release 1.3, which was to be mended without a new layout.
     - minor
     - Functional ECO 1 of release 1.4 let the flush win in the cycle of a good fill's resolve. On the routed top this
       was one AND2 per header bank in front of ``line_live``, whose second input was the existing buffered copy of the
       inverted flush nearest the bank, placed in fill sites beside the registers with only the 19 changed nets
       routed again (``eco/rfh_top_eco1``). The change is part of the RTL (R30). Both levels are laid out from the
       RTL, and the ECO's scripts are not part of the build.
     - ECO run 1 (record "Top ECO 1"), its sign-off run with the frozen check against top run 21 and equivalence with
       the patched RTL synthesized again, release 1.4; on the present RTL, the ``header`` bench's case
       ``generation_wrap_fill`` (R30)
   * - S1
     - Late completions of an abandoned frame arrive after its slot was committed for a new frame, and they advance
       the new frame's watermark past rows that are not written.
     - serious
     - Completions carry the slot's generation, and those of an old generation are dropped, as are completions in the
       watermark pipeline when their slot is committed.
     - run ``watermark`` (old generation); ``header`` bench, old-generation completion; ``model-defects`` message
       ``DEFECT=1``
   * - S2
     - The top sends a partition its initial credits while the partition is still in reset. The credits are lost, and
       the port hangs once it leaves reset.
     - serious
     - The partition reports ``hub_ready`` as a level, and the top grants the port only while it is high and nothing
       of the port is outstanding.
     - runs ``reset_port`` and ``reset_fabric``; ``payload`` bench, port reset; ``model-defects`` message ``DEFECT=4``
   * - S3
     - With the planned 550 ps of ``clk_fab`` insertion, the 500 ps AXI port delays cannot be met if the budgets count
       from the clock port.
     - serious
     - Handled by rule. The budgets count from the mean clock arrival at the port registers, and the Integration
       chapter (section Clock alignment and port budgets) requires the router's registers to be aligned to it.
     - partition sign-off clocks check (port registers within 11 ps of the mean, partition run 4); the top's sign-off
       run and ``check-flat-timing`` in functional mode on top run 21 (release 1.2)
   * - S4
     - A slot's generation wraps, and a cache line tagged with the old value of the same generation hits again and
       serves a header of a frame long gone.
     - serious
     - The generation is 17 bits, and every valid bit is cleared and every fill entry's line dropped when a
       generation wraps to 0.
     - ``header`` bench, generation wrap (the generation register forced to 2^17 - 1); ``model-defects`` message
       ``DEFECT=3``, pipeline ``DEFECT=3``; no run makes 131,072 real commits
   * - R38
     - Two faults of the header side's miss handling. A port that misses on new lines of one bank in every lookup
       starved the misses of every higher-numbered port in that bank: a miss of port 5 beside a walking port 0 was
       not answered in 3,000 cycles, and of 28 such misses of ports 1 to 7, 6 were answered in 30,000 cycles. The
       checker's drain turn was the ninth position of its round-robin and moved the pointer past the stubs, and a
       bank's parked lookups were released together just after its drains, so the lowest-numbered port won each
       fill. Misses also held a port below its rate at a memory latency of 64: a stub held 4 lookups, and a bank
       served one miss at a time, so that a column of constant tiles took 80.6 ``clk_dec`` cycles a tile and raw
       tiles in new header lines 21.5.
     - serious
     - The drain turn no longer moves the stub pointer. A header fill takes about 86 cycles and a port at full rate
       asks for a tile every 17.07, so one port that misses in one bank needs 6 fills in flight and about 6 lookups in
       its stub. Three ways were weighed. Stubs of 8 alone mend the new lines but not a column, blocks or two planes.
       Six trackers in each bank with a line register each would need 48 line registers of 256 bits where 8 serve
       now, far over the 15,000 cells allowed. The design takes the third: the 8 trackers, line registers and waiter lists of the banks become 8
       fill entries that every bank shares, each reserved at the miss so that its beat always lands, with the same
       256-bit line register count as before, stubs of 8 and 3-bit entry numbers. Lines are written back one at a time
       in the order their fills returned. Two ways of choosing who takes a freed entry were weighed: releasing every
       parked lookup and letting the checker's pointer decide lets the first port granted win each time, as before,
       and a third port's grants can place the pointer there. The design gives the ports with parked lookups turns in
       round-robin order, and keeps the last free entry for the port whose turn it is, which bounds the wait to eight
       turns. Synthesized alone, the header side grows from 33,631 to 38,323 cells (1,904 more flip-flops, mostly the
       32 new stub entries), which puts the top's logic at about 51,700 cells against a limit of 94,600. Synthesis
       estimates 12 ps to spare at 937 ps for the layout, as before. The protocol models still follow one bank with a
       single tracker and do not check several fills, the turns or the ordered write-back.
     - ``header`` bench, ``walking_port`` (port 5 answered 136 cycles after acceptance with 10 fills started, the 28
       misses within 423 cycles, and beside four walking ports 144 cycles) and ``rate_new_lines``, ``rate_column``, ``rate_blocks_2x2``, ``rate_blocks_4x4`` and
       ``rate_two_planes`` (a lookup every 17.07 cycles, every answer within 86 cycles of its due cycle against 471,
       6,635, 138, 137 and 2,358 before); the top laid out from this RTL (run 24) missed setup by 27.6 ps at SS, from
       the answer register of the bank pipeline into the stubs' offer registers; with the stub's search run without
       the cycle's answer (run 26) no header path misses, and the top's sign-off fails on one input end (0.6 ps) and
       on grid vias (record "rfh_top, runs 25 to 27")
   * - R39
     - Several ports that miss the header cache on every tile fell far below one tile per 16 cycles while the channel
       was mostly idle. With each port missing on every lookup in a bank of its own, two ports took 20.05 ``clk_dec``
       cycles a tile, four 32.4 to 40.3 and eight 64.8 to 80.8, and eight ports in one bank 82.9 to 83.5. A miss holds
       a fill entry for about 86 cycles at a memory latency of 64, so eight ports at full rate hold about 40 entries
       against the 8 that all ports shared. The fill unit also took one fill every 5 cycles (0.2 a cycle against the
       0.47 that eight ports ask for), the AXI manager's fill register one every 2, and the write-back one line at a
       time, 4 cycles a line.
     - serious
     - The 8 fill entries with a line register each become 48 entries that hold only the line, the number of waiters
       and the state. A fill's beat lands in a line buffer, one for each bank and sixteen spares that all banks share,
       and each bank's writer writes the lines of its own buffer and of the spares that hold lines of its bank while
       the other banks write theirs. The waiters move out of the entries into one place for each lookup of each stub,
       which also keeps the buffer of its line once it is judged. The entries hold no generation: an entry whose slot
       is committed after its miss is joined by no further lookup, and a lookup whose slot is committed after its
       check hits no entry, so a join or a hit always pairs a lookup and a line of one generation, and the tag written
       back takes the slot's generation when the fill is judged. The fill unit's address steps become a pipeline that
       takes a fill every cycle, with the fills of one bank at most one in 4 cycles, and the AXI manager reloads its
       fill register in the cycle in which the held fill is granted. While every spare buffer is taken, waiters are
       answered ahead of new lookups, lines waiting for their write-back hold back lookups to their banks, and an
       entry whose line is written gives up its buffer and replays its remaining waiters, which then find the line in
       its bank. A beat that finds no free buffer is judged stale and its line read again. The line compare with the
       entries moves to S1, and the pick of the fill unit, the next return's entry and the next waiter to answer come
       from registers, for the layout's timing. Several ways were weighed. Forty-eight entries with a 256-bit line
       register each would add 10,240 flip-flops and a 48-way read of every line. Sixteen entries with the fill unit
       as it was gave 16.0 for two ports, 19.9 for four and 40 for eight, the last at the fill unit's rate. One buffer
       for each bank without spares kept eight ports in banks of their own at 16.0, but a beat that finds its buffer
       taken is read again, and eight ports in one bank read 4,958 fills for 1,024 lookups. Four spares with one
       writer for all of them left the testbench's ``cache`` run reading 41 fills for 29 lines, four spares with a
       writer in each bank 31, and eight spares 32 fills for 31 lines, failing that run at seeds 2, 4, 5 and 6 as
       well; sixteen read no line again at seeds 1 to 6 and at memory latencies of 30 and 100. Dropping the
       write-back of a spare's line to take a late beat, without the 4-cycle spacing, did not keep eight ports in one
       bank at their rate either (a wait of up to 499 cycles) and let a line wait 66 cycles for its write-back. The
       top's logic synthesizes to 97,322 cells and 65,064 um², against 56,632 cells and 58,954 um² before, and
       synthesis estimates the clock missed by 4 ps by the layout on a core's request pins, as before.
     - ``header`` bench, ``rate_ports_2``, ``rate_ports_4`` and ``rate_ports_8`` (every port at 17.06 to 17.07 cycles
       a lookup, 16.0 ``clk_dec`` cycles a tile, and every lookup answered within 89 cycles of its due cycle against
       a lone miss of 87; before, the longest waits were 636, 3,502 and 8,945 cycles); ``rate_one_bank`` stays a
       listed miss at 44.0 to 46.1 cycles a lookup (9,254 cycles of longest wait before, 3,820 now); the other cases
       of the ``header`` bench and the testbench's runs, ``cache`` among them
   * - R40
     - Eight ports that miss on every tile, with partitions that send each lookup as soon as the tracker takes the
       request, fell short of one tile per 16 ``clk_dec`` cycles: 17.2 to 20.2 cycles a tile with each port in a bank
       of its own, and 38.7 to 47.6 with all eight in one bank (testbench run ``header_rate`` on commit 799b395). The
       header bench had sent each lookup at its due cycle, about 5 in flight a port. With full stubs, 64 lookups met 48
       fill entries, and a miss that found none was replayed and parked. Each miss also takes S3 twice, once as a
       lookup and once for its waiter's answer, which at full rate uses 94% of its cycles, so every replay took a
       cycle that the answers needed. In one bank the fills were read at most one in 4 cycles, so that the writer,
       which takes 4 cycles a line, could keep every line, against a line every 2.1 cycles that the ports asked for.
     - serious
     - The fill entries become 64, one for each lookup that the stubs hold, so that a miss finds a free entry unless
       lines whose waiters are answered still wait for their write-back. The fills of a bank are read as they come. A
       line not written within 15 cycles of its judgment, and every line while every spare buffer is taken, is
       dropped once its waiters are answered, and its entry and buffer are freed. A line dropped part way leaves its
       index invalid. Lookups are no longer held at the checker for a write, which takes the bank hold out of the
       checker's pass. The cache then keeps every line that its writer can write within 15 cycles and reads the rest
       again when they are next looked up, which the requirements allow. Ways weighed: 64 entries alone would leave eight
       ports in one bank at its fill rate of one line in 4 cycles. Dropping only the lines that the writer had not taken, with the hold kept for the line that it writes,
       gave 16.00 in the header bench's ``rate_one_bank`` but waits of up to 110 cycles from the due cycle against
       the bound of 104, since held lookups of the one bank waited at the checker. The fill rate without the spacing
       and without drops ran the line buffers out (R39). Lines of a long burst to one bank that the writer reaches
       after 15 cycles are now read again on their next lookup, where the design before kept them. Synthesis in the
       layout flow gives the top 105,786 cells, against 101,244 before (top run 32).
     - run ``header_rate`` (16.00 ``clk_dec`` cycles a tile for every port in both loads, failing on commit 799b395);
       ``header`` bench, ``rate_ports_2``, ``rate_ports_4``, ``rate_ports_8`` and ``rate_one_bank`` (every lookup
       within 89 cycles of its due cycle; ``rate_one_bank`` was a listed miss at 44.0 to 46.1 cycles a lookup); the
       ``cache`` run's cases of full buffers and entries and the ``header`` bench's ``parked_miss``, brought to the
       rules above
