# Placement repair: electrical repair, setup repair, detailed placement
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir floorplan_settings.tcl]
source [file join $flow_dir place_settings.tcl]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib reports.tcl]

set input $::env(INPUT)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $place_threads

open_stage $input
read_sdc [file join $root constraints func.sdc]
set_kit_rc
set_layers
set_dont_use $dont_use
estimate_parasitics -placement

# scan_en is held constant in the functional mode, which hides its 21,000
# loads from repair, so electrical repair runs with the hold lifted and builds
# its buffer tree with the rest
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization \
    -repair_tns $repair_tns
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement -max_displacement $max_displacement
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_stage_timing $reports place
report_utilization $reports place
save_stage $output

# congestion estimate in memory; the saved database has no guides
report_congestion $reports place
