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

The routed top `rfh_top` of run 11, eight partitions around the SRAM spine (`make rfh_top-routed-picture`); run 14,
the sign-off layout, is run 11 with the ECO before fill extended.
The routed partition is `runs/rfh_port.png` (run 6, `make rfh_port-picture`).

**Not signed off.** The partition `rfh_port` passes the sign-off command (SIGNOFF PASS, 26 checks,
`runs/rfh_port_signoff.rst`, on the RTL of 080fd72). The top `rfh_top` is routed, streamed to GDS with the
partitions merged and run whole through the sign-off command (run 14, `runs/rfh_top_signoff.rst`), which
does not pass (SIGNOFF FAIL: 27 checks pass; slack, IR drop and record fail), as listed below and in
`signoff/pending`. LVS, DRC, electrical, clocks, the constraint checks, the bench, coverage, mutants, gate
simulation, equivalence, power and the partition's level check pass. The RTL is frozen at 080fd72 and has not
changed since.

## Targets and results

Figures name the run that made them. Partition figures are from its sign-off run on run 6
(`runs/rfh_port_signoff.rst`). Top figures are from run 14 (`runs/rfh_top_r12_r14_eco_slew.rst`), by the
routed report (`make rfh_top-routed-report`, the committed constraints with the partition as its timing view),
flat timing of both levels (`make check-flat-timing`, the sign-off runs' netlists and parasitics) and the
top's sign-off run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS with 5% OCV, both modes, partition | slack >= 0 | +61.8 ps | rfh_port sign-off |
| hold at SS and FF, both modes, partition | slack >= 0 | +4.7 ps | rfh_port sign-off |
| setup at SS, `clk_fab`, top | slack >= 0 | -125.6 ps (payload arbitration; -34.1 ps before the ECO's slew repair, run 11) | top run 14 |
| setup and hold, flat, `func` | slack >= 0 | SS: setup -133.5 ps (payload arbitration), hold +20.2 ps; FF: setup +179.8 ps, hold -0.3 ps | top run 14, flat |
| hold, flat, `shift` | slack >= 0 | -166.1 ps at SS, -132.5 ps at FF (core outputs of partitions 0 and 4) | top run 14, flat |
| `clk_fab` insertion through the hierarchy | 595 ps | 578.6 ps at SS (partition 181 ps of it) | top run 14, flat |
| `clk_fab` skew through the hierarchy | 100 ps (60 partition, 40 top) | 65.1 ps; partition 53.8 ps; top registers and partition pins 61.7 ps, over the top's share | top run 14, flat and routed report; rfh_port sign-off |
| `clk_dec` insertion and skew | 350 ps, 80 ps | 295.3 ps, 6.0 ps at SS through the hierarchy | top run 14, flat |
| hold buffers, partition / top | 8% / 10% of cell area | 3.93% / 7.53% | partition run 6 / top run 14 |
| SLVT share, partition / top | 32% of cells | 1.1% / 9.8% | partition run 6 / top run 14 |
| IR drop, partition share / top share / sum | 0.3% / 2.2% / 2.5% | 0.12% / 6.37% (VSS; VDD 4.53%) / 6.49% | rfh_port sign-off / top run 14 sign-off / `make check-ir-split` |
| crossings bounded | 0.937 ns | 0.937 ns, every crossing (sdc and constrained checks) | rfh_port sign-off |
| channels between partitions | 10 um | 9.978 um widest | top run 14, `make check-layout-top` |
| partition outline, top die | 2:1 at 62% | 121.01 x 60.48 um, 62.5% placed; top 518.40 x 248.13 um | partition run 6, top runs 5 to 14 |
| DRC, LVS, partition | clean | 0 markers judged, LVS passed | rfh_port sign-off |
| one port, cycles of the slower clock per tile | 16 | 16.00 | bench `tile_rate` |
| channel busy, all eight ports | 90% | 100% | bench `workload` |
| header hit latency | 10 cycles | 8 cycles | `make check-hit-latency` |
| no control output unknown after reset | 0 | 0 | `make check-reset-x` |
| scan chains flushed, routed netlists | all | partition 4 chains, top 40 chains, 0 wrong bits | `make check-scan-flush`, top run 14 |
| cells, partition / top own / all placed | about 24,000 / 18,000 / 210,000 | 18,267 / 47,281 / about 255,000 (synthesis) | `runs/synthesis.rst` |

## What is closed and what is open

Closed: the RTL of both levels at full size, the reference model and the twelve-run testbench (over the
partition's RTL: 100% of lines and 99% of branches, 90% and 95% of the mutant draws caught; over the whole
design: 27 of 30 and 18 of 20 mutants caught), CI (8 steps, about 27 minutes in a clean clone of 3f1e969), the Murphi
models of the fill and watermark protocol (`make model`), the partition's layout and its sign-off, the top's
floorplan, placement, clock tree, routing with no violation, ECO before fill and GDS, and the own checks
(hit latency, four-state reset, scan flush and layout figures pass on both levels; flat timing and the IR split
run on the routed top).

Open:
- The top's `clk_fab` setup: the payload arbitration crosses the die twice in one cycle (a stub's request
  registers, the shared round-robin arbiter, the take back into every stub), and its slack has ranged from
  -300 ps to +5 ps over runs 5 to 11 with the placement; run 11 missed by 34.1 ps, and the ECO's slew repair
  in run 14 took it to -125.6 ps. Registering the take next to the arbiter is the RTL change planned for it.
- The `coreK_` ports in the top's own timing and sign-off: every `clk_decK` register lies inside a partition,
  and the sign-off command leaves blocks out of the mean arrival, so the top's constraints count the 400 ps
  budget from the `clk_decK` pin, about 300 ps ahead of the registers. Outputs then miss setup and inputs hold
  by 110 to 250 ps; flat timing, which counts from the registers, meets them in functional mode.
- Shift mode: the partitions' `clk_dec` side hangs on their `scan_clk` pins, which the `scan_clk` wires reach
  from 363 ps (partitions 0 and 4) to 616 ps (3 and 7) at SS, ahead of the top's registers, so flat timing
  finds the core outputs of the early partitions 166 ps short of hold. Feeding each partition's `scan_clk` pin
  from the `clk_fab` tree next to its `clk_fab` pin would align them (an RTL change of the top).
- The skew of the top's registers and the partitions' pins, 61.7 ps at SS against the top's 40 ps share
  (65.1 ps through the hierarchy, within its 100 ps).
- The top's IR drop, 6.37% on VSS and 4.53% on VDD against 2.2%, at the stack of eight tag banks.
- The checks of the top's sign-off run that do not pass, each a row of `signoff/pending` with its figure.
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
