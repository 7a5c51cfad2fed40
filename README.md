# Malawi-TSO

Malawi-TSO is the transmit segmentation and tunnel fragmentation offload of a
400G SmartNIC's DMA path. It takes 128-bit TSO descriptors from the DMA engine,
fetches each job's payload once, cuts it into TCP segments and, where a tunnel's
path MTU requires it, into outer IPv4 fragments, patches a header template for
every packet, and sends the packets to the MAC as a 512-bit AXI4-Stream at one
beat per cycle. The block `malawi_tso` is built flat on ASAP7 at 1.0 GHz with
ten SRAM macros, through OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout: eight payload SRAMs in facing pairs, template and counter SRAMs in the centre with the template staging between them, the cutter's region beneath, and the detailed router's violations in magenta west of the centre](runs/malawi_tso_routed.png)

The picture is the routed block of the sign-off pass (runs/first_signoff.rst): flops coloured by unit, the cutter's cells red in its region, and the 16,221 violations that detailed routing left in magenta. They lie along the template SRAM's pin edge, under its west end and in the south band beside the SRAM column of lane group 1.

## Targets and measured figures

The RTL was frozen at `73b9490` (runs/rtl_freeze.rst), and every sign-off
figure below is of that RTL. The revision after the first full pass (packed
register arrays and no constant-load flops for the rtl check, the late-start
fix, `OUT_JOB_COUNT`, the input rules and the new workload) has run through
the bench, coverage, mutants, the lockstep comparison, CI's placement and the
revised-RTL trials up to global routing, and has not been routed in detail. "CI placement" is `make ci` from a fresh clone of
`c74e837` with an empty home folder (11 passed, 0 failed), whose placed
database is bit-identical to the one that `make place-report` measured in the
working tree. "Tree" is `make cts` at 8 threads on that placement with the
flow of `35692ff` and `make measure` on its database. "Global route" is `make
grt` on that tree with the flow of `476ce3d` (runs/global_route.rst). "Route
stage" is `make route` on the same tree with the flow of `fe68c86` to `e42507e`
(runs/route_stage.rst). "Routed pass" is `make finish` on the same tree with
the flow of `6666a3b`, stopped in detailed routing, and `make measure` on its
global-route database without parasitics (runs/first_route.rst). The other runs
are in runs/runs.csv with a record each.
"Sign-off pass" is `make finish` from an empty build folder at the flow of
`8add559` (RTL of `73b9490`), whose placement, tree and global route repeat
the runs above to the picosecond, then the final stage again at `58574b1`
(supplies of the clock cells) and `signoff run signoff/malawi_tso.toml
--record` on its database, with `make measure` and `make scan-sim` on the same
database (runs/first_signoff.rst).
A dry run of `.ci/run` from a fresh clone of `476ce3d` with an empty home
folder gave 11 passed, 0 failed, in 42 minutes.
A dry run of `e42507e` the same way gave 11 passed, 0 failed, in 36 minutes,
beside a routing run, and one of `88a1730` gave 11 passed, 0 failed, in 47
minutes. A dry run of `58574b1` the same way gave 11 passed, 0 failed, in 49
minutes, beside the sign-off run.
"Centre trials" are the placements, trees and global routes of the plan's
revised centre column, SRAM grid and branch balancing on the frozen netlist,
at the flows of `fbcb3e0` (trial B) and `df1c217` (trial D, the flow now held),
with `make density` and `make ir-estimate` on their placements
(runs/centre_revision.rst).
"Revised-RTL trials" are synthesis, placement, the tree and global routing
of the RTL of `509bac7` from an empty build folder: the base with the flow of
centre trial D, trial F with the header builder's packet stages in the staging
region and a 160 um centre, and trial I, which adds the designed scan-enable
tree (runs/revised_placement.rst). Trial J is synthesis, placement, the tree
and global routing of the RTL of `ef230cf` from an empty build folder with the
flow of `d47368d`, a staging region of one box and a global placement target
density above its utilisation (runs/placement_convergence.rst).
A dry run of `.ci/run` from a fresh clone of `cfd9556` with an empty home
folder gave 18 passed, 0 failed, in 44 minutes, beside the centre trials. One
of `334b43b` (trial F's flow with the scan-enable tree, the late-start steps
and the hand-off views) gave 18 passed, 0 failed, in 52 minutes, beside trial
I at 8 threads, with its placement at -251.6 ps; the commits after it change
only the README, runs/, doc/ and signoff/pending, which CI does not run. One of `d47368d` (trial J's flow) gave 18
passed, 0 failed, in 44 minutes, beside trial J, and one of `f402ce3` the same
in 44 minutes; the flow of `f402ce3` is that of `d47368d`, since trials K and L
were each added and reverted.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS with OCV; setup WNS at placement no worse than -50 ps | Sign-off: -271.6 ps at SS in `func`, 3,012 endpoints, TNS -224.6 ns; +58.8 ps at TT, +135.5 at FF; `shift` +696.9 ps at SS. Flow's own timing: -40.0 ps after placement (ideal clocks), -82.2 ps after the tree, -165.7 ps after global routing, with no setup repair after the tree | sign-off pass |
| hold | met at SS and FF | Sign-off: -27.9 ps at FF (74 endpoints, TNS -0.59 ns), -4.1 ps at TT (3 endpoints), +5.0 ps at SS, the same in both modes. Flow's own timing: +13.6 ps after the tree, -14.4 ps after global routing and its hold repair | sign-off pass |
| throughput | `bench_mac_beat_pct` = 100 | 100 over MSS 64 to 16,256; the input rules `cpl_accept_pct` and `read_issue_pct` 100; `mac_span_pct` 68.5 (diagnostic, over a phase with `mac_tready` high half the time) | bench, workload run |
| small-MSS throughput | one beat per cycle while a summed segment waits | 100% in every window, one-beat packets across jobs included | bench, plain_sizes |
| header latency | first beat <= max(A + 10, E + 1) | asserted on every segment of every run with `mac_tready` high; passes. Over 18,000 random mixed-template jobs no segment starts late since `86e3d9c` (1 before); 400 more seeds run by hand (72,000 jobs) start 2 segments one cycle late (below) | bench, `make random-jobs` (runs/late_starts.rst) |
| cut loop | output identical to the first version, cycle by cycle | `make compare` clean over all 12 runs against tag `cutter-v2` | CI |
| size | about 48,000 cells (ceiling 96,000) | 87,891 cells, 14,885 flops, 11,162.2 um2 of cells with `HDR_CONTEXTS` = 2 at synthesis; 98,898 cells and 13,841.7 um2 on the final database (sign-off's size check passes) | CI placement's synthesis, sign-off pass |
| `HDR_CONTEXTS` | 2 or 3, nearer 48,000 cells | 2 (89,717 cells against 100,896 with 3) | first synthesis, runs/synthesis.rst |
| utilisation | 52% with macros, 4:1, fixed at RTL freeze | 52.0% at the outline, fixed at core 440.748 x 112.320 um (die 445.068 x 116.640 um, 0.0519 mm2); 55.6% with macros on the final database | CI placement, sign-off pass |
| SLVT share | at most 28% of cells | 10.3% at synthesis, 7.0% of 98,898 cells on the final database | CI placement, sign-off pass |
| scan | 16 chains, one for `reg_clk` | 15 chains of 986 or 987 `core_clk` flops and one of 86 `reg_clk` flops; after the tree each is ordered by clock leaf (84% of links within one leaf), and `make scan-sim` passes on the tree's netlist, the global-route netlist and the final netlist | CI placement, tree of `b20b477`, sign-off pass |
| clock tree | trunk to six taps, skew under 30 ps between taps | Trial J (revised RTL) after the tree, placement parasitics: 68.2 ps between column means at SS, insertion mean 692.8 ps, port registers within 43.6 ps of the mean. Frozen RTL: 27.6 ps between column means at SS (16.1 at FF); 105.2 ps between any two of 14,809 registers at SS; mean insertion 851.5 ps at SS, 461.7 at FF; port registers up to 69.8 ps from the mean arrival at SS (72.6 at FF); 1,568 pad buffers balance 171 branches. On the final database with extracted parasitics: 47.0 ps between column means at SS (46.5 at FF), mean insertion 851.8 ps at SS and 471.7 at FF, port registers up to 137.2 ps from the mean at SS; sign-off's port window: 130.1 ps at SS against 50, and 272.8 ps of clock slew at the descriptor entry registers. Centre trial D, branches padded to the 90th percentile: 726 pad buffers, branch means 663.6 to 737.0 ps at SS (mean 691.2) on placement parasitics, not measured further | trial J, tree, sign-off pass, centre trial D |
| routing | signals on M1 to M7 | Trial J, the flow now held: global placement converges, and global routing after the tree leaves 366 of overflow after five rounds (trial I 10,607), at the counter SRAM and the SRAM column of lane group 2; after the tree -266.2 ps setup in the flow's own mode (scan-enable pins of the west column's crossing registers), -78.3 ps in `func` at SS on placement parasitics (285 endpoints, by hand with OpenSTA), +6.3 ps hold; after the global route's hold repair -326.4 ps in the flow's mode on global-route parasitics. Forty rounds of rip-up by hand leave 38 of overflow but take setup to -525.2 ps; trial K, which fenced the read requester under the counter SRAM, left 3,620 and was reverted. Earlier revised-RTL trials, global routing after five rounds: 24,486 of overflow with the flow of trial D, 10,844 in trial F and 10,607 in trial I (the column west of the centre cleared, the template channel's east edge left); trial I after the tree -320.8 ps setup, +7.0 ps hold, and after global routing -652.6 ps setup (TNS -292.5 ns) and +7.4 ps hold with no setup repair there. Centre trial D: global routing leaves 3,018 of overflow after five rounds, worse than the first pass's 670, at the SRAM column west of the centre and along the template channel's east edge; not routed further. Sign-off pass: signals on M2 to M7. Global routing leaves 670 of overflow after five rounds of rip-up. Detailed routing, bounded to seven iterations (111 min, 42 GB), leaves 16,221 violations, 16,206 of them between x = 140 and 240 um; sign-off counts 16,105 router violations and 4,455 shorts, 1,073 deck violations (DRC) and 366 LVS shorts. Antennas: the kit has no rules (N/A) | trial J, sign-off pass, centre trial D |
| IR drop | 2% per rail | Centre trial B, own estimate before routing with the SRAMs' M7 straps: 0.65% on VDD, 0.48% on VSS (the estimate read 8.0% where sign-off read 15.5% on the first pass, so it reads low by up to a factor of two). Sign-off pass: 15.47% on VDD, 15.15% on VSS, worst at the payload SRAM west of lane group 1, before the SRAM straps | centre trial B (`make ir-estimate`), sign-off pass |
| power | estimated 100 to 130 mW | 77.95 mW at TT on the workload, 56.2 mW of it in the SRAMs' views (an estimate: typical-only SRAM views) | sign-off pass |
| ECO | at most 300 instances | 136 added, 0 moved, all in the cutter's region (sign-off frozen 7 of 7, equiv passes); the cut loop's setup slack at SS fell from -78.6 to -288.9 ps (placement parasitics); a rework that decides later fragments from registers reached -260.5 ps with 307 instances and was not adopted (runs/eco_balance_rework.rst); not routed | ECO trial on the sign-off pass's database, up to detailed routing (runs/eco_trial.rst) |

## What is closed and open

Closed:
- The full RTL at full size (every unit, ten SRAMs) passes all twelve bench runs, with `mac_beat_pct` 100 on the workload and every throughput window at 100%, and `make compare` is clean against the first cut-loop version.
- The workload spans MSS 64 to 16,256 and checks the input rules of the interface, `cpl_accept_pct` and `read_issue_pct`, both 100; a writer or a read requester at half rate fails them (`make input-checks-fails`). The RTL's 11 assertions are evaluated in the twelve lockstep runs of `make compare` and none fires; `make assert-fails` fires each of them alone on a fault planted for it. The faults of the early offer and of V's early start run on `template_change` and `backpressure` seed 1, because the workload has no cycle in which the beat loop waits for the header builder's offer (runs/late_starts.rst).
- Placed timing at SS meets the 5% bound: -40.0 ps with setup repaired on placement parasitics after detailed placement (runs/placement_repair.rst).
- RTL freeze, with the outline fixed in the floorplan script (runs/rtl_freeze.rst).
- Coverage (100% of lines and branches) and mutants (29 of 30, and 16 of 20 control mutants with 2 more proved equivalent and 1 set aside, at `aea0bdb` and again at `578cf02`; 30 of 30 and 17 of 20 before the late-start steps of `10b06e9` and `c8b6450`) run in CI and pass. One more control mutant, the condition of the template flags capture (`part_last`) in the header builder, is proved equivalent at the builder's ports by the project's own proof (`make mutant-proofs`, outside CI, 32 to 42 minutes; runs/surviving_mutants.rst), which sign-off does not read.
- Template reuse: `OUT_JOB_COUNT` (0x0030) counts each job once its last header has left the staging copy, and software rewrites a slot once the count passes the slot's last job. The `reg_inflight` run rewrites template 3 as soon as the count allows it, with job D still held behind a stopped MAC, and D leaves with its own header, and eight random rounds do the same on random slots; `make reuse-fails` shows the same phase failing with the rewrite at D's `dma_done_valid`.
- Reference model with its own tests, generated cases, constraints by mode and interface, and early sign-off (lock, placement, sdc, constrained, exceptions) on the placed database.
- The flow through placement with its own hooks: the fixed outline, macro placement by lane group, pins from `flow/pin_order.csv`, the cutter's region, the template SRAM's fenced pin channel, the descriptor entries' region along the north edge, the template staging region, the context region of each lane group, the power grid to M9 with M6 straps at twice the pitch and M7 straps over the SRAMs, taps, scan flop swap and scan stitching by odb script, setup repair after detailed placement, and checks that stop it on an unmatched constraint, an unconstrained endpoint, an illegal macro or an unconnected supply.
- The clock tree stage: the trunk with six taps, leaf trees below taps and clock gates, branch balancing, SRAM clocks hung on ungated leaves, the scan chains ordered again by clock leaf, the constraints read again on the built tree, setup repair with the tree kept untouched, and hold repair at both corners with the kit's delay cells (runs/hold_repair.rst).
- The hand-off views of both revisions (`make handoff`, `make eco-handoff`): GDS, LEF, netlists with and without supplies, timing models at SS, TT and FF each written in a session of its own from an SDC without port drivers, one SPEF for every corner (the kit's extraction rules hold one corner), and flat SDCs of the `func`, `shift` and flow modes. On the sign-off pass's routed database every view passes `make handoff-check`, which also holds the LEF pins to `flow/pin_order.csv` as placed and mirrored (MY) and the M9 straps to the chip's pitch, and `make handoff-fails` refuses 13 spoiled copies. The ECO views come from the ECO trial's unrouted database, so they lack the SPEF and GDS, which the check reports (runs/handoff.rst). "Malawi-TSO integration" gives the pin order for both neighbours and the mirrored copy, the supply pins, the clock insertion at each corner, the resets and their power-up order, and the register map with the ECO bit awaiting approval.
- The scan-enable network is built as a designed tree in the hook after global placement, before any repair (`flow/scripts/scan_enable_tree.tcl`): leaves of at most 40 SE pins within 24 um, every pin 8 buffers from the port, marked so that repair leaves it. On centre trial D's placement it took the worst SE slew from 411.2 to 89.9 ps and the pins over 320 ps from 91 to 0 (`make scan-tree-check`, with `make scan-tree-fails` refusing five bad inputs; runs/scan_enable_tree.rst).
- The project's own checks: the floorplan and scan check, the four-state reset simulation (`make xprop-sim`), the scan-shift simulation (`make scan-sim`, outside CI, about 10 minutes) and the cell and clock measurements (`make measure`), each with a bad-input case that it refuses.
- The block reaches GDS from an empty build folder (`make finish`), and the full sign-off has run on it in both modes at SS, TT and FF (runs/first_signoff.rst). Of its checks lock, design, bench, coverage, mutants, gatesim (24 of 24 on both netlists), size, equiv, structure, crossings, placement, macros, grid, parasitics, corners, power, sdc, constrained, exceptions and goals pass. The run's verdict was SIGNOFF FAIL. With every miss as a row of signoff/pending, a second run on the same database gave `SIGNOFF OPEN` (open: rtl, routing, ir, drc, lvs, slack, clocks, electrical), and its record check found all 17 figures within 2% of runs/signoff.csv. The block is not signed off.

Open (each with its figure in the table above or runs/):
- Routing is not clean. The earlier trials' global placement fell back to a snapshot at 18 to 19% overflow, because the staging region's L shape let a third of its registers lie over the template SRAM and its channel (the placer keeps a region's cells within its bounding box) and its target density was below the region's utilisation. Detailed placement then moved 15,087 cells by more than 2 um and piled about 2,000 against the channel's east edge. With one box and a target density of 0.72 (trial J) placement converges at -8.5 ps, and global routing after the tree leaves 366 of overflow after five rounds, east of the staging region around the counter SRAM and the SRAM column of lane group 2 (runs/placement_convergence.rst). Most of that overflow comes from the read requester, whose registers the fenced centre pushed about 100 um east of their pins into lane groups 2 and 3; fencing it under the counter SRAM (trial K) congested that space instead (3,620), and taking it into the staging region (trial L) cut the placed overflow from 575 to 316 at a cost of about 190 ps of placement setup; neither was kept. Detailed routing has not run on the revised RTL. The history below is of the trials before it. On the revised RTL the flow of centre trial D leaves 24,486 of overflow after five rounds of global routing. Trial F, which takes the header builder's packet stages V and S and their fields into the staging region and widens the centre to 160 um, leaves 10,844, and trial I, which adds the scan-enable tree, 10,607: the SRAM column west of the centre is nearly clear (313, from 8,871), and the rest lies along the template channel's east edge, where about 2,000 nets of the template's read stage cross within the SRAM's height. Holding the read stage together beside the channel (trial G) made it worse, because the fetch register's outputs still fan out to 1,920 staging words spread over the centre (runs/revised_placement.rst). Centre trial D, with the plan's channel in front of the template SRAM's pins, a 140 um centre and staging at 50%, brought placement to -51.3 ps and the 10 um bins at or above 60% from 50 to 29, but its global route ends with 3,018 of overflow: about 1,900 at the SRAM column west of the centre and about 1,000 along the channel's east edge, where the 512 data nets leave the channel and the repair buffers of those nets pile up outside the fence (runs/centre_revision.rst). Three other placements of the same kind began their repair a full cycle short, among them every scan-enable pin, for a cause not found. The scan-enable network is now a designed tree (below), which took every SE pin out of the failing set on a rerun of one of them (trial E) but left its other paths as short as before, so the cause is still open. On the sign-off pass, detailed routing, bounded to seven iterations, leaves 16,221 violations, nearly all between x = 140 and 240 um: along the template SRAM's pin edge, where its 530 pins, the hold buffers of its inputs and the template staging region meet, under its west end, and in the south band beside the SRAM column of lane group 1. Global routing's 670 of overflow lies in the same span, and the cell density there reaches 95 to 98% in 10 um squares. Sign-off counts 1,073 deck violations and 366 LVS shorts from them. The staging logic and the template SRAM's hold buffers must be spread before routing is tried again (runs/first_signoff.rst).
- Setup misses by 271.6 ps at SS (3,012 endpoints, TNS -224.6 ns) and hold by 27.9 ps at FF (74 endpoints), with 1,324 pins over the slew limit, all in the crowded span. No repair has run after global routing for setup, or after detailed routing at all.
- Static IR drop: sign-off read 15.47% on VDD and 15.15% on VSS on the first pass, worst at a payload SRAM, whose current ran down its M5 straps to the core grid below it. The SRAM grid now has M7 straps over each macro tied to M6 and M8, sized in the specification for 28 mW of macros and 21.7 mW of cells (about 4.7 mV, 0.7%), and the own estimate on a placed database reads 0.65%. Sign-off's ir check needs a routed database and has not run on the new grid. The flow's own final-report figure is no longer quoted (see "Malawi-TSO specification", section "SRAM supply").
- The fixes that tie the clock cells and the repair's cells to the supplies (`622e757`, `3b08723`) ran to the end of the tree and global-route stages in centre trials B and D, whose supply checks passed (205,034 to 208,016 pins at the tree, 207,222 at global route in D); they have not yet run through detailed routing. Column means of the first pass's tree lay 47.0 ps apart with extracted parasitics, against the plan's 30 ps.
- Sign-off's rtl check fails on the final netlist as on the earlier ones: 3,493 of 15,026 registers are not proved (signoff/pending). The cause was in the RTL. Register arrays were unpacked, which sign-off and the flow number differently, and flops that only load a constant were left for synthesis to remove. With every register array packed, those flops removed and the planner's merged copy of the job's fields dropped, the check passes on a fresh synthesis of `501d8e5` (15,062 of 15,076 registers proved, 14 resting on random cycles). That RTL has not been built past the floorplan stage (runs/rtl_check.rst).
- Port registers lie up to 130.1 ps from the mean clock arrival at SS in sign-off (291 of 1,830 over), against its window of 5% of the period (50 ps), and the clock slew at those registers reaches 272.8 ps against 60. After the tree they were up to 69.8 ps away. It was 34.3 ps on the tree of `773ffc4`. The 25 farthest are all descriptor entry registers (`u_desc_queue.g_entry[*].data`), which take `dma_desc_data` straight from the pins behind one clock gate per entry, at 898 to 921 ps against the mean of 851.5 ps (the measurement script with its offenders listed, run by hand). Their gated leaf trees are balanced by their mean, not by their latest register.
- Three control mutants survive in sign-off's count. The `part_last` one is proved equivalent (above). The cutter's `src_hdr < 64` stuck at 1 reads a payload word in the header-only beat of a header of 64 bytes or more that starts the word, a beat early. It reaches a port: in lockstep on `backpressure` seed 2 it raises `dma_cpl_ready` one cycle earlier than the RTL at 20,761 ns (`make mutant-ports`). The specification does not set that cycle, so no bench check can be derived, and no proof can exist. `~cur_valid` stuck at 0 in the header builder's `cur_load_idle` changes only `mac_tdata` while `mac_tvalid` is low, which the interface does not define, so no test can be derived for it. The term is true for one cycle, when a job loads into an idle builder. A job whose template is fetched loads as the fetch's first word arrives, and its staging copy is full only after the last word, at least three cycles later, so the fill cannot use that copy in the cycle anyway. A job that keeps the template already has the fill's copy. The mutant fills from the previous job's copy instead and may write one of its chunks into a free context. That chunk is not counted as held for the new copy, so every later packet in the context still sends its own. It reaches the port only through the idle output register, which keeps loading the header lanes of the last beat from the context in the merge stage. Run in lockstep against the RTL outside the repository, the twelve bench runs showed no difference at any port, and 800 random mixed-template runs with 1,808 such extra fills differed only in `mac_tdata`, in 12 cycles with `mac_tvalid` low. A survivor of earlier runs, `~bus_wait` in the header builder's V refill, went with that term when `7a98193` rewrote the refill for the late starts below; no test was added for it.
- Late starts after a template change. `make random-jobs` runs 18,000 random mixed-template jobs at full rate through the bench with `mac_tready` high and counts no segment that starts past max(A + 10, E + 1) since `86e3d9c` (runs/late_starts.rst). The header builder of `8285cb5` gave 550, that of `457acf4` 6 and that of `c8b6450` 1. The step runs in CI and fails when it counts more than the 0 in `tests/random/known_late_starts.txt`. The last case, two packets after a template change that each need four whole chunks of a Geneve header, is fitted by a transfer that starts into the lower half of a context once its packet's first header beat is in the rotation stage, and it is now the last phase of `template_change`. Late starts remain beyond the fixed seeds. 400 more seeds run by hand (`random_jobs.py --first 100 --runs 400`, 72,000 jobs) count 2 of one cycle (15 with the header builder of `c8b6450`), on plain H 104 and Geneve H 112 after a job at MSS 64, and two small cases found by hand start one cycle late after plain H 54 at MSS 64, on Geneve H 112 and on plain H 104. None of them is in a bench run, and none was traced on the new header builder. The fixes change the header builder after the RTL freeze. Sign-off's rtl check passes on a synthesis of `578cf02` (15,125 of 15,139 next states proved, 14 on random cycles), taken from the synthesis database. Placement and timing have not run on it, so every flow and sign-off figure above is still of the frozen RTL of `73b9490`.
- A header chunk went out from the next template under MAC stalls. With `mac_tready` and `dma_rd_ready` held low at random (`random_jobs.py --stalls`, run by hand), the header builder of `10b06e9` to `c8b6450` sent a wrong chunk in 14 of the 100 fixed seeds, because a shared write could hold a transfer in the bus after a refetch of its staging copy had started. `578cf02` holds the refetch while another context's last header beat is near its merge, and the 100 seeds and 100 more then pass (runs/late_starts.rst). CI now runs the 100 stalled seeds (`make random-stalls`), and `make random-stalls-fails` shows them refusing the header builder of `c8b6450` (14 runs fail). No bench run of its own holds the case.
- Two mutants on the lines of the late-start steps survive in sign-off's count, which still passes (29 of 30, and 16 of 20 control mutants, on `578cf02`): `have_buf[0]` stuck at 0 in the held chunks that V's early start counts (`v_need`), and `v_ctx[0]` stuck at 0 in the check of V's context for a start two cycles ahead (`lead_fit`). No test of either was found, and neither is proved equivalent. The first changes `early_fit` in reachable states, in eight of the twelve bench runs, but the beat loop started every packet in the same cycle as with the RTL in all twelve and in seven random runs, and no late start was added over 300 random seeds or 60 variants of the `template_change` phases that need early starts. For the second a probe found no cycle in which the mutated check differs where it can act, over the twelve bench runs and 45 random seeds with and without stalls. A third, `ready[0]` stuck at 0 in the mark of that start, is caught by a phase of `template_change` (runs/late_starts.rst).
- `dma_cpl_ready` falls in some cycles in which neither the store nor the segment queue is full, which the specification's payload buffer section rules out. While the MAC stalls the reader, its read is repeated and keeps its bank, so the writer's held word for that bank waits, and with both held words waiting the completion beat is not taken. In `backpressure` seed 2 this happens at 20,761 ns with about 10 of the 512 words in use (runs/surviving_mutants.rst). A bench check of the rule would fail on the RTL, so none is in the bench.
- The clock insertion (851.5 ps mean at SS) is about twice the plan's. Padding to the 90th percentile of the branches brought it to 691 ps on placement parasitics in centre trial D, with branch means 74 ps apart. The late branches are lane group 3's gated input and slot registers, at the end of the trunk's six-buffer chain, and the aligner's read registers; the trunk itself is still a chain from the west edge. The descriptor entries, whose gated trees spanned the strip, are now fenced along the north edge; their port skew and slew have not been measured since.
- With `mac_tready` held low, a plain job of 300 bytes followed by one of 1,400 bytes keeps `dma_cpl_ready` low for about 3,300 cycles, with 5 of the 512 buffer words in use and the segment queue empty, until the MAC takes beats again. The specification says that the writer lowers it only when the store or the segment queue is full. The cause is not traced. It was found by a probe run by hand outside the repository while the template reuse test was written, and no bench run holds the case.
- The payload buffer absorbs almost none of a MAC stall. While `mac_tready` is low the reader repeats its read of the held word in every cycle, which keeps that bank busy, so the writer stops within a few beats and `dma_cpl_ready` falls although the buffer has room. A run outside the repository that held `mac_tready` low through the workload's first MSS 16,256 job stopped the writer with 264 words held. The interface's input rule allows this, two cycles after `mac_tready` was low.
- The workload now runs 9,668 cycles in its window with the header builder of `c8b6450` (`bench_cycles`; 9,676 with that of `457acf4`, and 1,004 before the new workload) and feeds the power check's activity, so the next full sign-off's record check will find `bench_cycles`, and likely `power_mw`, away from runs/signoff.csv until they are recorded again.
- The ECO revision (tail-balanced fragmentation, `TAIL_BAL` in `CUT_CFG`, awaiting the customer's approval) passes its twelve bench runs through sign-off with `mac_beat_pct` 100 and the header latency asserted, its coverage and mutant checks with the mutants drawn in the cutter and the top level (29 of 30, and 16 of 20 control mutants; four land on the ECO's lines, and the one of them that survives leaves the read-back register loading in every cycle, while the register crossing copies it only in the cycle after a read loads it, so it is equivalent by tracing and not proved), and `make eco-compare` is clean over the twelve base runs with the bit clear. Its layout stage has run only as a trial on the sign-off pass's database (runs/eco_trial.rst). Up to detailed routing it added 136 instances and moved none, and on that database sign-off's frozen check passed (7 of 7, `eco_instances` 136), its equivalence check proved the netlist against the ECO revision's synthesis, its gate-level simulation passed all twelve ECO runs on both netlists (24 of 24), its rtl check failed exactly as the base's does (3,493 registers, none of the ECO's), and the shift simulation passed on all 16 chains with the new flop in chain 7. Open: the cut loop's setup slack at SS fell by about 210 ps on placement parasitics, because the balance's compare and select follow the planner's latest net, the bytes left behind a fragment, and a rework that decides later fragments from registers moved it only to -260.5 ps and took 307 instances, because fragment 0 of a job is still decided in the cycle that its sizes arrive (runs/eco_balance_rework.rst); and detailed routing over the whole block stopped on untouched pins without access (DRT-1231) and then grew to 39.7 GB, so it was stopped, and the ECO revision has no routed database, GDS or full sign-off run. The changed nets must be routed with every other net held.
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
