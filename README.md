# Malawi-TSO

Malawi-TSO is the transmit segmentation and tunnel fragmentation offload of a
400G SmartNIC's DMA path. It takes 128-bit TSO descriptors from the DMA engine,
fetches each job's payload once, cuts it into TCP segments and, where a tunnel's
path MTU requires it, into outer IPv4 fragments, patches a header template for
every packet, and sends the packets to the MAC as a 512-bit AXI4-Stream at one
beat per cycle. The block `malawi_tso` is built flat on ASAP7 at 1.0 GHz with
ten SRAM macros, through OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout of trial N: eight payload SRAMs in facing pairs, the template and counter SRAMs in the centre with the template staging between them, the descriptor queue along the north edge above it and the cutter's region beneath](runs/malawi_tso_placed.png)

The picture is trial N after detailed placement (runs/descriptor_block.rst): flops coloured by unit, the cutter's cells red in its region, SRAMs grey. The routed picture of the sign-off pass, with its router violations, is runs/malawi_tso_routed.png.

The block is not signed off.

## Targets and measured figures

Two builds give the figures. The "sign-off pass" is the frozen RTL of
`73b9490` taken to GDS at the flow of `8add559` (final stage again at
`58574b1`), with `signoff run signoff/malawi_tso.toml --record` on its database
(runs/first_signoff.rst). "Trial N" is the revised RTL of `ef230cf` at the
flow of `ce63515`, from synthesis through detailed routing at 4 to 14 threads
(runs/descriptor_block.rst); sign-off has not run on it. The header builder
changed after it (`86e3d9c`, `578cf02`), and no flow has run on that RTL. CI's figures come from `make ci` on a fresh clone. Every other run is in
runs/runs.csv with a record each.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS with OCV | Trial N: `func` at SS after global routing -85.3 ps on register endpoints (589 endpoints, TNS -11.8 ns, placement parasitics, by hand with OpenSTA); the worst path is 174 ps of clock skew between the writer's lane registers and its combine registers in lane group 1. Sign-off pass: -271.6 ps at SS in `func` (3,012 endpoints, TNS -224.6 ns), +58.8 ps at TT, +135.5 at FF | trial N, sign-off pass |
| hold | met at SS and FF | Trial N: +18.3 ps after the global-route stage's hold repair (flow's mode, SS and FF). Sign-off pass: -27.9 ps at FF (74 endpoints), -4.1 ps at TT, +5.0 ps at SS | trial N, sign-off pass |
| throughput | `bench_mac_beat_pct` = 100 | 100 over MSS 64 to 16,256; the input rules `cpl_accept_pct` and `read_issue_pct` 100 | bench, workload run |
| header latency | first beat <= max(A + 10, E + 1) | asserted on every segment of every bench run; no late start over the 18,000 random mixed-template jobs of `make random-jobs` since `86e3d9c` (1 before); 400 more seeds run by hand (72,000 jobs) start 2 segments one cycle late | bench, `make random-jobs` (runs/late_starts.rst) |
| cut loop | output identical to the first version, cycle by cycle | `make compare` clean over all 12 runs against tag `cutter-v2`, assertions on | CI |
| size | about 48,000 cells | 87,891 cells, 14,885 flops and 11,162.2 um2 at synthesis of the frozen RTL (the plan's revision sets about 88,000 as the planned size); 94,519 cells after trial N's tree | CI placement, trial N |
| `HDR_CONTEXTS` | 2 or 3, nearer 48,000 cells | 2 (89,717 cells against 100,896 with 3) | runs/synthesis.rst |
| utilisation | 52% with macros at RTL freeze | 52.0% at the outline, core 440.748 x 112.320 um (die 0.0519 mm2); 55.3% after trial N's tree | CI placement, trial N |
| SLVT share | at most 28% of cells | 8.0% after trial N's tree | trial N (`make measure`) |
| scan | 16 chains, one for `reg_clk` | 15 chains of 986 or 987 `core_clk` flops and one of 86 `reg_clk` flops, ordered by clock leaf after the tree; `make scan-sim` passes on the sign-off pass's netlists | CI placement, sign-off pass |
| clock tree | skew under 30 ps between taps | Trial N after the tree, placement parasitics, SS: column means 64.4 ps apart, of which the west column's 49 registers (738.0 ps) against 673.6 to 703.0 ps for the other five; insertion mean 684.9 ps; port registers within 38.9 ps of the mean. Sign-off pass: port registers up to 130.1 ps from the mean (limit 50), clock slew 272.8 ps at the descriptor entries (limit 60) | trial N, sign-off pass |
| routing | signals on M1 to M7, no overflow, no violations | Trial N: global routing ends with 0 overflow after 11 rounds without `-allow_congestion`; detailed routing, unbounded, came down from 60,684 violations after its first iteration to 1,445 after its fourteenth, most of them in the staging region's east end beside the counter SRAM (x = 280 to 300 um: 2,176 of the 2,565 after the eleventh), and was stopped there. Sign-off pass: 16,221 router violations after seven iterations, 1,073 deck violations, 366 LVS shorts | trial N, sign-off pass |
| IR drop | 2% per rail | Trial N's grid, own estimate on the placed database: 0.73% on VDD, 0.58% on VSS (the estimate read about half of sign-off's figure on the first pass). Sign-off pass: 15.47% on VDD, 15.15% on VSS, before the SRAM straps | trial N (`make ir-estimate`), sign-off pass |
| power | estimated 100 to 130 mW | 77.95 mW at TT on the workload, 56.2 mW of it in the SRAMs' views (an estimate: typical-only SRAM views) | sign-off pass |
| ECO | at most 300 instances | 136 added, 0 moved, all in the cutter's region, on the sign-off pass's database; the cut loop's setup slack at SS fell from -78.6 to -288.9 ps on placement parasitics; not routed | runs/eco_trial.rst |

