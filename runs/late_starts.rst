Late header starts after a template change
==========================================

Every bench run met the header latency bound, max(A + 10, E + 1) with the
template-change bound for a job's first segment, but random mixed-template jobs
had found segments that started one or two cycles late after a template
change. These runs put such a generator into the repository as ``make
random-jobs`` and took the count down in six steps of the header builder,
from 550 to 0. Each count below is over the same 100 fixed seeds of 180 jobs (18,000 jobs,
87,374 segment starts), at full rate with ``mac_tready`` high.

Cause
-----

After a template change neither context holds the new header. The first
packet on it sent its whole chunks into one context and was offered to the
output as its transfer started. The second packet goes to the other context,
which lacks the header as well, and its transfer could start only after the
first one's last chunk, because the bus carries one chunk a cycle. With a
header over 96 bytes each transfer takes four cycles, so two-beat and
three-beat packets outran the bus. The bench's count mode shows the pattern,
here on the first of the cases now in ``template_change`` (Geneve H 112 after
plain H 60), with the header builder of ``8285cb5``:

.. code-block:: text

   late start: job 97 packet 1 started at cycle 60499, 1 past bound 60498 (A=60483, E=60497, S=-1)
   late start: job 100 packet 0 started at cycle 60554, 1 past bound 60553 (A=60541, E=60552, S=-1)
   late start: job 103 packet 0 started at cycle 60608, 1 past bound 60607 (A=60594, E=60606, S=-1)

In nearly every late start the packet before it was the first packet of a job
on a new template, and that packet's own bound, S + ceil(H / 32) + 10, lay six
or more cycles after its start.

Fix
---

- ``5fb0a6a`` offers a job's first packet on a new template number to the
  output only in the last step of its transfer, so that the next packet's
  transfer has started when its turn comes. The hold ends in time for the
  template-change bound. The same commit counts the chunk that S's last whole
  step writes into V's free context as held, which lets V's packet start a
  cycle ahead of its patch groups.
- ``96bd972`` times the hold from the start of the previous job's first
  packet, which the builder's records now mark. Timed from that packet's entry
  to V, the hold often ended early, because packets can wait in V and S for
  their payload.
- ``457acf4`` lets the packet in V start a cycle ahead of its transfer of up to
  two patch groups also when its context's previous packet is not yet
  released. That packet started two packets earlier, so its release comes
  within two advances of the start and both groups land before the merges.

Two trials were not kept. A hold only while the next packet on the same
staging copy was already in V counted 860, because that packet often reaches
V a cycle after the first one's transfer starts, and a job that kept the
template without a load kept the mark of the job before it. Counting the held
chunk alone gave 503.

.. list-table:: ``make random-jobs``, late starts over 18,000 jobs
   :header-rows: 1

   * - Header builder
     - Late starts
     - Headers of up to 96 bytes
     - Headers over 96 bytes
   * - ``8285cb5``
     - 550
     - 10
     - 540
   * - ``5fb0a6a``
     - 94
     - 3
     - 91
   * - ``96bd972``
     - 17
     - 2
     - 15
   * - ``457acf4``
     - 6
     - 0
     - 6
   * - ``10b06e9``
     - 3
     - 0
     - 3
   * - ``c8b6450``
     - 1
     - 0
     - 1
   * - ``86e3d9c``
     - 0
     - 0
     - 0

The smallest late cases, reduced from the random runs by hand-run scripts that
are not committed, are now the last phases of ``template_change``: three from
``715edbb`` and five from ``3d6feb8`` (below). Each starts a packet one cycle
late with the header builder that came before its fix and passes now.

The last six
------------

The six late starts that ``457acf4`` left were traced cycle by cycle in the
random runs, with a probe bound into the header builder that printed its
stage, bus and context state. Each is the first packet of a job that keeps the
template of the job before it, shortly after a change to a header over 96
bytes. The bench's count mode with the header builder of ``509bac7`` reports
them as follows:

.. code-block:: text

   late start: job 24 packet 0 started at cycle 24261, 1 past bound 24260 (A=24241, E=24259, S=-1)
   late start: job 20 packet 0 started at cycle 24000, 1 past bound 23999 (A=23985, E=23998, S=-1)
   late start: job 27 packet 0 started at cycle 24738, 1 past bound 24737 (A=24718, E=24736, S=-1)
   late start: job 137 packet 0 started at cycle 26584, 1 past bound 26583 (A=26572, E=26582, S=-1)
   late start: job 28 packet 0 started at cycle 24475, 1 past bound 24474 (A=24455, E=24473, S=-1)
   late start: job 19 packet 0 started at cycle 23692, 1 past bound 23691 (A=23672, E=23690, S=-1)

In the first three the first packet on the new header sends four whole chunks,
the last of which holds no patched field. The second packet's context is
released in the cycle after that last chunk is sent, and the chunk went only
into the first packet's context, because a whole chunk was also written only
into contexts free in that cycle. The second packet then needed four whole
chunks between its context's release and its second merge, one cycle more
than there was. ``10b06e9`` writes a whole chunk also into a context released
at the next advance, and the write waits in the bus register for the release
as a hand-over's write does. The last chunk then counts as held for the
packet in V, which starts a cycle before its transfer of the other three. The
check for that start had also refused packets with two patch groups, which
do not matter when the chunks cross whole, so the same commit drops that
condition from the start and from its assertion.

In the next two the packet in V holds its whole header in its context and
sends one or two patch groups, but S's transfer of four whole chunks still has
two steps to go when the packet's start is due. ``c8b6450`` lets the beat loop
start it then, two cycles before its transfer, when S's own context waits for
no release and a second patch group carries no word of chunks 0 and 1. The
packet is marked for one cycle and then counts as started early, so its
transfer goes by the next advance, its payload sum waits for the release as
before, and its move from V to S passes the offer on to the packet behind it.

The sixth is of the kind that was worked by hand on the earlier count (see
"What remains"): both packets need four whole chunks, every chunk holds a patched field, and seven bus cycles lie between
the first context's release and the second packet's last merge. It is left
open (below).

.. list-table:: Random late starts fixed by ``10b06e9`` and ``c8b6450``
   :header-rows: 1

   * - Seed
     - Late job
     - Headers (bytes)
     - Fixed by
   * - ``0x5eed2018``
     - 24
     - VXLAN 112, then plain 104
     - ``10b06e9``
   * - ``0x5eed201b``
     - 20
     - plain 76, then VXLAN 104
     - ``10b06e9``
   * - ``0x5eed2055``
     - 27
     - IPIP 78, then VXLAN 118
     - ``10b06e9``
   * - ``0x5eed2011``
     - 137
     - VXLAN 116, then VXLAN 114
     - ``c8b6450``
   * - ``0x5eed204b``
     - 28
     - IPIP 88, then Geneve 112
     - ``c8b6450``
   * - ``0x5eed2043``
     - 19
     - IPIP 100, then Geneve 112
     - open

Each of the five was reduced to the last two to four jobs before the late one
and the late job itself, on the same templates, and these are the five new
phases at the end of ``template_change``. With the bench's count mode, the
header builder of ``509bac7`` starts one packet one cycle late in each phase
(jobs 106, 109, 112, 117 and 121 of the run), and the builder of ``c8b6450``
starts none.

The last one
------------

The one late start that ``c8b6450`` left (seed ``0x5eed2043``, job 19) reduces
to three jobs: IPIP H 100 at MSS 64 with 3,608 bytes, then Geneve H 112 jobs
of 14 bytes at MSS 3,742 and 25 bytes at MSS 1,460. The previous job started
long before, so the first packet on the new header has only E + 1 and cannot
wait. Every chunk of the Geneve header holds a patched field, so no chunk can
cross once for both contexts, and the two headers need eight bus cycles where
the releases and merges leave seven. With a probe bound into the header
builder the first packet's context is released at cycle 8704, its transfer
runs from 8703 to 8706 (chunks 3, 0, 1, 2), the second transfer from 8707 to
8710, and the second packet starts at 8707 where 8706 was due.

