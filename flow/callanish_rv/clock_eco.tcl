# Clock ECO on the routed block: every test clock mux in the flavour that the
# clock plan gives it
#
# The tree stage swaps the core_clk and cfg_clk muxes to SLVT as it places
# them and leaves the ts_clk mux as synthesis mapped it, in RVT. In shift mode
# that mux was 15 ps slower than the others, so the ts_clk tree reached
# time_q 87 ps after the mean scan_clk arrival, and four ts_time inputs
# missed hold at SS by up to 2.2 ps (runs/signoff-7.rst). A flavour swap
# keeps the cell's size and pins, so every wire stays as the router left it.
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir cts_settings.tcl]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib eco_checks.tcl]
source [file join $root flow lib mode_timing.tcl]

set input $::env(INPUT)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
file mkdir $reports

open_stage $input
set block [ord::get_db_block]

# state before the swap
set before {}
set before_nets {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
    dict set before_nets [$inst getName] [pin_nets $inst]
}
set before_wires {}
foreach net [$block getNets] {
    dict set before_wires [$net getName] [wire_shapes $net]
}

set mux_master [[ord::get_db] findMaster $clock_mux_master]
set muxes {}
foreach inst [$block getInsts] {
    if {[string match u_clock_reset.u_*_mux.u_mux [$inst getName]]} {
        lappend muxes $inst
    }
}
if {[llength $muxes] != 3} {
    error "clock ECO: [llength $muxes] test clock muxes found, 3 expected"
}
foreach inst $muxes {
    set old [[$inst getMaster] getName]
    if {$old ne $clock_mux_master} {
        $inst swapMaster $mux_master
        puts "clock ECO: [$inst getName] from $old to $clock_mux_master"
    }
}

check_swap_count $block $before
check_swap_wires $block $before_wires
set swapped [check_swapped_cells $block $before $before_nets]
puts "clock ECO: $swapped cells changed master, no wire changed"

save_stage $output

# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file rootname $output].spef
write_spef $spef

report_mode_timing $output $spef $reports clock_eco
