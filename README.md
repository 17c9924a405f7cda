# Reference-frame fetch hub

The hub returns reference pixels to the eight decoder cores of an 8K video decoder. Reference frames lie in
LPDDR5X as losslessly compressed 16x16 tiles of 10-bit samples. Each core owns one port partition
(`rfh_port`, hardened once and placed eight times), which takes the core's block requests, looks the tile
headers up in the common header cache, fetches and unpacks the payload, rebuilds the rows and returns
them on the core's clock. The top (`rfh_top`) holds the header cache (8 data and 8 tag SRAMs), the 16 KB
payload buffer (4 SRAMs), the 256-bit AXI4 read manager, the frame table on APB and the watermarks. The
design is in ASAP7 with a 1.067 GHz fabric clock (`clk_fab`, 0.937 ns), eight core clocks (`clk_dec0` to
`clk_dec7`, 1.0 ns), an APB clock (`pclk`) and a scan clock (`scan_clk`), in two modes, `func` and `shift`.

![routed partition](runs/rfh_port.png)

The routed partition of run 9 (`make rfh_port-picture`). The RTL of both levels was repaired after release 1.4
(specification, sections Header side, APB bridge, Resets, Partition and Payload side; design review R38 to R40): an
APB transfer no longer ends inside a fabric reset, a partition leaves reset only once both of its sides are cleared, a
parked header miss is served within eight turns whatever the port numbers, header misses and padded coded tiles keep a
port at 16.0 `clk_dec` cycles per tile at a memory latency of 64, the request FIFO's entries are read only with a
request taken, the spine keeps a skipped port's turn, and 64 shared fill entries, one for each lookup that the stubs
hold, with line buffers apart from them and the lines dropped that a bank's writer cannot keep, let eight ports that
each miss the header cache on every tile, in banks of their own or all in one bank, keep 16.0 `clk_dec` cycles a tile.
Each repair has a test that fails on the RTL before it.

![routed top](runs/rfh_top.png)

The routed top of run 37 (`make rfh_top-routed-picture`): the eight partitions in two rows of four, and the top's SRAMs
and logic in the band of 155.25 um between them.

**Status: the partition is signed off; the top is not.** Its whole sign-off run on the present layout passed every
item of every check that had ended, but ended FAIL on two rows of the pending list that no longer applied (below). The
header side of the top was changed after top run 26 (design review R39, commits 916eeb4 to c05ef1f) and again for
design review R40 (commit 52fa482): 64 fill entries, one for each lookup that the stubs hold, 24 line buffers, fills
of any bank at one a cycle, and the lines that a bank's writer cannot write within 15 cycles dropped once their
waiters are answered, so that eight ports missing on every tile keep their rate in banks of their own and in one bank.
Top run 34 is that commit from synthesis, and runs 35 to 37 redo its final stage with the ECO's clock trim by branch
(commits 51a778c and fa491fc) and one fitted buffer on `scan_clk` at the copy of the root multiplexer that the tree
builder made (commits b5307f8, 07a954b and 64bffb6); the record is "rfh_top, runs 34 to 37". Run 37 is the layout that
`make` gives at the present commit, and its routed report passes (`make rfh_top-routed-report`: setup +13.3 ps at SS,
hold +6.0 ps in `func` and +2.5 ps in `shift` at FF, skew of the top's registers and partition pins 54.0 ps at SS
against the share of 55.5 ps). The whole sign-off run of the top with `--record` on commit 3dece1a (run 37) passed
every item of every check that had ended when this was committed (the timing sessions' reports: setup +10.7 ps in
`func` at SS, hold +4.3 ps at FF in both modes), and ended FAIL all the same: `signoff/pending` still held the rows
`rfh_top:slack` and `rfh_top:electrical` written for run 33, and the command fails a check that has a row under which
nothing fails. The rows are gone at the present commit. A whole run takes about 2 hours 40 minutes here, most of it
six timing sessions one after another and two audits of the constraints, and a second one did not fit in the time
left. The partition (run 9, unchanged since commit 50a3e91) has a whole sign-off run with `--record` on commit
3dece1a, the commit of the top's whole run, and runs the testbench of the top RTL beside it: SIGNOFF PASS, 27 checks.
The top of release 1.4 (tag `rfh-1.4`, commit 09982c8: the frozen RTL's run 21 with functional ECO 1, whose
`eco/rfh_top_eco1/` and `eco/rfh_top_eco1.patch` run at that commit and are no longer part of the build) is the last
signed-off top, and it has none of the repairs.

