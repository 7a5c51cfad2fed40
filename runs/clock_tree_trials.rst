Clock tree of the restructured RTL: trials R10 and R11
======================================================

Trial R10 (``6f01efd``), the placement that closed the placement stage at
-70.9 ps, was taken through the clock tree and into global routing for the
first time with the restructured header builder. Trial R11 (``73cc96d``) adds
two register changes of the header builder with the same cycle behaviour, and
was placed, taken through the tree and globally routed. Figures marked "own
STA" come from OpenROAD with the functional constraints (``func``,
``scan_en`` held at 0), propagated clocks, 5% OCV on cells and nets at SS and
the placement's parasitics, with the constraints read again after the clocks
were propagated so that the port budgets count from the mean arrival.

R10 through the tree
--------------------

The tree's own balancing measured 171 branches at a mean of 537.0 ps (320.6
to 745.1 ps), set its target at the branch at 90% (665.4 ps) and added 741
pad buffers, which took the mean to 678.6 ps. The latest branches are clock
gates with a tree of their own behind them: the aligner's read groups (745.1,
707.9, 695.0 ps), the staging copies' words (720 to 737 ps) and V's sum
registers (736.4 ps). The trunk runs east from the clock pin, and on the
placement's parasitics its taps arrive at 104 (lane group 0), 179, 295
(centre), 408 and 514 ps (lane group 3). Hold was met after 5,254 hold cells
(+10.6 ps at the flow's corners).

.. code-block:: text

   clock_balance: round 1, 171 branches, mean 537.0 ps, earliest 320.6, latest 745.1
   clock_balance: target 665.4 ps, the mean of the branch at 90% of 171
   clock_balance: round 3, 171 branches, mean 678.6 ps, earliest 650.1, latest 743.0
   clock_balance: 741 pad buffers
   worst slack max -299.77
   worst slack min 10.64

The flow's own worst slack after the tree (-300.0 ps) is not a functional
path. The flow's constraints leave ``scan_en`` free and give it an input delay
from core_clk's mean arrival at a reference register, and the paths from it to
the ``reg_clk`` registers' scan enables fall under the crossing's
``set_max_delay 1000 -ignore_clock_latency``, which then counts the reference
register's clock arrival against the 1,000 ps. Sign-off's modes hold
``scan_en`` by case analysis, so the path exists only in the flow's mode. It
was left as it is, because a change of the flow's constraints changes every
placement.

In ``func``, own STA on the database after the tree failed by 167.2 ps on
``s_tcp_pre``, then ``bus_patch_word`` (-131.3), ``bus_hit`` (-103.4) and
``s_inner_csum`` (-102.8 ps). ``s_tcp_pre`` was launched from V's sum
registers, whose clock gate hangs on lane group 3's tap (root at x = 335 um,
launch clock 886.9 ps), and captured on the centre's tree at 648.5 ps.

Global routing of R10 ended with no overflow after 21 extra rounds, 1,501,569
um of wire. The box under the counter SRAM where trial R3's router piled its
markers (x = 283 to 310 um, y = 30 to 78 um) holds 1,139 of the placement
repair's buffers and 460 of the cutter's cells. Its repair after routing was
stopped once R11 had placed better, so R10 has no timing after routing.

R11: held chunks and sum picks from registers
---------------------------------------------

The worst path of R10's placement ran from ``build_ctx`` through the select
of S's held chunks (``have_here``) into the transfer's chunk choice and the
bus register's patch words, and the next from V's sum picks through two
buffer levels (70 ps) into S's adders. ``have_here`` is now a register loaded
from the context that ``build_ctx`` holds next, and each half of each sum
source has its own pick copy. The lockstep of all twelve bench runs against
the header builder of ``528d28a`` is clean, and sign-off's function checks
pass on it (mutants 30 of 30, control 17 of 20 with 2 proved equivalent).

