# core clock
# the grade's 7.24 ns unless CLK_PERIOD_NS says otherwise: the same block is also timed at the requirements' 8.51 ns
if {[info exists ::env(CLK_PERIOD_NS)]} {
    set clk_period $::env(CLK_PERIOD_NS)
} else {
    set clk_period 7.24
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register clock
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# functional mode: the chains are idle and scan_mode leaves the reset synchronizers in the path
set_case_analysis 0 [get_ports scan_mode]
# functional mode: every scan flop takes D and every lane's clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {dma_ref_tready dma_out_t*}]

# SRAM read data: the Liberty's limit of 6.4e-14 pF is a value in farads, and its tables reach 0.064 pF
set_max_capacitance 0.064 [get_pins */A_DOUT*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival cfg_clk]

# current-tile stream
set isp_inputs [get_ports {isp_tdata[*] isp_tvalid isp_tlast isp_tuser[*]}]
set_input_delay {*}$core_edge -max 3.0 $isp_inputs
set_input_delay {*}$core_edge -min 0.0 $isp_inputs
set_output_delay {*}$core_edge -max 3.0 [get_ports isp_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports isp_tready]

# reference window and denoised tile streams
set dma_inputs [get_ports {dma_ref_tdata[*] dma_ref_tvalid dma_ref_tlast dma_ref_tuser[*] dma_out_tready}]
set dma_outputs [get_ports {dma_ref_tready dma_out_tdata[*] dma_out_tvalid dma_out_tlast dma_out_tuser[*]}]
set_input_delay {*}$core_edge -max 3.8 $dma_inputs
set_input_delay {*}$core_edge -min 0.0 $dma_inputs
set_output_delay {*}$core_edge -max 3.8 $dma_outputs
set_output_delay {*}$core_edge -min 0.0 $dma_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_edge -max 9.0 $reg_inputs
set_input_delay {*}$register_edge -min 0.0 $reg_inputs
set_output_delay {*}$register_edge -max 9.0 $reg_outputs
set_output_delay {*}$register_edge -min 0.0 $reg_outputs

# scan ports, idle in this mode: chains 0 to 6 on clk, chain 7 on cfg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 3.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 3.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$register_edge -max 9.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_edge -max 9.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$register_edge 0.0 [get_ports cfg_rst_n]
# the resets are asynchronous and reach only their own two-stage synchronizers, so a bound of one clk period replaces the clocked checks
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# hold has no meaning for an asynchronous input
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register and core domains
# the commit handshake and the status bits cross through two-stage synchronizers, and the commit set is held stable while the core copies it: each crossing path is bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the same bound for the acknowledge, the frame number and the status going back to the register side
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# as above, in the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
