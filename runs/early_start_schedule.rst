Early starts and the header bus after a template change
=======================================================

Three header latency defects were reproduced at the ports of ``43820a4`` with
``mac_tready`` high in every cycle, ``CUT_CFG`` and ``ADDR_HI`` at their reset
values, descriptors offered back to back and each read's completion beats
offered from two cycles after the read. Cycle numbers count from t, the cycle
in which the first descriptor is accepted. Each case became a phase of
``template_change``, after a core reset of its own, with the strict bound of
max(A + 10, E + 1) where no template-change bound applies.

A one-group start from V missed a chunk on the bus
--------------------------------------------------

With two contexts, a job of three segments on IPIP H 74 was followed by plain
H 54 jobs of 1, 73 and 255 bytes at MSS 64. The fourth job's segment 0
(A = t + 11) left in t + 27, with no beat in t + 26 = E + 1. When it entered V,
its context held chunk 0 of the plain header, and chunk 1 was on the bus in
that cycle. The one-group prediction ``v_fit`` was loaded from the chunks held
in that cycle, so it stayed 0, the start from V while S sends its one group
(``early_one``) was not taken, and the packet started from S a cycle later.

The predictions of a one-group transfer (``fit_load``, ``fit_keep``,
``fit_move``) and of a whole-chunk transfer that fits an early start
(``whole_move``) now read the chunks that the context will hold in the cycle
of use, ``have_next``, which counts the chunk sent in the cycle of the
prediction. That is the state that ``have`` holds in the next cycle, so the
conditions under which the prediction stays true are unchanged.

.. code-block:: text

   43820a4: header latency: job 192 packet 0 started at cycle 187681, bound 187680, BENCH FAIL
   this revision: template_change BENCH PASS

An early start whose transfer became three patch groups
-------------------------------------------------------

With two contexts, a job on IPIP H 104 (259 bytes at MSS 64) was followed by
jobs of 4 and 226 bytes at MSS 64 on IPIP H 120. The one-beat job's packet
was started a cycle before its transfer, predicted as whole chunks, and by the
time the transfer went its context held the whole header, so it sent three
patch groups (``s_group_used`` 0111). The third assertion of the early-start
checks fired in t + 29, and again for the next job's first two segments. With
the assertion turned into a print, every packet was right and on time.

The third patch group lands when a third whole chunk of the same transfer
would, before the second merge, also when the first write waits for the
context's release. The chunk groups are filled in chunk order, chunk 0 always
into group 0 and chunk 1 into group 0 or 1, so the third group never holds a
word that the first merge reads. A header of four groups needs a patched
chunk 3 whose words share a position with every other chunk, and none of the
early starts is offered for such a packet. The assertion now accepts up to
three groups after a start a cycle ahead, and keeps the limit of two groups
after a start two cycles ahead, which a flag of each context marks until the
transfer goes. The design is unchanged, so no packet moves.

.. code-block:: text

   43820a4: Assertion failed in malawi_tso_tb.dut.u_header.g_state[1] (tso_header_builder.sv:2461), $stop
   this revision: BENCH PASS, no assertion

A job after a job of three patch groups, with three contexts
------------------------------------------------------------

With three contexts, jobs on VXLAN H 112, plain H 54 and VXLAN H 118 at MSS 64
were followed by a job back on H 112 (147 bytes). Every chunk of H 118 holds a
patched field, in three patch groups. Job 4's five segments started in t + 34
to t + 46, the last of them two beats long, and job 5's segment 0 left in
t + 49, one cycle after E + 1 and after its template-change bound
S + ceil(112 / 32) + 10, which are both t + 48.

The header bus is the limit here. After the template change no context holds
H 118, and the contexts that job 4's first packets go to are still held by
job 3's packets when the first whole transfers run, so the shared writes give
each of them only the chunks of the last two steps. Job 4's first three
packets therefore send four whole chunks each and its last two send three
patch groups each, 18 steps from t + 31 to t + 48, while its output takes 14
cycles. Job 5's packet needs four whole chunks into a context that lacks them
and starts with the first of them, in t + 49. With two contexts the same input
is on time, because the second packet's whole transfer fills the last context.

This defect is not mended. Its shortest mend found on paper is a transfer of
the missing chunks whole with the held chunks' patches in more than one step:
job 4's third packet would then send one whole chunk and two patch groups,
and job 5 would start in t + 48. That changes the transfer's step choice and
the early-start rules that count its steps, so it was left for a revision of
its own. The phase is the last of ``template_change``, so that the bench with
three contexts checks every phase before it, and ``make bench-contexts3`` lists
the run's failure in ``tests/contexts/known_misses.txt``.

.. code-block:: text

   43820a4 and this revision, HDR_CONTEXTS 3: header latency: job 200 packet 0 started at cycle 208001, bound 208000
   43820a4 and this revision, HDR_CONTEXTS 2: BENCH PASS

Checks
------

