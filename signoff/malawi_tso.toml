# Malawi-TSO sign-off configuration
include = "signoff/malawi_tso.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/malawi_tso/base/1_synth.v"
odb = "build/flow/results/asap7/malawi_tso/base/6_final.odb"
gds = "build/flow/results/asap7/malawi_tso/base/6_final.gds"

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
reason = "held from the registered request's rise until the reg_clk edge after it falls, and loaded on core_clk by the synchronised request, which falls within two core_clk edges of that request"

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
