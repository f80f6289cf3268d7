# Timing of a routed database in each mode and corner, each in a session of
# its own. The port delays count from the register nearest the mean clock
# arrival, which the constraints pick as they are read, so the parasitics
# come first, and with both corners in one session that register is another
# one. Each session writes TAG_MODE_CORNER.timing.txt and prints its summary.
proc report_mode_timing {db spef reports tag} {
    global flow_dir
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set file [file join $reports ${tag}_${mode}_$corner.timing.txt]
            set lines [list "set flow_dir [list $flow_dir]" {source [file join $flow_dir setup.tcl]} \
                {source [file join $root flow lib kit.tcl]} "define_corners $corner"]
            lappend lines "foreach lib \[concat \$${corner}_libs \$macro_libs\] {read_liberty \$lib}"
            lappend lines "read_db [list $db]" "read_spef [list $spef]" {set ::clock_tree_built 1} \
                "read_sdc \$${mode}_sdc"
            if {$mode eq "shift"} {
                # As in the tree stage and the timing ECO, scan_en is freed so
                # that the registers behind clock gates are timed.
                lappend lines {unset_case_analysis [get_ports scan_en]} {set_false_path -from [get_ports scan_en]}
            }
            lappend lines [string map [list TAG $tag MODE $mode CORNER $corner FILE [list $file]] {
                set line [format "TAG MODE CORNER: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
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
}
