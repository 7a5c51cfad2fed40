Malawi-TSO specification
========================

Malawi-TSO (``malawi_tso``) is the transmit segmentation and tunnel
fragmentation offload in the DMA path of a 400G SmartNIC. It takes TSO
descriptors from the DMA engine, fetches each job's payload once, cuts it into
TCP segments and, where a tunnel's path MTU requires it, into outer IPv4
fragments, and sends the finished packets to the MAC as a 512-bit AXI4-Stream.
It is built on the ASAP7 PDK at 1.0 GHz from about 48,000 placed cells and ten
SRAM macros. The chip places two copies, one per transmit pipe, each in a 4:1
strip with the DMA engine to the north and the MAC to the south.

What you see at the ports and in the registers, the packet rules, the resets and
the outcome of requests that meet on one resource are specified in "Malawi-TSO
interface". This page describes how the block is built to meet that
specification, and derives its main sizes and margins. A figure marked as an
estimate stands until a recorded run measures it.

The block is hardened flat, as a single level. The loop that limits the clock
fans out over the whole strip, so a partition boundary would cut straight
through it, and at this size a flat run to GDS fits within a working day.

Data flow
---------

Completions arrive from the north. The payload writer registers each beat,
writes it unchanged into the payload buffer and sums it in a 512-bit one's
complement tree. The tree takes the segment cut as a byte mask, so a beat that
holds the end of one segment and the start of the next gives two partial sums. A
segment is not sent until its last byte has been summed, because its TCP
checksum travels in front of it.

A finished segment's sum, start word and lane, length and error flag wait in the
segment queue. When a segment reaches the head of the queue, the header builder
patches the job's template into a header, and the aligner rotates the stored
payload in behind that header and merges the two into output beats, which leave
to the south.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Contents
   * - Descriptor queue and read requester
     - ``tso_desc_queue``, ``tso_read_req``
     - Four descriptors in flops. Each job's payload is split into reads of
       4,096 bytes and a last read of the remainder, so that the job's
       completions form one packed byte stream.
   * - Payload writer
     - ``tso_payload_writer``
     - Input register and skid entry, two-word write buffer, write port of the
       payload buffer, checksum tree split at the segment cut, segment queue
       (four entries in flops).
   * - Segment and fragment cutter
     - ``tso_cutter``
     - The cut loop, the segment remainder on the input side, the ``CUT_CFG``
       register and the last stage of the register read-data mux.
   * - Header builder
     - ``tso_header_builder``
     - Template fetch into a staging copy, read-modify-write of the outer
       identification counter, field patches, ``HDR_CONTEXTS`` header images in
       flops.
   * - Byte aligner
     - ``tso_aligner``
     - 512-bit byte rotator over two buffer words, and the header merge.
   * - AXI4-Stream output
     - ``tso_axis_out``
     - Output register, skid entry, ``mac_tkeep``, ``mac_tlast`` and
       ``mac_tuser``, the registered ready and the stage advances.
   * - Register block
     - ``tso_regs``, ``tso_reg_cdc``
     - Four-phase handshake into ``core_clk``, control, status and count
       registers, template and counter windows.
   * - Wrappers
     - ``tso_sram_payload``, ``tso_sram_template``, ``tso_sram_ident``,
       ``tso_clock_gate``, ``tso_sync``
     - SRAM macros, ICG cells and two-flop synchronisers.

Every ``dma_`` and ``mac_`` output comes straight from a flop placed near its
pin, and every data and valid input goes straight into one. The two ready inputs
are the exception. ``mac_tready`` and ``dma_rd_ready`` each drive the load
enable of their own port stage directly, as in a standard register slice (output
register and one skid entry), and the pipeline behind that stage sees the ready
only through flops. Behind the MAC port these are copies of the registered ready
and one registered advance for each stage from the beat plan to the merge (see
"Pipeline and latency"), and ``mac_tready`` meets one more gate in front of each
advance. ``dma_cpl_ready`` and ``dma_desc_ready`` come from flops, so the writer
and the descriptor queue each keep a skid entry for the beat that arrives in the
cycle after ready falls.

Memories
--------

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 20 20 8 18 34

   * - Memory
     - Macro
     - Count
     - Size (µm)
     - Organisation
   * - Payload buffer
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84
     - 512 words of 64 bytes (32 KB) in two banks of four SRAMs
   * - Header templates
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 16 templates of 128 bytes, four 32-byte words each
   * - Outer identification counters
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42
     - 1,024 flows, four 16-bit counters a word

Every macro is single-ported and has no write mask. Its ``rd_out`` is unknown
after a cycle without ``ce_in``, so read data is registered in the cycle after
each read and held there. The kit ships no behavioural model of
``fakeram7_64x256``, and its models of the other two OR each write into the old
word, so the project's simulations use its own models of all three.

Payload buffer
~~~~~~~~~~~~~~

The buffer is one circular store of 512 words. Word ``w`` lies in bank
``w mod 2`` at row ``w div 2``, and lane group ``g`` of that word (bytes 16g to
16g + 15) lies in the bank's SRAM for that lane group. One segment is summed
while the previous one is sent.

A strict ping-pong, in which a bank is refilled only after its whole segment has
left, cannot hold one beat per cycle. The next segment would start filling only
when the previous one starts sending, and writing it takes about as long as
sending its predecessor, which carries only H more bytes (about 104 for VXLAN).
The header latency would then appear as a bubble on nearly every segment.

With words interleaved across the banks, the reader and the writer each touch
one bank a cycle, and the read wins a conflict. A writer that holds one word can
lock to the reader's parity when reads fall on alternate cycles, and then writes
only every other cycle. The writer therefore holds two consecutive words and
writes whichever one's bank the reader leaves free, which keeps it at one word a
cycle. It follows the words that the reader frees, and lowers ``dma_cpl_ready``
when the store or the segment queue is full. It also lowers it while the reader
repeats a read for an output that ``mac_tready`` holds, because the repeated
read keeps one bank busy in every cycle. With ``mac_tready`` held low the writer
therefore stops within a few beats of the reader's stall, however much of the
buffer is free, and the buffer absorbs no more of the stall.

The largest MSS sets the buffer size. A segment of 16,256 bytes that starts at
any lane spans at most ceil((16,256 + 63) / 64) = 255 words, and two consecutive
ones span at most ceil((32,512 + 63) / 64) = 509 words. The largest segment can
therefore be summed while the one before it is sent, with 3 of the 512 words to
spare.

Template and counter memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Template ``n`` occupies words 4n to 4n + 3 of the template SRAM. A header of H
bytes takes ceil(H / 32) reads, which is at most 4 at H = 120. Each queued
descriptor's template is fetched ahead into a staging copy, so the fetch is
hidden behind the previous job's output.

The descriptor queue registers the template number of each descriptor as it is
taken, beside the entry. When no earlier job waits to be prepared, the header
builder prepares the new job from that copy, so a job that needs a fetch issues
its first read in cycle a + 1, for a descriptor accepted in cycle a. The queue
also compares the arriving number, and the numbers of the two entries that the
builder takes next, with the template of the last job prepared, a cycle ahead,
and sends the builder registered flags. The builder's choice between a fetch
and a reuse then needs no compare across the two regions, and the arrival
enters only its last gates. The quads
of each fetched word are added into the accumulators in one cycle, and the sums
are done in cycle a + 8. A packet may enter the packet stage V before its
job's sums are done, and S takes them from the accumulators as they finish, so
a one-beat job whose payload is accepted in cycle A = a + 4 leaves in cycle
a + 14 = A + 10. S adds its checksums from V's held sums or from the
accumulators, as a flag registered with V's load selects, so one set of
adders serves both. A job whose last packet left V before its sums were done gets
them in V alone, and a tunnel job's first counter read starts when the job is
loaded.

There are two staging copies, used in turn, and the job after the one being
planned is fetched into the free one. A copy stays busy until the header
transfer of its last job's last packet starts. A fetch into it may start while
that transfer still runs, but not while a later step of the transfer could wait
in the bus register for another context's release, because the step would then
read the new template. The fetch therefore waits while the last header beat of
another occupied context is three advances or less from its merge, and while a
transfer into a context's lower half runs. Behind a stopped MAC the fetch
can therefore wait long after the job's payload has arrived. Take A, a VXLAN job
whose one segment leaves as three fragments at MTU 576, then B, C and D on other
templates. A's second and third fragments hold both header contexts, B waits
behind them with its staging copy busy, and D, which needs that copy, is fetched
only after the MAC has taken beats of A again. ``dma_done_valid`` for D comes
long before. The header builder therefore marks a job in the cycle in which its
last packet's last header word leaves the staging copy for the header bus, and
the register block counts the marks in ``OUT_JOB_COUNT`` three cycles later.
After the mark the job's headers live in the bus register and the contexts,
which no template write reaches. The next job on the slot fetches it after the
write, because after any template write even a job on the previous job's
template fetches it again.

Flow ``f`` has its counter in word ``f div 4`` of the counter SRAM, bits 16(f
mod 4) + 15 to 16(f mod 4). A tunnel segment costs one read and one write of
that word. A legal tunnel header is at least 74 bytes (Ethernet 14, two IPv4
headers of 20 and TCP 20), so every tunnel segment leaves as two output beats or
more, and one port has a free cycle for each segment. A read of a word whose
write-back is still in flight takes the new value from the write, to avoid
sending one identification twice.

Register writes to either window are a read-modify-write of the macro word,
because neither macro has a write mask. A counter access reads in its first
cycle and answers, or writes the merged word back, in its second. A template
access reads in its first cycle, takes the word into the fetch register in its
second, and answers or writes back from that register in its third. Each
template read-data pin therefore drives the fetch register alone, apart from
bits 192 to 255, which also feed the field decode of a fetch. Either access
holds the SRAM port for two cycles, so a job's fetch waits at most two cycles
for it, the delay that "Malawi-TSO interface" allows for a template access
under "Template memory".

