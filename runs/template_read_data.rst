Template read data and the header latency mends (trials R3 and R4)
===================================================================

Trial R2 left most of its detailed router's markers where the template SRAM's
pin channel meets the staging region (runs/revised_rtl_layout.rst). Each of
the SRAM's 256 read-data nets had three to seven loads there, and 161 hold
cells stood on them, 92 of those outside the channel's fence. Two changes
followed, both in ``cd71b1d``:

- A template window access now takes the SRAM word into the fetch register in
  its second cycle and answers, or writes the merged word back, from that
  register in its third. Read-data bits 0 to 191 then drive the fetch register
  alone, and bits 192 to 255 also the field decode of a fetch. The register
  port answers a template access one core cycle later, and a fetch still waits
  at most two cycles for it. The bench, ``make compare``, ``make
  random-jobs``, ``make assert-fails``, ``make eco-bench`` and ``make
  reuse-fails`` pass on it.
- ``flow/scripts/channel_buffers.tcl`` also takes the buffers and hold cells on
  the template SRAM's own pin nets into the channel, and it now runs after
  the hold repairs of the clock tree and global routing stages too. On R2's
  global route database it took 161 hold cells, and detailed placement put
  every one of them inside the fence.

Trial R3 is the RTL and flow of ``cd71b1d`` from synthesis, with every stage at
8 threads but detailed routing. Trial R4 is the RTL of ``45739da``, which adds
the two header latency mends (the template fetch from the descriptor's
arrival, and the held-patch step), at the same flow, through placement. Trials
R4b and R4c place two later states of that RTL, restructured for timing.

Synthesis to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - trial R2 (RTL of ``0a56608``)
     - trial R3 (``cd71b1d``)
     - trial R4 (RTL of ``45739da``)
   * - synthesis
     - 87,087 cells, 14,971 registers
     - 87,318 cells, 14,972 registers, 11,197.2 um2, SLVT 10.2%
     - 87,312 cells, 14,882 registers, 11,230.8 um2, SLVT 10.5%
   * - template channel at the floorplan
     - 856 cells, 143.4 um2, 25.6%
     - 620 cells, 130.5 um2, 23.3%
     - 620 cells, 130.2 um2, 23.2%
   * - staging region
     - 102.0 x 59.1 um at 59.6%
     - 102.0 x 59.1 um at 60.2%
     - 102.0 x 59.1 um at 60.7%
   * - placement, flow's mode
     - -74.0 ps, TNS -9.45 ns
     - -42.6 ps, TNS -0.44 ns
     - -418.6 ps, TNS -284.1 ns
   * - clock tree, flow's mode
     - -272.6 ps, TNS -43.3 ns, hold +11.0 ps
     - -304.7 ps, TNS -25.4 ns, hold +15.4 ps
     - not run
   * - global routing
     - 0 overflow after 7 rounds, 1,319,884 um
     - 0 overflow after 13 rounds, 1,424,412 um
     - not run
   * - after its repair, flow's mode
     - -327.8 ps, TNS -103.1 ns, hold -24.8 ps
     - -332.4 ps, TNS -176.0 ns, hold +6.3 ps
     - not run

The flow's mode times ``scan_en`` in one core cycle, and its worst path in R3
after global routing is ``scan_en`` to ``u_reg_cdc.port_write`` (-332.4 ps),
which the ``func`` mode holds at 0. The worst register path in R3 there is
``u_axis_out.in_ready_header`` to ``u_header.s_field_word[18]`` at -376.9 ps,
through a buffer that drives 44 loads with 62 fF and a slew of 786 ps at the
far end, which the global routing stage's design repair did not split.

On R3's global route database 200 of the 256 read-data nets have one load, 26
have two and the rest three to six, and no hold cell stands on any of them
(R2: none with one load, 161 hold cells). The hold repair after global routing
met hold (+6.3 ps, R2 -24.8 ps). Cell area over 2 um columns in the lower half
of the channel and the staging region's west edge (y = 67.8 to 91 um) after
placement, against R2:

