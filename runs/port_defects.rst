Defects at the ports after RTL freeze
=====================================

Simulation at the ports of the ECO revision, with ``TAIL_BAL`` clear, found
five defects in the frozen RTL: a read address that lost its carry, jobs after
a descriptor outside the ranges that were corrupted or stopped, a write that
a ``reg_clk`` reset could land with the wrong address and data, a slot left
empty by a MAC stall, and a segment start one cycle late after a four-chunk
header transfer. Each is mended in one RTL revision, which is laid out once,
and each has a test in the project's own bench that failed on the frozen RTL
and passes on the revision. Header latency after a template change, which the
same simulations measured, is not mended. It is kept as a listed miss with its
own count (see "Header latency after a template change" below).

Read address across a 2^44 boundary
-----------------------------------

The read requester kept the page as ``addr[43:12]``, incremented it in 32
bits and put ``ADDR_HI`` in front of every read, so the carry out of bit 43 was
lost and a write to ``ADDR_HI`` while reads waited split a job between two
windows. The page is now 52 bits, ``{ADDR_HI, addr[43:12]}``, taken at the
job's first read and incremented whole. The two ``backpressure`` runs end with
the case as found (``ADDR_HI`` 0x12345, ``addr`` 0xFFF_FFFF_F551, 8,192 bytes),
a carry into each bit of ``ADDR_HI`` and an ``ADDR_HI`` write while two reads
wait. On the frozen RTL both runs fail:

.. code-block:: text

   job 131 read 1: addr 1234500000000551 ..., expected addr 1234600000000551
   job 142 read 2: addr 5a5a57f341c08958, expected bffff7f341c08958     (ADDR_HI write alone)

Descriptors and templates outside the ranges
--------------------------------------------

The interface promises that such a job gives undefined packets and that the
block goes on with the next job. Six faults broke it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - what happened on the frozen RTL
   * - MSS under 64 (32, 0, 1, 63)
     - The input loop places at most one segment end in a beat besides the
       job's end, and ``left_after`` underflowed, so it summed fewer segments
       than the planner planned. The planner's spare records were paired with
       the next job's segments, and one descriptor stayed queued.
   * - MSS over 16,256 (16,383)
     - The 14-bit sum ``src_hdr + src_pay`` wrapped, the packet ended early and
       the reader fell behind the writer. At 40,000 bytes the block stopped.
   * - length 0
     - A read of length 0 was issued, and the input loop waited for a beat that
       never came, so no ``dma_done_valid`` pulse came for the job.
   * - H of 0, MTU at or below the headers, both outer offsets 0
     - The header builder's early-start assertion fired, or the fragments never
       ended.

The fields are now limited where they are taken, outside the cut loop, so
both cut-loop versions of ``make compare`` see the same values. The
descriptor queue gives every reader an MSS of 64 to 16,256 and a length of at
least 1. The header builder takes H of at least 54 and an MTU of at least 576,
and sends a tunnel template whose outer offsets are out of order as a plain
one. ``plain_sizes`` and ``mtu_options`` gain each fault with jobs after it, and
the bench checks the job's one done pulse, the counts and every later job.
``tests/range/range_cases.py`` runs each of the 35 faults as a run of its own:
18 of them passed on the frozen RTL and 35 pass now.

Abandoned register write
------------------------

The register crossing loaded ``port_write``, ``port_addr`` and ``port_wdata``
in every ``reg_clk`` cycle, while the synchronised request stays high for two
``core_clk`` edges after ``port_req`` falls. A ``reg_clk`` reset during a core
reset could therefore start the waiting write with what the master drove after
the abandon. The three are now loaded only while ``port_req`` is low. The
``reset_reg`` run gains 21 steps of the case (the core reset released 4 to 10
cycles after the ``reg_clk`` reset, at three delays). On the frozen RTL the
steps released 7 and 8 cycles after it fail at every delay:

.. code-block:: text

   register 1288 read 8c90967f, expected 82dba715

Slot left empty by a MAC stall
------------------------------

