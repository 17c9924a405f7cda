rfh_top, runs 29 and 30: a taller logic band and registered header-side paths
==============================================================================

Run 28 (record "rfh_top, run 28") left two faults: the logic band between the partition rows was full, and setup
missed by 100.9 ps after the tree on chains that end in the header side's S3 decision and the checker's pass. Both
runs below have a band of 155.25 um in place of 122.85 um (``FLOOR_SPINE``, three M6 strap pitches more) and were
built from synthesis, run 29 on 6 threads and run 30 on 8.

Timing of a placed database was read in a session of its own (``3_place.odb``, placement parasitics, ideal clocks,
``constraints/rfh_top.func.sdc`` at SS). On run 28's taller-band trial the misses of the header side started at four
places: the buffer multiplexer ``buffer_pending[entry_buffer[p]]`` of each of the 48 fill entries ahead of the release
and the S3 join (into the 64 waiter places' buffer numbers and clock-gate enables, -76.8 ps), the line buffers'
write-back state into the checker's bank hold and from there into the stubs (-64.9 ps), ``port_ready`` into each
stub's search, and the S3 decision into the waiter places. Commit 95cb7af registers each of them: the entry keeps its
write-back state in a register, the bank hold is registered, the waiter place is written in the cycle after S3, and
the stub's search runs as if the port were ready. Run 29 placed that commit. Its only header-side misses after
placement were 45 stub ends behind the checker's ``check_seq`` register (-32.1 ps), whose wire to the westmost stub
took about 260 ps; commit 5992413 has each stub keep the sequence number of its own last offer. Run 30 is that commit
with the band of commit 50a3e91. The header bench passes with its listed miss as before, and the top's testbench
gives the same figures.

.. code-block:: text

   run 29  synthesis 97,187 cells; after the tree setup -50.7 ps, hold +1.0 ps, 6,611 hold buffers
           global route: 137 gcell edges exceed the adjusted capacity by 140 tracks; all have free tracks
           global-route parasitics, SS: WNS -189.8 ps (spare write data into bank 1's data SRAM), TNS -22,178 ps
   run 30  synthesis 98,145 cells, 27,590 registers; after the tree setup -38.7 ps (AXI input ports), hold +0.9 ps
           global route: 3,303 gcell edges exceed the adjusted capacity by 3,652 tracks; all have free tracks
           detailed route: 0 violations in 15 minutes
           extracted, before the ECO: setup -273.5 ps, hold -32.5 ps
           ECO setup repair: -231.6 ps on 742 ends to -48.2 ps on 325 ends (238 cells resized)
           after the ECO's routing and its last repair: setup -49.7 ps on 316 ends, TNS -4,794 ps

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 28 (commit c05ef1f)
     - run 30 (commit 50a3e91)
   * - logic band
     - 122.85 um
     - 155.25 um
   * - global route
     - 33,271 tracks of overflow when stopped
     - no edge short of tracks
   * - setup at SS after the tree
     - -100.9 ps, 1,631 ends after hold repair
     - -38.7 ps
   * - setup at SS, routed report
     - not reached
     - -49.7 ps (TNS -1,822.3 ps)
   * - hold, routed report
     - not reached
     - +0.7 ps func at FF, -15.8 ps shift at FF
   * - cells routed / hold buffers
     - not reached
     - 132,912 / 7,231 (3.23% of the cell area)

The ECO repairs setup by sizing alone and stops at -48.2 ps, where further steps would have cost more area than the
repair settings allow for the slack (RSZ-9933), with 190.8% of the cell area still free. The worst ends after it are
the stubs' ``lookup_if_stayed`` registers, the spare buffers' write data into the data SRAMs (clocked 72.1 ps ahead of
the registers' mean at SS) and the AXI input ports, whose setup budget at SS and minimum input delay at FF leave
little room either side. The skew of the top's ``clk_fab`` registers and the partition pins is 56.9 ps at SS against
the share that the partition's sign-off run leaves. ``rfh_top.png`` shows run 30 as routed.

A repair probe on run 30's final database, in a session of its own with the sign-off run's SS parasitics and the
functional constraints, read -45.1 ps on 127 ends and left that slack unchanged with four times the area allowance
(``area_per_period`` 40 in place of 10). The worst path starts at the checker's ``check_valid[0]`` register, crosses
the band to stub 0 (about 100 ps of wire and repeaters), runs through the stub's search for the oldest waiting entry
and ends at ``lookup_if_stayed``, whose clock arrives 68 ps earlier than the launch after the common-path credit. Sizing
cannot close it. The search could run for both values of the check's valid bit and take the result by it at the end,
as it already does for the checked entry.

Not done on run 30: that RTL change, a second ECO round, and registers on the spare write data.

Checks of run 30
----------------

The whole sign-off run of run 30 (``signoff run signoff/rfh_top.toml -j 12 --record`` on commit 50a3e91, with the
pending row for slack alone) had passed these checks when this record was written, 2 hours 15 minutes in: lock, size,
design, structure, bench (24 of 24), coverage, placement, equiv, crossings, gatesim (24 of 24), grid, rtl, mutants,
lvs and drc (3 of 3; the deck ran on 292 of the die's 1,456 windows, and 483,527 markers in 17 rules that stock blocks
break too are not judged). Its timing sessions run one at a time, about 30 minutes each, and three of six had not
started; the checks that read them (slack, corners, clocks, electrical and those after them) had no result yet.
Later in the same run, power (12 of 12), parasitics (3 of 3) and corners (11 of 11) passed, and electrical failed
(9 of 13): slew over 0.32 ns at SS on 3 pins (worst ``rebuffer18037/A`` 0.504 ns, ``_120138_/Y`` 0.488 ns) and at TT
on 1 pin, in both modes. The sign-off's timing reports read a worst setup slack of -44.9 ps in func at SS (5 ends in
the report) and hold met at every corner (+1.1 ps at FF). The slack, clocks and later checks had not ended when this
was written.

The mutant draw passed its kill rates with three survivors: the known ``!drain_last`` stuck at 1 in the checker, the
select of spare buffer 8 stuck at 0 in bank 0's writer (``rfh_hdr_fill.sv:837``), which would write that line as
zeros, and bit 2 of entry 38's buffer number inverted in the new write-back state (``rfh_hdr_fill.sv:233``), which
makes that entry's write-back state follow another buffer. No test aimed at the last two was written.

The whole run read the earlier supply sites of its configuration (50 VDD and 40 VSS bumps, for the die of runs 5 to
28). ``make rfh_top-bumps`` on run 30 gives a fifth row of VSS sites, 100 in all, which the committed configuration
now lists, and the IR check alone with them (``signoff run --only ir``) passed at 1.70% of the supply.

The own checks (``make -k checks``) pass on run 30 except ``flat-timing`` and ``ir-split``. Flat timing misses setup in
``func`` at SS (-45.1 ps), hold in ``shift`` at FF (-12.4 ps) and the ``clk_fab`` insertion through the hierarchy
(626.0 ps against 595 ps), with skew 61.8 ps against 100. ``ir-split`` reads the whole run's report and could not run
before it ended. The scan flush passes on 40 chains of the top and 4 of the partition, hold buffers are 3.23% of the
cell area, the widest channel is 9.948 um, and the hand-off views of both levels (``make handoff``) were written.
