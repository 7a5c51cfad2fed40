Malawi-TSO integration
======================

The chip places two copies of ``malawi_tso``, one per transmit pipe, each in a
4:1 strip of 445.068 x 116.640 µm between the DMA engine to the north and the
MAC to the south. The second copy is mirrored about the vertical axis (MY). This
page gives what you need to place, connect and time the copies. The ports,
registers and behaviour are specified in "Malawi-TSO interface", and the
floorplan, clocking and power grid in "Malawi-TSO specification". The outline
is fixed at RTL freeze, and the LEF gives its final size.

Edges and pin order
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 10

   * - Edge
     - Neighbour
     - Ports
     - Pins
   * - North
     - DMA engine
     - ``dma_desc_*``, ``dma_rd_*``, ``dma_cpl_*``, ``dma_done_*``
     - 727
   * - South
     - MAC
     - ``mac_t*``
     - 580
   * - West
     - Chip
     - ``reg_*``, ``scan_*``, ``core_clk``, ``reg_clk``, ``core_rst_n``,
       ``reg_rst_n``
     - 120

The pin order is kept in ``flow/pin_order.csv``, which the flow reads to place
the pins and which the designers of the DMA engine and the MAC use to order
theirs. It is generated, and its first line names its generator. The header
line is ``edge,column,order,port``, and each row is one port bit:

- ``edge`` is ``north``, ``south`` or ``west``.
- ``column`` is the span of the edge that holds the pin (``lane0`` to
  ``lane3`` and ``centre`` on the north and south edges, ``scan``, ``clock``
  and ``register`` on the west edge).
- ``order`` counts from 0 along each edge, west to east on the north and south
  edges and south to north on the west edge.
- ``port`` is the port and bit (such as ``dma_cpl_data[37]``).

The file fixes the sequence of the pins, and the LEF gives their positions. On
the north edge the ``dma_cpl_data`` bits of lane group g (bits 128g to
128g + 127) stand above that group's lane logic in bit order, and the other DMA
ports stand above the centre column. On the south edge each byte's eight
``mac_tdata`` bits are followed by its ``mac_tkeep`` bit, below the whole lane
group, and ``mac_tvalid``, ``mac_tready``, ``mac_tlast`` and ``mac_tuser`` sit
in the middle third of the centre column. On the west edge ``core_clk`` is at
mid-height, with the scan ports and ``core_rst_n`` below it and the register
port with ``reg_clk`` and ``reg_rst_n`` above it. North and south pins are on
M5, and west pins on M4.

On the mirrored copy
~~~~~~~~~~~~~~~~~~~~

On the copy mirrored about the vertical axis, a pin at x from the block's west
edge lies at W - x, where W is the width in the LEF. The ``order`` column still
counts from the block's own west end, which is now the copy's east end, so on
that copy the north and south orders run east to west and lane group 0 and
``dma_cpl_data[0]`` are at the east end. The pins of the west edge (register
port, clocks and scan) are on the copy's east edge, at the same heights and in
the same order. Order the bits of that pipe's DMA engine and MAC to match, or
the 512-bit buses will cross over in the channel between the blocks.

The pins at the ends of each group lie as follows in the LEF of the hand-off
run (runs/handoff.rst), with x measured from the copy's own west edge. Pins on
the north edge have their centre 0.096 µm below the top (y = 116.544 µm), and
pins on the south edge 0.096 µm above the bottom.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Pin
     - Edge
     - x, R0 (µm)
     - x, MY (µm)
     - Neighbour
   * - ``dma_cpl_data[0]``
     - North
     - 39.084
     - 405.984
     - DMA engine, lane group 0
   * - ``dma_cpl_data[127]``
     - North
     - 80.364
     - 364.704
     - DMA engine, lane group 0
   * - ``dma_cpl_data[128]``
     - North
     - 114.156
     - 330.912
     - DMA engine, lane group 1
   * - ``dma_cpl_data[511]``
     - North
     - 425.580
     - 19.488
     - DMA engine, lane group 3
   * - ``dma_desc_valid``
     - North
     - 172.572
     - 272.496
     - DMA engine, centre
   * - ``mac_tdata[0]``
     - South
     - 22.476
     - 422.592
     - MAC, lane group 0
   * - ``mac_tdata[511]``
     - South
     - 441.660
     - 3.408
     - MAC, lane group 3
   * - ``mac_tvalid``
     - South
     - 217.308
     - 227.760
     - MAC, centre
   * - ``core_clk``
     - West (R0), east (MY)
     - 0.096
     - 444.972
     - Clock, at y = 58.332 µm

