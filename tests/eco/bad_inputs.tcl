# Self-test of the ECO stage's checks on the last ECO's databases (BUILD)
set script [file normalize [info script]]
set root [file normalize [file join [file dirname $script] .. ..]]
source [file join $root flow callanish_rv floorplan_settings.tcl]
source [file join $root flow lib eco_checks.tcl]

set cases {real swap_count swap_wire swap_pins swap_size swap_pin_boxes hold_markers hold_no_report
    hold_count hold_gone hold_pins hold_wire port_far}

# Each case runs in an openroad process of its own (CASE), because the memory
# of a dropped database is not given back: one process for all the cases
# grew to 7.4 GB.
if {![info exists ::env(CASE)]} {
    set failed 0
    set caught 0
    foreach name $cases {
        set ::env(CASE) $name
        set status [catch {exec openroad -exit -no_init -threads 1 $script 2>@1} output]
        set lines [regexp -all -inline -line {^(?:pair|bad) .*$} $output]
        if {[llength $lines] == 0} {
            regsub {\nchild process exited abnormally$} [string trim $output] {} output
            set lines [list "[expr {$name eq "real" ? "pair" : "bad"}] $name: NOT RUN,\
                [lindex [split $output \n] end]"]
            set status 1
        }
        puts [join $lines \n]
        if {$name eq "real"} {
            set failed $status
        } elseif {$status == 0} {
            incr caught
        }
    }
    set bad [expr {[llength $cases] - 1}]
    puts "eco checks: $caught of $bad bad inputs caught"
    exit [expr {$failed || $caught < $bad}]
}

set build $::env(BUILD)
set scratch [file join $build eco_checks]
file mkdir $scratch
set routed_db [file join $build 5_route.odb]
set swapped_db [file join $build 5_2_eco_swaps.odb]
set eco_db [file join $build 5_2_eco.odb]
set hold_pin_file [file join $build reports eco_hold_pins.txt]
set slew_file [file join $build reports eco_slew_groups.txt]
set drc_file [file join $build reports eco_route.drc.rpt]
set port_file [file join $build reports eco_port_buffers.txt]

# the stage's reach for port buffers, read from the stage itself
set in [open [file join $root flow callanish_rv eco.tcl]]
set stage [read $in]
close $in
if {![regexp -line {^set port_reach ([0-9.]+)$} $stage -> port_reach]} {
    error "no port_reach in the timing ECO stage"
}

# Each database is read into a dbDatabase of its own and changed in memory only.
proc load {file} {
    if {![file readable $file]} {
        error "no readable database $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return $db
}

proc block_of {db} {
    return [[$db getChip] getBlock]
}

# odb escapes the bus brackets that the timer's names show bare
proc find_flop {block pin} {
    if {![regexp {^(.*)/SI$} $pin -> name]} {
        error "$pin is not a scan input"
    }
    set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$flop eq "NULL"} {
        error "no flop $name in the block"
    }
    return $flop
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# State before the swaps
set db [load $routed_db]
set block [block_of $db]
set routed_masters {}
set swap_nets {}
set swap_wires {}
foreach inst [$block getInsts] {
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
    dict set swap_nets [$inst getName] [pin_nets $inst]
}
foreach net [$block getNets] {
    dict set swap_wires [$net getName] [wire_shapes $net]
}
odb::dbDatabase_destroy $db

# State before the hold buffers, with the scan input nets that they split
set in [open $hold_pin_file]
set hold_pins [read -nonewline $in]
close $in
if {[llength $hold_pins] == 0} {
    error "$hold_pin_file lists no scan input, so the hold buffer checks never ran"
}
set in [open $slew_file]
set slew_groups [split [read -nonewline $in] \n]
close $in
set db [load $swapped_db]
set block [block_of $db]
set hold_nets {}
set hold_wires {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set hold_nets [$inst getName] [pin_nets $inst]
    }
}
foreach net [$block getNets] {
    dict set hold_wires [$net getName] [wire_shapes $net]
}
set touched {}
set split_nets {}
foreach pin $hold_pins {
    set flop [find_flop $block $pin]
    lappend touched [$flop getName]
    lappend split_nets [[[$flop findITerm SI] getNet] getName]
}

