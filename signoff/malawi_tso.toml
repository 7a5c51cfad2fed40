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
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the registered register request, synchronised into core_clk, and the acknowledge synchronised back"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