``make handoff-check`` places the LEF once as it is and once mirrored (MY) in
OpenROAD, and checks every pin of ``flow/pin_order.csv`` on its edge and in its
order: west to east on the north and south edges of R0, east to west on those
of MY, and south to north on the west edge of R0, which is the east edge of MY.

Resets
------

``core_rst_n`` is the transmit pipe's reset. You must drive the same reset into
the block, the DMA engine's channel for that pipe and the MAC's transmit port,
because a core reset drops every job, read, completion and packet in flight in
the block, and the neighbours must drop theirs too. Otherwise the DMA engine
can return completions of an old job after the reset and the MAC can be left
with a packet that has no ``mac_tlast``.

Both resets are active low and synchronous to their own clock, so the chip's
reset controller must synchronise them. ``core_rst_n`` is timed like a DMA
output (400 ps outside the block) and ``reg_rst_n`` like the register port. What
each reset does at the ports is given in "Malawi-TSO interface", section
"Reset".

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Clock
     - Clears
   * - ``core_rst_n``
     - ``core_clk``
     - Every job, read, completion and packet in flight, the registers
       (``TAIL_BAL`` in the ECO revision too) and ``OUT_JOB_COUNT``. The
       ``dma_`` and ``mac_`` ready and valid outputs are low from the first
       edge that samples it low until at most 8 cycles after it is sampled
       high. A register access that has completed keeps its acknowledge.
   * - ``reg_rst_n``
     - ``reg_clk``
     - The register port's side of the crossing: ``reg_ack`` falls and the
       access in flight is abandoned. An abandoned write takes effect or not,
       with its own address and data, so software writes it again. The
       registers keep their values and the core keeps running.

Either reset may later be asserted alone, but power-up needs both. Neither
reset clears the SRAMs, so software must load every template slot and
identification counter before it sets ``CTRL.ENABLE``.

Power-up order
~~~~~~~~~~~~~~

The request's synchroniser and the acknowledge flag on the ``core_clk`` side of
the register crossing have no reset of their own. They clear once the
``reg_clk`` side's request flop, which ``reg_rst_n`` resets, has been seen low
through the synchroniser. A core that leaves reset before then can start a
register access from an unknown request, address and data, so ``reg_rst_n``
must have been low for three ``reg_clk`` cycles before ``core_rst_n`` is
released. Bring the block up in this order:

#. Start both clocks with ``core_rst_n`` and ``reg_rst_n`` low and ``reg_req``
   low.
#. Hold both resets low together for at least three ``reg_clk`` cycles
   (30 ns). That covers the synchroniser, the acknowledge's return through its
   own synchroniser and the core's reset tree, which needs four ``core_clk``
   cycles.
#. Release ``core_rst_n`` and ``reg_rst_n`` in either order.
#. Load the templates and counters through the register port, then set
   ``CTRL.ENABLE``. A request may rise in the first cycle after either reset
   ends. One that reaches the core while it is still in reset is carried out
   once the reset ends.

This order is derived from the RTL of the crossing and the reset tree, and a
four-state probe bore it out (runs/handoff.rst). With every data input unknown,
no control output was unknown after the resets were released together at
30 ns, or 20 ns apart in either order. With ``core_rst_n`` released at 4 ns,
before any ``reg_clk`` edge had sampled ``reg_rst_n``, ``dma_desc_ready``
stayed unknown.