Cuts in a beat
--------------

A job's payload is at most 65,535 bytes and its MSS is 64 to 16,256 bytes.
Because every segment but a job's last is at least 64 bytes long, a 64-byte
payload word holds at most one segment end of that kind. The job's own end can
fall in the same word as the end of the segment before it, so the last word of a
job can complete two segments. With 1,020 bytes at MSS 1,000, segment 0 ends at
byte 999 and segment 1 at byte 1,019, both in word 15 (bytes 960 to 1,023). The
checksum tree therefore splits a beat at up to two cuts, and the segment queue
admits such a beat only with two free entries (see "Throughput").

The fragment payload is F = floor((MTU - OH) / 8) x 8, with the outer IPv4
header length OH taken from the template.

.. list-table:: Fragment payload F (bytes)
   :header-rows: 1
   :widths: 20 40 40

   * - MTU
     - OH = 20
     - OH = 24
   * - 576
     - floor(556 / 8) x 8 = 552
     - floor(552 / 8) x 8 = 552
   * - 1,500
     - floor(1,480 / 8) x 8 = 1,480
     - floor(1,476 / 8) x 8 = 1,472
   * - 9,216
     - floor(9,196 / 8) x 8 = 9,192
     - floor(9,192 / 8) x 8 = 9,192

The longest outer header that IPv4 allows (60 bytes) gives F = 512 at MTU 576.
Fragment 0 spends up to 106 - OH bytes of F on the inner headers (H = 120 after
a 14-byte Ethernet header), which leaves it at least 466 payload bytes at MTU
576 for every legal OH. Fragment cuts in the payload stream therefore lie at
least 466 bytes apart, and a payload word holds at most one fragment cut besides
the segment end. The largest outer payload, 86 + 16,256 = 16,342 bytes, has its
last offset below 16,342 / 8 = 2,043, well within the 13-bit field.

Fields outside the ranges
~~~~~~~~~~~~~~~~~~~~~~~~~

The loops stay within their sizes for any descriptor and template, because the
fields that size the packets are limited where they are taken. The descriptor queue keeps each
descriptor in its entry flops as sent, and every reader (read requester, input
loop, planner and header builder) sees it through limits placed between the
entries and the read muxes. An MSS under 64 is read as 64, an MSS over 16,256 as
16,256 and a length of 0 as 1, so a job of length 0 issues one 1-byte read at
``addr`` and ends on its one completion beat. The header builder limits the
template fields as they pass from its fetch register to the next job's fields,
flop to flop. H under 54 bytes is taken as 54 and an MTU under 576 as 576, and
a template of kind 1 or 2 is sent as kind 0, with no fragments and no counter
read, unless ``outer_ip`` < ``outer_l4`` <= H. The header sums and the word
marks still follow the fields as written. Without these limits a small MSS
would place more segment ends in a beat than the input loop can, a large one
would wrap the beat loop's 14-bit sums, a length of 0 would leave the input
loop waiting for a beat, and a short header, a short MTU or outer offsets out of
order would stop the header builder or give fragments that never end.

H is at most 126 bytes, the largest that its field holds, so the beat loop's sum
of header and payload bytes is at most 126 + 16,256 = 16,382, within 14 bits,
and a segment spans at most 255 words. OH and the inner headers together take at
most H = 126 bytes, so at MTU 576 or more F is at least floor(450 / 8) x 8 =
448, and fragment cuts lie at least 576 - 126 - 7 = 443 payload bytes apart,
still at most one in a word. The outer payload is at most 124 + 16,256 = 16,380
bytes, so the last offset is at most 2,047.

The packets of a job outside the ranges are not defined. The job still gives
one ``dma_done_valid`` pulse, in job order, and counts once in ``JOB_COUNT``
and ``OUT_JOB_COUNT`` and in ``PKT_COUNT`` for each packet that it sends. What
it adds to ``SEG_COUNT`` is not defined, nor the value in which it leaves its
flow's identification counter. Later jobs are not affected, apart from that
counter.

The cut loop
------------

Output beats are planned one at a time. For each beat the cutter decides how
many header and payload bytes it carries, from the bytes left in the current
fragment and segment, the next fragment's size in whole granules, the rotation
for the next beat and the ``mac_tkeep`` mask. Each of these depends on the
decision for the previous beat. The output must carry a beat in every cycle and
packets leave in order, so the loop cannot be spread over two cycles or
interleaved with a second stream, and it must close in one cycle at 1.0 GHz with
no multicycle path. Its result fans out to 512 rotator bits strung along the
397 µm strip. The input side has a smaller loop of the same kind, the segment
remainder that places each cut and its checksum mask. Both loops live in
``tso_cutter``.

The first version computes everything per beat, in the plainest form, and is
kept at a git tag. The restructured version plans fragment sizes, header lengths
and rotations a packet ahead, which leaves only a beat counter in the loop, and
replicates the registered controls per lane group. The read side runs ahead of
the cutter by the SRAM read, the read register and the cross-lane rotator stage,
so the cutter's controls are computed two cycles before they are used.
``make compare`` builds the tagged version beside the current one (module names
prefixed), runs every bench run through both in lockstep and compares every
output port in every cycle. Its result is recorded in the runs. The first
version lost a cycle at each job boundary, because it opened a job only after
the previous job's last packet had been taken. Its fix planned the next job's
first packet in the same cycle and added three ports for the next job's length
and MSS, so the first version with that fix is kept at tag ``cutter-v2`` and is
the one that the restructured cutter is compared with. The limits on fields
outside the ranges and the cutter's advance lie outside ``tso_cutter``, so both
versions take the same fields and the same advance.

Pipeline and latency
--------------------

Take A as the cycle in which the completion beat holding a segment's last
payload byte is accepted. The path from that beat to the segment's first output
beat has nine stages as built, one more than the plan's eight, because the
segment accumulate was split for timing.

.. list-table:: Header path, against the bound of A + 10
   :header-rows: 1
   :widths: 10 40 15 35

   * - Stage
     - Step
     - Cycle
     - Unit
   * - 1
     - Input register
     - A + 1
     - Payload writer
   * - 2
     - Masked lane sums, carry-save per lane group
     - A + 2
     - Checksum tree
   * - 3
     - Lane combine, carry-save
     - A + 3
     - Checksum tree
   * - 4
     - Segment accumulate and push to the segment queue
     - A + 4
     - Payload writer, segment queue
   * - 5
     - Queue head register and beat plan
     - A + 5
     - Segment queue, cutter, header builder
   * - 6
     - SRAM read
     - A + 6
     - Payload buffer
   * - 7
     - Read register
     - A + 7
     - Aligner
   * - 8
     - Coarse rotation
     - A + 8
     - Aligner
   * - 9
     - Fine rotation, header merge and output register
     - A + 9
     - Aligner, AXI4-Stream output

The first beat is on the port in cycle A + 9 in the bench's plain and workload
runs, which leaves one cycle to the bound. When a segment's last word loses its
write to a read of the same bank, the beat can appear in cycle A + 10.

The beat plan (stage 5) and the aligner's read, rotation and merge stages
(stages 6 to 8, D, R and C in ``tso_aligner``) each load on an advance of their
own, which ``tso_axis_out`` registers beside the ready. A stage advances when
the stage ahead of it advances or when it is empty itself, so an empty slot
fills while ``mac_tready`` is low and does not reach the port after the stall.
The read register captures on the rotation stage's advance, and the coarse
rotation and the merge controls load on the merge stage's. The cutter advances
with the read stage or when its plan register is empty. The header builder's
flags of the read, rotation and merge stages move with those stages, while
context releases follow the registered ready, and a packet whose header
transfer has not yet gone is offered to the cutter only on an advance of the
ready. With ``mac_tready`` high every advance equals the registered ready, so
the stages move together as in the table. An advance named on this page
without its stage is one of the registered ready.

Throughput
----------

One 64-byte beat per cycle at 1.0 GHz is 512 Gb/s, which leaves room for the
headers above the 400 Gb/s line. "Malawi-TSO interface" defines the throughput
under "Throughput and latency", over the cycles in which a summed segment is
waiting or being sent. The output can still idle at a job boundary while the
next job's first segment is arriving, because that segment's checksum must be
complete before its header can leave. Every stage behind the port advances
while it is empty (see "Pipeline and latency"), so a MAC stall leaves no empty
slot ahead of a waiting segment. A stall within a few cycles of A can still
delay the sum by more than the stall lasts, because the writer waits while the
reader repeats a read for the held output (see "Payload buffer").

A template change costs nothing unless the previous job's output is shorter than
the fetch of the new template, which takes ceil(H / 32) cycles (at most 4). That
is the one case in which the MAC port idles with a summed segment waiting, and
"Malawi-TSO interface" bounds it under "Throughput and latency".

``HDR_CONTEXTS`` sets how many header images are held in flops. With 2, one
header is emitted while the next is patched. With 1, each header costs one idle
cycle, which at 1,514-byte frames (24 beats) gives 24 / 25 = 96%, so 1 misses
the target. A context holds an image of up to 120 bytes (960 flops), so one more
context adds about 960 flops and their load muxes, about 2,000 cells or 4% of
the total (estimate). ``HDR_CONTEXTS`` is set to 2 or 3, whichever brings the
first synthesis nearer 48,000 cells.

