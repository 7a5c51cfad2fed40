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
arrival, and the held-patch step), at the same flow, through placement.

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

What was not run
----------------

Trial R4 was stopped after placement, so the clock tree, global routing and
detailed routing of the mended RTL have not run. Neither R3 nor R4 has had a
sign-off run.
