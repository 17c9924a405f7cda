Releases
========

Release 1.4
-----------

Release 1.4 is commit 09982c8 (tag ``rfh-1.4``), with the partition's run 6, the frozen top's run 21 and the shipped
top ``rfh_top_eco1`` of ECO run 1 (functional ECO 1, record "Top ECO 1"). It differs from release 1.3 by the ECO:
the patch in ``eco/``, the ECO script, the ECO's sign-off configuration with its recorded figures, and ``make signoff``,
which now signs off the partition and the shipped top. The frozen RTL, constraints and layout scripts are those of
release 1.3. A clean clone of that commit ran ``make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_CORES=14 NUM_CORES=8``
in 1 hour 52 minutes: the partition's layout (1 minute) and its sign-off run (8 minutes), the frozen top's layout (10
minutes), the ECO with its GDS and routed report (2 minutes), the shipped top's sign-off run (82 minutes) and the own
checks on the shipped top (13 minutes). The DEFs equal those of partition run 6, top run 21 and ECO run 1. It exited
with 0, and release 1.4 is signed off. The last lines of each level's run:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfh_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 398 s
   PASS  mutants      2 of 2 items passed, 789 s
           note: survivor 10 (all): ../../var/cache/rfh_rel4_build/rfh_top_eco1/source/rtl/rfh_hdr_stub.sv:192: u_header.g_stub[6].u_stub.g_entry[2].gen_value[13] stuck at 0 (Yosys's $dff, pin Q, bit 13 of 17)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfh_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The survivor's path is that of the patched copy under the clone's build folder. The shipped top's figures equal those of
ECO run 1's recording run: setup +12.8 ps and hold +7.8 ps, IR drop 1.707%, 8 cells added and 19 nets routed again
against run 21, mutants 29 of 30 (control mutants 100%). The own checks passed with the figures of ECO run 1: hit
latency 8 cycles, 0 unknown control outputs after reset, scan flush of 4 and 40 chains, hold buffers 3.93% and 3.87%,
SLVT 1.1% and 10.9%, widest channel 9.978 um, flat timing of both modes at SS and FF (worst hold +5.3 ps functional and
+4.8 ps shift at FF, setup +7.3 ps at SS), IR split 1.826%, core-port clocks 0.0 ps apart at each corner. In the same
clone, ``make handoff`` then wrote the hand-off views of the partition and the shipped top with their manifests in 85
seconds (the top's GDS equal to the ECO's), and ``make handoff HANDOFF_TOP=frozen`` those of the frozen top.

The release needs a recording run of the shipped top before it, since a release compares its figures with the record
and a run with ``--release`` cannot record: ECO run 1's whole run with ``--record`` took 1 hour 38 minutes on 12 cores
beside CI. Both runs and the ECO's work fit one session.

Release 1.3
-----------

Release 1.3 is commit ee3e1ac (tag ``rfh-1.3``), with the partition's run 6 and the top's run 21, the same layouts as
release 1.2. Since release 1.2 the commits add tests, checks and records only: the top-level testbench's ``stall`` run
checks the round-robin order of payload reads, the unit benches and the header-cache models run in CI, and ``make
rfh_top-sram-slack`` measures each SRAM's clock lead. RTL, constraints and layout scripts are those of release 1.2. A
clean clone of that commit, on a newly installed machine, ran ``make signoff SIGNOFF_RUN_ARGS=--release
SIGNOFF_CORES=14 NUM_CORES=8`` in 3 hours 37 minutes (CI ran beside it for the first 29 minutes): both layouts built
from the committed files (DEFs equal to those of partition run 6 and top run 21), the release bars of the sign-off
command on both levels, then the project's own checks. It exited with 0, and release 1.3 is signed off. The last
lines of each level's run:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfh_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1025 s
           note: survivor 10 (all): rtl/rfh_hdr_stub.sv:192: u_header.g_stub[6].u_stub.g_entry[2].gen_value[13] stuck at 0 (Yosys's $dff, pin Q, bit 13 of 17)
   SIGNOFF PASS rfh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off figures equal those of release 1.2 (table below): setup +61.8 ps and hold +4.7 ps at the partition,
setup +12.8 ps and hold +7.8 ps at the top, IR drop 0.119% and 1.707%. The top's mutant draw catches 29 of 30
(96.7%, control mutants 100%). The survivor of the payload arbiter in release 1.2 (``rfh_pay_round_robin.sv:17``) is
caught by the ``stall`` run's order check. The one left is a stuck upper bit of a stub entry's generation, which the
top-level testbench cannot reach within a run (specification, section Verification, Not covered yet). The project's
own checks gave the same lines as in release 1.2: hit latency 8 cycles, 0 unknown control outputs after reset, scan
flush of 4 and 40 chains, hold buffers 3.93% and 3.87%, SLVT 1.1% and 10.9%, widest channel 9.978 um, flat timing of
both modes at SS and FF (worst hold +5.3 ps functional and +5.4 ps shift at FF, setup +7.3 ps at SS), IR split
1.826% in all, core-port clocks 0.0 ps apart at each corner. In the same clone, ``make handoff`` then wrote the
hand-off views of both levels with their manifests.

Release 1.2
-----------

Release 1.2 is commit 016288c (tag ``rfh-1.2``), with the partition's run 6 and the top's run 21. A clean clone of
that commit ran ``make signoff SIGNOFF_RUN_ARGS=--release SIGNOFF_CORES=14 NUM_CORES=8``: both layouts built from
the committed files (DEFs equal to those of partition run 6 and top run 21), the release bars of the sign-off command
on both levels, then the project's own checks. It exited with 0, and release 1.2 is signed off. The last lines of
each level's run:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfh_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each level with the rows of ``signoff.csv`` (partition run 6, top run 21). The sign-off
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rfh_port``
     - ``rfh_top``
   * - setup slack, worst over modes and corners
     - +61.8 ps
     - +12.8 ps (functional, SS)
   * - hold slack, worst over modes and corners
     - +4.7 ps
     - +7.8 ps (functional, FF)
   * - IR drop
     - 0.119%
     - 1.707%
   * - cells at synthesis, placed
     - 18,267, 22,497
     - 47,015, 69,090
   * - DRC markers judged
     - 0
     - 0

The project's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - ``check-hit-latency``
     - pass, 8 cycles over 6 hits (limit 10)
   * - ``check-reset-x``
     - pass, 21 control signals over 788 samples, 0 unknown
   * - ``check-scan-flush``
     - pass, the partition's 4 chains and the top's 40, 0 wrong bits
   * - ``check-layout``, ``check-layout-top``
     - pass. Partition: hold buffers 3.93%, SLVT 1.1%. Top: hold buffers 3.87%, SLVT 10.9%, widest channel 9.978 um
   * - ``check-flat-timing``
     - pass. Functional: setup +7.3 ps and hold +24.8 ps at SS, hold +5.3 ps at FF. Shift: hold +26.5 ps at SS and
       +5.4 ps at FF. ``clk_fab`` insertion 494.2 ps and skew 40.2 ps at SS through the hierarchy
   * - ``check-ir-split``
     - pass, top 1.707%, partition 0.119%, 1.826% in all
   * - ``check-core-latency``
     - pass, 0.0 ps apart at SS, TT and FF in both modes (251.2, 185.0, 148.5 ps)

In the same clone, ``make handoff`` then wrote the hand-off views of both levels (GDS, LEF, Liberty at each corner from
a session of its own, netlist, SPEF and the constraints of each mode) with their manifests, in 1 minute 41 seconds.
``make rfh_top-shift-exceptions``, run on the same layout of run 21, found 79 register inputs across the APB
bridge's groups and no input that shifting selects under the shift-mode hold exceptions.

Release 1.1
-----------

Release 1.1 is commit 143e94a (tag ``rfh-1.1``), with the partition's run 6 and the top's run 19. A clean clone of
that commit built both levels with ``make`` (the top's DEF equal to run 19's), and ``make signoff
SIGNOFF_RUN_ARGS=--release SIGNOFF_CORES=14 NUM_CORES=8`` there ran the release bars of the sign-off command on both
levels and then the project's own checks. The last lines of each level's run:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfh_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures equal those that run 19's whole run recorded (setup +12.7 ps, hold +7.8 ps). The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - ``check-hit-latency``, ``check-reset-x``
     - pass
   * - ``check-scan-flush``
     - pass, the partition's 4 chains and the top's 40
   * - ``check-layout``, ``check-layout-top``
     - pass
   * - ``check-ir-split``
     - pass, top 1.707%, partition 0.119%, 1.826% in all
   * - ``check-core-latency``
     - pass, 0.0 ps apart at SS, TT and FF in both modes
   * - ``check-flat-timing``
     - fail in shift mode at FF: hold -23.0 ps at ``scan_in[1]`` into ``u_port0``'s chain 1. The other sessions pass
       (functional setup +6.4 ps and hold +24.8 ps at SS, hold +5.3 ps at FF, shift hold +8.5 ps at SS)

``make signoff`` therefore ended with a failure, and release 1.1 is not signed off. The miss is in the flat session's
launch of an input port from the early arrival of its reference register (design review R35). Run 21 puts delay in
front of the partitions' scan inputs and meets it, after this release (record "rfh_top, run 21").

Release 1.0
-----------

Release 1.0 is commit 3f31f3e (tag ``rfh-1.0``) with the records that follow it. Both levels' layouts are built from
it, the partition's run 6, rebuilt with the same figures, and the top's run 18j, and the sign-off command passes both
in their whole runs. The release bars of the sign-off command were run on
both levels with ``signoff run signoff/NAME.toml --release``, each with a folder of its own. The last lines of the
top's are these.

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

- ``rfh_top-clock-skew``. The top's registers and the partitions' pins spread 56.9 ps at SS on run 18j against the
  top's share of 46.2 ps.
- ``check-flat-timing``. The ``clk_fab`` insertion through the hierarchy is 616.2 ps at SS on run 18j against 595 ps,
  and flat timing at FF misses hold at the AXI data inputs by 0.2 ps in functional mode and 5.1 ps in shift mode.