.. list-table::
   :header-rows: 1

   * - after placement (flow's repair)
     - R10
     - R11
   * - worst slack
     - -70.9 ps
     - -5.5 ps
   * - total negative slack
     - -4,481 ps
     - -88 ps
   * - failing endpoints (own STA of the database, flow's mode)
     - 332
     - 43

R11's 43 failing endpoints are spread over the cutter (``in_fragments``
-5.5 ps, ``frag_left``, ``next_read``, ``cur_seg_len``), ``early_fit``
(-5.1 ps), ``prep_last_template`` (-4.4 ps), the bus register and
``s_tcp_pre`` (-1.1 ps).

Through the tree the balancing target was 643.2 ps, with 664 pad buffers and
a mean of 654.4 ps. The flow's repair after the tree ended at -258.7 ps on the
same ``scan_en`` path as R10 (TNS -3.6 ns, 91 endpoints; R10 -10.8 ns and
1,288), and hold was met after 5,498 hold cells (+12.3 ps). In ``func``, own
STA after the tree fails by 54.7 ps (TNS -7.05 ns, 477 endpoints, hold at SS
-7.6 ps):

.. code-block:: text

   u_header.g_ctx[*].g_chunk[0].g_word[4].part[4]/D        2    -54.7
   u_header.prep_last_template[*]/D                         4    -50.0
   u_writer.u_tree.group_b[*]/D                             1    -47.7
   u_writer.u_tree.held_sum_a[*]/D                          4    -41.8
   u_header.part_outer[*]/D                                 7    -35.1
   u_axis_out.g_lane[*].out_group[64]/D                     1    -34.9

The worst is a long wire, not logic: ``bus_source[68]`` in the centre drives a
context word in lane group 0 through an OA21x2 that carries 55.7 fF (158 ps,
slew 420 ps) and a BUFx2 (334 ps). The capture clock there passes 9 pad
buffers. ``prep_last_template`` loses 248 ps on one buffer with a long load.
The tree's setup skew report names the clock gates: V's gate sits at 381 ps
and is enabled from a register at 679 ps (294 ps of skew).

R11 through global routing
--------------------------

Global routing ended with no overflow after 10 extra rounds, 1,420,450 um of
wire (R10 1,501,569 um). The box under the counter SRAM holds 962 of the
placement repair's buffers after the tree (R10 1,116). The flow's repair
after global routing fixed 469 slew violations and ran the hold repair only,
which left ``u_header.bus_source[5]`` at -12.4 ps against its 20 ps margin
(8 hold cells, -6.2 ps in the flow's final report). Setup is not repaired
there (``TSO_GRT_SETUP_REPAIR`` 0).

On global-route parasitics the trunk is faster than the placement estimate
had it: lane group 3's tap arrives at 306 ps instead of 514 ps. The flow's
report written right after routing, before its repair, reads -280.7 ps and
TNS -135.2 ns, worst on the bus word into a context of lane group 1:

.. code-block:: text

   u_header.bus_hit[13]/QN  812.5   (bus register, launch clock 715.8 ps)
   _086489_/Y (OA21x2_ASAP7_75t_SL)  72.74 fF, slew 318 ps, 1141.8
   wire22909/A  slew 1262.9 ps, 416.2 ps of wire, 1558.1
   wire22909/Y (BUFx12f)  1735.1
   u_header.g_ctx[1].g_chunk[1].g_word[13].part[12]/D  1791.1
   slack -280.67

The mux of the bus word after the bus register drives a long route with no
buffer near it. Design repair ran on this net before the incremental routing
and placement that follow it, so the route that the report reads may not be
the one that repair sized.

R11 with setup repair after global routing
------------------------------------------

The global route's parasitics are far worse than the placement's estimate.
Own STA in ``func`` (SS, 5% OCV) on R11's database after global routing, with
the parasitics of its stored routes, reads -274.2 ps, TNS -148.3 ns and 2,548
failing endpoints, against -54.7 ps and 477 after the tree on placement
parasitics. The flow's setup repair after global routing was off
(``TSO_GRT_SETUP_REPAIR`` 0), set when it took 25 minutes on 2,021 endpoints
of an earlier trial without finishing. The stage was run again on R11's tree
with it on (trial R12): the repair ran 34 minutes at 8 threads and ended with
349 endpoints in its own count, and the hold repair that follows inserted 3
hold cells. 95 repair buffers then joined the template channel and 154 the
cutter's and descriptor queue's regions.

.. list-table::
   :header-rows: 1

   * - after global routing, func, own STA
     - R11 (no setup repair)
     - R12 (setup repair)
   * - worst slack
     - -274.2 ps
     - -231.8 ps
   * - total negative slack
     - -148.3 ns
     - -82.2 ns
   * - failing endpoints
     - 2,548
     - 1,474
   * - hold at SS
     - +24.0 ps
     - +24.0 ps

.. code-block:: text

   R12, worst groups after global routing (func, SS, 5% OCV):
   u_header.part_tcp[*]/D                 18   -231.8
   u_cutter/job_left[*]/D                 16   -205.3
   u_cutter/plan_split[*]/D                7   -197.4
   u_cutter/seg_left[*]/D                 14   -196.4
   u_header.bus_source[*]/D              215   -186.9
   u_buf_b0_g3.u_macro/addr_in[*]          5   -172.7

The setup repair stays on in ``flow/config.mk``. The difference of about
180 ps between the placement's estimate and the global route's parasitics,
spread over the header, the cut loop, the payload buffer's addresses and the
descriptor queue, is the next work: the placement stage closes against an
estimate that routing does not reach. Detailed routing was not started,
because timing is not nearly met.
