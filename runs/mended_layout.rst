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
                       setup repair 20 min; hold -10.88 ps
detailed route         2,350 violations after 16 iterations           236 min
final stage            fill, final report, GDS                         6 min
=====================  ==============================================  ==========

Detailed routing
----------------

Iterations 0 to 3 took 13, 15, 11 and 11 minutes at 14 threads, 4 to 10 about
6.5 minutes each, and 11 to 15 from 14 to 40 minutes each, at a peak of
43.4 GB. From the eleventh the count fell by only 4 to 14% an iteration.
Violations after each iteration:

.. code-block:: text

   R13  66843 25454 24436 11132 8732 7905 7101 6412 5892 4919 3659 3140 2712 2618 2466 2350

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

Sign-off
--------

``signoff run signoff/malawi_tso.toml --record --out build/signoff/full`` ran
on the final database from a work tree at ``697e080`` (the layout's RTL), with
signoff/pending still giving trial P3's rows:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
           fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (load_slew31288, wire23231)
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[15]
   FAIL  equiv        5 of 7 items passed
           fail registers: 1 of 14915 registers' next states differ from the synthesised netlist: u_reg_cdc.port_wdata[25]
   FAIL  rtl          3 of 7 items passed
           fail registers: 5191 of 14933 registers' next states differ from the RTL
   OPEN  lvs          6 of 7 items passed
           fail shorts: 155 shorts: VDD to VSS to _000068_ to _000608_, ...
   FAIL  slack        28 of 36 items passed
           fail setup/func/SS: -0.31065 ns, u_header.beat_in_rotate[0]$_SDFFE_PP0P_/QN to u_header.bus_source[104]$_DFF_P_/D; 2891 of 31421 endpoints miss, by 205.9 ns in all
           fail setup/func/TT: -0.004909 ns; 7 of 31421 endpoints miss
           fail hold/func/SS: -0.017274 ns, u_buf_b1_g1.u_macro/rd_out[79] to u_aligner.g_read[1].read_group[79]$_DFF_P_/D; 29 endpoints
           fail hold/func/FF: -0.033304 ns, to u_aligner.g_read[1].read_group[76]$_DFF_P_/SI; 161 endpoints
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 2138 pins over; worst _086848_/A 0.6916 ns (at most 0.32)
   OPEN  gatesim      23 of 24 items passed
           fail final/test=reset_reg: fails from seed2
   OPEN  drc          3 of 15 items passed
   OPEN  routing      3 of 37 items passed
   FAIL  clocks       14 of 17 items passed
           fail slew/func/TT: 85.316 ps (at most 60), u_header.v_tcp_base[11]$_DFF_P_/CLK; 18 of 14915 pins over
   SIGNOFF FAIL malawi_tso (not signed off): 16 passed; failed: equiv, rtl, structure, power, ir, slack, clocks; open: gatesim, routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Placement, size, grid, bench, crossings, design, coverage, mutants,
parasitics, corners, macros, exceptions, constrained, sdc and goals passed.
Power and IR drop, and the port skew of the clocks check, failed only on P3's
rows, which nothing fails under any more, and those rows are removed. The run
wrote runs/signoff.csv.

The loop is a slew repair buffer, ``load_slew31288``, whose input is the net
that drives ``scan_out[15]`` and whose output, through ``wire23231``, drives
the port again: the final netlist holds ``assign scan_out[15] =
\scan_out[15]31272`` beside ``wire23231 (.A(net31271), .Y(scan_out[15]))``.
The net of ``scan_out[15]``, the end of the ``reg_clk`` chain, also feeds
logic inside the block, and ``u_reg_cdc.port_wdata[25]`` reads it, so that
register differs from the synthesised netlist and ``reset_reg`` fails at gate
level. The stage that inserted the buffer was not traced. The 5,191 registers
that the rtl check leaves unproved go with 94 registers of the RTL and 26 of
the netlist that it found no partner for, against one register that differs
between the synthesised and the final netlist. The misses are rows of
signoff/pending; a second sign-off run with them was not made.

What is open
------------

The layout is not clean: 2,350 router violations at the template channel's
edge, setup missed by 310.7 ps at SS, hold by 33.3 ps at FF, no repair after
detailed routing, and the repair buffer that loops through ``scan_out[15]``.
The header builder change of ``79a48cf`` is not in it. The ECO revision was not
laid out on it.
