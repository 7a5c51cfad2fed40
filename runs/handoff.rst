Hand-off views of the sign-off pass and the ECO trial
=====================================================

``make handoff`` of commit ``5d84a58`` was run at 2 threads with
``HANDOFF_ODB`` set to a saved copy of the routed database of the sign-off pass
(runs/first_signoff.rst), that is the base revision built from the RTL of
``73b9490`` with the flow of ``8add559`` and the final stage of ``58574b1``.
The SDC and GDS beside it were taken with it. ``make eco-handoff`` of the same
commit was then run on the database of the ECO trial (runs/eco_trial.rst),
``5_eco_placed.odb``, with ``ECO_HANDOFF_SDC`` set to the SDC beside the trial's
start database, which is byte for byte the sign-off pass's. Neither target
rebuilt a flow stage. Each view folder's ``source.txt`` records its database,
SDC and commit.

Base revision
-------------

Every view was written and passed ``make handoff-check``, in 9 min 33 s:

.. code-block:: text

   PASS netlist: module malawi_tso, 1427 port bits, 98908 instances, and a copy with VDD and VSS
   PASS lef: macro 445.068 x 116.64 um, 1427 signal pins, VDD 20 and VSS 21 straps on M9, 1.6 um wide at 21.6 um with VDD 10.8 um east of VSS, mirrored copy's origin 2.052 um mod 21.6 from an R0 copy's, blocked on M1 M2 M3 M4 M5 M6 M7 M8
   PASS liberty: 1427 signal pins in each corner; slow at 0.63 V 697 setup, 713 hold and 710 output arcs, longest output 1509.0 ps, core_clk tree 708.6 to 951.5 ps; typical at 0.7 V 697 setup, 713 hold and 710 output arcs, longest output 1089.0 ps, core_clk tree 499.6 to 722.6 ps; fast at 0.77 V 697 setup, 713 hold and 710 output arcs, longest output 852.0 ps, core_clk tree 380.1 to 585.3 ps
   PASS order: 1427 pins in the order of flow/pin_order.csv; R0 727 north, 580 south, 120 west; MY 727 north, 580 south, 120 east; north and south run east to west on MY
   PASS spef: 99718 nets
   PASS sdc: func.sdc shift.sdc malawi_tso.sdc clocks.sdc ports.sdc crossings.sdc as committed; flat malawi_tso.sdc flow mode, 2849 port delays, malawi_tso_func.sdc func mode, 2848 port delays, malawi_tso_shift.sdc shift mode, 2848 port delays
   PASS gds: top cell malawi_tso, 445.07 x 116.64 um, 240 cells
   handoff-check: all 7 views passed

Each session reported the worst slack of its own constraints. The model
sessions time the flow's mode without port drivers and loads, and the mode
sessions the flat mode files at SS, both with the SPEF:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Sign-off pass, same mode and corner (ps)
   * - ``func`` constraints, SS
     - -271.60
     - +5.05
     - -271.6, +5.0
   * - ``shift`` constraints, SS
     - +696.91
     - -0.64
     - +696.9, +5.0
   * - Slow model, flow's mode
     - -271.60
     - -8.89
     -
   * - Typical model, flow's mode
     - +62.21
     - -9.52
     -
   * - Fast model, flow's mode
     - +140.02
     - -27.91
     -

The ``func`` session repeats sign-off's slacks as its record rounds them. In
the ``shift`` session hold misses by 0.64 ps, from ``scan_in[8]`` through its
input buffers to ``u_aligner.take_high[63]``, whose clock arrives at 857.4 ps
on the late path, against 736.6 ps on the early path at the register that the
flat file takes as its mean arrival (``u_header.have_buf[0]``). It is the
port-register skew that sign-off's clocks check already counts
(runs/first_signoff.rst). Sign-off reported +5.0 ps there with its own choice
of reference, which was not traced.
The hold misses of the model sessions are those of the flow's mode, in which
``scan_en`` is free.

Each model session also reported the mean clock arrival at the registers, as
the sign-off command's helper takes it for the port budgets (midway between
the early and the late arrival of each register, without a port driver):

.. code-block:: text

   handoff: core_clk mean arrival at the registers 774.0 ps at the slow corner
   handoff: reg_clk mean arrival at the registers 72.5 ps at the slow corner
   handoff: core_clk mean arrival at the registers 558.7 ps at the typical corner
   handoff: reg_clk mean arrival at the registers 52.3 ps at the typical corner
   handoff: core_clk mean arrival at the registers 434.2 ps at the fast corner
   handoff: reg_clk mean arrival at the registers 40.7 ps at the fast corner

``make measure`` on the same database read 851.8 ps at SS and 471.7 ps at FF
(runs/first_signoff.rst), because it takes the late arrival, with the 5% late
derate and the port driver.

The extraction writes parasitics for every driver but 1,241, which the models'
sessions list. They are the three inputs that the block does not read
(``dma_cpl_last``, ``dma_desc_data[127:126]``), 1,237 dummy loads of the clock
tree builder (``clkload*``) and one placement buffer (``place20960``), whose
outputs drive nothing.

ECO revision
------------

The ECO trial's database holds the base's routing, but 1,143 of its 99,852
signal nets have no routing, because the stage's detailed routing was stopped.
The target therefore wrote no SPEF, found no GDS and failed, as it must, in
5 min 27 s. Every other view was written, and the
models and flat mode files rest on the placement estimate of every wire:

