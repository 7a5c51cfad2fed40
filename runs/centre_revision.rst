Centre revision, grid and clock trials
======================================

These runs applied the plan's revision of the centre column, the SRAM grid and
the branch balancing to the netlist of the RTL freeze (``73b9490``), in a build
folder of their own at 8 threads (6 for the first two placements), and judged
each at placement, the tree and global routing. None reached detailed routing.
The flow of trial D is what the repository now holds. Its global route is
worse than the first sign-off pass's, so routability is still open.

What changed
------------

- The template SRAM's data pins face a fenced channel of 12 µm (14 µm from the
  edge, halo included) that holds only the 884 cells on its signal pins: the
  fetch register's first stage and the read-modify-write and field muxes. It
  stays on after the tree, so repair and hold buffers keep out of it.
- The descriptor entries (504 flops and their four clock gates) are fenced
  along the north edge between the channel and the ident SRAM. Before, one
  entry's 128 flops lay between x = 62 and 343 µm, so its gated tree spanned the
  strip (272.8 ps of clock slew and the worst port-register skew of the first
  pass).
- The staging region is released after global placement, so that repair
  buffers can stand among the staging cells.
- The template SRAM's clock is taken two buffers above its leaf, so that its
  inputs need no hold buffers in the channel.
- The SRAM grid gains M7 straps over each macro, tied to its M6 straps and to
  the core grid's M8 (see "Malawi-TSO specification", section "SRAM supply").
- Branches are padded to the mean of the branch at 90% of the branches, not to
  the latest, and the later ones are reported.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Trial
     - Floorplan
     - Result
   * - A
     - cutter on the south band, staging over the rest of the 120 µm centre
       (51%), channel, descriptor band of 10 µm
     - Placement repair started at -1,419.8 ps with 18,204 failing endpoints.
       Stopped.
   * - B (``fbcb3e0``)
     - first pass's cutter, staging strip of 14 µm (63.6%), channel,
       descriptor band of 10 µm, the first pass's balancing
     - Placement -94.9 ps, TNS -1.07 ns. Tree: 1,451 pads, mean 828.6 ps.
       Global route 4,792 overflow. After its repair -286.0 ps setup,
       -40.4 ps hold.
   * - C
     - as B with a strip of 18 µm and a descriptor band of 7 µm
     - Placement repair started at -1,061.7 ps with 17,895 endpoints. Stopped.
   * - D (``df1c217``)
     - as B in a 140 µm centre (lane logic 37.7 µm), strip of 10 µm, staging
       at 50.2%, descriptor region sized to its entries at 58% (4.3 µm)
     - Placement -51.3 ps, TNS -0.26 ns. Tree: target 675.6 ps, 726 pads,
       branch means 663.6 to 737.0 ps, after repair -151.3 ps setup and
       +0.6 ps hold. Global route 3,018 overflow. After its repair -312.4 ps
       setup, +9.5 ps hold, TNS -169.9 ns.
   * - E (``387f2f6``)
     - first pass's centre (120 µm, 6 µm pin band, no channel, staging at
       72%) with the descriptor region, grid and balancing of D
     - Placement ended at -470.6 ps, TNS -2,016 ns. Stopped before the tree.

Global routing of D (5 rounds of rip-up, as the first pass):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              984015        442753           44.99%             4 /  0 / 682
   M4             1139742        507199           44.50%             4 /  0 / 899
   M6             1135477        478092           42.10%             5 /  0 / 1349
   Total          6815162       2152308           31.58%            15 /  7 / 3018

   overflow by 20 um column of x: 140:1568 160:320 180:13 200:957 220:117 300:19

Density of D's placement (``make density``, 10 µm bins): 4 bins at or above
90%, 29 at or above 60%, against 50 at or above 60% on the first pass. The
hottest bin (212, 92) lies at the channel's east edge and holds 79 placement
repair buffers and 80 staging flops.

Diagnosis
---------

The overflow is horizontal (2,915 of the report's 2,994 gcell overflows) and
sits in two places. About 1,900 is at the
SRAM column west of the centre (x = 145.6 to 162.3 µm in D), where the lane
logic of group 1 meets the centre. About 1,000 is along the channel's east
edge, where the 512 data nets leave the channel's cells towards the staging
logic in a 47 µm tall strip and the repair buffers of those nets pile up
outside the fence. The first pass had 670, and its congestion report placed
758 of its 877 gcell overflows at x = 140 to 180 µm. The channel thus moves the pin-edge congestion from the router's
detailed stage into global routing rather than removing it, and the horizontal
traffic out of the channel needs spreading in y (the fetch register's first
stage over the full staging height, or a wider channel with its cells spread
at a lower density). The bus and patch words still cross the west column.

Three of the five placements (A, C and E) started their repair a full cycle
short, with thousands of failing endpoints, among them every scan-enable pin
(the flow's SDC gives ``scan_en`` one ``core_clk`` cycle, and its buffer tree
came out about 670 ps deep in one such run) and the ``mac_tready`` enable
paths. Trials B and D, with nearly the same regions, did not. The cause was not
found. A designed scan-enable tree is still to be built.

Drop
----

``make ir-estimate`` on B's placement reads 4.52 mV (0.65%) on VDD and 3.37 mV
(0.48%) on VSS, worst at an input register of lane group 1, where the first
pass's sign-off read 15.47% and 15.15% at ``u_buf_b0_g1``. On the first pass's
routed database the estimate reads 8.0% where sign-off read 15.5%, so it reads
low by up to a factor of two. ``make ir-estimate-fails`` shows it refusing a
grid without the SRAMs' M7 straps. Sign-off's ir check has not run on the new
grid, because its power needs a routed, extracted database.

Not run
-------

Detailed routing, the final stage and sign-off on any of these trials; the
trials on the revised RTL (only CI's placement ran on it); ``make measure`` on
the trees, so port-register skew and clock slew were not measured.
