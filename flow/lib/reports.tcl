# Stage reports: timing, utilization and congestion

proc report_stage_timing {dir tag} {
    set file [file join $dir $tag.timing.txt]
    set setup_wns [worst_slack -max -corner slow]
    set setup_tns [total_negative_slack -max -corner slow]
    set hold_wns [worst_slack -min -corner fast]
    set summary [format "%s: setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
        $tag $setup_wns $setup_tns $hold_wns]
    puts $summary

    set out [open $file w]
    puts $out $summary
    close $out
    sta::redirect_file_append_begin $file
    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
    return [list $setup_wns $setup_tns $hold_wns]
}

# Cells, macros and core as the sign-off placement check counts them (fill,
# decap and taps apart for cell area, taps included in utilization).
proc report_utilization {dir tag} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set summary [format "%s: %d cells, cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
        $tag $cells $cell_area $tap_area $macro_area $core_area $utilization]
    puts $summary
    set out [open [file join $dir $tag.utilization.txt] w]
    puts $out $summary
    close $out
    return $utilization
}

# Global route with congestion allowed, to measure overflow
proc report_congestion {dir tag} {
    set file [file join $dir $tag.congestion.txt]
    # The clock trees and scan_en are built later and skipped here.
    global_route -allow_congestion -congestion_report_file [file join $dir $tag.congestion.rpt] \
        -congestion_iterations 30 -skip_large_fanout_nets 500 -verbose
    set out [open $file w]
    puts $out "$tag: global route overflow, see the GRT-0096 table in the log"
    close $out
}

# Fails on any endpoint that no check times. OpenSTA's check_setup also lists
# endpoints that only a set_max_delay bounds (the asynchronous reset pins);
# those count as constrained here, as in sign-off, when the bound reaches them.
proc check_unconstrained {dir} {
    set file [file join $dir unconstrained.txt]
    check_setup -verbose -unconstrained_endpoints -no_clock > $file
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in

    set missing {}
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning:*" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        sta::redirect_string_begin
        if {$pin ne ""} {
            report_checks -to $pin -path_delay max -format end
        }
        set bound [sta::redirect_string_end]
        if {![string match "*max_delay*" $bound]} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        puts [join $missing "\n"]
        error "constraints leave [llength $missing] endpoints unconstrained or unclocked (see $file)"
    }
}
