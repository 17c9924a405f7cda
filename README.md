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

The routed top `rfh_top` of run 18j, eight partitions around the SRAM spine (`make rfh_top-routed-picture`). The
routed partition is `runs/rfh_port.png` (run 6, `make rfh_port-picture`).

**Not signed off.** The sign-off command passes both levels: the partition `rfh_port` with SIGNOFF PASS on 28
checks, in its whole run and in its release run, and the top `rfh_top` with SIGNOFF PASS on 29 checks in its whole
run with `--record` on run 18j and on 30 in its release run (`runs/rfh_top_signoff.rst`, `runs/release.rst`, commit
3f31f3e). Two of the project's own checks still
fail, so the design is not signed off. The skew of the top's registers and the partitions' pins is 56.9 ps at SS
against the top's share of 46.2 ps, and flat timing of both levels finds `clk_fab` insertion through the hierarchy
of 616.2 ps against 595 ps, and hold at FF at the AXI data inputs 0.2 ps short in functional mode and 5.1 ps in
shift mode. Both are rows of `signoff/pending`, and `make signoff` ends with a failure for them.

## Targets and results

Every figure names its run. The figures of both levels come from commit 3f31f3e: the partition's layout is its run 6,
rebuilt from the committed files with the same figures, and the top's is run 18j (`runs/rfh_top_r18_hold_repair.rst`).
Sources are the sign-off runs (`runs/rfh_port_signoff.rst`, `runs/rfh_top_signoff.rst`), the routed reports
(`make rfh_port-report`, `make rfh_top-routed-report`, both corners in one session), flat timing of both levels
(`make check-flat-timing`, the sign-off runs' netlists and parasitics) and the own checks.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS with 5% OCV, both modes, partition | slack >= 0 | +61.8 ps | partition sign-off |
| hold at SS and FF, both modes, partition | slack >= 0 | +4.7 ps | partition sign-off |
| setup at SS, both modes, top | slack >= 0 | +15.4 ps (routed report +11.0 ps) | top run 18j |
| hold at SS, TT and FF, both modes, top | slack >= 0 | +1.5 ps | top run 18j |
| setup and hold, flat, `func` and `shift`, SS and FF | slack >= 0 | func SS: setup +15.4 ps, hold +17.8 ps; func FF: hold -0.2 ps; shift SS: hold +8.2 ps; shift FF: hold -5.1 ps (both misses at the AXI data inputs, see below) | top run 18j, flat |
| `clk_fab` insertion through the hierarchy | 595 ps | 616.2 ps at SS (frame table slot 31, a gated branch) | top run 18j, flat |
| `clk_fab` skew through the hierarchy | 100 ps (partition 53.8 ps, top 46.2 ps) | 69.5 ps at SS, 47.7 ps at FF; top registers and partition pins 56.9 ps at SS, 42.3 ps at FF, over the top's share | top run 18j, flat and routed report |
| `clk_dec` insertion and skew | 350 ps, 80 ps | 291.5 to 304.6 ps, 6.0 ps at SS | top run 18j, flat |
| core-port clocks against the partition's layout, both modes | 5 ps | 0.0 ps at SS, TT and FF (251.2, 185.0, 148.5 ps) | `make check-core-latency` |
| hold buffers, partition / top | 8% / 10% of cell area | 3.93% / 5.17% (top run 17: 11.99%) | partition run 6 / top run 18j |
| SLVT share, partition / top | 32% of cells | 1.1% / 8.4% | partition run 6 / top run 18j |
| IR drop, partition share / top share / sum | 0.3% / 2.2% / 2.5% | 0.12% / VDD 1.68%, VSS 1.71% / 1.83% | sign-off runs, `make check-ir-split` |
| crossings bounded | 0.937 ns | 0.937 ns, every crossing (sdc and constrained checks) | sign-off runs |
| channels between partitions | 10 um | 9.978 um widest | top run 18j, `make check-layout-top` |
| partition outline, top die | 7,320 um² (goal) | 121.01 x 60.48 um = 7,318.9 um²; top 518.40 x 248.13 um | partition run 6, top runs 5 to 18j |
| DRC, LVS | clean | partition: 0 markers, LVS passed; top: 0 markers, LVS passed | sign-off runs |
| one port, cycles of the slower clock per tile | 16 | 16.00 | bench `tile_rate` |
| channel busy, all eight ports | 90% | 100% | bench `workload` |
| header hit latency | 10 cycles | 8 cycles | `make check-hit-latency` |
| no control output unknown after reset | 0 | 0 | `make check-reset-x` |
| scan chains flushed, routed netlists | all | partition 4 chains, top 40 chains, 0 wrong bits | `make check-scan-flush`, top run 18j |
| cells, partition / top own (sign-off limit twice the planned size) | 36,600 / 94,600 | 18,267 / 47,043 (synthesis); routed 8 x 22,497 in the partitions and 71,656 at the top, 251,632 in all | `runs/synthesis.rst`, top run 18j |

## What is closed and what is open

Closed, besides the RTL of both levels at full size, the reference model, the testbench, CI and the partition's
layout and sign-off:
- The payload take is registered beside the arbiter (run 14: -125.6 ps at SS on the arbitration loop). A port reset
  one cycle before, in and after the grant is tested in the payload bench and the top bench.
- The core ports are timed in both modes against virtual clocks at the partitions' registers, whose latency
  `make check-core-latency` holds to the partition's layout at each corner.
- Each partition's `scan_clk` pin hangs on the `clk_fab` tree through a clock gate. The core ports' hold in shift mode
  is met at every corner (run 17: -9.7 ps at FF), and the scan flush passes on 40 chains.
- Hold buffers take 5.17% of the top's cell area against 10% (run 17: 11.99%). The chains are ordered again after the
  tree, so that fewer links cross between leaf nets (11,611 to 3,847), and the flow times shift mode at each corner
  with that corner's own clock latencies.
- The ECO repairs hold with both modes loaded, and sizes the repeaters of `scan_mode`, which no repair sees under case
  analysis.
- The shift-mode false paths of the APB bridge are proved by `make rfh_top-shift-exceptions` (79 register inputs on
  run 18j).
- The tag banks have their own connection to the mesh and a grid of their own (run 14: 6.37% on VSS, run 18j: 1.71%).
- Mutants that survived run 14's draws have better tests (test plan in the specification, section Verification).

Open:
- The top's `clk_fab` skew share: the top's registers and the partitions' pins, each pin offset by the partition's
  insertion, spread 56.9 ps at SS and 42.3 ps at FF against 46.2 ps (69.5 ps through the hierarchy, within 100 ps).
  The late registers are behind the frame table's slot clock gates, which the tree builder balances only coarsely.
  Moving late gates to earlier tree nets narrowed the tree's estimate but not the routed tree (run 16), and no
  other fix was tried.
- `clk_fab` insertion through the hierarchy, 616.2 ps at SS against 595 ps, at the same gated branches.
- Flat timing at FF misses hold at the AXI data inputs into the AXI response's capture registers (-0.2 ps in
  functional mode, -5.1 ps in shift mode). The flat session counts the port budgets from a mean arrival that takes in
  the partitions' registers, unlike the top's sign-off run, which meets these paths. Shifting does not select those
  D pins.
- SRAM clock offsets (design review P3). The banks are clocked about 51 ps ahead of the registers' mean at FF by one
  figure. Hold buffers on SRAM paths are counted (8 on run 18j), and the offset by each bank's measured slack is not
  done.
- A commit that wraps a slot's generation exactly 3 cycles after the beat of a header fill of that slot keeps the
  fill's line (design review R30). The RTL is frozen, and no test covers that cycle.
- The Murphi models answer waiters all at once and leave out the 15-cycle write-back bound. They are smaller than
  the design (two ports, one bank).
- Release 1.0 (`runs/release.rst`) is commit 3f31f3e. The release runs of the sign-off command give SIGNOFF PASS on
  both levels (28 checks for the partition, 30 for the top), and the two failing own checks above stay open in it.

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