Register clock
--------------

``reg_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. The crossing is
inside the block. The register port's inputs are registered in ``reg_clk``, the
request is synchronised into ``core_clk`` and the acknowledge back into
``reg_clk``. You need no phase relation between the two clocks, and if you
derive ``reg_clk`` from ``core_clk`` the block still treats them as
asynchronous. Time the register port against ``reg_clk`` alone, and declare the
two clocks asynchronous to each other at the block's boundary.

Registers
---------

Software reaches the block through the register port, at byte addresses in
``reg_addr``. Every register is 32 bits wide. The fields and the rules for
rewriting a template slot are given in "Malawi-TSO interface", sections
"Registers" and "Rewriting a template slot".

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 13 45

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x54534F01
     - Block identifier and revision
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``, accept descriptors
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``BUSY``, bits 6:4 descriptors queued, bits 10:8 segments queued
   * - 0x000C
     - ``CUT_CFG``
     - RW
     - 0x1
     - Bit 0 ``FRAG_EN``, fragment tunnelled segments over the MTU. Bit 1
       ``TAIL_BAL`` in the ECO revision, reserved and read as 0 in the base
       revision
   * - 0x0010
     - ``ADDR_HI``
     - RW
     - 0
     - Bits 19:0 are ``dma_rd_addr[63:44]``
   * - 0x0020 to 0x002C
     - ``JOB_COUNT``, ``SEG_COUNT``, ``PKT_COUNT``, ``ERR_COUNT``
     - RW
     - 0
     - Jobs done, segments sent, packets sent, jobs done with an error
   * - 0x0030
     - ``OUT_JOB_COUNT``
     - RO
     - 0
     - Jobs whose last packet has entered the output stage
   * - 0x1000 to 0x17FC
     - ``TEMPLATE``
     - RW
     - kept
     - Header templates, 128 bytes a slot
   * - 0x2000 to 0x2FFC
     - ``IDENT``
     - RW
     - kept
     - Outer identification counters, bits 15:0

The ECO revision adds one bit, ``TAIL_BAL`` (``CUT_CFG`` bit 1), which balances
the tail of a fragmented segment so that no fragment is shorter than 64 bytes.
It awaits the customer's approval. The core reset clears it, so the ECO
revision behaves exactly as the base revision until software sets it, and
software must leave it clear until the approval is given. The base revision
reads the bit as 0 and ignores a write to it. Both revisions return the same
``ID``.

Clock entry and port budgets
----------------------------

``core_clk`` enters at mid-height on the west edge, and ``reg_clk`` beside the
register port. Inside the block ``core_clk`` runs on a trunk from the west edge
to one tap in each column, and ``reg_clk`` on a small tree in the west column.
Your tree ends at the clock pins, and the block's own insertion follows.

.. list-table:: Clock insertion of the views' database (ps)
   :header-rows: 1
   :widths: 10 18 18 27 27

   * - Corner
     - ``core_clk`` mean
     - ``reg_clk`` mean
     - ``core_clk`` tree path in the model, rise
     - ``reg_clk`` tree path in the model, rise
   * - SS
     - 774.0
     - 72.5
     - 708.6 to 951.5
     - 68.1 to 76.4
   * - TT
     - 558.7
     - 52.3
     - 499.6 to 722.6
     - 49.1 to 55.3
   * - FF
     - 434.2
     - 40.7
     - 380.1 to 585.3
     - 38.1 to 43.2

The means are taken over the registers as the port budgets take them, midway
between each register's early and late arrival, but without the port driver,
in the sessions that wrote the timing models (runs/handoff.rst). The tree paths are the models'
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which carry no
derate. ``make measure`` takes the late arrival with its 5% derate and reads
851.8 ps at SS and 471.7 ps at FF on the same database (runs/first_signoff.rst).
The mean at SS is about twice the specification's target of about 400 ps, and
is open.

