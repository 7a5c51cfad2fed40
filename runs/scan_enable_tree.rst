Scan-enable tree
================

``scan_en`` drives the SE pin of every scan flop and clock gate, 15,050 pins
on the frozen netlist (14,885 ``SDFHx1`` and 165 ``ICGx``). Until now the stock
``repair_design`` of the resize stage buffered it like any other net. On the
placement of centre trial D that gave 409 buffers, two to seven deep, a worst
arrival of 706.2 ps at SS and 91 SE pins over sign-off's 320 ps slew limit.
Its worst leaf was a ``BUFx2`` that took 252.8 ps to drive 21 pins:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_header.g_staging[0].g_word[1].word[179]$_DFF_P_
        2   13.5   26.8   39.0   43.4 ^ input713/Y (BUFx12_ASAP7_75t_R)
       12   26.4  116.8   62.6  106.0 ^ place23107/Y (BUFx3_ASAP7_75t_L)
        3   17.7   83.1   85.2  191.2 ^ place23102/Y (BUFx3_ASAP7_75t_L)
       31   51.7  136.5  120.1  311.3 ^ place23082/Y (BUFx5_ASAP7_75t_L)
       28   45.8  119.5   88.9  400.2 ^ place23081/Y (BUFx5_ASAP7_75t_L)
       48   68.4  145.0   47.4  447.6 ^ place23080/Y (BUFx6f_ASAP7_75t_L)
       21   24.6  158.9  252.8  700.3 ^ place23079/Y (BUFx2_ASAP7_75t_L)
                 159.5    5.9  706.2 ^ u_header.g_staging[0].g_word[1].word[179]$_DFF_P_/SE

The tree's shape depends on where repair finds its violations, so it changes
from one placement to the next. On trial E's placement the same buffering
left 10,390 SE pins failing setup after the resize stage.

``flow/scripts/scan_enable_tree.tcl`` now builds the net as a designed tree in
the hook after global placement, before the resize stage, and marks it so that
design and setup repair leave it alone.

Design
------

The script removes every buffer on ``scan_en`` and checks that the loads it
finds are the SE pins of all scan flops and clock gates in the block, and
nothing else. It then groups the pins by location, cutting each group along
its longer side at a pin count that keeps the parts nearly equal, until a
group holds at most 40 pins within 24 µm. A ``BUFx12f_ASAP7_75t_R`` is placed
at each group's centroid. The leaf buffers are grouped again the same way, at
most 8 to a group within a span that starts at 60 µm and doubles every level,
each driven by a ``BUFx16f_ASAP7_75t_L`` at its centroid, until one root is
left. A trunk of ``BUFx16f_ASAP7_75t_L`` repeaters, at most 90 µm apart, runs
from the port on the west edge along the strip to the root near the middle.
Every SE pin is thus the same number of buffers from the port, and every
path passes through the root. Buffer places that fall on
an SRAM, its 2 µm halo or a fenced region move to the nearest edge outside.
SE pins that global placement left over an SRAM are grouped at the nearest
free place, since legalisation will move them there.

The leaf size comes from the slew at SS:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - SE pin capacitance at SS
     - 1.02 fF (``SDFHx1``), 0.40 fF (``ICGx1``)
   * - Pins of a full leaf
     - 40 x 1.02 = 41 fF
   * - Wire of a full leaf (about 0.75 √(n A) over 24 x 24 µm)
     - about 114 µm, 20 fF at 0.173 fF/µm
   * - ``BUFx12f_ASAP7_75t_R`` output slew at SS
     - about 1.3 ps/fF, so about 85 ps into 61 fF
   * - Sign-off's slew limit
     - 320 ps

The leaf's own wire delay is small (a few ps over 24 µm at 32 Ω/µm), so the
leaf's slew is set by its driver, and the 40 pins leave room for a leaf to
spread to about three times its planned wire before it reaches the limit. The
upper levels and the trunk are sized for delay. Each stage costs 30 to 80 ps
at SS, and a repeater every 90 µm keeps the trunk's wire delay at about 20 ps a
step.

