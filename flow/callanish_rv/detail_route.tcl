# Detailed route and filler cells
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib reports.tcl]

set input $::env(INPUT)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $route_threads

open_stage $input
read_guides [file rootname $input].guide
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
set_layers

detailed_route -output_drc [file join $reports route.drc.rpt] \
    -droute_end_iter $droute_end_iteration \
    -drc_report_iter_step 8 -verbose 1

# The kit has no antenna rules; the check runs to show that.
check_antennas -report_file [file join $reports route.antenna.rpt]

filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -placement
report_utilization $reports route
save_stage $output
