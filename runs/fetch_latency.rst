Header latency of a job that fetches its template
=================================================

Two header latency defects remained after the revision of
runs/port_defects.rst. Both were reproduced at the ports of ``071caf7`` with
``mac_tready`` high in every cycle, ``CUT_CFG`` at its reset value and one
completion beat a cycle, and each became a phase of ``template_change`` under
the strict bound of max(A + 10, E + 1).

A job on a new template left no earlier than a + 18
---------------------------------------------------

A descriptor accepted in cycle a (plain H 54, length 64, MSS 64, after a VXLAN
H 104 job) had its read on the port in a + 3. With the completion 4 cycles
after the read (A = a + 7) the first beat left in a + 18 = A + 11, and with it
1 cycle after the read (A = a + 4) in a + 18 = A + 14. The header builder
started the template fetch only when the job reached its prepare stage, in
a + 2, and the fetched words' sums were done in a + 10, so no job that fetched
its template could start its first packet before a + 18.

The fetch now starts in a + 1 from a copy of the template number that the
descriptor queue registers as it takes the descriptor, the quads of each
fetched word go into the accumulators in one cycle, and the sums are done in
a + 8. A packet may enter V before its job's sums, and S takes them from the
accumulators as they finish. Both phases now leave at A + 10.

.. code-block:: text

   071caf7, template_change: job 134 starts at 130991 against a bound of 130990 (A + 11), BENCH FAIL
   071caf7, without job 134:  job 136 starts at A + 14, BENCH FAIL
   0a7addc and later:         BENCH PASS with HDR_CONTEXTS 2 and 3

A second packet on a new header over 96 bytes started a cycle late
-------------------------------------------------------------------

After a core reset, job 1 on an IPIP template of H 116 (length 558, MSS 555)
and job 2 on one of H 118 (length 143, MSS 64) were accepted in t and t + 1.
Job 2's segment 1, whose payload was accepted in t + 15, left from t + 40,
with ``mac_tready`` high and no beat in t + 39 = E + 1. Its context held only
chunks 1 and 2 of the new header and every chunk held a patched field, so the
packet needed four whole chunks, and such a transfer cannot start a cycle
before itself. A transfer now sends the missing chunks whole and the patched
words of the held chunks in one step of their own, when two or more held
chunks need patches and no two of their words share a position, and the early
start at the previous transfer's last step accepts such a transfer of up to
three steps.

.. code-block:: text

   071caf7: job 138 packet 1 starts at 141204 against a bound of 141203, BENCH FAIL
   4629506: BENCH PASS

Two hazards found while mending were mended too. Behind a stopped MAC, a whole
chunk that waited for another context's release held the packet's own later
steps, and the packet merged a stale chunk (random stall seed 0x5EED207D,
outside the fixed 100, fails so on ``071caf7``), so such a wait is allowed only
on a transfer's last step, or on the step before a last step of chunk 2 or 3.
With three contexts, a shared write waiting for two contexts released in
different cycles never finished (backpressure seed 1), so a released context
no longer holds a write back.

Figures
-------

``make header-latency`` (160 seeds, 24,000 jobs, 72,906 segment starts,
``HDR_CONTEXTS`` 2), against max(A + 10, E + 1) alone:

.. list-table::
   :header-rows: 1

   * - count
     - ``071caf7``
     - ``a7d7e9a``
   * - late starts
     - 9,301
     - 1,840
   * - far, near, far with writes, near with writes
     - 287, 4,317, 307, 4,390
     - 224, 687, 228, 701
   * - late against the block's own bound
     - 2
     - 0
   * - worst
     - 9 cycles (8 jobs)
     - 8 cycles (1 job)

On ``a7d7e9a`` the late starts are 1,837 first packets after a template change
and 3 after a template write, 3,066 cycles in all, and by cycles late 1,064,
489, 174, 79, 23, 7, 3 and 1 for 1 to 8 cycles. Each lies within the block's own bound, which adds S + ceil(H / 32) + 10
(and 2 cycles near a template access). The mends' branch alone counted 1,843,
and merged with the template window access of ``cd71b1d`` it counts 1,840. By hand with ``HDR_CONTEXTS`` 3 on the
mends' branch the count fell from 8,671 to 1,174, none beyond the block's own
bound. 400 more seeds of ``make random-jobs`` run by hand on the mends' branch
start 2 segments one cycle late (seeds 0x5EED2084 and 0x5EED2096), in the same
cycles as on ``071caf7``; they were not traced.

What was not run
----------------

The mended RTL has been placed only (runs/template_read_data.rst), and its
timing there is not yet met. Coverage and mutants pass on ``a7d7e9a`` in
sign-off's function checks.
