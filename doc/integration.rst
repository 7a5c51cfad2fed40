Malawi-TSO integration
======================

The chip places two copies of ``malawi_tso``, one per transmit pipe, each in a
4:1 strip of about 397 x 99 µm between the DMA engine to the north and the MAC
to the south. The second copy is mirrored about the vertical axis (MY). This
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

Register clock
--------------

``reg_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. The crossing is
inside the block. The register port's inputs are registered in ``reg_clk``, the
request is synchronised into ``core_clk`` and the acknowledge back into
``reg_clk``. You need no phase relation between the two clocks, and if you
derive ``reg_clk`` from ``core_clk`` the block still treats them as
asynchronous. Time the register port against ``reg_clk`` alone, and declare the
two clocks asynchronous to each other at the block's boundary.

Clock entry and port budgets
----------------------------

``core_clk`` enters at mid-height on the west edge, and ``reg_clk`` beside the
register port. Inside the block ``core_clk`` runs on a trunk to one tap in each
column, with an insertion delay of about 400 ps at SS (estimate). The budgets
below are the longest delay outside the block, counted from the mean arrival of
the clock at the block's registers, so the insertion moves none of them. Your
clock tree must clock the neighbours' port registers at that mean arrival, which
the block's Liberty view gives from its clock pin.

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

The supply pins are the block's M9 straps of ``VDD`` and ``VSS``, 1.6 µm wide,
running north to south with one strap of each net every 21.6 µm. They are laid
on the pitch of the chip's M9 grid, so that the chip's straps run straight
through the block. Place each copy so that its straps fall on the chip's straps
of the same net. Because the mirrored copy reverses the order of the nets
across the width, the straps of the two nets must alternate evenly (10.8 µm
apart) for both copies to land on one chip grid.

The block's static drop is analysed from its own pins, against a limit of 2% of
0.7 V (14 mV) per rail at TT. The drop from the chip's bumps to those pins is
the chip's share of its supply tolerance, and adds to the block's. The
workload's power is estimated at 100 to 130 mW a copy, about 10 mA a strap at
the top of that range. The measured figures will come from the recorded runs.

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
parity to ``scan_chains.txt`` in the flow's results folder.

Hand-off views
--------------

``make handoff`` writes the views of one database into ``build/handoff``. It
reads the flow's final database (``6_final.odb``) and the SDC written beside
it, and ``HANDOFF_ODB`` names another database. The file ``source.txt`` in the
same folder records the database, its SDC and the commit. The ECO keeps the
outline, pins, pin order and clock tree, so your floorplan and wiring stay
valid across the base and ECO views.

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
   * - ``malawi_tso_fast.lib``
     - Timing model at FF, 0.77 V, 0 C
   * - ``malawi_tso.spef``
     - Parasitics extracted with the platform's rules
   * - ``malawi_tso.sdc``
     - The database's constraints, written out flat, in the flow's mode with
       ``scan_en`` free
   * - ``sdc/``
     - The constraints as committed: ``func.sdc`` and ``shift.sdc`` for the
       two modes, the flow's ``malawi_tso.sdc``, and the files that they source

M9 carries nothing but the supply straps, so the LEF leaves M9 unblocked and
your straps can run through the block on the block's own. The LEF declares
``SYMMETRY X Y``, so that the second copy can be placed mirrored. Note that the
blockage covers the signal pins at the edges, and that it ends where the
block's shapes end, 2.16 µm short of the east edge. OpenROAD's router reaches
the pins from outside the block all the same, as a small top level showed
(runs/handoff_cts.rst).

Each timing model is written in its own session with only its corner's
libraries loaded, because with both corners loaded the fast model takes the
slow clock-to-output delays. Clocks are propagated and the SPEF is read. The
model is timed from the database's SDC without ``set_driving_cell`` and
``set_load``, because the tool would otherwise count the clock port's driver
into every arc. On the clock tree database that driver added about 10 ps to the
clock insertion and 20 ps to the clock-to-output arcs of the fast model
(runs/handoff_cts.rst). The arcs count from the clock pins, so they contain the
insertion delay, which ``core_clk`` and ``reg_clk`` also give as their clock
tree path. The models contain no on-chip variation, because the tool leaves
out the SDC's derates (runs/handoff_cts.rst). Derate the model's arcs at the
top level as you derate your own cells. The tool writes ``VDD`` and ``VSS`` as plain inputs, so
they are rewritten as supply pins (``pg_pin``) at the corner's nominal voltage.

The ASAP7 extraction rules hold one process corner, so the one SPEF serves
both timing corners. The mode constraints source the sign-off command's helper
for the mean clock arrival (``at_mean_arrival``). Without it, read
``malawi_tso.sdc``, in which the mean arrival is written out as a reference pin.

A database without routing gets neither a SPEF nor a GDS. ``make handoff`` then
writes the other views, reports both as failed and exits with an error, and
its timing models rest on the placement estimate of every wire. ``make
handoff-check`` checks the written views (module and port bits, LEF pins
against them, the supply pins on M9, Liberty pins, supply pins and arcs at each
corner with a shorter clock-to-output delay at the fast one, the LEF and both
models read back by OpenROAD, SPEF nets, both clocks in the SDC, and the GDS
top cell and size), and ``make handoff-fails`` shows it refusing four spoiled
copies.

The views have so far been written only from a clock tree database of the
current outline (450.36 x 114.48 µm), whose commit was not recorded
(runs/handoff_cts.rst). Its SPEF and GDS were refused, as above, and apart
from that small top level no chip has read the views yet.