The beat plan and the aligner's read, rotation and merge stages all loaded on
one registered copy of ``mac_tready``, so an empty slot that they held when the
MAC stopped stayed through the stall and reached the port after it. Each stage
now advances also while it is empty. ``random_jobs.py --stalls`` gains a stall
window that fails a run on any cycle with ``mac_tready`` high and no beat while
a summed segment waits, and stalls of up to 200 cycles.

.. list-table:: ``random_jobs.py --stalls``, 100 seeds
   :header-rows: 1

   * - RTL
     - failing seeds
     - idle cycles
     - late segment starts
   * - frozen
     - 35
     - 46
     - 40
   * - revised
     - 0
     - 0
     - 0

The window counts a segment whose last payload beat is accepted from 4 cycles
before to 2 cycles after a cycle with ``mac_tready`` low as waiting only from
its first beat, because the stall can hold the payload writer. Those limits
were set by measurement, and the case as found (a stall that began 3 cycles
after A) falls inside them.

Late start after a four-chunk transfer
--------------------------------------

At MSS 64 on headers over 96 bytes whose every chunk holds a patched field, a
packet whose context takes every chunk from the previous packet's transfer
could start only after that transfer ended, because the early start counted
the transfer's last chunk but not the one sent in the step before. That
chunk now counts as held. ``template_change`` gains the smallest such case
found, which the frozen header builder starts one cycle late.

Header latency after a template change
--------------------------------------

The bench held a job's first segment on a new template to the
template-change bound S + ceil(H / 32) + 10 as well as max(A + 10, E + 1),
and gave 2 cycles of slack near template accesses. The 10-cycle header
latency makes no exception for a template change, so ``make header-latency``
now runs the bench with ``mode latency_strict 1``, which holds every segment to
max(A + 10, E + 1) alone, over 160 fixed seeds of 150 jobs on six templates
(24,000 jobs, 72,906 segment starts, ``HDR_CONTEXTS`` 2). Half of the runs
answer reads after 60 to 200 cycles, and half after 1 to 4 with descriptors 0
to 40 cycles apart, which is the case of payload arriving soon after its
descriptor. Half of each also write an unused template slot every 20 to 60
packets. The step passes only when it counts exactly the late starts listed in
``tests/random/known_strict_late_starts.txt``, and ``make header-latency-fails``
shows it refusing a listed count one higher.

.. code-block:: text

   latency:   late starts per job 0.388, per job after a template change 0.462
   latency:   2 late starts beyond the block's own bound (...), 2 by 1 cycles
   PASS latency: 9301 late starts, as listed

.. list-table:: Late starts against max(A + 10, E + 1), by cycles late
   :header-rows: 1

   * - cycles late
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - starts
     - 2,573
     - 2,335
     - 2,031
     - 1,875
     - 261
     - 125
     - 64
     - 29
     - 8

Of the 9,301, 9,248 are first packets after a template change and 51 first
packets after a template write. The frozen RTL counted 9,317. The fetch of a
template starts two cycles after its descriptor is accepted, and its sums are
done eight cycles later, so a job that fetches its template never starts
before a + 18. Starts later than that reach S + ceil(H / 32) + 10 exactly.
The block's own bound is therefore max(A + 10, E + 1, a + 18,
S + ceil(H / 32) + 10), which "Malawi-TSO interface" now states, and which the
runs break only twice, by one cycle each, on a second packet after a first
whose patched chunk 3 reached only its own context (the open kind of
runs/late_starts.rst). The bound is measured on these runs, not proved. Meeting
max(A + 10, E + 1) after a template change would take a template fetch and
header sum about eight cycles shorter, which this revision does not attempt.
The miss stands in signoff/pending under ``header_latency``.

What was not run
----------------

No gate-level timing was run on the revision before its layout run, so the
added limits (about four gate levels between the descriptor entries and the
queue's read registers, about six between two flops of the header builder),
the three advance flops behind ``mac_tready`` and the header builder's new
early-start term are first timed there. A 64-bit wrap of the read address is
not tested. The abandoned-write steps use the bench's one clock phase.
