rfh_top, run 6: first detailed route
====================================

Run 6 keeps run 5's floorplan and changes the placement and repair settings. It is the first run of the
top that was routed in detail and streamed to GDS.

Changes
-------

- Global placement weights late nets up to twice the default (``-timing_driven_net_weight_max 10``).
- Every repair goes on to the ends within reach once the worst end is out of reach, and pays area for
  period at ten times the default rate, since the core has 2.7 times the cells' area free
  (a setting of the router's repairs in the placement and tree hooks).

Results
-------

.. list-table:: Runs 5 and 6, slow corner
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - setup after placement (ps), failing ends
     - -317.1, 163
     - -301.3, 74
   * - setup after the tree (ps), TNS (ps), failing ends
     - -346.3, -36,587, 315
     - -344.3, -22,105, 139
   * - hold buffers after the tree
     - 15,933
     - 16,558
   * - global routing, tracks over adjusted capacity
     - 76
     - 45
   * - setup on the global routes (ps), TNS (ps)
     - not measured
     - -296.8, -83,624

Detailed routing took 47 seconds on eight threads and left 11 violations after 18 rounds, all M4 spacing at the seams
of stacked SRAMs, where the lowest pin of the upper bank stands next to the lower bank's obstruction:

.. code-block:: text

   violation type: Metal Spacing  srcs: net:_018402_ inst:u_header.g_bank\[3\].u_bank.u_data.u_ram  bbox = (158.1820, 124.0800) - (158.2060, 124.1280) on Layer M4

Nine are at the tag stack and two at data columns. The next run parts the stacked banks.

On the global routes the worst setup paths are two one-cycle loops that cross the die twice: the payload
arbitration (a stub's request registers, the single round-robin arbiter, the take back into every stub)
at -297 ps, and the single watermark check (``u_header.u_checker.check_slot`` to the eight header stubs'
state registers) at about -250 ps. Placement and repair settings do not close them. Each needs a register
between its single unit and the stubs, which is an RTL change.

Not done: the routed report, the layout checks and the sign-off run of this run's layout.
