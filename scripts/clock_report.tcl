# Clock tree targets at SS and FF on a database with a built tree (DB)
set root [file normalize [file join [file dirname [info script]] ..]]

set failures 0
set passes 0

proc result {target measured expected pass} {
    global failures passes
    if {$pass} {
        set verdict PASS
        incr passes
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "%-52s %-42s %-16s %s" $target $measured $expected $verdict]
}

# A target that cannot be measured fails with the reason.
proc check {target body} {
    if {[catch {uplevel #0 $body} message] == 1} {
        result $target "cannot measure: [lindex [split $message \n] 0]" "" 0
    }
}

proc finish {} {
    global failures passes
    puts ""
    puts "clock report: $passes PASS, $failures FAIL"
    exit [expr {$failures > 0}]
}

# Targets (ps and percent). An environment variable of the same name can
# tighten one, never relax it.
proc target {name limit} {
    if {[info exists ::env($name)]} {
        if {![string is double -strict $::env($name)]} {
            error "$name is not a number: $::env($name)"
        }
        return [expr {min($limit, $::env($name))}]
    }
    return $limit
}
set insertion_limit [target CLOCK_INSERTION_PS 350.0]
set skew_limit [target CLOCK_SKEW_PS 80.0]
set offset_limit [target SRAM_OFFSET_PS 120.0]
set hold_share_limit [target HOLD_SHARE_PCT 8.0]
# An offset group passes when each of its SRAM clock pins, and the mean of
# the adjacent registers of each SRAM, lands within this many ps of the intended
# offset. At FF the intended offset shrinks with the tree, by the ratio of the
# core_clk mean insertion at FF to that at SS.
set schedule_tolerance [target SCHEDULE_TOLERANCE_PS 25.0]
# The adjacent registers of an SRAM stay on the ordinary tree.
set register_offset 0.0

set clocks {core_clk cfg_clk}
set corners {slow SS fast FF}
set hold_prefix hold
set clock_gate_cells ICG*

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    result database "no readable database in DB" "database after CTS" 0
    finish
}
if {[catch {
    source [file join $root flow callanish_rv setup.tcl]
    source [file join $root flow callanish_rv cts_settings.tcl]
    source [file join $root flow lib kit.tcl]
    open_stage $::env(DB)
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_kit_rc
    # extracted parasitics of a routed database where given, else estimates
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(SPEF)
        }
        puts "parasitics from $::env(SPEF)"
    } else {
        estimate_parasitics -placement
        puts "parasitics estimated from placement"
    }
} message]} {
    result database "cannot read: [lindex [split $message \n] 0]" "database after CTS" 0
    finish
}
puts "clock report of $::env(DB)"
puts ""

# Late arrival of the rising clock edge at a pin: {clock {corner ps}}. It
# counts from the clock port and carries the late derate, as the insertion cap
# does.
proc late_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
            dict set found $clock $corner $time
        }
    }
    $paths finish
    return $found
}

# Ordinary sinks and SRAM clock pins. Clock gates are part of the tree.
set sinks {}
set sram_pins {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match $clock_gate_cells [$master getName]]} {
        continue
    }
    if {[$master isBlock]} {
        lappend sram_pins $pin
    } else {
        lappend sinks $pin
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && [sta::is_clock $pin] && $pin ni $sram_pins} {
            lappend sram_pins $pin
        }
    }
}

set arrivals {}
set pin_times {}
set sink_of {}
foreach pin $sinks {
    set found [late_arrivals $pin]
    dict set pin_times $pin $found
    dict set sink_of [$pin instance] $pin
    dict for {clock corner_times} $found {
        dict for {corner time} $corner_times {
            dict lappend arrivals [list $clock $corner] $time
        }
    }
}
foreach pin $sram_pins {
    dict set pin_times $pin [late_arrivals $pin]
}

