Global placement convergence (trial J)
======================================

Trial J took the RTL of ``ef230cf`` from an empty build folder through
synthesis, placement, the tree and global routing at 8 threads with the flow of
``d47368d``. It differs from trial I (runs/revised_placement.rst) in the shape
of the template staging region and in the global placer's target density.

Cause
-----

Every revised-RTL trial but G had left about 2,000 cells piled against the
template channel's east edge after detailed placement, at 95 to 108% of the
area of 5 x 10 µm bins, where global placement had left them at 25 to 70%.
Comparing the cell positions of trial I after global placement and after
detailed placement showed where they came from. Detailed placement moved
15,087 cells by more than 2 µm and 3,678 by more than 20 µm, 5,551 of them
between x = 160 and 200 µm. Of the 2,820 cells in the pile, 1,654 had been
placed west of the channel's edge, in the channel or over the template SRAM.

Two faults of global placement put them there:

- The staging region had two boxes, a strip under both centre SRAMs and the
  gap between them, which together make an L around the template SRAM and its
  channel. The placer keeps a region's cells within its bounding box, not
  within its boxes. After global placement 1,410 of the region's 4,608 named
  registers, and their gates with them, lay over the template SRAM or in the
  channel, and 3,139 cells in all lay over the SRAM.
- The placer's target density (0.60) was below the staging region's own
  utilisation (62%), which the routability mode then inflates by about a
  third. The staging region diverged near iteration 910, and the placer fell
  back to its snapshot of iteration 847 at 18.6% overflow, far from its stop
  at 10%.

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   Divergence occured in 1 regions.
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  847 overflow: 0.186 HPWL: 881370174

The logs of the earlier runs show the same fall-back in the first sign-off
pass (overflow 0.190), in the base trial of the revised RTL (0.177) and in
trial I (0.186). Trial G, whose read-stage fence took 5,329 cells out of the
staging region, converged. Whether the fall-back also caused the centre
trials' placements whose repair began a full cycle short was not checked.

Three runs of global placement alone on trial I's floorplan separated the two
faults. A target density of 0.70 converged (iteration 941), and so did 0.70
without the routability mode, while 0.66 diverged again. Converged at 0.70 but
with the L-shaped region, 2,968 cells still lay over the template SRAM after
global placement, and detailed placement still moved 11,020 cells by more than
2 µm, so the region's shape is the larger fault.

Fix
---

``d47368d`` makes the staging region one rectangle, 94.0 x 57.5 µm at 66.5%,
from the template channel to the counter SRAM and from the cutter's region up
to the descriptor entries. The cutter's region is packed to 55% (58% with the
ECO's 300 instances), 8.6 µm tall, and hangs 12 µm below the centre SRAMs'
halo, so that the staging box reaches down to it. The placer's target density
is 0.72, above the staging region's utilisation.

Result
------

Global placement converged at iteration 624 with no divergence. Only 224 cells
lay over the template SRAM and 1,007 in the channel's box (its own 872
included), and detailed placement moved no cell further than 18.2 µm.

