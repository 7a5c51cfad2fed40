# Malawi-TSO

Malawi-TSO is the transmit segmentation and tunnel fragmentation offload of a
400G SmartNIC's DMA path. It takes 128-bit TSO descriptors from the DMA engine,
fetches each job's payload once, cuts it into TCP segments and, where a tunnel's
path MTU requires it, into outer IPv4 fragments, patches a header template for
every packet, and sends the packets to the MAC as a 512-bit AXI4-Stream at one
beat per cycle. The block `malawi_tso` is built flat on ASAP7 at 1.0 GHz with
ten SRAM macros, through OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout of trial R13: eight payload SRAMs in facing pairs, the template and counter SRAMs in the centre with the template staging between them, the descriptor queue along the north edge above it and the cutter's region beneath](runs/malawi_tso_placed.png)

The picture is trial R13 after detailed placement, the same placement as trial R11 (runs/clock_tree_trials.rst): flops coloured by unit, the cutter's cells red in its region, SRAMs grey. runs/malawi_tso_routed.png shows trial R13's final layout with the detailed router's markers in magenta.

The block is not signed off. Trial R13 is the layout of the mended RTL: the RTL and flow of `697e080`, built from an empty build folder, placed, taken through the clock tree and global routing with no overflow, detail-routed with the router bounded to sixteen iterations, and taken to GDS (runs/mended_layout.rst). Detailed routing left 2,350 violations, most of them where the template SRAM's pin channel meets the staging region. The full sign-off on it ended `SIGNOFF FAIL`: setup -310.7 ps at SS in `func` (2,891 endpoints, TNS -205.9 ns), -4.9 ps at TT; hold -33.3 ps at FF, -17.3 ps at SS; 2,138 pins over the slew limit and clock slew 85.3 ps at TT on 18 pins; 155 LVS shorts and deck violations at the router's violations; a combinational loop through `scan_out[15]` from a slew repair buffer, which also makes `u_reg_cdc.port_wdata[25]` differ from the synthesised netlist and fails `reset_reg` at gate level; and 5,191 registers not proved against the RTL. Placement, grid, bench, coverage, mutants, crossings, parasitics, corners, macros, constraints and port skew passed, and eleven of the twelve gate-level runs; power and IR drop failed only on rows of trial P3 that nothing fails under any more (removed). The misses are now rows of signoff/pending; a second run with them was not made. The header builder change of `79a48cf` (the start a cycle ahead for a packet on the other staging copy) is in the RTL but not in this layout. Before R13, the last layout taken to GDS and sign-off was trial P3, the RTL of `578cf02` before the revision of runs/port_defects.rst, which lacks every mend of that revision.

## Targets and measured figures

