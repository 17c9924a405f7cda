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

The routed top `rfh_top` of run 17, eight partitions around the SRAM spine, M4 to M7 with the grid's straps
(`make rfh_top-routed-picture`). The routed partition is `runs/rfh_port.png` (run 6, `make rfh_port-picture`).

**Not signed off.** The partition `rfh_port` passes the sign-off command on the present limits (SIGNOFF PASS,
28 checks, its run 6 layout unchanged). The top `rfh_top` was laid out again after the first full pass (runs 15
to 17) and run whole through the sign-off command with `--record` on run 17 (`runs/rfh_top_signoff.rst`):
when this README was written the run had passed 19 checks (lock, size, structure, design, bench, coverage,
equivalence, crossings, gate simulation, mutants, rtl, placement, grid, power, LVS, parasitics, electrical,
corners, DRC), failed slack on the `coreK_` inputs' hold in shift mode (9.7 ps at FF, 1.2 ps at TT), and was still running its
timing audits and the VSS drop. Its shift constraints set a source latency on ports, which the sdc check refuses
(seen in the early run of 1099d9c in CI), so the run cannot pass; the constraints are mended in 379845f. The top is not signed off. Every failing or
unfinished item is a row in `signoff/pending`.

The RTL was frozen at 080fd72. Two changes of the top followed, each with its reason from run 14's reports
(specification, section RTL freeze): the payload take is registered beside the arbiter (run 14: `clk_fab` setup
-125.6 ps at SS on the arbitration loop), and each partition's `scan_clk` pin is driven from the `clk_fab` tree
through a clock gate (run 14: core outputs of partitions 0 and 4 short of hold by 166.1 ps in shift mode). The
partition is unchanged.

## Targets and results