A dry run of `.ci/run` from a fresh clone of `f6dbe70` with an empty home folder gave 20 passed, 0 failed, in 46 minutes, beside detailed routing at 14 threads. The commits after it change only the README, runs/, doc/ and signoff/pending, which CI does not run.

## What is closed and open

Closed:
- The full RTL at full size (every unit, ten SRAMs) passes all twelve bench runs, with `mac_beat_pct` 100 on the workload and every throughput window at 100%, and `make compare` is clean against the first cut-loop version with the RTL's 11 assertions on; `make assert-fails` fires each assertion alone on a fault planted for it.
- The workload spans MSS 64 to 16,256 and checks the interface's input rules, `cpl_accept_pct` and `read_issue_pct`, both 100; a writer or a read requester at half rate fails them (`make input-checks-fails`).
- Coverage (100% of lines and branches) and mutants run in CI and pass (29 of 30, and 16 of 20 control mutants, with 2 more proved equivalent and 1 set aside). The `part_last` mutant is proved equivalent at the header builder's ports by `make mutant-proofs` (outside CI; runs/surviving_mutants.rst).
- Template reuse: `OUT_JOB_COUNT` (0x0030) counts each job once its last header has left the staging copy. The `reg_inflight` run rewrites template 3 as soon as the count allows, with job D held behind a stopped MAC, and D leaves with its own header; `make reuse-fails` shows the phase failing with the rewrite at D's `dma_done_valid`.
- Late header starts and stalled runs: `make random-jobs` counts no late start over its 18,000 random mixed-template jobs, and `make random-stalls` runs the same seeds with the MAC and the DMA engine stalled at random and checks every packet; both run in CI, and their `-fails` targets refuse header builders of before the fixes (runs/late_starts.rst).
- RTL freeze, with the outline fixed in the floorplan script (runs/rtl_freeze.rst). The reference model with its own tests, generated cases, constraints by mode and interface, and early sign-off on the placed database.
- The flow with its own hooks: the fixed outline, macro placement by lane group, pins from `flow/pin_order.csv`, the cutter's region, the template SRAM's fenced pin channel, the descriptor queue and read requester fenced along the north edge, the template staging region, a context region in each lane group, the power grid to M9 with M7 straps over the SRAMs, taps, the scan flop swap, scan stitching and the scan-enable tree by odb script, the clock trunk with six taps, leaf trees, branch balancing and SRAM clocks hung on ungated leaves, hold repair with the kit's delay cells, and checks that stop it on an unmatched constraint, an unconstrained endpoint, an illegal macro or an unconnected supply.
- Global routing of the revised RTL ends with no overflow (trial N). The descriptor queue's copies of its head entries and the read requester had been placed in lane groups 2 and 3, 100 um east of the entries and pins, and drew about 490 nets across the SRAM column east of the centre; fenced beside the entries, and with M6 straps at twice the pitch, the overflow after the tree fell from 366 to 35 after five rounds and to 0 after eleven (runs/descriptor_block.rst, runs/placement_convergence.rst).
- The hand-off views of both revisions (`make handoff`, `make eco-handoff`): GDS, LEF, netlists with and without supplies, timing models at SS, TT and FF each written in a session of its own from an SDC without port drivers, SPEF, and flat SDCs of each mode. On the sign-off pass's database every view passes `make handoff-check`, which also holds the LEF pins to `flow/pin_order.csv` as placed and mirrored, and `make handoff-fails` refuses 13 spoiled copies (runs/handoff.rst). "Malawi-TSO integration" gives the pin order for both neighbours and the mirrored copy, the supply pins, the clock insertion at each corner, the resets and their power-up order, and the register map with the ECO bit awaiting approval.
- The project's own checks: the floorplan and scan check, the four-state reset simulation (`make xprop-sim`), the scan-shift simulation (`make scan-sim`), the scan-enable tree check, the drop estimate and the cell and clock measurements (`make measure`), each with a bad-input case that it refuses.
- The sign-off pass reached GDS from an empty build folder, and the full sign-off ran on it in both modes at SS, TT and FF. With every miss as a row of signoff/pending, its verdict was `SIGNOFF OPEN` (open: rtl, routing, ir, drc, lvs, slack, clocks, electrical).

