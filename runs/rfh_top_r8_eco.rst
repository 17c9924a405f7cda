rfh_top, run 8: ECO before fill
===============================

Run 8 is run 7 with a scripted ECO on the routed database (``flow/rfh_top/eco.tcl``, the hook before
fill). From parasitics extracted from the routed wires it resizes cells for setup (151 cells resized, 143 of
them down), puts a buffer in front of each end that misses hold (4 ends), legalizes, and routes the
touched nets again in the same session.

A first try with ``repair_timing -hold`` put in 8,641 buffers and resized 4,156 cells for the four ends
that missed by at most 4.2 ps, so the hold step inserts the buffers itself and stops if more than 100
ends miss.

.. code-block:: text

   eco: 4 hold buffers
   [INFO DRT-0199]   Number of violations = 0.
   routed: func slow setup wns -97.0 ps tns -47996.2 ps, hold wns 23.7 ps tns 0.0 ps
   routed: func fast setup wns 188.4 ps tns 0.0 ps, hold wns 2.8 ps tns 0.0 ps
   routed: 18247 hold buffers, 1571.9 um2, 10.66% of the cell area

.. list-table:: Runs 7 and 8, functional mode, extracted
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - ``clk_fab`` setup, slow corner (ps)
     - -13.5
     - +5.0
   * - hold, fast corner (ps)
     - -4.2
     - +2.8
   * - ``clk_decK`` outputs, setup, slow corner (ps)
     - -97.0
     - -97.0
   * - hold buffers, share of the cell area
     - 10.70%
     - 10.66%
   * - detailed-route violations
     - 0
     - 0
   * - skew of the top's registers and the partitions' pins, slow corner (ps)
     - 64.6
     - 64.3

The ``clk_decK`` misses are the partitions' core and chain outputs (``signoff/pending``). The skew of the top's
registers and the partitions' pins is 64.3 ps at the slow corner (run 7: 64.6 ps). No sign-off run, flat timing or
IR check of run 8 is recorded.