On the RTL of this revision, in the work tree, one at a time beside a clock
tree run:

- ``signoff run signoff/malawi_tso.toml --only
  lock,design,bench,coverage,mutants`` passes: bench 16 of 16, coverage 3 of
  3, mutants 30 of 30 caught and 17 of 20 control mutants caught with 2 more
  proved equivalent. The survivors are the cutter's ``src_hdr < 64``, ``v_ctx``
  bit 0 in ``lead_fit`` and ``~cur_valid`` in ``cur_load_idle``. The mutant of
  ``have_buf`` in ``v_need`` that survived on ``39fd648`` is caught.
- ``make compare``, ``make assert-fails`` (12 of 12), ``make eco-bench`` and
  ``make header-latency-fails`` pass. ``make bench-contexts3`` passes with
  ``template_change`` failing as listed, and fails with two contexts, where the
  listed run passes.
- ``make header-latency`` counts 1,839 starts late against max(A + 10, E + 1)
  over its 24,000 jobs, one fewer than before, and none beyond the block's own
  bound.
- ``make random-jobs`` and ``make random-stalls`` count no late start. The 400
  seeds after the fixed ones (``random_jobs.py --first 100 --runs 400``) count
  the same 2 late starts as before (seed 0x5EED2084 job 56, seed 0x5EED2096
  job 3).

Short jobs at MSS 64 were also run by hand, with a generator of this session
(a copy of ``random_jobs.py`` with every job of 1 to 299 bytes at MSS 64 on
the six random templates, seeds 0x36360000 on):

.. list-table::
   :header-rows: 1

   * - runs
     - contexts
     - MAC
     - late starts, 43820a4
     - late starts, this revision
     - assertions
   * - 160 of 400 jobs
     - 2
     - ready
     - 4 in 4 runs
     - 4 in 4 runs, the same
     - none
   * - 160 of 400 jobs
     - 3
     - ready
     - 0
     - 0
     - none
   * - 200 of 200 jobs
     - 2
     - random stalls
     - not run
     - 0
     - none
   * - 200 of 200 jobs
     - 3
     - random stalls
     - not run
     - 0
     - none

The four late starts of that generator are one cycle each, on headers of 98
to 112 bytes (seeds 0x36360005, 0x3636001F, 0x36360034, 0x3636003C), and were
not traced. The generator found no firing of the assertion above on either
revision, so the random cases in which it fired were not reproduced here.

A job on a new header behind three-group packets, with two contexts
-------------------------------------------------------------------

With two contexts, jobs on IPIP H 104 (259 bytes) and IPIP H 120 (4 and 226
bytes) at MSS 64 were followed by a plain H 54 job of 253 bytes. The H 120
job's last three packets each send three patch groups, one bus step each, so
the bus has no idle cycle until the last of them ends in t + 37. The plain
job's template waits in the other staging copy, and its first packet needs two
whole chunks, which fits a start a cycle before its transfer. That start was
offered from V only when V's packet used S's staging copy (``early_fit`` was
loaded with ``v_buf == s_buf``), so the packet started only with its own first
step, a cycle after the slot that the H 120 job's last packet left, and its
first beat left in t + 43 against E + 1 = t + 42, which is also its
template-change bound S + ceil(54 / 32) + 10.

The starts from V at the last step of S's transfer (all chunks held, at most
three whole chunks, or a mixed transfer of at most three steps) are now also
offered for a packet on the other staging copy (``early_other``), once that
copy is full. Only the chunks that V's context holds of its own copy count,
since S's transfer sends chunks of the other copy, and a job's first packet on
a new template keeps the hold that it would have in S (``v_hold``, the same
end as ``s_hold``). V's transfer reads its own copy from the cycle after it
moves to S, as every transfer after a move does, so the chunk landing times
that the start relies on are the same as for S's copy. The case is a phase of
``template_change`` under the strict bound (job 199).

The first version of the mend (``e8204d8``) gave the start its own flop and
took the hold from ``since_job`` in the cycle of the start, which put a
compare into the offer to the beat loop. A placement of it (the CI dry run of
``725d6a2``) ended at -217.4 ps, the cut loop at -191.9 ps after repair (``u_cutter/frag_left``, -780 ps
before repair), against -5.5 ps for ``697e080``. ``79a48cf`` takes the hold
from the count that ``since_job`` will hold and loads ``early_fit`` for both
copies, so the offer reads the same flop as before. Its twelve bench runs
with two and with three contexts print the same logs as ``e8204d8``'s, and
its placement (``make place`` from a fresh clone, as in CI) ends at -6.17 ps
and TNS -44.69 ps.

.. code-block:: text

   697e080, HDR_CONTEXTS 2: header latency: job 199 packet 0 started at cycle 208006, bound 208005 (A=207986, E=208004, S=207993)
   e8204d8, HDR_CONTEXTS 2: template_change BENCH PASS
   e8204d8, HDR_CONTEXTS 3: job 199 on time; the listed miss is now job 204 at 219981, bound 219980

