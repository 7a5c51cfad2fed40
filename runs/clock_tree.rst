Clock tree
==========

These runs built the clock tree on the placement of commit ``0688342``
(``make grt`` with 8 threads, ``base`` variant) and on copies of that
placement in the scratch variants ``stock`` and ``trunk``. Figures come from
``flow/scripts/measure.tcl`` and from an arrival histogram of every register
clock pin, both at SS with placement parasitics and ``set_wire_rc -clock
-layer M5``.

Stock tree against the trunk
----------------------------

The tree builder's own tree (``clock_tree_synthesis -sink_clustering_enable
-repair_clock_nets -buf_list BUFx12_ASAP7_75t_R`` on the whole net, the SRAM
clock pins taken off first) balanced the gated branches poorly. It added 25
delay buffers in front of the register subtree, yet the registers behind the
53 clock gates still arrived up to 219 ps after the earliest ones:

.. code-block:: text

   registers 13082
   mean 643.96 min 549.75 max 768.50
   latest: u_header.g_ctx[0].g_chunk[2].g_group[1].part[26]$_DFF_P_/CLK 768.5
     ... clkbuf_leaf_11_core_clk/Y 594.6
         u_header.g_ctx[0].g_chunk[2].g_group[1].u_ctx_gate.u_icg/GCLK 626.5
         clkbuf_4_6__f_..._group_clk/Y 765.4

The plan's trunk (``flow/scripts/clock_trunk.tcl``) runs east along the middle
of the south band from the clock pin, with one ``BUFx12f`` stage below each
column and one tap at the centre of each column's sinks. The tree builder then
grows leaf trees below the six taps, the 53 clock gates and ``reg_clk``
(``-clk_nets``). Before balancing, the taps lay one trunk stage (50 to 65 ps)
apart and each gate's subtree added three or four buffer levels, so arrivals
spread from 190 ps (the west tap) to 741 ps.

``flow/scripts/clock_balance.tcl`` then pads each tap's register subtree at its
first buffer and each clock gate at its clock pin with ``BUFx4`` buffers until
every branch's mean arrival meets the latest one. One pad adds 33 ps at SS. The
first run left the west tap out, because its 47 registers hang on the tap net
with no subtree, and the column check of ``make measure`` failed:

.. code-block:: text

   measure:   column west     103 registers: mean 519.2 ps, min 190.4, max 806.1
   measure: skew between column means 261.7 ps (limit 30 ps)
   measure: FAIL skew: column means spread over 261.7 ps

A tap without a register subtree is now padded itself. The run on the base
variant added 317 pad buffers over four rounds and left 59 branch means within
33 ps:

.. code-block:: text

   clock_balance: round 1, 59 branches, mean 608.9 ps, earliest 394.1, latest 718.5
   clock_balance: round 5, 59 branches, mean 780.0 ps, earliest 763.2, latest 795.5
   clock_balance: 317 pad buffers

.. list-table:: The clock tree after hold repair (``make measure`` on ``4_cts.odb``, SS)
   :header-rows: 1

   * - Figure
     - Stock tree (before repair)
     - Trunk, balanced
   * - Insertion, mean
     - 644 ps
     - 784 ps
   * - Register arrivals, least to greatest
     - 550 to 769 ps (219 ps)
     - 727 to 842 ps (115 ps)
   * - Spread of the six column means
     - not measured
     - 26.4 ps (target 30 ps)
   * - Port registers, farthest from the mean arrival
     - not measured
     - 56.4 ps (963 registers)

The trunk is kept. Its insertion is nearly twice the plan's 400 ps, because
each gate's subtree adds three or four levels of ``BUFx12`` and every other
branch is padded to match the deepest one. The gates drive 128 to 280 flops
each through ``ICGx1``, against the 16 flops that the plan's estimate assumed.
The port registers lie up to 56 ps from the mean, which sign-off's window
for ASAP7 (5% of the period or 30 ps) may not allow. The full sign-off run
gives the verdict.

Repair after the tree
---------------------

Setup repair on the built tree (``repair_timing -setup``, all 4,795 violating
endpoints) ran 1,150 moves in 16 minutes with the worst slack held at -377 ps
by ``u_header.word_outer[17]``, and a second try with ``-max_iterations 300``
did not stop at 300 moves. Both were stopped. The worst paths need the header
builder's RTL restructure, which sizing cannot replace, so setup repair is
switched off (``TSO_SETUP_REPAIR = 0``) after the tree and after global
routing until that RTL lands. Hold repair runs in full: it found 2,766 endpoints
and inserted 13,761 hold buffers, which left a worst hold slack of 16.6 ps at
the fast corner and a setup WNS of -627 ps.

Each of the 13,745 hold buffers left in ``4_cts.odb`` was followed forward,
through other hold buffers and logic, to the first register or macro pin that
it feeds:

.. list-table:: Hold buffers by the endpoint they serve
   :header-rows: 1

   * - Endpoint
     - Buffers
   * - Payload SRAM inputs (eight macros)
     - 8,516
   * - Identification and template SRAM inputs
     - 173
   * - Payload writer registers (completion input register and skid entry)
     - 3,966
   * - Descriptor queue registers
     - 869
   * - Others (register port, header builder, cutter, aligner, output stage)
     - 221

The SRAM inputs need their 50 ps of hold through ``BUFx2`` cells of about
8 ps each at FF, because the platform's delay cells (``HB*xp67``) are barred
with every other ``*xp*`` cell. The input registers behind the completion and
descriptor ports sit on gated branches, later than the mean arrival from which
the ports' minimum input delay of 0 counts, so each of their bits needs several
buffers too.

Not checked here: the fast corner's insertion and skew.
