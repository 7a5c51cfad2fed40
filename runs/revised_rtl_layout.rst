Layout of the revised RTL (trials R1 and R2)
============================================

Trial R1 takes the RTL revision of runs/port_defects.rst (the RTL of
``0a56608``) from synthesis to GDS with the flow of ``0583178``, whose only
change since trial P3 is the scan reorder's fix (runs/staging_density.rst).
It started from an empty build folder on a new machine and ran every stage at
8 threads but detailed routing, which ran at 14.

Synthesis to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - trial P3 (RTL of ``578cf02``)
     - trial R1 (RTL of ``0a56608``)
   * - synthesis
     - 87,066 cells, 14,950 registers
     - 87,087 cells, 14,971 registers, 11,171.1 um2, SLVT 10.2%
   * - staging region
     - 94.0 x 58.6 um at 65.5%
     - 94.0 x 58.0 um at 65.8% (descriptor region 94.0 x 11.9 um at 64.5%)
   * - placement, flow's mode
     - -21.1 ps, TNS -529.2 ps
     - -39.1 ps, TNS -365.3 ps
   * - clock tree, flow's mode
     - -221.1 ps, TNS -22.8 ns, hold +13.6 ps
     - -227.3 ps, TNS -26.4 ns, hold +10.5 ps
   * - global routing
     - 0 overflow after 24 rounds, 1,421,436 um
     - 0 overflow after 10 rounds, 1,354,452 um
   * - after its repair, flow's mode
     - -352.2 ps, hold -55.5 ps (one scan input left after 270 iterations)
     - -269.2 ps, TNS -112.3 ns, hold +18.3 ps
   * - global routing stage
     - 52.7 minutes
     - 24.7 minutes

The flow's mode times ``scan_en`` in one cycle, so its worst setup paths are
scan-enable pins (``u_reg_cdc.port_addr[2]`` after the tree). The register
crossing's qualifiers now have a load enable, so those flops gained a mux on
their data pins. Sign-off times each mode on its own.

``make measure`` on the database after the tree (``MEASURE_ODB`` set to
``4_cts.odb``, placement parasitics, SS) reads 95,694 cells, SLVT 7.6%,
utilisation 55.4% with macros, and an insertion of 683.8 ps on average. The
column means lie 60.0 ps apart: the west column's 46 registers at 735.7 ps, and
the other five from 675.8 to 702.5 ps. The port registers lie within 38.2 ps of
the mean arrival. The measurement fails on the column skew, as it did on trial
P3 (61.0 ps).

.. code-block:: text

   measure: core_clk registers 14895: insertion mean 683.8 ps, min 622.9, max 754.8, skew 131.9 ps
   measure:   column west      46 registers: mean 735.7 ps, min 735.1, max 736.6
   measure:   column centre  8753 registers: mean 678.4 ps, min 622.9, max 743.2
   measure: skew between column means 60.0 ps (limit 30 ps)
   measure: port registers 1640: farthest 38.2 ps from the mean arrival

Sign-off's equivalence check passes on the database after the tree
(``--only equiv`` on a copy of the configuration that points at
``4_cts.odb``, 6 of 6 items), so the scan reorder's fix holds on a new
placement. ``make scan-sim`` with ``SCAN_ODB`` set to the same database shifts a
pattern through all sixteen chains, reordered after the tree (15 chains of 992
or 993 ``core_clk`` flops and one of 86 ``reg_clk`` flops, 0 mismatches, 894 s).

Detailed routing
----------------

Detailed routing ran at 14 threads, bounded to sixteen iterations so that the
database could reach sign-off, and was stopped during its eighth iteration
(95 minutes), because it fell too slowly to end in that time. Violations
after each iteration, with trial P3's for comparison:

.. code-block:: text

   R1  55093 17010 16733 5937 4448 3936 3551
   P3  56373 15956 15112 3338 1587 1201 1045 952 866

Iterations 4 to 6 took 8 to 9 minutes each at about 3.6 threads' worth of CPU
time, since the work had gathered in one place. The router's report after
iteration 5 (``flow/scripts/marker_bins.py``, 5 um squares) puts 3,786 of its
3,936 markers in the 5 um columns at x = 195, 200 and 205 um, and 86 in the
column at 290 um where trial P3's were:

.. code-block:: text

   markers 3936
   by type Lef58EolKeepOut 1699, Short 1067, Lef58SpacingEndOfLine 367, Metal Spacing 344, Lef58CutSpacingTable 302, Recheck 83, Cut Short 50, Rect Only 24
   by layer M2 1110, M3 1005, M4 1124, M5 257, M6 82, M7 6, V2 39, V3 165, V4 131, V5 12, V6 5
   by column 10:6 60:3 120:3 180:1 190:10 195:1581 200:2078 205:127 230:4 235:13 240:16 285:2 290:86 340:3 345:3

That is the staging region's west edge (x = 199.6 um), where it meets the
template SRAM's pin channel above y = 67.8 um and the unfenced area beneath
the channel below it, from the cutter's region up to y = 100 um. The
markers lie on M2 to M4, where cell pins are reached. The global route's
database holds the cells there at 84% (x = 195 to 200, y = 40 to 55 um), 87%
(x = 200 to 205, y = 40 to 55 um) and 88% (x = 200 to 205, y = 85 to
100 um) of the area, against 65.8% for the whole region. runs/malawi_tso_routed.png
shows the markers on the global route's database.

So the dense strip moves between the region's two long edges from one
placement to the next, with the same fence: trial P3's was the east edge beside
the counter SRAM, trial R1's is the west edge beside the template channel.
Trial N's analysis found the mechanism at the east edge (global placement
pressed the cells that pull east against the fence, and detailed placement
packed them beside it). At the west edge it was not traced stage by stage. The
next trial must lower the density along both edges, for example with a lower
target density for global placement inside the region or a wider region, and
be judged at the global route's database by the densest 5 um squares along
both edges before routing.