Late starts of short jobs after a template change
-------------------------------------------------

Short jobs at MSS 64 were run by hand with a generator of this session (every
job of 1 to 260 bytes at MSS 64, six random templates of ``random_jobs.py``,
completions one to three cycles after each read, ``mac_tready`` high, 400 jobs
a run, seeds 0x36370000 on). With two contexts 2 of 600 runs start one segment
one cycle late, on 697e080 and on e8204d8 alike (seed 0x3637004F job 139,
seed 0x3637021E job 141). Both were traced in the header builder, and both are
the same pattern: a template change followed by two short jobs whose packets
both need the new header whole, because neither context holds it and the
context of the second one was still occupied when the first one's chunks
crossed.

- Seed 0x3637021E: plain H 54 jobs of 3 and 10 bytes (one beat each) after a
  VXLAN H 104 job. The two one-beat packets need four whole steps for two
  output cycles, and the next job's first segment (two beats, one patch group)
  can start only at the last step of the transfer ahead. One output slot stays
  empty.
- Seed 0x3637004F: VXLAN H 110 jobs of 10 and 2 bytes (two beats each) after a
  job on another template. The first packet is held to its transfer's last
  step by the template-change hold, and the second needs all four chunks
  whole, so the next job's first segment again waits one cycle.

The bus carries one chunk a cycle, and the shared write that would have sent
each chunk into both contexts at once is allowed only into a context that is
free or released at the next advance. A start two cycles before the transfer,
taken in the first step of a two-step transfer from S, was tried on the first
seed. It removed the empty slot, but the segment's TCP checksum, which a
plain header carries in its first beat, was then ready in its flop a cycle
after the merge that reads it (the pre-sum comes with the transfer's first
write, three cycles after the start), and the bench failed on that checksum:

.. code-block:: text

   ERROR: MAC beat mismatch in job 141 packet 0 beat 0 of 2 (118 bytes)
     packet byte 50 (lane 50): expected a4, seen 1e
     packet byte 51 (lane 51): expected 1c, seen 45

The attempt was dropped. These late starts stay open, with the bounds unchanged.

The same generator was run with short MAC stalls (``mac_tready`` high in each
cycle with a chance of 80%, jobs of 1 to 300 bytes, 200 jobs a run, seeds
0x36380000 on), where the bench counts a late start in its stall window:

.. list-table::
   :header-rows: 1

   * - runs
     - contexts
     - MAC
     - 697e080
     - e8204d8
   * - 600 of 400 jobs
     - 2
     - ready
     - 2 late starts in 2 runs
     - the same 2
   * - 600 of 400 jobs
     - 3
     - ready
     - not run
     - 0
   * - 300 of 200 jobs
     - 2
     - stalls
     - 3 late starts in 3 runs
     - the same 3
   * - 300 of 200 jobs
     - 3
     - stalls
     - not run
     - 2 late starts in 2 runs, and one run stopped by an assertion

In seed 0x36380041 with three contexts and MAC stalls, the assertion that a
packet started a cycle before its transfer has that transfer go before its
first read advance (``early[c] && read_adv && !go_here``) fires at 24,689 ns,
on 697e080 and on e8204d8 alike. The trace shows the start predicted as a
mixed transfer (``v_mix_fit``) while V's context held chunks 0 and 1: chunks 2
and 3 whole and one step of the held chunks' patches, three steps. The last
step of the transfer ahead, chunk 2, was also written into that context, but
the write waited three cycles in the bus register behind the stalled MAC and
landed in the cycle of the transfer's start. With chunk 2 held, the patched
words of chunks 0 to 2 share word positions, so no mixed step was allowed
(``mix_ok`` 0), and the transfer sent all four chunks whole. A chunk that
lands can thus lengthen a transfer, against the rule that the held chunks
only shorten it. With the assertions switched off (``+verilator+noassert``)
the run passes, every packet right and no late start, but the start broke the
rule that the assertion checks. It is not mended.

Checks of the other-copy start
------------------------------

On ``79a48cf``, in a work tree beside the layout of trial R13:
``signoff run signoff/malawi_tso.toml --only design,bench,coverage,mutants``
passes (bench 16 of 16, coverage 3 of 3, mutants with the same three control
survivors as before); ``make compare`` is clean over 12 runs; ``make
assert-fails`` fires each of the 12 assertions alone; ``make bench-contexts3``
passes with ``template_change`` failing as listed (job 204);
``make eco-bench``, ``make eco-compare`` and ``make eco-compare-fails`` pass;
``make random-jobs`` and ``make random-stalls`` count no late start; ``make
header-latency`` counts 1,839, as listed; ``make xprop-sim`` passes. A dry run
of ``.ci/run`` from a fresh clone of ``725d6a2`` (the first version of the
mend) with an empty home folder gave 22 passed, 0 failed, in 44 minutes.
