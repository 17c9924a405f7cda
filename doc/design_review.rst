Design review
=============

The plan was reviewed by working concrete cases through it against the requirements, and each row below is a case that
failed, with the change that the specification now carries.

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
     - testbench runs ``reset_dec`` and ``reset_fab``, planned
   * - R2
     - Port 2 has bursts of 10 and 7 beats outstanding when a 16-cycle ``rst_fab_n`` arrives. Its next 4-beat read
       receives the old beats, and every later tile of the port is shifted.
     - serious
     - ``rst_fab_n`` is the AXI port's ARESETn, and the integration notes require the router's port to be reset with
       it. A port reset leaves the top running, and the top drops that port's returning beats by its outstanding
       counts.
     - ``reset_fab`` and ``reset_dec`` with reads outstanding, planned
   * - R3
     - The tag SRAM has no reset, so the first lookup reads unknown tags and the hit signal is unknown. Shift mode
       writes garbage into the banks, and a line being filled at ``rst_fab_n`` is never filled.
     - serious
     - Valid bits are flip-flops cleared by reset, and the SRAM chip enables are held off in reset and in shift mode.
     - four-state reset script, ``reset_fab`` (lookup in the first cycle), ``shift_then_func``, planned
   * - R4
     - A fill for slot 3 is out when slot 3 is reprogrammed, and a new lookup that waits on the old fill is served the
       old frame's header. Writing the fields one by one leaves the slot inconsistent for about 80 cycles.
     - serious
     - Staging registers and one COMMIT per slot, which loads the count and advances a generation carried by lookups,
       fills and payload requests. A fill that returns under an old generation is not kept, and its waiters look up
       again.
     - Murphi message model (commit during a fill), ``commit_fill``, planned
   * - R5
     - A frame finished before its slot was programmed gets no completions, so its count stays 0 and every fetch waits.
       A completion far ahead of the count is dropped, and the count never passes it.
     - serious
     - The commit sets the starting count, and a 32-row window records rows ahead. A completion beyond the window is
       dropped with a sticky error and the interrupt, and the integration notes bound the write path's disorder to 32
       rows.
     - ``watermark``, planned
   * - R6
     - Core 3 waits on row 100 of slot 2, which core 5 is writing. If the wait sat in a bank, core 5's lookups to that
       bank would queue behind it and row 100 would never complete.
     - serious
     - A waiting lookup waits in its own port stub, ahead of the crossbar.
     - Murphi message model (cross-port dependency), ``cross_port``, planned
   * - R7
     - The payload SRAMs are single-ported and a beat needs a bank pair, so an AXI write and a spine read collide on a
       pair. A fixed map gives 67 to 77% channel use, and 50% with two ports in phase, against the 90% goal.
     - serious
     - A port's beats alternate pairs, the spine reads first and prefers a port whose next beat is in the free pair,
       and a two-beat skid buffer takes a colliding beat so that ``axi_rready`` can come from a register.
     - ``workload``, ``FIGURE channel_busy_pct`` at least 90, planned
   * - R8
     - Port 1 hits bank 3 while port 6's fill writes its four words there. The hit waits up to 4 cycles, giving 12
       against the limit of 10.
     - minor
     - A line register in each bank answers lookups to the returning line, and the line is written only in cycles in
       which no lookup uses the bank.
     - header hit latency script with fills in progress, planned
   * - R9
     - At depth 12 the Gray pointer wraps from 23 to 0 and changes three bits at once, so a synchronizer can see a value
       that was never written.
     - minor
     - Any depth from 8 to 16 uses a pointer code of length ``2 * PIXEL_FIFO_DEPTH`` that changes one bit at every
       step, the wrap included.
     - pixel FIFO code script, every testbench run at the chosen depth, planned
   * - R10
     - The 1,432 SRAM input pins each need 50 ps of hold. Balanced with their registers, each is about 27 to 32 ps
       short at FF, which takes more than 2,900 buffers and breaks the top's 10% budget.
     - serious
     - The SRAM clock pins form their own skew group about 50 ps ahead of the registers that drive them at FF.
     - hold-buffer split script, planned
   * - R11
     - The given SRAM powers reach 5 to 11 W/mm² over the banks, and the drop over the SRAM columns comes to 2.2 to
       3.1% with bump-sized feeds, above the 2.0% first planned for the top.
     - serious (estimate)
     - Denser M7 to M9 straps and feeds over the spine, and a split of 2.2% at the top and 0.3% in the partition.
     - IR split script and the sign-off IR check at both levels with the bump sites as sources, planned
   * - R12
     - In shift mode the top's registers get ``scan_clk`` through the 550 ps ``clk_fab`` tree while a partition's hub
       side got it from its own pin and multiplexer, about 150 ps apart. The ``hub_`` paths keep their hold checks in
       shift mode and miss by about 110 ps.
     - serious
     - The partition has no ``clk_fab`` multiplexer, and the top's root multiplexer drives ``scan_clk`` down the same
       tree. Crossing hold exceptions are written by register group in shift mode too.
     - flat timing script in shift mode at FF, planned
   * - R13
     - A partition that closes with 70 ps of internal skew, copied eight times, plus 30 ps between its pins spends the
       whole 100 ps.
     - minor
     - 60 ps inside the partition and 40 ps at the top over its own registers and the partition pins.
     - skew and insertion script on each level and flat, planned
   * - S1
     - Late completions of an abandoned frame arrive after its slot was committed for a new frame, and they advance
       the new frame's watermark past rows that are not written.
     - serious
     - Completions carry the slot's generation, and those of an old generation are dropped.
     - ``watermark`` (old-generation completions after a commit), Murphi message model, planned
   * - S2
     - The top sends a partition its initial credits while the partition is still in reset, so the credits are lost and
       the port hangs once it leaves reset.
     - serious
     - The partition reports ``hub_ready`` as a level, and the top grants the port only while it is high and nothing
       of the port is outstanding.
     - ``reset_dec`` and ``reset_fab``, planned
   * - S3
     - With about 550 ps of ``clk_fab`` insertion, the 500 ps AXI port delays cannot be met if the budgets count from
       the clock port.
     - serious
     - Handled by rule. The budgets count from the mean clock arrival at the port registers, and the integration
       notes require the router's registers to be aligned to it.
     - sign-off port-budget check, flat timing script, planned
   * - S4
     - A slot's generation wraps, and a cache line tagged with the old value of the same generation hits again and
       serves a header of a frame long gone.
     - serious
     - The generation is 17 bits, and every valid bit and line register is cleared when a generation wraps to 0.
     - ``generation_wrap``, planned
