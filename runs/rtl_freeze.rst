RTL freeze
==========

The RTL is frozen at the RTL of ``73b9490``: ``rtl/`` has not changed since that
commit, and the freeze is declared with ``c74e837``, which fixes the outline in
the floorplan script. From here on an RTL change needs a reason from a report,
a review or a failing test, and its commit names that reason.

The placed timing of this RTL meets the 5% bound once setup is repaired at
placement (runs/placement_repair.rst), the bench passes all twelve runs, and
``make compare`` is clean. The header-latency weakness after template changes
and the three surviving control mutants stay open as the README lists them.

Netlist at freeze
-----------------

From the synthesis of the CI clone of ``c74e837``
(``reports/.../synth_cells.txt`` and ``2_outline.txt``):

.. code-block:: text

   cells        87891
   flops        14885 (4340.5 um2)
   clock gates  165
   macros       10
   cell area    11162.2 um2
   cell area           12247.3 um2 (14885 flops counted as scan flops)
   macro area          13494.2 um2
   core                440.748 x 112.320 um (aspect 3.92, fixed at RTL freeze)
   core utilisation      52.00 %
   die area         0.000 0.000 445.068 116.640

.. list-table:: Outline fixed at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area with scan flops
     - 12,247.3 µm²
   * - Macro area
     - 13,494.2 µm²
   * - Utilisation at the outline
     - 52.0%
   * - Core
     - 440.748 x 112.320 µm (aspect 3.92)
   * - Die
     - 445.068 x 116.640 µm (0.0519 mm²)

``flow/scripts/floorplan_outline.tcl`` now takes the core from
``TSO_CORE_SIZE`` instead of sizing it from the synthesised area, and still
measures that area. The floorplan check in CI fails when the measured area puts
the fixed outline more than half a point away from 52%.
