First sign-off pass
===================

This pass rebuilt the block from an empty build folder on a new machine, with
the flow of ``8add559`` and the RTL of ``73b9490``, through detailed routing
to GDS, and ran the full sign-off on it. It is the first run that reached GDS.
Detailed routing was bounded to seven iterations (``-droute_end_iter 6``), so
the layout still carries the router's violations.

Every stage ran at the Makefile's thread counts (8, and 14 for detailed
routing). Placement, the tree and global routing repeated the earlier runs:

=====================  ======================================  ====================
stage                  figures (flow's own timing)             elapsed
=====================  ======================================  ====================
synthesis              87,891 cells, 14,885 flops              2.5 min
placement              setup -39.97 ps, TNS -1,496.9 ps        25 min
clock tree             setup -82.24 ps, hold +13.61 ps         19 min
global route           670 overflow; setup -165.7 ps, hold     28 min
                       -14.4 ps, TNS -105.9 ns
detailed route         16,221 violations after 7 iterations    111 min, 42 GB
final stage            GDS, DEF, SPEF, netlist                 8 min
=====================  ======================================  ====================

The placement and tree figures equal those of the runs before to the
picosecond. After global routing the hold repair ended 5.7 ps worse than in
runs/first_route.rst (-14.4 against -8.7 ps).

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 76102.
   [INFO DRT-0199]   Number of violations = 34728.
   [INFO DRT-0199]   Number of violations = 35932.
   [INFO DRT-0199]   Number of violations = 22147.
   [INFO DRT-0199]   Number of violations = 19212.
   [INFO DRT-0199]   Number of violations = 17082.
   [INFO DRT-0199]   Number of violations = 16221.
   Short                0   1947    139   1043     27   1222     28    237     12    270      6     12
   eolKeepOut           0   1869      0   1519      0   2543      0    721      0    330      0     21

The report's markers, counted in 20 um squares by a script run by hand (not in
the repository), place the violations. Of the 16,221, 16,206 lie between x = 140
and 240 um, and 8,030 of them between x = 200 and 220 um. Elsewhere the block
routed almost clean (15 markers in all).

.. code-block:: text

   top bins (x0 um, y0 um): count
     200    80  3653
     180    60  2631
     200    60  2269
     160    40  2032
     180    40  1402
   by x column: 60:7 120:1 140:339 160:3755 180:4082 200:8030 220:4 320:3

The routed picture (runs/malawi_tso_routed.png, markers in magenta) shows three
places. The first is a column along the template SRAM's pin edge (x = 205.6 um,
y = 68 to 114 um), where the SRAM's 530 pins, the hold buffers of its inputs
in the 6 um pin band and the west side of the template staging region meet.
The second is below the template SRAM, at the west end of the cutter's region
and the staging strip (x = 170 to 210 um, y = 45 to 70 um). The third is the
south band under the payload SRAM east of lane group 1 (x = 160 to 175 um, y =
0 to 25 um), where the header bus crosses that SRAM column. Global routing's
overflow lies in the same span (x = 140 to 200 um). The cell density, counted
in 10 um squares of the tree's database by another script run by hand, is 95
to 98% in six squares at x = 182 to 222 um, y = 62 to 112 um. So the next
placement must spread the staging logic and the template SRAM's hold buffers
before routing is tried again.

Supplies of the clock tree
--------------------------

The first sign-off run on this database failed its grid check and could not
run the IR analysis:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 68 s
           fail pins: 7368 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_pad_156724976/VDD, ...
   ERROR ir           0 of 1 items passed, 482 s

All 3,684 cells were the clock tree's: the trunk, the taps, the pad buffers and
the tree builder's buffers. The tree stage marks them not to be touched, and
global_connect leaves such cells alone, so the final stage's own global_connect
did not tie them either. A test on the final database showed it: after
``global_connect`` alone 7,368 supply pins were still on no net, and after the
cells were released first, all 470,654 were tied and every grid passed
``check_power_grid``. The tree stage now ties the supplies before it marks the
tree (``622e757``), the final stage ties them with the cells released and
checks them (``58574b1``), and global routing checks them too. The tree
stage's check then stopped its first run, in the trial below:

.. code-block:: text

   Error: cts.tcl, 90 tso_check_supplies: 13182 of 218710 supply pins are not connected to their supply

