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

The routed top of run 33 (`make rfh_top-routed-picture`): the eight partitions in two rows of four, and the top's SRAMs
and logic in the band of 155.25 um between them.

**Status: the top is not signed off; the partition is.** The header side of the top was changed after top run 26
(design review R39, commits 916eeb4 to c05ef1f): 48 fill entries, 24 line buffers and fills at one a cycle, so that
eight ports missing on every tile keep their rate. The header side's long paths were then registered or reordered
(commits 95cb7af, 5992413, 6ea63af and 5e65876) and the logic band between the partition rows made 32.4 um taller
(commit 50a3e91). Top run 31 of commit 5e65876 meets setup in the routed report (+0.6 ps at SS) but misses hold, and
its sign-off checks, run in groups (record "rfh_top, runs 31 to 33"), fail slack on hold: -3.9 ps at TT in `func` and -7.9 ps
at SS in `shift`, at the scan input of an AXI skid register. The AXI input ports missed both budgets, because the
synthesized root clock multiplexer gave each clock two arcs 72 ps apart at FF. Commit 09b5d72 makes each root
multiplexer one AO22 cell; its run 32 meets setup and hold in `func` at both corners in the routed report (+14.0 ps
at SS, +6.0 ps hold at FF), with `clk_fab` insertion 421.0 ps and skew 35.6 ps at SS, and misses hold in `shift` at
FF by 6.5 ps on four `apb_prdata` outputs. Commit 87dc0f9 has the ECO buffer such outputs, and its run 33 meets setup
and hold in both modes at both corners in the routed report (`make rfh_top-routed-report` passes: setup +14.0 ps at
SS, hold +6.0 ps in `func` and +3.2 ps in `shift` at FF, skew 35.6 ps against the share of 55.5 ps). Run 33 has no
whole sign-off run; the checks of it that ended are in the record. The misses stand in `signoff/pending` and under Open. The partition (run 9, unchanged by R39) has a whole sign-off run with `--record` on commit 50a3e91, which runs
the testbench of the top RTL of that commit beside it: SIGNOFF PASS, 27 checks. It was not run again on the present
commit, whose testbench and top RTL have changed since; its lock, design and bench checks pass on it (14 of 14 runs). The top of release 1.4 (tag `rfh-1.4`, commit
09982c8: the frozen RTL's run 21 with functional ECO 1, whose `eco/rfh_top_eco1/` and `eco/rfh_top_eco1.patch` run at
that commit and are no longer part of the build) is the last signed-off top, and it has none of the repairs.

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
| top, routed | routed, no overflow | routed: no gcell edge short of tracks in global routing (66 tracks over the adjusted capacity on run 31, 50 on run 32); the router leaves 64 V6 cut-spacing markers on supply vias, after which the ECO takes out 16 M6-M7 via arrays inside larger ones; sign-off's DRC and routing checks pass on run 33 | top runs 31 and 32 |
| partition outline | 7,320 um² (goal) | 120.42 x 60.21 um = 7,250.5 um² | partition run 9 |
| setup / hold, partition, routed report | slack >= 0 | +43.7 ps at SS / +5.1 ps at FF | partition run 9 |
| setup / hold, partition, sign-off | slack >= 0 | +49.1 ps / +6.1 ps | partition run 9, sign-off with `--record`, SIGNOFF PASS (commits 84102ac and 50a3e91) |
| top, setup at SS / hold, routed report | slack >= 0 | run 31: +0.6 ps / -2.6 ps func at FF, -5.9 ps func at SS, -22.6 ps shift at FF; run 32: +14.0 ps / +6.0 ps func at FF, +20.8 ps func at SS, -6.5 ps shift at FF (4 `apb_prdata` outputs); run 33: as run 32, and +3.2 ps shift at FF | top runs 31 (commit 5e65876), 32 (commit 09b5d72) and 33 (commit 87dc0f9) |
| top, setup / hold, sign-off | slack >= 0 | run 31: setup +107.6 ps at TT, +606.6 ps at SS in `shift`; hold -3.9 ps at TT in `func`, -7.9 ps at SS in `shift`; the other sessions in the record | top run 31, sign-off checks in groups (`--only`) |
| top, `clk_fab` skew of the top's registers and partition pins | 55.5 ps (100 ps less the partition's 44.5 ps) | run 31: 69.9 ps at SS, 58.4 ps at FF; runs 32 and 33: 35.6 ps at SS, 33.7 ps at FF | top runs 31 to 33, routed report |
| flat timing, `func` at SS / `shift` at FF | slack >= 0 | run 31: setup +2.5 ps / hold -12.0 ps (hold -7.9 ps in `func` at SS), `clk_fab` insertion 591.2 ps against 595 ps, skew 81.3 ps; run 33: setup +1.0 ps / not run at FF, insertion 440.9 ps, skew 53.6 ps | top runs 31 and 33, `make check-flat-timing` on the sign-off checks' netlist and parasitics |
| top, DRC / LVS | clean | run 33: passed / passed (run 31: DRC without a verdict, LVS passed) | top run 33, sign-off checks in groups |
| top, IR drop | 2.2% | 1.69% at the 100 bump sites of the die | top run 31, sign-off checks in groups |
| top, cells routed / hold buffers | 10% of cell area | run 31: 137,736 / 4.12%; run 33: 127,584 / 1.27% | top runs 31 and 33, routed report |
| scan chains flushed, routed netlists | all | partition 4 chains, top 40 chains, 0 wrong bits | top run 30, `make check-scan-flush` (not run on run 31) |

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
- The top of the present RTL is not signed off. Top run 31 (commit 5e65876, record "rfh_top, runs 31 to 33") meets setup in
  the routed report (+0.6 ps at SS) and misses hold by 5.9 ps in `func` at SS and 2.6 ps at FF, at the scan inputs of
  two AXI skid registers, and by 22.6 ps in `shift` at FF, at the AXI input ports. A whole sign-off run of the top
  takes longer than the time left for it (six timing sessions of about 30 minutes one after another, and two audits of
  the constraints), so run 31's checks were run in groups with `--only`, each with its own output folder; only a whole
  run gives a verdict. Passed: lock, design, bench (24 of 24), coverage, placement, mutants, LVS, grid, size,
  structure, equiv, crossings, rtl, gatesim (24 of 24), power (12 of 12) and IR (1.69%). The timing sessions that had
  ended fail slack on hold: -3.9 ps at TT in `func` and -7.9 ps at SS in `shift`, at the scan input of
  `g_skid[0].entry_data[159]`. A first run of DRC, routing, antenna and macros was ended by the machine's
  out-of-memory killer; the second run of those, the timing group (3 of 6 sessions done) and the group of sdc,
  constrained and exceptions were stopped unfinished once run 33 was routed, and have no verdict. `make check-flat-timing` on the group run's netlist and parasitics meets setup
  (+2.5 ps), the `clk_fab` insertion through the hierarchy (591.2 ps against 595 ps) and skew (81.3 ps against 100 ps),
  and misses hold (-7.9 ps in `func` at SS, -12.0 ps in `shift` at FF). `make check-ir-split` on the group run's
  report passes (1.83% against 2.5%).