The budgets below are the longest delay outside the block, counted from the
mean arrival of the clock at the block's registers, so the insertion moves none
of them. Your clock tree must clock the neighbours' port registers at that mean
arrival, which the block's Liberty view gives from its clock pin. Sign-off holds
the block's port registers to within 50 ps of the mean. On the views' database
they lie up to 130.1 ps from it at SS (runs/first_signoff.rst), so until that is
closed allow that much skew at the ports on top of the budgets.

.. list-table::
   :header-rows: 1
   :widths: 52 10 14 24

   * - Ports
     - Dir
     - Budget
     - Clock
   * - ``dma_desc_valid``, ``dma_desc_data``, ``dma_rd_ready``,
       ``dma_cpl_valid``, ``dma_cpl_data``, ``dma_cpl_last``, ``dma_cpl_error``
     - in
     - 450 ps
     - ``core_clk``
   * - ``dma_desc_ready``, ``dma_rd_valid``, ``dma_rd_addr``, ``dma_rd_len``,
       ``dma_cpl_ready``, ``dma_done_valid``, ``dma_done_error``
     - out
     - 400 ps
     - ``core_clk``
   * - ``mac_tready``
     - in
     - 450 ps
     - ``core_clk``
   * - ``mac_tvalid``, ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``,
       ``mac_tuser``
     - out
     - 500 ps
     - ``core_clk``
   * - ``core_rst_n``
     - in
     - 400 ps
     - ``core_clk``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rst_n``
     - in
     - 4 ns
     - ``reg_clk``
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 4 ns
     - ``reg_clk``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 ns
     - ``core_clk`` in ``shift``

Every budget has a minimum of 0, so hold is checked with no delay outside the
block. The block is timed with a BUFx4_ASAP7_75t_R driving each input and a
5 fF load on each output, and your neighbours' drivers and loads must be no
worse. Every ``dma_`` and ``mac_`` port meets a flop near its pin, apart from
``mac_tready`` and ``dma_rd_ready``, which drive the load enable of their port
stage directly.

Supply pins
-----------

The supply pins are the block's M9 straps of ``VDD`` and ``VSS``, running north
to south from y = 2.151 to 114.489 µm. They are laid on the pitch of the chip's
M9 grid, so that the chip's straps run straight through the block. The LEF of
the hand-off run (runs/handoff.rst) gives them as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 14 46

   * - Net
     - Straps
     - Width (µm)
     - Pitch (µm)
     - Centre of the westmost strap, R0
   * - ``VSS``
     - 21
     - 1.6
     - 21.6
     - x = 7.56 µm
   * - ``VDD``
     - 20
     - 1.6
     - 21.6
     - x = 18.36 µm, 10.8 µm east of ``VSS``

Place each copy so that its straps fall on the chip's straps of the same net.
The mirrored copy reverses the order of the nets across the width, and because
the nets alternate at half the pitch both copies still land on one grid. With
the R0 copy's origin at x0, the MY copy's origin must lie at x0 + 2.052 µm plus
a multiple of 21.6 µm. ``make handoff-check`` checks the widths, the pitch and
the half-pitch offset, and prints that figure from the LEF.

The block's static drop is analysed from its own pins, against a limit of 2% of
0.7 V (14 mV) per rail at TT. The drop from the chip's bumps to those pins is
the chip's share of its supply tolerance, and adds to the block's.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Value
     - Run
   * - Power at TT on the workload
     - 77.95 mW, 56.2 mW of it in the SRAMs (estimate)
     - Sign-off pass (runs/first_signoff.rst)
   * - Static drop, grid of the views' database
     - 15.47% on ``VDD`` (108 mV), 15.15% on ``VSS`` (106 mV)
     - Sign-off pass (runs/first_signoff.rst)
   * - Static drop, grid with M7 straps over the SRAMs
     - 0.65% on ``VDD``, 0.48% on ``VSS`` (estimate)
     - ``make ir-estimate`` on the placement of centre trial B
       (runs/centre_revision.rst)

