# callanish_rv functional mode (ps, fF)

set core_period 888.9
set cfg_period 1777.8
set ts_period 6400.0

# Clocks. cfg_clk comes from the core_clk source at half the rate with rising
# edges aligned, so the two are timed together. ts_clk is asynchronous, and
# its one crossing is bounded at the end of this file.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name ts_clk -period $ts_period [get_ports ts_clk]

# Ideal clocks until the flow has built the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have typical views only.
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Test controls off. The clock muxes then pass the functional clocks, and the
# clock gates and scan flops take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Request in and out
set outside [at_mean_arrival core_clk]
set request_in [get_ports {req_in_tdata* req_in_tkeep* req_in_tlast req_in_tid* req_in_tvalid req_out_tready}]
set request_out [get_ports {req_in_tready req_out_tdata* req_out_tkeep* req_out_tlast req_out_tid* req_out_tvalid}]
set_input_delay {*}$outside -max 360 $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max 400 $request_out
set_output_delay {*}$outside -min 0 $request_out

# Response in
set response_in [get_ports {rsp_in_tdata* rsp_in_tkeep* rsp_in_tlast rsp_in_tvalid}]
set_input_delay {*}$outside -max 400 $response_in
set_input_delay {*}$outside -min 0 $response_in
set_output_delay {*}$outside -max 400 [get_ports rsp_in_tready]
set_output_delay {*}$outside -min 0 [get_ports rsp_in_tready]

# Verdict out
set_input_delay {*}$outside -max 450 [get_ports vrd_ready]
set_input_delay {*}$outside -min 0 [get_ports vrd_ready]
set_output_delay {*}$outside -max 450 [get_ports {vrd_data* vrd_valid}]
set_output_delay {*}$outside -min 0 [get_ports {vrd_data* vrd_valid}]

# Scan ports carry no data in this mode, but once the chains are stitched
# they reach functional flops, so each gets half of its chain's clock period.
# Chains 0 to 13 run on core_clk, chain 14 on cfg_clk and chain 15 on ts_clk.
set scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$outside -max [expr {$core_period / 2}] $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max [expr {$core_period / 2}] $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# AXI4-Lite
set outside [at_mean_arrival cfg_clk]
set axil_in [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid}]
set_input_delay {*}$outside -max 710 $axil_in
set_input_delay {*}$outside -min 0 $axil_in
set_output_delay {*}$outside -max 710 $axil_out
set_output_delay {*}$outside -min 0 $axil_out

# Scan chain 14
set_input_delay {*}$outside -max [expr {$cfg_period / 2}] [get_ports {scan_in[14]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$outside -max [expr {$cfg_period / 2}] [get_ports {scan_out[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14]}]

# Time
set outside [at_mean_arrival ts_clk]
set_input_delay {*}$outside -max [expr {$ts_period / 2}] [get_ports ts_time*]
set_input_delay {*}$outside -min 0 [get_ports ts_time*]

# Scan chain 15
set_input_delay {*}$outside -max [expr {$ts_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max [expr {$ts_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Time crossing. The Gray register changes one bit per ts_clk cycle, so the
# bits need to reach the core synchronizers within one core_clk period of each
# other for the core to see at worst the previous count. Bound them to that
# period and drop their hold check, which has no meaning between the clocks.
set gray [get_cells u_time_sync.gray_q*]
set gray_capture [get_pins u_time_sync.g_sync*.u_sync.stage1_reg/D]
set_max_delay -ignore_clock_latency $core_period -from $gray -to $gray_capture
set_false_path -hold -from $gray -to $gray_capture

# Reset pins are asynchronous and land only on the first stage of their
# synchronizers. One core_clk period lets ts_rst_n reach the core's
# synchronizer in the cycle it falls, which the three-cycle time-valid clear
# counts on, and costs the other resets nothing.
set resets [get_ports {core_rst_n cfg_rst_n ts_rst_n}]
set reset_capture [get_pins u_clock_reset.u_*_rst*.stage1_n_reg/D]
set_max_delay -ignore_clock_latency $core_period -from $resets -to $reset_capture
set_false_path -hold -from $resets -to $reset_capture