- The AXI input ports of run 31 sat between their budgets in both modes: setup -7.9 ps at SS in `func` and hold
  -14.5 ps at FF in `shift`, in sessions of one corner with the sign-off run's parasitics. Synthesis had made the
  `clk_fab` root multiplexer an OA222 with each clock on two inputs, whose fast and slow arcs were 99.0 and 170.7 ps
  at FF, and a port budget, counted from a reference register's clock, gets no common-path credit for that spread.
  Commit 09b5d72 instantiates one AO22 cell for each root multiplexer. Its run 32 meets setup and hold in `func` at both
  corners in the routed report (+14.0 ps at SS, hold +20.8 ps at SS and +6.0 ps at FF), with `clk_fab` insertion
  421.0 ps (run 31: 550.7 ps), skew 35.6 ps at SS (run 31: 69.9 ps) and hold buffers 1.27% of the cell area (run 31:
  4.12%). It misses hold in `shift` at FF by 6.5 ps on four `apb_prdata` outputs, which the ECO skipped, since it
  repairs hold at register inputs alone; run 33 (commit 87dc0f9) gives them buffers and its routed report passes.
  Run 33 has no whole sign-off run, and its layout is the one in the build that `make` gives at the present commit.
  Flat timing of run 33 (`make check-flat-timing` on the files of an unfinished sign-off timing group of it) passes at
  SS in both modes (setup +1.0 ps in `func`, `clk_fab` insertion 440.9 ps, skew 53.6 ps) and did not run at FF, whose
  parasitics that group had not written. Of run 33's other sign-off checks, run in a group and not finished when this
  was written, lock, size, structure, equiv, rtl, crossings, gatesim (24 of 24), placement, grid, LVS, DRC, macros, routing and mutants had passed (survivors:
  bit 60 of the spare write data and `!drain_last`, both above), and its first timing session (`func` at TT)
  read setup +131.2 ps and hold +14.4 ps with no slew or capacitance over the limits.
- The partition keeps its synthesized clock multiplexer (`rfh_clock_mux`), whose arcs were not measured.
- The routed top's clock skew of the top's registers and partition pins on run 31 was 69.9 ps at SS, over the share of
  55.5 ps that the partition's sign-off leaves; run 33 reads 35.6 ps.
- The top's mutant draw on run 31 (default seed) passed its kill rates with three survivors (on the present commit's
  run 33, two: the first two below, since the `stalled_fill_commit` part catches the third): `!drain_last` (below),
  bit 60 of spare buffer 8's write data held at 0 in bank 0's writer (`rfh_hdr_fill.sv:877`), and `advance` stuck at 1
  for the fill pipeline's `sum_slot` register (`rfh_hdr_fill.sv:526`). Bit 60 of a data word is bit 28 of a header,
  which no partition reads: the testbench's `spare_write_back` part reaches the fault (a probe counted 2 words with
  that bit set written from spare buffer 8, and 0 with the mutant) and the partition pins carry the changed bit, but
  no port shows it. Bit 2 of entry 38's buffer number in its write-back flag, a survivor on run 30, is caught by the
  `entry_release` part.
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
  default run; the top-level testbench, which the sign-off's mutant draw runs, has no test aimed at it.
- The top's mutant draw on commit 84102ac (`signoff run --only lock,design,bench,coverage,mutants`, kill rates met)
  left two survivors: the `!drain_last` one above, and bit 60 of the spare buffers' write data held at 0 on bank 0's
  writer (`rfh_hdr_fill.sv:804`). Bit 60 of a data word is bit 28 of a header, which no partition reads (a header's
  offset and size take bits 0 to 25), so no run of the testbench can see it; this is reasoning, not a proof.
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