"Trial R13" gives the sign-off figures of the mended RTL: the RTL and flow of
`697e080` from an empty build folder to GDS, with detailed routing bounded to
sixteen iterations, and `signoff run signoff/malawi_tso.toml --record` on its
final database (runs/mended_layout.rst). Its placement, tree and global route
equal trial R11's and R12's. "Trial R11" is the RTL of `73cc96d` (the header
builder's held chunks and sum picks from registers of their own, the RTL of
`697e080`) through the clock tree and global routing, and trial R12 its global
route again with the setup repair after it (runs/clock_tree_trials.rst). "Trial R10" is `6f01efd`
(the header latency mends restructured for timing in `39fd648`, repair cells
kept in their loads' fenced region, outlier cells moved back between their
connections after global placement) through placement and the tree; trials R5
to R9 placed the steps towards it (runs/mended_control_timing.rst). "Trial R4c" is the mended RTL of
`a7d7e9a` at the flow before those steps, through placement; trials R4
(`45739da`) and R4b (`f887b82`) placed earlier states of the mended RTL. "Trial R3" is the RTL and flow of `cd71b1d`, before those mends, with
the template's read data taken into one register a pin and the hold cells on
the template SRAM's nets kept in its channel, from synthesis into detailed
routing (runs/template_read_data.rst). "Trial R2" is the RTL of `0a56608` at
the flow of `27c98ea` (the west column narrowed to 8 um and the centre widened
to 168 um), from synthesis into detailed routing (runs/revised_rtl_layout.rst).
"Trial R1" is the same RTL at the flow of `0583178`, with the 160 um centre. "Trial P3" gave the sign-off figures before R13. It is the
RTL of `578cf02`, before the revision, at the flow of `f5ad911`, from synthesis
to GDS, with detailed routing bounded to eight iterations, and `signoff run
signoff/malawi_tso.toml --record` on its final database
(runs/staging_density.rst). Its netlist carries a fault of the flow's scan
reorder, fixed in `flow/scripts/scan_reorder.tcl` after the run, so its final
netlist is not equivalent to the RTL, and power and IR drop were not judged.
Trial R1 passes sign-off's equivalence check after the tree. The "sign-off pass" is the frozen RTL of `73b9490` at the flow of
`8add559` (runs/first_signoff.rst). CI's figures come from `make ci` on a fresh
clone. Every other run is in runs/runs.csv with a record each.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS with OCV | -413.6 ps at SS in `func` (2,877 of 31,490 endpoints, TNS -312.3 ns), -142.9 ps at TT, -2.6 ps at FF; worst `u_header.build_ctx` to `bus_patch_word` at the unfinished routing; after the tree, on placement parasitics, -83.7 ps (376 endpoints). Trial R1 has not been timed by sign-off. Trial R11, the present RTL: -5.5 ps after placement (43 endpoints); after the tree -54.7 ps in `func` on placement parasitics (477 endpoints, TNS -7.05 ns, own STA), worst a wire from the header's bus register to a context in lane group 0; after global routing, on its parasitics, -274.2 ps (2,548 endpoints), and -231.8 ps (1,474 endpoints, TNS -82.2 ns) with the setup repair there that the flow now runs, worst the header's `part_tcp`, the cut loop's `job_left` and `plan_split` and the bus register's source words (own STA) | trial P3, trial R11 |
| hold | met at SS and FF | -29.6 ps at FF and -18.0 ps at TT, one scan input (`u_header.ident_value[6]`); +3.2 ps at SS. Trial R11: +12.3 ps at the flow's corners after the tree's 5,498 hold cells, -6.2 ps after global routing (`u_header.bus_source`, which the repair left at -12.4 ps against its 20 ps margin) | trial P3, trial R11 |
| throughput | `bench_mac_beat_pct` = 100 | 100 over MSS 64 to 16,256; the input rules `cpl_accept_pct` and `read_issue_pct` 100 | bench, workload run |
| header latency | first beat <= max(A + 10, E + 1) | **Missed after a template change that follows a short job.** A job that fetches its template (after a template change, a template write or a core reset) starts its first segment by max(A + 10, E + 1, S + ceil(H / 32) + 10), the block's own bound in "Malawi-TSO interface". `make header-latency` counts 1,839 starts late against max(A + 10, E + 1) over 24,000 random jobs on six templates (9,301 before the template fetch was moved to the descriptor's arrival), 0.092 a job on a new template, worst 8 cycles in 1 job, and none late against the block's own bound. Every other segment is held to max(A + 10, E + 1): in every bench run, and with no late start over the 18,000 random jobs of `make random-jobs`. With `HDR_CONTEXTS` 3, one phase of `template_change` starts a job one cycle after both bounds (listed in `tests/contexts/known_misses.txt`) | bench, `make random-jobs`, `make header-latency`, `make bench-contexts3` on the RTL of this revision (runs/fetch_latency.rst, runs/late_starts.rst, runs/early_start_schedule.rst) |
| cut loop | output identical to the first version, cycle by cycle | `make compare` clean over all 12 runs against tag `cutter-v2`, assertions on | CI |
| size | about 48,000 cells | 88,387 cells and 14,916 registers at synthesis (the plan's revision sets about 88,000 as the planned size); 97,710 cells after the tree | trial R11 (`make measure`) |
| `HDR_CONTEXTS` | 2 or 3, nearer 48,000 cells | 2 (89,717 cells against 100,896 with 3) | runs/synthesis.rst |
| utilisation | 52% with macros at RTL freeze | 52.0% at the outline, core 440.748 x 112.320 um (die 0.0519 mm2); 55.8% after the tree | CI placement, trial R11 (`make measure`) |
| SLVT share | at most 28% of cells | 7.2% after the tree | trial R11 (`make measure`) |
| scan | 16 chains, one for `reg_clk` | 15 chains of 967 to 1,018 `core_clk` flops and one of 86 `reg_clk` flops, ordered by clock leaf after the tree; `make scan-sim` passes on trial P3's final netlist and on trial R1's database after the tree (15 chains of 992 or 993 flops and one of 86) | CI placement, trial P3, trial R1 |
| clock tree | skew under 30 ps between taps | Trial R11 after the tree, on placement parasitics: column means 24.7 ps apart at SS and 17.8 ps at FF, insertion mean 652.3 ps at SS (664 pad buffers), port registers within 38.6 ps of the mean arrival at SS and 21.4 ps at FF; the worst setup skew is 294 ps on the enable of V's clock gate. Column means 15.5 ps apart at SS and 29.8 ps at FF after the tree, on placement parasitics, with no register left in the narrowed west column; insertion mean 660.1 ps at SS; port registers within 22.5 ps of the mean arrival at SS and 25.9 ps at FF (trial R2). Sign-off on trial P3: port registers up to 63.4 ps from the mean arrival at SS (limit 50, 13 of 1,830 over), clock slew 87.1 ps at TT (limit 60, 23 pins) | trial R11 (`make measure`), trial R2, trial P3 |
| routing | signals on M1 to M7, no overflow, no violations | Trial R11's global routing ends with 0 overflow after 10 extra rounds (1,420,450 um); not detail-routed. Global routing ends with 0 overflow after 7 rounds without `-allow_congestion` (1,319,884 um). Detailed routing, bounded to fifteen iterations, had 1,484 violations after its fourteenth; after its fifth, 3,194 of its 3,219 markers lay where the template channel meets the staging region (trial R2). Trial P3's, bounded to eight iterations, left 952, 870 of them at the region's east edge; sign-off read 91 LVS shorts and 59 deck violations in the 108 of 540 windows it ran | trial R11, trial R2, trial P3 |
| IR drop | 2% per rail | Not judged on trial P3 (its workload fails on the final netlist). Own estimate on trial N's placed database of the present grid: 0.73% on VDD, 0.58% on VSS. Sign-off pass: 15.47% on VDD, 15.15% on VSS, before the SRAM straps | trial N (`make ir-estimate`), sign-off pass |
| power | estimated 100 to 130 mW | 77.95 mW at TT on the workload, 56.2 mW of it in the SRAMs' views (an estimate: typical-only SRAM views); not measured on trial P3 | sign-off pass |
| ECO | at most 300 instances | 136 added, 0 moved, all in the cutter's region, on the sign-off pass's database; the cut loop's setup slack at SS fell from -78.6 to -288.9 ps on placement parasitics; not routed | runs/eco_trial.rst |

A dry run of `.ci/run` from a fresh clone of `725d6a2` (the first version of the other-copy start) with an empty home folder gave 22 passed, 0 failed, in 44 minutes. Its placement ended at -217.4 ps (TNS -75.0 ns), because that version put a compare into the offer to the cut loop; `79a48cf` moved it into a flop, and `make place` from a fresh clone of `79a48cf` ends at -6.17 ps and TNS -44.69 ps (`697e080`: -5.51 ps, TNS -88.13 ps, as in trials R11 and R13). The commits after `79a48cf` change only documents and run records. `flow/scripts/scan_reorder.tcl` runs in the clock tree stage, which CI does not reach.

## What is closed and open

Closed:
- The full RTL at full size (every unit, ten SRAMs) passes all twelve bench runs, with `mac_beat_pct` 100 on the workload and every throughput window at 100%, and `make compare` is clean against the first cut-loop version with the RTL's 12 assertions on; `make assert-fails` fires each assertion alone on a fault planted for it.
- The workload spans MSS 64 to 16,256 and checks the interface's input rules, `cpl_accept_pct` and `read_issue_pct`, both 100; a writer or a read requester at half rate fails them (`make input-checks-fails`).
- Coverage (100% of lines and branches) and mutants run in CI and pass (30 of 30, and 17 of 20 control mutants with 2 more proved equivalent, on the RTL of this revision). A mutant of the prefix adder in S's TCP pre-sum survived every bench run until the one-beat jobs on all-ones TCP templates were added to `template_change` (runs/mended_control_timing.rst). The `part_last` mutant is proved equivalent at the header builder's ports by `make mutant-proofs` (outside CI; runs/surviving_mutants.rst).
- Template reuse: `OUT_JOB_COUNT` (0x0030) counts each job once its last header has left the staging copy. The `reg_inflight` run rewrites template 3 as soon as the count allows, with job D held behind a stopped MAC, and D leaves with its own header; `make reuse-fails` shows the phase failing with the rewrite at D's `dma_done_valid`.
- Late header starts and stalled runs: `make random-jobs` counts no late start over its 18,000 random mixed-template jobs, and `make random-stalls` runs the same seeds with the MAC and the DMA engine stalled at random and checks every packet; both run in CI, and their `-fails` targets refuse header builders of before the fixes (runs/late_starts.rst).
- Five defects found at the ports after RTL freeze are mended in one RTL revision, each with a bench test that failed on the frozen RTL (runs/port_defects.rst): a read whose page crossed a 2^44 boundary lost its carry into `ADDR_HI` (the `backpressure` runs); a descriptor or template outside the ranges corrupted or stopped later jobs (`plain_sizes`, `mtu_options`, and `make range-cases` with 35 faults); a `reg_clk` reset could land a waiting write with what the master drove after the abandon (`reset_reg`); a slot left empty by a MAC stall reached the port after it (`make random-stalls`); and a segment after a four-chunk header transfer started one cycle late (`template_change`).
- Two header latency defects of that revision are mended, each with a phase of `template_change` under the strict bound that fails on the RTL before the mend: a job that fetched its template never left before 18 cycles after its descriptor, because the fetch started only when the job was prepared (the fetch now starts in the cycle after the descriptor is accepted, from a copy of its template number that the descriptor queue registers, and the sums are done 8 cycles after it); and a second packet whose context held only two chunks of a new header over 96 bytes left one cycle after E + 1 (the held chunks' patches now cross in one step of their own). `make header-latency` finds no start late against the block's own bound (runs/fetch_latency.rst).
- Two more header latency defects are mended, each with a phase of `template_change` that fails on the RTL before the mend: a packet in V missed its one-group start because its context's last chunk was on the bus in the cycle of the prediction (the predictions now count the chunk sent in that cycle), and an assertion fired on legal input when a packet started a cycle before a transfer predicted as whole chunks sent three patch groups instead (the third group never holds a word of chunks 0 and 1 and lands before the second merge, and the assertion now accepts it). A third case, with three header contexts, is open below (runs/early_start_schedule.rst).
- A job on a new header behind a job whose last packets send three patch groups each (IPIP H 104, then IPIP H 120 jobs of 4 and 226 bytes, then plain H 54 at MSS 64) started one cycle after E + 1, its template-change bound too, because the start a cycle before the transfer was offered from V only for a packet on S's staging copy. It is now offered for the other copy as well, once that copy is full, with the new-template hold kept (`79a48cf`). The case is a phase of `template_change` that fails on `697e080` and passes with two and three contexts. The layout below (trial R13) is of the RTL of `697e080` and does not carry this change (runs/early_start_schedule.rst).
- RTL freeze, with the outline fixed in the floorplan script (runs/rtl_freeze.rst). The reference model with its own tests, generated cases, constraints by mode and interface, and early sign-off on the placed database.
- The flow with its own hooks: the fixed outline, macro placement by lane group, pins from `flow/pin_order.csv`, the cutter's region, the template SRAM's fenced pin channel, the descriptor queue and read requester fenced along the north edge, the template staging region, a context region in each lane group, repair cells kept in the fenced region of their loads, outlier cells moved back between their connections after global placement, the power grid to M9 with M7 straps over the SRAMs, taps, the scan flop swap, scan stitching and the scan-enable tree by odb script, the clock trunk with six taps, leaf trees, branch balancing and SRAM clocks hung on ungated leaves, hold repair with the kit's delay cells, and checks that stop it on an unmatched constraint, an unconstrained endpoint, an illegal macro or an unconnected supply.
- Global routing of the revised RTL ends with no overflow (trial N after 11 rounds, trial P3 on the RTL of `578cf02` after 24). The descriptor queue's copies of its head entries and the read requester had been placed in lane groups 2 and 3, 100 um east of the entries and pins, and drew about 490 nets across the SRAM column east of the centre; fenced beside the entries, and with M6 straps at twice the pitch, the overflow after the tree fell from 366 to 35 after five rounds and to 0 after eleven (runs/descriptor_block.rst, runs/placement_convergence.rst).
- The hand-off views of both revisions (`make handoff`, `make eco-handoff`): GDS, LEF, netlists with and without supplies, timing models at SS, TT and FF each written in a session of its own from an SDC without port drivers, SPEF, and flat SDCs of each mode. On the sign-off pass's database every view passes `make handoff-check`, which also holds the LEF pins to `flow/pin_order.csv` as placed and mirrored, and `make handoff-fails` refuses 13 spoiled copies (runs/handoff.rst). "Malawi-TSO integration" gives the pin order for both neighbours and the mirrored copy, the supply pins, the clock insertion at each corner, the resets and their power-up order, and the register map with the ECO bit awaiting approval.
- The project's own checks: the floorplan and scan check, the four-state reset simulation (`make xprop-sim`), the scan-shift simulation (`make scan-sim`), the scan-enable tree check, the drop estimate and the cell and clock measurements (`make measure`), each with a bad-input case that it refuses.
- The sign-off pass reached GDS from an empty build folder, and the full sign-off ran on it in both modes at SS, TT and FF. With every miss as a row of signoff/pending, its verdict was `SIGNOFF OPEN` (open: rtl, routing, ir, drc, lvs, slack, clocks, electrical).

Open (each stands in signoff/pending with its figure, or in runs/):
- The mended RTL has no clean routed database. Trial R13 (the RTL of `697e080`) reached GDS and full sign-off (`SIGNOFF FAIL`) with detailed routing bounded to sixteen iterations: 2,350 router violations left, most at x = 185 to 190 um where the template SRAM's pin channel meets the staging region (5,233 of 7,905 markers after iteration 5, three times trial R3's count there), 155 LVS shorts and deck violations at the same place, setup -310.7 ps at SS, hold -33.3 ps at FF, 2,138 pins over the slew limit, no repair after detailed routing, and a combinational loop through `scan_out[15]` from a slew repair buffer that makes `u_reg_cdc.port_wdata[25]` differ and fails `reset_reg` at gate level. The rtl check leaves 5,191 registers unproved (94 RTL registers without a partner). Each miss is a row of signoff/pending (runs/mended_layout.rst). Trials R1 to R3 and P3 are earlier states (runs/revised_rtl_layout.rst, runs/template_read_data.rst, runs/staging_density.rst).
- Setup of the present RTL is not closed. As merged (`45739da`, trial R4) the header latency mends missed by 418.6 ps after the placement stage's repair (trial R3, before the mends, by 42.6 ps). Restructured with the same cycle behaviour (`f887b82`, `a7d7e9a`, `39fd648`, `73cc96d`: registered template flags, chunk groups and collision pairs, one set of S adders, S's held chunks and the sum picks from registers), and with the flow's repair cells kept in their regions and outlier cells moved back (`0ea8122`, `6f01efd`), trial R11 ends the placement stage at -5.5 ps (43 endpoints). After the tree it misses by 54.7 ps in `func` on placement parasitics, on long wires from the header's bus register to the contexts, `prep_last_template` and the writer's checksum tree, and by 294 ps of clock skew the enables of clock gates are the tightest paths into them. On the global route's parasitics it misses by 274.2 ps (2,548 endpoints); the setup repair after global routing, now switched on (`TSO_GRT_SETUP_REPAIR` 1), brings it to -231.8 ps and 1,474 endpoints in 34 minutes, worst the header's `part_tcp`, the cut loop's `job_left`, `plan_split` and `seg_left`, and the bus register's source words. The gap between the placement's estimate and the global route's parasitics (about 180 ps) is the next work. The flow's own worst slack after the tree, -258.7 ps, is a path of its constraints alone, from `scan_en` to the `reg_clk` registers' scan enables, which counts the reference register's clock arrival against the crossing's `set_max_delay` (runs/clock_tree_trials.rst, runs/mended_control_timing.rst).
- Trial P3's final netlist is not equivalent to the RTL: 19 registers of the writer's checksum tree differ, so every gate-level bench run on it fails and power and IR drop could not be judged. The scan reorder after the tree had moved a repair buffer's input, which also drove input bit 21 of lane group 0, to another flop. `flow/scripts/scan_reorder.tcl` now moves only a pin whose net carries nothing else, and with it the tree stage run again from P3's placed database passes sign-off's equivalence check, and so does trial R1's database after the tree (runs/staging_density.rst, runs/revised_rtl_layout.rst).
- Detailed routing is not clean. Trial R3 halved the markers at the template channel's edge (1,749 of 3,534 after the fifth iteration at x = 185 to 195 um, against R2's 3,194 of 3,219), but as many (1,625) gathered in the passage under the counter SRAM (x = 285 to 295 um, y = 50 to 75 um), where 597 of the placement repair's buffers on the nets from the staging region to lane groups 2 and 3 stand (R2 362), the pile that trial P3 also left there (runs/template_read_data.rst). Trial R2's markers lay where the template SRAM's pin channel meets the staging region (3,194 of 3,219 after the fifth iteration at x = 185 to 195 um), on the SRAM's read data nets, whose three or four loads each, hold cells among them, stand on both sides of the fence line. Widening the region from 94 to 102 um took its placed density from 65.8% to 59.6% but lowered the markers there only from 3,786 to 3,194. Trial R1's markers lay at the same edge, where the global route's database holds cells at 84 to 88% of the area in 5 um squares. Trial P3, bounded to eight iterations, left 952 violations, 870 of them at the staging region's east edge beside the counter SRAM, where the repair's buffers of the nets to lane groups 2 and 3 stack (630 of them in a 12 x 60 um box). Unbounded it fell only 9 to 13% an iteration from the sixth. The former hot squares inside the region are gone (runs/staging_density.rst). Sign-off reads 91 LVS shorts and 59 deck violations on it.
- Setup and hold. Trial P3 misses setup in `func` by 413.6 ps at SS (2,877 endpoints), 142.9 ps at TT and 2.6 ps at FF, worst on the header builder's patch path through the unfinished routing. After the tree it was -83.7 ps on placement parasitics, from clock skew between the writer's lane registers and its combine registers in lane group 1. No setup repair runs after the tree's, and none yet on the routed database. Hold misses by 29.6 ps at FF on one scan input that the hold repair after global routing could not fix.
- Clock tree. With the 8 um west column no register is left there, and trial R2's column means lie 15.5 ps apart at SS and 29.8 ps at FF after the tree, on placement parasitics; not yet measured on a routed, extracted database. On trial P3 the west column's 47 registers arrived 42 to 61 ps after the other columns, which lay within 18.8 ps of each other, and port skew is 63.4 ps at SS against 50 on 13 of those registers. Clock slew is 87.1 ps at TT against 60 on 23 pins. Insertion is 657.8 ps against the plan's 450.
- Static IR drop has not been judged by sign-off on the present grid. The grid is sized in the specification for 28 mW of macros and 21.7 mW of cells (about 7.8 mV, 1.1%), and the own estimate reads 0.73% on trial N's placed database.
- Sign-off's rtl check: 19 of 15,139 registers differ on trial P3's final netlist, all from the scan reorder fault above; every other register is proved.
- Header latency after a template change misses the 10-cycle bound when the previous job's output is shorter than the new template's fetch: such a job starts no later than S + ceil(H / 32) + 10. `make header-latency` counts 1,839 starts late against max(A + 10, E + 1) over 24,000 random jobs, worst 8 cycles (signoff/pending `header_latency`).
- With three header contexts a job on a new header can start one cycle after both E + 1 and its template-change bound, when the job before it has a header whose every chunk holds a patched field in three patch groups: the header must cross whole into the third context too, and the header bus falls behind the output. It is the last phase of `template_change`, which passes with two contexts and fails so with three; `make bench-contexts3` lists it (runs/early_start_schedule.rst). The block is built with two contexts.
- The stall window of `make random-stalls` counts a segment whose last payload beat arrives from 4 cycles before to 2 cycles after a cycle with `mac_tready` low as waiting only from its first beat, because the stall can hold the payload writer. Those limits were set by measurement, not derived.
- Late header starts of short jobs after a template change. Runs by hand of short jobs at MSS 64 (1 to 260 bytes on six random templates, completions one to three cycles after each read) start a segment one cycle late in 2 of 600 runs of 400 jobs with two contexts and in none of 600 with three; under short random MAC stalls (1 to 300 bytes, 200 jobs a run) in 3 of 300 runs with two contexts and 2 of 300 with three. Both traced cases are two short jobs on a new header whose packets both need it whole, so that the header bus needs more steps than the output has cycles: two one-beat packets on a plain header need four, two two-beat packets on a header over 96 bytes eight. The figures with two contexts are the same on `697e080`. A start two cycles ahead in the first step of such a transfer was tried and dropped, because the TCP checksum of a plain header was then ready a cycle after its merge. 400 more seeds of `make random-jobs` start 2 segments one cycle late (seed 0x5EED2084 job 56 and seed 0x5EED2096 job 3), as on the builders before it. None of these is in a bench run (runs/early_start_schedule.rst).
- An assertion fires on legal input with three header contexts under MAC stalls (seed 0x36380041 of the short-job runs, on `697e080` and on this revision): a packet started a cycle before a transfer predicted as a mixed transfer of three steps, the chunk that the transfer ahead wrote into its context landed late behind the stall, and with that chunk held the held chunks' patches shared word positions, so the transfer sent four whole chunks and went after the packet's first read advance. With the assertions off every packet of the run is right and none starts late. Not mended (runs/early_start_schedule.rst).
- A control mutant on the late-start lines survives in sign-off's count, which still passes (30 of 30, and 17 of 20 control mutants with 2 more proved equivalent): `v_ctx[0]` stuck at 0 in `lead_fit`. No test of it was found, and it is not proved equivalent (runs/late_starts.rst). The mutant of `have_buf[0]` in `v_need`, which survived on `39fd648`, is caught on this revision.
- The cutter's `src_hdr < 64` control mutant survives and reaches a port (`dma_cpl_ready` one cycle early in `backpressure` seed 2, `make mutant-ports`), in a cycle that the specification does not set, so no check can be derived. `~cur_valid` in `cur_load_idle` changes only `mac_tdata` while `mac_tvalid` is low, which the interface leaves undefined (runs/surviving_mutants.rst).
- `dma_cpl_ready` falls in some cycles in which neither the store nor the segment queue is full, which the specification's payload buffer section rules out: while the MAC stalls the reader, its repeated read keeps its bank, so the writer's held word for that bank waits (`backpressure` seed 2 at 20,761 ns, about 10 of 512 words in use). With `mac_tready` held low, a plain job of 300 bytes followed by one of 1,400 bytes keeps `dma_cpl_ready` low for about 3,300 cycles with 5 words in use, found by a probe run by hand, and a run that held `mac_tready` low through the first MSS 16,256 job stopped the writer with 264 words held. A bench check of the rule would fail on the RTL, so none is in the bench.
- runs/signoff.csv now holds trial P3's figures, which have no power figure.
- The ECO revision (tail-balanced fragmentation, `TAIL_BAL` in `CUT_CFG`, awaiting the customer's approval) passes its twelve bench runs, coverage and mutants, and `make eco-compare` is clean with the bit clear. Its layout stage ran only as a trial on the sign-off pass's database: 136 instances added, none moved, frozen check 7 of 7, equivalence proved. Open: the cut loop's slack at SS fell to -288.9 ps (a rework reached -260.5 ps with 307 instances and was not adopted, runs/eco_balance_rework.rst), and the ECO revision has no routed database, GDS or full sign-off run.
- The design is not signed off.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, bench, coverage and mutants, the model's tests, the cut-loop comparison with assertions on, the planted input and assertion faults, the template reuse check, every bench run with three header contexts, the random mixed-template jobs with and without stalls, the strict header latency count, the ECO revision's bench and lockstep comparison with its bad input, the flow through placement with its checks, the four-state simulation, early sign-off on the placed database, and the floorplan check with its bad inputs |
| `make synth`, `make floorplan`, `make place` | the flow stages, with results under `build/flow/` |
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree, global and detailed routing, and the final stage with GDS (detailed routing at 14 threads, every other stage at 8) |
| `make compare` | every bench run through the first cut-loop version (tag `cutter-v2`) and the current RTL in lockstep, with the RTL's assertions on |
| `make input-checks-fails` | the workload on a copy of the RTL whose payload writer, then read requester, runs at half rate, which the input rules must refuse |
| `make assert-fails` | each of the RTL's 12 assertions on a fault planted for it in a copy of the RTL, which must fire it alone |
| `make bench-contexts3` | all twelve bench runs with `HDR_CONTEXTS` 3 and assertions on, each passing or failing with exactly the error listed in `tests/contexts/known_misses.txt` |
| `make reuse-fails` | the template reuse phase of `reg_inflight` with template 3 rewritten at job D's `dma_done_valid`, which the bench must fail on D's header |
| `make random-jobs` | 18,000 random mixed-template jobs at full rate through the bench, counting late header starts against the count in `tests/random/known_late_starts.txt` (about 2 minutes at 2 threads); `make random-jobs-fails` shows it refused for late starts with the header builder of `509bac7`, and fails on any other outcome |
| `make random-stalls` | the same 100 seeds with the MAC and the DMA engine stalled at random, checking every packet's data and failing on any cycle with `mac_tready` high and no beat while a summed segment waits (about 1.5 minutes); `make random-stalls-fails` shows them refusing the header builder of `c8b6450` |
| `make header-latency` | 24,000 random jobs on six templates with every segment held to max(A + 10, E + 1) alone, passing only on the count listed in `tests/random/known_strict_late_starts.txt` (about 1 minute at 3 threads); `make header-latency-fails` shows it refusing a listed count one higher |
| `make range-cases` | each of 35 descriptor and template faults outside the ranges as a bench run of its own, with jobs after it that must be exact; `make range-cases-fails` shows 17 of them failing on the RTL of `dfb9532` |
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
