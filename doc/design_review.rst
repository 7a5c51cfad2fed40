Malawi-TSO design review
========================

The plan of the block was reviewed before any design work by working concrete
cases through it and recomputing its budgets. Rows 1 to 11 are the faults found
then, rows 12 to 14 came from a second reading of the plan, and rows 15 to 21
from a review of the plan's revision after the first full pass. Each fix is now
part of "Malawi-TSO specification". The last column says what has been run and
passed, and what is still open with the run or check that will cover it.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 32 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - High
     - With ``mac_tready`` registered before use, the block loads the next beat
       in the cycle that the MAC drops ready, so the beat on the port is lost or
       reordered and ``mac_tdata`` changes under ``mac_tvalid``. With
       ``dma_rd_ready`` registered, a request held until the registered ready
       confirms it is taken twice (4 KB of duplicate completions).
     - Each ready input drives the load enable of its port stage directly
       (output register and one skid entry), and only the pipeline behind it
       sees a registered copy. The ``mac_tready`` tree reaches about 650 flops
       in the 520 ps left after its budget and the uncertainty.
     - Bench runs ``backpressure`` (seeds 1 and 2) pass. Port timing of
       ``mac_tready`` after routing is open: at placement, 26 endpoints behind
       it still miss setup.
   * - 2
     - High
     - At an SRAM column, a log shifter's 16- and 32-byte stages put 768 wires
       across the centre, with 256 template wires, about 200 patch wires and
       about 150 others. That is about 1,400 wires against about 1,200 usable
       tracks.
     - The coarse rotation is a 4:1 select by lane group, each group's word
       running once along the strip on M6 (512 wires at every cut) and
       registered on both sides. The fine rotation of up to 15 bytes stays
       local. The specification keeps a table of wires against tracks at each
       SRAM column.
     - Open, and the case holds in the design as built. The first placed run's
       route guides count 900 to 975 wires on M6 over the columns beside the
       centre and about 1,500 in the south band, where M2 and M4 are full (the
       placement record in runs/). The first full pass then stopped in global
       routing with about 24,000 of overflow, 99% of it at those two columns,
       and about 1,000 of the crossing nets belong to the header builder's
       256-bit image bus and template staging, where the fix budgets a 64-bit
       bus (the first-pass record in runs/). On the frozen RTL, with M6 derated
       by 5% for routing, global routing left 170 of overflow after 25
       iterations, at the column west of the centre, where the header
       builder's patch and bus words cross twice (the global-route record in
       runs/). With five rounds of rip-up the first routed pass leaves 670 of
       overflow, 453 of it on M6, and detailed routing still had 22,004
       violations after four iterations, most of them on M2 to M4 (the record
       of the first routed pass in runs/). The first sign-off pass, bounded to
       seven iterations, left 16,221 violations, 16,206 of them between x =
       140 and 240 µm: at the template SRAM's pin edge and the template
       staging region, and in the south band beside the column west of the
       centre (the record of the first sign-off pass in runs/).
   * - 3
     - High
     - With each rail fed at points on a 50 µm grid, scaling the 2.7% that this
       kit gives at 1.6 W/mm² to the block's 2.6 to 3.3 W/mm² gives 4.3 to
       5.6%, against a limit of 2%.
     - The point feed modelled a chip's bumps, not this block. As a hard macro
       the block is fed over its M9 supply pins, laid on the chip grid's pitch,
       and analysed from them. The drop from the bumps to the pins is the
       chip's share. The grid is sized from the workload's power.
     - Open. Sign-off ir at every full run, against the grid derived in the
       specification. The first sign-off pass read 15.47% on VDD and 15.15% on
       VSS, worst at a payload SRAM, with the workload at 77.95 mW (the record
       of the first sign-off pass in runs/).
   * - 4
     - High
     - Finished segment sums have nowhere to wait. At MSS 64 with VXLAN each
       input beat completes a segment that leaves as three beats, so after 768
       cycles 512 summed segments are waiting. At MSS 1,448 three are pending
       while two contexts exist.
     - A segment queue of four entries (sum, start word and lane, length,
       error). The writer holds a beat that would complete a segment while the
       queue is full.
     - Bench runs ``vxlan_frag``, ``queue_corner`` and ``workload`` at MSS 64
       and 1,448 pass, checking every checksum. The segment queue's overflow
       assertion is evaluated in every cycle of the twelve lockstep runs of
       ``make compare``, which are built with assertions on, and has not fired.
       ``make assert-fails`` shows it firing, alone, when a copy of the RTL
       admits a fifth segment.
   * - 5
     - High
     - With ``dma_cpl_error`` on a read's last beat only, a failing 4 KB read at
       MSS 1,448 lets segment 0 leave by cycle 55 with a valid checksum over bad
       data, before the error arrives at cycle 63. Holding segments for the
       error would break the 10-cycle header latency.
     - ``dma_cpl_error`` is set on every beat of a failed read, which still
       returns its full length. Each packet of a segment that holds a bad byte
       leaves with ``mac_tuser`` set at ``mac_tlast``, and the job ends with
       ``dma_done_error``.
     - Bench run ``cpl_error`` passes.
   * - 6
     - High
     - A ``core_clk`` reset alone, with the neighbours running, leaves the DMA
       engine owing 384 beats of an old job, which the next job takes as its
       payload, and the MAC holding a packet without ``mac_tlast``. A register
       read whose acknowledge was crossing is cleared, so ``reg_ack`` rises with
       ``reg_rdata`` of 0.
     - ``core_rst_n`` is the transmit pipe's reset, common to the block, the
       DMA engine's channel and the MAC's transmit port, as "Malawi-TSO
       integration" states. A core reset does not cut a register handshake
       short. An access that completed keeps its acknowledge and data until
       ``reg_req`` falls.
     - Bench runs ``reset_core``, ``reset_reg`` and ``reg_inflight`` pass,
       each with an access in the first cycle after the reset ends.
   * - 7
     - High
     - One 256-bit single-port template SRAM gives 32 bytes a cycle, so short
       jobs on alternating templates (four reads for a two-beat VXLAN packet)
       cap the output at 50 to 75%. A job whose first segment is still arriving
       idles the output too (a 1,448-byte job followed by one at MSS 8,948 idles
       116 cycles), so one beat per cycle across job boundaries cannot hold.
     - Throughput is one beat in every cycle in which a summed segment is
       waiting or being sent. Templates of queued jobs are fetched ahead into a
       staging copy. "Malawi-TSO interface" bounds the one remaining case, a
       template change after a job whose output is shorter than ceil(H / 32)
       cycles.
       ``mac_beat_pct`` counts only the cycles in which a segment is waiting.
     - The workload run, MSS 64 to 16,256, gives ``mac_beat_pct`` 100. Bench
       run ``template_change`` is open: one window of small-MSS jobs on three
       alternating templates reaches 94.5%.
   * - 8
     - Medium
     - With even and odd words and the read winning, a writer that holds one
       word locks to the reader's parity when reads fall on alternate cycles
       (plain TSO at MSS 64), writes only every other cycle and cannot get
       ahead of the reader.
     - The writer holds two consecutive words and writes whichever one's bank
       the reader leaves free.
     - The workload run gives ``mac_beat_pct`` 100, and its
       ``cpl_accept_pct``, which counts ``dma_cpl_ready`` against the input
       rule of "Malawi-TSO interface", is 100 over jobs at MSS 64 with a
       header every two and every three beats. A copy of the writer that
       takes a beat only every other cycle gives 60 and fails, as does the
       header latency check in the same run (``make input-checks-fails``).
       The writer's assertion that no held word waits for a free bank is
       evaluated in the twelve runs of ``make compare`` and has not fired.
       ``make assert-fails`` shows it firing, alone, when a copy of the writer
       also waits for the other bank's read.
   * - 9
     - Medium
     - Choosing ``HDR_CONTEXTS`` only by nearness to 48,000 cells can pick 1,
       which costs an idle cycle a header (96% at 1,514-byte frames). The plan's
       registers come to about 8,500 flops, not 7,500, and the SRAM inputs need
       about 6,000 hold buffers.
     - ``HDR_CONTEXTS`` is 2 or 3, whichever is nearer the size. The area
       derivation uses 8,500 flops and keeps whitespace at the SRAM pin edges
       for hold buffers.
     - The first synthesis counted 89,717 cells with 2 contexts and 100,896
       with 3, so ``HDR_CONTEXTS`` is 2 (the synthesis record in runs/). Hold
       repair after the clock tree of the first full pass inserted 13,761
       buffers for 2,766 endpoints, more than twice the 6,000 allowed for. Most
       of them drove scan inputs between flops on different clock branches.
       With the chains ordered again by clock leaf after the tree and the kit's
       delay cells allowed, the tree of ``35692ff`` needed 6,037 hold cells for
       4,572 endpoints and met hold at FF in the flow's own timing (the
       hold-repair record in runs/).
   * - 10
     - Medium
     - The ECO's reserved bit reads as a constant 0, which synthesis removes
       from the read-data mux, so the ECO would need a gate outside the
       cutter's region.
     - The last stage of the register read-data mux is placed in the cutter's
       region.
     - The ECO stage's trial on the sign-off pass's database added 136
       instances and moved none, all inside the cutter's region, with the new
       flop on a clock leaf of the region and in the cutter's chain
       (runs/eco_trial.rst). Sign-off's ``[frozen]`` check passed on that
       database before detailed routing. Open: routing and the full sign-off
       of the ECO revision.
   * - 11
     - Low
     - The kit's ``fakeram_256x128`` and ``fakeram_256x64`` models OR each write
       into the old word, so the buffer reads back wrong data once it wraps in
       the project's simulations. A 24-byte outer IPv4 header at MTU 1,500 gives
       1,504-byte fragments if F assumes 20 bytes.
     - The project writes its own models of all three SRAMs. F uses the
       template's outer header length.
     - Bench runs ``workload`` (328 KB, wrapping the buffer about ten times)
       and ``mtu_options`` (an outer header with options) pass on the
       project's SRAM models.
   * - 12
     - High
     - A job's last beat can complete two segments. At MSS 1,000 a job of 1,020
       bytes ends segment 0 (byte 999) and segment 1 (the job's end, byte 1,019)
       in one beat. With three of the four queue entries full the beat was
       admitted and one result was lost.
     - The job's end counts as a second completion. Such a beat is admitted
       only with two free entries, counting segments still in the checksum
       pipeline, and its two results are pushed in the same cycle into a queue with two write ports.
     - Bench run ``queue_corner`` passes. The overflow assertion is evaluated
       in the twelve runs of ``make compare`` and has not fired, and ``make
       assert-fails`` shows it firing in ``queue_corner`` when a copy of the
       writer admits beats up to five entries.
   * - 13
     - High
     - A 64-bit header image bus takes 13 cycles to load a 104-byte VXLAN image.
       One-segment jobs of 256 payload bytes on alternating templates (six
       output beats each) then cap the output at 46%. A third context does not
       help, because both contexts load over the same bus.
     - The image bus is 256 bits wide, matching the template SRAM word, and the
       patch fields have separate wires. The bus, the 512 rotator wires and the
       lane group controls take about 830 of the 900 usable M6 tracks at each
       SRAM column, and the patch fields cross in the south band.
     - Fixed differently: the bus is 256 bits wide, each context keeps its
       image between packets of a job and only chunks with a patched field
       cross, so VXLAN segments at MSS 64 leave one beat a cycle in
       ``template_change``. Open: that run's alternating-template window
       (94.5%), and the congestion at the columns (row 2).
   * - 14
     - High
     - The register request could be sampled before its address settles. With
       ``reg_req`` early in its 4 ns input budget and ``reg_addr`` late, a
       two-flop synchroniser at 1 GHz shows the request to the core after about
       2 ns while the address is still changing. RTL simulation hides this
       because all inputs change together, and setup analysis does not time the
       asynchronous crossing.
     - ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` are registered
       in ``reg_clk``, and the registered request is synchronised, so address
       and data have settled a ``reg_clk`` period earlier. The constraints bound
       the qualified data paths to less than one ``core_clk`` period
       (``set_max_delay``).
     - Every bench run drives ``reg_req`` 0.2 ns and the address 3.9 ns after
       the ``reg_clk`` edge, and passes. Early sign-off's constrained check
       passes on the placed run. The crossings check is open until the final
       netlist.
   * - 15
     - High
     - A payload writer or read requester that runs at half rate passes the
       goal figure. ``mac_beat_pct`` counts only cycles in which a summed
       segment waits, and with slow input the output waits on input, so no
       such cycle is lost.
     - The interface states, at the ports, when ``dma_cpl_ready`` may be low and
       when a read may be held back while ``dma_rd_ready`` is high. The workload
       run counts both rules, which must read 100.
     - Workload run: ``cpl_accept_pct`` and ``read_issue_pct`` 100. ``make
       input-checks-fails`` refuses a writer at half rate (60) and a read
       requester at half rate (54.2).
   * - 16
     - High
     - Software cannot tell when a template slot may be rewritten.
       ``dma_done_valid`` reports payload arrival, while the job's headers may
       still be fetched from the slot, so a rewrite after it can change a
       queued job's header.
     - ``OUT_JOB_COUNT`` counts the jobs whose last header has left its staging
       copy. A slot may be rewritten once the count passes the last job on it.
     - Phase of ``reg_inflight``: the MAC is stopped behind four one-segment
       jobs on templates 0 to 3, template 3 is rewritten when the count allows
       it, and D leaves with its own header. ``make reuse-fails`` refuses a
       rewrite at D's ``dma_done_valid``.
   * - 17
     - High
     - A throughput figure over every cycle from the first output beat to the
       last cannot reach 100, because a job's first segment is summed before
       its header leaves and the four-entry segment queue bounds the writer's
       lead (about 92% on a mixed 64 KB workload).
     - ``mac_beat_pct`` keeps its windowed definition as the goal, and the input
       rules of row 15 catch slow input. The figure over every cycle is printed
       as a diagnostic.
     - Workload run: ``mac_beat_pct`` 100, ``mac_span_pct`` 68.6 (diagnostic).
   * - 18
     - High
     - A goal workload of MSS 536 to 8,948 never needs a header more often than
       every 10 cycles and holds at most 280 buffer words, so a slow header
       builder or a writer locked to alternate cycles passes it.
     - The workload spans MSS 64 to 16,256, with phases at MSS 64 (plain and
       VXLAN) and at 16,256, where two segments take 508 buffer words.
     - Workload run: 28 jobs, ``mac_beat_pct`` 100 with both input rules at 100,
       and the buffer reaching 520 words held.
   * - 19
     - High
     - The template SRAM's read-data and write-data pins lie on every M4 track.
       Their 256 nets a group each turn on M5, which takes about 12.3 µm of
       tracks, so a channel narrower than that in front of the edge brings back
       the router's violations there.
     - A 12 µm channel in front of the pin edge holds only the cells that drive
       or take its pins, fenced. Descriptor entries, port buffers and repair
       buffers stay out, and the SRAM's clock is taken two buffers earlier in
       the tree so that its inputs need no hold buffers.
     - Centre trial D (run record "Centre revision, grid and clock trials"):
       global routing leaves 3,018 of overflow, about 1,000 of it along the
       channel's east edge, where the 512 data nets leave the channel and the
       repair buffers of those nets stand outside the fence. Trial N (run
       record "Descriptor queue beside its entries"): global routing ends with
       no overflow, and detailed routing, stopped at 1,445 violations, had about
       200 of its 2,565 after eleven iterations at the channel's east side (x =
       180 to 220 µm). Open: detailed routing has not ended clean.
   * - 20
     - High
     - An ECO stage that repairs after routing and fill, at SS only, leaves its
       buffers unrouted, misses hold at FF and can touch drivers outside the
       cutter's region.
     - The ECO stage brings in only the new logic, repairs inside the region
       with every other cell untouched, legalises only changed cells, counts
       the instances and stops above 300, then routes, fills and connects the
       supplies.
     - ECO trial on the base database of the first sign-off pass: 136
       instances added, none moved. Its detailed routing did not finish, and
       the cut loop lost about 210 ps at SS on placement parasitics (open).
   * - 21
     - Medium
     - The grid calculation used the measured 78 mW, of which 56 mW were the
       SRAM views, while the drop analysis takes the macros at 28 mW. A payload
       SRAM's M4 supply bars also reached the grid only through the M5 straps,
       which run down to the core grid below the macro.
     - The calculation uses 28 mW of macros and the cells' workload power
       (about 22 mW). Each SRAM gets M7 straps tied to its M6 straps and to the
       core grid's M8.
     - The specification's calculation gives about 4.7 mV (0.7%) at a payload
       SRAM. ``make ir-estimate`` reads 0.65% on VDD and 0.48% on VSS on a
       placed database. Open: sign-off's ir check, which needs a routed
       database, has not run on the new grid.
   * - 22
     - High
     - The staging region, exclusive in global placement, filled the 140 um
       centre, and the header builder's packet stages V and S went to the lane
       logic of groups 0 and 1. 1,171 of the 2,438 nets across the SRAM column
       west of the centre were the builder's, 366 of them in the patch logic
       ahead of the bus register. On the revised RTL that flow left 24,486 of
       global-route overflow.
     - V, S, their fields and the bus controls join the staging region, and
       the centre column is 168 um, so that the region stays near 60%. The
       west column gives up 12 um for it, and each lane group keeps 32.6 um
       of logic between its SRAMs.
     - Trials F and I of runs/revised_placement.rst: the column's overflow
       fell from 8,871 to 313 and 278, the total to 10,844 and 10,607. Open:
       the template channel's east edge, and setup after the tree
       (-320.8 ps in I against -164.5 ps with the earlier flow).

Cases that were worked through and held include the outline and column widths,
the pin counts on each edge, the buffer at the largest MSS (509 of 512 words for
two segments), fragment sizes and offsets at MTU 576, 1,500 and 9,216, the
10-cycle latency (8 stages, 9 with a bank conflict), the port budgets other than
``mac_tready``, skew between clock taps, the SLVT cap, the size of the ECO
(about 150 instances with repair) and scan chains kept within one domain. The
expected clock insertion of 380 to 400 ps is above the first aim of 300 ps,
which no requirement depends on because port budgets count from the mean
arrival.
