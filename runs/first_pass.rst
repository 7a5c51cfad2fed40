First full pass: global routing
===============================

This run took the placement of commit ``0688342`` (scan flops swapped in,
chains not yet stitched, about 13,200 tie cells on the scan inputs) through
the clock tree of runs/clock_tree.rst and into global routing with
``make grt`` at 8 threads. Global routing did not converge, and the run was
stopped in its second round of overflow iterations. Detailed routing, GDS and
the full sign-off were not started, because the flow routes in detail only
with no overflow.

What the tool printed
---------------------

FastRoute's first pass left horizontal overflow, and 30 extra iterations did
not remove it. It then dropped the non-default rules of the trunk and of two
header-context clock nets and started another 30:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_centre
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_header.g_ctx\[0\].g_chunk\[2\].g_group\[1\].group_clk
   [INFO GRT-0102] Start extra iteration 1/30

.. list-table:: Overflow in the congestion reports of the extra iterations
   :header-rows: 1

   * - Iteration
     - Horizontal overflow
     - Vertical overflow
     - Share beside the centre column
   * - 5
     - 27,120
     - 401
     - 99%
   * - 15
     - 23,308
     - 213
     - 99%
   * - 25
     - 24,432
     - 242
     - 99%

Diagnosis
---------

The overflow lies in two strips, x = 160 to 200 µm and x = 255 to 290 µm. These
are the payload SRAMs next to the centre column (bank 1 of lane group 1 at
177.6 µm and bank 0 of lane group 2 at 264.4 µm), which abut the template and
identification SRAMs. Each is a wall 84 µm tall that horizontal wires can
cross only on M6 over the macro or on M2, M4 and M6 in the 24 µm south band,
about 2,100 tracks after the routing adjustment and the M6 straps. The route
guides of the second placement (runs/placement.rst) already put about 2,400
wires across each of these two columns.

Tracing each net that crosses the west one (x = 186 µm) back and forward to
its registers gave these owners:

.. code-block:: text

   506 u_header => u_header
   254 u_aligner => u_axis_out
   178 u_header => (no register within 40 cells)
   169 u_tmpl_ram => u_header
   135 u_aligner => u_aligner
   110 u_aligner, payload SRAMs => u_aligner
    89 u_header => u_axis_out
    84 u_aligner, u_header => u_axis_out
    83 u_writer => u_writer

About 1,000 of the crossings belong to the header builder. Its template
staging copies, its 256-bit image bus and the template read word cross the
column, where the plan budgets a 64-bit bus across several cycles. The
aligner's coarse rotation (512 wires, as planned) and its outputs to the
output stage make most of the rest. The plan's budget for these columns is
about 1,200 wires.

Next
----

The header builder must come back within the track budget: its image bus to
the lane slices and the template staging must cross the SRAM columns with no
more wires than the plan's table allows. Global routing is judged again after
that change. Lowering the routing adjustment was tried on this placement
(0.3 on M2, 0.1 on M3 to M7, ``global_route -allow_congestion`` with 10
iterations): overflow was still left after the first pass and the router again
dropped the trunk's rule, so a lower adjustment alone does not open the
columns. That trial was stopped too.

Not run: detailed routing, antenna repair, fill, GDS, extraction and the full
sign-off.

Second attempt on the stitched placement
----------------------------------------

The same flow ran again on the RTL of commit ``0badaaa`` (output side
restructured, chains stitched, no scan tie cells). The trunk balanced 63
branches to within 33 ps at a mean of 765 ps with 331 pad buffers. Hold repair
inserted 12,970 buffers and stopped short:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12970 hold buffers.
   worst slack max -409.09
   worst slack min -64.86

The hold misses left are on scan inputs (``u_desc_queue.g_entry[2].data[53]/SI``
at -74 ps during repair), where a chain passes between branches of the tree.
Global routing again kept its overflow beside the centre column and was stopped
in its first round of extra iterations:

.. list-table:: Overflow of the second attempt
   :header-rows: 1

   * - Iteration
     - Horizontal overflow
     - Share beside the centre column
   * - 5
     - 25,387
     - 98%
   * - 15
     - 24,525
     - 98%
   * - 20
     - 38,881
     - 99%

The output side's changes and the stitching did not open the columns. The
header builder merged afterwards (commit ``1db71fb``) keeps the 256-bit bus, so
the next global route waits for the bus to shrink to the plan's budget.