The header image bus from the template staging copies to the lane slices of the
contexts is 256 bits wide, the width of the template SRAM word, and carries the
header in 32-byte chunks that are patched as they pass. A 120-byte image crosses
in ceil(960 / 256) = 4 cycles, the same as its fetch. A context keeps its image
between packets of one job, and each 16-byte word has its own clock gate. A
packet whose context already holds the header sends only its patched words,
grouped so that no two in one bus cycle share a word position. The groups
depend only on the template's fields, so they are worked out as a job's fields
load and travel with them to the packet stages. A plain header
(H = 54) then costs one bus cycle a packet, and VXLAN and IPIP headers with
outer options two. The bus word and the per-context, per-word writes are
registered next to the staging copies before they cross the strip, so every
long wire has a full cycle. A transfer may start one advance before its
context is released, and its writes wait in that register until the release.
A packet that sends a single patch group can also be started by the output a
cycle before its transfer, which then goes at the next advance, and its
payload sum waits in a register of its context until that release. Whether a
packet sends a single group is worked out a cycle ahead, from the chunks that
its context holds in the cycle of the start, which include a chunk sent in
the cycle before. One-beat
packets then write each context in the cycle that releases the packet two
ahead of them, so two contexts carry one packet a cycle. A job that uses the
previous job's template takes over its parameters in the cycle that job ends,
so this holds across job boundaries too. That hand-over waits for the job's
template sums when they are not yet done.

After a template change neither context holds the new header, so the first
packet on the new template sends it whole into one context and the next packet
sends it whole into the other. A whole chunk is written into every context
that lacks it and is free or is released at the next advance. A write into a
context not yet released waits in the bus register for the release, as a
hand-over's write does, so a chunk without a patched field crosses once for
both packets. Such a wait is allowed only on a transfer's last step, or on the
step before a last step of chunk 2 or 3, because a wait on an earlier step
would hold the packet's own later steps past its merge behind a stopped MAC. A
context that is no longer occupied never holds a write back. When two or more
chunks that the context already holds need patches and no two of their patched
words share a word position, the transfer sends the missing chunks whole and
the patched words of the held chunks in a single step of their own, in chunk
order. A second packet on a new header of over 96 bytes whose context holds two
of its chunks then needs three steps, not four. A packet whose transfer sends at most three whole chunks, chunks
0 and 1 first, can also be started a cycle before its transfer, whatever its
patch groups. Chunks 0 and 1 then land before the first merge and the third
chunk before the second merge, even when the first write waits for the
context's release. When the chunks that its context lacked reach it before
the transfer goes, the transfer sends the patch groups instead, up to three.
The third group lands when a third whole chunk would, before the second
merge, and it never holds a word of chunks 0 and 1, because chunk 0 always
goes to group 0 and chunk 1 to group 0 or 1. A header that needs four groups
has a patched chunk 3 whose words share positions with every other chunk, so
no early start is offered for it. The same early start at the last step of the transfer ahead
takes a transfer of up to three steps that ends with such a step of held
patches. The packet in S is not started early while a bus write is sure to wait
for another context's release, since that wait can outlast the next advance
behind a stopped MAC.

Because the bus carries one chunk a cycle, the second packet's transfer can
start only after the first one's ends, and a header over 96 bytes (VXLAN,
Geneve) needs four whole chunks in each context. The first packet of a job
whose template number differs from the previous job's is therefore offered to
the output only in the last step of its transfer. The next packet's transfer
then starts no later than the cycle after that step, so it can follow the
first packet without a gap. The hold uses the template-change bound of
"Malawi-TSO interface", S + ceil(H / 32) + 10. The builder marks each job's
first packet in its records, counts the cycles since the previous job's first
packet started, and ends the hold in time for that bound.

The starts from V at the last step of the transfer ahead, described above, are
also taken when the packet in V uses the other staging copy, once that copy is
full. None of the chunks that the transfer ahead sends then counts as held for
V's context, because they come from the other copy, and V's transfer reads its
own copy from the cycle after it moves to S, as every transfer after a move
does. A job's first packet on a new template keeps the hold that it would have
in S. A job on a new header then follows a job whose last packets keep the bus
busy to their last step without a gap.

The packet in V can also start a cycle before its transfer of up to two patch
groups into a context that its previous packet still holds. That packet
started two packets earlier, so it is released no later than two
advances after the start, and both groups still land before the merges that
read them. A chunk that the last step of a whole transfer writes into V's
context, free or released at the next advance, counts as held for this start
and for the start before a transfer of whole chunks.

The packet in V can also start two cycles before its transfer, while S's
transfer still has two steps to go, when its context holds its whole header
from the same staging copy and it sends one patch group, or two of which the
second holds no word of chunks 0 and 1. S's own context must wait for no
release, so both of S's steps go, and V's transfer goes at the second advance
after the start. Its first group then lands before the first merge and its
second before the second merge. A packet behind a transfer of four whole
chunks then follows it without a gap.

A context's packet whose header spans two beats reads chunks 0 and 1 only in
its first header beat. A transfer of whole chunks that needs chunk 0 or 1 and
chunk 2 or 3 can therefore start one advance before the context's lower half
is free, when that beat is in the rotation stage. It sends chunks 0 and 1
first, and they land as the first header beat leaves the merge stage, while
chunks 2 and 3 wait in the bus register for the release. The TCP pre-sum and
flags byte of the new packet are written at the release. The packet is offered
to the output from the cycle after this start. The start gives the bus a
cycle that it lacks after a change to a header over 96 bytes whose every chunk
holds a patched field. Both contexts then lack the header, and the first
packet on it has no slack when the previous job started long before, so that
E + 1 is its bound. Two such packets of two beats each need eight bus cycles
between the first context's release and the second packet's last merge,
where the releases alone leave seven.

Some cases still start one cycle after max(A + 10, E + 1). Two short jobs on
a plain H 104 header after a job at MSS 64 on a plain header of 54 bytes,
whose packets read only the lower half of their context, start the second job
late. After a template change, two short jobs whose packets both need the new
header whole can take more bus steps than output cycles: two one-beat packets
on a plain header need four steps, and two two-beat packets on a header over
96 bytes need eight, when the second context was still occupied as the first
packet's chunks crossed. The first segment of the job behind them then starts
one cycle after E + 1. Random runs of short jobs at MSS 64 on six random
templates find such cases, with two contexts and with three. With three
contexts, a job whose every chunk holds a patched field in three patch groups
needs its header whole in the third context too, so the bus falls a step
behind the output on each of its packets that sends whole chunks, and on a
last packet shorter than three beats. A job on a new header that follows such
a job can then start one cycle after both E + 1 and its template-change bound.
``make random-jobs`` counts late starts, and ``make bench-contexts3`` runs the
bench with three contexts (see "Verification").

The segment queue has four entries. It must not hold the writer while the output
could run short. Two entries belong to the segments whose headers occupy the two
contexts, and a job's last beat can complete two segments at once, so it needs
two more. Entries are counted from the cycle in which a beat is admitted, so
results still in the checksum pipeline hold their place, and the two results of
such a beat are pushed in the same cycle, into a queue with two write ports. At small MSS the writer can run
hundreds of segments ahead of the output (at MSS 64 with VXLAN each input beat
completes a segment that leaves as three beats), and the full queue then holds
it.

Throughput and latency checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench asserts the bounds of "Malawi-TSO interface", section "Throughput and
latency", for every packet that starts a segment, with the template-change bound
for a job's first segment.

The bench cannot see when a sum completes, so it takes a segment as waiting from
the latest cycle that those bounds allow for its first beat, or from its first
beat if that comes earlier, until its last beat is taken. The workload run
prints ``FIGURE mac_beat_pct``, which is 100 times the beats taken at the MAC
port over the cycles in which ``mac_tready`` was high and a segment was waiting
in this sense. Sign-off reads it as ``bench_mac_beat_pct``, whose goal is 100.

In runs under MAC stalls the latency check is off, and a stall window (bench
command ``figure 3``) counts the idle cycles instead, in which ``mac_tready`` is high
and no beat is taken while the oldest segment not yet sent is being sent or
has waited past max(A + 10, E + 1), and for a job's first segment on a new
template also past S + ceil(H / 32) + 10. A segment whose A lies from 4 cycles
before to 2 cycles after a cycle with ``mac_tready`` low counts as waiting only
from its first beat, because such a stall can hold the writer (see
"Throughput"). The window reports each segment start that follows an idle cycle
of its own wait as a late start, and the run fails on any idle cycle, or when
the window counts no cycle at all.

Input rules
~~~~~~~~~~~

The rules of "Malawi-TSO interface", section "Throughput at the inputs", follow
from the writer and the read requester as built. Every read but a job's last is
a whole multiple of 64 bytes, so every completion beat is one buffer word, and
the counts at the ports follow the buffer word by word.

``dma_cpl_ready`` is a flop that falls in the cycle after the writer's oldest
beat was not taken, because the skid entry then holds the beat behind it. A beat
waits only for one of three things:

- Room in the segment queue. A beat is admitted only while the segments counted
  from their admission until the output takes them off the queue, plus the one
  or two that the beat completes, fit in the four entries. A waiting beat
  therefore sees at least five segments whose last byte has been accepted and
  that have not begun at the MAC port, where they begin after the output has
  taken them off the queue. One of them may begin in the cycle before ready
  falls, which leaves Q >= 4.
- Room in the buffer. A held word w is written only once word w - 512 has been
  read, which the writer takes from the reader's progress two cycles earlier.
  A beat that waits for room is word w + 2 at least, so words w + 1 and w + 2
  have been accepted too, and w + 3 words have been accepted of which at most
  w - 512 have been read. The reader captures a word at least three cycles
  before the MAC port takes the beat that carries its last byte, so W >= 515.
