Placement trials on the revised RTL
===================================

These runs took the revised RTL of ``509bac7`` (packed register arrays, the
late-start and template reuse changes) through synthesis, placement, the
tree and global routing, which the earlier centre trials
(runs/centre_revision.rst) had run only on the netlist of the RTL freeze. Each
ran from an empty build folder at 8 threads (trial F at 4) and was judged at
placement and global routing. None reached detailed routing. Trial J, which
followed them, found why their placements spread so badly and holds the flow
that the repository now has (runs/placement_convergence.rst).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Trial
     - Flow
     - Result
   * - base (``509bac7``)
     - the flow of centre trial D, unchanged
     - Placement -64.4 ps, TNS -1.44 ns; 7 bins of 10 µm at or above 90%, 35
       at or above 60%. Tree: 757 pad buffers, branch means 661.4 to
       731.9 ps (mean 690.7), after repair -164.5 ps setup and +12.5 ps
       hold. Global route 24,486 overflow after five rounds. Its repair after
       global routing was stopped.
   * - F (``ff9e8f9``)
     - the header builder's packet stages V and S, their fields and the
       bus controls join the staging region (62%); centre column 160 µm;
       the channel's repair buffers kept inside it
     - Placement -251.1 ps, TNS -5.41 ns; 10 bins at or above 90%, 42 at or
       above 60%. Tree: after repair -333.0 ps setup, +10.0 ps hold. Global
       route 10,844 overflow after five rounds. Its repair after global
       routing was stopped.
   * - G (``5db5be0``)
     - F with the template's read stage (5,329 cells from the read-data
       pins to the fetch register and on to the template sums) fenced
       beside the channel for global placement, and the cutter's region
       kept 130 µm wide
     - Placement -262.3 ps, TNS -112.7 ns; 16 bins at or above 90%.
       Stopped before global routing (below).
   * - I (``527c6e1``)
     - F with the scan-enable network built as a tree
       (runs/scan_enable_tree.rst)
     - Scan-enable tree: 529 buffers, worst SE slew 140.9 ps and arrival
       516.2 ps at SS, no pin over 320 ps. Placement -249.1 ps, TNS
       -5.94 ns. Tree: 722 pad buffers, after repair -320.8 ps setup and
       +7.0 ps hold, TNS -32.5 ns. Global route 10,607 overflow after five
       rounds; after its hold repair (no setup repair runs there) -652.6 ps
       setup, TNS -292.5 ns, +7.4 ps hold on global-route parasitics.

Global routing of the base and of F (five rounds of rip-up):

.. code-block:: text

   base  M2 6801  M3 1576  M4 7138  M5 963  M6 7410  M7 598  Total 24486
         overflow by 20 um column of x: 140:7678 160:1193 180:371 200:10323 220:4856 300:26
   F     M2 3565  M3 783   M4 3315  M5 506  M6 2284  M7 391  Total 10844
         overflow by 20 um column of x: 120:67 140:241 160:5 180:1646 200:8864 320:2
   I     M2 3569  M3 770   M4 3221  M5 499  M6 2204  M7 344  Total 10607
         overflow by 20 um column of x: 120:49 140:211 160:18 180:1599 200:8699 300:6

Diagnosis
---------

The revised netlist routes far worse than the frozen one with the same flow
(24,486 against trial D's 3,018). Counting the nets whose pins lie on both
sides of a vertical line through the placement shows where. At x = 224 µm,
inside the staging region, the base crosses 4,272 nets against D's 2,893,
and the growth is on the template's side: the gates of the template sums
(``part_ip``, ``part_tcp``, ``part_outer``, +451), the template SRAM's write
data (+188), the staging words (+174), the bus register (+136), the staging
copy select (``copy_words``, +110) and the fetch register (+94). The control
path shortening of ``dca8513`` (kept carry network in the template sums, the
staging copy selected before the chunk) came after the freeze and is part of
the revision.

At the SRAM column west of the centre, 2,438 nets crossed in trial D, and
1,171 of them belonged to the header builder. Besides the 256 bus wires that
the plan expects, 366 were nets of the patch logic between the packet stages
V and S and the bus register. The staging region, exclusive in global
placement, filled the centre, and V and S had been pushed over the lane logic
of groups 0 and 1 (one of S's checksum registers averaged x = 53 µm). Trial F
took them into the staging region and widened the centre by 20 µm, so that
the region stays near 60%. The column's overflow fell from 8,871 to 313, and
the total to 10,844. What remains lies at the template channel's east edge,
where about 2,000 nets of the template's read stage (staging words 379, the
template sums 589, the fetch register 207, the field marks 244, the register
window 170, the SRAM's write data 276) cross within the SRAM's 47 µm height.
F's placement and tree are worse than the base's (-333.0 against -164.5 ps
after the tree), led by the template sums from the fetch register.

Trial G held the read stage together beside the channel. Its cells then sat
at 98 to 99% after repair, and since the fetch register's outputs fan out to
1,920 staging words, the crossing at x = 225 µm rose to 6,677 nets (2,625 in
F), with placement TNS at -112.7 ns. It was stopped after placement, and the
same change with the scan-enable tree (trial H) was stopped in its
placement. The read stage does not gain from being compact while its loads
stay spread, so the next step is to bring the staging words nearer the
fetch register (a narrower and taller staging block beside the channel)
rather than to move the read stage.

Not run
-------

Detailed routing, the final stage, sign-off and ``make measure`` on any of
these trials; the repair after global routing of the base and of F, which
were stopped to free the machine.

Picture
-------

``runs/malawi_tso_placed.png`` is trial I's placed database, drawn by the
flow's ``layout_image.tcl`` (as ``make layout-image`` does): flops coloured by
unit, the header builder's (cyan) now all within the 160 µm centre, the
cutter's cells red in its region.
