# Malawi-TSO: the specification's limits
kind = "block"
kit = "asap7"
cells = 96000                       # planned cells; synthesis may reach 1.5 times this

[limits]
ir_drop_pct = 2                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7

[power]
macro_mw.fakeram_256x128 = 3.0      # per payload SRAM, for the drop analysis
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0

# Clocks by mode: scan shift runs both clocks at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Port budgets: delay outside the block, from the mean clock arrival
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.45]              # mac_tready
output_ns = [0.0, 0.50]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Neighbours' drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one output beat every cycle of the sustained workload
[[goal]]
figure = "bench_mac_beat_pct"
min = 100

# Outline fixed at RTL freeze: 52% utilisation with the macros, 4:1, die 445.068 x 116.640 um
[[goal]]
figure = "die_area_um2"
max = 51913
