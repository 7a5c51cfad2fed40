Mended header control: restructure and region repair cells (trials R5 to R8)
==========================================================================

Trial R4c placed the header latency mends (``a7d7e9a``) at -276.6 ps, worst
on ``u_header.early_fit`` (runs/template_read_data.rst). Its path ran from
``s_word_mask`` through the held-patch step's collision test (six 16-bit
compares, 354 ps to the ``mix_ok`` gate), the chunk-step logic, and then
from x = 295 um to a gate at x = 114 um in lane group 1 and back to the flop
at x = 341 um in lane group 2:

.. code-block:: text

   u_header.s_word_mask[63]$_DFFE_PP_/QN            80.4
   _069498_/Y (OA211x2)                             433.7   x 290.3
   place15769/Y (BUFx6f)                            894.2   x 116.1
   _131867_/Y (OA211x2, 31.9 fF)                   1021.0   x 114.5
   _131879_/Y (OA211x2)                            1198.8   x 295.9
   u_header.early_fit$_SDFF_PP0_/D                 1205.6   x 340.8
   slack (VIOLATED)                                -276.6

Each trial below ran ``make place`` from synthesis at 8 threads.

Changes
-------

The RTL changes keep every output in every cycle: a lockstep run of the
twelve bench runs against the header builder of ``a7d7e9a``, comparing all
ports in every cycle with the assertions on, was clean for each of them.

- Collision pairs (B). V and S register the six pairwise collisions of their
  chunks' patched words (``v_mask_pairs``, ``s_mask_pairs``), so the
  held-patch step's test in ``mix_ok`` and ``early_fit`` reads six flops.
- Chunk groups (A). The patch groups were worked out from ``cur_fields`` in
  the cycle that V loads, and ``v_fit`` followed them through ``cur_two``. In
  R5 and R6 they came from the fetched fields into a register beside
  ``next_fields`` (``next_group``). From R7 on they are worked out from
  ``next_fields`` into ``cur_group`` as the job's fields load, over the six
  collision pairs instead of a running union of masks.
- S's adders (C). S had one set of adders for V's held sums and one for the
  accumulators, selected after the fold. From R5 on the registered pick
  selects the adders' inputs, so one set serves both (1,008 fewer cells at
  synthesis). In R8 the pick has five copies, one per source.
- Staging pattern (D, R5 only). ``early_fit`` and ``lead_fit`` joined the
  staging region with their fan-in gates.
- Region repair cells (R7 on). ``flow/scripts/region_buffers.tcl``, below.

Results
-------

Figures are the flow's own, after the placement stage's setup repair
(``3_5_place_dp.log``), at SS with placement parasitics. "Before repair" is
the first line of that repair.

.. list-table::
   :header-rows: 1

   * - trial
     - RTL and flow
     - cells at synthesis
     - before repair
     - after placement
     - TNS
     - worst endpoint after placement
   * - R4c
     - ``a7d7e9a``
     - 89,088
     - -591.0 (``s_inner_csum``)
     - -276.6
     - -61.1 ns
     - ``u_header.early_fit``
   * - R5
     - A, B, C, D
     - 88,080
     - -706.7 (``next_sums``)
     - -241.6
     - -185.2 ns
     - ``u_desc_queue.job_entry_q``
   * - R6
     - A, B, C
     - 88,080
     - -811.9 (``u_cutter/frag_left``)
     - -234.5
     - -131.2 ns
     - ``u_cutter/frag_left``
   * - R7
     - A (from ``next_fields``), B, C, region repair cells
     - 89,168
     - -650.2 (``prep_last_template``)
     - -187.1
     - -102.9 ns
     - ``u_cutter/frag_left``
   * - R8
     - as R7, five pick copies (``39fd648``, ``0ea8122``)
     - 88,555
     - -942.4 (``next_fields``)
     - -234.3
     - -172.8 ns
     - ``u_header.s_tcp_pre``
   * - R9
     - R8 with outlier cells
     - 88,555
     - -746.7 (``next_fields``)
     - -122.1
     - -20.0 ns
     - ``u_header.s_tcp_pre``
   * - R10
     - R9 with the cutter's region sized for its repair cells (``6f01efd``)
     - 88,555
     - -473.9 (``bus_source``)
     - -70.9
     - -4.5 ns
     - ``u_header.bus_patch_word``

``early_fit`` left the worst paths from R5 on (-119.7 ps in R5, -94.5 ps in
R7, against -276.6 ps in R4c).

R5's worst path ran from the header builder's ``plan_hdr_len`` through the
cutter into the descriptor queue's entry registers along a buffer chain that
the resizer had laid through x = 338, 414, 289, 191, 118 and 37 um before
reaching its loads at x = 190 to 270 um, all inside the descriptor queue's
fence (120 ps to 130 ps a stage). The same held for the cutter: its repair
cells had no group, and the fences are exclusive, so legalisation moved them
out along the rows.

