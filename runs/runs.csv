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
header control trial t7,8b49dd3 (RTL of ae7433d),detailed placement,-92.1,-8040.5,-4.5 (fast; ideal clocks),15186 (global route estimate; 5 iterations),not routed,11135.2 (synthesis),header_control.rst
header control trial t11,7e96df8,detailed placement,-139.9,-34017.1,-4.5 (fast; ideal clocks),20339 (global route estimate; 5 iterations),not routed,not recorded,header_control.rst
