# callanish_rv scan shift mode (ps, fF)

set core_period 888.9
set scan_period 10000.0

# scan_clk reaches every flop through the clock mux at each clock root.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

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

# Shift: the clock muxes select scan_clk, and every scan flop and clock gate
# takes its scan enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Tester
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Every data port gets 40% of the scan_clk period outside. The functional
# clock pins reach only deselected mux inputs, and the reset pins stay
# asynchronous.
set outside [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk cfg_clk ts_clk scan_clk core_rst_n cfg_rst_n ts_rst_n}} {
        lappend inputs $port
    }
}
set budget [expr {0.4 * $scan_period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Reset pins, bounded as in the functional mode
set resets [get_ports {core_rst_n cfg_rst_n ts_rst_n}]
set reset_capture [get_pins u_clock_reset.u_*_rst*.stage1_n_reg/D]
set_max_delay -ignore_clock_latency $core_period -from $resets -to $reset_capture
set_false_path -hold -from $resets -to $reset_capture