The IPIP packets have headers of two beats, and the first header beat reads
only chunks 0 and 1. ``86e3d9c`` opens that half of a context as the first
header beat leaves the merge stage. A transfer of whole chunks that needs
chunk 0 or 1 and chunk 2 or 3 may start one advance earlier, when that beat is
in the rotation stage and the last header beat is in the read stage. It sends
chunks 0 and 1 first, and its writes into chunks 2 and 3 wait in the bus
register for the release, as a hand-over's do. Because the first write then
lands before the release, the TCP pre-sum and flags byte of the context are
written at the release instead (``pre_late``), and the transfer must have an
upper chunk to send, so that no later transfer reloads the bus register
before then. The start is not offered to the beat loop, which finds the
packet ready from the next cycle, so ``ctx_ok`` is unchanged. In the same
case the first transfer now runs from 8702 (chunks 0, 1, 3, 2), the second
from 8706, and the second packet starts at 8706, with the header builders of
``86e3d9c`` and ``578cf02`` alike. The probe is not committed.

The new terms are flops or one gate from flops, except that the release of
the lower half joins ``beat_adv`` at the same depth as the release of the
whole context in the bus hold and the contexts' write enables. The flops added
are the beat-in-stage flags of each context (6), the open lower halves (2),
the marks of the late pre-sum (2), of a transfer into the lower half
(``xfer_lower``) and of a bus write into it (``bus_lower``).

The case is the new last phase of ``template_change``, which the header
builder of ``f45e8f7`` starts one cycle late (job 128 of the run) and that of
``86e3d9c`` on time:

.. code-block:: text

   [123654.0 ns] ERROR: header latency: job 128 packet 0 started at cycle 123653, bound 123652 (A=123633, E=123651, S=-1)

Refetch under stalls
--------------------

The hand-run check under random stalls had not been repeated since
``457acf4``. ``random_jobs.py --stalls``, added in ``f45e8f7``, holds
``mac_tready`` and ``dma_rd_ready`` high 70% of the time, delays completions
by 6 to 30 cycles with gaps between beats, and turns the latency check off.
Over the 100 fixed seeds the header builder of ``f39b7cd`` (that of
``c8b6450``) failed 14 runs, each with a wrong chunk in the second beat of
a packet's header:

.. code-block:: text

   [26262.0 ns] ERROR: MAC beat mismatch in job 55 packet 0 beat 1 of 3 (162 bytes): tkeep ffffffffffffffff/ffffffffffffffff tlast 0/0 tuser 0/0 (expected/seen)
   FAIL random: bench failed in 14 runs: random_5eed2009 random_5eed200a random_5eed2019 ...

``10b06e9`` fails the same way on seed ``0x5eed202f`` and ``509bac7`` passes.
Traced there, a transfer of four whole chunks shares chunk 2 with the next
context, whose release a stalled MAC delays, so the bus holds. A fetch into
the same staging copy had started in the cycle that chunk 2 was sent, which the
bus was free for, and its first word (word 3) landed before chunk 3 was sent,
so chunk 3 went out from the next template. ``f45e8f7`` started no fetch into
the copy of a running transfer while another context was one advance from its
release, and stopped the transfer's shared writes once such a fetch had
started. All 100 stalled runs then passed, but sign-off's rtl check failed on
that header builder: with the stop of the shared writes alone added to
``f39b7cd`` it reports 5,272 of 14,962 registers' next states and
``mac_tvalid`` as differing from the RTL, where ``f39b7cd`` itself passes.
That failure was not traced. ``578cf02`` drops the stop and widens the wait
instead (``fetch_wait``). A transfer has at most three steps left when a fetch
into its copy starts, so the fetch waits while another occupied context's last
header beat is in the beat plan or in the read, rotation or merge stage, and
while a transfer into a lower half runs. No later step can then share a chunk
that waits. No bench run holds the fault: the ``backpressure`` runs pass with
both header builders, and the random stall runs are run by hand only.

What remains
------------

Two cases found by the earlier hand search of small random cases still start
one cycle late with ``578cf02``, both after a job at MSS 64 on plain H 54:

- plain H 54 at MSS 64 (2,118 bytes), then a Geneve H 112 job of 324 bytes at
  MSS 64, whose second packet starts late;
- plain H 54 at MSS 64 (522 bytes), then jobs of 13 bytes at MSS 1,448 and 30
  bytes at MSS 64 on plain H 104, whose second job starts late (with the TCP
  options of 40 bytes and an L2 header of 24, or of 28 and 36).

