Synthesis
=========

Synthesis maps at the slow corner with the ABC speed script, ``SYNTH_ARGS =
-noabc``, no adder map and the RVT, LVT and SLVT libraries, with every flop taken
from the RVT library. The cutter keeps its own module, so that its cells carry
the ``u_cutter/`` prefix. The clock gates are the ICG instances of
``tso_clock_gate`` and pass through unchanged (53 of them in the runs below).

Register arrays
---------------

The first run stopped in the final check, because four register arrays had been
inferred as memories and were left unmapped.

.. code-block:: text

   Not mapping memory \u_header.staging in module \malawi_tso (write clock 1 is incompatible with other clocks).
   Warning: Cell malawi_tso.u_header.staging is an unmapped internal cell of type $mem_v2.
   Warning: Cell malawi_tso.u_header.image is an unmapped internal cell of type $mem_v2.
   Warning: Cell malawi_tso.u_writer.slot_data is an unmapped internal cell of type $mem_v2.
   Warning: Cell malawi_tso.u_desc_queue.entry is an unmapped internal cell of type $mem_v2.
   ERROR: Found 4 problems in 'check -assert'.

Each word of these arrays is written through its own clock gate, and the memory
mapper accepts only one write clock a memory. No array in the RTL is meant as a
memory, because the SRAMs are macros behind their wrappers, so the front end now
reads with ``--no-implicit-memories`` and every array becomes flops.

Logic loop
----------

Yosys reports a combinational loop in ``tso_header_builder``, through
``win_start`` (line 175), ``win_ident_read`` (line 226) and ``ident_seg_read``
(line 588): a register window access waits for a counter access and the counter
access waits for the window access.

.. code-block:: text

   Warning: found logic loop in module tso_header_builder$malawi_tso.u_header:
       wire \win_ident_read
       wire \ident_seg_read
       wire \win_start

After mapping, ``check_setup -loops`` finds no loop in the netlist, so the loop
is broken in the logic as synthesised. It is left to the RTL, and sign-off's
constrained check reads the netlist again.

The warning came from a working copy of the RTL that was never committed. On
the header builder merged in this session, Yosys ``check`` and ``scc`` at bit
and word level report no loop, and the flow's synthesis logs have no loop
warning.

Size
----

The block's setting of ``HDR_CONTEXTS`` is the one of 2 and 3 that comes nearer
48,000 cells. Both counts are taken from one RTL state, with the parameter
overridden on the synthesis command alone (``make synth-contexts``).

.. list-table:: Synthesis at both context counts, one RTL state
   :header-rows: 1

   * - ``HDR_CONTEXTS``
     - Cells
     - Flops
     - Clock gates
     - Cell area (µm²)
     - SLVT
   * - 2
     - 76,864
     - 13,168
     - 53
     - 9,958.5
     - 11.8%
   * - 3
     - 79,866
     - 14,227
     - 61
     - 10,448.5
     - 11.3%

The block keeps 2, the nearer to 48,000 and the RTL's default. The third context
adds 1,059 flops, all in the header builder.

Both counts are far above the plan's estimate of 48,000 cells and 7,050 µm², and
the flops alone exceed the plan's 8,500. Of the cells, about 8,000 are buffers
that ABC inserts for speed, which global placement removes again (5,272 in the
placed run). The header builder holds 45% of the flops. The RTL was still being written during these runs, and every count
moved by a few percent from one run to the next, so the outline below is not yet
the one fixed at RTL freeze.

SLVT stays at 11 to 14% of cells after mapping, under the limit of 28%, and at
6.6% after placement.
