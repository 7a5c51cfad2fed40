# Port drivers, loads and budgets
# Budgets count from the mean clock arrival at the registers, so the clock tree's insertion moves none of them.

# Set neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set reg_ref [at_mean_arrival reg_clk]

# Constrain the DMA interface
set dma_inputs [get_ports {dma_desc_valid dma_desc_data[*] dma_rd_ready dma_cpl_valid dma_cpl_data[*] dma_cpl_last dma_cpl_error}]
set dma_outputs [get_ports {dma_desc_ready dma_rd_valid dma_rd_addr[*] dma_rd_len[*] dma_cpl_ready dma_done_valid dma_done_error}]
set_input_delay {*}$core_ref -max 450 $dma_inputs
set_input_delay {*}$core_ref -min 0 $dma_inputs
set_output_delay {*}$core_ref -max 400 $dma_outputs
set_output_delay {*}$core_ref -min 0 $dma_outputs

# Constrain the MAC interface
set_input_delay {*}$core_ref -max 450 [get_ports mac_tready]
set_input_delay {*}$core_ref -min 0 [get_ports mac_tready]
set mac_outputs [get_ports {mac_tvalid mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser}]
set_output_delay {*}$core_ref -max 500 $mac_outputs
set_output_delay {*}$core_ref -min 0 $mac_outputs

# Constrain the register port
set reg_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_ref -max 4000 $reg_inputs
set_input_delay {*}$reg_ref -min 0 $reg_inputs
set_output_delay {*}$reg_ref -max 4000 $reg_outputs
set_output_delay {*}$reg_ref -min 0 $reg_outputs

# Constrain the core reset
# The chip's reset controller releases core_rst_n from a core_clk flop, so it gets the DMA engine's output budget.
set_input_delay {*}$core_ref -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_ref -min 0 [get_ports core_rst_n]

# Constrain the scan ports
# The tester drives them at the 100 MHz shift clock, so a fifth of that period is left outside the block.
# Chain 15 holds the reg_clk flops alone, so its two ports count from reg_clk.
set scan_core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_inputs [get_ports [lmap chain $scan_core_chains {format {scan_in[%d]} $chain}]]
set scan_outputs [get_ports [lmap chain $scan_core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_ref -max 2000 $scan_inputs
set_input_delay {*}$core_ref -min 0 $scan_inputs
set_output_delay {*}$core_ref -max 2000 $scan_outputs
set_output_delay {*}$core_ref -min 0 $scan_outputs
set_input_delay {*}$reg_ref -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_ref -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_ref -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_ref -min 0 [get_ports {scan_out[15]}]

# Time the scan ports for hold alone outside shift
# Data crosses them only while scan_en is 1, at the 10 ns shift period that the shift mode times. In func,
# scan_en is 0, so every SI is deselected and no neighbour samples scan_out. In the flow's own mode the
# 2 ns budgets against the 1 ns core_clk period would only hide the functional paths from repair.
if {$tso_mode ne "shift"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
