rfh_top, run 21: delay at the partitions' scan inputs
=====================================================

Run 21 is run 19's layout with one more step in the ECO. Flat timing of both levels had missed hold in shift mode at
FF at the partitions' scan inputs on run 19 (record "rfh_top, run 20" has the paths), and two changes of the
constraints in run 20 failed the sign-off command. Its commit is a13df8c.

Cause
-----

The flat session's timer launches an input port from the early clock arrival at its reference register and times the
capturing register at its late arrival. It gives no credit for the clock path that both share from the ``scan_clk``
port through the root multiplexer and the first levels of the tree. At FF in shift mode the reference register's
arrivals are 320.2 ps early and 401.6 ps late, and the capturing register of ``scan_in[1]`` in ``u_port0`` is clocked
at 412.0 ps late (run 20's layout). The sign-off's timer counted the same input from 409.8 ps
and met it. From the flat session on run 20's layout:

.. code-block:: text

   (scan_clk ^) r 320.2:401.6 f ---:---
    2.2  320.2 ^ u_header.u_watermarks.g_slot[1].window_value[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0  320.2 v input external delay
    0.0  400.1 v u_port0/u_tracker.response_offset[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    0.4  412.0 ^ u_port0/u_tracker.response_offset[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         -29.4   slack (VIOLATED)

Fix
---

The partitions' scan inputs are shift-mode paths with 5 ns of setup. The ECO puts three BUFx2 in front of each of the
32 partition pins (``scan_delay_*``, 96 cells, 7.0 um²), before its slew, setup and hold repairs. The layout check
counts hold buffers by their names (``hold*``, ``eco_hold*``), so these cells are not in the hold-buffer share. Counted
in, they would add 0.06% to it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 21
   * - routed setup, functional, SS
     - +6.4 ps
     - +6.3 ps
   * - routed hold, functional, FF / shift, FF
     - +6.4 / +1.8 ps
     - +6.4 / +0.7 ps
   * - flat setup and hold, functional, SS
     - +6.4 / +24.8 ps
     - +7.3 / +24.8 ps
   * - flat hold, functional, FF
     - +5.3 ps
     - +5.3 ps
   * - flat hold, shift, SS / FF
     - +8.5 / -23.0 ps
     - +26.5 / +5.4 ps
   * - ``clk_fab`` insertion and skew through the hierarchy, SS
     - 494.3 / 40.2 ps
     - 494.2 / 40.2 ps
   * - top registers and partition pins, skew SS / FF
     - 38.5 / 31.4 ps
     - 38.5 / 31.4 ps
   * - cells, area, SLVT
     - 68,994, 11,433.0 um², 10.9%
     - 69,090, 11,440.0 um², 10.9%
   * - hold buffers
     - 5,298, 3.88%
     - 5,298, 3.87%

The worst flat hold in shift mode at FF is now +5.4 ps at ``u_axi_request.out_address[3]`` from ``axi_arready``, a
top path. Flat timing ran on the parasitics of ``signoff run --only parasitics`` of this layout, and again on those of the
whole sign-off run below, with the same figures.

Sign-off
--------

The whole sign-off run, ``signoff run signoff/rfh_top.toml -j 10 --record`` from commit a13df8c, gives SIGNOFF PASS
and writes run 21's figures to ``signoff.csv``: setup +12.8 ps at SS, hold +7.8 ps at FF in functional mode and +8.7
ps in shift mode, IR drop 1.71%, no DRC marker. From its output:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1849 s
   PASS  slack        48 of 48 items passed, 1906 s
   PASS  clocks       13 of 13 items passed, 3878 s
   PASS  constrained  19 of 19 items passed, 3878 s
   PASS  sdc          31 of 31 items passed, 3879 s
   PASS  ir           2 of 2 items passed, 3941 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rfh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on run 21 pass: the scan flush (40 chains), the layout figures, the IR split (1.826% in
all), the core-port latency and flat timing (above). The hit-latency and four-state reset checks ran on the same RTL in release
1.1's ``make signoff``.

Not done: ``make signoff`` from a clean checkout of run 21's commit, and release runs of it.
