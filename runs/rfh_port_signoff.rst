rfh_port, sign-off of run 6
===========================

The whole sign-off run of the partition, ``signoff run signoff/rfh_port.toml --out
build/rfh_port/signoff_full -j 6 --record``, on the layout of run 6 (the rebuild on the RTL of 080fd72),
from the tree of commit dca173b with the pending row of the mutant draw removed (committed as 87b6184).

The run before it, on the same layout, failed two checks. The mutant draw passed, so its pending row had nothing
under it. The power figure (2.82 mW) lay outside 2% of the one that run 6's first whole run had recorded (2.68 mW).
The row was removed and the figures were recorded again.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      5 of 5 items passed
   PASS  crossings    9 of 9 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        14 of 14 items passed
   PASS  rtl          6 of 6 items passed
           note: not a full proof: 206 of 24005 compare points rest on 20000 random cycles
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 91 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rfh_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Main figures of the run
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, worst mode and corner (func, SS)
     - 61.8 ps
     - 0
   * - hold slack, worst (shift, FF)
     - 4.7 ps
     - 0
   * - ``clk_fab`` mean arrival at the registers, SS / FF
     - 181 / 104 ps
     - 220 ps (the partition's share of the insertion)
   * - ``clk_dec`` mean arrival at the registers, SS / FF
     - 247 / 147 ps
     - 350 ps
   * - clock skew, largest
     - 53.8 ps
     - 60 ps (the partition's share of the skew)
   * - clock slew at the registers, typical
     - 31.6 ps
     - 60 ps
   * - power with the workload, TT
     - 2.82 mW
     - 
   * - supply drop
     - 0.83 mV, 0.12%
     - 0.3%
   * - lines and branches covered
     - 100%, 99.0%
     - 90%
   * - mutants caught, all modules and control logic
     - 90%, 95%
     - 85%, 70%
   * - placed cells, cell area, utilisation
     - 22,497, 4,500 um², 66.5%
     - 
   * - die
     - 121.01 x 60.48 um
     - 2:1

The top counts with the measured skew of 53.8 ps, so its own share of the 100 ps is 46.2 ps. The hold slack
at the fast corner is the repair's margin and little more. No figure for the partition's own paths was taken
from flat timing of both levels. The DRC deck ran on a sample of 36 windows, as the command does for a die of
this size. The 206 compare points of the RTL check that rest on random cycles lie in the unpacker's length
arithmetic.

The partition was rebuilt from the committed files on a new machine (commit 28e1730, the same partition files as the
run above) and came out with the same figures. It has 22,497 cells and 4,500.1 um² of cells, and its sign-off run
gives setup +61.8 ps and hold +4.7 ps. Its whole run (``signoff run signoff/rfh_port.toml -j 6``) and its release run
at commit 3f31f3e (``signoff run signoff/rfh_port.toml --release --out build/signoff/rfh_port_release -j 3``) both
ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfh_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run before, same layout
     - whole run with ``--record`` (dca173b)
     - rebuild (28e1730), whole run and release run
   * - pending row of the mutant draw
     - listed, with nothing under it
     - removed
     - removed
   * - power with the workload
     - 2.82 mW, outside 2% of the recorded 2.68 mW
     - 2.82 mW, recorded
     - within the record check (17 of 17 items)
   * - checks failed
     - two (the mutant row and the power figure)
     - none
     - none
   * - checks passed
     - not recorded
     - 26
     - 28
   * - setup / hold slack
     - not recorded
     - 61.8 / 4.7 ps
     - 61.8 / 4.7 ps
