rfh_top, run 20: shift-mode budgets of the partitions' chains, functional inputs at the scan flip-flops (failed)
==================================================================================================================

Run 19 passed the sign-off command, but flat timing of both levels (``make check-flat-timing``, the sign-off runs'
netlists and parasitics) missed hold in shift mode at FF at the partitions' scan inputs. Run 20 changes only the shift
constraints. The top's flow ran again from the clock tree stage, which reads them. Its commit is 871bcd3. Commit
d3c3e4a, which leaves the functional inputs' exception out of a netlist without scan flip-flops, rebuilt the same
layout (the same DEF). The sign-off command failed both changes, and run 19's constraints and layout were taken
back, with a flat session counting the scan ports from the top's registers (section Outcome).

Failing paths (run 19)
----------------------

From ``build/checks/flat_timing/shift.FF.log`` on run 19:

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by scan_clk)
   Endpoint: u_port0/u_tracker.response_offset[10]$_DFF_P_
    319.2  319.2   clock network delay (propagated)
      0.0  319.2 v input external delay
            397.1   data arrival time
    402.5  402.5   clock network delay (propagated)
            420.1   data required time
           -23.0   slack (VIOLATED)

   Startpoint: scan_in[0] (input port clocked by scan_clk)
   Endpoint: u_port0/u_request_fifo.entries[19]$_DFF_P_
           -9.1   slack (VIOLATED)

Diagnosis
---------

The shift constraints timed every input against ``scan_clk`` at its mean arrival (``at_mean_arrival``). That mean is
taken over the registers of the session. In the top's sign-off run these are the top's 17,076 registers (409.8 ps at
FF), and in the flat session the registers of both levels, most of them in the partitions (319.2 ps). The two sessions
therefore gave the same port budgets 90.6 ps apart. Neither counted from the registers that the port serves, as the
integration notes define the budget (section Clock alignment and port budgets). Chain 0 of a partition shifts on its
``clk_dec`` tree, and chains 1 to 3 on its ``clk_fab`` tree.

Changes
-------

- ``constraints/rfh_top.shift.sdc``: ``scan_in[4K]`` and ``scan_out[4K]`` count from ``scan_clk_decK_inside``, the
  virtual clock of the core side (the arrival at the partition's ``clk_dec`` pin plus its mean ``clk_dec``
  insertion). ``scan_in`` and ``scan_out`` bits 4K+1 to 4K+3 count from a new virtual clock ``scan_clk_fabK_inside``,
  whose latency is the arrival of ``scan_clk`` at the partition's ``clk_fab`` pin plus the partition's mean
  ``clk_fab`` insertion (183.1 ps at SS, 132.6 ps at TT, 105.0 ps at FF, partition run 6). Both sessions now give
  these ports the same budget. ``make check-core-latency`` holds the new figures to the partition's layout within
  5 ps, and fails on the shift constraints with the SS figure 10 ps high.
- The flow's first run with these budgets (run 20a) met the partitions' scan inputs, but its routed report missed
  hold in shift mode at FF by 7.5 ps from ``axi_arready`` to the enables of ``u_axi_request.out_address`` (five
  ends, -7.5 to -2.1 ps), with 18.4 to 34.5 ps of functional setup at SS, too little for a hold buffer. No size or
  threshold of the cell in front of D helped. These are D pins, which shifting does not select, and the path's clock
  latency in shift mode is about 100 ps longer than in functional mode, so the derates take more of it. In shift
  mode hold is now not checked from the functional inputs (``axi_``, ``cmp_``, ``apb_``) to the D pins of the
  top's scan flip-flops. Setup from these inputs stays timed, and so does hold at every other register input.
  ``make rfh_top-shift-exceptions`` proves on the routed netlist that every D pin that these paths reach (383 on run
  20) belongs to a scan flip-flop whose SE follows ``scan_en``. With the SE pin of ``out_address[28]`` tied low it
  fails on that pin.

Before and after
----------------

