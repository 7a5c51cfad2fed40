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
