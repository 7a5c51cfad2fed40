Layout of the mended RTL (trial R13)
====================================

Trial R13 is the RTL and flow of ``697e080`` (the RTL of ``73cc96d``, with the
setup repair after global routing switched on), built with ``make finish`` from
an empty build folder on a new machine, through detailed routing, the final
stage and GDS, and signed off with ``signoff run signoff/malawi_tso.toml
--record``. It carries the mends of the RTL revision (the read address carry,
descriptors and templates outside the ranges, the abandoned register access,
the stage advances behind a MAC stall and the template fetch at the
descriptor's arrival), and not the header builder change of ``79a48cf``.

Detailed routing was bounded to sixteen iterations
(``DETAILED_ROUTE_END_ITERATION=15`` on the command line), so that a routed
database could reach sign-off in the time left. Every other stage ran at the
Makefile's thread counts (8, and 14 for detailed routing).

Stages
------

Placement, the tree and global routing repeated trials R11 and R12 exactly
(runs/clock_tree_trials.rst): the same figures at every stage, on another
machine.

=====================  ==============================================  ==========
stage                  figures (flow's own report)                     elapsed
=====================  ==============================================  ==========
synthesis              88,387 cells, 14,916 flops                      2 min
floorplan              outline, macros, regions, taps, grid            6 min
placement              setup -5.51 ps, TNS -88.13 ps                   14 min
clock tree             664 pad buffers, 5,498 hold cells               16 min
global route           0 overflow after extra rounds, 1,420,450 um;    56 min
                       setup repair 20 min, hold -10.9 ps at FF
detailed route         ROUTE_FIGURES
final stage            FINAL_FIGURES
=====================  ==============================================  ==========

Detailed routing
----------------

Iterations 0 to 3 took 13, 15, 11 and 11 minutes at 14 threads, 4 to 10 about
6.5 minutes each, and 11 and 12 about 14 minutes each, at a peak of 43.4 GB.
Violations after each iteration:

.. code-block:: text

   R13  66843 25454 24436 11132 8732 7905 7101 6412 5892 4919 3659 3140 2712 DRT_TAIL

The report after iteration 5 (``make markers``) puts 5,860 of its 7,905
markers in the 20 um column at x = 180 um and 1,538 at x = 200 um, where the
template SRAM's pin channel meets the staging region, and 309 at x = 280 um,
the passage under the counter SRAM that trial R3 crowded (runs/template_read_data.rst).

.. code-block:: text

   markers 7905
   by type Lef58EolKeepOut 3543, Short 2155, Lef58SpacingEndOfLine 750, Metal Spacing 664, Lef58CutSpacingTable 600, Cut Short 97, Recheck 71, Rect Only 24, Corner Spacing 1
   by layer M1 3, M2 2288, M3 1937, M4 2233, M5 520, M6 192, M7 35, V2 64, V3 360, V4 235, V5 23, V6 15
   worst 5 um bins: (185, 75) 947, (185, 70) 703, (185, 45) 532, (210, 105) 429, (190, 70) 368

In 5 um columns, 5,233 lie at x = 185 and 190 um and 303 at x = 285 and
290 um. Trial R3, the RTL before the header latency mends, had 3,534 markers
after iteration 5, 1,749 of them at x = 185 and 190 um and 1,625 at x = 285
and 290 um, so the mended RTL has three times as many at the channel's edge
and a fifth as many in the passage. The markers were not traced to their
nets.
