Malawi-TSO interface
====================

Malawi-TSO (`malawi_tso`) takes TSO jobs from the DMA engine, fetches each
job's payload once and sends TCP segments, and the outer IPv4 fragments of
tunnelled segments, to the MAC as a 512-bit AXI4-Stream. This page gives what
you see at the ports and in the registers, fully enough to verify the block
from. The packet rules come first, then the ports, the register map, resets and
the cases in which two requests meet on one resource.

Byte and bit order
------------------

A 512-bit bus carries 64 byte lanes. Lane ``i`` is bits ``[8i+7:8i]``, and the
first byte of a stream travels in lane 0 of its first beat. Multi-byte packet
fields are in network order, so the most significant byte of a field comes
first in the packet. Register fields are little-endian: bit 0 is the least
significant bit of the 32-bit word.

Jobs
----

A job is one descriptor: a payload in host memory and the number of a header
template. The block cuts the payload into segments of at most MSS bytes, puts a
patched copy of the template in front of each, and sends the result.

Descriptor
~~~~~~~~~~

A descriptor is one 128-bit transfer on ``dma_desc_data``.

======== ============= ===========================================================
bits     field         meaning
======== ============= ===========================================================
43:0     ``addr``      byte address of the payload, low 44 bits
47:44    ``template``  template number, 0 to 15
63:48    ``length``    payload length P in bytes, 1 to 65,535
95:64    ``seq``       TCP sequence number of the first payload byte
111:96   ``ip_id``     inner IPv4 identification of the first segment
125:112  ``mss``       maximum segment size M in bytes, 64 to 16,256
127:126  reserved      ignored
======== ============= ===========================================================

The read address is ``{ADDR_HI, addr}``, 64 bits, with ``ADDR_HI`` from the
register of that name, and a payload may cross a 2^44 boundary. A job takes
``ADDR_HI`` once, when its first read is loaded into the port register (or into
the skid entry behind a waiting read), and every read of the job carries it. A
write to ``ADDR_HI`` that completes before the job's descriptor is accepted is
seen by the job, and one whose ``reg_req`` rises after the job's first read
appears on the port is not.

The block does not check the ranges. A descriptor whose length, MSS or template
fields lie outside them gives packets that this page does not define, and the
block goes on with the next job. Such a job still gives one ``dma_done_valid``
pulse and counts once in ``OUT_JOB_COUNT``, in job order. A job of length 0 is
read as one byte at ``addr``.

Template
~~~~~~~~

The template memory holds sixteen slots of 128 bytes. Slot bytes 0 to 119 hold
the packet's headers, starting with the Ethernet destination address. Slot bytes
120 to 127 hold the template's fields, as one 64-bit little-endian word (byte
120 holds bits 7:0).

======== ================ =======================================================
bits     field            meaning
======== ================ =======================================================
5:0      ``hdr_len``      header length H, in 2-byte units (H = 54 to 120)
11:6     ``outer_ip``     offset of the outer IPv4 header, in 2-byte units
17:12    ``outer_l4``     offset of the first byte after the outer IPv4 header
23:18    ``inner_ip``     offset of the inner (or only) IPv4 header
29:24    ``tcp``          offset of the TCP header
43:30    ``mtu``          tunnel path MTU in bytes, 576 to 9,216
45:44    ``kind``         0 plain TCP/IPv4, 1 IPv4 and UDP tunnel (VXLAN,
                          Geneve), 2 IPv4 tunnel without UDP (IP in IP),
                          3 reserved
55:46    ``flow``         outer identification counter, 0 to 1,023
63:56    reserved         ignored
======== ================ =======================================================

All offsets count bytes from the start of the packet. With kind 0 the fields
``outer_ip``, ``outer_l4``, ``mtu`` and ``flow`` are ignored. The outer IPv4
header length is OH = ``outer_l4`` - ``outer_ip``, with options included. Kind 1
has its UDP header at ``outer_l4``. The template must satisfy ``outer_ip`` <
``outer_l4`` <= ``inner_ip`` < ``tcp`` < H for kinds 1 and 2, and ``inner_ip`` <
``tcp`` < H for kind 0. Each IPv4 header runs from its offset to the next
(``inner_ip`` to ``tcp``, ``outer_ip`` to ``outer_l4``), options included, and
its IHL must give that length. The inner protocol must be TCP. These are not
checked.

Segments
~~~~~~~~

