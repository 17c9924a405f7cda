# Reference-frame fetch hub

The hub returns reference pixels to the eight decoder cores of an 8K video decoder. Reference frames lie in
LPDDR5X as losslessly compressed 16x16 tiles of 10-bit samples. Each core owns one port partition
(`rfh_port`, hardened once and placed eight times), which takes the core's block requests, looks the tile
headers up in the shared header cache, fetches and unpacks the payload, rebuilds the rows and returns
them on the core's clock. The top (`rfh_top`) holds the header cache (8 data and 8 tag SRAMs), the 16 KB
payload buffer (4 SRAMs), the 256-bit AXI4 read manager, the frame table on APB and the watermarks. The
design is in ASAP7 with a 1.067 GHz fabric clock (`clk_fab`, 0.937 ns), eight core clocks (`clk_dec0` to
`clk_dec7`, 1.0 ns), an APB clock (`pclk`) and a scan clock (`scan_clk`), in two modes, `func` and `shift`.

![routed top](runs/rfh_top.png)

The routed top `rfh_top` of run 19, eight partitions around the SRAM spine (`make rfh_top-routed-picture`). The
routed partition is `runs/rfh_port.png` (run 6, `make rfh_port-picture`).

**Not signed off.** The sign-off command passes both levels: the partition `rfh_port` with SIGNOFF PASS on 28
checks (whole run and release run), and the top `rfh_top` with SIGNOFF PASS on 29 checks on run 19 in its whole run with
`--record` (`runs/rfh_top_signoff.rst`, commit 6abc0ae). Run 19 rebuilt the top's clock tree: the skew of the top's
registers and the partitions' pins is now 38.5 ps at SS against the top's share of 46.2 ps (run 18j: 56.9 ps), and the
`clk_fab` insertion through the hierarchy 494.3 ps against 595 ps (616.2 ps). One of the project's own checks still
fails, so the design is not signed off: flat timing of both levels misses hold in shift mode at FF at the partitions'
scan inputs (-23.0 ps at `u_port0`'s chain 1, -9.1 ps at its chain 0), which the top's sign-off meets. It is the row
of `signoff/pending`, and `make signoff` ends with a failure for it. Release 1.0 (commit 3f31f3e, run 18j) is the
last release; run 19 has no release run.

## Targets and results

Every figure names its run. The partition's figures come from its run 6 layout (rebuilt unchanged from the committed
files) and the top's from run 19 at commit 6abc0ae (`runs/rfh_top_r19_clock_tree.rst`).
Sources are the sign-off runs (`runs/rfh_port_signoff.rst`, `runs/rfh_top_signoff.rst`), the routed reports
(`make rfh_port-report`, `make rfh_top-routed-report`, both corners in one session), flat timing of both levels
(`make check-flat-timing`, the sign-off runs' netlists and parasitics) and the own checks.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS with 5% OCV, both modes, partition | slack >= 0 | +61.8 ps | partition sign-off |
| hold at SS and FF, both modes, partition | slack >= 0 | +4.7 ps | partition sign-off |
| setup at SS, both modes, top | slack >= 0 | +12.7 ps (routed report +6.4 ps) | top run 19 |
| hold at SS, TT and FF, both modes, top | slack >= 0 | +7.8 ps (routed report +1.8 ps, shift mode at FF) | top run 19 |
| setup and hold, flat, `func` and `shift`, SS and FF | slack >= 0 | func SS: setup +6.4 ps, hold +24.8 ps; func FF: hold +5.3 ps; shift SS: hold +8.5 ps; shift FF: hold -23.0 ps (the partitions' scan inputs, see below) | top run 19, flat |
| `clk_fab` insertion through the hierarchy | 595 ps | 494.3 ps at SS (run 18j: 616.2 ps) | top run 19, flat |
| `clk_fab` skew through the hierarchy | 100 ps (partition 53.8 ps, top 46.2 ps) | 40.2 ps at SS, 41.9 ps at FF; top registers and partition pins 38.5 ps at SS, 31.4 ps at FF (run 18j: 56.9 ps at SS) | top run 19, flat and routed report |
| `clk_dec` insertion and skew | 350 ps, 80 ps | 291.3 to 302.3 ps, 6.0 ps at SS | top run 19, flat |
| core-port clocks against the partition's layout, both modes | 5 ps | 0.0 ps at SS, TT and FF (251.2, 185.0, 148.5 ps) | `make check-core-latency` |
| hold buffers, partition / top | 8% / 10% of cell area | 3.93% / 3.88% (top run 18j: 5.17%, run 17: 11.99%) | partition run 6 / top run 19 |
| SLVT share, partition / top | 32% of cells | 1.1% / 10.9% | partition run 6 / top run 19 |
| IR drop, partition share / top share / sum | 0.3% / 2.2% / 2.5% | 0.12% / VDD 1.68%, VSS 1.71% / 1.83% | sign-off runs, `make check-ir-split` |
| crossings bounded | 0.937 ns | 0.937 ns, every crossing (sdc and constrained checks) | sign-off runs |
| channels between partitions | 10 um | 9.978 um widest | top run 19, `make check-layout-top` |
| partition outline, top die | 7,320 um² (goal) | 121.01 x 60.48 um = 7,318.9 um²; top 518.40 x 248.13 um | partition run 6, top runs 5 to 19 |
| DRC, LVS | clean | partition: 0 markers, LVS passed; top: 0 markers, LVS passed | sign-off runs (top run 19) |
| one port, cycles of the slower clock per tile | 16 | 16.00 | bench `tile_rate` |
| channel busy, all eight ports | 90% | 100% | bench `workload` |
| header hit latency | 10 cycles | 8 cycles | `make check-hit-latency` |
| no control output unknown after reset | 0 | 0 | `make check-reset-x` |
| scan chains flushed, routed netlists | all | partition 4 chains, top 40 chains, 0 wrong bits | `make check-scan-flush`, top run 19 |
| cells, partition / top own (sign-off limit twice the planned size) | 36,600 / 94,600 | 18,267 / 47,043 (synthesis); routed 8 x 22,497 in the partitions and 68,994 at the top, 248,970 in all | `runs/synthesis.rst`, top run 19 |

## What is closed and what is open

Closed, besides the RTL of both levels at full size, the reference model, the testbench, CI and the partition's
layout and sign-off:
- The top's share of the `clk_fab` skew and the insertion through the hierarchy (run 19, design review R33). The root
  multiplexer stands at the centre of its loads, the 67 clock gates whose registers lay more than 120 um apart have
  a copy beside each group of them, the tree is built without BUFx4, and the ECO trims the latest and earliest
  leaves by the threshold of the same cell. The top's registers and the partitions' pins spread 38.5 ps at SS and
  31.4 ps at FF against 46.2 ps, and the latest register of the hierarchy is at 494.3 ps against 595 ps. Flat timing
  at FF in functional mode now meets hold at the AXI data inputs (+5.3 ps; run 18j: -0.2 ps).
- The payload take is registered beside the arbiter (run 14: -125.6 ps at SS on the arbitration loop). A port reset
  one cycle before, in and after the grant is tested in the payload bench and the top bench.
- The core ports are timed in both modes against virtual clocks at the partitions' registers, whose latency
  `make check-core-latency` holds to the partition's layout at each corner.
- Each partition's `scan_clk` pin hangs on the `clk_fab` tree through a clock gate. The core ports' hold in shift mode
  is met at every corner, and the scan flush passes on 40 chains.
- Hold buffers take 3.88% of the top's cell area against 10% (run 17: 11.99%). The chains are ordered again after the
  tree, so that fewer links cross between leaf nets, and the flow times shift mode at each corner with that corner's
  own clock latencies.
- The ECO reads its constraints on the extracted wires, repairs hold with both modes loaded, leaves ends with too
  little setup for a buffer to a slower cell in front of D, and sizes the repeaters of `scan_mode`, which no repair
  sees under case analysis (design review R34).
- The shift-mode false paths of the APB bridge are proved by `make rfh_top-shift-exceptions` (79 register inputs on
  run 19).
- The tag banks have their own connection to the mesh and a grid of their own (run 14: 6.37% on VSS, run 19: 1.71%).
- Mutants that survived run 14's draws have better tests (test plan in the specification, section Verification). The
  sign-off runs' draws still name two survivors in the top-level testbench, whose cases the unit benches check.

Open:
- Flat timing in shift mode at FF misses hold at the partitions' scan inputs: `scan_in[1]` into `u_port0`'s chain 1 by
  23.0 ps and `scan_in[0]` into its chain 0 by 9.1 ps (run 19). The top's sign-off meets these paths. Both count the
  input's budget from the mean arrival of `scan_clk`, but flat timing takes the mean over the registers of both
  levels and the top's sign-off over the top's own registers: at FF in shift mode the input delay starts at 319.2 ps
  in the flat session and at 409.8 ps in the sign-off run's. Either more hold delay on the partitions' scan inputs or a budget counted from the
  registers that each port serves, as the integration notes define it, would meet both; neither is done.
- SRAM clock offsets (design review P3). The banks are clocked 46.4 ps ahead of the registers' mean at FF and 76.6 ps
  at SS by one figure (run 19). Hold buffers on SRAM paths are counted (11 on run 19), and the offset by each bank's
  measured slack is not done.
- A commit that wraps a slot's generation exactly 3 cycles after the beat of a header fill of that slot keeps the
  fill's line (design review R30). The RTL is frozen, and no test covers that cycle.
- The Murphi models answer waiters all at once and leave out the 15-cycle write-back bound. They are smaller than
  the design (two ports, one bank).
- Release 1.0 (`runs/release.rst`) is commit 3f31f3e with run 18j. Run 19 has no release run of the top. The
  partition's release run at commit 557cd1b gives SIGNOFF PASS (28 checks); its layout is unchanged since release 1.0.
- `make signoff` was not run from a clean checkout of run 19's commit. A clean clone built both levels with `make` from
  commit 557cd1b; moved to 6abc0ae, it ran the top's last stage again and gave the same routed report as this build,
  and `make handoff` there wrote every view of both levels with their manifests.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface (ports, formats, registers), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `rfh_pkg.sv` holds the shared sizes |
| `sim/` | simulation models of the SRAMs (the 64x28 tag SRAM has no kit model) |
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `formal/` | Murphi models of the header-cache fill and watermark protocol (`make model`) |
| `tests/` | unit benches, own check inputs, test vectors (`tests/cases/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`), in ps and fF |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks for each level, and the own checks' make rules |
| `scripts/` | layout checks, reports, pictures, CI steps |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, a record of each run that decided something, sign-off figures, layout pictures |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` for versions and which tool runs each step |

## Tools

The flow needs the installed synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys,
Verilator, and the machine's sign-off command `signoff`, which is the project's sign-off. `make model`
also needs rumur (Debian package).

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of CI: installs what it needs and runs `make ci` |
| `make ci` | sign-off of the lock, design description, testbench, coverage and mutants; the partition's flow through placement; equivalence of its placed netlist with the RTL; the early sign-off of both levels; the floorplan and scan check. Prints `N passed, N failed` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the own checks |
| `make handoff` | the hand-off views of both levels in `build/handoff/` with a manifest each (integration notes, section Hand-off views) |
| `make checks`, `make checks-bad` | the own checks (hit latency, four-state reset, scan flush, layout figures, flat timing, IR split, core-port latency), and each on a bad input |
| `make rfh_top-shift-exceptions`, `make rfh_port-shift-exceptions` | proofs that the shift-mode hold exceptions inside `scan_clk` end only at inputs that shifting does not select |
| `make model` | both Murphi models (outside CI) |
| `make rfh_port-route`, `make rfh_top-place`, ... | single stages of a level (see `tools/README.rst`) |

`build/` holds every result and is never committed. It can be a link to a folder elsewhere.
