Global route convergence
========================

These runs took the committed floorplan of ``9a20704`` (template staging
between the centre SRAMs, 120 µm centre column) through the clock tree and into
global routing for the first time, then looked for the rest of the overflow at
the SRAM column west of the centre. Placements were judged by ``make
place-report`` (SS, ideal clocks, a global-route estimate of five iterations).
Placement trials ran at 4 threads in scratch checkouts, the full runs at 8.

Clock tree and global route on ``9a20704``
------------------------------------------

``make grt`` on the CI placement of ``9a20704`` (RTL of ``7791c9a``) built the
tree without the DPL-0036 stop of the earlier attempt, since the regions are now
released before the tree. The branch balancing took five rounds and 1,539 pad
buffers:

.. code-block:: text

   clock_balance: round 1, 168 branches, mean 520.4 ps, earliest 188.0, latest 710.9
   clock_balance: round 5, 168 branches, mean 821.2 ps, earliest 802.6, latest 835.4
   [INFO RSZ-0046] Found 10293 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12950 hold buffers.
   worst slack max -344.46

Global routing ran its 30 extra iterations without removing the overflow, took
the non-default rules off four clock nets (GRT-0273) and started 30 more. It was
stopped after 68 minutes, in the thirteenth of those.

Where the overflow sits
-----------------------

A trace of every net that crosses the column's centre line, back and forward
through gates to its registers (an odb script run by hand, not committed),
counted 2,117 nets on the CI placement. The largest groups:

.. code-block:: text

   cut u_buf_b1_g1 x=166.634: 2117 nets
     362 u_aligner => u_aligner
     273 hdr.bus_ => hdr.g_ctx
     157 hdr.tcp,u_aligner => u_axis_out
     131 u_aligner => u_axis_out
      99 hdr.g_ctx,u_aligner => u_axis_out
      97 u_writer => u_writer

Global placement had drawn the aligner of all four lane groups into the south
band under the centre column, and the header contexts and the header builder's
control into lane groups 0 and 1 (register histograms by 20 µm of x).

.. list-table:: Placement trials (route estimate of five iterations)
   :header-rows: 1

   * - Trial
     - Regions added to ``9a20704``
     - Setup WNS / TNS at SS
     - Route estimate overflow
   * - CI placement
     - none
     - -263.5 ps / -45.6 ns
     - 8,109
   * - contexts
     - the context words of each lane group above the south band in its lane
       logic (544 cells a group, 408 in group 3), at 60%
     - -266.9 ps / -75.7 ns
     - 6,346
   * - output path
     - as contexts, and each group's read, coarse and port registers with the
       gates between them in the south band below the group, at 55%
     - -244.5 ps / -86.6 ns
     - 58,247
   * - header control
     - as contexts, and the header builder's other registers with the gates
       between them (9,987 cells) beneath the cutter's region, at 70%
     - -825.3 ps / -895.0 ns
     - 86,158

The output-path regions laid the coarse rotation along the strip as the plan
draws it, and every column then carried it: the estimate rose sevenfold, with
M6 over the two columns of lane group 0 and 1 nearest each other at 732 and 755 wires,
where the contexts trial had 234 and 246.
Read from these counts (not traced), the aligner's cluster under the centre is
cheaper than the plan's layout, because each group's read word then runs only
to the centre and back. With the header control region the worst paths ran
from the header builder to the descriptor queue (-825.3 ps) and from the
descriptor queue to the cutter (-577.3 ps); the cause was not traced. Both
trials were dropped and the context regions were kept.

Track derating and straps
-------------------------

On the contexts trial's placement, global routing (five iterations, run by
hand) gave these overflows by the derating of the tracks:

