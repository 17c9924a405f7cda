Release 1.0
===========

Release 1.0 is commit 3f31f3e with the records that follow it. Its ``make signoff`` gives the figures of the README:
both levels' layouts are built from it (the partition's run 6, rebuilt with the same figures, and the top's run 18j),
and the sign-off command passes both in their whole runs. The release bars of the sign-off command were run on both
levels with ``signoff run signoff/NAME.toml --release``, each with a folder of its own. The last lines of the top's:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - level
     - release run
     - verdict
   * - ``rfh_port``
     - ``--release --out build/signoff/rfh_port_release -j 3``, commit 3f31f3e
     - SIGNOFF PASS, 28 checks passed
   * - ``rfh_top``
     - ``--release --out build/signoff/rfh_top_release -j 5``, commit 3f31f3e
     - SIGNOFF PASS, 30 checks passed (its record check compares the figures of the whole run with ``--record``)

The release is not signed off as a whole, since two of the project's own checks fail. Both stay open in
``signoff/pending``:

- ``rfh_top-clock-skew``: the top's registers and the partitions' pins spread 56.9 ps at SS against the top's share
  of 46.2 ps.
- ``check-flat-timing``: ``clk_fab`` insertion through the hierarchy is 616.2 ps at SS against 595 ps, and flat timing
  at FF misses hold at the AXI data inputs by 0.2 ps in functional mode and 5.1 ps in shift mode.