.. list-table:: Trial I against trial J
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Trial I
     - Trial J
   * - global placement
     - diverged, snapshot at 18.6% overflow
     - converged, iteration 624
   * - cells over the template SRAM after global placement
     - 3,139
     - 224
   * - setup after placement (flow's constraints, SS)
     - -249.1 ps, TNS -5.94 ns
     - -8.5 ps, TNS -0.10 ns
   * - global route of the placed database, five rounds
     - not run
     - 575 overflow
   * - setup after the tree (flow's constraints, SS)
     - -320.8 ps, TNS -32.5 ns
     - -266.2 ps, TNS -22.1 ns
   * - hold after the tree (flow's constraints)
     - +7.0 ps
     - +6.3 ps
   * - global route after the tree, five rounds
     - 10,607 overflow
     - 366 overflow

Global route after the tree, by layer and by 20 µm column of x:

.. code-block:: text

   I  M2 3569  M3 770  M4 3221  M5 499  M6 2204  M7 344  Total 10607
      x 120:49 140:211 160:18 180:1599 200:8699 300:6
   J  M2 50  M3 12  M4 79  M5 13  M6 198  M7 14  Total 366
      x 180:26 200:2 260:2 280:119 300:103 320:107 360:2

The tree's setup figure is the flow's own mode, in which ``scan_en`` is timed
from its port in one ``core_clk`` cycle. Its worst endpoints are scan-enable
pins of the register crossing's flops in the west column (-263.8 ps at
``u_reg_cdc.port_wdata[4]``), whose buffer tree the flow builds at global
placement and keeps from repair, with its root in the centre. Sign-off times
``scan_en`` only in its two modes, held at 0 or 1. The ``func`` mode at SS on
the tree's database with placement parasitics, read by hand with OpenSTA,
fails 285 register endpoints, worst -78.3 ps and TNS -5.0 ns. Its worst path
runs from the writer's checksum tree (``group_a``) to ``held_sum_a`` through
two long-wire buffers, launched at 775.8 ps and captured at 626.5 ps of clock
insertion.

``make measure`` on the tree's database (placement parasitics) reads at SS:

.. code-block:: text

   measure: cells 95761, SLVT 6913 (7.2%, limit 28%)
   measure: core_clk registers 14862: insertion mean 692.8 ps, min 631.9, max 826.6, skew 194.7 ps
   measure:   column west      45 registers: mean 751.3 ps, min 748.9, max 754.9
   measure:   column centre  8495 registers: mean 688.7 ps, min 631.9, max 826.6
   measure:   column lane2   1710 registers: mean 683.1 ps, min 664.2, max 721.3
   measure: skew between column means 68.2 ps (limit 30 ps)
   measure: port registers 1689: farthest 43.6 ps from the mean arrival
   measure: FAIL skew: column means spread over 68.2 ps

The port registers now lie within the 50 ps window on this estimate (130.1 ps
in the first pass's sign-off), but the column means spread over 68.2 ps, led
by the west column's 45 registers. The script stops at the first failing
corner, so FF was not measured.

What remains of the overflow lies east of the staging region, around the
counter SRAM and the SRAM column of lane group 2 (x = 280 to 340 µm), in the
band under the counter SRAM and in the south band under the column.

The stage's hold repair on global-route parasitics (59 buffers, 31 minutes)
ended at -84.3 ps on the scan-enable pin of an aligner read register, a pin
of the scan-enable tree that repair may not touch and that sign-off does not
time with ``scan_en`` held by case analysis. After it the flow's own mode read
-326.4 ps setup and TNS -234.7 ns on global-route parasitics.

Two follow-ups
--------------

More rounds of rip-up do not clear the rest cheaply. A global route of the
tree's database with 40 rounds instead of five, run by hand at 4 threads,
took 73 minutes and left 38 of overflow, and its detours took setup in the
flow's own mode to -525.2 ps (TNS -555.4 ns) on global-route parasitics.

The read requester's registers had been placed in the lane logic of groups 2
and 3 (the ``dma_rd_addr`` registers at a median x of 401.7 µm), about 100 µm
east of their pins at x = 251 to 308 µm above the counter SRAM, because the
fenced centre left them no room nearer. The nets between them, their pins and
the descriptor entries made most of the overflow around x = 280 to 340 µm (the
``dma_rd_addr`` nets and the entries' nets alone 968 of the 8,656 net
crossings of the overflowed cells between x = 275 and 345 µm). Trial K (``e36afed``) fenced the
requester and its copy of the descriptor fields (1,935 cells, 247.4 µm²) at
70% under the counter SRAM, with the staging box ending at its west edge
(69.5%) and a target density of 0.75. Placement converged, but at -205.1 ps
(TNS -30.4 ns, led by the header builder's bus registers), and a global route
of its placement left 3,620 of overflow, 3,583 of it at x = 300 to 340 µm, so
the requester's fence congested the space under the counter SRAM instead.
``d803b8a`` reverts it, and the flow is trial J's.

Trial L (``f7acce4``) put the requester and its copy of the descriptor fields
into the staging region instead (71.1%), so that global placement could draw
them towards their pins within it, at target densities of 0.75 (L1) and 0.72
(L2). Both converged. A global route of each placement, run by hand as for
trial J, left less overflow but in the same place, and placement setup was
much worse, though on global-route parasitics L2 read better than J:

.. list-table:: Placements of trials J and L, global route of the placed database after five rounds
   :header-rows: 1
   :widths: 16 28 28 28

   * - Trial
     - setup after placement
     - overflow
     - setup on global-route parasitics
   * - J
     - -8.5 ps, TNS -0.10 ns
     - 575
     - -294.5 ps, TNS -137.7 ns
   * - L1 (0.75)
     - -218.2 ps, TNS -9.40 ns
     - 379
     - -325.4 ps, TNS -153.4 ns
   * - L2 (0.72)
     - -193.9 ps, TNS -1.36 ns
     - 316
     - -246.4 ps, TNS -139.2 ns

``f343107`` reverts it too. The overflow left in every trial lies where the
centre's traffic to lane groups 2 and 3 must pass the counter SRAM and the
payload SRAM of group 2, which stand side by side with no gap. That column
is the next place to work on, together with the requester's placement near
its pins.

Not run
-------

Detailed routing, since global routing has not reached zero overflow, and
sign-off. Trials K and L were stopped after placement.