.. code-block:: text

   M2 to M7 at 0.25 (the platform's)          overflow 6340, 5000 of it at x 160-180 um
   M2, M3 at 0.25 and M4 to M7 at 0.15        overflow 1794, 1550 of it at x 160-180 um

The platform derates every layer by 25%. M4 to M7 reach no cell pins and their
straps are already blockages, so the flow now derates them by the 15% of the
specification's track table (``flow/scripts/fastroute.tcl``). The rest of the
overflow sits at the west column beside the centre. The specification's remedy
for that, M6 straps at twice the pitch over the SRAMs, is now in the grid: the
macro grid lays its own M6 pairs every 10.8 µm, the core grid then leaves M6
over the macros, and its M5 straps still cross them. That halves the M6 straps
over each payload SRAM (32 to 16 shapes) and passes ``check_power_grid`` on both
nets.

Placement with contexts, derating and straps
--------------------------------------------

``make place-report`` at 8 threads on the merged tree (the context regions, the
derating and the M6 straps, with the RTL of ``39bfda4``):

.. code-block:: text

   Timing slow  setup WNS   -222.5 ps, TNS   -33784.0 ps, hold WNS      9.9 ps
   Timing fast  setup WNS    239.9 ps, TNS        0.0 ps, hold WNS     -4.7 ps
   Timing: u_header -> u_header                                           681     -222.5     -27299.4
   Total          6684008       1753223           26.23%             9 /  4 / 1272
   Routing: u_buf_b1_g1                  over      21      0     35      0    888   1312
   Routing: u_buf_b1_g1                  band     658    679    522    545    311    409
   Routing: u_tmpl_ram                   band    1442   1643   1094   1320    621    990

.. list-table:: Before and after (place-report)
   :header-rows: 1

   * - Figure
     - CI placement of ``9a20704``
     - This placement
   * - Route estimate overflow
     - 8,109
     - 1,272
   * - M2 wires under the column west of the centre
     - 772 on 679 tracks
     - 658
   * - M2 wires under the template SRAM
     - 1,875 on 1,643 tracks
     - 1,442
   * - Setup WNS / TNS at SS
     - -263.5 ps / -45.6 ns (1,075 endpoints)
     - -222.5 ps / -33.8 ns (977 endpoints)

Full pass on ``773ffc4``
------------------------

``make finish`` at 8 threads on that placement built the tree and repaired hold,
then global routing stopped short of convergence. From its log:

.. code-block:: text

   clock_balance: round 5, 168 branches, mean 847.0 ps, earliest 830.9, latest 863.9
   clock_balance: 1546 pad buffers
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12919 hold buffers.
   worst slack min -89.34

``make measure`` on the tree (SLVT share, utilisation and clock arrivals at
each corner):

.. code-block:: text

   measure: cells 102479, SLVT 5557 (5.4%, limit 28%)
   measure: utilisation with macros 56.0% (cells and taps 14021.7 um2, macros 13494.2 um2, core 49135.8 um2)
   measure: core_clk registers 14667: insertion mean 851.9 ps, min 815.9, max 918.6, skew 102.6 ps
   measure: skew between column means 23.5 ps (limit 30 ps)
   measure: port registers 1244: farthest 34.3 ps from the mean arrival

The overflow in the congestion reports that global routing writes every five
iterations: 4,339, 2,943, 3,116, 3,418 and 3,027. It was stopped in the
twenty-sixth iteration. A second run of the same stage with ten iterations and
``-allow_congestion`` took the non-default rule off one clock net after each
ten iterations and started again, so it was stopped too; its overflow after
five iterations was 2,611.

The overflowing cells of the report after 25 iterations lie in two places:
over the template SRAM's pin edge (x 198 to 212 µm, y 45 to 112 µm) and at the
payload SRAM column west of the centre (x 155 to 178 µm). Tracing every net
named in those cells to its registers (the same odb script as above) gave:

.. code-block:: text

   template pin edge: 1577 nets
     248 hdr.build,hdr.handover,hdr.have,hdr.last => hdr.bus_
     140 hdr.bus_ => hdr.bus_,hdr.g_ctx
     109 hdr.g_staging => hdr.bus_,hdr.g_staging
     105 hdr.build,hdr.cur,hdr.g_staging,hdr.handover => hdr.bus_
   column west of the centre: 2480 nets
     368 u_aligner => u_aligner
     280 hdr.build,hdr.handover,hdr.have,hdr.last => hdr.bus_
     274 hdr.tcp,u_aligner => u_axis_out
     258 hdr.bus_ => hdr.g_ctx

The header builder's transfer control stays in lane group 1 (its registers lie
at x 80 to 180 µm), and the gates that form each bus bit's select sit with it,
so every bit of the bus register crosses both places on its way to the
staging region.

The worst setup path after the tree, at SS with placement parasitics, runs from
the TCP sum register to the current job's sums inside the header builder, 17
gates deep (-264.4 ps). The clock costs it about 37 ps beyond the ideal
clocks: launch and capture share the centre tap's subtree up to its first
buffer, and the rest is skew and derate on the two leaf branches.

Bus register selects in the staging region
------------------------------------------

To keep the select gates beside the bus register, a trial added the whole
fan-in of the bus register's 528 flops, back to registers (2,865 more gates,
308 µm²), to the staging region, and deepened the strip under the centre SRAMs
from 10 to 13 µm so that the region stayed below 72%. ``make place-report`` at
8 threads:

.. code-block:: text

   Timing slow  setup WNS   -470.8 ps, TNS  -417901.3 ps, hold WNS     13.1 ps
   Timing: u_header -> u_header                                          1732     -470.8    -364901.4
   Total          6684006       1782655           26.67%            12 /  4 / 1898
   Routing: u_buf_b1_g1                  over      21      0     34      0    969   1312
   Routing: u_buf_b1_g1                  band     725    679    535    545    313    409

The estimate rose from 1,272 to 1,898 and the worst path fell to -470.8 ps. The
fan-in reaches deep into the transfer control, whose own inputs then crossed the
column instead. The trial was dropped. A select that is registered beside the
bus register, one flop per group of words, would cut these crossings to the few
state bits that form it. That is an RTL change that was not made here.

Hold margin
-----------

With the hold buffers of the tree of ``9a20704`` removed (a script run by
hand), 4,680 scan inputs had negative hold slack at FF, down to -120 ps, and
about 2,700 more lay between 0 and 20 ps, below the repair's 20 ps margin. The
scan input's own hold requirement in the kit's Liberty is about -6 ps and has no
condition on the scan enable, so every chain link is timed in every mode. About
1,200 data inputs were also negative, down to -170 ps, on port and gated
registers. The clock tree of ``773ffc4`` was built again in the CI clone with
``HOLD_SLACK_MARGIN`` = 5:

.. list-table:: Hold repair after the tree of ``773ffc4``
   :header-rows: 1

   * - Margin
     - Endpoints below it
     - Hold buffers
     - Worst hold at FF after repair
   * - 20 ps
     - 10,394
     - 12,919
     - -89.3 ps
   * - 5 ps
     - 7,667
     - 17,539
     - -44.8 ps

The smaller margin repaired further and took more buffers, not fewer, so the
buffers come from the skew between neighbouring registers rather than from the
margin. The margin stays at 20 ps. The spread of register arrivals (102.6 ps at
SS) is the thing to reduce.

Not run
-------

Detailed routing, GDS and the full sign-off, because global routing did not
converge on any floorplan.