The tree's buffers, their output nets and the port's net are marked not to be
touched (``setDoNotTouch``), so ``repair_design`` and ``repair_timing`` can
neither buffer nor resize them. Supplies are connected before the marks are
set, because ``global_connect`` passes over marked cells. The buffers are
left ``PLACED`` for the flow's detailed placement to legalise. A database that
already holds a tree is released and rebuilt.

The script reports its progress as it runs, for example on trial D's
placement:

.. code-block:: text

   scan_enable_tree: 15050 sinks, 409 buffers removed
   scan_enable_tree: 0 sinks over an SRAM or its halo, grouped at the nearest free place
   scan_enable_tree: level 0, 422 BUFx12f_ASAP7_75t_R, fanout 1 to 40, span limit 24 um
   scan_enable_tree: level 1, 53 BUFx16f_ASAP7_75t_L, fanout 7 to 8, span limit 60 um
   scan_enable_tree: level 2, 7 BUFx16f_ASAP7_75t_L, fanout 7 to 8, span limit 120 um
   scan_enable_tree: level 3, 2 BUFx16f_ASAP7_75t_L, fanout 3 to 4, span limit 240 um
   scan_enable_tree: level 4, 1 BUFx16f_ASAP7_75t_L, fanout 2 to 2, span limit 480 um
   scan_enable_tree: trunk of 3 BUFx16f_ASAP7_75t_L over 246 um from the port to the root at (246.2, 56.8)
   scan_enable_tree: 488 buffers, every sink 8 buffers from the port, levels {422 53 7 2 1} from the leaves up
   scan_enable_tree: worst slew at SS 84.2 ps at u_writer.u_tree.beat_carry_b[4]$_DFFE_PP_/SE, 0 pins over 320 ps
   scan_enable_tree: worst arrival at SS 542.7 ps at u_axis_out.g_lane[0].skid_group[84]$_DFF_P_/SE
   scan_enable_tree: 488 buffers and their nets kept from repair

The script stops with an error when ``scan_en`` is missing, when it reaches no
SE pin, when the SE pins it reaches are fewer than the block's scan flops and
clock gates, when any other pin or port is on the net, when the built tree
leaves a pin off the tree or at a different depth, and when any SE pin is over
the slew limit after the tree is built.

Trial on trial D's placement
----------------------------

``make scan-tree-check`` runs the script on a copy of a placed database
(``SCAN_TREE_ODB``, 2 threads here), after it measures the stock buffering.
It then runs the flow's design repair and setup repair
(``repair_design_helper``, ``repair_timing_helper -setup``), checks that the
tree's buffers and cells are unchanged, legalises with the flow's
``detailed_placement`` arguments and measures again. The database was trial
D's placement (``3_place.odb`` of the flow of ``df1c217``, netlist of the RTL
freeze). All figures are at SS on placement parasitics with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Stock buffering
     - Designed tree, legalised
   * - Buffers on ``scan_en``
     - 409
     - 488
   * - Buffers from the port to an SE pin
     - 2 to 7
     - 8 at every pin
   * - Worst SE slew
     - 411.2 ps
     - 89.9 ps
   * - SE pins over 320 ps
     - 91
     - 0
   * - Worst SE arrival
     - 706.2 ps
     - 540.6 ps
   * - Worst SE setup slack
     - +180.7 ps
     - +351.0 ps

The trial's own lines:

.. code-block:: text

   scan_tree_trial: database as read: 15050 SE pins, worst slew 411.2 ps, 91 over 320 ps, worst arrival 706.2 ps
   scan_tree_trial: tree built in 21 s
   scan_tree_trial: designed tree, before legalisation: 15050 SE pins, worst slew 84.2 ps, 0 over 320 ps, worst arrival 542.7 ps
   scan_tree_trial: design and setup repair left the tree's 488 buffers as built
   scan_tree_trial: 488 tree buffers legal, moved at most 3.5 um
   scan_tree_trial: designed tree, after legalisation: 15050 SE pins, worst slew 89.9 ps, 0 over 320 ps, worst arrival 540.6 ps
   PASS scan-tree-check: tree built, kept through design and setup repair, and legalised