The H 54 packets have one header beat, so the lower-half start does not apply.
They do not read chunks 2 and 3 of their context at all, so a transfer could
write those before the release; for the second case the order of the earlier record
(the unpatched chunk 0 third and chunk 3 last) would fit too. Neither was
tried, and neither case is in a bench run.

400 seeds past the fixed ones (``random_jobs.py --first 100 --runs 400``,
72,000 jobs, 343,832 segment starts) count 2 late starts of one cycle, on
seeds ``0x5eed2084`` (job 56, plain H 104 after plain H 110 at MSS 64) and
``0x5eed2096`` (job 3, Geneve H 112 after VXLAN H 116 at MSS 64), both on
headers over 96 bytes. The header builder of ``f39b7cd`` counts 15 on the
same seeds, all on headers over 96 bytes. The two were not traced. 100 of those seeds under random stalls
(``--first 100 --runs 100 --stalls``) pass.

Checks of ``578cf02``
---------------------

The checks ran one by one at 2 threads in the work tree on the RTL of
``578cf02`` (``make assert-fails`` with the planted lines of ``261ebc8``):

- ``signoff run signoff/malawi_tso.toml --only design,bench`` passes (design
  14 of 14, bench 16 of 16, ``bench_mac_beat_pct`` 100, ``bench_cycles``
  9,668 as before).
- ``--only coverage,mutants`` passes with 1,580 of 1,580 lines and 771 of 771
  branches, 29 of 30 mutants and 16 of 20 control mutants (2 more proved
  equivalent, 1 set aside), the same counts as at ``aea0bdb``. The survivors
  are the four of the README, ``have_buf[0]`` and ``v_ctx[0]`` among them.
- ``make check-cases`` is clean, ``make compare`` is clean over all 12 runs
  (83 s) and ``make compare-fails`` refuses its planted difference. The
  comparison takes only the cut loop from tag ``cutter-v2``, so both sides
  carry the same header builder and a change of header timing stays inside
  it.
- ``make assert-fails`` fires each of the 11 assertions alone. Two planted
  faults replaced lines that the fix had changed, the early fetch in
  ``staging_free`` and the held early transfer in ``xfer_go``, and now replace
  their new forms:

.. code-block:: text

   Case fetch-into-busy-copy: tso_header_builder.sv:2031 fired at 27088.0 ns in malawi_tso_tb.dut.u_header (+test=workload), as expected
   Case early-transfer-held: tso_header_builder.sv:2098 fired at 26468.0 ns in malawi_tso_tb.dut.u_header.g_state[0] (+test=workload), as expected
   PASS plant assertions: each of 11 planted faults was caught as planned

- ``make eco-bench`` and ``make eco-compare`` pass, the latter clean over 12
  runs. ``make reuse-fails`` and ``make
  input-checks-fails`` refuse their planted faults.
- ``make random-jobs`` passes at 0, in 81 s:

.. code-block:: text

   random: 0 late starts over 18000 jobs and 87374 segment starts (0 on headers of up to 96 bytes, 0 on longer ones)
   PASS random: 0 late starts, 0 known

- ``make random-jobs-fails`` refuses the header builder of ``509bac7`` with 3
  late starts over the first 30 seeds, as before.
- 400 seeds past the fixed ones (``random_jobs.py --no-build --first 100
  --runs 400``) count 2 late starts (above), and the 100 fixed seeds and 100
  more under random stalls pass.
- ``make synth NUM_CORES=2`` gives 87,076 cells (10 of them SRAM macros),
  14,950 flops and 24,372.4 µm² with the macros, against 86,155 cells, 14,938
  flops and 24,320.7 µm² for ``c8b6450``. Sign-off's rtl check needs a
  database. With ``1_synth.odb`` of that synthesis, in a copy of
  signoff/malawi_tso.toml outside the repository, it passes (7 of 7 items,
  15,125 of 15,139 next states proved, 14 resting on 20,000 random cycles as
  before). ``f39b7cd`` passes the same way from its own ``1_synth.odb``, and
  from ``2_1_floorplan.odb``.

Not run: placement and timing of the changed header builder. The lower-half
release enters the bus hold and the contexts' write enables beside the
existing release, ``ctx_ok`` does not see the new start, and the refetch wait
reads only flops and the cutter's beat-plan registers, but no path was timed.