## Targets and results

Every figure names its run. The rows below are release 1.4's, on the RTL before the repairs: the partition's run 6
and the shipped top `rfh_top_eco1` (ECO run 1 on top run 21), from `make signoff` of that release. The figures of the
repaired RTL that exist so far are in the next table.

| target (specification) | limit | measured on the repaired RTL | run |
|---|---|---|---|
| one port, cycles of the slower clock per tile (`tile_rate`, `miss_rate` at latency 64, `padding_rate`) | 16 | 16.00 in each pattern | testbench, sign-off's design and bench checks on the final RTL (bench 24 of 24 items) |
| latency up to which one port keeps 16.0: every header line cached / a header miss on every tile / one in eight | 64 | 87 / 81 / 81 cycles with the beats of different IDs returned in turn (16.09, 16.07 and 16.05 one cycle beyond); with a miss on every tile 79 cycles with the beats interleaved at random and 77 with each burst returned whole | 400 tiles at steady state with the testbench's memory model changed for each order, commit 52fa482 (specification, section Throughput); testbench `latency_sweep` prints points of the same curves |
| channel busy, all eight ports | 90% | 100% | testbench `workload`, the same run |
| eight ports each missing on every tile, in banks of their own / all in one bank, stubs full, latency 64, `clk_dec` cycles a tile | 16 | 16.00 for every port in both loads | testbench `header_rate` (in the run `fill_error`), commit 52fa482; header bench `rate_ports_2`, `rate_ports_4`, `rate_ports_8` and `rate_one_bank` with lookups at their due cycles, 15.99 to 16.00 |
| top, routed | routed, no overflow | run 37: no gcell edge short of tracks in global routing (61 tracks over the adjusted capacity); the router leaves 64 V6 cut-spacing markers on supply vias, after which the ECO takes out 16 M6-M7 via arrays inside larger ones; sign-off's DRC and routing checks pass | top run 37, whole sign-off run on commit 3dece1a |
| partition outline | 7,320 um² (goal) | 120.42 x 60.21 um = 7,250.5 um² | partition run 9 |
| setup / hold, partition, routed report | slack >= 0 | +43.7 ps at SS / +5.1 ps at FF | partition run 9 |
| setup / hold, partition, sign-off | slack >= 0 | +49.1 ps / +6.1 ps | partition run 9, sign-off with `--record`, SIGNOFF PASS (commits 84102ac and 50a3e91) |
| top, setup at SS / hold, routed report | slack >= 0 | +13.3 ps / +6.0 ps in `func` at FF, +11.5 ps at SS, +2.5 ps in `shift` at FF | top run 37 (commit 64bffb6), `make rfh_top-routed-report` |
| top, setup / hold, sign-off | slack >= 0 | +10.7 ps (`func`, SS) / +4.3 ps (FF, both modes), the timing sessions' reports; slack check 48 of 49 items, the 49th the stale pending row | top run 37, whole sign-off run with `--record` on commit 3dece1a (ended FAIL on the stale rows) |
| top, `clk_fab` skew of the top's registers and partition pins | 55.5 ps (100 ps less the partition's 44.5 ps) | 54.0 ps at SS, 45.3 ps at FF; `shift`: 54.0 and 52.5 ps (run 34 before the trim by branch: 67.1 ps at SS) | top run 37, routed report |
| flat timing, `func` at SS / FF, `shift` at SS / FF | slack >= 0 | setup +11.3 ps, hold +10.7 / +4.3 ps; `shift` hold -0.6 ps at the input `cmp_gen[13]` (listed miss) / +0.1 ps; `clk_fab` insertion 504.1 ps against 595 ps, skew 80.3 ps against 100 ps | top run 37, `make check-flat-timing` on the whole sign-off runs' netlists and parasitics |
| top, DRC / LVS | clean | passed / passed | top run 37, whole sign-off run |
| top, IR drop | 2.2% | not judged on run 37: the whole run's IR check had not ended when this was committed (run 31: 1.69%) | top run 37, whole sign-off run |
| top, cells routed / hold buffers | 10% of cell area | 139,120 / 1.63% | top run 37, routed report |
| scan chains flushed, routed netlists | all | partition 4 chains, top 40 chains, 0 wrong bits | top run 37, `make check-scan-flush` |

