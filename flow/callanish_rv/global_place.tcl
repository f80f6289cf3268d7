# Global placement: port buffers and timing-driven global placement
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

# Every endpoint must be timed before placement spends effort on it.
check_unconstrained $reports

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement
report_stage_timing $reports global_place
save_stage $output
