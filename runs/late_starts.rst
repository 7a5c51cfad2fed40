Late header starts after a template change
==========================================

Every bench run met the header latency bound, max(A + 10, E + 1) with the
template-change bound for a job's first segment, but random mixed-template jobs
had found segments that started one or two cycles late after a template
change. These runs put such a generator into the repository as ``make
random-jobs`` and took the count down in three steps of the header builder.
Each count below is over the same 100 fixed seeds of 180 jobs (18,000 jobs,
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

The smallest late cases, reduced from the random runs by hand-run scripts that
are not committed, are now the last phase of ``template_change``. All three
start a packet one cycle late with the header builder of ``8285cb5`` and pass
now.

What remains
------------

Six late starts remain, each one cycle. In four of them the previous job
started long before, so the first packet on the new header has only E + 1 and
cannot wait. Both contexts lack a header over 96 bytes and the packets are two
beats long, so the cycles between each context's release and its first merges
are fewer than the chunks that the two headers need. The other two need a
start two cycles ahead of a transfer, which the builder does not make. The
random step runs in CI and fails above the count of 6 in
``tests/random/known_late_starts.txt``. The template_change run holds only
cases that pass, because a failing bench run would also stop the coverage and
mutant checks.

Worked by hand on one of the four, the case fits if a context takes chunks 0
and 1 as soon as its previous packet's first header beat has merged, instead
of at its last header beat. That needs a wait for each half of a context in
the bus hold, which lies on the header builder's longest paths, and a later
write of the TCP pre-sum and flags. It was not tried.

Two further runs were made by hand with scripts that are not committed, on the
same RTL. 200 more seeds (36,000 jobs) at full rate counted 19 late starts,
all one cycle and on headers over 96 bytes, with every bench check passing.
100 seeds with ``mac_tready`` high 70% of the time, reads and completions
delayed at random, and the latency check off passed every run, which checks
the packets' data, order and handshakes under stalls.

Checks
------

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
