# Register port crossing
# The register request is registered in reg_clk and synchronised into core_clk, and the acknowledge goes back
# the same way. Address, write flag and data are held in reg_clk flops while the request crosses, and read data
# in core_clk flops while the acknowledge crosses. The bound of one core_clk period keeps each qualified word
# settled before the synchronised strobe that samples it, which takes at least two core_clk edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The clocks are asynchronous, so hold between them has no meaning; the synchronisers resolve the timing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
