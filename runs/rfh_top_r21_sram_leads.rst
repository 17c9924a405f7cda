SRAM clock leads on run 21
==========================

The SRAM clock pins hang on the ``clk_fab`` tree after it is built, each behind a buffer, at a common target of 50 ps
ahead of the registers' mean arrival at FF (Design review, entry R29). ``make rfh_top-sram-slack`` reads the routed top
of run 21 (commit a13df8c, extracted parasitics of its routed report, functional constraints) and gives each SRAM's
lead over the registers' mean ``clk_fab`` arrival (468.7 ps at SS, 279.5 ps at FF, every tenth scan flop) and the worst
slack of its inputs and its read paths. Setup is taken at SS and hold at FF. The SRAMs have only typical timing views,
which serve both corners, so every figure on an SRAM pin is an estimate.

A bank's clock can move by the amounts that its slacks allow. An earlier clock gives its inputs hold and takes their
setup, and gives its read paths setup and takes their hold. With k the ratio of the bank's lead at SS to its lead at
FF, the lead at FF may lie between lead - min(input hold, read setup / k) and lead + min(read hold, input setup / k).

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead SS / FF (ps)
     - input setup SS (ps)
     - input hold FF (ps)
     - read setup SS (ps)
     - read hold FF (ps)
     - lead window at FF (ps)
   * - ``g_bank[0].u_bank.u_data``
     - 88.0 / 52.1
     - 38.7
     - 83.6
     - 300.3
     - 186.0
     - -31.5 to 75.0
   * - ``g_bank[0].u_bank.u_tag``
     - 75.2 / 43.9
     - 190.7
     - 47.2
     - 301.2
     - 193.8
     - -3.3 to 155.2
   * - ``g_bank[1].u_bank.u_data``
     - 88.9 / 52.2
     - 57.0
     - 97.0
     - 392.0
     - 194.1
     - -44.8 to 85.7
   * - ``g_bank[1].u_bank.u_tag``
     - 75.5 / 44.1
     - 264.9
     - 24.7
     - 312.2
     - 198.6
     - 19.4 to 198.8
   * - ``g_bank[2].u_bank.u_data``
     - 86.0 / 50.1
     - 62.5
     - 78.7
     - 382.5
     - 190.3
     - -28.6 to 86.5
   * - ``g_bank[2].u_bank.u_tag``
     - 74.8 / 43.5
     - 254.0
     - 28.3
     - 310.8
     - 196.8
     - 15.2 to 191.2
   * - ``g_bank[3].u_bank.u_data``
     - 68.8 / 45.0
     - 122.8
     - 68.1
     - 371.5
     - 192.9
     - -23.1 to 125.3
   * - ``g_bank[3].u_bank.u_tag``
     - 74.7 / 43.4
     - 145.1
     - 25.7
     - 310.0
     - 202.3
     - 17.7 to 127.7
   * - ``g_bank[4].u_bank.u_data``
     - 78.3 / 46.9
     - 125.3
     - 59.0
     - 316.1
     - 167.8
     - -12.1 to 122.0
   * - ``g_bank[4].u_bank.u_tag``
     - 76.8 / 46.2
     - 183.2
     - 38.4
     - 336.8
     - 205.4
     - 7.8 to 156.4
   * - ``g_bank[5].u_bank.u_data``
     - 69.9 / 42.8
     - 131.7
     - 47.7
     - 359.5
     - 174.7
     - -4.9 to 123.4
   * - ``g_bank[5].u_bank.u_tag``
     - 77.3 / 46.5
     - 234.9
     - 48.2
     - 333.7
     - 204.6
     - -1.7 to 187.8
   * - ``g_bank[6].u_bank.u_data``
     - 76.8 / 48.1
     - 117.4
     - 48.1
     - 426.2
     - 156.2
     - 0.0 to 121.6
   * - ``g_bank[6].u_bank.u_tag``
     - 68.9 / 45.3
     - 207.1
     - 40.7
     - 321.1
     - 196.1
     - 4.6 to 181.5
   * - ``g_bank[7].u_bank.u_data``
     - 77.4 / 48.7
     - 143.2
     - 31.3
     - 424.4
     - 158.1
     - 17.4 to 138.8
   * - ``g_bank[7].u_bank.u_tag``
     - 69.0 / 45.3
     - 202.0
     - 46.7
     - 321.8
     - 197.8
     - -1.4 to 177.9
   * - ``payload g_pair[0].g_bank[0].u_sram``
     - 72.8 / 43.6
     - 165.4
     - 26.9
     - 596.1
     - 120.8
     - 16.7 to 142.7
   * - ``payload g_pair[0].g_bank[1].u_sram``
     - 68.0 / 39.0
     - 171.5
     - 17.2
     - 539.2
     - 125.1
     - 21.8 to 137.4
   * - ``payload g_pair[1].g_bank[0].u_sram``
     - 82.5 / 50.2
     - 153.5
     - 36.2
     - 603.9
     - 117.1
     - 14.0 to 143.6
   * - ``payload g_pair[1].g_bank[1].u_sram``
     - 81.7 / 49.2
     - 148.5
     - 37.4
     - 562.1
     - 121.9
     - 11.8 to 138.6

Each bank's lead lies inside its window, at least 17.2 ps from its lower end (payload pair 0, bank 1, bound by its
input hold) and 22.9 ps from its upper end (header data bank 0, bound by its input setup). The read paths bind
nowhere: their worst setup is 300.3 ps at SS and their worst hold 117.1 ps at FF. The hold buffers on SRAM paths are 11
cells of 0.9 um² (0.01% of the top's cell area, ``make check-layout-top`` on run 21).

An offset set for each bank from these slacks (the centre of its window, between 70 and 110 ps at FF for the tag and
payload banks) was not built. It needs a new layout of the top from the clock tree on, and at most the 11 hold buffers
on SRAM paths could go. The common target stays, and this table is the measurement behind it.

Lines from the run::

   sram_slack: registers' mean clk_fab arrival 468.7 ps at SS, 279.5 ps at FF (1715 sampled)
   sram_slack: u_header.g_bank\[0\].u_bank.u_data.u_ram, fakeram_256x64, 88.0, 52.1, 38.7, 83.6, 300.3, 186.0
   sram_slack: u_payload.u_buffer.g_pair\[0\].g_bank\[1\].u_sram.u_ram, fakeram_256x128, 68.0, 39.0, 171.5, 17.2, 539.2, 125.1
