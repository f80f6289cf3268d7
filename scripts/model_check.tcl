# Block timing model against the flat block at one corner, port by port
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow callanish_rv setup.tcl]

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
    puts [format "%-34s %-70s %-12s %s" $target $measured $expected $verdict]
}

proc finish {label} {
    global failures passes
    puts ""
    puts "model check $label: $passes PASS, $failures FAIL"
    exit [expr {$failures > 0}]
}

# Tolerances (ps). An environment variable of the same name can tighten one,
# never relax it.
proc target {name limit} {
    if {[info exists ::env($name)]} {
        if {![string is double -strict $::env($name)]} {
            error "$name is not a number: $::env($name)"
        }
        return [expr {min($limit, $::env($name))}]
    }
    return $limit
}
# The model's setup and hold checks are the flat block's by construction. Its
# clock-to-output tables take the load at the output pin, where the flat
# block has the internal wire's resistance between its driver and that load.
set output_tolerance 10.0

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# Interfaces and the clock that times each
set interfaces {
    req_in  {core_clk {req_in_*}}
    req_out {core_clk {req_out_*}}
    rsp_in  {core_clk {rsp_in_*}}
    vrd     {core_clk {vrd_*}}
    axil    {cfg_clk  {axil_*}}
}

# The same constraints on both sides: clocks at their ports, port delays of
# 0 against the clock edge and the board's load. No derate and no
# uncertainty, since the model is written without either.
proc port_constraints {} {
    global core_period cfg_period ts_period interfaces
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
    create_clock -name ts_clk -period $ts_period [get_ports ts_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_load 5 [all_outputs]
    dict for {name entry} $interfaces {
        lassign $entry clock patterns
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                if {[get_property $port direction] eq "input"} {
                    set_input_delay -clock $clock 0 $port
                } else {
                    set_output_delay -clock $clock 0 $port
                }
            }
        }
    }
}

# {port {direction late early}} over every port of the interfaces; a port
# with no path has INF.
proc port_slacks {} {
    global interfaces
    set found {}
    dict for {name entry} $interfaces {
        lassign $entry clock patterns
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                set late [get_property $port slack_max]
                set early [get_property $port slack_min]
                dict set found [get_full_name $port] [list $name [get_property $port direction] $late $early]
            }
        }
    }
    return $found
}

set side [need SIDE]
set corner [need CORNER]
set work [need WORK]
file mkdir $work
set flat_file [file join $work flat_$corner.txt]
set wrapper [file join $work model_top.v]

if {$side eq "flat"} {
    if {[catch {
        set libs [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
        suppress_message STA 1212
        foreach lib [concat $libs $macro_libs] {
            read_liberty $lib
        }
        read_db [need DB]
        port_constraints
        read_spef [need SPEF]
    } message]} {
        result "flat $corner" "cannot read: [lindex [split $message \n] 0]" "" 0
        finish "flat $corner"
    }

    # wrapper netlist: the model as one instance, every port brought out
    set widths {}
    set directions {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set index -1
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        dict set directions $name [string tolower [$bterm getIoType]]
        if {![dict exists $widths $name] || $index + 1 > [dict get $widths $name]} {
            dict set widths $name [expr {$index + 1}]
        }
    }
    set out [open $wrapper w]
    puts $out "module model_top ([join [lsort [dict keys $widths]] {, }]);"
    foreach name [lsort [dict keys $widths]] {
        set width [dict get $widths $name]
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $out "    [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [lsort [dict keys $widths]] {format ".%s(%s)" $name $name}]
    puts $out "    $top u_block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out

    set slacks [port_slacks]
    set out [open $flat_file w]
    dict for {port entry} $slacks {
        puts $out [list $port {*}$entry]
    }
    close $out
    puts "flat $corner: [dict size $slacks] ports timed, written to $flat_file"
    exit 0
}

# model side
if {[catch {
    read_lef $tech_lef
    read_lef [need LEF]
    read_liberty [need LIB]
    read_verilog $wrapper
    link_design model_top
    port_constraints
    set channel [open $flat_file]
    set flat {}
    foreach line [split [read -nonewline $channel] \n] {
        dict set flat [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
} message]} {
    result "model $corner" "cannot read: [lindex [split $message \n] 0]" "" 0
    finish $corner
}
set model [port_slacks]

# Each interface and kind of check: the difference of the model's slack from
# the flat block's, port by port. The model has late clock-to-output arcs
# only, so the early arrival of an output is reported, not checked.
set tolerance [dict create setup [target INPUT_TOLERANCE_PS 0.5] hold [target INPUT_TOLERANCE_PS 0.5] \
    late [target OUTPUT_TOLERANCE_PS $output_tolerance]]
dict for {name entry} $interfaces {
    set compared 0
    foreach {kind direction side} {setup input late hold input early late output late early output early} {
        set differences {}
        set worst ""
        set unmatched {}
        foreach port [lsort -dictionary [dict keys $flat]] {
            lassign [dict get $flat $port] port_name port_direction
            if {$port_name ne $name || $port_direction ne $direction} {
                continue
            }
            if {![dict exists $model $port]} {
                lappend unmatched $port
                continue
            }
            # INF where a port has no path; expr would turn it into Inf.
            set index [expr {$side eq "late" ? 2 : 3}]
            set expected [lindex [dict get $flat $port] $index]
            set found [lindex [dict get $model $port] $index]
            if {$expected eq "INF" && $found eq "INF"} {
                continue
            }
            if {$expected eq "INF" || $found eq "INF"} {
                lappend unmatched $port
                continue
            }
            set difference [expr {$found - $expected}]
            lappend differences $difference
            if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
                set worst [list $difference $port]
            }
        }
        if {[llength $differences] == 0 && [llength $unmatched] == 0} {
            continue
        }
        set label "$kind $name $corner"
        incr compared
        if {[llength $differences] == 0} {
            result $label "no port timed on both sides: [lindex $unmatched 0]" "" 0
            continue
        }
        set low [tcl::mathfunc::min {*}$differences]
        set high [tcl::mathfunc::max {*}$differences]
        set measured [format "%+.2f to %+.2f ps over %d ports, worst %s" $low $high [llength $differences] \
            [lindex $worst 1]]
        if {[llength $unmatched] > 0} {
            result $label "[llength $unmatched] ports timed on one side only, as [lindex $unmatched 0]" "" 0
        } elseif {$kind eq "early"} {
            puts [format "%-34s %-70s %-12s %s" $label $measured "late arcs" "NOT CHECKED"]
        } else {
            set limit [dict get $tolerance $kind]
            result $label $measured [format "+-%.1f ps" $limit] [expr {abs([lindex $worst 0]) <= $limit}]
        }
    }
    if {$compared == 0} {
        result "$name $corner" "no port of the flat block's timing" "" 0
    }
}
finish $corner
