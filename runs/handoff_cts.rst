Hand-off views from the clock tree database
===========================================

``make handoff`` of commit ``2cc9bd3`` was run with ``HANDOFF_ODB`` set to a
clock tree database (``4_cts.odb``) of the 120 µm centre column outline
(450.36 x 114.48 µm). That database is the clock tree of ``make grt`` on
``7791c9a``, whose placement equals the CI placement of ``9a20704``
(runs/route_convergence.rst).
Every view but the SPEF and the GDS was written and passed ``make
handoff-check``, and the target failed, as it must on a database without
routing.

.. code-block:: text

   handoff: wrote .../malawi_tso.lef, blocked on M1 M2 M3 M4 M5 M6 M7 M8
   Error: handoff.tcl, 96 handoff: no SPEF written, because 103304 of 103304 signal nets in .../4_cts.odb have no routing
   handoff: no GDS at .../4_cts.gds, which only the final stage writes
   PASS netlist: module malawi_tso, 1427 port bits, 102506 instances, and a copy with VDD and VSS
   PASS lef: macro 450.36 x 114.48 um, 1427 signal pins, VDD and VSS on M9, blocked on M1 M2 M3 M4 M5 M6 M7 M8
   PASS liberty: 1427 signal pins in each corner; slow 697 setup, 713 hold and 710 output arcs, longest output 1499.9 ps; fast 697 setup, 713 hold and 710 output arcs, longest output 842.9 ps
   FAIL spef: malawi_tso.spef is missing
   FAIL gds: malawi_tso.gds is missing

On 4 threads the whole target took 104 to 122 s over four runs. Run alone,
the netlists and the abstract took 8 s, the two timing models 85 s and the
check 3 s, most of it reading the LEF and the models back. Both models
rest on the placement estimate of every wire. The sessions that wrote them
reported these worst slacks in the flow's mode, without port drivers and loads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - ``core_clk`` tree path, rise (ps)
   * - slow
     - -344.5
     - -92.4
     - 684.3 to 814.1
   * - fast
     - 149.3
     - -69.8
     - 369.0 to 460.0

Port drivers in the model
-------------------------

The fast model was also written by the same script from the database's SDC
with its ``set_driving_cell`` and ``set_load`` lines, and compared arc by arc
with the model of the run above, at the first entry of each table.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count
     - With drivers minus without, mean (ps)
     - Range (ps)
   * - Clock tree path
     - 4
     - 10.3
     - 8.3 to 12.1
   * - Clock to output
     - 710
     - 20.3
     - 14.6 to 38.4
   * - Hold
     - 712
     - 8.0
     - -3.3 to 9.7
   * - Setup
     - 696
     - -7.8
     - -9.4 to -2.8

The driver of ``core_clk`` slows the clock into every register, so the chip
would count it twice, once in the model and once in its own tree. The models
are therefore written from a copy of the SDC without these lines.

Derates in the model
--------------------

The SDC sets 5% derates on cells and nets and 10% on the SRAMs. The fast model
was written once more by the same script from the model SDC without its
``set_timing_derate`` lines, and every arc (712 hold, 696 setup, 710 clock to
output, 4 clock tree paths) came out exactly as in the model with them. The
tool leaves the derates out, so the models carry no on-chip variation, and the
integration notes ask the chip to derate the model's arcs.

Pin access through the blockage
-------------------------------

The LEF blocks M1 to M8 over the whole block, its signal pins at the edges
included. To see whether a router still reaches them, a top level of three
RVT buffers and the block (at the SS libraries and the slow model) was
floorplanned in one OpenROAD session, with the block placed at (30, 30) µm.
Its three nets went to ``core_rst_n`` on the west edge (M4),
``dma_desc_valid`` on the north edge and ``mac_tvalid`` on the south edge (both
M5). Global and detailed routing on M2 to M7 reported no violations, and each
route ends inside its pin from outside the block:

.. code-block:: text

   [INFO DRT-0166] Complete pin access.
   drc 0
   - n1 ( u_west Y ) ( u_block core_rst_n ) + USE SIGNAL
     NEW M4 ( 27909 84492 ) ( 30012 * 0 )
   - n2 ( u_north Y ) ( u_block dma_desc_valid ) + USE SIGNAL
     NEW M5 ( 205308 144464 0 ) ( * 144780 )

The session was run by hand and is not kept as a target.

Not checked
-----------

The SPEF, the GDS and models read with a SPEF have not been written for this
block, because no routed database exists. Apart from the top level above, no
chip has read the LEF or the models, and the models' supply pins have not been
through a chip's power checks.
