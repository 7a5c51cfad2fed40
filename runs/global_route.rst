Global route on the frozen RTL
==============================

These runs took the trees of runs/hold_repair.rst into global routing (``make
grt``, 8 threads) and read the congestion reports that it writes every five
extra iterations. Some estimates were made by hand on a tree's database with
the stage's track settings and no timing (``global_route -allow_congestion
-congestion_iterations 10``, 4 threads), which routes clock nets as signals;
they are marked as such and compared only with each other.

Where the overflow sits
-----------------------

On the tree of ``b20b477`` the stage's overflow was 4,114 after five extra
iterations and 3,394 after ten. Nearly all of it is horizontal, at x 150 to
180 µm, the payload SRAM column west of the centre (``u_buf_b1_g1``, x 155.6 to
172.3 µm) and its pin edge:

.. code-block:: text

   total {'Horizontal': 3394, 'Vertical': 6} gcells 2833
   Horizontal by x: 150:950 160:1688 170:395 180:16 190:207 200:109 210:25
   Horizontal by y: 0:137 10:157 20:165 30:537 40:568 50:588 60:479 70:202 ...

Over the SRAM only M6 runs horizontally, and 1,223 nets cross the column between
y 30 and 67 µm (traced back and forward to registers by an odb script run by
hand, not committed). The largest groups are the header builder's patch words
on their way to the bus register (256 nets, with about 110 more from the
field registers) and the bus word on its way back to the contexts of lane
groups 0 and 1 (245 nets). Both come from the header builder's control, which
global placement keeps in lane group 1.

Estimates by hand on the tree of the delay-cell trial (chains still by
location) and on that of ``b20b477`` separate the causes:

.. list-table:: Overflow after five extra iterations (estimates by hand)
   :header-rows: 1

   * - Database
     - Settings
     - Overflow
   * - Delay-cell trial
     - as the stage
     - 6,057
   * - Delay-cell trial, all 11,576 hold cells removed
     - as the stage
     - 5,028
   * - ``b20b477``
     - as the stage
     - 4,011
   * - ``b20b477``
     - M6 derated by 5% instead of 15%
     - 534

Hold cells account for a fifth of the overflow, and the column's own share
barely moves without them (2,072 to 1,955 at x 160 to 170 µm). The M6
tracks over the column decide it.

M6 derating in global routing
-----------------------------

M6 serves no cell or macro pin, and over the SRAM columns its wires cross 17 to
50 µm without a via, so the 15% that placement assumes for M4 to M7 is more than
routing there needs. ``flow/scripts/grt_prepare.tcl`` derates M6 by 5% for
global routing alone (``c9b7e7f``); placement and its estimate keep 15%. On the
tree of ``35692ff``:

.. code-block:: text

   M6         Horizontal    1295410       1141428          11.89%
   congestion-5    total 1077
   congestion-10   total 552
   congestion-15   total 247
   congestion-20   total 838
   congestion-25   total 524
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_aligner.g_read\[1\].u_read_gate.gclk
   [INFO GRT-0102] Start extra iteration 1/30

After its 30 iterations the router took the non-default rule off one clock net
and started 30 more, as it had done on every earlier floorplan. The rule came
from the tree builder, which gives the root net of each of its leaf trees a
wide-spacing rule (415 nets), while the plan puts the rule on the trunk. The run
was stopped there.

The stage now takes the tree builder's rules off before routing and keeps the
trunk's (26 nets), and global routing hands the overflow that its 30 iterations
leave to detailed routing (``-allow_congestion``), whose DRC count was to judge
the result (``476ce3d``).

On the same tree with the flow of ``476ce3d``:

.. code-block:: text

   grt_prepare: took the non-default rule off 415 leaf tree nets
   congestion-5    total 992
   congestion-10   total 500
   congestion-15   total 260
   congestion-20   total 197
   congestion-25   total 170
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_net_lane1
   congestion-5    total 557       (second round)
   congestion-30   total 128
   M2              981710        411152           41.88%             1 /  0 / 33
   M4             1137783        474722           41.72%             1 /  0 / 49
   M6             1141428        467777           40.98%             2 /  0 / 59
   Total          6887659       2110002           30.63%             5 /  0 / 142
   [WARNING GRT-0115] Global routing finished with congestion.
   Took 3315 seconds: global_route ... -allow_congestion -verbose
   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

After its first 30 iterations the router took the rule off the trunk's net into
lane group 1, which crosses the column, and ran 30 more. It ended with 142 of
overflow, at most two wires over on any edge, all of it horizontal at x 150 to
180 µm (M2 33, M4 49, M6 59). The stage then failed anyway: the platform's
global-route script routes again incrementally after its power recovery, and
that call takes no ``-allow_congestion``, so any overflow that the main call
leaves stops the stage before the project's hook runs. No global routes were
saved, and ``-allow_congestion`` was taken out of the settings again, since it
cannot do what it was put in for. Global routing must reach zero overflow on its
own.