A job of P bytes with MSS M gives N = ceil(P / M) segments. Segment k (from 0)
holds payload bytes kM to kM + L_k - 1, with L_k = min(M, P - kM). Each segment
is one TCP segment behind a copy of the template's H header bytes, patched as
below. A template field that is not listed is sent as the template holds it.

=========================== ======================================================
field                       value sent for segment k
=========================== ======================================================
inner IPv4 total length     H - ``inner_ip`` + L_k
inner IPv4 identification   ``ip_id`` + k, modulo 2^16
inner IPv4 header checksum  computed over the patched inner IPv4 header
TCP sequence number         ``seq`` + kM, modulo 2^32
TCP flags                   the template's, with FIN and PSH cleared on every
                            segment but the last, and CWR cleared on every
                            segment but the first
TCP checksum                computed over the pseudo-header (inner source and
                            destination address, protocol 6, TCP length
                            H - ``tcp`` + L_k), the patched TCP header and the
                            segment's payload
outer IPv4 total length     H - ``outer_ip`` + L_k (kinds 1 and 2, unfragmented)
outer IPv4 identification   the flow's counter value (kinds 1 and 2)
outer IPv4 flags, offset    MF and the 13-bit offset set to 0, DF and the
                            reserved bit as the template holds them
outer IPv4 header checksum  computed over the patched outer IPv4 header
outer UDP length            H - ``outer_l4`` + L_k (kind 1)
=========================== ======================================================

The outer UDP checksum is sent as the template holds it, and must be zero. The
outer identification counter of the template's flow is read for each segment of
a tunnel job and incremented by one, modulo 2^16, once per segment, so that every
outer datagram of a flow carries the next number and the fragments of one
datagram share it. Kind 0 reads no counter.

Fragments
~~~~~~~~~

For kinds 1 and 2, with ``FRAG_EN`` set in ``CUT_CFG``, a segment whose outer
datagram H - ``outer_ip`` + L_k exceeds the MTU is sent as outer IPv4
fragments. The outer payload is D = H - ``outer_l4`` + L_k bytes: the inner
headers from ``outer_l4`` on, then the segment's payload. Each fragment but the
last carries F = floor((MTU - OH) / 8) * 8 bytes of it. Fragment j carries outer
payload bytes jF to min((j + 1)F, D) - 1.

- Fragment 0 is template bytes 0 to H - 1, patched, followed by the first
  F - (H - ``outer_l4``) bytes of the segment's payload. It carries every inner
  header and the inner checksums.
- Fragment j > 0 is template bytes 0 to ``outer_l4`` - 1 (the Ethernet and outer
  IPv4 headers), patched, followed by the next payload bytes.
- In every fragment the outer IPv4 total length is OH plus the fragment's
  outer payload, the offset is jF / 8, MF is set on all but the last, the
  identification is the datagram's, and the header checksum is computed for the
  fragment. The UDP length stays that of the whole datagram.

With ``FRAG_EN`` clear, such a segment is sent whole. Software must clear DF in
a template whose segments can be fragmented. A write that changes ``FRAG_EN``
while jobs are in flight applies to the segments planned after it. A segment
that is being cut at that moment follows the old or the new value whole.

Packets on the MAC port
~~~~~~~~~~~~~~~~~~~~~~~

Packets leave in job order, segment order and fragment order. Every beat of a
packet but the last has all 64 bytes of ``mac_tkeep`` set. The last has
``mac_tlast`` set and keeps lanes 0 to ((length - 1) mod 64). ``mac_tuser`` is
meaningful with ``mac_tlast`` only and is 0 on other beats.

A completion beat with ``dma_cpl_error`` set marks each payload byte in it as
bad. Every packet of a segment that holds a bad byte, all its fragments
included, leaves with ``mac_tuser`` set at ``mac_tlast``, which tells the MAC to
drop it. Such packets still carry their full length and the data as read. The
job's ``dma_done_error`` is set.

Ports
-----

========================= ===== ===== ==========================================
port                      dir   width meaning
========================= ===== ===== ==========================================
``core_clk``              in    1     datapath clock, 1.0 GHz
``reg_clk``               in    1     register port clock, 100 MHz, asynchronous
``core_rst_n``            in    1     core reset, active low, synchronous
``reg_rst_n``             in    1     register port reset, active low,
                                      synchronous to ``reg_clk``
``scan_en``               in    1     scan shift enable, test enable of the
                                      clock gates