- The bank port. The reader wins its bank, and the two-word buffer writes one
  word in every cycle as long as the reader does not use one bank in two
  cycles running. It does that only when it repeats a read because the output
  skid entry is full, which is in the cycle after one with ``mac_tready`` low.
  The writer's beat then waits in that cycle, and ready falls in the next, two
  cycles after ``mac_tready`` was low.

A descriptor accepted in cycle a enters the queue in cycle a + 1, reaches the
read requester in cycle a + 2, and its first read is in the port register in
cycle a + 3. The requester cuts one read a cycle from the registered page and
remaining length, and a read that arrives while ``dma_rd_ready`` is low waits in
the skid entry, so a read is held back only when every queued descriptor's
reads have been taken. The page is the read address above bit 11, 52 bits of
``{ADDR_HI, addr[43:12]}``, taken at the job's first read and incremented
whole by a six-level parallel-prefix increment. Read i of a job is therefore
at ``{ADDR_HI, addr}`` + 4,096 i, and a payload may cross a 2^44 boundary.
A job takes ``ADDR_HI`` once, at the ``core_clk`` edge that loads its first
read into the port register, or into the skid entry behind a waiting read, and
every read of the job carries it.

The workload run counts both rules from the port transfers in every cycle of its
window, and prints ``FIGURE cpl_accept_pct`` and ``FIGURE read_issue_pct``, each
100 times the cycles in which the rule held over the cycles in which it applied.
The run fails unless both are 100. ``+input_rules`` counts them over every cycle
of any run, and starts afresh after a job outside the ranges. As a diagnostic
only, the workload also prints ``FIGURE mac_span_pct``, the beats taken over
every cycle from its first output beat to its last. ``make input-checks-fails``
plants a payload writer and a read requester that take a beat and a read only
every other cycle, in a copy of the RTL, and shows the workload refusing each by
its own figure.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - The whole datapath, the core side of the register handshake
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - The register port's side of the handshake only, asynchronous to
       ``core_clk``

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Derates for on-chip
variation are 5% early and late on cells and nets, and 10% on the SRAMs, whose
only timing view is typical. Setup is timed at SS (0.63 V, 100 °C) and hold at
SS and FF.

Register crossing
~~~~~~~~~~~~~~~~~