# Adjacent registers of each SRAM: those that launch into its inputs and
# those that capture its outputs, through logic but not through another
# register
set srams {}
foreach pin $sram_pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict lappend srams [$inst getName] $pin
}
set adjacent {}
dict for {name pins} $srams {
    set inst [[ord::get_db_block] findInst $name]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [sta::find_pin "$name/[$mterm getName]"]
        if {[$iterm getNet] eq "NULL" || $pin eq "NULL" || $pin in $pins
            || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set found {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[dict exists $sink_of [$start instance]]} {
            dict set found [dict get $sink_of [$start instance]] 1
        }
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {[dict exists $sink_of [$end instance]]} {
            dict set found [dict get $sink_of [$end instance]] 1
        }
    }
    dict set adjacent $name [dict keys $found]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc times_of {clock corner} {
    global arrivals
    if {![dict exists $arrivals [list $clock $corner]]} {
        error "no propagated arrival of $clock at any register"
    }
    return [dict get $arrivals [list $clock $corner]]
}

foreach {corner label} $corners {
    foreach clock $clocks {
        check "insertion $clock $label" {
            set times [times_of $clock $corner]
            set average [mean $times]
            result "insertion $clock $label" \
                [format "mean %.1f ps over %d registers" $average [llength $times]] \
                [format "<= %.0f ps" $insertion_limit] [expr {$average <= $insertion_limit}]
        }
        check "skew $clock $label" {
            set times [times_of $clock $corner]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            result "skew $clock $label" [format "%.1f ps (%.1f to %.1f)" [expr {$high - $low}] $low $high] \
                [format "<= %.0f ps" $skew_limit] [expr {$high - $low <= $skew_limit}]
        }
    }

    # cfg_clk and core_clk are timed as one, so their sinks share one skew.
    check "skew core_clk with cfg_clk $label" {
        set times [concat [times_of core_clk $corner] [times_of cfg_clk $corner]]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        result "skew core_clk with cfg_clk $label" [format "%.1f ps (%.1f to %.1f)" [expr {$high - $low}] $low $high] \
            [format "<= %.0f ps" $skew_limit] [expr {$high - $low <= $skew_limit}]
    }

    check "SRAM clock pins $label" {
        if {[llength $sram_pins] == 0} {
            error "no SRAM clock pin found"
        }
    }
    foreach pin $sram_pins {
        set name [sta::get_full_name $pin]
        check "$name $label" {
            set average [mean [times_of core_clk $corner]]
            set found [dict get $pin_times $pin]
            if {![dict exists $found core_clk $corner]} {
                error "no propagated core_clk arrival"
            }
            set offset [expr {[dict get $found core_clk $corner] - $average}]
            result "$name $label" [format "%+.1f ps from the mean" $offset] \
                [format "within %.0f ps" $offset_limit] [expr {abs($offset) <= $offset_limit}]
        }
    }
}

# Skew schedule. Each SRAM makes a row of the table with its clock pins and
# its adjacent registers; a group's lines take all of its SRAMs.
proc sink_time {pin corner clocks} {
    global pin_times
    foreach clock $clocks {
        if {[dict exists $pin_times $pin $clock $corner]} {
            return [dict get $pin_times $pin $clock $corner]
        }
    }
    error "no propagated arrival of [join $clocks { or }] at [sta::get_full_name $pin]"
}

proc spread {times} {
    return [list [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

set schedule {}
foreach {corner label} $corners {
    foreach {group entry} $sram_groups {
        lassign $entry pattern offset
        check "schedule $group $label" {
            set average [mean [times_of core_clk $corner]]
            set scale [expr {$corner eq "slow" ? 1.0 : $average / [mean [times_of core_clk slow]]}]
            set intended [expr {$offset * $scale}]
            set offsets {}
            set latest 0.0
            set members [lsort -dictionary [lmap name [dict keys $srams] {
                if {![string match $pattern $name]} continue
                set name
            }]]
            if {[llength $members] == 0} {
                error "no SRAM clock pin matches $pattern"
            }
            foreach name $members {
                set row $group
                if {[llength $members] > 1 && [regexp {\[(\d+)} $name -> bank]} {
                    append row " bank $bank"
                }
                set times [lmap pin [dict get $srams $name] {sink_time $pin $corner core_clk}]
                foreach time $times {
                    lappend offsets [expr {$time - $average}]
                    set latest [expr {max($latest, $time)}]
                }
                lassign [spread $times] count low mean high
                dict set schedule $label $row pins [list $count $intended $low $mean $high [expr {$mean - $average}]]

                set registers [dict get $adjacent $name]
                if {[llength $registers] == 0} {
                    error "no register adjacent to $name"
                }
                lassign [spread [lmap pin $registers {sink_time $pin $corner $clocks}]] count low mean high
                dict set schedule $label $row registers [list $count $register_offset $low $mean $high \
                    [expr {$mean - $average}]]
            }
            set low [tcl::mathfunc::min {*}$offsets]
            set high [tcl::mathfunc::max {*}$offsets]
            result "schedule $group $label" \
                [format "intended %+.1f, achieved %+.1f to %+.1f ps, latest %.1f ps" $intended $low $high $latest] \
                [format "+-%.1f ps, <= %.0f ps" $schedule_tolerance $insertion_limit] \
                [expr {$intended - $low <= $schedule_tolerance && $high - $intended <= $schedule_tolerance \
                    && $latest <= $insertion_limit}]
        }

        # the mean of each SRAM's adjacent registers, the worst SRAM of the group
        check "schedule $group registers $label" {
            set means {}
            dict for {row entry} [dict get $schedule $label] {
                if {$row eq $group || [string match "$group bank *" $row]} {
                    lappend means [lindex [dict get $entry registers] end]
                }
            }
            if {[llength $means] == 0} {
                error "no row of $group"
            }
            set registers {}
            dict for {name found} $adjacent {
                if {[string match $pattern $name]} {
                    lappend registers {*}$found
                }
            }
            set low [tcl::mathfunc::min {*}$means]
            set high [tcl::mathfunc::max {*}$means]
            result "schedule $group registers $label" \
                [format "intended %+.1f, means %+.1f to %+.1f ps, %d registers" $register_offset $low $high \
                    [llength [lsort -unique $registers]]] \
                [format "+-%.1f ps" $schedule_tolerance] \
                [expr {$register_offset - $low <= $schedule_tolerance && $high - $register_offset <= $schedule_tolerance}]
        }
    }

    # Every sink, SRAM or register, stays under the cap.
    check "latest sink $label" {
        set latest 0.0
        set where ""
        foreach clock $clocks {
            foreach time [times_of $clock $corner] {
                if {$time > $latest} {
                    set latest $time
                    set where "$clock register"
                }
            }
        }
        foreach pin $sram_pins {
            set found [dict get $pin_times $pin]
            if {[dict exists $found core_clk $corner] && [dict get $found core_clk $corner] > $latest} {
                set latest [dict get $found core_clk $corner]
                set where [sta::get_full_name $pin]
            }
        }
        result "latest sink $label" [format "%.1f ps (%s)" $latest $where] \
            [format "<= %.0f ps" $insertion_limit] [expr {$latest <= $insertion_limit}]
    }
}

# Cells as placement counts them: no macros, taps, fill or decap
set standard_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
        lappend standard_cells $inst
    }
}

# SLVT cells against all cells
set slvt_share_limit [target SLVT_SHARE_PCT [expr {100.0 * $slvt_share_max}]]
check "SLVT share" {
    set cells [llength $standard_cells]
    set slvt 0
    foreach inst $standard_cells {
        set master [$inst getMaster]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / $cells}]
    result "SLVT share" [format "%.2f%% (%d of %d cells)" $share $slvt $cells] \
        [format "<= %.1f%%" $slvt_share_limit] [expr {$share <= $slvt_share_limit}]
}

# Hold buffers against the cell area. The hold repair names its buffers
# holdN and the ECO hold_eco, so a cell of that prefix that is not a buffer
# means the names no longer tell the two apart.
check "hold buffer area" {
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set eco_count 0
    foreach inst $standard_cells {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match $hold_prefix* [$inst getName]]} {
            if {![string match BUF* [$master getName]]} {
                error "[$inst getName] is a [$master getName], not a buffer"
            }
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
            incr eco_count [string match ${hold_prefix}_eco* [$inst getName]]
        }
    }
    set share [expr {100.0 * $hold_area / $cell_area}]
    result "hold buffer area" \
        [format "%.2f%% (%d cells, %d from the ECO, %.1f of %.1f um2)" $share $hold_count $eco_count $hold_area $cell_area] \
        [format "< %.1f%%" $hold_share_limit] [expr {$share < $hold_share_limit}]
}

