# DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_rst_n cfg_rst_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {trk_valid trk_data[*] trk_last}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]

# LOADS
set_load 4 [get_ports {trk_ready}]
set_load 4 [get_ports {vtx_valid vtx_data[*] vtx_last}]
set_load 4 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_load 4 [get_ports {scan_out[*]}]