Release 1.4:

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS with 5% OCV, both modes, partition | slack >= 0 | +61.8 ps | partition run 6, sign-off, release 1.4 |
| hold at SS and FF, both modes, partition | slack >= 0 | +4.7 ps | partition run 6, sign-off, release 1.4 |
| setup at SS, both modes, top | slack >= 0 | +12.8 ps (routed report +6.3 ps) | ECO run 1, sign-off, release 1.4 |
| hold at SS, TT and FF, both modes, top | slack >= 0 | +7.8 ps (routed report +0.7 ps, shift mode at FF) | ECO run 1, sign-off, release 1.4 |
| paths through the ECO's gates, both modes | slack >= 0 | setup +114.3 ps at SS, hold +50.0 ps at FF | ECO run 1, the ECO's session |
| flat setup, `func`, SS | slack >= 0 | +7.3 ps | ECO run 1, flat, release 1.4 |
| flat hold, `func`, SS / FF | slack >= 0 | +24.8 ps / +5.3 ps | ECO run 1, flat, release 1.4 |
| flat hold, `shift`, SS / FF | slack >= 0 | +26.5 ps / +4.8 ps (run 21: +5.4 ps; run 19: -23.0 ps) | ECO run 1, flat, release 1.4 |
| `clk_fab` insertion through the hierarchy | 595 ps | 494.2 ps at SS (run 18j: 616.2 ps) | ECO run 1, flat, release 1.4 |
| `clk_fab` skew through the hierarchy | 100 ps | 40.2 ps at SS, 41.9 ps at FF | ECO run 1, flat, release 1.4 |
| `clk_fab` skew, top registers and partition pins | 46.2 ps (100 ps less the partition's 53.8 ps) | 38.5 ps at SS, 31.4 ps at FF (run 18j: 56.9 ps at SS) | ECO run 1, routed report |
| `clk_dec` insertion and skew | 350 ps, 80 ps | 297.3 to 302.3 ps by partition, 6.0 ps at SS | ECO run 1, flat, release 1.4 |
| core-port clocks against the partition's layout, both modes | 5 ps | 0.0 ps at SS, TT and FF (251.2, 185.0, 148.5 ps) | partition run 6, `make check-core-latency`, ECO run 1's checks |
| hold buffers, partition / top | 8% / 10% of cell area | 3.93% / 3.87% (top run 18j: 5.17%, run 17: 11.99%) | partition run 6 / ECO run 1 |
| SLVT share, partition / top | 32% of cells | 1.1% / 10.9% | partition run 6 / ECO run 1 |
| IR drop, partition share / top share / sum | 0.3% / 2.2% / 2.5% | 0.12% / 1.71% / 1.83% | release 1.4, sign-off and `make check-ir-split` |
| crossings bounded | 0.937 ns | 0.937 ns, every crossing (sdc and constrained checks) | ECO run 1, sign-off, release 1.4 |
| channels between partitions | 10 um | 9.978 um widest | ECO run 1, `make check-layout-top` |
| partition outline, top die | 7,320 um² (goal) | 121.01 x 60.48 um = 7,318.9 um²; top 518.40 x 248.13 um | partition run 6, top runs 5 to 21 and ECO run 1 |
| DRC, LVS | clean | partition: 0 markers, LVS passed; top: 0 markers, LVS passed | release 1.4, sign-off |
| ECO: cells added / removed / moved / resized, nets routed again | 8 / 0 / 0 / 0, 24 | 8 / 0 / 0 / 0, 19 | ECO run 1, sign-off frozen check, release 1.4 |
| one port, cycles of the slower clock per tile | 16 | 16.00 | testbench `tile_rate`, release 1.4 sign-off |
| channel busy, all eight ports | 90% | 100% | testbench `workload`, release 1.4 sign-off |
| header hit latency | 10 cycles | 8 cycles | `make check-hit-latency` on the patched RTL |
| no control output unknown after reset | 0 | 0 | `make check-reset-x` on the patched RTL |
| scan chains flushed, routed netlists | all | partition 4 chains, top 40 chains, 0 wrong bits | `make check-scan-flush`, ECO run 1's netlist |
| cells, partition / top's own (sign-off limit twice the planned size) | 36,600 / 94,600 | 18,267 / 47,036 at synthesis; routed 8 x 22,497 in the partitions and 69,098 at the top, 249,074 in all | sign-off size check, release 1.4 |

## What is closed and what is open

Closed, besides the RTL of both levels at full size, the reference model, the testbench, CI and the partition's
layout and sign-off:
- The top's share of the `clk_fab` skew and the insertion through the hierarchy (run 19, design review R33). The root
  multiplexer is placed at the centre of its loads, and the 67 clock gates whose registers lay more than 120 um apart
  have a copy beside each group of them. The tree is built without BUFx4, and the ECO swaps the latest and earliest
  leaves to another threshold voltage of the same cell.
- The payload grant is registered beside the arbiter (run 14: -125.6 ps at SS on the arbitration loop). A port reset
  one cycle before, in and after the grant is tested in the payload bench and the top bench.
- The core ports are timed in both modes against virtual clocks at the partitions' registers, whose latency
  `make check-core-latency` compares with the partition's layout at each corner.
- Each partition's `scan_clk` pin hangs on the `clk_fab` tree through a clock gate. The core ports' hold in shift mode
  is met at every corner, and the scan flush passes on 40 chains (runs 19 and 21).
- Hold buffers take 3.87% of the top's cell area on run 21 against 10% (run 17: 11.99%). The chains are ordered again
  after the tree, so that fewer links cross between leaf nets.
- The ECO reads its constraints on the extracted wires and repairs hold with both modes loaded. An end with too little
  setup for a hold buffer gets a slower cell in front of its D pin instead, and the repeaters of `scan_mode`, which no
  repair sees under case analysis, are sized (design review R34).
- The shift-mode false paths of the APB bridge are proved by `make rfh_top-shift-exceptions` (79 register inputs on
  run 21).
- The tag banks have their own connection to the mesh and a grid of their own (run 14: 6.37% on VSS, run 21: 1.71%).
- The router's own options that the layout needs stand in `tools/` with the rest of what names the team's tools. The
  layouts built from there are the same as before (the same DEF of both levels).
- Mutants that survived run 14's draws have tests aimed at them (specification, section Verification). The stall run
  checks the round-robin order of payload reads, and the release 1.4 run's draw catches 29 of 30 mutants in the
  top-level testbench (control mutants 100%). The one survivor is a stuck upper bit of a stub entry's generation
  (`rfh_hdr_stub.sv:192`, bit 13), which a slot reaches only after 8,192 commits, beyond a run's time limit. The header
  unit bench forces the generation register and sets and clears each bit of it.
- Flat timing of both levels meets hold in shift mode at FF (+4.8 ps on the shipped top, +5.4 ps on run 21), with three buffers in front of each
  partition scan input (design review R35).
- The header-cache models and the unit benches run in CI, and each unit bench fails on any failed check.
- Design review R30: the flush wins in the cycle of a good fill's resolve in the RTL itself, and the header bench's case
  `generation_wrap_fill` passes at every offset from 0 to 6 cycles in the bench's default set.
- The all-ones gate-simulation failures of partition runs 4 and 5 came from the testbench of that time, which judged
  the AXI read channel before its resets acted. The sign-off command's gate simulation starts from all ones and from
  three random states, and passes on partition run 6 (specification, section Verification).

Open:
- The top is not signed off: its whole run on commit 3dece1a (run 37) ended FAIL only on the two stale pending rows
  above, and no whole run without them has been made. The top's testbench parts added after it (commits 002a0bc and
  41d401a) were run by the sign-off's lock, design, bench, coverage and mutants checks alone, and the partition's
  lock, design and bench checks, all passing; the whole runs of both levels are those of commit 3dece1a.
