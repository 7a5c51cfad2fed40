Stitched placement
==================

This run placed commit ``1da15c7`` (``make place`` with 8 threads, then
``make place-report``, ``make check-floorplan`` and ``signoff run --early``),
the first with the sixteen scan chains stitched after global placement. The
RTL is that of ``76ce1e0`` apart from the reset of ``dma_done_error``.

The scan inputs no longer need a tie cell each: every SI loops back from its
own flop until the chains are stitched, and the stitcher removed the 16 ties
of the RTL's ``scan_out``. The placed database holds 83,244 cells instead of
about 96,500.

.. code-block:: text

   Scan stitch: chain  0 core_clk   872 flops, parity 0,  1993.0 um from scan_in to scan_out
   Scan stitch: chain 15 reg_clk     86 flops, parity 0,   197.5 um from scan_in to scan_out
   Scan stitch: 16 chains, 13168 flops, lengths 86 to 873, 2 synchronisers kept in order
   PASS scan: 13168 flops are SDFH with SE on the scan_en tree, on 16 chains of 872, ... 86 flops
   PASS utilisation: core 434.268 x 108.000 um, 52.00 % at the outline, 53.96 % placed

.. list-table:: Before and after stitching (ideal clocks, placement parasitics, SS)
   :header-rows: 1

   * - Figure
     - Clean-home placement (``76ce1e0``)
     - Stitched placement (``1da15c7``)
   * - Setup WNS
     - -551.6 ps
     - -384.4 ps
   * - Setup TNS
     - -860.9 ns
     - -708.0 ns
   * - Hold WNS at FF
     - -8.8 ps
     - -4.6 ps (writer slot register into a payload SRAM)
   * - Global route estimate, 5 iterations
     - 23,793 overflow
     - 10,903 overflow (M2 1,910, M4 5,414, M6 3,497)

The worst groups are still the header builder's own paths (2,448 endpoints,
-384.4 ps) and the aligner into the output stage (570, -305.9 ps). The
columns beside the centre still carry more wires than tracks in the south
band: 703 on M2 against 623 tracks at bank 1 of lane group 1, and 768 at bank 0
of lane group 2.

The four-state simulation (``make xprop-sim``) on this synthesis fails:
``mac_tlast`` and ``mac_tuser`` are unknown from the eighth cycle after reset,
because their flops and the aligner fields that load them have no reset.
