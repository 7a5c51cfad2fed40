Floorplan
=========

The floorplan is derived from the synthesised netlist in the flow's hooks. The
outline takes the synthesised cell area, with every flop counted at the area of
its SDFH scan twin, adds the ten macros and divides by the target utilisation of
52%. The height is the square root of that area over the aspect ratio of 4,
rounded to eight rows (2.16 µm), and the width then holds the area, rounded to a
site. The die adds 2.16 µm on each side.

Outline
-------

The placed run below was synthesised from the RTL as it stood when the run
started. Its outline report reads:

.. code-block:: text

   cell area           10519.8 um2 (12975 flops counted as scan flops)
   macro area          13494.2 um2
   utilisation            52.0 %
   core                427.626 x 108.000 um (aspect 3.96)
   core utilisation      52.00 %
   core area        2.160 2.160 429.786 110.160
   die area         0.000 0.000 431.946 112.320

.. list-table:: Outline against the plan
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Cell area with scan flops (µm²)
     - 7,050
     - 10,520
   * - Core (µm)
     - 397.60 x 99.36
     - 427.63 x 108.00
   * - South band under the payload SRAMs (µm)
     - 15.4
     - 24.0
   * - Lane logic between a group's SRAMs (µm)
     - 43.31
     - 50.83

The larger cell area widens the lane logic and deepens the south band, because
the SRAM columns keep their widths. Every count in these runs moved by a few
percent between runs while the RTL was being written, so this is not the outline
to fix at RTL freeze.

Macros, pins, region, taps and grid
-----------------------------------

The SRAMs are found by master and instance name and placed by ``place_macro``,
upright and flush with the north core edge, bank 0 of each lane group mirrored
(MY) on the west and bank 1 (R0) on the east. Their x positions start on the
next placement site after each column. The 1,427 signal pins are placed on their
edges from ``flow/pin_order.csv`` (727 north, 580 south, 120 west). The cutter's
exclusive region reads:

.. code-block:: text

   cutter cells     4728, 563.2 um2 (mean 0.119 um2)
   region           195.804 41.040 255.744 61.290 um (59.9 x 20.2 um, 1213.8 um2)
   utilisation      46.4 % now, 49.3 % with 300 more instances

The taps are 5,483 ``TAPCELL_ASAP7_75t_R``, 25 µm apart, with row segments
shorter than 14 µm removed. The grid passes ``check_power_grid`` on both nets.

Repair before placement
-----------------------

The floorplan stage of ORFS repairs setup before anything has set the dont-use
list. In the first full run it swapped 53 flops to SLVT, which the scan swap then
carried over:

.. code-block:: text

   Scan swap: 11185 DFFHQNx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_R
   Scan swap: 52 DFFHQNx1_ASAP7_75t_SL -> SDFHx1_ASAP7_75t_SL
   Scan swap: 1 DFFHQNx2_ASAP7_75t_SL -> SDFHx2_ASAP7_75t_SL

The outline hook now sets the dont-use list first, and the list bars the LVT and
SLVT flops, so the later runs swapped only RVT flops (12,975 in the run above).
With ideal clocks and no wires, that repair started an early run at about
-1,200 ps of setup slack at the slow corner and ended near the same figure:

.. code-block:: text

   final |  0 |  2154 |  0 |  0 |  758 |  +0.0% | -1181.992 | -533725.6 | -996561.6 |  2287 | u_header.acc_tcp\[21\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

With the RTL of the placed run it started at -41.6 ps on 62 endpoints and ended
at -22.3 ps on 11, all in the header builder's partial checksums, so the large
misses after placement come from wires, fan-out and spreading rather than from
the logic depth alone.

Not checked
-----------

The outline is not frozen, and the grid's IR drop was not analysed here. The
row-cut rule of 14 µm comes from the closing notes and was not measured on this
kit.