``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` are registered in
``reg_clk``, and the registered request is synchronised into ``core_clk`` by two
flops. The acknowledge returns through a synchroniser in ``reg_clk``. The
registers of the write flag, address and write data (``port_write``,
``port_addr`` and ``port_wdata``) load only while the registered request is
low. They settle at the ``reg_clk`` edge at which the request rises, at least
two ``core_clk`` edges before the synchronised request starts the access, and
hold until the ``reg_clk`` edge after it falls. The synchronised request falls
within two ``core_clk`` edges after the registered one, so a write that
``reg_rst_n`` abandons lands with its own address and data or not at all, and
never with what the master drives after the reset. A new request is forwarded
only while the acknowledge is low, and not in the first cycle after
``reg_rst_n`` rises, because the acknowledge of an abandoned access can still
be in its synchroniser then. Read data is held in ``core_clk`` flops while the
acknowledge crosses. The constraints bound each qualified data path to less
than one ``core_clk`` period (``set_max_delay`` with ``-ignore_clock_latency``,
and ``set_false_path -hold``), because the synchronised strobe that samples the
word takes at least two ``core_clk`` edges.

Resets
~~~~~~

Scan flops (SDFH) have no asynchronous reset, so every register resets
synchronously to its own clock. The core reset is fanned out through a
pipelined, replicated tree, and each ready and valid output is held low by its
port stage until the logic behind it has left reset. The SRAMs keep their
contents through either reset. Software loads templates and counters through the
register port. What each reset does at the ports is given in "Malawi-TSO
interface", section "Reset".

``core_rst_n`` is the transmit pipe's reset, common to this block, the DMA
engine's channel for the pipe and the MAC's transmit port. A reset of
``core_clk`` alone therefore drops the jobs, reads and packets in flight on all
three.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

In ``shift`` both clocks run at 100 MHz and ``scan_en`` is held at 1 by case
analysis. In ``func`` it is held at 0. Sixteen chains are stitched by location.
One holds the ``reg_clk`` flops alone (about 85), so that no chain crosses
domains, and the other fifteen share the ``core_clk`` flops. The plan's
8,415 flops would give 561 a chain; the design has about 13,100, which gives
about 870 a chain and 8.7 µs to load one at 100 MHz. The ``core_clk`` flops are
cut into fifteen slices from west to east, each ordered as a serpentine that
starts and ends on the west side near the scan ports, and the cutter's flops
stay together on one chain for the ECO. Each synchroniser's first stage is
followed directly by its own second stage, so no chain ends on a first stage
and a first stage feeds nothing else. Once the clock tree is built, each chain
keeps its flops but is ordered again by clock leaf. The flops of one leaf net
follow each other, and the leaves follow the placement's path. A shift path
between two flops on one leaf has almost no skew, while one between different
branches of the tree needs hold buffers. The project's own shift simulation
flushes every chain.

Wide registers (input and read registers, aligner stages, header contexts and
descriptor entries) are clock-gated per lane group through ``tso_clock_gate``,
an ICG cell whose test enable is ``scan_en``.

Floorplan
---------

Outline
~~~~~~~

The ten macros take 13,494 µm², from their LEF sizes:

- eight ``fakeram_256x128``, 8 x 16.72 x 84 = 11,235.8 µm²
- one ``fakeram7_64x256``, 33.25 x 46.8 = 1,556.1 µm²
- one ``fakeram_256x64``, 16.72 x 42 = 702.2 µm²

The cells are estimated at 7,050 µm². Of the 48,000 cells about 8,500 are scan
flops (SDFHx1, 0.3645 µm² each, 3,098 µm²), and the other 39,500 average about
0.1 µm² (3,950 µm²). At 52% utilisation with the macros counted, the core needs
(13,494 + 7,050) / 0.52 = 39,508 µm². At 4:1 that is sqrt(4 x 39,508) = 397.5 µm
by 99.4 µm, or about 397 x 99 µm (39,303 µm², 52.3%). The flow rounds the height
to a multiple of eight rows (2.16 µm), so that SRAMs flush with the north edge
keep their pins on the M4 tracks, and the width to a site, which gives
99.36 x 397.60 µm from these estimates. The die adds a margin of 2.16 µm on each
side. The outline is fixed at RTL freeze from the measured cell area, with the
same utilisation and aspect ratio.

At RTL freeze the netlist has 87,891 cells and 14,885 flops. Counted with scan
flops its cells take 12,247.3 µm², so the core needs (12,247.3 + 13,494.2) /
0.52 = 49,503 µm². At 4:1 and with the same rounding that is 112.320 µm by
440.748 µm (aspect 3.92), and the die is 445.068 x 116.640 µm (0.0519 mm²). The
floorplan script now takes this outline as fixed, and the floorplan check fails
if the synthesised cell area moves it more than half a point from 52%.

Cells then fill only 7,050 / (39,303 - 13,494) = 27% of the area between the
macros, so the block is limited by routing tracks, not by placement. The flow
adds about 6,000 hold buffers (estimate) at the SRAM inputs, because fakeram
inputs need about 50 ps of hold at every corner. At 0.073 µm² (BUFx2) they add
about 440 µm², or 1.1 points of utilisation, and whitespace is kept for them
along the SRAM pin edges.

Columns
~~~~~~~

A lane group carries bytes 16g to 16g + 15 of both 512-bit buses. Each is a
facing pair of payload SRAMs with its lane logic between them, bank 0's SRAM
mirrored (MY) on the west and bank 1's (R0) on the east, pins inward.

The centre column is 168 µm wide, more than twice the 70 µm first planned, and the
west column only 8 µm, because it holds about 90 µm² of cells. Its two SRAMs
take 33.25 + 16.72 = 49.97 µm. The template SRAM's read-data and write-data
pins sit on every M4 track of its east edge, and each of their 512 nets turns on
M5 or M3 at the edge, which takes 12.3 µm of M5 tracks a group. A fenced
channel of 12 µm in front of the edge (14 µm from the macro, halo included)
holds only the cells on its signal pins, at 23% in trial R3's floorplan (620
cells: the fetch register, the write-back merge, the field decode and the
address muxes), and the buffers and hold cells that repair later puts on those
pins' nets. It stays fenced to the end, so every other cell keeps out of it. The descriptor queue and the read
requester (969 flops, four clock gates and the gates between them, 690 µm²) are
fenced along the north edge between the channel and the counter SRAM, 10.8 µm
tall at 65%, next to the ``dma_desc_data`` and ``dma_rd`` pins. The queue's
copies of its head entries belong there, because each of their bits selects
among four entry bits. Left outside, the copies and the requester were placed in
lane groups 2 and 3 and drew about 490 nets across the SRAM column east of the
centre. The
template's side of the header builder, about 3,600 µm² of staging copies, fetch
sums, register window, the packet stages V and S with their fields, and the bus
register with its controls, is held at 59.6% in an exclusive region of one box,
102.0 x 59.1 µm, which fills the gap between the channel and the counter SRAM
from the cutter's region up to the descriptor queue's region. It holds them during
global placement and is released after it, so that repair buffers can stand
among its cells. The region must be a single rectangle, because global
placement keeps a region's cells within its bounding box and not within its
boxes. An earlier region with a strip under both centre SRAMs left a third of
its registers over the template SRAM and in its channel, and detailed placement
then piled them at full density along the channel's east edge. Global placement
also takes one target density for every region, so it is set at 0.72, above
the staging region's utilisation. Below it, placement diverged and fell back to
a snapshot at 19% overflow. At 68.8% the region's east end held the header
builder's checksum adders and patch muxes at 80 to 100% in 7 to 12 µm squares,
where detailed routing left 1,445 violations after fourteen iterations, so the
region was made 3 µm taller. At 65.8% in a 94.0 µm gap the router's markers
still gathered along one of the region's long edges, while the lane logic held
only 30 to 50% of its area, so 8 µm of the west column went to the centre.
The cutter's region spans the column 21 µm below the centre SRAMs' halo, 157.9 x
9.7 µm at 46.5% before repair (48.9% with the ECO's 300 instances), so that the
staging region gets back below what the descriptor queue's region takes above. The
wider centre leaves each lane group 32.6 µm of lane logic. V and S are
in the region because, left outside it, they were pushed over the lane logic
of groups 0 and 1 and their patch logic crossed the SRAM column west of the
centre. The run records "Centre revision, grid and clock trials" and "Placement
trials on the revised RTL" give the placements and global routes of this
floorplan and of the narrower ones tried.
The flow starts each column on a placement site, which costs up to one site
(0.054 µm) a column.

Each lane group's slice of the header contexts sits in its own exclusive region
at the foot of its lane logic, just above the south band, between the 6 µm pin
bands of its two SRAMs. Word w of chunk k holds header bytes 32k + 2w and
32k + 2w + 1, which the merge sends on output lane group
((32k + 2w) mod 64) / 16. A group holds 512 context flops and 32 clock gates
(384 and 24 in group 3, whose chunk 3 words end at byte 120), about 195 µm², at
60% in a 20.6 µm wide box. Without the regions global placement drew the
contexts of all four groups west of the centre, after the staging logic. The
lane groups' aligner and port registers and the header builder's control are
left to global placement, which clusters the aligner under the centre column.
Fencing them as the table below draws it raised the route estimate sevenfold
(see the run record "Global route convergence").

.. list-table:: Columns, west to east, as first planned with a 70 µm centre (estimate, x in µm from the west edge)
   :header-rows: 1
   :widths: 20 18 12 50

   * - Column
     - x
     - Width
     - Contents
   * - West column
     - 0 to 20.00
     - 20.00
     - Register port and its crossing, clock and reset entry, scan ports,
       ``reg_clk`` tree
   * - Lane group 0
     - 20.00 to 96.75
     - 76.75
     - Bank 0 SRAM (MY), 43.31 µm of lane logic, bank 1 SRAM (R0). The lane
       logic holds the input register slice, write path, lane checksum sums,
       read register and the header context slice for its 16 lanes.
   * - Lane group 1
     - 96.75 to 173.50
     - 76.75
     - As lane group 0
   * - Centre column
     - 173.50 to 243.50
     - 70.00
     - Template SRAM (MY) and counter SRAM (R0) flush north, facing each other
       across a 20 µm channel, with the cutter, checksum
       combiner, header builder control, descriptor queue and read requester
       beneath them
   * - Lane group 2
     - 243.50 to 320.25
     - 76.75
     - As lane group 0
   * - Lane group 3
     - 320.25 to 397.00
     - 76.75
     - As lane group 0, its bank 1 SRAM flush with the east edge
   * - South band
     - 0 to 397.00
     - 15 high
     - Cross-lane rotator stage, header merge, output register and skid entry

SRAM placement
~~~~~~~~~~~~~~

Every macro has its pins on one M4 edge, from read data at the bottom, through
write data, to address, enables and clock at the top. The 84 µm tall payload
SRAMs cannot turn, so they stand upright and flush with the north core edge,
over the top 84 µm of the core. Their write data and control pins then face the
DMA input and their read data faces the band of about 99 - 84 = 15 µm along the
south edge. Adjacent lane groups meet back to back, where no pins face each
other.

In the centre column the template SRAM (MY) stands at the west, its back to lane
group 1, and the counter SRAM (R0) at the east, its back to lane group 2. Their
pin edges face the 20 µm channel, which opens south onto the logic beneath them.
Both are flush with the north edge, so the template's read data (the bottom
12 µm of its edge) lies nearest that logic.

A band of 6 µm along every payload SRAM pin edge is held to 30% placement
density, so that the hold buffers of the SRAM inputs find room next to the pins.
The counter SRAM's pin edge gets no band, because it faces the staging region,
whose fence already holds its density. With a band there, the global placer
pressed the staging cells against the fence's east edge over the held band, and
detailed placement packed them at 100% density beside it. The template SRAM has its channel instead, and its clock pin is hung
two buffers above the nearest leaf of the register tree, so that it is clocked
ahead of the registers that launch into it and its inputs meet their 50 ps of
hold without buffers.

Pins
~~~~

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 60 12

   * - Edge
     - Ports
     - Pins
   * - North
     - ``dma_desc_*``, ``dma_rd_*``, ``dma_cpl_*``, ``dma_done_*``
     - 727
   * - South
     - ``mac_t*``
     - 580
   * - West
     - ``reg_*``, ``scan_*``, ``core_clk``, ``reg_clk``, ``core_rst_n``,
       ``reg_rst_n``
     - 120

``dma_cpl_data`` and ``mac_tdata`` run in bit order from west to east, above and
below their own lane groups. The pin order for the DMA engine and the MAC is
written out as a file that both neighbours use, and "Malawi-TSO integration"
says how it reads on a mirrored copy.

The cutter's region
~~~~~~~~~~~~~~~~~~~

The cutter sits in its own exclusive placement region in the centre column,
because the ECO must land there. The region spans the column less a 5 µm channel
on each side and hangs below the staging region. Its height holds the cutter's
cells, 1,000 repair cells and 300 more instances, each at the cutter's mean
cell area, at 58% utilisation. The repair cells of the cutter's own nets join
the region, about 930 of them after placement. At the cutter's mean of
0.121 µm² a cell, the 300 take about 36 µm² and the repair allowance about
121 µm². The last stage of the register read-data mux is placed in the same
region (see "The ECO").

Horizontal tracks
~~~~~~~~~~~~~~~~~

Signals route on M2 to M7. Traffic between lane groups can cross an SRAM column
only on M6 over the SRAMs, or through the south band on M4 and M6. Over an SRAM,
M6 has 84 / 0.064 = 1,312 tracks. Each M6 strap of the power grid blocks about
six tracks, so two straps every 5.4 µm (84 tracks) would take 14% of them, and a
global-route adjustment of about 15% would leave about 950. The wire table counts
900, which keeps room for the clock trunk and for pin access at the column edges
(estimate). The south band has 15 / 0.048 = 312 M4 tracks and about 200 M6
tracks between straps, of which about 400 are usable beside its own logic.

The rotation is split so that it crosses each column once. The coarse step is a
4:1 select by lane group, in which each group's 128-bit read word runs once
along the strip on M6 and is registered on both sides, so each wire has a full
cycle. The fine step, up to 15 bytes, stays inside each lane group and its
neighbour.

.. list-table:: Horizontal wires beside the centre column (estimate)
   :header-rows: 1
   :widths: 50 15 35

   * - Wires
     - Count
     - Crossing
   * - Coarse rotation (4 x 128, registered both sides)
     - 512
     - M6 over the SRAMs
   * - Header image bus
     - 256
     - M6 over the SRAMs
   * - Lane group controls, replicated per group
     - about 60
     - M6 over the SRAMs
   * - **M6 subtotal**
     - **about 830**
     - **of about 900 usable**
   * - Patch fields
     - about 200
     - South band
   * - Others (register windows, status and counts, reset and scan)
     - about 150
     - South band
   * - **South band subtotal**
     - **about 350**
     - **of about 400 usable**

The cuts beside the centre column carry every bus, and those further out carry
fewer. The global-route congestion map is read against this table from the first
placed run on. If a column overflows, the M5 and M6 straps over the SRAMs can be
laid at twice the pitch, which returns about 75 tracks a column. The drop over
the macros then rises by about 2 mV, which keeps it below the drop over the
cells because the macros draw less current per area.

Both measures are in the flow, and further. The M6 straps over every SRAM are
laid every 21.6 µm by the macro grid (about 48 tracks), and the core grid's M6
straps every 10.8 µm, while the M5 straps, which reach the SRAMs' M4 supply
bars, keep their pitch. Global routing derates M4 to M7 by this table's 15% and
M2 and M3 by the platform's 25%, since only M2 and M3 serve cell pins. Global
routing itself derates M6 by only 5%, because M6 serves no pin and its wires
cross the SRAM columns without a via, while placement keeps the 15% so that it
spreads cells for the tighter estimate.

The measured crossings are far above the wire table, because the header
builder, the descriptor queue and the cutter talk to every lane group. The route
guides of trial N's global route (run record "Descriptor queue beside its
entries"), which ends with no overflow, count the wires across each SRAM
column, over the SRAM and in the south band below it (y < 30.5 µm), at the
middle of the SRAM so that no pin is counted. The usable tracks after straps and
adjustment are about 1,200 on M6 over an SRAM, and in the band about 590 on M2,
500 on M4 and 390 on M6.

.. list-table:: Route guides across the SRAM columns, trial N after global routing
   :header-rows: 1
   :widths: 34 14 13 13 13

   * - SRAM column (cut at x)
     - M6 over the SRAM
     - M2 in the band
     - M4 in the band
     - M6 in the band
   * - lane groups 0 and 1 (78.9 µm)
     - 399
     - 171
     - 197
     - 155
   * - west of the centre (144.0 µm)
     - 652
     - 505
     - 397
     - 311
   * - east of the centre (320.7 µm)
     - 766
     - 550
     - 433
     - 336
   * - lane groups 2 and 3 (369.0 µm)
     - 390
     - 157
     - 171
     - 170

East of the centre the band's M2 runs at 93% of its usable tracks and M6 over
the SRAM at 64%. Before the descriptor queue was fenced beside its entries,
2,294 nets crossed that column and global routing ended with overflow there.

The mac_tready enable tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

``mac_tready`` enables about 650 flops (the output register's 579 bits and the
slice's control) from a pin in the middle of the south edge. After its 450 ps
budget and the 30 ps setup uncertainty, 1,000 - 450 - 30 = 520 ps remain. A tree
with a fanout of four needs ceil(log4 650) = 5 levels to reach the flops up to
about 210 µm away. At about 50 ps a level at SS (BUFx4 and BUFx8 at 12 to 23 fF,
from the kit's Liberty), with about 35 ps for the enable gate and 40 ps of flop
setup, the path comes to about 325 ps, which leaves about 195 ps (estimate).
Sign-off's port timing at SS after routing measures it.

Clock tree
----------

``core_clk`` enters mid-west and runs east on a buffered trunk, at double width
and spacing on M6 and M7, to one tap in each lane group, in the centre column
and in the west column. Leaf trees are built from the taps. The SRAM clock pins
are taken off before clock tree synthesis and hung on the leaf trees after it,
because the tree builder would otherwise put them on a separate macro tree whose
arrivals differ from the flops' and cost hold buffers. ``reg_clk`` has its own
small tree in the west column.

The taps are balanced to within 30 ps of each other. Each tap's register
subtree and each clock gate is one branch, and every branch is delayed with
buffers at its root until its mean arrival meets a target, the mean of the
branch at 90% of the branches (``TSO_CLOCK_BALANCE_PCT``). Padding every branch
to the latest one set the insertion of the whole tree by its deepest gated
branch (851.5 ps at SS on the first pass). The branches later than the target
are reported, to be made earlier at their cause. The tree builder
itself grows only the leaf trees, below the taps and the clock gates. Only the
trunk keeps a non-default rule, and the rules that the tree builder gives the
roots of its leaf trees are taken off before global routing. Every cell that
drives a clock net is kept from timing repair once the branches are balanced,
and the tree's buffers stay RVT.

.. list-table:: Insertion delay at SS, RVT (estimate from the kit's Liberty)
   :header-rows: 1
   :widths: 45 35 20

   * - Part
     - Basis
     - Delay
   * - Trunk to lane group 3 (about 360 µm)
     - 8 stages of BUFx12f at about 11 fF, about 32 ps each
     - about 255 ps
   * - Tap buffer
     - BUFx12f at about 23 fF
     - about 37 ps
   * - Branch buffer
     - BUFx4 at about 12 fF
     - about 55 ps
   * - Clock gate
     - ICGx2 at about 12 fF (16 flops)
     - about 65 ps
   * - **Total**
     -
     - **about 410 ps**

Buffers can stand only in the logic columns and the south band, so a trunk stage
spans about one logic column or one back-to-back SRAM pair (about 45 µm). The
sum, about 410 ps before derates, matches the target of about 400 ps. Port
budgets count from the mean arrival, so the insertion moves none of them, but
gated and ungated port flops must stay within sign-off's window around that
mean. The SDC is sourced again after clock tree synthesis so that the budgets
follow the tree.

Power grid
----------

The grid keeps the follow-pin rails on M1 and M2, straps on M5 and M6, and a
mesh on M7 to M9. The M9 straps are the block's supply pins, laid on the pitch
of the chip's own M9 grid so that it runs straight through. As for any hard
macro, the block's drop is analysed from those pins, and the drop from the
chip's bumps to them is the chip's share of its supply tolerance. M7 straps are
kept sparse because signals use M7 too.

The block's limit is 2% of 0.7 V at TT, 14 mV per rail. The analysis puts 3 mW
on each ``fakeram_256x128`` and 2 mW on each of the other two, 28 mW in all. The
workload's power is estimated at 100 to 130 mW, which is 2.5 to 3.3 W/mm² over
0.0393 mm².

The M9 pitch of 21.6 µm is the one assumed for the chip's M9 grid. M7 has one
pair of straps for each M9 pair because signals use it, M8 carries no signals
and takes a pair every 10.8 µm. M5 keeps a pitch of 5.4 µm, and M6 has a pair
every 10.8 µm, because M6 also carries the block's horizontal traffic beside
the SRAM columns (see "Horizontal tracks"). The drop of that grid is estimated
on these assumptions:

- The whole 130 mW is drawn by the cell area between the macros, so the
  current density is 0.130 / 0.7 / 25,809 = 7.2 µA/µm². The macros draw less
  per area (3 mW / 0.7 V over 1,404 µm² is 3.1 µA/µm²).
- Sheet resistance is 0.46 Ω/sq on M5, 0.38 on M6 and 0.40 on M7, from the
  platform's extraction rules at minimum width, and 0.40 on M8 and M9, which is
  the value that sign-off applies. The rails are 31 Ω/µm (M1) and 30 Ω/µm (M2)
  at 18 nm.
- Each strap segment between two feeds on the layer above carries the current
  of its own pitch times its length, I = J x p x L, spread evenly. Its worst
  drop is I x R / 8, with R its resistance between the feeds.
- Via resistance is as in the platform's RC settings (17.2 Ω a cut for V2 and
  V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8).

.. list-table:: Grid and static drop per rail at 130 mW (estimate)
   :header-rows: 1
   :widths: 14 8 12 12 12 14 12 16

   * - Layer
     - Dir
     - Width (µm)
     - Pitch (µm)
     - Fed every (µm)
     - Current a segment
     - R (Ω)
     - Drop (mV)
   * - M1, M2 rails
     - H
     - 0.018
     - 0.54
     - 5.4
     - 21 µA
     - 82.3
     - 0.22
   * - M5
     - V
     - 0.12
     - 5.4
     - 10.8
     - 0.42 mA
     - 41.4
     - 2.17
   * - M6
     - H
     - 0.288
     - 10.8
     - 21.6
     - 1.68 mA
     - 28.5
     - 5.99
   * - M7
     - V
     - 0.544
     - 21.6
     - 10.8
     - 1.68 mA
     - 7.94
     - 1.67
   * - M8
     - H
     - 1.6
     - 10.8
     - 21.6
     - 1.68 mA
     - 5.40
     - 1.13
   * - M9 (pins)
     - V
     - 1.6
     - 21.6
     - pins
     - 10 mA a strap
     -
     - 0
   * - Vias
     -
     -
     -
     -
     -
     -
     - 2.7
   * - **Total**
     -
     -
     -
     -
     -
     -
     - **15.4**

The pitch is that of one net, and each net's straps lie between the other's. The
via line counts a single cut at each step from a rail up to M5 (46 Ω, 0.97 mV),
one cut from M5 to M6 taken as two square cuts (2.48 mV), 28 cuts from M6 to M7
at a cut pitch of 0.078 µm (0.50 mV), 75 from M7 to M8 (0.18 mV) and about 190
from M8 to M9 at 0.114 µm (0.06 mV). At 130 mW the drop would be about 110% of
the 14 mV limit. The grid is sized for the workload's measured power instead
(below), which leaves it at about a fifth of the limit. The largest shares are
the M6 straps and the single-cut via stacks under them. With M6 at 5.4 µm the
estimate was 9.3 mV at 130 mW, so a denser M6 pitch is the first remedy if
sign-off measures more, at the cost of the tracks that it gave back. M7 straps
take about 6% of M7's tracks. The 397 µm width holds 18 M9 straps of each net, about 10 mA each.

The table above assumed 130 mW. The first full pass measured 21.7 mW in the
cells on the workload, and the drop analysis adds the macros at the
specification's 28 mW, so the grid carries about 50 mW (71 mA). The cells' share
of the table then scales to about 15.4 x 21.7 / 130 = 2.6 mV.

SRAM supply
~~~~~~~~~~~

Each SRAM draws its current through M4 supply bars that cross the macro every
0.768 µm. At 3 mW a payload SRAM draws 3 / 0.7 = 4.3 mA, and the template and
counter SRAMs 2.9 mA each. In the first pass the macro grid had M6 straps but
no M7, so that current ran down the M5 straps to the core grid below the macro,
and sign-off measured 15.5% of drop at ``u_buf_b0_g1``. The macro grid now
straps the bars on M5 every 2.16 µm, ties the M5 straps to M6 straps every
21.6 µm, and ties the M6 straps to M7 straps laid over the macro every 5.4 µm,
which reach the core grid's M8 straps every 10.8 µm.

.. list-table:: Drop from a payload SRAM's supply bars to the M9 pins, per rail, at 4.3 mA (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Resistance
     - Drop (mV)
   * - M4 to M5, 8 straps x 109 bars, one cut each
     - 0.015 Ω
     - 0.06
   * - M5 straps to the nearest M6 strap
     - 83.4 Ω a 21.6 µm segment
     - 1.4
   * - M5 to M6, 32 crossings of one to two cuts
     - 0.36 Ω
     - 1.6
   * - M6 straps to the nearest M7 strap
     - 7.1 Ω a 5.4 µm segment
     - 0.32
   * - M6 to M7, 12 crossings
     - 0.04 Ω
     - 0.16
   * - M7 straps to the nearest M8 strap
     - 8.0 Ω a 10.8 µm segment
     - 0.18
   * - M8 to the nearest M9 pin, up to 10.8 µm
     - 2.7 Ω
     - 1.5
   * - **Total, with the cells' 2.6 mV**
     -
     - **about 7.8 (1.1%)**

Over an SRAM column the macro grid's M6 straps take about 48 of the 1,312 M6
tracks (four pairs of about 12 tracks), as in the track table above, and its
M7 straps about 24% of M7's tracks over the macro, which vertical signals
hardly use there.

Sign-off's ir check takes its power from an extracted, routed database, so it
cannot judge a grid before routing. ``make ir-estimate`` stands in on a placed
database. It feeds the grid over the M9 pins with the kit's sheet resistances,
as sign-off does, puts the specification's power on the macros and each cell's
power from an earlier sign-off run on the cells. On the routed database of the
first sign-off pass it read 8.0% at ``u_buf_b0_g1`` where sign-off read 15.5% at
the same SRAM, so it reads low by a factor of about two, for a cause not found.
The flow's own drop figure in its final report (9.8% on that database) takes
M8 and M9 at the extraction rules' resistance, about a fiftieth of the kit's
0.40 Ω a square that sign-off applies, and the SRAMs at their views' power, so
it is not quoted.

Synthesis and closure
---------------------

Flops use RVT, as do the clock buffers. Logic may use LVT and SLVT, with SLVT at
most 28% of cells. Synthesis is mapped at the slow corner. Yosys maps flops to
DFFHQx4, which has no scan twin, so that cell is barred and the project's own
script swaps the flops for SDFH after the floorplan and stitches the chains by
location after global placement. SDFHx1 has only an inverting output, so a
chain's data can come out inverted. Clock gates are instantiated in the RTL.

Timing repair runs at both the slow and the fast corner, and the SDC is sourced
again after clock tree synthesis so that port budgets follow the tree. Setup is
repaired on placement parasitics after detailed placement, because global
placement leaves single-drive gates on long nets, and again after the tree.
Hold is repaired after the tree with the kit's delay cells (HB1 to HB4) allowed,
which the platform otherwise bars with its other cells below unit drive. The cut
loop closes through restructured RTL and placement, with no multicycle path. The
flow saves a database after each stage and restarts from the stage whose inputs
changed.

Every fence but the staging region's stays exclusive through the flow, and the
centre column is fenced from the north edge down to the cutter. Two steps keep
cells near their connections despite that. After global placement, with the
staging fence released, a free cell that stands more than 20 µm outside the
box of the cells it connects to is moved to their median, because global
placement pushes a gate between two fenced regions along the rows into the
lane groups. After every repair, a repair cell whose loads all lie in one
fenced region joins that region, because legalisation would otherwise move it
out of the fence.

The ECO
-------

Tail-balanced fragmentation lands on the cut loop after netlist freeze, as the
ECO revision of the block. When the bytes left after a full fragment would be
fewer than 64, that fragment is cut short by whole granules so that the last one
carries at least 64 bytes. If the last fragment would carry r bytes, the one
before it carries F - 8 x ceil((64 - r) / 8) and the last 64 + (r mod 8). Take a
VXLAN segment at MSS 1,448 with MTU 1,500 and OH = 20. Its outer payload is
70 + 1,448 = 1,518 bytes, which would leave as 1,480 and 38. With the change it
leaves as 1,480 - 32 = 1,448 and 70. "Malawi-TSO interface", section "ECO
revision: tail-balanced fragmentation", gives the rule in full, and the
reference model (``fragment_sizes`` in ``model/tso_model.py``) follows it.

Logic
~~~~~

The enable is the reserved bit 1 of ``CUT_CFG`` (``TAIL_BAL``), a flop
``frag_bal`` beside ``frag_en`` inside ``tso_cutter``, whose write strobe and
write data already cross into the cutter's region. A reserved bit that reads as
0 is a constant, which synthesis removes from the read-data mux, so the last
stage of that mux is placed in the cutter's region too. The new flop, its gates
and its read-back then need no change outside the region.

The balance itself is a module of its own, ``tso_tail_balance`` (instance
``u_cutter.u_tail``). It takes the values that the packet planner's registers
load, after their enable: bytes left in the segment (``frag_left``), the next
fragment's offset, the packet's payload and outer payload, and its MF bit.
When the planner loads a fragment with more to follow, ``TAIL_BAL`` is set and
the bytes left behind it are fewer than 64 (bits 13:6 of ``frag_left`` clear),
it moves g = 8 - floor(r / 8) granules. Payload and outer payload lose 8g
bytes, the next offset loses g, and the bytes left become 64 + (r mod 8), so
the next fragment is the last. The first fragment of a segment and every later
one pass through the same select, because both load the same registers.

The module sits behind the registers' enable on purpose. The base netlist holds
each of its inputs as the net at a register's D pin, so the ECO copies only the
module's own cells, and its hierarchy is kept in synthesis (``eco/config.mk``)
so that synthesis cannot merge them into the planner's next-state logic. With
the select inside that logic instead, a trial copied 1,296 cells. The price is
timing. The module's compare waits for the bytes left behind the fragment,
which come last out of the planner (from the template fields through the
fragment size), and its select then drives 55 register inputs, so the cut
loop's worst path grows by the compare, a buffer tree and the select.
Deciding a later fragment from the registered bytes left does not remove this,
because fragment 0 of a job started from the next-job entry is still decided in
the cycle that its sizes arrive (runs/eco_balance_rework.rst).

The change is ``eco/tail_balance.patch``, which ``make eco-rtl`` applies to a
copy of the base RTL in ``build/eco/rtl``. The base RTL, its flow settings and
scripts stay as they are, so the base revision keeps building from its own
files. The patch assumes these names and lines of ``tso_cutter.sv``, and a
rebase must keep them: the ``CUT_CFG`` block with ``frag_en`` and the read-back
``{31'd0, frag_en}``, the planner's nets ``advance_pkt``, ``held_next``,
``mf_next``, ``frag_left_next``, ``frag_offset_next``, ``payload_next`` and
``outer_payload_next``, and the planner's register block under
``if (advance_pkt)``, in which ``frag_left``, ``frag_offset``, ``pkt_payload``,
``pkt_outer_payload`` and ``pkt_mf`` load without a reset.

Verification
~~~~~~~~~~~~

The ECO revision has its own design description, ``build/eco/design.json``,
written by ``make eco-design`` from the base's with the patched RTL. Its twelve
bench runs are copies of the base runs with ``TAIL_BAL`` set from the start
(``eco_workload`` to ``eco_queue_corner``, without the second backpressure
seed), and ``eco_tail_balance``. That run leaves remainders of 0, 8, 56, 63,
64 and 65 bytes after two and three full fragments on VXLAN at MTU 576, 1,500
and 9,216, VXLAN with a 24-byte outer header, IP in IP at MTU 1,500 and IP in
IP at MTU 576 with a 60-byte outer header. It places balanced fragment ends on
and one byte past beat boundaries, sends balanced jobs back to back in windows
of the throughput figure, checks that ``TAIL_BAL`` alone changes nothing, and
ends with 40 random jobs. The bench compares every byte of every packet with
the model, which covers each fragment's offset, MF bit, lengths and checksums,
and it asserts the header latency on every run.

``make eco-compare`` runs the twelve base runs through the ECO revision and the
base RTL in lockstep with ``TAIL_BAL`` clear and compares every output port in
every cycle. ``plain_sizes`` writes the reserved bit to read it back, so it runs
from a copy of its case with the bit held clear. ``make eco-compare-fails`` sets
``TAIL_BAL`` at reset in the ECO revision, which the comparison must refuse. The
ECO's sign-off configuration draws its mutants in the cutter and the top level,
by keeping the other units free of them, so that some land on the ECO's lines.

Layout
~~~~~~

``make eco-layout`` is the ECO stage, run on the base revision's final database
(``ECO_START``). It works in this order:

#. Synthesise the ECO revision's RTL with the base's settings
   (``make eco-synth``, results under the flow variant ``eco``).
#. Write the start database's netlist and run ``eco/cone_patch.py`` on both
   netlists. Registers pair by name, without the cell type that synthesis
   appends. A random simulation of both netlists over the same register,
   port and macro values (4,096 patterns) finds the registers whose next state
   changed, and any net that depends on a new register counts as changed. Each
   changed register's fan-in cone is copied from the new netlist down to nets
   that the database already holds (same signature, at least 64 ones and 64
   zeros). The patch is written as odb commands. A register that synthesis
   had merged in the base (``pkt_payload[0]`` with ``pkt_outer_payload[0]``)
   is paired with its twin.
#. In one OpenROAD session (``eco/eco_layout.tcl``): start incremental global
   routing, apply the patch, give the new flop the clock leaf, scan enable and
   chain place of ``frag_en``, sweep the cutter's gates that drive nothing,
   place the new cells at the mean of their pins inside the region, take the
   filler out of the region and legalise only the new cells, every other cell
   locked.
#. Repair setup at SS by sizing, with every cell and net outside the region
   kept untouched, and hold at FF and TT with a delay cell in front of each
   changed or new register whose data pin misses by less than 5 ps, then
   legalise the repair cells the same way. The resizer cannot buffer here,
   because it stops on a kept net (ODB-0373).
#. Count the instances added and moved against the start and stop above 300
   (``ECO_LIMIT``), before any routing.
#. Put the filler back by name and place where no new cell stands, fill the
   gaps, connect the supplies, destroy the wires of every net whose pins
   changed, finish incremental global routing and write ``5_eco_placed.odb``.
#. Route in detail (``ECO_ITERATIONS``). A stop on a pin without access
   (DRT-1231) frees that pin's net and routes again, up to three times. The
   stage writes ``6_1_fill.odb``, and the flow's final report and GDS steps
   then write ``6_final.odb`` and ``6_final.gds`` of the variant, with the scan
   chain list that ``scan-sim`` reads.

``make eco-layout-fails`` shows the stage stopping on a patch over a limit of 20
instances, ``make eco-check`` simulates every register of the ECO database
against the new netlist (``make eco-check-fails`` shows it refusing the
unpatched start), and ``make eco-timing`` reports the cut loop's worst paths in
either mode. Detailed routing in the stage still covers the whole block, which
took 39.7 GB before the trial stopped it. Routing only the changed nets, with
every other net held, is open. The stage does not repair hold in the shift mode,
because it loads one set of constraints. The ECO's sign-off times both modes.

Sign-off
~~~~~~~~

``signoff/malawi_tso_eco.toml`` includes the same locked limits as the base. Its
``[frozen]`` table starts from the base's final database and keeps the clock
tree, the placement, the ports, the pins, their order and the outline. The
cutter's region may change, so its cells (``u_cutter/*``) are listed under
``except``. The stage removes the cutter's gates that the patch leaves without
loads, and the new flop is a new sink of a region leaf. Added cells and filler
are not changes of the start's placement. A goal bounds ``cells_added +
cells_moved`` to 300. ``equiv`` compares the final netlist with the ECO
revision's synthesis, and ``rtl`` with its RTL.

Verification
------------

The self-checking testbench is written from this specification and checks every
output against a reference model. Its register driver raises ``reg_req`` 0.2 ns
and changes the address 3.9 ns after the ``reg_clk`` edge, so that a request
seen before its address settles would read the wrong register. It has twelve
runs, and its tables hold up to 8,192 packets and 16,384 output beats a run.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Covers
   * - ``workload``
     - Sustained traffic over 328 KB of payload in 28 jobs, MSS 64 to 16,256.
       Jobs at MSS 64 on a plain and a VXLAN header (a header every two and
       every three beats), then mixed sizes with fragments and template
       changes, then MSS 16,256, where two segments take 508 of the 512 buffer
       words. The first two jobs at MSS 16,256 run with ``mac_tready`` high
       half the time, so that the writer fills the buffer. Prints ``FIGURE mac_beat_pct``, the two input figures and
       ``mac_span_pct``, and gives the activity for power.
   * - ``vxlan_frag``
     - VXLAN jobs fragmented at MSS 64 and 1,448, with every checksum, offset,
       MF bit and identification checked. One outer header (TTL 55) gives a
       template sum that carries across bits 10 to 13 of the outer
       accumulation.
   * - ``plain_sizes``
     - Plain TCP jobs from 1 to 65,535 bytes at MSS 64 to 16,256, including two
       segments of the largest MSS in the buffer at once. Then lengths near
       65,535 and MSS 64 and 16,256 at H 120, plain and VXLAN, and each
       descriptor outside the ranges alone (MSS 0, 1, 32, 63, 16,257 and
       16,383, and length 0), followed by a job in range. A 40,000-byte job at
       MSS 16,383 and a 700-byte job at MSS 32 each have jobs in range queued
       behind them. 78 jobs in 114,040 cycles.
   * - ``mtu_options``
     - MTU 576, 1,500 and 9,216 with outer headers of 20 and 24 bytes, IP in IP,
       and ``FRAG_EN`` clear. Then 24 templates with fields outside the ranges
       (H, MTU, outer offsets and kind), each with two jobs alone, followed by
       a job on the slot written back and one on another slot, and one with
       jobs in range queued behind it. 143 jobs in 240,580 cycles.
   * - ``backpressure`` (seeds 1 and 2)
     - Random ``mac_tready`` and ``dma_rd_ready`` patterns. Each beat and each
       request is taken once and in order, and stays stable while valid and not
       ready. Each run ends with the DMA engine at full rate and one-beat jobs
       under the random ``mac_tready``, first in runs broken by jobs on other
       templates and then on one template, so that transfers wait for
       hand-overs. Then payloads across a 2^44 boundary: 8,192 bytes at MSS
       1,448 from ``ADDR_HI`` 0x12345 and ``addr`` 0xFFF_FFFF_F551, and a carry
       into each even bit of ``ADDR_HI`` (seed 1) or each odd bit (seed 2).
       Last, ``ADDR_HI`` is rewritten with ``dma_rd_ready`` low while job A has
       read 0 at the port and read 1 in the skid entry and job B waits. A keeps
       the old value on all four of its reads, and B takes the new one. A read
       address that wraps past 2^64 is not tested.
   * - ``template_change``
     - Short jobs on alternating templates, against the template-change bound.
       The last phases send one-packet jobs on a new plain header after a long
       job at MSS 64 (H 54 then 66, and H 66 then 54), whose second packet on
       the new header has only the bound of max(A + 10, E + 1), and the nine
       smallest late-start cases that random runs found: plain H 60 then a
       Geneve H 112 job of two segments, plain H 70 then two one-packet
       jobs on Geneve H 112 or on IPIP H 86, and six in which a job at MSS 64
       (VXLAN H 112, plain H 76, IPIP H 78, IPIP H 86, IPIP H 88 or IPIP H
       100) is followed by short jobs on a header over 96 bytes (plain H 104,
       VXLAN H 104, 114 or 118, or Geneve H 112). The last of them needs a
       transfer into a context's lower half. Three phases hold the strict bound
       of max(A + 10, E + 1): a one-beat plain H 54 job after a VXLAN H 104
       job, with its completion 4 and then 1 cycle after its read, and, after a
       core reset, an IPIP job on H 116 (length 558, MSS 555) followed by one
       on H 118 (length 143, MSS 64), whose second segment follows a packet
       whose context held only two chunks of the new header.
   * - ``reset_core``
     - A ``core_clk`` reset alone in mid-traffic, with an access in the first
       cycle after it ends.
   * - ``reset_reg``
     - A ``reg_clk`` reset alone in mid-traffic, with an access in the first
       cycle after it ends. Then a write of 0x2B6A9BE8 to 0x124C that waits in
       a core reset is abandoned by ``reg_rst_n``, 3, 4 or 5 ``reg_clk`` edges
       after ``reg_req`` rises, while the master drops ``reg_req`` and drives
       its next write (0x8C90967F to 0x1288) from that edge. The core reset
       ends 4 to 10 ``core_clk`` cycles later, 21 cases in all. 0x1288 must keep
       0x82DBA715, and 0x124C must read its old value or 0x2B6A9BE8.
   * - ``reg_inflight``
     - A register read whose acknowledge is crossing when the core reset
       arrives, and template and counter writes that meet jobs. The last phase
       holds the MAC behind the jobs A to D above, reads ``OUT_JOB_COUNT`` with
       one beat let out after each read, rewrites template 3 as soon as the
       count passes D, and checks that D leaves with its own header while a
       later job on template 3 takes the new one. Eight random rounds follow,
       each rewriting a slot as soon as the count passes its last job, a
       one-packet job behind a stopped MAC. ``make reuse-fails`` runs the
       directed phase with the rewrite at D's ``dma_done_valid``, and requires
       the bench to fail on D's header.
   * - ``cpl_error``
     - ``dma_cpl_error`` at several offsets in a job, checking ``mac_tuser``,
       ``dma_done_error`` and ``ERR_COUNT``.
   * - ``queue_corner``
     - A job's last beat completing two segments with three queue entries full
       (1,020 bytes at MSS 1,000), and the queue held full at MSS 64.

Every run checks the latency bounds above in its phases at full rate, except
across a reset and for a job outside the ranges. The RTL holds 11 assertions,
among them that the segment queue never overflows and that the writer does not
wait while it holds a word for the free bank, and eight on the header builder's
staging copies, early starts and held sums. They are evaluated in every cycle
of the twelve lockstep runs of ``make compare``, which is built with assertions
on, and not in the bench runs of sign-off. ``make assert-fails`` plants a fault
for each assertion in a copy of the RTL, one run at a time, and checks that
exactly that assertion fires. The run stops at the first failed assertion.

The bench does not check the packets of a job outside the ranges. It closes
the job after 1,000 cycles without a transfer on any port, or when the next
job's first packet begins. It then checks one ``dma_done_valid`` pulse after
the job's last completion beat, ``JOB_COUNT``, ``PKT_COUNT``, ``ERR_COUNT`` and
``OUT_JOB_COUNT`` exactly and ``STATUS`` idle, and writes ``SEG_COUNT`` to 0.
Every later job is checked exactly. ``tests/range/range_cases.py`` runs each of
the 35 cases outside the ranges in ``plain_sizes`` and ``mtu_options`` as a
bench run of its own, built with assertions, and names the assertion that
stops a run. With ``--rtl-from`` it takes the RTL of another revision.

``make random-jobs`` runs the bench, built with assertions, on random
mixed-template jobs at full rate with ``mac_tready`` high: 100 fixed seeds of
180 jobs each, 18,000 jobs in all. The jobs mix plain, IPIP, VXLAN and Geneve
templates with headers of 54 to 120 bytes, change template on most jobs, and
carry 1 to 11,999 bytes at MSS 64 to 16,256 with fragmentation on. The
generator takes every expected packet from the reference model. The bench
counts late starts against max(A + 10, E + 1) and the template-change bound
instead of stopping at the first one. The step fails on any other bench error
and when it counts more late starts than ``tests/random/known_late_starts.txt``
allows. ``make random-jobs-fails`` shows it refused for its late starts with
an earlier header builder, and fails when the run stops for any other reason,
such as a bench that does not build. ``--header-from`` gives such a header
builder the stage advances of the current pipeline. For runs by hand,
``random_jobs.py --first N`` takes the seeds after the fixed ones.

``make bench-contexts3`` builds the bench with ``HDR_CONTEXTS`` set to 3 and
runs all twelve bench runs, with assertions on. Each run must pass, except
those listed with their first error in ``tests/contexts/known_misses.txt``,
which must fail with exactly that error. The step fails when a listed run
passes.

``make random-stalls`` runs the same seeds with ``random_jobs.py --stalls``.
It holds ``mac_tready`` and ``dma_rd_ready`` low at random, adds MAC stalls of
up to 200 cycles (bench mode ``mac_stall``) and delays completions, with the
latency check off. Every packet's data, order and handshakes are checked, and
the stall window above fails a run on any idle cycle. Over the 100 seeds
``make random-stalls`` counts no idle cycle and no late segment start.
