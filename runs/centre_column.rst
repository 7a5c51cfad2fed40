Centre column and template staging
==================================

Global routing of the earlier full passes (runs/first_pass.rst) never
converged, with 98 to 99% of the overflow at the two payload SRAM columns that
abut the centre column. These runs looked for the cause in the placement and
judged each change by ``make place-report`` (placement timing at SS with ideal
clocks and a global-route estimate of five iterations), at 8 threads.

Cause
-----

A histogram of the header builder's cells on the placement of ``1db71fb`` put
most of the template staging copies, the bus register and the contexts west of
the template SRAM, in lane groups 0 and 1 (staging flops by 40 µm bin of x:
664 at 40, 168 at 80, 519 at 120, 226 at 160, 27 at 200, 324 at 280). The
template SRAM stands at x = 199 to 232 µm. Every template word therefore left
the centre, and the staging and bus words crossed the column back.

Tracing each net across the cut at the west column beside the centre back and
forward to its registers (an odb script, run by hand, not committed) gave
2,460 nets on the first trial below, of which about 1,150 belonged to the header
builder. Only the bus to the contexts (about 250) is part of the design's data
flow. The rest were the template's fetch sums, the register window and the
transfer control, which global placement drew west after the contexts:

.. code-block:: text

   cut x=176: 2460 nets
     337 u_aligner => u_aligner
     298 hdr.fetch => hdr.other,hdr.staging
     242 hdr.bus_hit,hdr.bus_patch,hdr.bus_source => hdr.ctx
     153 hdr.csum,u_aligner => u_axis_out
     143 hdr.other => hdr.other
     128 u_tmpl_ram => hdr.fetch,hdr.other,u_tmpl_ram
     113 u_aligner => u_axis_out
     113 hdr.other,u_tmpl_ram => u_tmpl_ram

Trials
------

.. list-table:: Placement trials (RTL of ``66c8abb``, the same as ``1db71fb``; the first row is the CI placement of ``1db71fb``)
   :header-rows: 1

   * - Trial
     - Centre column
     - Regions
     - Setup WNS / TNS at SS
     - Route estimate overflow
   * - Reference
     - 70 µm
     - cutter
     - -147.1 ps / -43.3 ns (897)
     - 19,743
   * - 1
     - 100 µm
     - staging copies, fetch register and bus register with their select
       gates (5,812 cells, 1,274 µm²) in the gap between the centre SRAMs,
       up to the north edge
     - -311.8 ps / -56.1 ns (645)
     - 21,486
   * - 2
     - 110 µm
     - as 1 with a 10 µm band left along the north edge, and the header
       control (16,403 cells, 2,255 µm²) in an inclusive region below the
       cutter's, reaching into the south band
     - -662.2 ps / -555.8 ns (4,164)
     - 34,130
   * - 3
     - 120 µm
     - staging, fetch sums, register window and bus register with every gate
       between them and the template SRAM (14,546 cells, 2,365.8 µm², 67.8%)
       in two boxes: the gap between the SRAMs less the template's pin band
       and a 10 µm north band, and a 10 µm strip under the SRAMs, with the
       cutter's region lowered by the strip
     - -273.0 ps / -30.1 ns (776)
     - 7,519

Trial 1 moved the staging but not its fetch sums, which stayed west, and the
region took the north edge of the centre from the descriptor and read ports
(``dma_rd_ready`` to the read requester at -311.8 ps). In trial 2 global
placement kept every other cell out of the inclusive region too (it placed
dummy instances over every region for the top level), so the south band lost
110 µm of its length. The aligner's paths and the band overflowed, and the
cutter's planner paths reached -662 ps.

Trial 3 is the committed floorplan (``flow/scripts/staging_region.tcl``,
``TSO_CENTRE_COLUMN`` = 120). Its estimate and failing endpoints:

.. code-block:: text

   Total          6099955       1710625           28.04%            19 / 10 / 7519
   Routing: u_buf_b1_g1                  band     817    679    508    545    287    409
   Routing: u_tmpl_ram                   band    1741   1643   1170   1320    630    990
   Timing: u_header -> u_header                                           529     -273.0     -24014.7
   Timing: u_header -> u_cutter                                           115      -61.4      -2812.4
   Timing: u_header -> u_writer                                            51      -72.7      -1853.8

The overflow fell to 38% of the reference, and the column east of the centre
(``u_buf_b0_g2``) is now within its tracks (M2 646 of 679 in the band). The
west column's band still carries 817 wires on M2 against 679, and the band
under the template SRAM is just over on M2. The contexts are still drawn west
(about 1,470 of their cells west of the centre against about 340 east), where
half of them belong to lane groups 2 and 3. The next step is a region per lane
group for its context words above the south band, as the plan's lane logic
holds them. It was written but its placement was stopped before it finished,
so it is not committed.

The header builder's worst path moved from -147.1 to -273.0 ps, on paths from
the control, now further from the contexts.

Clock tree on trial 3
---------------------

``make cts`` on trial 3's placement stopped in the tree builder's legalisation:

.. code-block:: text

   [INFO DPL-0035]  clkbuf_2_3_0_u_header.g_staging\[1\].g_word\[3\].staging_clk
   [ERROR DPL-0036] Detailed placement failed.

The clock buffers of the staging clock gates belong to no region, so they
cannot sit inside the exclusive staging region next to their flops. The
clock-tree hook now releases every region but the cutter's before the tree is
built (``flow/scripts/cts_prepare.tcl``), since the regions only have to hold
global placement. The clock tree and global routing have not been run again on
this floorplan.

Not run: the clock tree, global and detailed routing on the new floorplan.

CI placement of the committed floorplan
---------------------------------------

``make ci`` from a fresh clone of ``9a20704`` (the trial 3 floorplan with the
header builder's early start of one-group packets) with an empty home folder
gave ``ci: 11 passed, 0 failed``, and ``make place-report`` on its database:

.. code-block:: text

   PASS utilisation: core 446.040 x 110.160 um, 52.00 % at the outline, 52.62 % placed
   Timing slow  setup WNS   -263.5 ps, TNS   -45605.1 ps, hold WNS      8.5 ps
   Timing fast  setup WNS    190.5 ps, TNS        0.0 ps, hold WNS     -5.1 ps
   Timing: u_header -> u_header                                           744     -263.5     -35512.9
   Timing: u_desc_queue -> u_read_req                                      79     -126.2      -3529.0
   Total          6130382       1768214           28.84%            15 /  6 / 8109
   Routing: u_buf_b1_g1                  band     772    679    513    545    287    409
   Routing: u_tmpl_ram                   band    1875   1643   1131   1320    659    990

The estimate is 8,109 against trial 3's 7,519 on the earlier RTL. The header
builder's added early-start control lengthened its internal paths, and the
descriptor queue to read requester paths reappeared at -126.2 ps.
