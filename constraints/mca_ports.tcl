# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# SENSOR
set sensor_inputs [get_ports {sensor_valid sensor_pixel0[*] sensor_pixel1[*] sensor_line_start sensor_slice_start sensor_bin[*]}]
set outside [at_mean_arrival sensor_clk]
set_input_delay {*}$outside -max $sensor_budget $sensor_inputs
set_input_delay {*}$outside -min 0.0 $sensor_inputs

# DMA
set dma_inputs [get_ports {dma_cmd_ready dma_rd_valid dma_rd_data[*] dma_rd_first dma_wr_ready}]
set dma_outputs [get_ports {dma_cmd_valid dma_cmd_end dma_cmd_bin[*] dma_cmd_tiles[*] dma_rd_ready dma_wr_valid dma_wr_data[*] dma_wr_last}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $dma_budget $dma_inputs
set_input_delay {*}$outside -min 0.0 $dma_inputs
set_output_delay {*}$outside -max $dma_budget $dma_outputs
set_output_delay {*}$outside -min 0.0 $dma_outputs

# AXI4-LITE AND INTERRUPT
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# SCAN
# Chains 0 to 5 shift on core_clk, chain 6 on ctrl_clk and chain 7 on sensor_clk. The shift enable
# is taken from core_clk wherever case analysis leaves it free.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

set outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]

set outside [at_mean_arrival sensor_clk]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]
