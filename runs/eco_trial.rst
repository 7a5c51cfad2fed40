ECO trial on the sign-off pass's database
=========================================

The ECO stage (``make eco-layout ECO_CORES=4 ECO_ITERATIONS=1``) ran from the
``eco`` branch on a copy of the routed database of the first sign-off pass (runs/first_signoff.rst), that is the base revision built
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
     - 39 (64 resizer moves, 27 up and 37 to a faster Vt)
   * - hold cells (data pins of the changed and new registers under 5 ps at FF or TT)
     -
     - 0
   * - cut loop's worst setup slack at SS, placement parasitics
     - -78.6 ps
     - -288.9 ps

Sign-off's frozen check on the stage's database before detailed routing
(``signoff run signoff/malawi_tso_eco.toml --only frozen,goals -D
stage=5_eco_placed``) passed all seven items, with the clock tree's one change
(the new sink) and the placement's two (the swept gates) inside the cutter's
region:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 162 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 2 changes
   figures: cells_added 136, cells_removed 2, cells_resized 39, cells_moved 0, nets_rerouted 1009, eco_instances 136

Its goal on ``cells_added + cells_moved`` passed at 136. The run's other goals
report no figure, since ``--only`` left out the bench and the layout checks.
Sign-off's equivalence check on the same database (``--only equiv -D
stage=5_eco_placed``) proved it against the ECO revision's resynthesised
netlist:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 48 s
           note: compared only with scan_en = 0

The stage's own check (``make eco-check`` on the same database) found every one of
the 15,052 registers loading the new netlist's next state, and it refuses the
unpatched start database (``make eco-check-fails``).

Its rtl check (``--only rtl -D stage=5_eco_placed``) fails as the base's does,
on 3,493 of 15,027 registers, with the same 3,941 points not proved as in the
sign-off pass of the base and the same eight in the cutter (``hoff`` and the
beat loop's outputs it feeds). None of the ECO's registers is among them.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 305 s
           fail registers: 3493 of 15027 registers' next states differ from the RTL: u_header.bus_hit[0], ...

Gate-level simulation (``--only gatesim -D stage=5_eco_placed``) ran all
twelve bench runs of the ECO revision, ``eco_tail_balance`` among them, on its
synthesised netlist and on the netlist of the patched database, from three
random starts and from all ones:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 246 s

The shift simulation through every chain (``tests/scan/run_scan_sim.sh`` on
the same database, with the chain list that ``eco/eco_chains.py`` writes)
passed, with the new flop in chain 7, now 988 flops long:

.. code-block:: text

   PASS scan-sim: 16 chains shift their patterns through, each in exactly its length

Slacks here are on placement parasitics (``estimate_parasitics -placement``)
for both columns, because the stage repairs before routing, and they are not
sign-off's. The base's worst cutter path runs from the template fields
(``u_header.plan_fields[19]``) through the fragment size into ``frag_left``
(``make eco-timing`` on the base). After the stage the same path goes on from
the bytes left (``u_cutter/_10275_``, the net of ``frag_left_load``) through the
tail balance's compare, its buffer tree and the select into ``pkt_payload[8]``:

.. code-block:: text

     2    2.4   19.3   27.7 1864.5 v u_cutter/_10275_/Y (AO21x2_ASAP7_75t_SL)
     1    2.1   27.6   42.3 1906.8 v eco_13/Y (OR4x1_ASAP7_75t_SL)
     1    1.4   22.7   39.3 1946.1 v eco_14/Y (OR4x1_ASAP7_75t_SL)
    10   12.8   21.8   27.2 1973.3 v eco_15/Y (BUFx6f_ASAP7_75t_SL)
    10    7.6   12.4   21.1 1994.4 v eco_33/Y (BUFx12f_ASAP7_75t_SL)
     1    3.5   37.8   47.0 2041.4 v eco_133/Y (OR4x1_ASAP7_75t_SL)
     1    1.8   32.8   20.3 2061.7 ^ eco_134/Y (XNOR2x1_ASAP7_75t_SL)
                            -288.9   slack (VIOLATED)

The ECO adds about 210 ps behind the planner's latest net. Setup repair could
only size cells inside the region and did not recover it. This is the ECO's
main open point. For every fragment after the first, the compare could be made
early from the registered bytes left and F, leaving only the first fragment's
case on the late net. But F is no net of the base either, and copying the
planner's next-state cones broke the limit of 300 in the first trial.

A second form of the module was tried by hand and not adopted. It formed the
short fragment's sizes from the fragment sizes F and F less the inner headers,
which settle early, and added the remainder's granules last with a carry
select, so that only the compare and a 3-bit add would wait for the planner.
Its cone patch asked for 369 cells, because the base netlist holds no net with
those fragment sizes and the patch copied their subtractors too.

A third form decided every later fragment from the registered bytes left and
kept the last fragment's offset in a register. On the same database it reached
-260.5 ps with 307 instances and was not adopted, because fragment 0 of a job
started from the next-job entry is still decided after its sizes arrive
(runs/eco_balance_rework.rst).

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

In the second try the router printed the same error and one more for another
untouched pin of the header builder, and went on. Six and a half minutes into
its first iteration it held 39.7 GB, which left 3 GB free on the shared
machine, so the run was stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_header.have_s\[0\]$_SDFF_PN0_/SE does not have access point
   [ERROR DRT-1231] Pin u_header.g_staging\[0\].g_word\[2\].word\[33\]$_DFF_P_/D does not have access point
       Completing 20% with 0 violations.
       elapsed time = 00:06:26, memory = 36952.97 (MB).

A detailed route over the whole block repeats the base's own, which took 42 GB
at 14 threads. The ECO's 1,009 changed nets must be routed with every other
net held, for example made special with its shapes as special wires, as
``signoff help closing`` describes. A first script that copied each routed
net's wire into special boxes in odb crashed (signal 11) within its first 500
nets, as those notes warn for a database, and the path through DEF was not
tried. So the ECO revision has no routed database and no GDS yet.

What did not run or was not judged
----------------------------------

- Hold in the shift mode is not repaired by the stage. ``make eco-timing
  ECO_TIMING_MODE=shift`` on the database before detailed routing found the
  worst hold into the cutter's registers at FF at +0.3 ps (``acc_rdata[15]``,
  a path that the ECO did not touch), on placement parasitics.
- Setup repair could not buffer: with the cells and nets outside the region
  kept, the resizer stopped on a kept net (``ODB-0373``) in the first try, so
  only sizing runs.
- The first try of the fill put the filler back and let the placer fill the
  region again, which placed 6,459 filler cells on top of them. It was stopped
  as detailed routing began, and the stage now drops the new filler that lands
  on a filler put back.
