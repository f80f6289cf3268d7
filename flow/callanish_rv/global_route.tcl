# Global route, timing repair on its parasitics, incremental route
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir place_settings.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib reports.tcl]

set input $::env(INPUT)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $route_threads

open_stage $input
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
set_layers
set_dont_use $dont_use

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file [file join $reports grt.congestion.rpt] -verbose

estimate_parasitics -global_routing
report_stage_timing $reports grt_before_repair

# repair on global route parasitics, with scan_en freed as after the tree,
# since its wires to the gate copies are longer than placement estimated
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $max_utilization \
    -repair_tns $repair_tns
repair_timing -hold -hold_margin $grt_hold_margin -max_utilization $max_utilization

set_placement_padding -global -left $cell_padding -right $cell_padding
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $reports grt_incremental.congestion.rpt]

estimate_parasitics -global_routing
report_stage_timing $reports grt
report_utilization $reports grt
write_guides [file rootname $output].guide
save_stage $output