Figures name the run that made them. Partition figures are from its sign-off run on run 6's layout, repeated on
the present limits. Top figures are from run 17 (`runs/rfh_top_r17_final.rst`, commit 1099d9c's files), by the
routed report (`make rfh_top-routed-report`, both corners in one session), flat timing of both levels
(`make check-flat-timing`, the sign-off run's netlists and parasitics) and the top's sign-off run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS with 5% OCV, both modes, partition | slack >= 0 | +61.8 ps | rfh_port sign-off |
| hold at SS and FF, both modes, partition | slack >= 0 | +4.7 ps | rfh_port sign-off |
| setup at SS, `clk_fab`, top | slack >= 0 | +3.4 ps (run 14: -125.6 ps on the payload arbitration) | top run 17, routed report |
| setup and hold, flat, `func` | slack >= 0 | SS: setup +14.6 ps, hold +18.5 ps; FF: setup +183.3 ps, hold +1.9 ps | top run 17, flat |
| hold, flat, `shift` | slack >= 0 | -30.1 ps at SS, -28.8 ps at FF (core inputs into the partitions' clk_dec side) | top run 17, flat |
| `clk_fab` insertion through the hierarchy | 595 ps | 617.7 ps at SS (frame table slot 25, a gated branch) | top run 17, flat |
| `clk_fab` skew through the hierarchy | 100 ps (partition 53.8 ps, top 46.2 ps) | 74.3 ps at SS, 51.9 ps at FF; top registers and partition pins 60.4 ps at SS, 48.7 ps at FF, over the top's share | top run 17, flat and routed report |
| `clk_dec` insertion and skew | 350 ps, 80 ps | 302.2 ps, 6.0 ps at SS through the hierarchy | top run 17, flat |
| core-port clocks against the partition's layout | 5 ps | 0.0 ps at SS, TT and FF (251.2, 185.0, 148.5 ps) | `make check-core-latency` |
| hold buffers, partition / top | 8% / 10% of cell area | 3.93% / 11.99% | partition run 6 / top run 17 |
| SLVT share, partition / top | 32% of cells | 1.1% / 12.4% | partition run 6 / top run 17 |
| IR drop, partition share / top share / sum | 0.3% / 2.2% / 2.5% | 0.12% / VDD 1.68%, VSS not measured when written (1.73% by the sign-off recipe before routing) / VDD 1.80%; run 14: 6.37% VSS | rfh_port sign-off / top run 17 sign-off / `make check-ir-split` |
| crossings bounded | 0.937 ns | 0.937 ns, every crossing (sdc and constrained checks) | rfh_port sign-off |
| channels between partitions | 10 um | 9.978 um widest | top run 17, `make check-layout-top` |
| partition outline, top die | 7,320 um² (goal) | 121.01 x 60.48 um = 7,318.9 um²; top 518.40 x 248.13 um | partition run 6, top runs 5 to 17 |
| DRC, LVS, partition | clean | 0 markers judged, LVS passed | rfh_port sign-off |
| one port, cycles of the slower clock per tile | 16 | 16.00 | bench `tile_rate` |
| channel busy, all eight ports | 90% | 100% | bench `workload` |
| header hit latency | 10 cycles | 8 cycles | `make check-hit-latency` |
| no control output unknown after reset | 0 | 0 | `make check-reset-x` |
| scan chains flushed, routed netlists | all | partition 4 chains, top 40 chains, 0 wrong bits | `make check-scan-flush`, top run 17 |
| cells, partition / top own (sign-off limit twice the planned size) | 36,600 / 94,600 | 18,267 / 47,043 (synthesis); routed 8 x 22,497 in the partitions and 82,558 at the top, 262,534 in all | `runs/synthesis.rst`, top run 17 |

## What is closed and what is open

Closed: the RTL of both levels at full size, the reference model and the twelve-run testbench, CI (8 steps, about
31 minutes in a clean clone of 379845f), the Murphi models of the fill and watermark protocol (`make model`), the
partition's layout and its sign-off on the present limits, and for the top after the first full pass:
- the payload arbitration: the take is registered beside the arbiter, and `clk_fab` setup is met at SS (+3.4 ps
  routed, +14.6 ps flat; run 14: -125.6 ps); the port reset one cycle before, in and after the grant is tested in
  the payload bench and the top bench;
- the core ports: timed against virtual clocks at the partitions' registers, with the partition's insertion at
  each corner checked against its layout (`make check-core-latency`); the sign-off slack check meets them at SS,
  TT and FF, and the two 'tool:' rows of run 14 are gone;
- shift mode: each partition's `scan_clk` pin hangs on the `clk_fab` tree through a clock gate; the core outputs'
  hold in shift mode is met (run 14: -130.5 ps), the scan flush passes on 40 chains and the four-state reset
  simulation passes;
- the ECO repairs hold with both modes loaded, and functional hold is met at every corner;
- the shift-mode false paths of the APB bridge are proved by `make rfh_top-shift-exceptions` (79 register inputs
  on run 17; it fails on a scan flop whose SE is moved off `scan_en`), after the lockup latch was taken out of
  their groups;
- IR drop: the tag banks draw 4 mW each at sign-off, and their connection to the mesh took 16.2 mV of run 14's
  44.6 mV; with a grid of their own, denser M7 and M8 and the stack at a 10.8 um pitch, the sign-off run of run 17 measures 1.68% on VDD (run 14: 4.53%), and its VSS analysis had not run when this was written;
- mutants: the top's draws catch 28 of 30 and 20 of 20 (run 14: 27 and 18); both survivors are caught in the unit
  benches, and the top bench cannot reach them (test plan in the specification, section Verification);
- DRC, LVS, electrical, power, grid, routing and the remaining structural and bench checks of the top pass on run 17.

Open:
- Hold of the `coreK_` inputs in shift mode: the sign-off run misses by up to 9.7 ps at FF (39 ends) and 1.2 ps at
  TT (2 ends); flat timing by 30.1 ps at SS. The inputs are launched at the mean arrival of `scan_clk` at the top's
  registers and taken by the partitions' clk_dec-side registers a partition insertion later. Run 17's repairs timed
  shift mode with the slow corner's pin arrivals at both corners, since the router names its scenes by object,
  and did not hold them. Commit 379845f reads the names; the next layout's repairs are to hold these inputs.
- The shift constraints of run 17 set a source latency on the `clk_decK` ports, which the sign-off command's sdc
  check refuses. Commit 379845f gives each port a stand-in clock of its own (`scan_clk_decK`) instead; its early
  sign-off run in CI passes the sdc check, and a whole run on a layout has not been made with it.
- The skew of the top's registers and the partitions' pins, 60.4 ps at SS and 48.7 ps at FF against the top's
  share of 46.2 ps (74.3 ps through the hierarchy, within 100 ps), and `clk_fab` insertion through the hierarchy
  617.7 ps against 595 ps. Both come from gated branches, the frame table's slot gates latest; moving late gates
  to earlier tree nets narrowed the estimate but not the routed tree (run 16), and was dropped.
- Hold buffers at the top, 11.99% of the cell area against 10%, most on scan links and, in run 17, at partition pins
  where the repairs chased the misjudged shift-mode hold.
- SRAM clock offsets (design review P3): the banks are still clocked about 50 ps ahead of the registers at FF by one
  figure; hold buffers on SRAM outputs are now counted (none on run 17), and the offset by each bank's measured slack
  is not done.
- The checks of the top's sign-off run that do not pass, each a row of `signoff/pending` with its figure.
- The Murphi models answer waiters all at once and leave out the 15-cycle write-back bound; they are smaller than
  the design (two ports, one bank).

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
| `make checks`, `make checks-bad` | the own checks (hit latency, four-state reset, scan flush, layout figures, flat timing, IR split, core-port latency), and each on a bad input |
| `make rfh_top-shift-exceptions`, `make rfh_port-shift-exceptions` | proofs that the shift-mode hold exceptions inside `scan_clk` end only at inputs that shifting does not select |
| `make model` | both Murphi models (outside CI) |
| `make rfh_port-route`, `make rfh_top-place`, ... | single stages of a level (see `tools/README.rst`) |

`build/` holds every result and is never committed. It can be a link to a folder elsewhere.
