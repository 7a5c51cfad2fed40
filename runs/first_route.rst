First routed pass
=================

These runs took the tree of ``35692ff`` (the CI placement of ``c74e837``, RTL
of ``73b9490``) through global and detailed routing to GDS, and ran the full
sign-off on the result. Every stage ran in the working tree at the thread
counts of the Makefile (8, and 14 for detailed routing).

Global routing: rounds of rip-up against repair
-----------------------------------------------

With sixty rounds of rip-up (``-congestion_iterations 30``, which the router
runs twice) global routing ended at 142 of overflow after 53 minutes, as
before. The repair on global-route parasitics then met far worse timing than
the tree had left (-82.2 ps setup, +13.6 ps hold on placement parasitics):

.. code-block:: text

   Total          6887659       2110002           30.63%             5 /  0 / 142
   [INFO GRT-0303] Global routing runtime = 00:52:32
   [INFO RSZ-0094] Found 2293 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -376.315 |   -41025.7 |  -173477.8 |   2293 | u_writer.u_tree.beat_sum_a\[7\]$_DFFE_PP_/D
        270* |       1 |     130 |       18 |      0 |    23 |    +0.0% | -277.077 |   -36136.6 |  -168498.0 |   2293 | u_cutter/frag_left\[8\]$_DFFE_PP_

The previous session's run of the same stage (runs/route_stage.rst) had spent
1,751 s on setup repair for -351.8 to -282.5 ps and then started hold repair
at -178.9 ps on 1,201 endpoints. The rounds of rip-up move nets, clock nets
among them, onto detours, and neither repair can undo a detour. The first run
of this pass was stopped after 15 minutes of setup repair, and the setting
was changed.

With five rounds (``db200a2``) global routing took 4.5 minutes and left 670
of overflow, 453 of it on M6:

.. code-block:: text

   M2              981710        413087           42.08%             2 /  0 / 67
   M4             1137783        473150           41.59%             2 /  0 / 146
   M6             1141428        466855           40.90%             2 /  0 / 453
   Total          6887659       2065706           29.99%             7 /  2 / 670
   Took 72 seconds: repair_design -verbose
   [INFO RSZ-0094] Found 2021 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -156.658 |   -21044.1 |   -98417.8 |   2021 | u_header.bus_patch_word\[89\]$_DFF_P_/D
       3063* |      12 |    1296 |      299 |     19 |   243 |    +0.2% | -105.702 |   -13544.7 |   -45046.5 |   2021 | u_header.bus_patch_word\[89\]$_DFF_P_/D

Setup started at -156.7 ps instead of -376.3, and design repair needed 72 s
instead of 672. Setup repair was still in its first phase after 25 minutes,
so it was stopped, and the stage now repairs only design rules and hold
(``TSO_GRT_SETUP_REPAIR = 0``). Setup is left to a repair on the routed
database. Detailed routing is bounded to 20 iterations, and its antenna
repair is skipped, since the kit has no diode to insert.

=============  ========  ==============  ==============  ====================
rounds         overflow  global routing  design repair   setup before repair
=============  ========  ==============  ==============  ====================
60             142       52.5 min        672 s           -376.3 ps
5              670       4.5 min         72 s            -156.7 ps
=============  ========  ==============  ==============  ====================

The stage as committed (``6666a3b``) ran in 1,644 s: pin access 300 s, global
routing 248 s to the same 670 of overflow, design repair 95 s (57 slew
violations) and hold repair 648 s, from -76.3 ps on 890 endpoints (descriptor
entry registers) to the 20 ps margin on all but a few:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -172.66
   worst slack min -8.70
   tns max -102801.70

Detailed routing
----------------

Detailed routing (14 threads) took 40 GB at its peak, of the machine's 47, and
about a quarter of an hour an iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 76371.
   [INFO DRT-0267] cpu time = 03:35:04, elapsed time = 00:16:45, memory = 35929.41 (MB), peak = 38605.77 (MB)
   [INFO DRT-0199]   Number of violations = 35353.
   [INFO DRT-0199]   Number of violations = 36002.
   [INFO DRT-0199]   Number of violations = 22004.
   [INFO DRT-0267] cpu time = 03:03:16, elapsed time = 00:19:33, memory = 35058.21 (MB), peak = 42981.66 (MB)