# each new port buffer, with the old buffer's pin that left the port's net
if {![file readable $port_file]} {
    error "no readable record of port buffers $port_file"
}
set in [open $port_file]
set port_records [split [read -nonewline $in] \n]
close $in
set port_loads {}
set port_new {}
foreach record $port_records {
    lassign $record new old pin
    lappend port_new $new
    lappend port_loads $old $pin
    lappend touched $old
}

# each slew group's loads as instance and pin, the first load's net split
set slew_loads {}
foreach group $slew_groups {
    set pins [lindex $group 2]
    foreach pin $pins {
        if {![regexp {^(.*)/([^/]+)$} $pin -> name mterm]} {
            error "$slew_file: $pin is not a pin"
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            error "$slew_file: no cell $name in the block"
        }
        lappend slew_loads [$inst getName] $mterm
        lappend touched [$inst getName]
    }
    lappend split_nets [[[$inst findITerm $mterm] getNet] getName]
}

# The cells to doctor, taken from the swapped database. The victim is the
# first cell by name with two inputs on different nets and a routed output,
# none of them touched by the ECO. The swapped cell is the first by name
# whose pins fit both a master of another size and one of the same size
# with its pins elsewhere.
set candidates {}
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict get $routed_masters $name] ne [$master getName]} {
        lappend swapped $name
        continue
    }
    if {[$master isBlock] || [is_fill $inst] || [string match TAP* [$master getName]] || $name in $touched} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    set output [output_net $inst]
    if {[llength $nets] < 2 || [lindex $nets 0] eq [lindex $nets 1] || $output eq "NULL"
        || [wire_shapes $output] eq "" || [llength [$output getITerms]] < 2} {
        continue
    }
    set split 0
    foreach net [lappend nets [$output getName]] {
        if {$net in $split_nets} {
            set split 1
        }
    }
    if {!$split} {
        lappend candidates $name
    }
}
set victim [lindex [lsort $candidates] 0]
set victim_net [[output_net [$block findInst $victim]] getName]

proc pin_names {master} {
    return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# the first pin of the old master whose box differs in the new one
proc moved_pin {old new} {
    foreach mterm [$old getMTerms] {
        if {[box_of [$new findMTerm [$mterm getName]]] ne [box_of $mterm]} {
            return [$mterm getName]
        }
    }
    return ""
}

set resized ""
foreach name [lsort $swapped] {
    set old [$db findMaster [dict get $routed_masters $name]]
    set other_size ""
    set other_pins ""
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[pin_names $master] ne [pin_names $old]} {
                continue
            }
            if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
                if {$other_size eq ""} {
                    set other_size [$master getName]
                }
            } elseif {$other_pins eq "" && [moved_pin $old $master] ne ""} {
                set other_pins [$master getName]
                set moved [moved_pin $old $master]
            }
        }
    }
    if {$other_size ne "" && $other_pins ne ""} {
        set resized $name
        break
    }
}
odb::dbDatabase_destroy $db
if {$victim eq "" || $resized eq ""} {
    error "no cell to doctor (victim '$victim', swapped cell '$resized')"
}

# Every check of a pair runs on its own on a copy. Each gives its error, or
# an empty string where it passed, and the last one's value is returned too.
proc run_checks {checks} {
    set errors {}
    foreach {check arguments} $checks {
        if {[catch {$check {*}$arguments} result]} {
            dict set errors $check $result
        } else {
            dict set errors $check ""
        }
    }
    return [list $errors $result]
}

proc swap_checks {db} {
    global routed_masters swap_nets swap_wires
    set block [block_of $db]
    set before {}
    dict for {name master} $routed_masters {
        dict set before $name [$db findMaster $master]
    }
    return [run_checks [list check_swap_count [list $block $before] check_swap_wires [list $block $swap_wires] \
        check_swapped_cells [list $block $before $swap_nets]]]
}

