Global-route stage to the end and sign-off on the tree's netlist
================================================================

These runs took the tree of ``35692ff`` (the CI placement of ``c74e837``)
through the global-route stage with its overflow handed to detailed routing
(runs/global_route.rst), and ran sign-off's logic and gate-level checks on the
tree's netlist while routing was being mended.

Clean checkout through global routing
-------------------------------------

``make signoff`` ran from a fresh clone of ``722aeed`` with an empty home
folder and the locked files beside it (8 threads). Its placed database is
bit-identical to the one in the working tree, and its global routing ended
exactly as that of runs/global_route.rst:

.. code-block:: text

   M2              981710        411152           41.88%             1 /  0 / 33
   M4             1137783        474722           41.72%             1 /  0 / 49
   M6             1141428        467777           40.98%             2 /  0 / 59
   Total          6887659       2110002           30.63%             5 /  0 / 142
   [INFO GRT-0303] Global routing runtime = 00:43:35

Both that run and the working tree's then stopped in the stage's Tcl after
routing, which saved no database:

.. code-block:: text

   Repair antennas...
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
   [INFO ANT-0002] Found 0 net violations.
   Estimate parasitics...
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The antenna repair found nothing to repair and has no diode to insert on this
kit, yet the global routes were gone after it. It is now skipped in this stage
(``SKIP_ANTENNA_REPAIR``, ``9e304a1``); antennas are still checked after
detailed routing. The next run passed that point and stopped in the project's
own repair after global routing:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_aligner.g_read\[0\].u_read_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net19469

The clock tree stage keeps every driver of a clock net from repair, clock gates
included, and a kept gate's enable pin cannot take a buffer. The hook now
releases the clock gates before its design repair (``grt_repair.tcl``).

Each of these stops cost a global routing of about 45 minutes, because the
stage writes no database until its end.

Sign-off on the tree's netlist
------------------------------

With the tree's database in place of the final one (a copy of the
configuration, not committed), ``signoff run --only
gatesim,equiv,rtl,structure,crossings`` gave:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": dma_cpl_last, dma_desc_data[126], dma_desc_data[127]
   PASS  equiv        6 of 6 items passed
   FAIL  crossings    1 of 3 items passed
           fail synchroniser/reg_req: reg_req to u_reg_cdc.port_req: stage 1 of 2 (u_reg_cdc.port_req) must feed one flip-flop of its own clock and nothing else
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL
   FAIL  rtl          5 of 6 items passed
           fail registers: 3493 of 15026 registers' next states differ from the RTL: u_header.bus_hit[0], ...

- gatesim: every run on the clock-tree netlist stopped at 2 ns with
  ``ERROR: scan_out is 547e, not 0``. The bench required ``scan_out`` to be 0,
  which only the RTL holds; in the netlist it is the last flop of each chain.
  The interface now says that its value is not defined while ``scan_en`` is
  low, and the bench checks only that it is known.
- crossings: the configuration named the ``reg_req`` pin as the synchroniser's
  source, but ``reg_req`` is registered on ``reg_clk`` first. The entries now
  name the registered request and the done flag as synchronised, and the
  address, write flag, write data and read data as qualified by them.
- structure: ``dma_cpl_last`` and the two reserved descriptor bits are unread,
  as the interface allows. They are listed with that reason.

After these changes the same run gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 26 s
   PASS  crossings    5 of 5 items passed, 51 s
   PASS  gatesim      24 of 24 items passed, 197 s

and ``signoff run --only lock,design,bench,coverage,mutants`` still passed
(bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with the three known control
survivors).

The rtl check still fails. Of the registers that it does not prove, 276 differ
(``u_header.bus_hit``, ``bus_patch_word``, ``bus_source`` and their
neighbours), 3,217 are unmatched (the output and skid registers of
``u_axis_out`` and the header contexts' words, among others), 14 are
undecided, and 434 exist on one side only (``u_header.flags_lane``: 256 in
the RTL against 128 in the netlist, and the per-context arrays ``bus_write``,
``have`` and ``have_fill_q`` under other names). The differing registers sit
next to the unmatched ones. Since the synthesised and the tree's netlists pass
every bench run and are proved equal, a fault in synthesis is not likely, but
it is not excluded either, and the cause is not traced. The check stands in
signoff/pending with its figure.

The run with both changes
-------------------------

With the antenna repair skipped and the clock gates released (``fe68c86`` and
later, 8 threads), the stage ended its global routing at the same 142 of
overflow (2,719 s) and went on into its repair on global-route parasitics:

.. code-block:: text

   Took 625 seconds: repair_design -verbose
   [INFO RSZ-0094] Found 2276 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -351.790 |   -37449.9 |  -182064.2 |   2276 | u_header.bus_patch_word\[76\]$_DFF_P_/D
       final |      15 |    1256 |      119 |     10 |    85 |    +0.1% | -282.516 |   -27306.1 |  -138516.7 |   2160 | u_cutter/pkt_outer_payload\[3\]$_DFFE_PP_/D
   Took 1751 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -setup -verbose
   [INFO RSZ-0046] Found 1201 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -178.898 | -27800.242 | u_aligner.g_read[0].prev_group[84]$_DFF_P_/SI
         810 |     140 |      62 |            0 |    +0.3% | -81.850 | -1981.976 | u_aligner.g_read[0].prev_group[44]$_DFF_P_/D

Setup repair started at -351.8 ps on 2,276 endpoints and gave up at -282.5 ps
after 1,751 s. Hold repair then started at -178.9 ps on 1,201 endpoints, on
the aligner's read registers of lane group 0, against +13.6 ps after the tree
on placement parasitics, and had reached -81.9 ps after 810 iterations when
this session's runs ended. An earlier version of this record took the hold
figures for setup. The stage has not written its database, and detailed
routing, GDS and the full sign-off are not run.

A trial of the same hook on a global routing with no extra iterations (flow
variant ``gt``, 4 threads) passed the whole repair (793 s) and ended at
-88.0 ps of setup, +18.9 ps of hold and -5.98 ns of TNS. Detailed routing of
that trial, started only to see how the router copes (12 threads), had 101,226
violations after its first pass and 52,111 after the next, and was then
stopped. It says nothing of the committed flow, whose global routing has
far less overflow.