- Flat timing of both levels (`make check-flat-timing` on the whole sign-off runs' netlists and parasitics, top run 37)
  meets the `clk_fab` insertion and skew through the hierarchy (504.1 ps against 595 ps and 80.3 ps against 100 ps at
  SS, 54.4 ps at FF) and setup and hold in `func` at SS and FF (hold +10.7 and +4.3 ps) and in `shift` at FF (+0.1 ps),
  and misses hold in `shift` at SS by 0.6 ps at the input port `cmp_gen[13]` into `u_watermarks.message_gen[13]`. The
  flat session launches an input from the early clock at its reference register with no credit for the clock path
  that it shares with the capturing register (below), which the sign-off's own sessions give.
- The tree builder put the header side's registers in the west of the band 20 to 30 ps after those in the east on run
  34, and the top's skew share (55.5 ps) is met only after the ECO's trim by branch (54.0 ps at SS in both modes on run
  37, 1.5 ps inside it). It also copied the root multiplexer, and the ECO's buffer on `scan_clk` at the earlier copy
  leaves the copies 4.9 ps apart at SS and 4.7 ps the other way at FF. The cause of the late west was not traced
  beyond the arrivals by place (record "rfh_top, runs 34 to 37").
- The partition keeps its synthesized clock multiplexer (`rfh_clock_mux`), whose arcs were not measured.
- The top's mutant draw in the whole run on run 37 passed its kill rates with three survivors: bit 60 of spare buffer 8's
  write data held at 0 in bank 0's writer (`rfh_hdr_fill.sv:855`), bit 3 of fill entry 42's buffer number inverted in
  S2's choice of a live line's buffer (`rfh_hdr_pipeline.sv:204`), and the drop of fill entry 51's fill by a commit of
  its slot stuck off (`rfh_hdr_fill.sv:534`). Commits 002a0bc and 41d401a add the `cache` run's parts `live_line_hits` and
  `stalled_slot_drops`, which fail with the second and third mutants on the sign-off's mutated netlist and pass
  without. With them the top's bench (24 of 24), coverage and mutants checks pass on commit 41d401a, with bit 60
  the one survivor of the same draw (96.7% of all mutants, 100% of the control ones). Bit 60 of a data word is bit 28 of a header, which no partition reads (a header's offset and size
  take bits 0 to 25), so no run of the testbench can see it; this is reasoning, not a proof.
- A fill's beat that finds its bank's buffer and every spare buffer taken is judged stale and its line read again. A
  probe of the fill unit, not a check of the bench, counted such beats in the header bench at commit c05ef1f: 16 of
  1,334 good beats in the default run (its random traffic, where every port misses in every cycle), none in
  `parked_miss`, `walking_port` and `rate_ports_8`, and none in the testbench's `cache` run at seeds 1 to 6. A parked lookup whose fill is read again needs further turns, so the bound of eight turns (specification,
  section Header side) holds only while its fill finds a buffer; no bound covers a line read again and again.
