# Setup ECO after the timing ECO's reroute: faster threshold flavours on the
# paths that the reroute left short of the setup target
#
# The timing ECO picks its swaps on the first route's parasitics and then
# routes the whole block again around its scan-input hold buffers. On
# route-11 that reroute took the worst functional setup at SS from +7.7 ps to
# -1.1 ps, so the swaps are made again on the parasitics of the final wires.
# No wire changes, so the input's parasitics stay valid for the output.
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib reports.tcl]
source [file join $root flow lib eco_checks.tcl]
source [file join $root flow lib flavour.tcl]
source [file join $root flow lib mode_timing.tcl]

set input $::env(INPUT)
set spef $::env(SPEF)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $route_threads

open_stage $input
set block [ord::get_db_block]

# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so the parasitics come first.
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
report_stage_timing $reports setup_eco_before

# state before the swaps
set before {}
set before_nets {}
set before_wires {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
    dict set before_nets [$inst getName] [pin_nets $inst]
}
foreach net [$block getNets] {
    dict set before_wires [$net getName] [wire_shapes $net]
}

set swaps [swap_for_setup $eco_setup_target $eco_hold_margin]

check_swap_count $block $before
check_swap_wires $block $before_wires
set swapped [check_swapped_cells $block $before $before_nets]
puts "setup ECO: $swaps swaps to faster flavours, $swapped cells changed master, no wire changed"

report_stage_timing $reports setup_eco_after
save_stage $output
file copy -force $spef [file rootname $output].spef

report_mode_timing $output [file rootname $output].spef $reports setup_eco