Design repair inserted 12 buffers on 7 other nets and setup repair worked on
28 other endpoints, and neither changed the tree. The worst SE pins are now
those nearest the port, because every path runs to the root near the middle
of the strip and back. The slack of the ``reg_clk`` flops' SE pins, which the
SDC bounds by a maximum delay of 1 ns, fell from +594.1 to +398.0 ps for the
same reason.

Legalisation moved no tree buffer more than 3.5 µm, and ``check_placement``
passed.

Trial on trial E's global placement
-----------------------------------

Trial E (``387f2f6``) is one of the three centre trials whose setup repair
began a full cycle short. Its global placement (``3_3_place_gp.odb``, written
after the hook) was copied twice into a build folder of its own. In one copy
the script was sourced as the hook would source it, and the database written
back. Both copies then ran the flow's resize and detailed placement stages
(``make do-3_4_place_resized do-3_5_place_dp`` through ORFS, 2 threads) with
this branch's flow settings. The stock copy repeats trial E's own run: the
repair begins at -916.8 ps with 15,317 failing endpoints and ends at -462.4 ps,
and the placement ends at -470.6 ps with TNS -2,016 ns, as in "Centre
revision, grid and clock trials", section "Trials".

.. list-table:: Trial E placement, SS, placement parasitics, ideal clocks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Stock buffering
     - Designed tree
   * - SE pins failing setup after the resize stage
     - 10,390
     - 0
   * - Endpoints failing when setup repair began
     - 15,317 (-916.8 ps)
     - 5,385 (-921.2 ps)
   * - Endpoints failing when setup repair ended
     - 13,449 (-462.4 ps)
     - 4,685 (-457.3 ps)
   * - Setup repair time
     - 580 s
     - 525 s
   * - Placed setup WNS and TNS
     - -470.6 ps, -2,016.1 ns
     - -465.5 ps, -725.9 ns
   * - Placed hold WNS at FF
     - -10.3 ps
     - -10.3 ps
   * - Endpoints failing after placement
     - 13,638
     - 4,796
   * - SE pins failing setup after placement
     - 8,761
     - 0
   * - Worst SE slew, and pins over 320 ps
     - 340.5 ps, 42
     - 123.9 ps, 0
   * - Worst SE arrival
     - 1,311.8 ps
     - 528.4 ps

The hook built 445 leaves, 56, 7, 2 and 1 buffers above them and a trunk of
3 (514 buffers, 8 from the port to every SE pin). After both stages the tree
was as built, with the same 514 cells, all still marked and no other buffer
on ``scan_en``, read from the database of each stage.

The tree takes every SE pin out of the failing set, and the repair then works
on the remaining paths only. It does not cure the start a cycle short. Both
copies begin their repair at about -920 ps on the same paths
(``u_writer.seg_start_pos[14]`` and ``u_header.bus_hit[2]``), so the scan
enable was one of the symptoms of those placements, not their cause, which is
still not found.

A first run of this trial, before SE pins over an SRAM were grouped where
legalisation would put them, built 463 leaves. 764 SE pins lay over an SRAM or
its halo after global placement. Legalisation split one leaf's pins to both
sides of the template SRAM (x = 147 to 218 µm), and that leaf's slew reached
204.5 ps. The script now groups such pins at the nearest free place first.