.. code-block:: text

   x (um)         182   184   186   188*  190   192   194
   R2 (um2)      17.7  29.8  37.8  37.9  33.0  25.5  32.1
   R3 (um2)      21.6  23.8  27.5  35.4  37.8  31.0  29.4
   (* the channel's fence lies at x = 189.65 um; a full column holds 46.4 um2)

The channel's east half is emptier, and the staging region's west edge a
little fuller, with the read-window mux and the field logic that no longer
hang on the SRAM's pins.

Trial R4's placement
--------------------

The header latency mends passed every functional check, but their control
logic is far slower after placement. On the resized placement (before the
placement stage's timing repair, placement parasitics, ideal clock) the worst
endpoint groups compare with R3 as follows:

.. code-block:: text

   endpoint group              R3 (ps)    R4 (ps)
   u_header.next_sums          -186.6    -1002.7
   u_header.s_tcp_pre          -204.4     -958.1
   u_header.s_inner_csum       -148.4     -890.0
   u_header.next_fields         -75.8     -864.6
   u_header.staging_busy        -72.6     -861.4
   u_header.prep_job_id         -40.7     -842.5
   u_header.next_state         -118.2     -832.9
   u_header.next_buf             +9.4     -827.6
   u_header.dirty          above -100     -770.5
   u_desc_queue.job_entry_q    -185.5     -718.3
   u_tmpl_ram.u_macro/ce_in above -100    -568.7

The placement stage's repair took R4 only to -418.6 ps (R3 -42.6 ps), on
``u_header.s_tcp_pre[2]`` (TNS -284.1 ns), and the run was stopped after
placement. Two paths show the
cause. ``u_header.cur_valid`` reaches ``next_sums`` through the new choice of
the job to prepare, which now includes the descriptor queue's copy of the
arriving template (fenced along the north edge), in 1,938 ps. ``v_sums``
selects, with a fanout of about 100, between the sums held in V and the
accumulators' sums at the head of S's compress, add and fold, in 1,851 ps.
At synthesis, with ideal wires, the same groups lose only about 70 ps
(``s_tcp_pre`` 208 to 138 ps of slack), so the loss comes from long control
nets between the regions and wide selects ahead of deep logic. The RTL must
be restructured for timing, with the same cycle behaviour, before its layout.

Trial R4b: the control restructured for timing
----------------------------------------------

The RTL of ``f887b82`` restructures the mended control with the same cycle
behaviour. The descriptor queue compares the arriving template number, and
those of the two entries that the header builder takes next, with the last
prepared template a cycle ahead and sends registered flags, so the arrival
enters only the last gates of the builder's choice. S works out its checksums
from both V's held sums and the accumulators and chooses after the fold,
under two copies of V's sums flag. The bench, ``make check-cases``, ``make
compare``, ``make random-jobs``, ``make random-stalls``, ``make
header-latency`` (exactly 1,840 late starts, as before) and ``make
assert-fails`` pass on it.

Placed from synthesis at the same flow (trial R4b), it ends the placement
stage at -153.2 ps, TNS -2.45 ns, in the flow's mode. On that database the
worst endpoint groups in ``func`` are ``u_header.s_inner_csum`` at -153.2 ps
(R3 met), ``u_desc_queue.job_entry_q`` at -45.7 ps and the counter SRAM's
address at -33.8 ps (R3 -4.9 ps), and 118 endpoints miss (R3 78). The
``s_inner_csum`` path runs from ``v_inner_len`` through a three-operand sum
written with ``+``, which synthesis mapped as a ripple of about 28 levels.
``a7d7e9a`` takes it through the carry-save adder that the TCP and outer sums
use, with the same result, since the values fit 24 bits.

Synthesis of ``a7d7e9a`` gives 89,088 cells, 14,888 registers and
11,371.8 um2 (SLVT 12.1%), about 1,800 cells more than R4 after the
restructure, which works out S's sums twice (not broken down further). Placed from synthesis (trial R4c), the placement
stage ends at -276.6 ps, TNS -61.1 ns, and 1,202 endpoints miss in ``func``
(R4b 118). The worst is ``u_header.early_fit`` at -276.6 ps, whose last gate
drives 31.9 fF to a register placed far from its logic, and the next are
spread over the header builder's bus and S sums (-108 to -139 ps), the
writer's skid select and the cutter (about -100 ps). The one-line change of
``a7d7e9a`` moved the placement that much, so several of the mended control's
paths still lie close enough to the limit that an ordinary placement variation
decides them. The groups that the restructure of ``f887b82`` left alone
(``early_fit``, ``lead_fit``, ``v_fit`` and the ``have`` flags, whose slack at
synthesis fell by 25 to 60 ps across it, ``early_fit`` from 163 to 126 ps,
for a cause not found) are the next to restructure,
and the mended RTL is not laid out further until its placement is near R3's.

Detailed routing of trial R3
----------------------------

Detailed routing ran at 10 threads, beside R4's placement, with
``DETAILED_ROUTE_END_ITERATION=20`` on the command line, and was stopped in its
twelfth iteration. Violations after each
iteration, with trial R2:

.. code-block:: text

   R3  54614 17086 15685 5265 4052 3534 3292 3022 2887 2675 2126 1905
   R2  47935 14057 13049 4454 3529 3219 3068 2984 2734 2499 2113 1815 1644 1484

The counts are as R2's, but the markers moved. After iteration 5, 1,749 of
3,534 lie in the 5 um columns at x = 185 and 190 um, where the template channel
meets the staging region (R2 3,194 of 3,219), and 1,625 at x = 285 and 290 um,
y = 50 to 75 um (R2 none), in the passage under the counter SRAM through which
the nets from the staging region to lane groups 2 and 3 run. After iteration
10 the split is 1,000 and 1,076 of 2,126:

.. code-block:: text

   markers 2126
   by type Lef58EolKeepOut 978, Short 503, Lef58SpacingEndOfLine 231, Metal Spacing 209, Lef58CutSpacingTable 168, Rect Only 18, Cut Short 17, Recheck 2
   by column 50:3 105:6 185:692 190:308 200:30 205:3 250:1 265:1 275:3 280:25 285:257 290:794 395:3

The box x = 283 to 296 um, y = 48 to 78 um holds 597 of the placement
repair's buffers in R3 against 362 in R2, on the long nets from the staging
region's bus register to the contexts of lane groups 2 and 3: the pile that
trial P3 left at the same place (runs/staging_density.rst). The template read
data change halved the markers at the channel, and the passage under the
counter SRAM, which varies with placement, needs its own fix before the next
full run: for example a region or a fixed row of buffers for those nets in
the passage, sized from the number of nets that cross it.

What was not run
----------------

Trials R4, R4b and R4c stopped after placement, so the clock tree, global
routing and detailed routing of the mended RTL have not run. Trial R3's
detailed routing was stopped in its twelfth iteration (at 40%, 1,903
violations), to free the machine for the landing's checks, so its database
was never written. None of these trials has had a sign-off run.
