# ============================================================================
# ports.sdc: port groups, drivers and loads of berwick_pac
# ============================================================================

# Interfaces
set prim_inputs   [get_ports {prim_valid prim_handle0[*] prim_handle1[*] prim_handle2[*] prim_id[*]}]
set prim_outputs  [get_ports prim_ready]
set attr_inputs   [get_ports attr_ready]
set attr_outputs  [get_ports {attr_valid attr_data[*] attr_id[*] attr_vertex[*]}]
set ltx_inputs    [get_ports ltx_credit]
set ltx_outputs   [get_ports {ltx_valid ltx_flit[*]}]
set lrx_inputs    [get_ports {lrx_valid lrx_flit[*]}]
set lrx_outputs   [get_ports lrx_credit]
set exp_inputs    [get_ports {exp_in_valid exp_in_data[*]}]
set exp_outputs   [get_ports {exp_out_valid exp_out_data[*]}]
set apb_inputs    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs   [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set scan_inputs   [get_ports {scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]
set reset_inputs  [get_ports {cclk_rst_n lclk_rst_n pclk_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