The figures come from the routed report (``make rfh_top-routed-report``) and flat timing (``make
check-flat-timing``, on the parasitics of ``signoff run --only timing`` of this layout).

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (6abc0ae)
     - run 20a (budgets only)
     - run 20 (871bcd3)
   * - routed setup, functional, SS
     - +6.4 ps
     - +3.5 ps
     - +24.4 ps
   * - routed hold, functional, FF
     - +6.4 ps
     - +6.6 ps
     - +5.4 ps
   * - routed hold, shift, FF
     - +1.8 ps
     - -7.5 ps (``out_address`` enables)
     - +7.2 ps
   * - flat hold, shift, FF
     - -23.0 ps (``scan_in[1]``)
     - not run
     - +5.5 ps
   * - flat hold, shift, SS
     - +8.5 ps
     - not run
     - +26.5 ps
   * - flat setup and hold, functional, SS
     - +6.4 / +24.8 ps
     - not run
     - +29.6 / +0.7 ps
   * - flat hold, functional, FF
     - +5.3 ps
     - not run
     - +5.4 ps
   * - ``clk_fab`` insertion and skew through the hierarchy, SS (flat)
     - 494.3 / 40.2 ps
     - not run
     - 491.4 / 36.8 ps
   * - top registers and partition pins, skew SS / FF (share 46.2 ps)
     - 38.5 / 31.4 ps
     - 37.4 / 32.3 ps
     - 38.8 / 31.4 ps
   * - hold buffers (share of cell area)
     - 3.88%
     - 3.86%
     - 2.60% (3,530 cells, 293.0 um²)
   * - cells, SLVT share
     - 68,994, 10.9%
     - 68,977, 11.0%
     - 67,179, 11.3%
   * - global-route overflow
     - 155 tracks, 1 edge short
     - not read
     - 475 tracks on 451 edges, none short
   * - detailed-route violations
     - 0
     - 0
     - 0

From run 20a to run 20 the hold buffers fell in every class of the routed report: at partition pins and ports from
971 to 332, at scan inputs from 2,863 to 2,146, and elsewhere from 1,474 to 1,051. The first follows from the
exception, since the CTS stage's repairs read the shift constraints. The others were not traced to a cause. The
worst flat hold in functional mode at SS was +0.7 ps, from ``cmp_gen[0]`` to
``u_header.u_watermarks.message_gen[0]``.

Outcome
-------

The whole sign-off run of this layout (``signoff run signoff/rfh_top.toml -j 7 --record``, commit 9e8577e) passed
timing, DRC, LVS, IR and the clock checks, and failed two checks of the constraints. It was stopped before its last
checks, and it wrote no record. From its output:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 2344 s
   PASS  clocks       13 of 13 items passed, 4721 s
   PASS  exceptions   3 of 3 items passed, 4722 s
   FAIL  constrained  18 of 19 items passed, 4722 s
           fail port_hold: 340 ports are timed against a clock for setup, with hold cut (give an asynchronous one a
           set_max_delay): apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 335 more
   FAIL  sdc          29 of 31 items passed, 4724 s
           fail input_delay/shift: scan_in[10], scan_in[11], scan_in[9]: [0.01164, 5.012] ns against the mean clock
           arrival at SS (min at most 0, max at least 5); ...

The command holds the budgets of a top's ports to the mean clock arrival at the top's own registers, so a port may
not count from a later reference, and every port that is timed for setup must keep a hold check. Neither change can
stand, and the shift constraints are those of run 19 again (commit 143e94a). The functional inputs keep their hold
checks in shift mode, which run 19's layout meets (+1.8 ps at FF, ``u_axi_request.out_address`` enables).

The diagnosis above was also wrong. Taken over the top's registers alone in the flat session, the reference moved
from 319.2 to 320.2 ps, and flat timing still missed ``scan_in[1]`` by 29.4 ps on this layout. The flat session's
timer launches the port from the early arrival at the reference register and times the capturing register late,
with no credit for the clock path that both share. At FF in shift mode the reference register's arrivals are:

.. code-block:: text

   (scan_clk ^) r 320.2:401.6 f ---:---

The sign-off's timer counted the same input from 409.8 ps on run 19. Run 19's layout was rebuilt from commit 143e94a
in a clean clone, and its release run is recorded in "Releases".

Not done: a third layout change for the ``out_address`` enables, since run 19 meets them without one.