# Schedule table, written where SCHEDULE names a path without its suffix
proc csv_line {fields} {
    return [join [lmap field $fields {
        expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
    }] ,]
}

proc figure {value} {
    return [expr {$value eq "" ? "" : [format %.1f $value]}]
}

proc write_schedule {stem} {
    global schedule clocks corners insertion_limit pin_times sinks
    set origin "scripts/clock_report.tcl, which make views runs on the final database and its extracted parasitics"

    # ordinary sinks and the latest of each clock
    set ordinary {}
    set latest {}
    foreach {corner label} $corners {
        foreach clock $clocks {
            lassign [spread [times_of $clock $corner]] count low average high
            dict set ordinary $label $clock [list $count $low $average $high]
        }
        lassign [spread [concat [times_of core_clk $corner] [times_of cfg_clk $corner]]] count low average high
        dict set ordinary $label "core_clk and cfg_clk" [list $count $low $average $high]
    }
    foreach pin $sinks {
        dict for {clock corner_times} [dict get $pin_times $pin] {
            if {$clock ni $clocks} {
                continue
            }
            dict for {corner time} $corner_times {
                set label [dict get $corners $corner]
                if {![dict exists $latest $label $clock] || $time > [lindex [dict get $latest $label $clock] 0]} {
                    dict set latest $label $clock [list $time [sta::get_full_name $pin]]
                }
            }
        }
    }

    set csv [open $stem.csv.new w]
    puts $csv "# callanish_rv skew schedule (ps), generated by $origin; do not edit"
    puts $csv [csv_line {section row sinks count corner intended earliest mean latest skew offset limit pin}]
    dict for {label rows} $schedule {
        dict for {row entry} $rows {
            foreach kind {pins registers} {
                set name [dict get {pins "SRAM clock pins" registers "adjacent registers"} $kind]
                lassign [dict get $entry $kind] count intended low average high offset
                puts $csv [csv_line [list group $row $name $count $label [figure $intended] [figure $low] \
                    [figure $average] [figure $high] [figure [expr {$high - $low}]] [figure $offset] "" ""]]
            }
        }
    }
    dict for {label rows} $ordinary {
        dict for {clock entry} $rows {
            lassign $entry count low average high
            puts $csv [csv_line [list ordinary $clock registers $count $label "" [figure $low] [figure $average] \
                [figure $high] [figure [expr {$high - $low}]] "" "" ""]]
        }
    }
    dict for {label rows} $latest {
        dict for {clock entry} $rows {
            lassign $entry time pin
            puts $csv [csv_line [list cap $clock "latest sink" 1 $label "" "" "" [figure $time] "" "" \
                [figure $insertion_limit] $pin]]
        }
    }
    close $csv

    set rst [open $stem.rst.new w]
    puts $rst ".. Generated by $origin. Do not edit."
    puts $rst ""
    puts $rst "callanish_rv skew schedule"
    puts $rst "=========================="
    puts $rst ""
    puts $rst "Arrivals are those of the rising clock edge at each sink, late and with the"
    puts $rst "5% late derate, counted from the clock pin, in ps. An offset is taken from"
    puts $rst "the mean over the ordinary core_clk sinks at the same corner. The intended"
    puts $rst "offset at FF is the one at SS scaled by the ratio of the two means."
    dict for {label rows} $schedule {
        puts $rst ""
        puts $rst ".. list-table:: Offset groups at $label"
        puts $rst "   :header-rows: 1"
        puts $rst ""
        puts $rst "   * - Group"
        foreach heading {Sinks Count Intended Earliest Mean Latest Offset} {
            puts $rst "     - $heading"
        }
        dict for {row entry} $rows {
            foreach kind {pins registers} {
                set name [dict get {pins "SRAM clock pins" registers "adjacent registers"} $kind]
                lassign [dict get $entry $kind] count intended low average high offset
                puts $rst "   * - $row"
                foreach cell [list $name $count [format %+.1f $intended] [figure $low] [figure $average] \
                    [figure $high] [format %+.1f $offset]] {
                    puts $rst "     - $cell"
                }
            }
        }
    }
    puts $rst ""
    puts $rst ".. list-table:: Ordinary sinks"
    puts $rst "   :header-rows: 1"
    puts $rst ""
    puts $rst "   * - Clock"
    foreach heading {Corner Registers Earliest Mean Latest Skew} {
        puts $rst "     - $heading"
    }
    dict for {label rows} $ordinary {
        dict for {clock entry} $rows {
            lassign $entry count low average high
            puts $rst "   * - $clock"
            foreach cell [list $label $count [figure $low] [figure $average] [figure $high] [figure [expr {$high - $low}]]] {
                puts $rst "     - $cell"
            }
        }
    }
    puts $rst ""
    puts $rst ".. list-table:: Latest sink against the insertion cap"
    puts $rst "   :header-rows: 1"
    puts $rst ""
    puts $rst "   * - Clock"
    foreach heading {Corner Latest Sink Cap} {
        puts $rst "     - $heading"
    }
    dict for {label rows} $latest {
        dict for {clock entry} $rows {
            lassign $entry time pin
            puts $rst "   * - $clock"
            foreach cell [list $label [figure $time] "``$pin``" [figure $insertion_limit]] {
                puts $rst "     - $cell"
            }
        }
    }
    close $rst
    file rename -force $stem.csv.new $stem.csv
    file rename -force $stem.rst.new $stem.rst
}

if {[info exists ::env(SCHEDULE)] && $::env(SCHEDULE) ne ""} {
    check "schedule view" {
        write_schedule $::env(SCHEDULE)
        puts "schedule written to $::env(SCHEDULE).rst and .csv"
    }
}

finish