The density of the 5 um squares at the west edge, taken from R1's databases
after each stage (cell area over the square's area):

.. list-table::
   :header-rows: 1

   * - square (um)
     - global placement
     - detailed placement
     - global routing
   * - x 195 to 200, y 40 to 55
     - 64%
     - 72%
     - 84%
   * - x 200 to 205, y 40 to 55
     - 85%
     - 87%
     - 87%
   * - x 200 to 205, y 85 to 100
     - 64%
     - 76%
     - 88%

The square just inside the fence at y = 40 to 55 um is at 85% after global
placement, against its target density of 72%, and the repairs bring the others
up to it.

Trial X1: lower target density
------------------------------

To see whether a lower target density for global placement lowers the edge,
trial X1 placed R1's floorplan again with ``PLACE_DENSITY`` 0.66 on the command
line (8 threads). ``make density`` counts the 5 um squares of the placed
database:

.. list-table::
   :header-rows: 1

   * - trial
     - squares at 90% or more
     - at 80% or more
     - placement, flow's mode
   * - R1, ``PLACE_DENSITY`` 0.72
     - 52
     - 87
     - -39.1 ps, TNS -365.3 ps
   * - X1, ``PLACE_DENSITY`` 0.66
     - 42
     - 78
     - -128.9 ps, TNS -40,437.6 ps

The square at x = 200 to 205, y = 40 to 55 um fell from 85% to 75% after
global placement, but the densest squares of the placed database are still at
the west edge (0.94 to 0.97 at x = 202 to 212 um), and setup at placement got
worse by 90 ps. The lower target was dropped and X1 was not taken further.
After R1's global placement the square at x = 200 to 206, y = 40 to 56 um
holds the header builder's template fields and the logic around them:
``next_fields`` (30 registers and 31 gates that drive them, which include the
new limits on H, MTU and kind), ``bus_mask``, ``bus_source``, ``plan_mtu``,
``plan_outer`` and ``bus_patch``, besides 273 gates that drive only other gates.
Why they gather at the west edge rather than across the region was not traced.
The template channel beside the edge holds its own cells at 25.8%.

Trial R2: a wider centre column
-------------------------------

Trial R1's dense strip was not one edge's fault. Cell area over free area,
column by column, on R1's global route database:

.. code-block:: text

   x    2.2-  22.0 (west column)        density   5.4%
   x   38.9-  70.5 (lane group 0 logic) density  36.4%
   x  104.0- 135.6 (lane group 1 logic) density  49.8%
   x  199.6- 293.5 (staging gap)        density  69.4%
   x  329.0- 360.7 (lane group 2 logic) density  41.6%
   x  394.0- 425.7 (lane group 3 logic) density  29.6%

The staging region was placed at 69.8% of its area by the global placer, which
counts the cells with their padding, against a target density of 0.72. So
almost nothing was left to spread with, and whatever the placer pressed
against the fence stayed there. The west column holds only the register
crossing, the clock and reset entry and the scan ports (about 90 µm²). Trial
R2 therefore takes 12 µm from the west column (20 to 8 µm) and gives 8 to the
centre (160 to 168 µm) and 1 to each lane group. The SRAMs of lane groups 0
and 1 and the template SRAM move 12 µm west, and the counter SRAM stays. A
variant at 172 µm (all 12 µm to the centre) was placed alongside at 8 threads
and left more dense squares (35 against 13 at 90% or more) and worse setup
(-100.6 ps), so it was not taken further.

.. list-table::
   :header-rows: 1

   * - stage
     - trial R1 (centre 160 µm)
     - trial R2 (centre 168 µm)
   * - staging region
     - 94.0 x 58.0 µm at 65.8%
     - 102.0 x 59.1 µm at 59.6%
   * - cutter's region
     - 150.0 x 8.6 µm at 55.1%
     - 157.9 x 8.4 µm at 54.0%
   * - 5 µm squares at 90% or more, x = 185 to 300 µm, placed
     - 51
     - 13
   * - the same after the tree
     - 74
     - 50
   * - placement, flow's mode
     - -39.1 ps, TNS -365.3 ps
     - -74.0 ps, TNS -9.5 ns (worst ``u_desc_queue.cut_q[22]`` in the repair)
   * - clock tree, flow's mode
     - -227.3 ps, TNS -26.4 ns, hold +10.5 ps
     - -272.6 ps, TNS -43.3 ns, hold +11.0 ps
   * - global routing
     - 0 overflow after 10 rounds, 1,354,452 µm
     - 0 overflow after 7 rounds, 1,319,884 µm
   * - after its repair, flow's mode
     - -269.2 ps, TNS -112.3 ns, hold +18.3 ps
     - -327.8 ps, TNS -103.1 ns, hold -24.8 ps
   * - stage times (floorplan, placement, tree, global routing)
     - 11, 22, 26, 25 min
     - 13, 30, 24, 36 min

R2's placement ran at 7 threads while the variant took 8. ``make place`` of
the same settings at 8 threads gave the same global placement trace and the
same slack after detailed placement (-73.99 ps), so the committed flow at 8
threads rebuilds it. ``make check-floorplan`` passes on R2's placed database
(8 of 8).

``make measure`` on R2's database after the tree (placement parasitics) reads
95,676 cells, SLVT 8.0% and utilisation 55.4%, and passes every measured
target. No register is left in the 8 µm west column, and the column means lie
15.5 ps apart at SS and 29.8 ps at FF, against R1's 60.0 ps at SS:

.. code-block:: text

   measure: core_clk registers 14895: insertion mean 660.1 ps, min 590.2, max 733.4, skew 143.2 ps
   measure: skew between column means 15.5 ps (limit 30 ps)
   measure: port registers 1567: farthest 22.5 ps from the mean arrival
   measure: skew between column means 29.8 ps (limit 30 ps)      (FF)
   measure: port registers 1567: farthest 25.9 ps from the mean arrival      (FF)

The densest squares after the tree are still at the region's west edge
(0.95 to 0.98 at x = 192 to 197 µm, y = 47 to 52 µm) and along y = 72 to 77 µm,
where the staging copies lie, but fewer. The hold repair after global routing
stopped at -27.6 ps on ``u_header.cur_sums[14]`` (RSZ-0064, 1,020 iterations,
905 s). Its clock comes through the ``u_cur_sums_gate`` branch about 80 ps after
the launching ``next_sums`` register's leaf, and the repair made no progress on
it after its first pass.

Detailed routing of trial R2
----------------------------

Detailed routing ran at 14 threads with ``DETAILED_ROUTE_END_ITERATION=14`` on
the command line, chosen so that fill, GDS and sign-off could follow the same
day. Violations after each iteration, with trials R1 and P3:

.. code-block:: text

   R2  47935 14057 13049 4454 3529 3219 3068 2984 2734 2499 2113 1815 1644 1484
   R1  55093 17010 16733 5937 4448 3936 3551
   P3  56373 15956 15112 3338 1587 1201 1045 952 866

Iterations 0 to 3 took about 60 minutes, 4 to 9 about 5 minutes each, and
10 to 13 about 13 minutes each, at up to 40 GB. From the tenth the count fell
by 9 to 14% an iteration. The last iteration (14) was still running, at 70%
(1,432 violations) after 37 minutes, when these records were written, so the bounded run's
database, its fill, GDS and a sign-off run of the revised RTL are still to
come. The report after iteration 5 puts 3,194 of
its 3,219 markers in the 5 µm columns at x = 185 and 190 µm, and most of them
at y = 70 to 95 µm:

.. code-block:: text

   markers 3219
   by type Lef58EolKeepOut 1441, Short 901, Lef58SpacingEndOfLine 317, Metal Spacing 252, Lef58CutSpacingTable 223, Cut Short 45, Rect Only 21, Recheck 19
   by layer M2 982, M3 771, M4 906, M5 193, M6 87, M7 12, V2 33, V3 128, V4 91, V5 10, V6 6
   by column 50:3 95:3 110:3 185:1758 190:1436 215:3 225:6 290:1 355:3 395:3

That is where the template channel (x = 177.7 to 189.6 µm, above y = 67.8 µm)
meets the staging region, not the densest squares of the region, which lie
elsewhere with almost no markers. So the wider centre lowered the count at
that edge only from R1's 3,786 to 3,194 after iteration 5. The markers' nets are
mostly the template SRAM's read data: ``tmpl_rdata`` appears 840 times among
the nets of the markers in the box x = 183 to 195, y = 65 to 100 µm, besides
unnamed gates' nets and the repair's and hold repair's buffers. On the global
route's database each of the 256 ``tmpl_rdata`` nets has three or four
loads (357 ``AO21x1`` of the read-modify-write and field muxes, 161 ``HB4xp67``
hold cells, 95 ``fetch_data`` registers, NAND2, INV and AND2 gates), spread
over x = 178 to 192 µm. The box also holds 243 ``fetch_data`` registers, 132
hold cells and about 300 repair buffers. Every read data net thus runs from
the SRAM's pin through the channel to loads on both sides of the fence line,
and the hold cells that the early template clock calls for stand at the
region's edge among them, on M2 to M4 where the cells' pins are reached.

The report after iteration 10 has the same shape, 2,091 of its 2,113 markers
in the same two columns:

.. code-block:: text

   markers 2113
   by type Lef58EolKeepOut 1019, Short 492, Lef58SpacingEndOfLine 242, Metal Spacing 185, Lef58CutSpacingTable 107, Recheck 33, Rect Only 18, Cut Short 17
   by layer M2 754, M3 413, M4 636, M5 130, M6 51, M7 5, V2 11, V3 60, V4 47, V5 3, V6 3
   by column 50:3 95:3 185:1133 190:958 195:4 215:3 225:3 355:3 395:3

The next trial must thin that crossing rather than the region as a whole: for
example, take each read data bit to one register in the channel and fan it out
from there, keep the hold cells of those registers inside the channel, and
widen the channel by what they take.

What was not run
----------------

Neither trial R1 nor trial R2 has had a sign-off run, so the timing, clock
tree, power and IR drop of the revised RTL have not been judged by sign-off.
The figures in the README's table that come from a sign-off run are still
trial P3's, on the RTL before the revision. R1's detailed routing was stopped
before it wrote a database.
