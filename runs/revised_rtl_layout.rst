Layout of the revised RTL (trial R1)
====================================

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

What was not run
----------------

Trial R1 has no routed database, GDS or sign-off run. Its timing, clock tree,
power and IR drop were therefore not judged by sign-off. The figures in the
README's table that come from a sign-off run are still trial P3's, on the RTL
before the revision.