# The expected buffers are the drivers of the buffered scan inputs and of
# the slew groups' loads, and the new port buffers, as the stage records them.
proc hold_checks {db markers} {
    global hold_nets hold_wires hold_pins split_nets slew_loads port_loads port_new port_reach
    set block [block_of $db]
    set buffers {}
    set moved {}
    set nets $split_nets
    foreach name $port_new {
        dict set buffers $name 1
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
    }
    foreach {name mterm} $port_loads {
        dict lappend moved $name $mterm
    }
    set loads $slew_loads
    foreach pin $hold_pins {
        lappend loads [[find_flop $block $pin] getName] SI
    }
    foreach {name mterm} $loads {
        set net [[[$block findInst $name] findITerm $mterm] getNet]
        lappend nets [$net getName]
        dict lappend moved $name $mterm
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                dict set buffers [[$driver getInst] getName] 1
            }
        }
    }
    return [concat [run_checks [list check_markers [list $markers] \
        check_buffer_count [list $block $hold_nets $buffers] \
        check_old_cells [list $block $hold_nets $moved] \
        check_net_wires [list $block $hold_wires $nets] \
        check_port_buffers [list $block $port_reach]]] [dict size $buffers]]
}

proc failures {errors} {
    set found {}
    dict for {check message} $errors {
        if {$message ne ""} {
            lappend found "$check: $message"
        }
    }
    return $found
}

# Real pairs
if {$::env(CASE) eq "real"} {
    set failed 0
    set db [load $swapped_db]
    lassign [swap_checks $db] errors swap_count
    odb::dbDatabase_destroy $db
    if {[llength [failures $errors]]} {
        puts "pair swaps: FAIL, [join [failures $errors] {; }]"
        set failed 1
    } else {
        puts "pair swaps: pass, $swap_count cells changed master"
    }

    set db [load $eco_db]
    lassign [hold_checks $db $drc_file] errors reach buffers
    if {[llength [failures $errors]]} {
        puts "pair hold buffers: FAIL, [join [failures $errors] {; }]"
        set failed 1
    } else {
        puts [format "pair hold buffers: pass, %d hold, slew and port buffers, every port buffer within %.1f um\
            of the free point nearest its pin" $buffers $reach]
    }
    exit $failed
}

# Doctoring, each step returning what it did
proc remove_cell {db name} {
    odb::dbInst_destroy [[block_of $db] findInst $name]
    return "$name removed"
}

proc add_cell {db} {
    odb::dbInst_create [block_of $db] [$db findMaster BUFx2_ASAP7_75t_R] eco_check_extra
    return "a BUFx2 added"
}

