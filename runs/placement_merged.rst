Placement of the merged RTL
===========================

This is the placement that ``make ci`` made from a fresh clone of commit
``1db71fb`` with an empty home folder (``ci: 11 passed, 0 failed``, about 25
minutes), followed by ``make place-report`` on its database. The RTL holds the
header builder's registered bus with word-gated contexts, the output side's
per-lane port stage and the restructured cut loop.

.. code-block:: text

   cells        84574
   flops        14708 (4288.9 um2)
   cell area    10901.0 um2
   Vt           RVT 74457, LVT 1551, SLVT 8566 (10.1 % SLVT, limit 28 %)
   PASS utilisation: core 444.582 x 110.160 um, 52.00 % at the outline, 52.81 % placed

.. list-table:: Failing endpoints at SS after placement, ideal clocks
   :header-rows: 1

   * - Start unit, end unit
     - Endpoints
     - WNS (ps)
     - TNS (ps)
   * - u_header, u_header
     - 530
     - -147.1
     - -30,920.6
   * - u_header, u_desc_queue
     - 92
     - -55.5
     - -3,890.3
   * - u_cutter, u_cutter
     - 99
     - -67.1
     - -3,752.9
   * - u_header, u_cutter
     - 116
     - -64.6
     - -3,557.3
   * - u_desc_queue, u_cutter
     - 8
     - -82.6
     - -442.6

Setup WNS went from -384.4 ps (stitched placement) to -147.1 ps and TNS from
-708 ns to -43.3 ns. The 5% bound (-50 ps) is still missed, by the header
builder's release and staging paths and the cutter's input loop. Hold at FF
before the tree is -4.6 ps.

The route estimate got worse: 19,743 after five iterations, against 10,903 on
the stitched placement, with M4 at 9,407 and M6 at 6,775. The band under the
columns beside the centre carries 729 and 888 wires on M2 against 679 tracks.
The header builder's bus register and word gates added about 1,150 flops
and did not reduce the wires across the strip.