.. code-block:: text

   Error: handoff.tcl, 96 handoff: no SPEF written, because 1143 of 99852 signal nets in .../eco/5_eco_placed.odb have no routing
   handoff: no GDS at .../eco/5_eco_placed.gds, which only the final stage writes
   PASS netlist: module malawi_tso, 1427 port bits, 99042 instances, and a copy with VDD and VSS
   PASS liberty: 1427 signal pins in each corner; slow at 0.63 V 697 setup, 713 hold and 710 output arcs, longest output 1579.7 ps, core_clk tree 719.7 to 846.7 ps; typical at 0.7 V 697 setup, 713 hold and 710 output arcs, longest output 1139.4 ps, core_clk tree 515.8 to 624.9 ps; fast at 0.77 V 697 setup, 713 hold and 710 output arcs, longest output 892.5 ps, core_clk tree 395.6 to 498.2 ps
   PASS order: 1427 pins in the order of flow/pin_order.csv; R0 727 north, 580 south, 120 west; MY 727 north, 580 south, 120 east; north and south run east to west on MY
   FAIL spef: malawi_tso.spef is missing
   FAIL gds: malawi_tso.gds is missing
   PASS eco: size 445.068 BY 116.64 um and all 1429 pins as in .../build/handoff
   handoff-check: 2 of 8 views failed

The LEF, order and SDC views passed as for the base. The ECO netlist holds 134
instances more than the base's (136 added, 2 swept, as in the trial), and the
new ``CUT_CFG`` flop ``u_cutter/frag_bal``, which the base's lacks. The
sessions on estimates read -276.56 ps of setup at SS in ``func``, hold of
+17.10 ps there and +3.98 to +21.42 ps in the models' sessions, and a mean
``core_clk`` arrival of 765.4, 546.8 and 421.6 ps at SS, TT and FF. None of
these is comparable with the base's extracted figures.

Spoiled views
-------------

``make handoff-fails`` then refused all thirteen spoiled copies, each on its
own view, in 2 min 9 s:

.. code-block:: text

   FAIL lef: the M9 straps have widths [1.6, 1.7] and pitches [21.6] um, not one of each; VDD straps lie 11.8 um east of VSS at a pitch of 21.6 um, not half a pitch, so the mirrored copy cannot share the chip's grid
   FAIL order: R0: dma_cpl_data[1] does not follow dma_cpl_data[0] west to east on the north edge; MY: dma_cpl_data[1] does not follow dma_cpl_data[0] east to west on the north edge
   FAIL order: R0: mac_tvalid is not on the south edge (217296 1000 217320 1192 in DBU); MY: mac_tvalid is not on the south edge (227748 1000 227772 1192 in DBU)
   FAIL liberty: malawi_tso_fast.lib has nominal voltage 0.63, not the fast corner's 0.77
   FAIL liberty: the typical model's longest output delay (1509.0 ps) is not shorter than the slow model's (1509.0 ps)
   FAIL liberty: malawi_tso_typical.lib gives core_clk no min clock tree path
   FAIL sdc: malawi_tso_func.sdc gives core_clk a period of 10000.0000 ps, not the func mode's 1000; malawi_tso_func.sdc holds scan_en at ['1'], which is not the func mode
   FAIL sdc: malawi_tso_func.sdc: 2848 of 2848 port delays have no reference pin at the mean clock arrival
   FAIL eco: 1 pins differ in shape or place from the base's: mac_tvalid

The other four cases (a missing pin, which the order check also refuses, a
Liberty syntax error, a renamed module and the committed ``func.sdc`` in place
of the flat one, which is refused as not flat) failed as well. Run by hand on
the ECO views with a base folder that does not exist, the check failed its eco
view (``no base views in build/no_such_views to compare with``). A first form
of the ``eco-pin`` and ``lef-straps`` cases matched ``RECT`` inside
``DIRECTION`` and spoiled that line instead of a shape. The check refused both,
but ``lef-straps`` through OpenROAD's LEF reader and not the strap check, so
both cases now match the ``RECT`` statement alone.

Power-up order
--------------

The power-up order in "Malawi-TSO integration" was probed by hand outside the
repository, with a copy of the testbench of ``make xprop-sim`` whose two resets
are released at times given on the command line, on the synthesised netlist of
the sign-off pass (Icarus, every data input unknown, ``reg_req`` low, 400
``core_clk`` cycles checked after the later release):

.. list-table::
   :header-rows: 1

   * - ``core_rst_n`` released (ns)
     - ``reg_rst_n`` released (ns)
     - Result
   * - 30.25
     - 30.25
     - no control output unknown
   * - 30.25
     - 50.25
     - no control output unknown
   * - 50.25
     - 30.25
     - no control output unknown
   * - 50.25
     - 50.25
     - no control output unknown
   * - 4.25
     - 50.25
     - ``dma_desc_ready`` unknown in all 400 cycles
   * - 4.25
     - 4.25
     - ``reg_ack`` and ``dma_desc_ready`` unknown

The first ``reg_clk`` rising edge comes at 10 ns, so at 4.25 ns the register
crossing's request had never been reset, and the core could start a register
access from it. The probe's testbench is not kept in the repository.

Not checked
-----------

The base views carry the first pass's supply grid, without the M7 straps over
the SRAMs, and its 16,221 routing violations. The block is not signed off. The
ECO revision has no routed database, so its SPEF and GDS do not exist. One SPEF
serves SS, TT and FF, because the kit's extraction rules hold one corner. The
SRAM arcs of every model come from the SRAMs' typical view. The MY check places
the same abstract mirrored by the tool, so it can fail only with R0 or through
the tool's transform. No chip has read these views, and the pin access through
the blockage was shown only on the clock tree database (runs/handoff_cts.rst).
``runs/runs.csv`` has no row for this run, because it reached no flow stage.
