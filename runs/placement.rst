Placement
=========

Placement is timing-driven and routability-driven at a target density of 0.60,
with both corners loaded (slow: SS, 0.63 V, 100 C; fast: FF), the flow SDC with
its 5% derates (10% on the SRAMs) and 30 ps of setup uncertainty, scan flops in
place and the 53 RTL clock gates. Clocks are still ideal. Detailed placement
follows, then the checks of the flow hooks. The figures below come from
``make place-report`` on ``3_place.odb``.

Cutter region and blockages
---------------------------

The first run held a band along each SRAM pin edge to 30% density with partial
placement blockages. Global placement then added the blockages to the fixed area
of the cutter's region, although none of them lies in it, and diverged:

.. code-block:: text

   [INFO GPL-0014] Region name: cutter.
   [INFO GPL-0015] Region area:                   972.000 um^2
   [INFO GPL-0017] Fixed instances area:         3230.330 um^2
   [INFO GPL-0019] Utilization:                   -21.486 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.2100.
        4320 |   1.4205 |  1.767288e+07 |   -0.11% |  3.39e+19 |  (cutter)

Hard and soft blockages did the same (4,615 and 3,230 µm² of fixed area in the
region). Without blockages the region's fixed area was 0.000 µm². The bands are
now held by fixed decap cells (8,448 ``DECAPx10``) placed before global placement
and removed after detailed placement, and the region then converged with the
rest of the block.

Legalisation
------------

Two more faults stopped detailed placement. A port buffer of
``dma_desc_data[41]`` started above the template SRAM, more than the stock 100
rows from any free row (``DPL-0036`` on ``input13561``). The displacement limit is
now 1,000 sites by 250 rows. Then 18 cutter cells stuck out of the region by up to
16 nm (``DPL-0008 Region placement check failed (18)``), because the region's
east edge was not on a site. Its edges are now snapped to the row sites.

Timing at placement
-------------------

The tables of units and columns below are from the first placement. The last
run, ``make place`` and the report targets from a clean state with an empty home
folder (the clean-home placement in the table of runs), placed the RTL of the
second placement and gave -551.6 ps of setup WNS, -860,932 ps of TNS, -8.8 ps of
hold at the fast corner and an overflow of 23,793. Its failing endpoints are again mostly in
the header builder (2,621 of 3,858, WNS -551.6 ps), followed by the aligner into
the output register (543, -274.6 ps). It also shows the ``mac_tready`` enable tree
into the output register 85 ps short on 278 endpoints.

.. list-table:: Slack after detailed placement, ideal clocks
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - slow
     - -441.3
     - -749,320.5
     - 14.5
   * - fast
     - 110.0
     - 0.0
     - -8.7

The target at placement is -50 ps. Of 4,188 failing endpoints at the slow
corner, most lie in the header builder:

.. list-table:: Failing endpoints by unit, slow corner
   :header-rows: 1

   * - Start unit, end unit
     - Endpoints
     - WNS (ps)
     - TNS (ps)
   * - u_header, u_header
     - 2,831
     - -441.3
     - -607,478.5
   * - u_aligner, u_axis_out
     - 537
     - -212.7
     - -46,613.8
   * - u_writer, u_writer
     - 145
     - -274.6
     - -21,751.4
   * - u_axis_out, u_cutter
     - 165
     - -208.5
     - -18,633.1
   * - u_header, u_desc_queue
     - 89
     - -230.0
     - -18,169.2
   * - u_header, u_cutter
     - 172
     - -170.1
     - -18,162.7
   * - others (10 pairs)
     - 249
     - -191.5 (u_header, u_tmpl_ram) or better
     - -18,511.7

The worst paths run from ``u_header.data_valid`` to the header builder's partial
checksums (``part_ip``, ``part_outer``, ``acc_tcp``). Each arrives at about
1,380 ps at the slow corner, through a carry chain of MAJ, AO21 and OA cells and
three buffer stages on nets that fan out across the strip. The same endpoints
missed by only 22 ps at the floorplan, without wires, so about 420 ps come from
wire and buffer delay. Registering the sums before they fan out to the lane
slices, or splitting the carry chain, is the change that the header builder
needs. The aligner's paths into the output register
and the writer's own loop come next, near 210 to 275 ps short. The fast corner's
only hold miss, 8.7 ps, is from the writer's slot registers into the payload
SRAM inputs, which clock tree repair is expected to buffer.

Congestion
----------

The global route estimate was cut to five overflow iterations. Horizontal layers
carry the overflow, and the vertical ones are nearly free:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              900947        391238           43.43%             6 /  0 / 4693
   M4              930457        410698           44.14%             6 /  0 / 10431
   M5             1034846        150502           14.54%             0 /  3 / 32
   M6              790913        392559           49.63%             5 /  0 / 6728
   M7              845441         18187            2.15%             1 /  4 / 82
   Total          5708318       1728891           30.29%            18 / 10 / 22007

The wires crossing each SRAM column, counted from the route guides at the
column's centre line, exceed the planned table beside the centre:

.. list-table:: Wires across the SRAM columns beside the centre (tracks in brackets)
   :header-rows: 1

   * - Column
     - M6 over the SRAMs
     - South band M2
     - South band M4
     - South band M6
   * - bank 1, lane group 1
     - 975 (1,312)
     - 720 (623)
     - 508 (500)
     - 271 (375)
   * - bank 0, lane group 2
     - 897 (1,312)
     - 722 (623)
     - 474 (500)
     - 268 (375)
   * - bank 1, lane group 0
     - 566 (1,312)
     - 638 (623)
     - 407 (500)
     - 219 (375)

The plan counts about 830 wires on M6 over the SRAMs and about 350 in the south
band at these columns. The run has about 900 to 975 on M6 and about 1,500 in the
band, where M2 and M4 are full. The outer columns of lane groups 0 and 3 carry
few. Which units own the wires across each column was not traced.

Not checked
-----------

Global routing was not run to convergence, so the overflow is an upper estimate
from five iterations. The clock tree is not built, so hold, clock skew and port
budgets after the tree are not measured here. Setup at the fast corner and hold
at both corners use ideal clocks.
