Staging region density (trials P1 to P3)
========================================

Trial N's detailed routing (runs/descriptor_block.rst) did not converge. After
ten iterations 2,565 markers were left, 2,340 of them between x = 275 and
300 µm, at the staging region's east end beside the counter SRAM
(``flow/scripts/marker_bins.py``, 5 µm squares). The trials below took the
RTL of ``578cf02`` from a new synthesis (87,076 cells, 2 min 14 s) with the
flow of ``a40ad25``, through placement at 4 threads, and were judged as trial N
was: by a global route of the placed database with five rounds, and by the
density of the squares where N's markers lay.

Cause
-----

The two densest marker squares of trial N held the header builder's checksum
logic. In 7 x 7 µm at (279, 94) µm, 443 cells fed ``acc_outer``, ``acc_ip``,
``bus_source`` and the template sums, mostly XOR, XNOR and MAJ gates, at 99%
cell density after the global route's repair. In 10 x 12 µm at (285, 60) µm,
679 cells made the patch word muxes of ``bus_patch_word`` with their select
buffers, at 81%.

The density came from detailed placement, not from global placement. The first
square was at 47% after global placement and at 100% after detailed placement.
Global placement had pressed the staging cells that pull east against the
fence's east edge at x = 293.5 µm, right on the 4.2 µm band of fixed decap
cells that holds the counter SRAM's pin edge free for hold buffers. Counting
the movable cells alone in 2 µm columns, the band's columns were 73% and 79%
full at the end of global placement, on top of the decap cells. Detailed
placement then moved those cells west to the nearest free sites and filled the
squares beside the band. The band had been added for the payload SRAMs, whose
edges face unfenced logic. The counter SRAM's edge faces the staging fence,
which has its own density.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against trial N
     - Hot squares after placement
     - Global route of the placed database
     - Setup after placement (flow's mode)
   * - N
     - (RTL of ``ef230cf``)
     - 100%, 77%
     - 55 overflow, 1,271,847 µm
     - -13.5 ps
   * - P1
     - no band at the counter SRAM's edge
     - 74%, 57%
     - 67 overflow, 1,253,626 µm
     - -230.7 ps, TNS -81.2 ns
   * - P2
     - as P1, and global placement stops at 5% overflow instead of 10%
     - not measured
     - 545 overflow, 1,452,512 µm
     - -146.3 ps, TNS -86.8 ns
   * - P3
     - as P1, and the staging region 58.6 µm tall at 65.5% (descriptor region
       at 66%, cutter's region 2 µm lower)
     - 50%, 69%
     - 108 overflow, 1,287,678 µm
     - -21.1 ps, TNS -0.5 ns

P2 spread every region further and lengthened the wiring by 14%, which the
route could not carry, so the lower stopping overflow was dropped. P1's worst
paths all end at the descriptor queue's copies (``job_after_q``, ``cut_q``).
Timing-driven placement had built the cutter's job-advance net as one buffer
chain from x = 3 to 413 µm, and the tree's setup repair did not undo it: in
func at SS after the tree P1 read -257.4 ps (857 endpoints, TNS -35.6 ns).
P1's first global route after the tree ended at 0 overflow after 11 rounds
(1,372,763 µm), and the trial was stopped there. P3 is trial N2's floorplan
(runs/descriptor_block.rst) at trial N's target density of 0.72, without the
band, and it is kept (``f5ad911``). Its largest 6 µm square is 100% at
(282, 78) µm, staging copies and their AND2/AOI21 muxes, a mix that routed
cleanly elsewhere in trial N.

Trial P3 through global routing
-------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree
     - flow's mode -221.1 ps, TNS -22.8 ns, hold +13.6 ps; func at SS on
       placement parasitics -83.7 ps, 376 endpoints, TNS -5.0 ns (N: -85.3 ps,
       381, -5.9 ns)
   * - global route
     - 0 overflow after 24 rounds (1,043 s), 1,421,436 µm
   * - repair after it
     - 845 buffers on 400 nets for slew; hold repair 638 s, one endpoint left
       at -55.5 ps (scan input of ``u_header.ident_value[6]``, flow's mode);
       flow's mode -352.2 ps, TNS -231.0 ns
   * - stage in all
     - 52 min 41 s, 5.6 GB

The func path is trial N's: ``u_writer.u_tree.group_a`` in lane group 3,
clocked at 775.8 ps, to ``held_sum_a`` in lane group 1, clocked at 607.1 ps.
The clock trunk reaches lane group 3's tap at 525.4 ps and lane group 1's at
183.5 ps, padded by seven buffers to 394.3 ps. The column means of the tree are
balanced, but these two registers sit at the late and early ends of their
columns. The 788 ps data path with its long-wire buffers would meet timing with
equal clocks.

The hold repair left its last endpoint after 270 iterations with no change:
each buffer it put on the scan input's net was removed again in a later pass.

Detailed routing of trial P3
----------------------------

Detailed routing started unbounded at 14 threads, as for trial N, and was
stopped during its tenth iteration. It was then run again from the same global
route with ``DETAILED_ROUTE_END_ITERATION=7`` on the command line, so that a routed
database could reach sign-off in the time left, and repeated the first
eight counts exactly (69 minutes, 43.1 GB). Violations after each iteration:

.. code-block:: text

   P3  56373 15956 15112 3338 1587 1201 1045 952 866   (bounded run: 952 after iteration 7)
   N   60684 20826 20505 7423 5445 4769 4379 4042 3807 3262 2565 1993 1687 1445

Iterations 0 to 3 took 15, 17, 15 and 10 minutes, and the later ones 3 to 4
minutes each, at a peak of 42.0 GB. From the sixth iteration the count fell by
only 9 to 13% an iteration, so the router was not going to end inside the time
left for it. The report after iteration 5 (``flow/scripts/marker_bins.py``)
puts 1,036 of its 1,201 markers in the 5 µm columns at x = 285 and 290 µm, the
staging fence's east edge and the unfenced pocket east of it, below the
counter SRAM. The two 5 µm squares with the most, at (290, 45) and
(290, 65) µm, hold 180 and 176 cells at 76% and 79%: 101 and 58 buffers, most of
them ``place`` buffers of the repair after global placement, on nets between
the staging cells and the logic east of the fence.

.. code-block:: text

   markers 1201
   by type Lef58EolKeepOut 501, Short 340, Metal Spacing 118, Lef58SpacingEndOfLine 111, Lef58CutSpacingTable 84, Rect Only 24, Cut Short 14, Recheck 9
   by column 10:6 60:3 195:24 200:46 230:3 265:1 275:10 280:54 285:293 290:743 295:6 340:3 395:3 405:3 410:3

The staging region's former hot squares are gone from the report. What is
left is the boundary: the nets from the staging region to lane groups 2 and 3
leave it at its east edge, where over the counter SRAM (y above 72.5 µm)
there is no room for their buffers, so the repair stacks them at the edge and
in the pocket below the SRAM.

The bounded run's final report has 952 markers, 870 of them in the columns at
x = 285 and 290 µm. In the box from (288, 40) to (300, 100) µm the placed
database holds 630 ``place`` buffers.

Sign-off of trial P3
--------------------

The bounded run went on through fill, the final stage and GDS, and
``signoff run signoff/malawi_tso.toml --out build/signoff/full --record`` ran
on its database (20 minutes). It wrote runs/signoff.csv.

.. code-block:: text

   FAIL  slack        29 of 36 items passed, 280 s
           fail setup/func/SS: -0.41364 ns (at least 0), u_header.build_ctx[1]$_SDFF_PP0_/QN to u_header.bus_patch_word[79]$_DFF_P_/D; 2877 of 31490 endpoints miss, by 312.3 ns in all
           fail hold/func/FF: -0.029642 ns (at least 0), u_header.seg_outer_id[1]$_DFFE_PP_/QN to u_header.ident_value[6]$_DFFE_PP_/SI; 1 of 31504 endpoints miss, by 0.02964 ns in all
   FAIL  equiv        5 of 6 items passed, 364 s
           fail registers: 19 of 14950 registers' next states differ from the synthesised netlist: u_writer.g_in_gate[0].skid_group[21], u_writer.g_slot[0].g_gate[0].slot_group[21], u_writer.g_slot[1].g_gate[0].slot_group[21], u_writer.u_tree.group_a[13], u_writer.u_tree.group_a[14] and 14 more
   FAIL  gatesim      12 of 24 items passed, 373 s
   ERROR power        0 of 1 items passed, 390 s
   OPEN  lvs          6 of 7 items passed, 481 s
           fail shorts: 91 shorts: VDD to _000659_ to _000671_ to _001862_, VSS to net22255, ...
   OPEN  drc          3 of 10 items passed, 842 s
   OPEN  rtl          5 of 6 items passed, 942 s
   OPEN  clocks       11 of 16 items passed, 1174 s
           fail port_skew/func/SS/core_clk: 0.063425 ns (at most 0.05), u_reg_cdc.acc_addr[11]$_DFFE_PP_/CLK at 0.6782, mean 0.6148; 13 of 1830 port registers over
           fail slew/func/TT: 87.082 ps (at most 60), u_axis_out.g_lane[0].skid_group[139]$_DFF_P_/CLK; 23 of 14950 pins over
   SIGNOFF FAIL malawi_tso (not signed off): 17 passed; failed: gatesim, equiv, power, slack; open: rtl, routing, ir, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the new misses entered in signoff/pending, a second full run on the same
database (``--out build/signoff/verdict``, 20 minutes) ended:

.. code-block:: text

   SIGNOFF OPEN malawi_tso (not signed off): 18 passed; open: gatesim, equiv, rtl, routing, power, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off pass
     - Trial P3
   * - router violations
     - 16,221 (7 iterations)
     - 952 (8 iterations)
   * - LVS shorts
     - 366
     - 91
   * - deck violations
     - 1,073
     - 59 (108 of 540 windows)
   * - setup, func, SS
     - -271.6 ps, 3,012 endpoints
     - -413.6 ps, 2,877 endpoints
   * - hold, FF
     - -27.9 ps, 74 endpoints
     - -29.6 ps, 1 endpoint
   * - port skew, SS
     - 130.1 ps, 291 over
     - 63.4 ps, 13 over
   * - clock slew, TT
     - 272.8 ps, 219 pins
     - 87.1 ps, 23 pins
   * - signal slew, SS
     - 1,324 pins, worst 572 ps
     - 1,541 pins, worst 733 ps
   * - rtl check
     - 3,493 of 15,026 not proved
     - 19 of 15,139 differ
   * - cells, SLVT
     - 98,898, 7.0%
     - 96,731, 6.8%

``make measure`` on the same database reads the tree's column means 61.0 ps
apart at SS: the west column's 47 registers at 706.1 ps, and the other five
within 18.8 ps (645.1 to 663.9 ps). Insertion is 657.8 ps on average.
Neither IR drop nor power was judged, because sign-off takes the activity
from the workload on the final netlist, and that run fails.

A fault of the flow
~~~~~~~~~~~~~~~~~~~

The equivalence failure is not a routing effect. The same 19 registers
differ on the database after the tree (``4_cts.odb``) and not on the one
after placement (``3_place.odb``), checked with ``--only equiv`` on copies of
the configuration that point at those databases. Following the cone of
``u_writer.g_in_gate[0].skid_group[21]`` back in both databases shows the
change: the repair buffer ``wire21972``, which drives the input bit 21 of lane
group 0 to its skid, slot and sum logic, takes ``in_group[21]`` after placement
but ``in_group[18]`` after the tree.

``in_group[21]`` was the last flop of a scan chain, and its output reached
``scan_out`` through that buffer. The scan reorder after the tree walked back
from ``scan_out`` through buffers to the old last flop's output, and moved the
pin it reached last, the buffer's input, to the new last flop (``in_group[18]``),
which took the buffer's functional loads with it. The walk now stops moving
the pin at the first net that carries other loads as well, so that only the
chain's own connection moves (``flow/scripts/scan_reorder.tcl``). The
stitching at placement was not changed, and equivalence after placement passes.
The clock tree stage run again with the fixed script from trial P3's placed
database (8 threads) gives the same flow figures to the hundredth of a
picosecond (-221.12 ps, hold +13.55 ps, TNS -22,824.8 ps), and
``--only equiv`` on its ``4_cts.odb`` passes (6 of 6 items). It was not routed.
