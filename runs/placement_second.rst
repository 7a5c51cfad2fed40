Second placement
================

This run placed the RTL of commit ``76ce1e0`` (``make place`` with
``NUM_CORES=6`` into a separate work folder), after the payload writer's sums
were put in carry-save form and the descriptor queue, segment queue and read
requester drove their late selects into a last mux only, and after the header
builder began keeping each context's image between packets. Timing was read on
``3_place.odb`` with the flow SDC, the slow libraries and placement parasitics
(``estimate_parasitics -placement``), clocks ideal.

.. code-block:: text

   wns max -551.64
   tns max -860932.12

.. list-table:: Endpoints below -50 ps, by start and end unit
   :header-rows: 1

   * - Start unit, end unit
     - First placement
     - Second placement
   * - u_header, u_header
     - 2,831
     - 2,176
   * - u_aligner, u_axis_out
     - 537
     - 385
   * - u_axis_out, u_cutter
     - 165
     - 190
   * - u_writer, u_writer
     - 145
     - 0
   * - u_header, u_desc_queue
     - 89
     - 41
   * - u_desc_queue, u_read_req
     - 28
     - 0
   * - mac_tready, u_axis_out
     - 0
     - 26

The writer's and the read requester's paths are gone. The header builder's
partial checksums now miss by up to 552 ps, against 441 ps before, since the
chunk tracking added a mux and enable logic in front of the context registers.
The worst paths start at ``u_header.data_valid`` and end in ``part_tcp`` and the
context chunk registers, through about 35 cells of carry chain and three buffer
stages on nets that cross the strip. The next change is to register the sums
before they fan out to the lane slices and to split the carry chain in the
header builder, then the aligner's merge into the output register.

Not checked: hold, congestion and the cutter's region in this run.