Mutants on the late-start lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off still draws the two survivors of ``c8b6450`` on unchanged lines.
Both were run by hand, each in a copy of the header builder of ``578cf02``
with the mutation written in, and with a probe that reports the cycles in
which the mutated fit differs from the RTL's while it can act (S's transfer
with one step left and no sure hold for ``early_fit``, two steps left for
``lead_fit``). A second probe lists the cycle and context of every packet
start, for the RTL and the mutant. The scripts are not committed.

- ``have_buf[0]`` stuck at 0 in ``v_need``. For a packet in V on staging copy 1
  whose context 0 holds chunks of copy 1, it drops the held chunks, so the
  early start is refused where the RTL takes it (the reverse, copy 0 against
  held chunks of copy 1, also occurs). The first probe counts such cycles in
  eight of the twelve bench runs (199 in the workload, 64 in
  ``queue_corner``, 56 in ``template_change``), but the beat loop starts every
  packet in the same cycle and context as with the RTL in all twelve runs and
  in seven random runs (five at full rate, two with stalls). On the header
  builder of ``86e3d9c`` the mutant counted the same late starts as the RTL
  over the first 300 seeds (2, both also late with the RTL), and the five
  phases of ``template_change`` that needed early starts, run again with one
  or two extra jobs before them and one packet more or fewer in their first
  job (60 cases), passed with it. Because ``early_fit`` itself differs in
  reachable states, a proof of equivalence by matching every register, as
  ``make mutant-proofs`` does, cannot hold, and none was tried.
- ``v_ctx[0]`` stuck at 0 in ``lead_fit``. With two contexts V's context is
  never S's, so for V in context 1 the mutant drops ``~handover[v_ctx]`` and
  keeps ``~handover[s_ctx]`` twice. The probe found no cycle in which the
  mutated fit differs where it can act, in the twelve bench runs, five random
  seeds at full rate and 40 seeds with stalls. No equivalence proof was run:
  the induction of ``make mutant-proofs`` starts from any state, where the two
  handover flags are free, so it would need an invariant tying them to S's
  transfer.

Both stay open as survivors, with no test and no proof.

Planted assertion faults
------------------------

``make assert-fails`` had listed two planted faults as known misses since the
first pass: an offer of build_ctx to a packet in S before its transfer
(``offer-before-transfer``) and an early start in S for any chunks
(``early-any-chunks``). Neither fired its assertion in the workload. A probe
bound into the header builder of ``c8b6450`` counted the cycles in which the
beat loop could start a packet (not mid-packet, and its segment summed if the
packet starts one) in the context that the builder fills next, with a packet
in S, while that context was not offered. The workload has none, so a fault
that only offers or starts a packet earlier changes nothing there. In the
twelve runs, the only such cycles in which S's packet has not begun its
transfer lie under the new-template hold (17 in ``template_change``, 231 in
``reg_inflight``, 2 in ``plain_sizes``, and 5 and 11 in the ``backpressure``
runs of seeds 1 and 2), and the hold also masks ``early_s``, so the planted
early start in S cannot act in any run. The other 5 and 4 cycles of the
``backpressure`` runs wait for the packet in V while S's transfer runs.

