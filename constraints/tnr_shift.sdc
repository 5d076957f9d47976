# core clock from the tester
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register clock from the tester
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# shift mode: every scan flop takes SCD and every lane's clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the reset synchronizers are bypassed, so the tester drives each domain's reset straight to its flops
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {dma_ref_tready dma_out_t*}]

# SRAM read data: the Liberty's limit of 6.4e-14 pF is a value in farads, and its tables reach 0.064 pF
set_max_capacitance 0.064 [get_pins */A_DOUT*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival cfg_clk]

# chains 0 to 6, the streams and the core reset on clk
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] isp_tdata[*] isp_tvalid isp_tlast isp_tuser[*] dma_ref_tdata[*] dma_ref_tvalid dma_ref_tlast dma_ref_tuser[*] dma_out_tready rst_n}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] isp_tready dma_ref_tready dma_out_tdata[*] dma_out_tvalid dma_out_tlast dma_out_tuser[*]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# chain 7, the register port and the register reset on cfg_clk
set register_inputs [get_ports {scan_in[7] reg_req reg_write reg_addr[*] reg_wdata[*] cfg_rst_n}]
set register_outputs [get_ports {scan_out[7] reg_ack reg_rdata[*]}]
set_input_delay {*}$register_edge -max 10.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 10.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# register and core domains
# no chain mixes the domains, and the tester's clocks keep no fixed phase, so each functional crossing keeps the bound of one clk period
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the same bound in the other direction
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