proc move_pin {db name} {
    set inputs {}
    foreach iterm [[[block_of $db] findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    lassign $inputs first second
    set net [$second getNet]
    $first disconnect
    $first connect $net
    return "[[$first getMTerm] getName] of $name onto the net of [[$second getMTerm] getName]"
}

proc destroy_wire {db name} {
    odb::dbWire_destroy [[[block_of $db] findNet $name] getWire]
    return "wire of $name destroyed"
}

# A port buffer, the first new one by name or else the first by name, moves
# three times the reach away from its pin, into the core.
proc move_port_buffer {db} {
    global port_new port_reach
    set block [block_of $db]
    set buffers [port_buffers $block]
    set name [lindex [lsort [expr {[llength $port_new] ? $port_new : [dict keys $buffers]}]] 0]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set core [$block getCoreArea]
    set step [expr {round(3 * $port_reach * [$block getDbUnitsPerMicron])}]
    if {$x > ([$core xMin] + [$core xMax]) / 2} {
        set step [expr {-$step}]
    }
    $inst setLocation [expr {$x + $step}] $y
    set reach [port_buffer_reach $inst [dict get $buffers $name]]
    return [list [format "%s moved %.1f um along x" $name [expr {double($step) / [$block getDbUnitsPerMicron]}]] [format "ECO: buffer %s of port %s stands %.1f um beyond the\
        free point nearest its pin, over %.1f um" $name [lindex [dict get $buffers $name] 0] $reach $port_reach]]
}

proc swap_master {db name master} {
    if {![[[block_of $db] findInst $name] swapMaster [$db findMaster $master]]} {
        error "$name does not take $master"
    }
    return "$name now $master"
}

set marker_file [file join $scratch one_marker.drc.rpt]
set out [open $marker_file w]
puts $out "violation type: Metal Spacing"
puts $out "\tsrcs: net:[lindex $split_nets 0] net:VSS"
puts $out "\tbbox = (10.0000, 20.0000) - (10.0180, 20.0140) on Layer M2"
close $out
set missing_file [file join $scratch missing.drc.rpt]
file delete $missing_file

set routed_master [dict get $routed_masters $resized]
set buffer_count [expr {[llength $hold_pins] + [llength $slew_groups] + [llength $port_new]}]
set new_count [expr {[dict size $hold_nets] + $buffer_count + 1}]

# pair, marker report, doctoring, the check that must fail and its error
set table [dict create \
    swap_count [list swaps "" {remove_cell $db $victim} \
        check_swap_count "ECO: the cell count changed"] \
    swap_wire [list swaps "" {destroy_wire $db $victim_net} \
        check_swap_wires "ECO: the wire of $victim_net changed"] \
    swap_pins [list swaps "" {move_pin $db $victim} \
        check_swapped_cells "ECO: pins of $victim moved to other nets"] \
    swap_size [list swaps "" {swap_master $db $resized $other_size} \
        check_swapped_cells "ECO: $resized went from $routed_master to $other_size, another size"] \
    swap_pin_boxes [list swaps "" {swap_master $db $resized $other_pins} \
        check_swapped_cells "ECO: pin $moved of $resized moved from $routed_master to $other_pins"] \
    hold_markers [list hold $marker_file {format "one marker in [file tail $marker_file]"} \
        check_markers "ECO: the detailed route left violations, see $marker_file"] \
    hold_no_report [list hold $missing_file {format "no marker report"} \
        check_markers "could not read \"$missing_file\": no such file or directory"] \
    hold_count [list hold $drc_file {add_cell $db} \
        check_buffer_count "ECO: $new_count cells where [dict size $hold_nets] and $buffer_count buffers were expected"] \
    hold_gone [list hold $drc_file {concat [remove_cell $db $victim], [add_cell $db]} \
        check_old_cells "ECO: $victim is gone"] \
    hold_pins [list hold $drc_file {move_pin $db $victim} \
        check_old_cells "ECO: pins of $victim moved to other nets"] \
    hold_wire [list hold $drc_file {destroy_wire $db $victim_net} \
        check_net_wires "ECO: net $victim_net has no wire"] \
    port_far [list hold $drc_file {move_port_buffer $db} \
        check_port_buffers ""] \
]

# A case is caught when its check fails with its error and every other
# check of the pair passes.
set name $::env(CASE)
lassign [dict get $table $name] pair markers doctoring check expected
set db [load [expr {$pair eq "swaps" ? $swapped_db : $eco_db}]]
if {[catch $doctoring description]} {
    puts "bad $name: NOT RUN, $description"
    exit 1
}
# a doctoring step whose error depends on what it did returns that error too
if {$expected eq ""} {
    lassign $description description expected
}
if {$pair eq "swaps"} {
    set errors [lindex [swap_checks $db] 0]
} else {
    set errors [lindex [hold_checks $db $markers] 0]
}
set message [dict get $errors $check]
set others [failures [dict remove $errors $check]]
if {$message eq $expected && [llength $others] == 0} {
    puts "bad $name ($description): caught, $message"
    exit 0
}
if {$message eq ""} {
    puts "bad $name ($description): MISSED, $check passed [join [failures $errors] {; }]"
} else {
    puts "bad $name ($description): WRONG, [join [failures $errors] {; }]"
}
exit 1
