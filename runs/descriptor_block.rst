Descriptor queue beside its entries (trials M and N)
====================================================

Trials M and N took the RTL of ``ef230cf`` from synthesis (the netlist of
trial J's build) through placement at 4 threads, with the flow of trial J
(``d47368d``) and the changes below. They were judged on a global route of the
placed database, five rounds, as trial J, K and L were
(runs/placement_convergence.rst).

Cause
-----

Every trial since J left its overflow at the SRAM column east of the centre,
where the counter SRAM (x = 295.6 to 312.3 µm) and the payload SRAM of lane
group 2 (x = 312.3 to 329.1 µm) stand side by side. Over the payload SRAM only
M6 runs east and west, so every net between the centre and lane groups 2 and 3
must cross there on M6 or through the south band. On trial J's tree, 2,294
nets spanned x = 320 µm, and the guides of its global route used the M6 tracks
over the SRAM and the M2 and M4 tracks of the south band at that cut to their
capacity.

Counting the nets at that cut by the register that drives them, through
buffers, gave the descriptor queue as the largest named source. The
descriptor entries were fenced along the north edge, but the queue's copies
of its head entries (``in_entries_q``, ``job_entry_q``, ``job_after_q``,
``cut_q``, ``rq_entry_q``) and the read requester were not, and the fenced
centre had left them no room. They were placed in lane groups 2 and 3 (the
``dma_rd_addr`` registers at a median x of 401.7 µm), about 100 µm east of the
entries and of the ``dma_rd`` pins. Each copy bit selects among four entry
bits, so the copies drew the entries' nets across the column with them:

.. code-block:: text

   nets at x = 320 um by driving register (trial J, after the tree)
      299 u_desc_queue.g_entry        38 u_desc_queue.job_entry_q
       30 u_desc_queue.rq_entry_q     64 u_read_req.dma_rd_addr
       13 u_read_req.dma_rd_len       35 other queue registers

Trial L had taken only the requester into the staging region, and the copies
then moved east in its place (``in_entries_q`` from a median x of 296.4 to
339.0 µm), so the cut at x = 320 µm lost only 15 nets.

Fix
---

Trial M fences the whole descriptor queue and the read requester, with the
gates between their registers, in the descriptor region along the north edge
(4,813 cells, 690.4 µm², 59.2% of 94.0 x 12.4 µm). The cutter's region moves
7 µm south (``TSO_STAGING_STRIP`` 19 µm) so that the staging region below the
descriptor region keeps nearly its area (94.0 x 55.6 µm at 68.8%, from
66.5%). A first try with the cutter 6 µm lower stopped at the floorplan, with
the staging region at 70.2% against its limit of 70%.

Trial N adds a sparser M6 grid. The core grid's M6 straps took 14% of the M6
tracks at their pitch of 5.4 µm, and the SRAM grid's 7% over every SRAM
column, where M6 is the only layer east and west. N lays them every 10.8 µm
and every 21.6 µm. The drop estimate on the placed database (``make
ir-estimate``, the cells at the first sign-off pass's power, 38.4 mW) rose from
0.62% to 0.73% on VDD and from 0.54% to 0.58% on VSS, against the limit of 2%.

Placement
---------

.. list-table:: Placements, and a global route of each placed database after five rounds
   :header-rows: 1
   :widths: 10 18 18 14 20 20

   * - Trial
     - nets at x = 320 µm
     - setup after placement
     - overflow
     - wirelength of the global route
     - setup on global-route parasitics
   * - J
     - 2,282
     - -8.5 ps
     - 575
     - 1,498,487 µm
     - -294.5 ps
   * - M
     - not counted
     - -20.1 ps, TNS -0.19 ns
     - 108
     - 1,297,513 µm
     - -180.2 ps
   * - N
     - 1,855
     - -13.5 ps, TNS -0.33 ns
     - 55
     - 1,271,847 µm
     - -168.1 ps

Setup is the flow's own mode, in which ``scan_en`` is timed in one core
cycle. The net at x = 150 µm, the SRAM column west of the centre, fell from
1,882 to 1,571 as well. What overflow is left after placement lies at the
counter SRAM's south-west corner (x = 295 to 297 µm, y = 72 to 78 µm), where
its gcells keep 7 to 9 tracks, and along the staging region's east edge
(x = 288 to 293 µm, y = 49 to 67 µm), one track over in each gcell.

Clock tree and global routing
-----------------------------

Trial N went on through the clock tree and global routing at 8 threads, from
its own placement. The tree's figures match trial J's, and global routing
after the tree, which left 366 of overflow on trial J after five rounds, left
35 on trial N, at the counter SRAM's west edge:

.. code-block:: text

   five rounds:   Total  6869144  2092748  30.47%   7 / 4 / 35    wirelength 1,391,595 um
      by 10 um square (x, y): (290, 70) 15, (290, 100) 7, (290, 40..60) 8, others 5

Global routing must end with no overflow, so its first pass now runs without
``-allow_congestion`` and with up to 30 rounds (``ce63515``). It ended clean
after 11 rounds, in 282 s, with 0.6% more wire:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 11/30
   Total          6869144       2092603           30.46%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1400234 um

The stage's design repair then buffered 296 nets (613 buffers) and its hold
repair added 314 buffers in 151 s (on trial J it spent 31 minutes on a
scan-enable pin). Neither incremental pass after them reported overflow.

.. list-table:: Trials J and N after the tree and after global routing
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - J
     - N
   * - setup after the tree, flow's mode
     - -266.2 ps, TNS -22.1 ns
     - -268.7 ps, TNS -22.7 ns
   * - hold after the tree, flow's mode
     - +6.3 ps
     - +9.9 ps
   * - ``func`` at SS after the tree, register endpoints, placement parasitics
     - -78.3 ps, 285 endpoints, TNS -5.0 ns
     - -85.3 ps, 381 endpoints, TNS -5.9 ns
   * - overflow after global routing
     - 366 (five rounds)
     - 0 (eleven rounds)
   * - setup after the stage's repair, flow's mode, global-route parasitics
     - -326.4 ps, TNS -234.7 ns
     - -327.5 ps, TNS -181.5 ns
   * - hold after the stage's repair, flow's mode
     - -84.3 ps (scan-enable pin)
     - +18.3 ps
   * - ``func`` at SS after global routing, register endpoints, placement parasitics
     - not measured
     - -85.3 ps, 589 endpoints, TNS -11.8 ns

The ``func`` figures were read by hand with OpenSTA (the SDC of the mode,
propagated clocks, placement parasitics), since the flow's own mode times
``scan_en`` in one core cycle and its worst paths are scan-enable pins. The
worst ``func`` path is the same on both trials: it runs from the writer's
checksum tree (``group_b``) to ``held_sum_b``, launched at 784.3 ps and captured
at 610.0 ps of clock insertion, so 174 ps of skew between two leaves of the
tree, not the route, decides it.

Detailed routing
----------------

Detailed routing of trial N's global route ran at 14 threads with no bound on
its iterations (``ce63515``), beside CI dry runs and a placement trial. Its
violations after each iteration:

.. code-block:: text

   iteration    0      1      2     3     4     5     6     7     8     9    10    11    12    13
   violations 60684  20826  20505  7423  5445  4769  4379  4042  3807  3262  2565  1993  1687  1445

Each iteration took 7 to 16 minutes, and the router's memory peaked at 42.0 GB
of the machine's 47. The sign-off pass's route, from a global route with 670
of overflow, had left 16,221 after its seventh iteration. The router's reports
of iterations 5 and 10, counted in 20 µm squares by ``flow/scripts/marker_bins.py``,
put nearly all of them in the staging region's east end beside the counter
SRAM:

.. code-block:: text

   iteration 5:  markers 4769, by column 60:3 100:3 180:69 200:453 220:29 260:310 280:3896 340:3 380:3
      worst 20 um bins (x0, y0): (280, 80) 1959, (280, 60) 1640, (200, 80) 390, (260, 80) 309
   iteration 10: markers 2565
      worst 20 um bins (x0, y0): (280, 80) 1286, (280, 60) 763, (260, 80) 175, (200, 80) 161

In 2 x 5 µm squares the two clusters are at x = 278 to 290 µm, y = 90 to 100
µm (about 2,300 markers at iteration 5) and at x = 286 to 295 µm, y = 60 to 70
µm (about 1,300), below the counter SRAM's south-west corner. The first holds
1,156 cells at 86% of its area in a 14 x 14 µm square after the global-route
stage's repair: 137 registers of the staging copies with their write muxes,
the template sums, and 33 hold and 44 long-wire buffers that the repairs added
after placement. Global placement holds the staging region to its target
density of 0.73 only on average (its final overflow was 9.9%), and the repairs
add to the densest part. The east end of the staging region therefore needs a
lower density before detailed routing can end clean there, not more
iterations.

The run was stopped in its fifteenth iteration, at 1,445 violations, so that
the work could land, and there is no routed database, GDS or sign-off run of
trial N. From iteration 9 on each iteration removed 15 to 22% of what was
left.

A placement trial on trial N's floorplan stage (N2, not kept) tried to lower
that density everywhere at once: the descriptor region packed to 66% and the
cutter's region 2 µm lower, so that the staging region fell to 65.3%, with a
global target density of 0.68. The two hotspot squares fell from 77% to 73% and
56% of their area after detailed placement, but the lower target spread the
unfenced logic again: 2,079 nets crossed x = 320 µm (N 1,855), and a global
route of the placed database left 219 of overflow (N 55), 113 of it east of
x = 300 µm, with placement setup at -29.7 ps (N -13.5) and -222.1 ps on
global-route parasitics (N -168.1). So the density must come down in the
staging region's east end alone, for example by a partial placement blockage
there, and the rest of the floorplan kept as in trial N.