The power is an estimate because the SRAMs have only a typical timing and power
view. At 77.95 mW the 20 ``VDD`` straps carry about 5.6 mA each on average.
The drop of the sign-off pass exceeds the limit, worst at the payload SRAM west
of lane group 1, whose supply was reached only through the M4 bars under its M5
straps. The grid has since gained M7 straps over every SRAM, but it has been
judged only by the project's own estimate on a placed database, which read
8.0% where sign-off read 15.5% on the first pass, so it reads low by up to a
factor of two. Sign-off's drop analysis has not yet run on a routed database of
the new grid, and the views here still carry the old grid.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Use
   * - ``scan_en``
     - Shift enable, also the test enable of every clock gate. Hold it at 0 in
       functional use.
   * - ``scan_in[15:0]``
     - One input per chain.
   * - ``scan_out[15:0]``
     - One output per chain.

In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` at 1. Chain
15 holds the ``reg_clk`` flops alone (86 on the placement of commit
``9a20704``), so that no chain crosses domains, and chains 0 to 14 share the
``core_clk`` flops (977 or 978 each on that placement). ``scan_in[15]`` and ``scan_out[15]`` are
timed against ``reg_clk``, the other scan ports against ``core_clk``. The scan
flops have only an inverting output, so allow for inverted data along a chain
when you build patterns. The placement writes each chain's order and inversion
parity to ``scan_chains.txt`` in the flow's results folder, and the clock tree
stage, which orders the chains again by clock leaf, to ``scan_chains_cts.txt``.
That second list is the one for the views. The ECO revision adds its new flop
to chain 7 (988 flops in the ECO trial, runs/eco_trial.rst).

Hand-off views
--------------

``make handoff`` writes the views of the base revision into ``build/handoff``,
and ``make eco-handoff`` those of the ECO revision into ``build/handoff_eco``.
The first reads the flow's final database (``6_final.odb``) and the SDC written
beside it, and builds it first if needed. The second reads the ECO stage's
final database, which it builds with ``make eco-layout`` when it is missing,
and the base's SDC that the stage copies beside it.
``HANDOFF_ODB`` and ``HANDOFF_SDC``, or ``ECO_HANDOFF_ODB`` and
``ECO_HANDOFF_SDC``, name another database, which is taken as it is. The file
``source.txt`` in each folder records the revision, the database, its SDC and
the commit. Run ``make handoff`` first, because the ECO views are checked
against the base's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``malawi_tso.gds``
     - Layout, copied from the final stage
   * - ``malawi_tso.lef``
     - Abstract with the size, the signal pins on M4 and M5, the M9 straps as
       ``VDD`` and ``VSS`` pins, and blockages over the block on M1 to M8
   * - ``malawi_tso.v``
     - Netlist without supply pins, taps, fill and decaps, for timing and
       simulation
   * - ``malawi_tso_pg.v``
     - Netlist with ``VDD`` and ``VSS`` and every cell, for LVS
   * - ``malawi_tso_slow.lib``
     - Timing model at SS, 0.63 V, 100 C
   * - ``malawi_tso_typical.lib``
     - Timing model at TT, 0.70 V, 25 C
   * - ``malawi_tso_fast.lib``
     - Timing model at FF, 0.77 V, 0 C
   * - ``malawi_tso.spef``
     - Parasitics extracted with the kit's rules, for every corner
   * - ``malawi_tso_func.sdc``
     - The ``func`` mode written out flat, ``scan_en`` held at 0
   * - ``malawi_tso_shift.sdc``
     - The ``shift`` mode written out flat, both clocks at 100 MHz and
       ``scan_en`` held at 1
   * - ``malawi_tso.sdc``
     - The database's constraints, written out flat by the flow, in the flow's
       mode with ``scan_en`` free
   * - ``sdc/``
     - The constraints as committed: ``func.sdc`` and ``shift.sdc`` for the
       two modes, the flow's ``malawi_tso.sdc``, and the files that they source

Both revisions use the same file names, library names and cell name, so you
swap one folder for the other. The ECO keeps the outline, pins, pin order and clock
tree, so your floorplan and wiring stay valid across the base and ECO views.

M9 carries nothing but the supply straps, so the LEF leaves M9 unblocked and
your straps can run through the block on the block's own. The LEF declares
``SYMMETRY X Y``, so that the second copy can be placed mirrored. Note that the
blockage covers the signal pins at the edges, and that it ends where the
block's shapes end, 2.16 µm short of the east edge. OpenROAD's router reaches
the pins from outside the block all the same, as a small top level showed
(runs/handoff_cts.rst).

Each timing model is written in its own session with only its corner's
libraries loaded, because with several corners loaded the fast model takes the
slow clock-to-output delays. SS and FF use the flow's libraries, and TT the
kit's typical libraries of the same three threshold voltages. The SRAMs have a
single typical view, which every model uses, so the SRAM arcs of the SS and FF
models are estimates. Clocks are propagated and the SPEF is read. The model is
timed from the database's SDC without ``set_driving_cell`` and ``set_load``,
because the tool would otherwise count the clock port's driver into every arc.
On the clock tree database that driver added about 10 ps to the clock insertion
and 20 ps to the clock-to-output arcs of the fast model (runs/handoff_cts.rst).
The arcs count from the clock pins, so they contain the insertion delay, which
``core_clk`` and ``reg_clk`` also give as their clock tree path. The models
contain no on-chip variation, because the tool leaves out the SDC's derates
(runs/handoff_cts.rst). Derate the model's arcs at the top level as you derate
your own cells. The tool writes ``VDD`` and ``VSS`` as plain inputs, so they
are rewritten as supply pins (``pg_pin``) at the corner's nominal voltage.

The ASAP7 extraction rules hold a single process corner, so one SPEF is
extracted, and it is the SPEF of SS, TT and FF alike. Read it with each model's
corner. Resistance and capacitance do not change from corner to corner, which
is a limit of the kit, not of the block.

The flat mode files are written in a session of their own for each mode, with
the SS libraries and the SPEF loaded. Port budgets count from the register
nearest the mean clock arrival at SS, which they name as their reference pin,
so you can read them without the sign-off command's helper that the committed
mode files source (``at_mean_arrival``). The flat files keep the drivers,
loads and derates. Their reference register can differ from the one in the
flow's SDC, which the clock tree stage chose before routing. In the
flat ``shift`` mode at SS, hold misses by 0.64 ps from ``scan_in[8]`` to an
aligner register clocked late against the reference (runs/handoff.rst).

A database without routing gets neither a SPEF nor a GDS. ``make handoff`` then
writes the other views, reports both as failed and exits with an error, and its
timing models and flat mode files rest on the placement estimate of every wire.

``make handoff-check`` checks the written views:

- the netlists' module and port bits, and the LEF's pins against them, with the
  supply pins on M9 at one width and pitch and the two nets half a pitch apart;
- the LEF's pins against ``flow/pin_order.csv`` as placed and mirrored (MY);
- each model's pins, supply pins, arcs and nominal voltage, with the longest
  clock-to-output delay falling from SS to TT to FF, and the LEF and the models
  read back by OpenROAD;
- the SPEF's design and nets, the GDS top cell and size;
- each flat SDC's clocks, period, ``scan_en`` and reference pins, and the
  committed files;
- for the ECO revision, its LEF against the base's, pin by pin.

``make handoff-fails`` needs the views of both revisions and shows the check
refusing thirteen spoiled copies, among them a TT model with the SS delays under
the typical supply, ``VDD`` straps off the half pitch, two swapped
``dma_cpl_data`` pins, which both orientations refuse, and an ECO abstract with
one pin changed.

The views of both revisions have been written only from the databases of the
first pass, and no chip has read them yet (runs/handoff.rst). The base views
come from the routed database of the sign-off pass, which is not signed off.
The ECO revision has no routed database, so its views have no SPEF and no GDS,
and its models and flat mode files rest on placement estimates.
