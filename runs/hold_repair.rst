Hold repair and scan order
==========================

Each clock tree so far left hold misses that repair could not close, and took
9,000 to 13,000 buffer insertions to get there. These runs built the tree on the
CI placement of ``c74e837`` (setup repaired at placement, see
runs/placement_repair.rst) with ``make cts`` at 8 threads, and read what the
hold cells drive with an odb script run by hand (not committed).

Delay cells and setup repair after the tree
-------------------------------------------

The platform's list of cells not to use bars every cell below unit drive
(``*xp*``), and with them the kit's delay cells HB1 to HB4, so hold repair built
its delays from ``BUFx2``. The hook after the tree now lets hold repair use the
delay cells, and setup repair after the tree is switched on, since the placed
paths no longer miss by more than sizing recovers.

.. code-block:: text

   clock_balance: round 5, 171 branches, mean 847.1 ps, earliest 830.6, latest 863.7
   [INFO RSZ-0094] Found 1218 endpoints with setup violations.
       final |      15 |    1199 |      259 |     21 |   149 |    +0.1% | -136.186 | ...
   [INFO RSZ-0046] Found 11141 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4459 hold buffers.
   worst slack min -77.39

The database then held 11,576 cells named ``hold*`` (11,554 ``HB4xp67``), against
14,034 in the tree of ``73b9490``, where hold repair used buffers alone and left
-91.4 ps. Of the 11,576, 7,812 drove a scan input:

.. code-block:: text

   6810 flop:SI
   1921 gate
   1002 flop:SI,gate
    951 sram:wd_in
    639 flop:D

Cause
-----

The chains are stitched by location after global placement, before any clock
tree exists, so neighbours on a chain often sit on different branches. Hold at
FF then sees the skew between the branches and the 5% derate on the part of the
tree they do not share, while a shift path is only a clock-to-output delay and a
short wire. With the hold cells of that tree removed (a script run by hand),
7,190 endpoints missed hold at FF, 4,797 of them scan inputs.

Fix
---

``flow/scripts/scan_reorder.tcl`` runs after the branch balancing and before
repair. It keeps each chain's flops, its synchroniser pairs and the cutter's
stretch, and orders the chain again by clock leaf: the flops of one leaf net
follow each other, and the leaves follow their mean place in the placement's
order. It then stitches each chain again, removes the buffers that repair had
put on the old shift paths, traces every chain from its scan input and writes
``scan_chains_cts.txt``, which the shift simulation reads for any database after
the tree. On the tree above, with its hold cells removed, the new order cut the
misses at FF from 7,190 to 3,184, and those at scan inputs from 4,797 to 808.

.. code-block:: text

   scan_reorder: chain  0 core_clk  987 flops,  855 of  986 links within one clock leaf
   scan_reorder: chain  5 core_clk  987 flops,  788 of  986 links within one clock leaf
   scan_reorder: chain 15 reg_clk    86 flops,   78 of   85 links within one clock leaf
   scan_reorder: removed 4 buffers left without a load
   [INFO RSZ-0046] Found 4680 endpoints with hold violations.
       final |      25 |    5580 |            0 |    +2.4% |  20.011 |   0.000 | ...
   [INFO RSZ-0032] Inserted 5580 hold buffers.
   worst slack max -141.78
   worst slack min 12.89

.. list-table:: Hold repair on the CI placement of ``c74e837`` (delay-cell trial and ``b20b477``)
   :header-rows: 1

   * - Figure
     - Delay cells, chains by location
     - Delay cells, chains by clock leaf
   * - Endpoints below the 20 ps margin before repair
     - 11,141
     - 4,680
   * - Cells named ``hold*`` after repair
     - 11,576
     - 6,208
   * - Of them driving a scan input
     - 7,812
     - 1,462
   * - Worst hold at FF after repair and legalisation
     - -77.4 ps (RSZ-0064)
     - +12.9 ps
   * - Worst setup after repair (flow SDC, all groups)
     - -142.5 ps
     - -141.8 ps

Hold now closes at both corners in the flow's own timing. The worst setup path
after the tree runs inside the header builder to ``v_seq`` (-135.2 ps at the end
of setup repair), about 110 ps worse than at placement, where the skew and
derate of the tree's two branches were not yet counted.

The first tree's netlist could not be read by the shift simulation: the trunk
script gave its nets the names of its buffers (``clock_tap_lane1`` for both), which
Verilog refuses in one module. The nets are now named ``clock_tap_net_*``,
``clock_trunk_net_*`` and ``clock_pad_net_*``.

Tree kept from setup repair
---------------------------

``make measure`` on the tree of ``b20b477`` failed its skew check: the column
means spread over 108.8 ps, against 28.7 ps on the tree of ``73b9490``. Setup
repair after the tree had swapped four trunk buffers to SLVT, and the tree
builder's own repair of long clock wires had used SLVT buffers. The tree's
buffers are now kept RVT while it is built, and every cell that drives a clock
net is marked do-not-touch before repair (``35692ff``, 3,849 cells):

.. code-block:: text

   cts_finish: 3849 clock tree cells kept from repair
       final |      17 |    1224 |      281 |     23 |   161 |    +0.2% |  -74.921 | ...
   [INFO RSZ-0046] Found 4572 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3621 hold buffers.
   worst slack max -82.24
   worst slack min 13.61
   measure: skew between column means 27.6 ps (limit 30 ps)
   measure: port registers 1547: farthest 69.8 ps from the mean arrival

Setup after repair improved from -135.2 to -74.9 ps, since the taps no longer
moved apart, and the database holds 6,037 hold cells (6,011 of them
``HB4xp67``). At FF the column means lie within 16.1 ps and the port registers
within 72.6 ps of the mean. Sign-off's window for port registers is 5% of the
period, so that figure is a miss. It was 34.3 ps on the tree of ``773ffc4``.
Listing the farthest registers (the measurement script with a line added, run by
hand) shows only descriptor entry registers, which take ``dma_desc_data``
straight from the pins behind one clock gate per entry:

.. code-block:: text

   offender 69.81 u_desc_queue.g_entry\[1\].data\[47\]$_DFF_P_ 921.32
   offender 69.07 u_desc_queue.g_entry\[2\].data\[47\]$_DFF_P_ 920.58
   offender 60.07 u_desc_queue.g_entry\[3\].data\[47\]$_DFF_P_ 911.59

The balancing pads each gated branch to the latest branch's mean, so the late
leaves of these four gates stay late.
