ECO trial on the sign-off pass's database
=========================================

The ECO stage (``make eco-layout ECO_CORES=4 ECO_ITERATIONS=1``) ran at
``eco`` branch commits of this record on a copy of the routed database of the
first sign-off pass (runs/first_signoff.rst), that is the base revision built
from the RTL of ``73b9490`` with the flow of ``8add559``. That base is older
than today's flow, and the RTL branches in flight (packed register arrays,
constant flops removed, the header builder's late starts) will change the RTL
it was built from, so the figures below are those of a trial and not of the
ECO revision that will be signed off.

Patch
-----

The first form of the RTL change put the select inside the planner's
next-state logic. Synthesis then merged it into that logic, no net of the
copied cones matched a net of the database, and the cone patch asked for 1,296
cells against the limit of 300. With the select moved behind the registers'
enable, in its own module whose hierarchy synthesis keeps, every input of the
module is a net at a register's D pin in the base, and the patch shrank to the
module's cells:

.. code-block:: text

   cone_patch: 15051 registers in the new netlist, 2 of them new: ...
   cone_patch: register u_cutter/pkt_payload[0]$_DFF_P_ is u_cutter/pkt_outer_payload[0]$_DFFE_PP_ in the database
   cone_patch: registers changed 40
   cone_patch: registers added 1
   cone_patch: cells added 135

The 40 registers are ``acc_rdata[1]``, ``frag_left[6:3]``, all 13 bits of
``frag_offset`` and bits 13 to 3 of ``pkt_payload`` and ``pkt_outer_payload``,
which is what the RTL change predicts: a balanced fragment changes those bits
of the lengths only, and sets ``frag_left`` to 64 plus its low three bits.

Layout
------

.. code-block:: text

   cutter region 177.336 42.390 287.280 55.620 um
   cut loop setup slack at SS before: -78.6 ps
   new flop u_cutter/frag_bal$_SDFFE_PP0P_ on clock net clknet_leaf_15_clock_tap_net_centre_regs, chained after u_cutter/frag_en$_SDFFE_PP1P_
   patch: 136 instances added
   swept 2 cells that drove nothing
   kept 220017 cells and 95424 nets outside the region untouched
   [INFO RSZ-0051] Resized 64 instances: 27 up, 0 up match, 0 down, 37 VT
   cut loop setup slack at SS after: -288.9 ps
   instances added 136, moved 0, total 136 against 300
   put back 6347 of 6510 filler cells
   filled 112 gaps with new filler cells

.. list-table:: The trial against the base
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - after the stage
   * - instances added (filler not counted)
     -
     - 136 (135 cells and the new flop)
   * - instances moved
     -
     - 0
   * - cells resized inside the region by setup repair
     -
     - 64
   * - hold cells (data pins of the changed and new registers under 5 ps at FF or TT)
     -
     - 0
   * - cut loop's worst setup slack at SS, placement parasitics
     - -78.6 ps
     - -288.9 ps

Slacks here are on placement parasitics (``estimate_parasitics -placement``)
for both columns, because the stage repairs before routing, and they are not
sign-off's. The base's worst cutter path runs from the template fields
(``u_header.plan_fields[19]``) through the fragment size into ``frag_left``
(report of ``make eco-timing`` on the base). The ECO adds the tail balance's
compare, subtractor and select behind the planner's enable, so the header
builder's ready and the fragment size now both reach those registers through
about 210 ps more. Setup repair could only size cells inside the region and
did not recover it. This is the ECO's main open point: a select ahead of the
enable would leave the ready path alone, but it needs the planner's next-state
nets, which the base netlist does not hold, and copying their cones broke the
limit of 300 in the first trial.

A second form of the module was tried by hand and not adopted. It formed the
short fragment's sizes from the fragment sizes F and F less the inner headers,
which settle early, and added the remainder's granules last with a carry
select, so that only the compare and a 3-bit add would wait for the planner.
Its cone patch asked for 369 cells, because the base netlist holds no net with
those fragment sizes and the patch copied their subtractors too.

Routing
-------

Incremental global routing kept the guides of every net, and detailed routing
(one iteration, 4 threads) spent 13 minutes on pin access for 337,149 pins.
Three minutes into its first iteration it stopped on a pin of the header
builder, outside the region and on a net that the stage had not touched:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:50:02, elapsed time = 00:13:24, memory = 5654.63 (MB), peak = 5693.96 (MB)
   [INFO DRT-0157] Number of guides:     1178248
       Completing 10% with 0 violations.
   [ERROR DRT-1231] Pin u_header.have_s\[0\]$_SDFF_PN0_/SE does not have access point

The stage now writes its database before detailed routing
(``5_eco_placed.odb``), and on such a stop destroys the wires of that pin's net
and routes again, up to three times.

What did not run or was not judged
----------------------------------

- Hold in the shift mode was not repaired or checked by the stage.
- Setup repair could not buffer: with the cells and nets outside the region
  kept, the resizer stopped on a kept net (``ODB-0373``) in the first try, so
  only sizing runs.
- The first try of the fill put the filler back and let the placer fill the
  region again, which placed 6,459 filler cells on top of them. It was stopped
  as detailed routing began, and the stage now drops the new filler that lands
  on a filler put back.