.. list-table:: Global routing of the frozen RTL (stage overflow)
   :header-rows: 1

   * - Tree and flow
     - M6 derating
     - After 5
     - After 10
     - After 25
   * - ``b20b477``
     - 15%
     - 4,114
     - 3,394
     - not reached
   * - ``35692ff`` with ``c9b7e7f``
     - 5%
     - 1,077
     - 552
     - 524
   * - ``35692ff`` with ``476ce3d``
     - 5%, rule on the trunk alone
     - 992
     - 500
     - 170 (142 after a second round of 30)

Not run: detailed routing, GDS, the full sign-off, IR drop and power. The last
overflow still lies where the header builder's buses cross the column, so the
remedy that this points to is to keep those buses from crossing it twice, which
is an RTL or placement change, not a routing setting.

Patch fields beside the bus register (trial)
--------------------------------------------

The header fields of the packet in S (``s_inner_*``, ``s_seq``, ``s_outer_*``,
``s_flag_off``, ``s_udp_len`` and ``s_field_*``) feed nothing but the patch
words. A trial on branch ``wt-patch`` added them to the staging region, so that
the gates that form the patch words joined it too, and deepened the strip under
the centre SRAMs from 10 to 15 µm to keep the region below 72%. ``make
place-report`` at 4 threads, from the floorplan of ``c74e837``:

.. code-block:: text

   Region: staging cells 18915, 15338 of them gates, 2823.5 um2
   Region: utilisation 69.7 %
   Timing slow  setup WNS   -123.7 ps, TNS    -2158.4 ps, hold WNS      9.0 ps
   Timing: u_header -> u_header                                            49     -123.7      -1140.2
   Total          6748725       1893074           28.05%            10 /  2 / 1352
   Routing: u_buf_b1_g1                  over      29      0     35      0    964   1313
   Routing: u_buf_b1_g1                  band     779    735    550    590    325    442

.. list-table:: Placement with the S fields in the staging region
   :header-rows: 1

   * - Figure
     - CI placement of ``c74e837``
     - Trial
   * - Setup WNS / TNS at SS
     - -40.0 ps / -1.5 ns
     - -123.7 ps / -2.2 ns
   * - Route estimate overflow (five iterations)
     - 1,802
     - 1,352
   * - M6 wires over ``u_buf_b1_g1``
     - 979
     - 964
   * - M2 and M4 wires in the band under it
     - 835 and 630
     - 779 and 550

The estimate fell by a quarter, but in the south band, not over the SRAM, and the
worst path now runs from V's IP header base to S's inner checksum
(``v_ip_base[0]`` to ``s_inner_csum[0]``), whose finishing logic now crosses the
column. The trial misses the placed bound.

Its clock tree (the flow of ``f12d5e6``, 8 threads) ended at -188.9 ps of setup
and +11.3 ps of hold in the flow's timing, and global routing gave no less
overflow than the committed flow on its own tree, so the quarter that the
estimate had lost did not survive the tree:

.. code-block:: text

   congestion-5    total 840
   congestion-10   total 502
   congestion-15   total 273
   congestion-20   total 718
   congestion-25   total 435

The run was stopped there, and the trial is not taken.

Router settings tried on the committed tree
-------------------------------------------

Two settings of the router itself were tried on the tree of ``35692ff`` (the
flow of ``2d894e6`` with trial switches, 4 threads, one variant each), before
anything was changed in the RTL or the placement.

- The router's other engine (``global_route -use_cugr``) finished in 28
  seconds, with no layer derating (``GRT-0022 Global adjustment: 0%``), and
  with 41,304 nets over capacity and a wire overflow of 94,062. It is not
  usable on this design.
- A region adjustment of 0 for M6 over every SRAM
  (``set_global_routing_region_adjustment`` on each macro's box) lowered M6's
  derated resources instead of raising them, from 1,141,428 to 1,123,945. The
  run was stopped before routing.

Overflow left to detailed routing
---------------------------------

The last 142 of overflow are at most two wires over on any edge, against
about 6.9 million tracks of resources, and no setting of the router removes
them. The stage now lets its incremental passes end with overflow too
(``722aeed``): ``flow/scripts/grt_prepare.tcl`` wraps ``global_route`` so that
the platform script's ``-end_incremental`` calls get ``-allow_congestion``, as
its first call does through ``GLOBAL_ROUTE_ARGS``. Detailed routing then has
to resolve the overflow, and its DRC count judges the result.