Setup and hold repair add their buffers after the stage's first
``global_connect``, and in the pass above the final stage's own
``global_connect`` had tied them. The tree and global-route stages now connect
again after repair (``3b08723``). A rerun of the trial's tree stage with that fix was stopped in its setup repair at session end, so the fix has not yet been seen to pass the check. Only the final stage was run again on this routed database (``make do-6_report do-gds`` of
ORFS at the flow of ``58574b1``), because the other two changes rerun the tree
stage. The grid check then passed.

Sign-off
--------

``signoff run signoff/malawi_tso.toml --out build/signoff/full --record`` on
the final database of ``58574b1``:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 68 s
   FAIL  lvs          6 of 7 items passed, 413 s
           fail shorts: 366 shorts: VDD to VSS to _000302_ to _000346_, net15656 to scan_out[12] to u_header.patch[135], ...
   FAIL  electrical   7 of 13 items passed, 465 s
           fail slew/func/SS: 1324 pins over; worst u_header.g_staging[1].g_word[2].word[211]$_DFF_P_/SE 0.5722 ns (at most 0.32), ...
   FAIL  slack        31 of 36 items passed, 473 s
           fail setup/func/SS: -0.2716 ns (at least 0), u_header.v_outer_id[13]$_DFF_P_/QN to u_header.s_outer_csum[5]$_DFFE_PP_/D; 3012 of 31360 endpoints miss, by 224.6 ns in all
           fail hold/func/FF: -0.027908 ns (at least 0), u_writer.g_slot[1].g_gate[1].slot_group[33]$_DFF_P_/QN to u_header.v_inner_id[8]$_DFF_P_/SI; 74 of 31374 endpoints miss, by 0.5924 ns in all
   FAIL  ir           0 of 2 items passed, 826 s
           fail drop/VDD: 15.47 % (at most 2), 108 mV at u_buf_b0_g1.u_macro (105.614, 72.384)
           fail drop/VSS: 15.154 % (at most 2), 106 mV at u_buf_b0_g1.u_macro (105.614, 72.384)
   FAIL  drc          3 of 19 items passed, 862 s
           fail rule/M4.S.2: 451 of 'Min. horizontal spacing between M4 : 40nm' at (214.01, 77.15) in malawi_tso, ...
   OPEN  rtl          5 of 6 items passed, 928 s

Slack by mode and corner, from the same run (ps; TNS is the sum over failing
endpoints):

======  ======  ==========================  ==========================
mode    corner  setup WNS (TNS, endpoints)  hold WNS (TNS, endpoints)
======  ======  ==========================  ==========================
func    SS      -271.6 (-224.6 ns, 3,012)   +5.0
func    TT      +58.8                       -4.1 (-9.3 ps, 3)
func    FF      +135.5                      -27.9 (-592.4 ps, 74)
shift   SS      +696.9                      +5.0
shift   TT      +800.8                      -4.1 (-9.3 ps, 3)
shift   FF      +859.3                      -27.9 (-592.4 ps, 74)
======  ======  ==========================  ==========================

The other figures of the run:

====================  =====================================================
check                 figure
====================  =====================================================
routing               16,105 router violations, 4,455 shorts
drc                   1,073 deck violations in 16 rules
lvs                   366 shorts
ir                    15.47% on VDD, 15.15% on VSS (limit 2%)
power                 77.95 mW at TT on the workload (56.2 mW of it in the
                      SRAMs' views)
clocks                port registers up to 130.1 ps from the mean arrival
                      at SS (limit 50 ps); clock slew 272.8 ps (limit 60)
electrical            1,324 pins over the slew limit at SS, worst 572 ps
passed                lock, design, bench, coverage, mutants, gatesim,
                      size, equiv, structure, crossings, placement,
                      macros, grid, parasitics, corners, power, sdc,
                      constrained, exceptions, goals
====================  =====================================================

Every miss is a row of signoff/pending. The run wrote runs/signoff.csv. A
second run on the same database, with those rows, ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN malawi_tso (not signed off): 21 passed; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The slew misses are the scan-enable pins of the staging and bus registers, in
the crowded span, where the scan-enable net has detoured around the
violations. The drop peaks at the payload SRAM west of lane group 1, whose
supply is reached only through the M4 bars under the M5 straps. The flow's
own analysis in the final report read 9.8% on VDD and 9.5% on VSS, from its
own feed points.

The project's own checks on the same database:

.. code-block:: text

   measure: cells 98898, SLVT 6910 (7.0%, limit 28%)
   measure: utilisation with macros 55.6% (cells and taps 14015.9 um2, macros 13494.2 um2, core 49504.8 um2)
   measure: core_clk registers 14809: insertion mean 851.8 ps, min 798.6, max 1025.2, skew 226.6 ps
   measure: skew between column means 47.0 ps (limit 30 ps)
   measure: port registers 1346: farthest 137.2 ps from the mean arrival
   measure: FAIL skew: column means spread over 47.0 ps
   (fast corner) insertion mean 471.7 ps, skew between column means 46.5 ps, port registers up to 117.8 ps
   PASS scan-sim: 16 chains shift their patterns through, each in exactly its length
   PASS xprop-sim: 9 control outputs known in 400 core_clk and 40 reg_clk cycles after reset

With extracted parasitics the tree's column means lie 47.0 ps apart at SS,
against 27.5 ps on wire estimates, because the centre column's clock wires
detour through the crowded span (its registers arrive up to 1,025 ps). The
measurement stops at the first corner that fails, so the fast corner was
measured by the same script run alone. ``make measure-fails`` first failed
here because its case swapped the kept clock cells, which the database
refuses (ODB-0368). The case now leaves them alone, and it refuses the SLVT
copy (44.0% SLVT) as it must.

The rtl check
-------------

Trials on fresh syntheses of changed RTL, each through the floorplan stage in
a separate work tree and checked with ``signoff run --only rtl`` on that
database (not on the main line):

=============================================================  ================
RTL                                                            not proved
=============================================================  ================
as frozen (``73b9490``)                                        3,493 of 15,026
every register array declared packed, descending               914 of 15,160
the same, and the cutter's ``hoff`` flop (always 1) removed    912 of 15,164
packed, and the always-on field enables no longer registered   6,027 of 14,948
packed, and the flag lanes one bit a word                      5,290 of 14,957
=============================================================  ================

With packed arrays the bench, ``make compare``, coverage and mutants passed.
What is left in the second row is the header builder's bus word (256
``bus_patch_word`` and 16 ``bus_hit`` registers that differ) and what they
feed (512 output and skid registers of ``u_axis_out``), 128 flag-lane
registers and ``bus_flags_at[0]``. Synthesis removes the flops that only
ever load a constant (the enables of the five fields that every header
patches, the even flag lanes and bit 0 of the flag offset), and the check then
compares the RTL from states in which those flops hold the other value.
Removing them from the RTL (the last two rows) made synthesis merge the
``cur_fields`` registers differently, and the check then left them without
partners, so thousands more failed, the ``mac_tvalid`` output among them. The
cause and the fix are in runs/rtl_check.rst.

Staging registers without their gates (trial)
----------------------------------------------

A trial in a separate work tree fenced only the 3,361 staging registers and
left their 12,739 gates to the placer's density target (35.1% of the region
instead of 70.3%). In 10 um squares of the placed database, squares at 60% or
more fell from 50 to 37 and those at 90% or more from 3 to 2, but the hottest
square at the template SRAM's pin edge stayed at 96%. It holds 134 of
placement's repair buffers, 64 hold cells, 41 descriptor entry registers and
36 staging registers, so the descriptor entries and the pin edge's buffers
have to move as well. Setup after placement fell from -40.0 to -137.2 ps, and
the tree's mean insertion rose to 911.6 ps. The trial is not adopted. It
stopped in the tree stage on the supply check above, so it has no global
route.

Not run
-------

Post-route repair of setup, hold and slew was not run. The clock tree, global
routing and the final stage with the supply fix have not been run as one flow,
so the next pass does that from the tree stage.

The hand-off views were written from this database by ``make handoff``, with
``HANDOFF_ODB`` given as the path behind the build link, so that the target
did not rebuild the final stage. The check passed on them:

.. code-block:: text

   PASS liberty: 1427 signal pins in each corner; slow 697 setup, 713 hold and 710 output arcs, longest output 1509.0 ps; fast 697 setup, 713 hold and 710 output arcs, longest output 852.0 ps
   PASS spef: 99718 nets
   PASS gds: top cell malawi_tso, 445.07 x 116.64 um, 240 cells