``scan_in``               in    16    scan chain inputs
``scan_out``              out   16    scan chain outputs
``dma_desc_valid``        in    1     descriptor valid
``dma_desc_ready``        out   1     descriptor ready
``dma_desc_data``         in    128   descriptor
``dma_rd_valid``          out   1     read request valid
``dma_rd_ready``          in    1     read request ready
``dma_rd_addr``           out   64    read byte address
``dma_rd_len``            out   13    read length in bytes, 1 to 4,096
``dma_cpl_valid``         in    1     completion beat valid
``dma_cpl_ready``         out   1     completion beat ready
``dma_cpl_data``          in    512   completion data, packed from lane 0
``dma_cpl_last``          in    1     last beat of a read
``dma_cpl_error``         in    1     the read failed (set on every beat of it)
``dma_done_valid``        out   1     one-cycle pulse when a job's payload has
                                      been written into the payload buffer
``dma_done_error``        out   1     with ``dma_done_valid``: a completion of the
                                      job had its error set
``mac_tvalid``            out   1     AXI4-Stream valid
``mac_tready``            in    1     AXI4-Stream ready
``mac_tdata``             out   512   packet data
``mac_tkeep``             out   64    byte enables
``mac_tlast``             out   1     last beat of a packet
``mac_tuser``             out   1     with ``mac_tlast``: drop the packet
``reg_req``               in    1     register request
``reg_ack``               out   1     register acknowledge
``reg_write``             in    1     1 for a write
``reg_addr``              in    16    byte address, a multiple of 4
``reg_wdata``             in    32    write data
``reg_rdata``             out   32    read data, valid while ``reg_ack`` is high
========================= ===== ===== ==========================================

In the RTL ``scan_out`` is held at 0 and ``scan_in`` is unused. In the
netlist it shows the last flop of each chain, so while ``scan_en`` is low its
value is not defined. The chains
from ``scan_in[i]`` to ``scan_out[i]`` exist only in the netlist after
placement, where chain 15 holds the ``reg_clk`` flops and its two ports are
timed against ``reg_clk``.

Descriptor, read and completion ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dma_desc``, ``dma_rd`` and ``dma_cpl`` follow the AXI4-Stream rules: a
transfer happens in a cycle with valid and ready both high, and a source holds
its valid and data until the transfer. The block takes descriptors only while
``ENABLE`` is set in ``CTRL`` and its descriptor queue (four entries) has room.

The block splits each job into reads of 4,096 bytes, in address order, and a
last read of the remainder, so every read but the last is a multiple of 64
bytes. The DMA engine returns completions in request order, each read as
ceil(length / 64) beats packed from lane 0, with ``dma_cpl_last`` on its last
beat. The bytes of a job's completions, in order, are its payload, and a job's
first beat starts a new beat. A failed read still returns its full length, with
``dma_cpl_error`` set on every beat. The block may issue the reads of later
jobs before the completions of earlier ones have arrived.

``dma_done_valid`` pulses once for each job, in job order, no earlier than the
cycle after the job's last completion beat is accepted. The pulse follows the
write of the job's last payload word into the payload buffer, which can wait
while ``mac_tready`` is low. ``dma_done_error`` is
set with it when any completion beat of the job had its error set.

MAC port
~~~~~~~~

``mac_t*`` follows AXI4-Stream. Once ``mac_tvalid`` is high it stays high, with
every other ``mac_t`` output stable, until the beat is taken, and each beat
leaves exactly once. ``mac_tready`` may change in any cycle.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and hold
all four until ``reg_ack`` rises. The block raises ``reg_ack`` when the access
is done, with ``reg_rdata`` valid for a read. You then lower ``reg_req``, and the
block lowers ``reg_ack``. ``reg_rdata`` holds its value until ``reg_ack`` falls.
The next request may rise in the cycle after ``reg_ack`` is seen low. The block
registers ``reg_req`` and the three qualified inputs in ``reg_clk`` before the
request crosses to ``core_clk``, so the address and data have settled long
before the core reads them. Counted from the ``reg_clk`` edge that launches
the change of ``reg_req``, ``reg_ack`` rises at most five cycles after
``reg_req`` rises and falls at most four cycles after ``reg_req`` falls. An
access that meets a core reset starts when the reset ends, and its ``reg_ack``
rises at most four cycles after ``core_rst_n`` rises. The first access after a
``reg_clk`` reset keeps these bounds when ``reg_req`` rises in the second cycle
after ``reg_rst_n`` rises or later, and takes one cycle more when it rises in
the first.

Registers
---------

Every register is 32 bits wide at a byte address that is a multiple of 4. A
read of an address that is not listed returns 0 and a write to it is ignored.
The core reset sets the registers to the values given. Templates and counters
keep their contents through either reset, and have no reset value.

