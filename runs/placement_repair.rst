Setup repair at placement
=========================

The CI placement of ``73b9490`` missed the placed bound of -50 ps by 280 ps. Its
worst paths ran through single-drive gates on long nets, with slews up to
154 ps at the gate inputs:

.. code-block:: text

   Startpoint: u_header.cur_valid$_SDFFE_PP0P_
   Endpoint: u_header.next_sums[0]$_DFFE_PP_
        1    7.8  139.4   71.6  371.9 ^ _075200_/Y (NAND2x1_ASAP7_75t_R)
        1    8.2  153.6  102.0 1026.3 ^ _109754_/Y (NAND2x1_ASAP7_75t_R)
                                -329.9   slack (VIOLATED)

The placement stage repairs only slew, capacitance and fanout
(``repair_design``), so nothing sized these gates for timing until the clock
tree, where setup repair was switched off. The hook after detailed placement
(``flow/scripts/place_check.tcl``) now repairs setup on placement parasitics
at both corners and legalises again.

Run
---

The detailed placement stage was run again (8 threads) on the resized
placement of the CI clone of ``73b9490``, then ``make place-report`` (4
threads):

.. code-block:: text

   [INFO RSZ-0094] Found 796 endpoints with setup violations.
       final |       9 |     695 |       34 |      0 |    28 |    +0.0% |  -22.590 | ...
   [INFO RSZ-0051] Resized 695 instances: 81 up, 0 up match, 0 down, 614 VT
   Took 470 seconds: repair_timing -repair_tns 100 -setup -verbose
   Timing slow  setup WNS    -40.0 ps, TNS    -1496.9 ps, hold WNS     10.1 ps
   Timing: u_cutter -> u_cutter                                            76      -40.0      -1390.1
   Total          6748631       1934182           28.66%            11 /  4 / 1802

The first attempt ran the repair without the list of cells not to use, which
the detailed placement stage never sets. It moved 32 flops to SLVT scan flops
and still ended at -52.7 ps after legalisation. The hook now sets the list
first, so every flop stays RVT (14,885 ``SDFHx1_ASAP7_75t_R``).

.. list-table:: Placed timing at SS, ideal clocks
   :header-rows: 1

   * - Figure
     - CI placement of ``73b9490``
     - With setup repair at placement
   * - Setup WNS
     - -329.9 ps
     - -40.0 ps
   * - Setup TNS
     - -73.1 ns
     - -1.5 ns
   * - Failing endpoints
     - 796
     - 86
   * - Hold WNS at FF
     - -4.4 ps
     - -4.4 ps
   * - Route estimate overflow (five iterations)
     - 1,751
     - 1,802

The worst placed paths are now inside the cutter, from the job's remaining
length to the planned checksum masks (-40.0 ps, 76 endpoints). The route
estimate barely moved, since the repair resized gates and added only 34
buffers.
