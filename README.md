# Malawi-TSO

Malawi-TSO is the transmit segmentation and tunnel fragmentation offload of a
400G SmartNIC's DMA path. It takes 128-bit TSO descriptors from the DMA engine,
fetches each job's payload once, cuts it into TCP segments and, where a tunnel's
path MTU requires it, into outer IPv4 fragments, patches a header template for
every packet, and sends the packets to the MAC as a 512-bit AXI4-Stream at one
beat per cycle. The block `malawi_tso` is built flat on ASAP7 at 1.0 GHz with
ten SRAM macros, through OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout: eight payload SRAMs in facing pairs, template and counter SRAMs in the centre with the cutter's region beneath](runs/malawi_tso_placed.png)

The picture is the placed block of the clean-home placement run (runs/runs.csv), on the RTL of commit `76ce1e0`.

## Targets and measured figures

Figures come from commit `76ce1e0` (RTL and bench) unless the run says otherwise. A run named
"first placement" is the flow engineer's run recorded in runs/placement.rst (RTL of `a317b36`);
"second placement" is `make place` on `76ce1e0`, recorded in runs/runs.csv.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 ns at SS with OCV; setup WNS at placement no worse than -50 ps | -552 ps WNS, -861 ns TNS at SS after placement, ideal clocks | second placement |
| hold | met at SS and FF | -8.8 ps at FF before the clock tree (SRAM data inputs) | clean-home placement |
| throughput | `bench_mac_beat_pct` = 100 | 100 | bench, workload run |
| small-MSS throughput | one beat per cycle while a summed segment waits | 100% for MSS 64 VXLAN and plain; 90.8% for one-beat packets across jobs; 94.5% for alternating templates with unpatched chunks | bench, plain_sizes and template_change |
| header latency | first beat <= max(A + 10, E + 1) | A + 9 on plain and workload jobs; asserted on every segment of every run with `mac_tready` high | bench |
| size | about 48,000 cells (ceiling 96,000) | 76,864 cells, 13,168 flops, 9,958 um2 of cells with `HDR_CONTEXTS` = 2 | second placement's synthesis |
| `HDR_CONTEXTS` | 2 or 3, nearer 48,000 cells | 2 (89,717 cells against 100,896 with 3) | first synthesis, runs/synthesis.rst |
| utilisation | 52% with macros, 4:1 | 52.0% at the outline (core 434.7 x 108.0 um), 55.1% after placement | clean-home placement |
| SLVT share | at most 28% of cells | 11.8% | second placement's synthesis |
| routing | signals on M1 to M7 | global route estimate only: 23,793 overflow, M2 and M4 full in the south band | clean-home placement |
| IR drop | 2% per rail | not measured yet | |
| ECO | at most 300 instances | not started | |


## What is closed and open

Closed:
- The full RTL at full size (every unit, ten SRAMs) passes ten of its twelve bench runs under `signoff run --only lock,design,bench`, with `mac_beat_pct` 100 on the workload.
- Reference model with its own tests, generated cases, constraints by mode and interface, and early sign-off (lock, sdc, constrained, exceptions, taps) on the placed database.
- The flow through placement with its own hooks: outline from the synthesised area, macro placement by lane group, pins from `flow/pin_order.csv`, the cutter's region, the power grid to M9, taps, scan flop swap by odb script, and checks that stop it on an unmatched constraint, an unconstrained endpoint, an illegal macro or an unconnected supply.
- `make compare` runs every bench run through the tagged first cut loop (`cutter-v1`) and the current one in lockstep: clean, because the cut loop has not been restructured yet.

Open (each with its figure in signoff/pending or the table above):
- Two bench runs fail on throughput windows (plain_sizes, template_change), so the mutant baseline cannot pass and mutants are not measured.
- Placed timing misses the 5% bound by about 500 ps. The header builder's partial checksums and its field patches (2,176 endpoints), the aligner into the output register (385) and the output stage's ready into the cutter (190) are the paths to restructure next; the cut loop itself is not among the worst.
- Global routing overflows in the south band and at the SRAM columns beside the centre.
- Clock tree, routing, GDS, the full sign-off, scan stitching, the ECO and the hand-off views are not built yet.
- The design is not signed off.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design and bench, the model's tests, the flow through placement with its checks, early sign-off on the placed database, and the floorplan check with its bad inputs |
| `make synth`, `make floorplan`, `make place` | the flow stages, with results under `build/flow/` |
| `make compare` | every bench run through the first cut-loop revision (tag `cutter-v1`) and the current RTL in lockstep |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

The project needs these installed tools: `signoff` (the sign-off command, which
judges every check; only its `SIGNOFF PASS` counts as signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Documents

- doc/specification.rst: the design, its floorplan and clocking, with the main sizes and margins derived.
- doc/interface.rst: ports, registers, packet rules, resets and conflict outcomes.
- doc/integration.rst: pin order, edges, resets and supplies for the chip team.
- doc/design_review.rst: the review table with the test or run that covers each case.
- runs/: the table of runs and a record of each run that decided something.