Open (each stands in signoff/pending with its figure, or in runs/):
- Detailed routing is not clean. On trial N it came down to 1,445 violations after fourteen iterations and was stopped; the router's report after eleven put 2,176 of its 2,565 in two clusters at the staging region's east end beside the counter SRAM, where the staging copies, the template sums and the repairs' hold and long-wire buffers reach 86% of the area in a 14 um square. Global placement holds the region to its target density only on average, so that end needs a lower density. Lowering it everywhere (trial N2: staging at 65.3%, target 0.68) spread the unfenced logic east again and raised the placed overflow from 55 to 219, so it must be done there alone (runs/descriptor_block.rst). The sign-off pass of the frozen RTL left 16,221 router violations, 1,073 deck violations and 366 LVS shorts (runs/first_signoff.rst). Trial N has no routed database, GDS or sign-off run.
- Setup and hold. Trial N misses setup in `func` at SS by 85.3 ps after global routing, from clock skew: the writer's checksum combine (`held_sum`, the segment queue) was placed in lane group 1 at x = 110 to 127 um, so lane group 3's sum registers reach it over 250 um, and they are clocked up to 92 ps later. No setup repair runs after the tree's, and none yet on the routed database. The sign-off pass's figures (-271.6 ps setup, -27.9 ps hold at FF, 1,324 pins over the slew limit) are of the frozen RTL's crowded centre.
- Clock tree. In trial N the west column's 49 registers (the register crossing) arrive 35 to 64 ps after the other columns, which stay within 29.4 ps of each other, and insertion is 684.9 ps against the plan's 450. The descriptor entries' port skew and clock slew, which failed sign-off on the first pass, have not been measured by sign-off since they were fenced.
- Static IR drop: 15.47% on VDD and 15.15% on VSS in sign-off on the first pass, before the SRAMs got M7 straps. The grid is now sized in the specification for 28 mW of macros and 21.7 mW of cells (about 7.8 mV, 1.1% with M6 at twice the pitch), and the own estimate reads 0.73%, which read about half of sign-off's figure on the first pass. Sign-off's ir check needs a routed, extracted database of the new grid.
- Sign-off's rtl check fails on the frozen RTL's final netlist (3,493 of 15,026 registers not proved). The revised RTL passes it on a fresh synthesis (15,062 of 15,076 registers proved, 14 on random cycles), not yet on a final netlist (runs/rtl_check.rst).
- Late header starts beyond the fixed seeds. 400 more seeds run by hand (`random_jobs.py --first 100 --runs 400`, 72,000 jobs) start 2 segments one cycle late (15 with the header builder of `c8b6450`), on plain H 104 and Geneve H 112 after a job at MSS 64, and two small cases found by hand start one cycle late after plain H 54 at MSS 64. None is in a bench run or traced on the new header builder (runs/late_starts.rst).
- The header builder changed after the RTL freeze (`86e3d9c`, `578cf02`: the lower-half start that fits the last late start, and a refetch hold that fixes a chunk sent from the next template under MAC stalls, which 14 of the 100 stalled seeds showed). Its synthesis passes sign-off's rtl check (15,125 of 15,139 next states proved), but placement and timing have not run on it: trial N is of the RTL before it (`ef230cf`).
- Two control mutants on the late-start lines survive in sign-off's count, which still passes (29 of 30, and 16 of 20 control mutants, on `578cf02`): `have_buf[0]` stuck at 0 in `v_need` and `v_ctx[0]` stuck at 0 in `lead_fit`. No test of either was found, and neither is proved equivalent (runs/late_starts.rst).
- The cutter's `src_hdr < 64` control mutant survives and reaches a port (`dma_cpl_ready` one cycle early in `backpressure` seed 2, `make mutant-ports`), in a cycle that the specification does not set, so no check can be derived. `~cur_valid` in `cur_load_idle` changes only `mac_tdata` while `mac_tvalid` is low, which the interface leaves undefined (runs/surviving_mutants.rst).
- `dma_cpl_ready` falls in some cycles in which neither the store nor the segment queue is full, which the specification's payload buffer section rules out: while the MAC stalls the reader, its repeated read keeps its bank, so the writer's held word for that bank waits (`backpressure` seed 2 at 20,761 ns, about 10 of 512 words in use). With `mac_tready` held low, a plain job of 300 bytes followed by one of 1,400 bytes keeps `dma_cpl_ready` low for about 3,300 cycles with 5 words in use, found by a probe run by hand, and a run that held `mac_tready` low through the first MSS 16,256 job stopped the writer with 264 words held. A bench check of the rule would fail on the RTL, so none is in the bench.
- The workload now runs 9,668 cycles in its window, so the next full sign-off's record check will find `bench_cycles`, and likely `power_mw`, away from runs/signoff.csv until they are recorded again.
- The ECO revision (tail-balanced fragmentation, `TAIL_BAL` in `CUT_CFG`, awaiting the customer's approval) passes its twelve bench runs, coverage and mutants, and `make eco-compare` is clean with the bit clear. Its layout stage ran only as a trial on the sign-off pass's database: 136 instances added, none moved, frozen check 7 of 7, equivalence proved. Open: the cut loop's slack at SS fell to -288.9 ps (a rework reached -260.5 ps with 307 instances and was not adopted, runs/eco_balance_rework.rst), and the ECO revision has no routed database, GDS or full sign-off run.
- The design is not signed off.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants, the model's tests, the cut-loop comparison with assertions on, the planted input and assertion faults, the template reuse check, the random mixed-template jobs, the ECO revision's bench and lockstep comparison with its bad input, the flow through placement with its checks, the four-state simulation, early sign-off on the placed database, and the floorplan check with its bad inputs |
| `make synth`, `make floorplan`, `make place` | the flow stages, with results under `build/flow/` |
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree, global and detailed routing, and the final stage with GDS (detailed routing at 14 threads, every other stage at 8) |
| `make compare` | every bench run through the first cut-loop version (tag `cutter-v2`) and the current RTL in lockstep, with the RTL's assertions on |
| `make input-checks-fails` | the workload on a copy of the RTL whose payload writer, then read requester, runs at half rate, which the input rules must refuse |
| `make assert-fails` | each of the RTL's 11 assertions on a fault planted for it in a copy of the RTL, which must fire it alone |
| `make reuse-fails` | the template reuse phase of `reg_inflight` with template 3 rewritten at job D's `dma_done_valid`, which the bench must fail on D's header |
| `make random-jobs` | 18,000 random mixed-template jobs at full rate through the bench, counting late header starts against the count in `tests/random/known_late_starts.txt` (about 2 minutes at 2 threads); `make random-jobs-fails` shows it refused for late starts with the header builder of `509bac7`, and fails on any other outcome |
| `make random-stalls` | the same 100 seeds with the MAC and the DMA engine stalled at random, checking every packet's data (about 1.5 minutes); `make random-stalls-fails` shows them refusing the header builder of `c8b6450` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make density`, `make markers` | cell density in 10 um bins of a database (`DENSITY_ODB`) and the detailed router's markers by type, layer and bin (`MARKER_REPORT`), as the run records quote them |
| `make ir-estimate` | static drop on a placed database (`IR_ODB`) against 2% per rail, fed over the M9 pins, with the specification's macro power and the cells' power from an earlier full sign-off; `make ir-estimate-fails` shows it refusing a grid without the SRAMs' M7 straps |
| `make mutant-proofs`, `make mutant-ports` | the equivalence proof of the `part_last` mutant (32 to 42 minutes) and the lockstep run that shows the cutter's mutant at a port, each with a `-fails` target that shows it refusing a bad input |
| `make scan-sim`, `make xprop-sim` | the scan-shift simulation through every chain and the four-state reset simulation, each with a `-fails` target that shows it refusing a bad netlist |
| `make measure` | SLVT share, utilisation with macros, clock insertion and skew at SS and FF (`MEASURE_ODB` picks the database), with `make measure-fails` |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode; `make eco-handoff` writes the ECO revision's into `build/handoff_eco`) from the final database or `HANDOFF_ODB`, then `make handoff-check` on them; `make handoff-fails` shows the check refusing spoiled views |
| `make signoff` | the block to GDS, then the whole sign-off and the project's own checks (outside CI, hours) |
| `make eco-rtl`, `make eco-synth` | the ECO revision's RTL (eco/tail_balance.patch on a copy of rtl/ in build/eco/rtl) and its synthesis |
| `make eco-bench`, `make eco-compare` | the ECO revision's twelve bench runs through sign-off, and the base runs through the ECO revision and the base RTL in lockstep with `TAIL_BAL` clear; `make eco-compare-fails` shows the comparison refusing a planted difference |
| `make eco-layout` | the ECO stage on the base's final database (`ECO_START`): cone patch, placement in the cutter's region, repair, count against 300, incremental routing, fill and GDS; `make eco-layout-fails` shows it stopping over its limit, `make eco-check` simulates every register of the ECO database against the new netlist (`make eco-check-fails` refuses the unpatched start), and `make eco-timing` reports the cut loop's worst paths |

The project needs these installed tools: `signoff` (the sign-off command, which
judges every check; only its `SIGNOFF PASS` counts as signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Documents

- doc/specification.rst: the design, its floorplan and clocking, with the main sizes and margins derived.
- doc/interface.rst: ports, registers, packet rules, resets and conflict outcomes.
- doc/integration.rst: pin order, edges, resets and supplies for the chip team.
- doc/design_review.rst: the review table with the test or run that covers each case.
- runs/: the table of runs and a record of each run that decided something.