The offer fault is kept and now runs on ``template_change``, where it passes
the hold and lets the beat loop start the packet behind two cycles before its
transfer. The early-start fault is planted one stage later, as V's start at S's
last step for any chunks (``early_fit`` forced to V's presence), and runs on
``backpressure`` seed 1, where a packet that needs four whole chunks starts a
cycle before its transfer. Both fire their assertion alone, and
``tests/plant/known_misses.txt`` lists none:

.. code-block:: text

   Case offer-before-transfer: tso_header_builder.sv:2015 fired at 34987.0 ns in malawi_tso_tb.dut.u_header.g_state[0] (+test=template_change), as expected
   Case early-any-chunks: tso_header_builder.sv:2018 fired at 25909.0 ns in malawi_tso_tb.dut.u_header.g_state[1] (+test=backpressure +seed=1), as expected
   PASS plant assertions: each of 11 planted faults was caught as planned

Checks of ``c8b6450``
---------------------

The steps of ``10b06e9`` and ``c8b6450`` were checked on ``4aa40c8``, whose
RTL is that of ``c8b6450``. The CI steps ran one by one at 2 threads with
``tests/run_ci.sh``, up to and including the random jobs:

- ``signoff run signoff/malawi_tso.toml --only lock,design,bench,coverage,mutants``
  passes (design 14 of 14, bench 16 of 16 with ``bench_mac_beat_pct`` 100,
  ``bench_cycles`` 9,668 against 9,676 before, 100% of lines and branches).
  Its mutants item passes with 29 of 30 mutants (30 of 30 before) and 15 of
  20 control mutants, 2 more proved equivalent and 1 set aside (17 of 20
  before). Of the three new survivors below, one is caught by a phase added
  to ``template_change`` after this run. On ``aea0bdb``, with that phase,
  ``--only design,bench,coverage,mutants`` passes with 1,545 of 1,545 lines
  and 752 of 752 branches, 29 of 30 mutants and 16 of 20 control mutants.
- ``make check-cases`` is clean, and the model's tests pass.
- On ``aea0bdb``, which adds a phase to ``template_change`` and changes only
  cases and test scripts, ``make check-cases``, ``make compare`` (clean over
  12 runs), ``make eco-bench``, ``make eco-compare`` (clean over 12 runs) and
  ``make assert-fails`` (11 of 11) passed again.
- ``make compare`` is clean over all 12 runs (105 s), and ``make
  compare-fails``, ``make reuse-fails`` and ``make input-checks-fails`` refuse
  their planted faults.
- ``make assert-fails`` fires each of the 11 assertions alone (above).
- ``make eco-bench``, ``make eco-compare`` and ``make eco-compare-fails``
  pass. The ECO revision's copy of ``template_change`` holds the new phases
  too.
- ``make random-jobs`` passes at its count, in 85 s, and again on ``aea0bdb``
  after the change of its exit status:

.. code-block:: text

   random: 1 late starts over 18000 jobs and 87374 segment starts (0 on headers of up to 96 bytes, 1 on longer ones)
   PASS random: 1 late starts, 1 known

``make random-jobs-fails`` had passed on a build failure. It took the header
builder of ``8285cb5``, which lacks the ``job_out`` port that the template
reuse work added after it, so the bench did not build, and the step counted
that as the refusal it wanted. ``random_jobs.py`` now stops with status 2 on
a build or bench failure and returns 1 only for more late starts than known,
and the target accepts only status 1. It takes the header builder of
``509bac7`` over the first 30 seeds, which start 3 packets late:

.. code-block:: text

   random: 3 late starts over 5400 jobs and 26357 segment starts (0 on headers of up to 96 bytes, 3 on longer ones)
   FAIL random: 3 late starts, more than the 1 known
   random-jobs refused the header builder of 509bac7 for its late starts, as expected

With ``RANDOM_BAD=8285cb5`` the target now fails:

.. code-block:: text

   FAIL random: build failed, see build/random/build.log
   random-jobs-fails: expected a refusal for late starts (status 1), got status 2

``make synth NUM_CORES=2`` on ``c8b6450`` gives 86,155 cells (10 of them
SRAM macros) and 14,938 flops in the synthesis statistics, and 24,320.7 µm²
with the macros. The new flops are the shared-write marks (``bus_soon``), the
two-step note (``xfer_two``), the fit and marks of the start two cycles ahead
(``lead_fit``, ``lead``, ``v_lead``), seven in the RTL. The synthesis of
``509bac7`` was not run here, so the change against it is not given. With ``2_1_floorplan.odb`` of ``make
floorplan`` as the database, in a copy of signoff/malawi_tso.toml outside the
repository, sign-off's rtl check passes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 330 s
           note: compared only with scan_en = 0
           note: not a full proof: 14 of 47306 compare points rest on 20000 random cycles (u_cutter.f_csum_lane[0], u_cutter.f_ctx[1], u_cutter.f_hdr[0] and 11 more)

Its registers item reads 15,114 of 15,128 next states proved.

The rest of CI's steps then ran on the same RTL, at 2 threads, one by one.
``make place`` passed in 1,795 s, with no unconstrained endpoint, every macro
legal and every supply connected, and its log ends at a worst slack of -11.17
ps and a TNS of -280.89 ps on placement parasitics. ``make xprop-sim``,
``make xprop-sim-fails``, early sign-off on its ``3_place.odb`` (placement,
exceptions, constrained and sdc), ``make check-floorplan`` (8 of 8) and
``make check-floorplan-fails`` passed. The header builder's new terms were not
looked for among the worst paths, so the flow's figures in the README are not
replaced by these.

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off's draw put three mutants on the new lines that no bench run
caught:

.. list-table:: New survivors of sign-off's mutants check
   :header-rows: 1

   * - Mutant
     - Where
     - What was run
   * - ``have_buf[0]`` stuck at 0 in ``have_from``
     - the held chunks that V's early start counts (``v_need``)
     - not caught by the 12 bench runs, the 100 random seeds or 500 small
       random cases
   * - ``ready[0]`` stuck at 0 in ``~ready[c]``
     - the mark of a start two cycles ahead (``lead``)
     - caught in 28 of the 100 random seeds, each time by the check that an
       early start's transfer goes by the next advance, and by the new last
       phase of ``template_change``
   * - ``v_ctx[0]`` stuck at 0 as the index of ``handover``
     - the check of V's context in ``lead_fit``
     - not caught by the 12 bench runs, the 100 random seeds or 500 small
       random cases

Each was run in a copy of the RTL in which a plusarg selects it, with scripts
that are not committed. The RTL's assertions were evaluated in these runs, as
they are in every Verilator build of the bench here, also without
``--assert``. The second needs the beat loop to start a packet that waited in
its context for its payload, in the cycle in which a start two cycles ahead
is offered there. A search of small random cases found one (job 45 of the
search, seed ``0x5eed302d``), and its last four jobs are now the last phase of
``template_change``, which passes on the RTL and fails on the mutant. The
first needs a packet in V that the beat loop wants at S's last step, whose
context holds another staging copy's chunks covering all but its patched
ones, and which truly needs four whole chunks. The third reads the other
context's hand-over. By the start order, V's context was released from its
packet four places ahead by the cycle of the start, so the term looks
redundant, but that is reasoning and not a proof. No test of the first and the
third was found, and they stay as survivors.

Checks of ``457acf4``
~~~~~~~~~~~~~~~~~~~~~

Two further runs were made by hand with scripts that are not committed, on the
same RTL. 200 more seeds (36,000 jobs) at full rate counted 19 late starts,
all one cycle and on headers over 96 bytes, with every bench check passing.
100 seeds with ``mac_tready`` high 70% of the time, reads and completions
delayed at random, and the latency check off passed every run, which checks
the packets' data, order and handshakes under stalls.

On ``715edbb``, and again on ``b15b1fb``, which changes only comments in the
header builder: ``signoff run signoff/malawi_tso.toml --only
bench,coverage,mutants`` passes (16 of 16 bench items, ``bench_mac_beat_pct``
100, ``bench_cycles`` 1004, 100% of lines and branches, 30 of 30 mutants, 17 of
20 control mutants with the three survivors that the README lists). ``make
check-cases`` is clean, ``make compare`` is clean over all 12 runs and ``make
compare-fails`` refuses its planted difference. ``make random-jobs`` passes at
its count, in 73 s at 2 threads with the bench build:

.. code-block:: text

   random: 6 late starts over 18000 jobs and 87374 segment starts (0 on headers of up to 96 bytes, 6 on longer ones)
   PASS random: 6 late starts, 6 known

``make random-jobs-fails`` runs the first 20 seeds with the header builder of
``8285cb5`` and is refused:

.. code-block:: text

   random: 111 late starts over 3600 jobs and 17676 segment starts (1 on headers of up to 96 bytes, 110 on longer ones)
   FAIL random: 111 late starts, more than the 6 known
   random-jobs refused the header builder of 8285cb5, as expected

``make synth NUM_CORES=2`` on ``715edbb`` gives 87,941 cells, 14,897 flops and
11,165.4 µm² of cells, against 87,891, 14,885 and 11,162.2 µm² at the CI
placement's synthesis of the frozen RTL (``73b9490``). The twelve new flops are
the hold's counter, the job marks and the contexts' first-packet marks.

Not run: placement and timing of the changed header builder. The hold enters
``ctx_ok``, which feeds the cutter's start, one of the placed design's longest
paths (runs/header_control.rst), so the RTL freeze of ``73b9490`` does not
cover this RTL until the flow has run on it.
