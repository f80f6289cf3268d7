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

# Timing in each mode and corner, each in a session of its own. The port
# delays count from the register nearest the mean clock arrival, which the
# constraints pick as they are read, so the parasitics come first, and with
# both corners in one session that register is another one.
foreach mode {func shift} {
    foreach corner {slow fast} {
        set file [file join $reports clock_eco_${mode}_$corner.timing.txt]
        set lines [list "set flow_dir [list $flow_dir]" {source [file join $flow_dir setup.tcl]} \
            {source [file join $root flow lib kit.tcl]} "define_corners $corner"]
        lappend lines "foreach lib \[concat \$${corner}_libs \$macro_libs\] {read_liberty \$lib}"
        lappend lines "read_db [list $output]" "read_spef [list $spef]" {set ::clock_tree_built 1} \
            "read_sdc \$${mode}_sdc"
        if {$mode eq "shift"} {
            # As in the tree stage and the timing ECO, scan_en is freed so
            # that the registers behind clock gates are timed.
            lappend lines {unset_case_analysis [get_ports scan_en]} {set_false_path -from [get_ports scan_en]}
        }
        lappend lines [string map [list MODE $mode CORNER $corner FILE [list $file]] {
            set line [format "clock_eco MODE CORNER: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
                [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
            puts $line
            set out [open FILE w]
            puts $out $line
            close $out
            sta::redirect_file_append_begin FILE
            report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
            report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
            sta::redirect_file_end
        }]
        set script "if {\[catch {[join $lines \n]} message\]} {puts stderr \$message; exit 1}"
        exec openroad -exit -no_init -threads 4 << $script >@ stdout 2>@ stderr
    }
}
