Malawi-TSO documentation
========================

Malawi-TSO is the 512-bit transmit segmentation and tunnel fragmentation offload
of a 400G SmartNIC, built on the ASAP7 PDK at 1.0 GHz. Start with the interface
if you drive or check the block, with the specification if you build it, and
with the integration notes if you place it in the chip.

- `Malawi-TSO interface <interface.rst>`_ gives the ports, registers, packet
  rules, resets and the outcome of requests that meet on one resource.
- `Malawi-TSO specification <specification.rst>`_ describes the units,
  memories, pipeline, clocks, floorplan, clock tree and power grid, with the
  derivation of the main sizes and margins, the ECO and the bench runs.
- `Malawi-TSO design review <design_review.rst>`_ lists the faults found in the
  plan, their fixes and what covers them.
- `Malawi-TSO integration <integration.rst>`_ gives the pin order, edges,
  resets, clocks, port budgets, supply pins, scan ports and hand-off views.
