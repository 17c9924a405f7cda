# Reference-frame fetch hub

The hub returns reference pixels to the eight decoder cores of an 8K video decoder. Reference frames lie in
LPDDR5X as losslessly compressed 16x16 tiles of 10-bit samples. Each core owns one port partition
(`rfh_port`, hardened once and placed eight times), which takes the core's block requests, looks the tile
headers up in the shared header cache, fetches and unpacks the payload, rebuilds the rows and returns
them on the core's clock. The top (`rfh_top`) holds the header cache (8 data and 8 tag SRAMs), the 16 KB
payload buffer (4 SRAMs), the 256-bit AXI4 read manager, the frame table on APB and the watermarks. The
design is in ASAP7 with a 1.067 GHz fabric clock (`clk_fab`, 0.937 ns), eight core clocks (`clk_dec0` to
`clk_dec7`, 1.0 ns), an APB clock (`pclk`) and a scan clock (`scan_clk`), in two modes, `func` and `shift`.

![routed partition](runs/rfh_port.png)

The routed partition `rfh_port` (run 6 of `runs/`, cells and M4 to M6, made by `make rfh_port-picture`).
The placed top, eight partitions around the SRAM spine, is `runs/rfh_top_placed.png` (run 2 of the top, with 6 um channels, made
by `make rfh_top-placed-picture`); the top is not routed yet.

**Not signed off.** The partition `rfh_port` passes the sign-off command (SIGNOFF PASS, 26 checks, run
`runs/rfh_port_signoff.rst`, commit 87b6184 on the RTL of 080fd72). The top `rfh_top` has not had a whole
sign-off run yet, so the design as a whole is not signed off; what is open is listed below and in
`signoff/pending`. The RTL is frozen at 080fd72.

## Targets and results

Figures name the run that made them. Partition figures are from the sign-off run of run 6
(`runs/rfh_port_signoff.rst`), whose bench check runs the top's testbench; the top's figures are from
the runs named in `runs/README.rst`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS with 5% OCV, both modes, partition | slack >= 0 | +61.8 ps | rfh_port sign-off |
| hold at SS and FF, both modes, partition | slack >= 0 | +4.7 ps | rfh_port sign-off |
| `clk_fab` insertion through the hierarchy | 595 ps | partition 181 ps at SS; latest arrival at the top's tree 557 ps, not routed | rfh_port sign-off, rfh_top run 4 |
| `clk_fab` skew through the hierarchy | 100 ps (60 partition, 40 top) | partition 53.8 ps; top 47.8 ps after the tree, over its share | rfh_port sign-off, rfh_top run 4 |
| `clk_dec` insertion and skew | 350 ps, 80 ps | 247 ps, 6.6 ps | rfh_port sign-off, run 6 report |
| hold buffers, partition | 8% of cell area | 3.93% | run 6 |
| hold buffers, top | 10% of cell area | 4.59% after the tree, not routed | rfh_top run 4 |
| SLVT share, partition | 32% of cells | 1.1% | run 6 |
| IR drop, partition share | 0.3% | 0.12% | rfh_port sign-off |
| IR drop, top share | 2.2% | open | |
| crossings bounded | 0.937 ns | 0.937 ns, every crossing (sdc and constrained checks) | rfh_port sign-off |
| channels between partitions | 10 um | 9.936 um as floorplanned | rfh_top run 4 |
| partition outline | 2:1 at 62% | 121.01 x 60.48 um die, 62.5% placed | run 6 |
| DRC, LVS, partition | clean | 0 markers judged, LVS passed | rfh_port sign-off |
| one port, cycles of the slower clock per tile | 16 | 16.00 | bench `tile_rate` |
| channel busy, all eight ports | 90% | 100% | bench `workload` |
| header hit latency | 10 cycles | 8 cycles | `make check-hit-latency` |
| no control output unknown after reset | 0 | 0 | `make check-reset-x` |
| cells, partition / top own / all placed | about 24,000 / 18,000 / 210,000 | 18,267 / 47,281 / about 255,000 | `runs/synthesis.rst` |

## What is closed and what is open

Closed: the RTL of both levels at full size, the reference model and the twelve-run testbench (over the
partition's RTL: 100% of lines and 99% of branches, 90% and 95% of the mutant draws caught; over the whole
design: 27 of 30 and 18 of 20 mutants caught), CI (8 steps, about 26 minutes in a clean clone), the Murphi models of the fill and
watermark protocol (`make model`), the partition's layout and its sign-off, the floorplan and placement of the
top, the own checks that can run before the top is routed.

Open:
- The top's routing, GDS and whole sign-off run. Its clock tree is built (run 4: latest clk_fab arrival
  557 ps at SS, skew 47.8 ps against the top's share of 40 ps; hold buffers 4.59% of its cell area), and
  global routing is down from 34,526 to 1,772 tracks of overflow (3 edges short of tracks) with the M6
  straps at the M7 pitch and 9.94 um channels (`runs/rfh_top_r3_spine_tracks.rst`,
  `runs/rfh_top_r4_wide_channels.rst`), but not to zero, so it was not routed in detail.
- The top's `coreK_` outputs miss their 400 ps budget by about 141 ps at the tree (run 4), because the partition's `clk_dec`
  insertion lies inside its timing view while the top counts the budget from the `clk_decK` pin.
- Flat timing across the hierarchy, skew and insertion through the hierarchy, and the IR split: their scripts
  exist (`make check-flat-timing`, `make check-ir-split`) and fail with 'not run' until the top's sign-off
  reports exist.
- The locked planned sizes are twice the specification's estimates (pending list).
- Mutants that survive: a generation bit above 8,191 (needs 8,192 commits of one slot), the payload
  arbiter's round-robin (order among ports is free), a miss decided just after its fill beat (only latency
  changes), a port reset while the spine holds error beats.
- The Murphi models answer waiters all at once and leave out the 15-cycle write-back bound; they are
  smaller than the design (two ports, one bank).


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
| `make checks`, `make checks-bad` | the own checks (hit latency, four-state reset, scan flush, layout figures, flat timing, IR split), and each on a bad input |
| `make model` | both Murphi models (outside CI) |
| `make rfh_port-route`, `make rfh_top-place`, ... | single stages of a level (see `tools/README.rst`) |

`build/` holds every result and is never committed. It can be a link to a folder elsewhere.