======= ================= ====== ========== ==========================================
address name              access reset      fields
======= ================= ====== ========== ==========================================
0x0000  ``ID``            RO     0x54534F01 block identifier and revision
0x0004  ``CTRL``          RW     0          bit 0 ``ENABLE``: accept descriptors
0x0008  ``STATUS``        RO     0          bit 0 ``BUSY``: a job is queued or in
                                            flight; bits 6:4 descriptors queued
                                            (0 to 4); bits 10:8 segments in the
                                            segment queue (0 to 4)
0x000C  ``CUT_CFG``       RW     0x1        bit 0 ``FRAG_EN``: fragment tunnelled
                                            segments over the MTU; bit 1 reserved
                                            for tail-balanced fragmentation, reads 0
                                            (``TAIL_BAL`` in the ECO revision, see
                                            "ECO revision")
0x0010  ``ADDR_HI``       RW     0          bits 19:0 are ``dma_rd_addr[63:44]``
0x0020  ``JOB_COUNT``     RW     0          jobs done (``dma_done_valid`` pulses)
0x0024  ``SEG_COUNT``     RW     0          segments sent (last beat of a segment's
                                            last packet taken)
0x0028  ``PKT_COUNT``     RW     0          packets sent (beats with ``mac_tlast``
                                            taken)
