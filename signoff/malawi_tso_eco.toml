# Malawi-TSO ECO revision sign-off configuration
include = "signoff/malawi_tso.limits.toml"
design = "build/eco/design.json"
patience = 4

# The ECO revision's RTL and runs are written by make eco-rtl, and its layout by make eco-layout.
# -D stage=6_1_fill judges the routed database before the final report writes 6_final.odb.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/malawi_tso/eco/1_synth.v"
odb = "build/flow/results/asap7/malawi_tso/eco/$stage.odb"
gds = "build/flow/results/asap7/malawi_tso/eco/6_final.gds"

# Start from the base revision's final database
# Only the cutter's region may change. The stage removes cutter gates that the patch leaves without loads, and the
# new CUT_CFG flop joins a clock leaf of the region, which adds a sink to the tree. Added cells and filler are not
# changes of the start's placement.
[frozen]
start = "build/flow/results/asap7/malawi_tso/base/6_final.odb"
keep = ["clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
except = ["u_cutter/*"]
reason = "the ECO lands in the cutter's fenced region: cutter gates that drive nothing after the patch are removed, and the new flop frag_bal is a new sink of a region leaf"

# At most 300 instances added or moved
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300

# Draw every mutant in the cutter, whose cut loop holds the change
[[mutants.keep]]
module = "tso_aligner"
reason = "unchanged by the ECO; the base revision's own mutants cover it"

[[mutants.keep]]
module = "tso_axis_out"
reason = "unchanged by the ECO; the base revision's own mutants cover it"

[[mutants.keep]]
module = "tso_desc_queue"
reason = "unchanged by the ECO; the base revision's own mutants cover it"

[[mutants.keep]]
module = "tso_header_builder"
reason = "unchanged by the ECO; the base revision's own mutants cover it"

[[mutants.keep]]
module = "tso_payload_writer"
reason = "unchanged by the ECO; the base revision's own mutants cover it"

[[mutants.keep]]
module = "tso_read_req"
reason = "unchanged by the ECO; the base revision's own mutants cover it"

[[mutants.keep]]
module = "tso_reg_cdc"
reason = "unchanged by the ECO; the base revision's own mutants cover it"

[[mutants.keep]]
module = "tso_regs"
reason = "unchanged by the ECO; the base revision's own mutants cover it"

[[mutants.keep]]
module = "tso_reset_pipe"
reason = "unchanged by the ECO; the base revision's own mutants cover it"

[[mutants.keep]]
module = "tso_sram_ident"
reason = "unchanged by the ECO; the base revision's own mutants cover it"

[[mutants.keep]]
module = "tso_sram_payload"
reason = "unchanged by the ECO; the base revision's own mutants cover it"

[[mutants.keep]]
module = "tso_sram_template"
reason = "unchanged by the ECO; the base revision's own mutants cover it"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

# Register port
# The request is registered on reg_clk before it is synchronised into core_clk, and the acknowledge is
# synchronised back. Address, write flag and data cross held, loaded by the synchronised request, and the
# read data crosses held, loaded by the synchronised acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.port_req", "u_reg_cdc.done"]
reason = "the registered request into core_clk and the access's done flag back into reg_clk, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.port_write", "u_reg_cdc.port_addr", "u_reg_cdc.port_wdata"]
reason = "held from the request until the acknowledge falls, and loaded on core_clk by the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.core_rdata"]
reason = "held from the access's end until the request falls, and loaded on reg_clk by the synchronised acknowledge"

# Inputs the block does not read
[[allow]]
what = "unread_input"
names = ["dma_cpl_last", "dma_desc_data[126]", "dma_desc_data[127]"]
reason = "the block counts each read's completion beats from its length, so it needs no last flag, and descriptor bits 127:126 are reserved and ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Budgets that the specification leaves to the block
# The chip's reset controller releases core_rst_n from a core_clk flop, with the DMA engine's output budget.
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.40]

# The shift mode keeps the functional budgets, and the tester has a fifth of the 10 ns shift period at the scan ports.
[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