- The testbench's `cache` run checks one fill for each distinct line of its sweep. With eight spare buffers it failed
  at seeds 2, 4, 5 and 6; with sixteen it passes at seeds 1 to 6 and at memory latencies of 30 and 100, which is a
  measured margin, not a bound.
- The input ports of the top are held between a setup budget at SS and a minimum input delay of 0 at FF in shift mode,
  both from the clock at the register nearest the mean arrival, with the early and the late clock at the two ends of
  the hold check; on run 25 that left about 2.25 to 1 between the corners' path delays, and the ECO's steps for those
  ends (record "rfh_top, runs 25 to 27") meet it by a few ps.
- The Murphi models still follow a bank with one fill tracker (formal/README.rst). A message model with two shared fill
  entries, joins, ordered returns and turns was written and caught seven of its nine planted defects, but did not
  finish within its 300 s limit (15.6 million states), so it is not part of `make model`; a turns defect (each turn to
  the lowest-numbered port) was not caught in 19.8 million states.
- CI's mutant draw on commit c245578 left one survivor in the top-level testbench: `!drain_last` stuck at 1 in the
  checker's drain turn (`rfh_hdr_checker.sv:71`), which lets a drain turn follow a drain turn. The header bench's case
  `drain_turn` fails on it (longest hit latency 42 cycles against the bound of 12; 11 on the design, one cycle inside
  the bound, in one fixed timing), and so does its
  default run; the top-level testbench, which the sign-off's mutant draw runs, has no test aimed at it (the draw on run
  37 did not pick it).
- With 64 fill entries a miss finds none only while lines whose waiters are answered wait for their write-back. The
  header bench's case `parked_miss` reaches that by filling every stub with misses of one bank and returning the beats
  back to back: port 7's miss was parked in 4 of its 6 trials, and a trial needs only one. The margins of the `cache`
  run's parts `spare_write_back` (2 lines over its lower bound of lines read again) and `every_buffer_taken` (the
  spare buffers fill before the 15-cycle drops begin) are measured, not bounds.
