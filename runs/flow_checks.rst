Flow checks on spoiled inputs
=============================

The flow through global placement stops with a non-zero exit on four faults:
an object query in the SDC that matches nothing, an endpoint without a
constraint, an illegal macro and a supply pin off its supply. Each check is a
procedure in ``flow/scripts/checks.tcl``, called from the synthesis, floorplan,
macro placement, power grid and placement hooks. Each was made to fire once in
a separate session under ``build/flow``, on a spoiled copy of the real
design in memory. Nothing spoiled was written back to the flow's results.

Runs
----

The constraint check read the flow SDC with two lines added, one port list with
a port that does not exist and one pin of an instance that does not exist. The
design was ``1_synth.odb``.

.. code-block:: text

   [WARNING STA-0366] port 'dma_no_such_port' not found.
   [WARNING STA-0363] pin 'u_no_such_unit/D' not found.
   Error: .../bad_match.sdc: get_ports dma_no_such_port matches nothing
   Error: .../bad_match.sdc: get_pins u_no_such_unit/D matches nothing
   FIRED: tso_check_sdc: 2 object queries in .../bad_match.sdc match nothing
   Constraints: every object query in .../constraints/malawi_tso.sdc matches

OpenSTA only warns on both lines and goes on, which is why the check wraps the
``get_*`` commands while it reads the file. The port list also holds a port that
exists, so the check tries each pattern alone.

The other three checks ran on ``2_floorplan.odb``, first clean and then with one
fault at a time.

.. code-block:: text

   Macros: 10 placed legally
   Supplies: 184582 supply pins connected, every grid passes check_power_grid
   Constraints: no unconstrained endpoint
   Error: u_buf_b0_g0.u_macro at x 22195 is off the row sites
   FAULT off-grid macro: fired: tso_check_macros: 1 macro faults
   Error: u_buf_b0_g1.u_macro overlaps u_buf_b0_g0.u_macro
   FAULT overlapping macro: fired: tso_check_macros: 1 macro faults
   Error: u_buf_b0_g0.u_macro (2106 26160 18826 110160) lies outside the core
   FAULT macro outside the core: fired: tso_check_macros: 1 macro faults
   Error: _065493_/VDD is on no net
   FAULT unconnected supply pin: fired: tso_check_supplies: 1 of 184582 supply pins are not connected to their supply
   Warning: There is 1 unclocked register/latch pin.
   Warning: There are 2 unconstrained endpoints.
   FAULT unconstrained endpoint: fired: tso_check_constrained: 2 unconstrained endpoints

.. list-table:: Faults and results
   :header-rows: 1

   * - Fault
     - How it was made
     - Result
   * - Query that matches nothing
     - two lines added to a copy of the SDC
     - fails, both named
   * - Macro off the row sites
     - a payload SRAM moved 1 nm east
     - fails
   * - Overlapping macros
     - a payload SRAM moved onto its neighbour
     - fails
   * - Macro outside the core
     - a payload SRAM moved one site west of the core
     - fails
   * - Supply pin on no net
     - a NAND2's VDD disconnected
     - fails
   * - Unconstrained endpoint
     - a scan flop's CLK disconnected
     - fails on its D and SE

Not checked
-----------

The grid half of the supply check, ``check_power_grid``, was not made to fail.
The spoiled supply pin was found by the pin scan before the grid analysis ran.
An unconstrained output port was not tried, because ``unset_output_delay`` on a
bit of ``mac_tdata`` left the port constrained, and the disconnected clock pin
served instead.