``flow/scripts/region_buffers.tcl`` now adds every repair cell whose loads,
through other repair cells, all lie in one group to that group, after the
resizer, after the placement stage's setup repair and after each repair of
the clock tree and global routing stages. Run by hand on R5's placed database
with a second legalisation and no repair, it joined 1,736 cells (882 of them
the cutter's, 144 the descriptor queue's, 707 the contexts'), took the
descriptor queue's endpoints out of the 1,500 worst and moved the placement
from -241.6 to -229.7 ps (TNS -185.2 to -168.7 ns). In R7 the resizer's hook
joined 1,810 cells and the setup repair's 248 more.

In R6 the pick flag of S's adders reached about a hundred select inputs
through a buffer tree of 300 ps (``v_sums_pick[0]`` to the first adder gate
at 404.9 ps), which took back what the single set of adders saved. R8 gives
each of the five sources its own copy.

Outlier cells
-------------

R7's and R8's worst paths were the cutter's planner (``frag_left``,
``pkt_seg_len``, ``plan_mask``) from the descriptor queue's next-job entry,
and the payload SRAMs' control pins in lane groups 2 and 3. Cells on them
stood far from every cell they connect to, and global placement had already
put them there. In R8 the inverter of ``u_desc_queue.cut_q[17]`` stood at
x = 43.0 um, y = 102.1 um in lane group 0, with its driver at x = 258.8 um
and all its loads at x = 180.6 to 238.7 um (twelve in the cutter, one beside
the descriptor queue):

.. code-block:: text

   Startpoint: u_desc_queue.cut_q[17]$_DFF_P_
   place22641/Y (BUFx3)        146.7   x 258.8  y 100.4
   wire24228/Y (BUFx16f)       220.7   x 190.6  y 101.0
   _070542_/Y (INVx1)          314.7   x  43.0  y 102.1
   place21371/Y (BUFx6f)       356.3   x  42.6  y 101.8
   u_cutter/_07416_/Y (INVx1)  493.9   x 181.4  y  43.5
   ...
   u_cutter/frag_left[0]$_DFFE_PP_/D                 slack -112.0

Global placement keeps every cell outside the fences that it is not a
member of, and the centre column is fenced from the descriptor queue's region
along the north edge, through the staging region, down to the cutter's. A
gate between two of those regions therefore has no room near them and was
pushed along the rows. ``flow/scripts/outlier_cells.tcl`` runs after the
staging fence is released and moves every free cell that stands more than
20 um outside the box of the cells it connects to (nets of up to 40 pins) to
their median. In R9 it moved 441 cells, 33,409 um in all, and the placement
stage ended at -122.1 ps and TNS -20.0 ns with 584 failing endpoints, from
-234.3 ps, -172.8 ns and 1,837 in R8. The worst paths are now S's checksum
adders (``s_tcp_pre`` -122.1, ``s_outer_csum`` -105.5 ps), the job
preparation (``next_sums`` -84.9, ``next_fields`` -72.1 ps) and the
planner's ``plan_mask`` (-84.7 ps).

The cutter's region
-------------------

With its repair cells in it (928 cells, 82.4 um2 in R9), the cutter's region
had room for only 109 more instances at its 58%, and ``make check-floorplan``
failed for the ECO's 300 on R8's database. ``cutter_region.tcl`` now sizes
the region for 1,000 repair cells at the cutter's mean cell area as well.
Trial R10 is ``6f01efd`` placed from synthesis. Its region is 157.9 x 9.7 um,
at 46.5% before repair.

What remains
------------

R10 moved 407 outlier cells and joined 1,744 repair cells to their regions
after the resizer. Its placement stage ended at -70.9 ps and TNS -4.5 ns,
with 237 endpoints failing after the repair. Timed again from the database,
332 endpoints fail, 176 of them the bus register's patch words (worst
-70.9 ps), then ``bus_hit`` (-42.1), ``s_tcp_pre`` (-37.2) and
``s_outer_csum`` (-29.9 ps); every other group is within 21 ps. The clock
tree's and global routing's repairs, which follow, have not run on it.

A mutant on the single adder set
--------------------------------

With one set of S adders, sign-off's mutant check drew mutant 28, an inverted
propagate term of the prefix adder in ``s_sums_next``, and every bench run
passed with it (28 of 30 caught). A monitor on the mutated netlist showed
that the term changes the TCP pre-sum's carry into bit 21 only when the
adder's operands propagate in bits 19 and 20 and a carry leaves bit 16. Only
the accumulators' unfolded sums reach those bits, and with a first form of
the new phase (all-ones options on the plain template) only 3 of 854
additions in ``template_change`` did. The new phase of ``template_change`` sends
one-beat jobs, each fetched after a VXLAN job, on templates whose TCP words
are nearly all ones (4 to 40 bytes of options, six jobs with random sequence
numbers on each of the three largest): 18 of 884 additions then propagate in
bits 19 and 20, 11 of them reach the mutated term, and the mutated netlist
fails ``template_change`` at job 154 (a MAC beat with a wrong TCP checksum).
Sign-off's check on ``39fd648`` catches 29 of 30 and 17 of 20 control
mutants, with 2 more proved equivalent.

What was not run
----------------

None of R5 to R10 went past placement, so the clock tree, global and detailed
routing of the restructured RTL have not run. The passage under the counter
SRAM, where trial R3's router left its second pile of markers, was not
changed. ``make random-jobs``, ``make
random-stalls``, ``make header-latency`` (1,840 as listed), ``make
assert-fails``, ``make compare``, ``make eco-bench`` and ``make eco-compare``
passed on the RTL of R8 to R10; the cases were regenerated with the new phase.
