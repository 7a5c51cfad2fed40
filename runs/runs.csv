run,commit,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,cell area (um2),record
first placement,a317b36 plus working RTL of 01:05,detailed placement,-441.3,-749320.5,-8.7 (fast; ideal clocks),22007 (global route estimate; 5 iterations),not routed,10519.8 (synthesis; flops counted as scan flops),placement.rst
second placement,76ce1e0,detailed placement,-551.6,-860932.1,not measured,not measured,not routed,9958.5 (synthesis),placement_second.rst
clean-home placement,working RTL of 02:56 (same WNS and TNS as 76ce1e0),detailed placement,-551.6,-860932.1,-8.8 (fast; ideal clocks),23793 (global route estimate; 5 iterations),not routed,12387 (placed; taps included),placement.rst
first full pass,0688342 with the clock hooks of 759dd8c,global route (stopped; no convergence),-627.1 (after the tree; placement parasitics),-1220962.3,16.6 (fast; after hold repair),about 24000 (still above 23000 after 25 extra iterations),not routed,13964.3 (after the tree; taps included),first_pass.rst clock_tree.rst
stitched placement,1da15c7,detailed placement,-384.4,-707963,-4.6 (fast; ideal clocks),10903 (global route estimate; 5 iterations),not routed,placed 53.96% of the core,placement_stitched.rst
second full pass,0badaaa,global route (stopped; no convergence),-409.1 (after the tree; placement parasitics),not recorded,-64.9 (fast; hold repair stopped short),about 25000 (24525 after 15 extra iterations),not routed,not recorded,first_pass.rst
CI placement,1db71fb,detailed placement,-147.1,-43252.9,-4.6 (fast; ideal clocks),19743 (global route estimate; 5 iterations),not routed,10901.0 (synthesis); 52.81% of the core placed,placement_merged.rst
centre column trial 1,66c8abb with a 100 um centre column and a staging region,detailed placement,-311.8,-56070.8,-4.7 (fast; ideal clocks),21486 (global route estimate; 5 iterations),not routed,not recorded,centre_column.rst
centre column trial 2,66c8abb with a 110 um centre column and staging and header control regions,detailed placement,-662.2,-555762.0,-4.6 (fast; ideal clocks),34130 (global route estimate; 5 iterations),not routed,not recorded,centre_column.rst
centre column trial 3,9a20704 flow on the RTL of 66c8abb,detailed placement (clock tree stopped: DPL-0036),-273.0,-30080.7,-4.4 (fast; ideal clocks),7519 (global route estimate; 5 iterations),not routed,not recorded,centre_column.rst
CI placement,9a20704,detailed placement,-263.5,-45605.1,-5.1 (fast; ideal clocks),8109 (global route estimate; 5 iterations),not routed,10981.2 (synthesis); 52.62% of the core placed,centre_column.rst
hand-off views,2cc9bd3 on the clock tree database of 7791c9a,clock tree (database read; no SPEF or GDS),-344.5 (slow; placement parasitics; no port drivers),not recorded,-69.8 (fast; placement parasitics; no port drivers),not measured,not routed,not recorded,handoff_cts.rst
clock tree and global route on 9a20704,9a20704 (RTL of 7791c9a),global route (stopped; no convergence after 43 extra iterations),-344.5 (after the tree and hold repair; placement parasitics),-198200.1,-79.0 (after hold repair; 12950 hold buffers),not converged,not routed,not recorded,route_convergence.rst
context region trial,7791c9a with the header contexts fenced by lane group,detailed placement,-266.9,-75739.5,-4.9 (fast; ideal clocks),6346 (global route estimate; 5 iterations),not routed,not recorded,route_convergence.rst
output path region trial,7791c9a with contexts and each lane group's aligner and port registers fenced in the band,detailed placement,-244.5,-86620.5,-5.2 (fast; ideal clocks),58247 (global route estimate; 5 iterations),not routed,not recorded,route_convergence.rst
header control region trial,39bfda4 with contexts and the header control fenced under the cutter,detailed placement,-825.3,-895011.4,-4.6 (fast; ideal clocks),86158 (global route estimate; 5 iterations),not routed,not recorded,route_convergence.rst
contexts with derating and straps,39bfda4 with the context regions and M6 straps at twice the pitch over the SRAMs and M4 to M7 derated by 15%,detailed placement,-222.5,-33784.0,-4.7 (fast; ideal clocks),1272 (global route estimate; 5 iterations),not routed,not recorded,route_convergence.rst
full pass,773ffc4,global route (stopped; no convergence after 25 extra iterations),-264.4 (core_clk after the tree; placement parasitics),-188990.0 (all groups; flow log after hold repair),-89.3 (fast; after hold repair; 12919 hold buffers),3027 (after 25 extra iterations),not routed,10982.5 (synthesis),route_convergence.rst
bus select region trial,773ffc4 with the bus register's fan-in in the staging region and a 13 um strip,detailed placement,-470.8,-417901.3,-5.0 (fast; ideal clocks),1898 (global route estimate; 5 iterations),not routed,not recorded,route_convergence.rst
header control trial t7,8b49dd3 (RTL of ae7433d),detailed placement,-92.1,-8040.5,-4.5 (fast; ideal clocks),15186 (global route estimate; 5 iterations),not routed,11135.2 (synthesis),header_control.rst
header control trial t11,7e96df8,detailed placement,-139.9,-34017.1,-4.5 (fast; ideal clocks),20339 (global route estimate; 5 iterations),not routed,not recorded,header_control.rst
hold margin trial,773ffc4 with HOLD_SLACK_MARGIN 5 (CI clone),clock tree,-418.4 (all groups; flow log),not recorded,-44.8 (fast; after hold repair; 17539 hold buffers),not routed,not routed,not recorded,route_convergence.rst
CI placement,73b9490,detailed placement,-329.9,-73077.2,-4.4 (fast; ideal clocks),1751 (global route estimate; 5 iterations),not routed,11162.2 (synthesis); 52.47% of the core placed,header_control.rst
full pass,73b9490,global route (left running; overflow 3592 after 10 extra iterations),not recorded,not recorded,-91.4 (fast; after hold repair; 9409 hold buffers),3592 (after 10 extra iterations; unfinished),not routed,11162.2 (synthesis),header_control.rst
CI placement,c74e837,detailed placement,-40.0,-1496.9,-4.4 (fast; ideal clocks),1802 (global route estimate; 5 iterations),not routed,11162.2 (synthesis); 12247.3 with scan flops at the fixed outline,placement_repair.rst
delay cells trial,b20b477 without the scan order (CI placement of c74e837),clock tree,-142.5 (all groups; flow log),-19118.1 (flow log),-77.4 (fast; after hold repair; 11576 hold cells),6095 (after 5 extra iterations; stopped),not routed,not recorded,hold_repair.rst
scan order trial,b20b477 (CI placement of c74e837),global route (stopped),-141.8 (all groups; flow log),not recorded,12.9 (fast; after hold repair; 6208 hold cells),4114 (after 5 extra iterations),not routed,not recorded,hold_repair.rst
tree kept from repair,35692ff (CI placement of c74e837),clock tree,-82.2 (all groups; flow log),-6281.0 (flow log),13.6 (fast; after hold repair; 6037 hold cells),not routed,not routed,not recorded,hold_repair.rst
M6 derating trial,c9b7e7f (tree of 35692ff),global route (stopped after 30 extra iterations; GRT-0273 restart),not recorded,not recorded,not recorded,524 (after 25 extra iterations),not routed,not recorded,global_route.rst
trunk rule alone,476ce3d (tree of 35692ff),global route (30 extra iterations; GRT-0273 restart),not recorded,not recorded,not recorded,170 (after 25 extra iterations),not routed,not recorded,global_route.rst
trunk rule alone (second round),476ce3d (tree of 35692ff),global route (stage failed at its incremental pass; GRT-0116),not recorded,not recorded,not recorded,142 (after 30 more extra iterations),not routed,not recorded,global_route.rst
S fields in staging region (trial),wt-patch from c74e837 (placement at 4 threads; tree and global route at 8),global route (stopped; 435 after 25 extra iterations),-123.7,-2158.4,-4.3 (fast; ideal clocks),1352 (global route estimate; 5 iterations),not routed,not recorded,global_route.rst
clean checkout through global route,722aeed (fresh clone; placement bit-identical to CI placement of c74e837),global route (stage failed after routing; EST-0005),not recorded,not recorded,not recorded,142 (after a second round of 30 extra iterations),not routed,not recorded,route_stage.rst
antenna repair skipped,9e304a1 (tree of 35692ff),global route (stage failed in the hook's repair; RSZ-3006),not recorded,not recorded,not recorded,142 (after a second round of 30 extra iterations),not routed,not recorded,route_stage.rst
clock gates released,fe68c86 to e42507e (tree of 35692ff),global route (hook's hold repair still running at session end),-282.5 (global-route parasitics; after setup repair),-27306.1,-81.9 (after 810 hold repair iterations; -178.9 before),142 (after a second round of 30 extra iterations),not routed,not recorded,route_stage.rst
sixty rounds of rip-up,a13fad3 (tree of 35692ff),global route (stopped in the hook's setup repair after 15 minutes),-277.1 (global-route parasitics; -376.3 before setup repair),-36136.6,not recorded,142 (after a second round of 30 extra iterations),not routed,not recorded,first_route.rst
five rounds with setup repair,db200a2 (tree of 35692ff),global route (stopped in the hook's setup repair after 25 minutes),-105.7 (global-route parasitics; -156.7 before setup repair),-13544.7,not recorded,670 (after 5 extra iterations),not routed,not recorded,first_route.rst
first routed pass,6666a3b (tree of 35692ff),detailed route (stopped after 4 of 20 iterations),-172.7 (global-route parasitics; no setup repair after global routing),-102801.7,-8.7 (global-route parasitics),670 (after 5 extra iterations),22004 (detailed route after 4 iterations),14015.9 (cells and taps; 98898 cells),first_route.rst
first sign-off pass,58574b1 (flow of 8add559 from an empty build; final stage again at 58574b1),GDS and full sign-off,-271.6 (sign-off; func SS),-224600,-27.9 (sign-off; FF),670 (global route; 5 extra iterations),16221 (router after 7 iterations); 1073 (deck),13841.7 (98898 cells),first_signoff.rst
rtl check on a fresh synthesis,501d8e5,floorplan (for the rtl check only),not measured,not measured,not measured,not measured,not routed,11087.0 (synthesis),rtl_check.rst
ECO trial on the sign-off pass's database,eco branch (patch of a504f6e; stage of 2067bc2 to this record),ECO patch placed and repaired; detailed routing not finished (DRT-1231 on untouched pins; 39.7 GB at 20% of the first iteration; stopped),-288.9 (cutter endpoints; placement parasitics; -78.6 before),not measured,no hold miss under 5 ps at FF or TT on the changed registers,not measured,not measured,not measured (136 instances added and 0 moved; sign-off frozen 7 of 7),eco_trial.rst
centre trial B,fbcb3e0 (RTL of 73b9490),global route,-286.0 (after global-route repair; placement -94.9),-207100,-40.4 (after its hold repair),4792 (5 extra iterations),not routed,not measured,centre_revision.rst
centre trial D,df1c217 (RTL of 73b9490),global route,-312.4 (after global-route repair; placement -51.3; tree -151.3),-169900,9.5 (after its hold repair),3018 (5 extra iterations),not routed,not measured,centre_revision.rst
centre trials A C E,working tree; 387f2f6 (RTL of 73b9490),placement (stopped),-1419.8 / -1061.7 (repair start) / -470.6,not measured,not measured,not measured,not routed,not measured,centre_revision.rst
revised RTL with the flow of trial D,509bac7,global route (its repair stopped),-164.5 (after the tree; placement -64.4),-12553.5 (after the tree),12.5 (after the tree),24486 (5 extra iterations),not routed,not measured,revised_placement.rst
revised RTL trial F,ff9e8f9 (RTL of 509bac7),global route (its repair stopped),-333.0 (after the tree; placement -251.1),-13513.5 (after the tree),10.0 (after the tree),10844 (5 extra iterations),not routed,not measured,revised_placement.rst
revised RTL trial G,5db5be0 (RTL of 509bac7),placement (stopped),-262.3,-112725.6,not measured,not measured,not routed,not measured,revised_placement.rst
revised RTL trial I,527c6e1 (RTL of 509bac7),global route,-652.6 (after global-route hold repair; tree -320.8; placement -249.1),-292506.6 (after global-route hold repair),7.4 (after global-route hold repair),10607 (5 extra iterations),not routed,not measured,revised_placement.rst
revised RTL trial J,d47368d (RTL of ef230cf),global route with its hold repair,-326.4 (after global-route hold repair; tree -266.2; placement -8.5; func at SS after the tree on placement parasitics -78.3),-234682.6 (after global-route hold repair; tree -22123.1),-84.3 (after global-route hold repair; a scan-enable pin kept from repair; tree +6.3),366 (5 extra iterations; 38 after 40 by hand),not routed,not measured,placement_convergence.rst
ECO rework on the sign-off pass's database,9a05d9e (runs/eco_balance_rework.patch on the RTL of 73b9490; stage of ef230cf),ECO patch placed and repaired (ECO_LIMIT raised to 400 for the trial; stopped before detailed routing),-260.5 (cutter endpoints; placement parasitics; -78.6 before),not measured,+0.3 (fast; worst into the cutter's registers; placement parasitics),not measured,not routed,not measured (307 instances added and 0 moved; over the limit of 300),eco_balance_rework.rst
revised RTL trial K,e36afed (RTL of ef230cf),placement (stopped),-205.1,-30374.8,not measured,3620 (global route of the placed database by hand; 5 extra iterations),not routed,not measured,placement_convergence.rst
revised RTL trial L,f7acce4 (RTL of ef230cf),placement (stopped),-218.2 (L1 at 0.75; L2 at 0.72 -193.9),-9400.7 (L1; L2 -1357.8),not measured,379 (L1; L2 316; global route of the placed database by hand; 5 extra iterations),not routed,not measured,placement_convergence.rst
revised RTL trial M,327734d without the grid change (RTL of ef230cf),placement (stopped),-20.1,-189.9,not measured,108 (global route of the placed database by hand; 5 extra iterations),not routed,not measured,descriptor_block.rst
revised RTL trial N,ce63515 (RTL of ef230cf),detailed routing (unbounded; stopped in iteration 15),-327.5 (after global-route hold repair; flow's mode; func at SS on placement parasitics -85.3; tree -268.7; placement -13.5),-181468.1 (after global-route hold repair; tree -22711.1),+18.3 (after global-route hold repair; tree +9.9),0 (after 11 extra iterations; 35 after 5; placed database 55),1445 (router violations after iteration 13; 2565 after iteration 10),13869.9 (after the tree; taps included),descriptor_block.rst
revised RTL trial N2,ce63515 with TSO_STAGING_STRIP 21; TSO_DESCRIPTOR_UTILIZATION 66; PLACE_DENSITY 0.68 (RTL of ef230cf; not committed),placement (stopped),-29.7,-309.2,not measured,219 (global route of the placed database by hand; 5 extra iterations),not routed,not measured,descriptor_block.rst
staging density trial P1,e10a94b with TSO_STAGING_STRIP 19; TSO_DESCRIPTOR_UTILIZATION 60 (RTL of 578cf02),global routing (stopped in its repair),-261.8 (after the tree; flow's mode; func at SS on placement parasitics -257.4; placement -230.7),-60567.6 (after the tree; placement -81206.4),+11.9 (after the tree),0 (after 11 extra iterations; placed database 67),not routed,not measured,staging_density.rst
staging density trial P2,as P1 with GLOBAL_PLACEMENT_ARGS -overflow 0.05 (not committed),placement (stopped),-146.3,-86785.8,not measured,545 (global route of the placed database by hand; 5 extra iterations),not routed,not measured,staging_density.rst
staging density trial P3,f5ad911 (RTL of 578cf02),global routing,-352.2 (after global-route hold repair; flow's mode; func at SS on placement parasitics after the tree -83.7; tree -221.1; placement -21.1),-231005.7 (after global-route hold repair; tree -22824.8; placement -529.2),-55.5 (after global-route hold repair; one scan input; tree +13.6),0 (after 24 extra iterations; placed database 108),see the next row,26803 (design area after the tree; SRAMs included),staging_density.rst
staging density trial P3 to GDS,f5ad911 with DETAILED_ROUTE_END_ITERATION 7 on the command line (RTL of 578cf02),GDS and full sign-off (SIGNOFF FAIL),-413.6 (sign-off; func at SS; TT -142.9; FF -2.6),-312300 (sign-off; func at SS; 2877 endpoints),-29.6 (sign-off; FF; one scan input; TT -18.0),0,952 (router violations after iteration 7; 866 after iteration 8 of the unbounded run; sign-off 91 LVS shorts and 59 deck violations in 108 of 540 windows),13934.4 (sign-off cell area),staging_density.rst
revised RTL trial R1,0a56608 with the flow of 0583178; DETAILED_ROUTE_END_ITERATION 15 on the command line,detailed routing (stopped in iteration 7),-269.2 (after global-route repair; flow's mode; tree -227.3; placement -39.1),-112322.0 (after global-route repair; tree -26396.3; placement -365.3),+18.3 (after global-route repair; tree +10.5),0 (after 10 extra iterations),3551 (router violations after iteration 6; 3936 after iteration 5 with 3786 of them at x = 195 to 210 um),13932.2 (cells and taps after the tree; make measure),revised_rtl_layout.rst
lower target density trial X1,R1 (0a56608 with the flow of 0583178) with PLACE_DENSITY 0.66 on the command line,placement (from R1's floorplan),-128.9 (placement; flow's mode),-40437.6 (placement),not measured,not measured,not routed (42 5 um squares at 90% or more against R1's 52),not measured,revised_rtl_layout.rst
revised RTL trial R2,27c98ea (RTL of 0a56608); DETAILED_ROUTE_END_ITERATION 14 on the command line,detailed routing (bounded; in its last iteration at landing),-327.8 (after global-route repair; flow's mode; tree -272.6; placement -74.0),-103134.3 (after global-route repair; tree -43284.3; placement -9451.6),-24.8 (after global-route repair; u_header.cur_sums[14]; tree +11.0),0 (after 7 extra iterations),1484 (router violations after iteration 13 of 15; 2113 after iteration 10 with 2091 of them at x = 185 to 195 um),13919.1 (cells and taps after the tree; make measure),revised_rtl_layout.rst
template read data trial R3,cd71b1d; ROUTE_CORES 10 and DETAILED_ROUTE_END_ITERATION 20 on the command line,detailed routing (stopped in iteration 12),-332.4 (after global-route repair; flow's mode; tree -304.7; placement -42.6),-175979.8 (after global-route repair; tree -25376.0; placement -438.5),+6.3 (after global-route repair; tree +15.4),0 (after 13 extra iterations),1905 (router violations after iteration 11; 2126 after iteration 10 with 1000 at x = 185 to 195 um and 1076 at x = 280 to 295 um),11197.2 (synthesis cell area),template_read_data.rst
header latency mends trial R4,RTL of 45739da at the flow of cd71b1d,placement (stopped for timing),-418.6 (placement; flow's mode; u_header.s_tcp_pre[2]; -1002.7 before the placement repair),-284117.8 (placement),not measured,not routed,not routed,11230.8 (synthesis cell area),template_read_data.rst
timing restructure trial R4b,RTL of f887b82 at the flow of cd71b1d,placement (stopped),-153.2 (placement; flow's mode; u_header.s_inner_csum),-2453.0 (placement),not measured,not routed,not routed,not measured,template_read_data.rst
timing restructure trial R4c,a7d7e9a,placement (stopped for timing),-276.6 (placement; flow's mode; u_header.early_fit; 1202 endpoints in func),-61112.5 (placement),not measured,not routed,not routed,11371.8 (synthesis cell area; 89088 cells),template_read_data.rst
mended control trial R5,working RTL before 39fd648 (chunk groups from the fetched fields; collision pairs; one set of S adders; early start flags in the staging region) at the flow of b91cf7d,placement (stopped for timing),-241.6 (placement; flow's mode; u_desc_queue.job_entry_q; -706.7 before the placement repair),-185246.9 (placement),not measured,not routed,not routed,11266.4 (synthesis cell area; 88080 cells),mended_control_timing.rst
mended control trial R6,as R5 without the early start flags in the staging region,placement (stopped for timing),-234.5 (placement; flow's mode; u_cutter/frag_left; -811.9 before the placement repair),-131218.7 (placement),not measured,not routed,not routed,11266.4 (synthesis cell area; 88080 cells),mended_control_timing.rst
mended control trial R7,working RTL of 39fd648 with two pick copies; flow of 0ea8122 (repair cells into their loads' region),placement (stopped for timing),-187.1 (placement; flow's mode; u_cutter/frag_left; -650.2 before the placement repair),-102872.6 (placement),not measured,not routed,not routed,11345.0 (synthesis cell area; 89168 cells),mended_control_timing.rst
mended control trial R8,39fd648 at the flow of 0ea8122,placement (stopped for timing),-234.3 (placement; flow's mode; u_header.s_tcp_pre; -942.4 before the placement repair),-172756.6 (placement),not measured,not routed,not routed,11288.9 (synthesis cell area; 88555 cells),mended_control_timing.rst
outlier cells trial R9,39fd648 at the flow of 0ea8122 with flow/scripts/outlier_cells.tcl,placement,-122.1 (placement; flow's mode; u_header.s_tcp_pre; -746.7 before the placement repair; 584 endpoints),-19995.4 (placement),not measured,not routed,not routed,11288.9 (synthesis cell area; 88555 cells),mended_control_timing.rst
mended control trial R10,6f01efd,placement,-70.9 (placement; flow's mode; u_header.bus_patch_word; -473.9 before the placement repair; 237 endpoints),-4481.1 (placement),not measured,not routed,not routed,11288.9 (synthesis cell area; 88555 cells),mended_control_timing.rst
mended control trial R10 through the tree,6f01efd,global route (stopped in the repair after routing),-300.0 (after the tree; flow's mode; u_reg_cdc.port_wdata SE from scan_en); func with 5% OCV on placement parasitics (own STA): -167.2 on u_header.s_tcp_pre,-10765.1 (after the tree's repair; flow's mode),+10.6 (after the tree's hold repair; 5254 hold cells),0 (after 21 extra iterations; 1501569 um),not routed,27033 (design area after the tree),clock_tree_trials.rst
header register trial R11,73cc96d,global route,-5.5 (placement; flow's mode; 43 endpoints); -54.7 after the tree (func; 5% OCV; placement parasitics; own STA; 477 endpoints); -274.2 after global routing (func; global route parasitics; own STA; 2548 endpoints; no setup repair),-88.1 (placement); -7054.6 (after the tree; func; own STA); -148266.3 (after global routing; func; own STA),+12.3 after the tree; -6.2 after global routing (flow's report),0 (after 10 extra iterations; 1420450 um),not routed,11299.9 (synthesis cell area; 88387 cells; 14916 flops),clock_tree_trials.rst
setup repair after global routing trial R12,73cc96d with TSO_GRT_SETUP_REPAIR 1 (from R11's tree),global route,-231.8 (after global routing; func; 5% OCV; global route parasitics; own STA; 1474 endpoints; R11 without the repair -274.2 and 2548),-82152.1 (func; own STA; R11 -148266.3),+24.0 (SS; own STA); -10.9 in the flow's final report,0,not routed,same cells as R11 plus the repair's,clock_tree_trials.rst
mended layout trial R13,697e080 (make finish; DETAILED_ROUTE_END_ITERATION=15 on the command line),GDS and full sign-off (SIGNOFF FAIL),-310.7 (sign-off; func at SS; 2891 endpoints; TT -4.9); -5.51 after placement; -231.8 on global route parasitics (R12; own STA),-205900 (sign-off; func at SS),-33.3 (sign-off; FF; 161 endpoints; SS -17.3),0 (1420450 um),2350 (router violations after 16 iterations; 155 LVS shorts),28075 (design area in the final report; 57% utilisation),mended_layout.rst