- The write-back keeps every line that its bank's writer writes within 15 cycles of its judgment and drops the others
  once their waiters are answered (design review R40). A long burst of lines to one bank is therefore read again on its
  next lookups, where the design before R40 kept it; the requirements do not ask the cache to keep every line.
- SRAM clock offsets (design review R29). The banks are clocked to one target, 50 ps ahead of the registers' mean at
  FF. On run 21 each bank's lead (39.0 to 52.2 ps at FF) lies inside the window that its measured input and
  read-path slacks allow, and 11 hold buffers (0.9 um²) sit on SRAM paths (record "SRAM clock leads on run 21"). An
  offset for each bank set from those slacks was not built.
- Flat hold in shift mode at FF is 4.8 ps on ECO run 1 against 5.4 ps on run 21, at `axi_arready` into
  `u_axi_request.out_address[3]`, a path through no net that the ECO touched. The cause was not traced.
- The Murphi models answer waiters all at once and leave out the 15-cycle write-back bound. They are smaller than
  the design (two ports, one bank). Both models pass, and each planted defect gives a counterexample (Rumur
  v2025.02.02-1, commit 016288c, record "Header-cache models").
- Flat timing launches an input port from the early clock arrival at its reference register, with no credit for the
  clock path that it shares with the capturing register (design review R35). On run 19 this missed hold at the
  partitions' scan inputs in shift mode at FF (-23.0 ps), which the top's sign-off met. Run 21 puts three buffers in
  front of each partition scan input in the ECO (+5.4 ps). The flat session stays more pessimistic than the sign-off
  on every input port.
- The top-level testbench does not reach generations of 8,192 and above (one surviving mutant, above). A COMMIT takes
  60 ns at the fastest legal APB rate and the testbench simulates 5 to 6 us a second, so 8,192 commits need 491.5 us
  (beyond the testbench's 400 us watchdog) and 83 to 94 s against a run's 30 s limit. No such case was added.
- The kit's flip-flop models misbehave under Verilator (a flop clocked a few buffers later on the same edge takes the
  new value). No check uses them for flops (specification, section Verification).
- CI's early sign-off of the top runs on the placed partition's views; CI makes no layout of the top.
- Releases 1.0 (commit 3f31f3e, run 18j) and 1.1 (commit 143e94a, run 19) were not signed off. They are in the record
  "Releases".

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
| `signoff/` | sign-off configurations (the partition and the top, which shares `rfh_top.common.toml` with the configuration of release 1.4's ECO), the locked limits and the pending list |
| `eco/` | the patch and scripts of functional ECO 1 on release 1.3's top; they run at commit 09982c8 (release 1.4) and are not part of the build |
| `runs/` | run table, a record of each run that decided something, sign-off figures, layout pictures |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` for versions and which tool runs each step |

## Tools

The flow needs the installed synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys,
Verilator, and the machine's sign-off command `signoff`, which is the project's sign-off. `make model`
also needs Rumur and a C compiler (Debian packages `rumur` and `gcc`), which `.ci/run` installs.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of CI: installs what it needs and runs `make ci` |
| `make ci` | the header-cache models and unit benches; sign-off of the lock, design description, testbench, coverage and mutants; the partition's flow through placement; equivalence of its placed netlist with the RTL; the early sign-off of both levels; the floorplan and scan check. Prints `N passed, N failed` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on `rfh_port` and on `rfh_top`, and the own checks on the top; `SIGNOFF_RUN_ARGS=--release` applies the release bars, `SIGNOFF_CORES` sets the sign-off's cores |
| `make handoff` | the hand-off views of both levels in `build/handoff/` with a manifest each, from each level's routed database (integration notes, section Hand-off views) |
| `make checks`, `make checks-bad` | the own checks (hit latency, four-state reset, scan flush, layout figures, flat timing, IR split, core-port latency), and each on a bad input |
| `make rfh_top-shift-exceptions`, `make rfh_port-shift-exceptions` | proofs that the shift-mode hold exceptions inside `scan_clk` end only at inputs that shifting does not select |
| `make model` | both Murphi models (a CI step) |
| `make benches` | the unit benches under `tests/` (header, payload, APB bridge, partition units, pointer code), a CI step |
| `make rfh_port-route`, `make rfh_top-place`, ... | single stages of a level (see `tools/README.rst`) |

`build/` holds every result and is never committed. It can be a link to a folder elsewhere.