0x002C  ``ERR_COUNT``     RW     0          jobs done with ``dma_done_error``
0x0030  ``OUT_JOB_COUNT`` RO     0          jobs whose last packet has entered the
                                            output stage (see "Rewriting a
                                            template slot")
0x1000  ``TEMPLATE``      RW     kept       template n, bytes b to b + 3 at
to                                          0x1000 + 128n + b (b a multiple of 4);
0x17FC                                      byte b in bits 7:0
0x2000  ``IDENT``         RW     kept       outer identification counter of flow f
to                                          at 0x2000 + 4f, bits 15:0; bits 31:16
0x2FFC                                      read 0 and are ignored on a write
======= ================= ====== ========== ==========================================

Bits that the table does not list read 0 and ignore writes. The five count
registers wrap at 2^32. A write sets any of the first four to the
value written. ``OUT_JOB_COUNT`` ignores writes, so that it never loses a job.

ECO revision: tail-balanced fragmentation
-----------------------------------------

The ECO revision of the block adds one function, for a customer whose
middleboxes drop small fragments. The function and its register bit await that
customer's approval. Until it is given, software must leave ``TAIL_BAL`` clear,
and the block then behaves exactly as the base revision. The base revision
reads the bit as 0 and ignores a write to it.

================ ============ ====== ==========================================
register, bit    name         reset  meaning
================ ============ ====== ==========================================
``CUT_CFG`` [1]  ``TAIL_BAL`` 0      balance the tail of a fragmented segment,
                                     as below (awaiting the customer's
                                     approval)
================ ============ ====== ==========================================

Rule
~~~~

``TAIL_BAL`` acts only where ``FRAG_EN`` is set and a segment of kind 1 or 2 is
sent as fragments (see "Fragments"). With D the segment's outer payload and F the
fragment payload, the base revision sends fragments of F bytes and a last one
of r = D mod F bytes, or of F bytes when r is 0. The remainder r counts outer
IPv4 payload bytes, so for a segment of two fragments the inner headers of
fragment 0 are part of what r is taken after.

When 0 < r < 64, the fragment before the last gives up g whole granules to the
last one:

- g = ceil((64 - r) / 8), which is 8 - floor(r / 8);
- the fragment before the last carries F - 8g bytes of outer payload;
- the last fragment carries r + 8g bytes, which is 64 + (r mod 8).

Every other fragment, and every segment with r = 0 or r >= 64, is cut as in the
base revision. A segment that is not fragmented, a plain job and a segment sent
with ``FRAG_EN`` clear are never changed, so ``TAIL_BAL`` alone has no effect.
When the fragment cut short is fragment 0, it loses payload bytes only and still
carries every inner header. Within the ranges of this page F is at least 512
bytes and the inner headers at most 106 - OH bytes, so fragment 0 keeps at least
342 payload bytes, and balancing is always possible.

The fields follow the new sizes. The offset of each fragment is the outer
payload of the fragments before it in 8-byte units, so the last fragment's
offset is ((n - 1)F - 8g) / 8 for n fragments. MF is set on every fragment but
the last, the outer total length is OH plus the fragment's outer payload, and
the header checksum is computed for each fragment. The identification and the
UDP length stay those of the whole datagram.

For a VXLAN template at MTU 1,500 with OH = 20 (F = 1,480, 70 bytes of inner
headers), a one-segment job of L bytes gives these fragments:

======= ==== ================== ================================
L       r    base revision      ECO revision with ``TAIL_BAL``
======= ==== ================== ================================
2,890   0    1,480 + 1,480      1,480 + 1,480
1,418   8    1,480 + 8          1,424 + 64 (last offset 178)
1,466   56   1,480 + 56         1,472 + 64 (last offset 184)
1,473   63   1,480 + 63         1,472 + 71 (last offset 184)
1,474   64   1,480 + 64         1,480 + 64
1,475   65   1,480 + 65         1,480 + 65
======= ==== ================== ================================

A write that changes ``TAIL_BAL`` while jobs are in flight applies to the
segments planned after it. A segment that is being cut at that moment may follow
either setting, and each segment follows one of them whole. Each bit of
``CUT_CFG`` is taken on its own, so a segment can follow one write's
``FRAG_EN`` and another's ``TAIL_BAL``. The core reset clears ``TAIL_BAL``.

Reset
-----

Both resets are synchronous, each to its own clock, and either may be asserted
alone. Hold ``core_rst_n`` low for at least four ``core_clk`` cycles. Hold
``reg_req`` low while ``reg_rst_n`` is low. The reset is fanned out through a pipeline inside the block. Every
``dma_`` and ``mac_`` ready and valid output is low from the first ``core_clk``
edge at which ``core_rst_n`` is sampled low until the logic behind it has left
reset, which takes at most 8 cycles after ``core_rst_n`` is sampled high. No
port accepts a transfer in that time. A transfer offered in the first cycle
after the reset ends waits until the port is ready, and is taken then.

A reset of ``core_clk`` alone drops every job, read, completion and packet in
flight. ``core_rst_n`` is the transmit pipe's reset, shared with the DMA
engine's channel and the MAC's transmit port, so the neighbours drop theirs too
and no completion or partial packet of an old job follows the reset. It sets
the registers to their reset values. It never cuts a register handshake short:
an access that completed before the reset keeps ``reg_ack`` and ``reg_rdata``
until ``reg_req`` falls, and an access whose request reaches the core during the
reset is carried out after the reset ends. Because no job survives it,
``OUT_JOB_COUNT`` restarts from 0 and you may rewrite every template slot at
once.

A reset of ``reg_clk`` alone lowers ``reg_ack`` and abandons the access in
flight. An abandoned write takes effect or not, with its own address and data,
so write it again. The core
keeps running, and its side of the handshake clears once it sees ``reg_req``
low. The next request after the reset is served normally. The registers keep
their values, so the job numbers that you keep against ``OUT_JOB_COUNT`` stay
valid.

Shared resources
----------------

Template memory
~~~~~~~~~~~~~~~

A job reads its template once, into a staging copy, some time after its
descriptor is accepted and no later than its first packet. A template write
that completes (``reg_ack`` high) before the job's descriptor is accepted is seen
by the job. A write that starts after the job's first packet has begun is not.
A write in between is seen or not, and the choice is free: each 32-byte word of
the slot is read at one instant, so a job sees, for each word, either all of its
old or all of its new bytes. A template read through the register port returns
the memory's contents. An access to the template memory through the register
port delays a packet by at most two cycles, in every bound below, while it is
in progress and for 64 cycles after its ``reg_ack`` rises.

Rewriting a template slot
~~~~~~~~~~~~~~~~~~~~~~~~~

``dma_done_valid`` tells you that a job's payload has arrived, not that its
template has been read. A job whose payload is in can still wait for its
template fetch until the packets ahead of it have left, for example behind a
stopped MAC. Use ``OUT_JOB_COUNT`` instead, which counts each job once, in job
order, when the job has entered the output stage. To rewrite slot n while jobs
run:

1. Number the jobs in the order in which their descriptors are accepted,
   starting from 1 after the last core reset, and keep L, the number of the
   last job on slot n.
2. Read ``OUT_JOB_COUNT`` until it is L or more. Compare modulo 2^32, with fewer
   than 2^31 jobs outstanding.
3. Write the slot. Jobs accepted after the write's ``reg_ack`` see the new
   contents, as above.

If no job on slot n has been accepted since the last core reset, you may write
at once.

The output stage holds the header contexts, in which each packet's header is
assembled from its job's staging copy of the template, and the aligner and port
registers behind them. A job enters it in the cycle in which the last 32-byte
word of its last packet's header is read from the staging copy onto the header
bus. From then on its packets take their headers from the bus register and the
contexts, which no template write changes, and neither the template slot nor
the staging copy is read for the job again. A write to the slot therefore
cannot reach the job's packets, even while they wait behind a stopped MAC.

``OUT_JOB_COUNT`` includes a job in every read whose request rises after the
last beat of the job's last packet has been taken. A job of one packet whose
payload has arrived is counted within 1,000 ``core_clk`` cycles after the last
beat before its own is taken, even while ``mac_tready`` stays low. The count
never includes a job whose descriptor was still unaccepted when the read's
``reg_ack`` rose. It says nothing about the job's payload, whose arrival
``dma_done_valid`` reports.

Identification counters
~~~~~~~~~~~~~~~~~~~~~~~

The block advances a flow's counter in the memory once for each segment of a
tunnel job. A register write to a flow's counter takes effect
between two segments: segments built after it count on from the written value.
Which segment comes first after it is free. A register read returns the value
that the next datagram of the flow will carry, as far as segments already built
go. Successive datagrams of a flow carry consecutive identification values
across jobs.

Count registers
~~~~~~~~~~~~~~~

A read returns the count at one ``core_clk`` cycle between the request and the
acknowledge. A write in the cycle of an increment sets the written value, and
that increment is lost.

Throughput and latency
----------------------

The block sends one output beat in every cycle in which ``mac_tready`` is high
and a segment whose payload has been summed is waiting or being sent, across
segment, fragment and job boundaries. The output can idle at a job boundary
while the next job's first segment is still arriving, because its checksum
leads it.

A segment's first packet leaves, with ``mac_tready`` held high, no later than
cycle max(A + 10, E + 1), where A is the cycle in which the completion beat
holding the segment's last payload byte was accepted and E is the cycle in
which the previous packet's last beat was taken. The first segment of a job
that fetches its template has one more bound, S + ceil(H / 32) + 10, where S
is the cycle in which the previous job's first packet began, and leaves no
later than the largest of the three. A job fetches its template when it is the
first job after a core reset, when its template differs from the previous
job's, or when it follows a write to the template memory made after the
previous job was accepted. A template change after a job with less output than
the template fetch can therefore idle the MAC.

The block as built has two header contexts. With ``HDR_CONTEXTS`` set to 3, the
first segment of a job that fetches its template can leave one cycle after
these bounds when the previous job also fetched its template and that
header's patched fields lie in every 32-byte chunk at word positions that
need three bus steps.

If ``mac_tready`` is low in any cycle from A - 2 to A + 4, the segment's last
payload word can wait in the block until the stall ends, and A then counts
from the first cycle after the stall in which ``mac_tready`` is high (again if
``mac_tready`` falls within the four cycles after it).

Throughput at the inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The output figure above cannot show an input that runs slow, because the
output then waits for the input and no summed segment is waiting. The two
input ports therefore have rules of their own, stated in transfers that you can
count at the ports. Every count below is over the transfers of the cycles
before cycle t, from the end of the last core reset.

- W is the completion beats accepted, less the payload words that have left on
  the MAC port. Each job's payload takes ceil(P / 64) words, word k holding its
  bytes 64k to 64k + 63, and a word has left once the MAC port has taken the
  beat that carries its last payload byte.
- Q is the segments whose last payload byte has been accepted on ``dma_cpl``,
  less the segments whose first beat has been taken on the MAC port.
- D is the payload bytes of the descriptors accepted in cycle t - 3 or earlier,
  and R the bytes of the reads taken.

.. list-table:: Input rules
   :header-rows: 1
   :widths: 35 65

   * - In cycle t
     - Allowed only when
   * - ``dma_cpl_ready`` low
     - W >= 515, or Q >= 4, or ``mac_tready`` was low in cycle t - 2
   * - ``dma_rd_valid`` low while ``dma_rd_ready`` is high
     - R = D, so that every read of a descriptor accepted three cycles earlier
       has been taken

Both rules are waived during a core reset and for 8 cycles after it. Outside
these cases ``dma_cpl_ready`` is high, whether or not a beat is offered. A
descriptor accepted in cycle a has its first read on the port by cycle a + 3,
or, if reads of earlier jobs are still waiting, in the cycle after the last of
them is taken. While ``dma_rd_ready`` stays high each further read follows in
the cycle after the one before it.