After the fourth iteration the violations were spread over every layer, most
of them end-of-line keep-outs and shorts on M2 to M4, with only 1,209 on M6
where the global-route overflow lies:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2297    142   1232     59   1654     51    307     10    337     11     15
   eolKeepOut           0   2757      0   2113      0   3630      0    970      0    384      0     30

At that rate the 20 iterations would have taken about five hours more, longer
than was left, so the run was stopped after the fourth, and no routed
database, GDS or parasitics were written. M7 carried 25 mm of the 1,217 mm of
wire and M5 128 mm, so the vertical layers above M3 are nearly free while M2
to M4 are crowded. The violations on the lower layers point to the cell
density in the dense regions (the cutter's and the template staging regions,
and the hold buffers at the SRAM pin edges) as much as to the column crossing,
which the layout of the violation markers has to confirm. A count of cell
area in 10 um squares of the global-route database (a script run by hand, not
in the repository) supports it. Over the free area the block is 52% full on
average, but seven squares are 89 to 98% full, all inside the template
staging region (x 210 to 270 um, y 60 to 110 um), which is sized for 72%:

.. code-block:: text

   bin 21,6     density 0.98 cells 97.5 free 100.0
   bin 26,9     density 0.95 cells 94.9 free 100.0
   bin 26,8     density 0.94 cells 93.8 free 100.0
   bin 21,10    density 0.92 cells 92.5 free 100.0
   density 0.8: 5 bins
   density 0.9: 6 bins

The repair after the tree and after global routing adds its buffers there
without regard to the region's budget. That and the column crossing are the
next work, with the detailed-routing report written at an earlier iteration to
place the violations.

Checks on the global-route netlist
----------------------------------

With the global-route database in place of the final one (a copy of the
configuration, not committed), ``signoff run --only
size,gatesim,equiv,rtl,structure,crossings`` gave:

.. code-block:: text

   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  crossings    5 of 5 items passed, 105 s
   PASS  gatesim      24 of 24 items passed, 272 s
   FAIL  rtl          5 of 6 items passed, 344 s
           fail registers: 3493 of 15026 registers' next states differ from the RTL: u_header.bus_hit[0], ...

The rtl check fails as on the tree's netlist. Its cause was traced in trials on
the tree's netlist. Sign-off reads the RTL without ``--no-implicit-memories``,
so it takes an unpacked array such as ``logic [3:0] have [N]`` as separate
words, and names their bits ``have[0][2]``. The flow reads it as one vector in
which context 0 holds the top bits, so the netlist's flops are ``have[4]`` to
``have[7]`` for context 0. Those registers stay unmatched, and a one-bit array
such as ``have_buf [N]`` gets the same names on both sides for different
contexts, so its registers are compared with the other context's. With
``have``, ``have_fill_q``, ``bus_write``, ``flags_lane`` and ``have_buf``
declared packed in context order (``logic [0:N-1][3:0] have``), which keeps the
flow's names, the check left 916 registers not proved, and the bench still
passed. The rest are the patch bus registers, compared across fields through
``v_field_on`` and ``s_field_on`` in the same way, 128 flag-lane registers that
synthesis removed as constant (the flag offset is always odd), and the output
and skid registers behind them. Declaring the two field arrays packed as well
made the check match far fewer registers (6,084 not proved), which is not
understood. The change is an RTL change after the freeze and needs a new
netlist and layout, so it is not on the main line yet.

``make scan-sim`` on the global-route netlist, with the chains of the tree:

.. code-block:: text

   scan-sim: 16 chains, longest 987 flops, 2102 shift cycles on each clock
   PASS scan-sim: 16 chains shift their patterns through, each in exactly its length
   scan-sim: ran in 672 s

``make measure`` on the same database (wire estimates, no parasitics) gave
98,898 cells, 7.0% SLVT, 55.6% utilisation with macros, 27.5 ps between
column means at SS (16.1 at FF), and port registers up to 72.8 ps from the
mean arrival at SS (74.0 at FF).

Not run
-------

Detailed routing did not end, so the final database, GDS, SPEF, the full
sign-off (timing in both modes and at both corners, power, IR drop, DRC, LVS,
antennas) and the routed picture do not exist for this pass.