On the tree's placement of trial E, ``flow/check_floorplan.tcl`` passes its
scan check, and the shift simulation (``tests/scan/run_scan_sim.sh`` with
trial E's chain list, 581 s) shifts every chain through:

.. code-block:: text

   PASS scan: 14885 flops are SDFH with SE on the scan_en tree, on 16 chains of 987, 986, 987, ... 86 flops
   PASS scan-sim: 16 chains shift their patterns through, each in exactly its length

The same check fails ``pin-sides`` on 50 ``mac_tdata`` pins, because trial E's
pins were placed for its own centre of 120 µm and the check reads this
branch's floorplan of 140 µm. The tree does not touch pins.

Bad inputs
----------

``make scan-tree-fails`` runs five bad cases, and each must stop. The first
three spoil the netlist before the tree is built, and ``slew-limit`` holds the
tree to 50 ps of slew, which no leaf of 40 pins can meet:

.. code-block:: text

   Case no-sinks: scan_en drives nothing
   Error: scan_tree_trial.tcl, 87 scan_enable_tree: no scan-enable pin is reached from scan_en
   Case no-sinks: refused as expected
   Case open-sink: u_aligner.d\[0\]$_SDFFE_PP0P_/SE left open
   Error: scan_tree_trial.tcl, 87 scan_enable_tree: 15049 scan-enable pins reached from scan_en, but the block has 15050 scan flops and clock gates
   Case open-sink: refused as expected
   Case stray-load: _066929_/A moved to scan_en
   Error: scan_tree_trial.tcl, 87 scan_enable_tree: _066929_/A (NAND2x1_ASAP7_75t_R) is on the scan-enable net
   Case stray-load: refused as expected
   Case slew-limit: scan-enable slew limited to 50 ps
   Error: scan_tree_trial.tcl, 87 scan_enable_tree: 14610 scan-enable pins over 50 ps of slew
   Case slew-limit: refused as expected
   Case released-leaf: a leaf buffer moves after the tree is built
   Case released-leaf: scan_enable_leaf_0 moved 150 um east, every mark of the tree cleared
   Error: scan_tree_trial.tcl, 132 scan_tree_trial: repair changed the tree (489 buffers, 15050 loads)
   Case released-leaf: refused as expected
   PASS scan-tree-fails: every spoiled database is refused

The last case moves a leaf buffer 150 µm from its pins after the tree is built
and clears the tree's marks. Design repair then inserts a buffer on that
leaf's net, and the trial's own check of the tree fails. The same move with the
marks kept (``TSO_CASE=moved-leaf``, run by hand) left the tree as built,
with the moved leaf at 729.8 ps of slew after legalisation. The marks keep
repair off the tree as intended, so a tree that placement moves afterwards is
not mended by repair either.

The checks on the built tree (every SE pin back on the tree, one depth for
all) have not been seen to fail, because no input makes the script build a
wrong tree.

Hook
----

The script is written for the hook after global placement
(``flow/scripts/global_place_check.tcl``), after the scan chains are stitched
and the staging region is released, so that leaf buffers may stand among the
staging cells. It is not yet sourced by the flow. To use it, add the line

.. code-block:: tcl

   source [file dirname [info script]]/scan_enable_tree.tcl

to that hook just above its step that connects the supplies of the port
buffers, and add ``$(TSO_SCRIPTS)/scan_enable_tree.tcl`` to the scripts of the
stage stamp ``tso_stamp_3_3_place_gp`` in ``flow/config.mk``, so that an edit
of the script reruns global placement. ``TSO_SCAN_TREE_SLEW_LIMIT`` overrides
the script's slew limit of 320 ps.

Not run
-------

The script has not run inside a full ``make place``, so the flow's stage
stamps and the hook's other checks have not seen it. The clock tree stage,
its hold repair, global and detailed routing and sign-off have not run on a
placement with the tree, so the slew on routed wires, which sign-off measured
at 1,324 pins over the limit on the first pass, has not been measured with
it. Hold on the SE pins after the clock tree has not been measured either, and
hold repair cannot add buffers to the marked nets. ``make scan-tree-check``
and ``make scan-tree-fails`` are not part of CI, since each needs a placed
database and takes 3 to 4 minutes.

The database refuses to connect a pin to a marked net (ODB-0373) or to
disconnect one from it (ODB-0372), as a test on the trial database showed.
The ECO layout script connects a new flop's SE to its neighbour's SE net,
which with the tree is a marked leaf net, so the ECO must release that net
first. The ECO has not been run with the tree.
