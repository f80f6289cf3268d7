# Final database and DEF, and timing on extracted parasitics
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib reports.tcl]

set input $::env(INPUT)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
file mkdir $reports

open_stage $input

# A net named as an instance stops every Verilog reader of the netlist
# (route-4's delay buffers, before the clock tree named their nets apart).
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        error "final: net [$net getName] has the name of an instance"
    }
}

save_stage $output
write_def [file rootname $output].def

# Extraction drops the router's patches from the database in memory, so it
# comes after both are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file rootname $output].spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so the parasitics come first.
set ::clock_tree_built 1
read_sdc $func_sdc
report_stage_timing $reports final
