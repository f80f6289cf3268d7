# Timing ECO on the routed block: setup and hold repair on extracted
# parasitics by threshold-flavour swaps, which keep every pin and wire where
# the router left them, then hold buffers on the scan inputs that the swaps
# leave short, slew buffers, and a buffer beside the pin of each port whose
# buffer stands far from it, with the block routed again from its global route
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir floorplan_settings.tcl]
source [file join $flow_dir place_settings.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib reports.tcl]
source [file join $root flow lib eco_checks.tcl]
source [file join $root flow lib flavour.tcl]

set input $::env(INPUT)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $route_threads

open_stage $input
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
set_layers
set_dont_use $dont_use

# Parasitics come from a session of their own, since extraction drops the
# router's patches from the database in memory.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
report_stage_timing $reports eco_before

# state before the swaps
set block [ord::get_db_block]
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

# Setup and hold are repaired here by threshold-flavour swaps through
# replace_cell alone. The resizer's setup repair needs an open incremental global
# route (it crashes without one, runs/eco-1.rst), and that route tore out the
# detailed wires of every net on a cell it changed: 160 nets were open in
# route-4's sign-off, though its flavour swaps had gained nothing there.
# Buffering or sizing would move pins, and a detailed route of the changed
# nets reroutes the whole block (runs/eco-2.rst).

# Setup misses at SS get faster flavours on their data path wherever the
# swap gains and hold keeps its margin. Hold misses at FF get slower ones,
# the launching register included, wherever setup keeps its margin.
proc repair_by_flavour {delay margin {target 0}} {
    set swaps 0
    set tried {}
    for {set pass 0} {$pass < 4} {incr pass} {
        set drivers [failing_drivers $delay [expr {$delay eq "max" ? "slow" : "fast"}] $target]
        if {[llength $drivers] == 0} {
            break
        }
        set changed 0
        foreach pin_name $drivers {
            set pin [get_pins [literal $pin_name]]
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            set other [expr {$delay eq "max" ? [faster_master $master] : [slower_master $master]}]
            if {$other eq "" || [dict exists $tried $name]} {
                continue
            }
            dict set tried $name 1
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {$delay eq "max" ? $setup >= $target : $hold >= 0 || $setup <= $margin} {
                continue
            }
            replace_cell $cell $other
            set pin [get_pins [literal $pin_name]]
            if {$delay eq "max"} {
                set kept [expr {[get_property $pin slack_max] > $setup && [get_property $pin slack_min] >= $margin}]
            } else {
                set kept [expr {[get_property $pin slack_max] >= $margin}]
            }
            if {$kept} {
                incr swaps
                incr changed
            } else {
                replace_cell [get_cells [literal $name]] $master
            }
        }
        if {$changed == 0} {
            break
        }
    }
    return $swaps
}

# Shift-mode hold misses get slower flavours where functional setup keeps its
# margin. The shift constraints need a session of their own, since OpenSTA
# fails once a port delay with a reference pin is deleted. A session reads
# the named mode's constraints and the given parasitics.
proc session {db mode spef script} {
    set lines [list "set flow_dir [list $::flow_dir]"]
    foreach name {setup.tcl floorplan_settings.tcl place_settings.tcl route_settings.tcl} {
        lappend lines "source \[file join \$flow_dir $name\]"
    }
    foreach name {kit.tcl reports.tcl eco_checks.tcl flavour.tcl} {
        lappend lines "source \[file join \$root flow lib $name\]"
    }
    lappend lines "set_thread_count $::route_threads" "open_stage [list $db]" {set ::clock_tree_built 1}
    if {$mode eq "shift"} {
        # As in the tree stage, scan_en is freed so that the registers behind
        # clock gates are timed.
        lappend lines {read_sdc $shift_sdc} {unset_case_analysis [get_ports scan_en]} \
            {set_false_path -from [get_ports scan_en]}
    } else {
        lappend lines {read_sdc $func_sdc}
    }
    lappend lines set_kit_rc
    if {$spef ne ""} {
        foreach corner {slow fast} {
            lappend lines "read_spef -corner $corner [list $spef]"
        }
    }
    # A session that reads its script from standard input goes on after an
    # error, so a failing step exits with an error that stops this stage.
    lappend lines "if {\[catch {$script} message\]} {puts stderr \$message; exit 1}"
    exec openroad -exit -no_init << [join $lines \n] >@ stdout 2>@ stderr
}
proc shift_session {db script} {
    session $db shift $::env(SPEF) $script
}

proc slow_shift_drivers {pin_names setup_margin} {
    set swaps 0
    set tried {}
    foreach pin_name $pin_names {
        set pin [get_pins [literal $pin_name]]
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set slower [slower_master $master]
        if {$slower eq "" || [dict exists $tried $name] || [get_property $pin slack_max] <= $setup_margin} {
            continue
        }
        dict set tried $name 1
        replace_cell $cell $slower
        if {[get_property [get_pins [literal $pin_name]] slack_max] < $setup_margin} {
            replace_cell [get_cells [literal $name]] $master
        } else {
            incr swaps
        }
    }
    return $swaps
}

# Shift-mode hold is repaired to 3 ps at both corners, since sign-off read
# route-7's port paths into scan inputs up to 3.4 ps below the ECO's figure:
# their input delays count from the mean clock arrival, which moves with the
# parasitics.
set shift_hold_target 3
set shift_file [file join $reports eco_shift_drivers.txt]
shift_session $input [string map [list REPORTS [list $reports] FILE [list $shift_file] TARGET $shift_hold_target] {
    report_stage_timing REPORTS eco_shift_before
    set out [open FILE w]
    puts $out [concat [failing_drivers min fast TARGET] [failing_drivers min slow TARGET]]
    close $out
}]
set shift_drivers [read -nonewline [open $shift_file]]

set setup_swaps [repair_by_flavour max $eco_hold_margin $eco_setup_target]
puts "ECO: $setup_swaps swaps to faster flavours for setup"
set hold_swaps [repair_by_flavour min $eco_setup_margin]
puts "ECO: $hold_swaps swaps to slower flavours for hold"
set shift_swaps [slow_shift_drivers $shift_drivers $eco_setup_margin]
puts "ECO: $shift_swaps swaps to slower flavours for shift-mode hold"

# The cell count holds, each net keeps its wire, each pin stays on its net,
# and each changed cell keeps its size and its pins.
check_swap_count $block $before
check_swap_wires $block $before_wires
set swapped [check_swapped_cells $block $before $before_nets]
puts "ECO: $swapped cells changed master, no wire changed"

report_stage_timing $reports eco_after

# Nets on which a load sees more than the slew target at either corner give
# their far loads, those above half the target, to buffers of their own. Each
# buffer takes at most a group's size of loads, cut in a line along the longer
# side of their box, and stands at their centre. On route-11, two placement
# buffers drove 67 and 82 loads over 30 um of M2 and M3, and the last loads
# saw up to 341 ps against the 320 ps limit.
set slew_target 280
set slew_group_size 20
proc slew_groups {target size} {
    set groups {}
    foreach net [get_nets *] {
        set loads [get_pins -of_objects $net -filter "direction==input"]
        set worst 0.0
        set far {}
        foreach pin $loads {
            if {[llength [get_property $pin clocks]] > 0} {
                set far {}
                break
            }
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $target / 2.0} {
                set origin [[[sta::sta_to_db_pin $pin] getInst] getLocation]
                lappend far [list [um [lindex $origin 0]] [um [lindex $origin 1]] [get_full_name $pin]]
            }
        }
        if {$worst <= $target || [llength $far] == 0} {
            continue
        }
        set xs [lmap load $far {lindex $load 0}]
        set ys [lmap load $far {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set far [lsort -real -index $axis $far]
        set count [expr {([llength $far] + $size - 1) / $size}]
        for {set group 0} {$group < $count} {incr group} {
            set first [expr {$group * [llength $far] / $count}]
            set last [expr {($group + 1) * [llength $far] / $count - 1}]
            set members [lrange $far $first $last]
            set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
            lappend groups [list [format %.3f $x] [format %.3f $y] [lmap load $members {lindex $load 2}]]
        }
        puts [format "ECO: %s, %d loads, worst %.1f ps, %d far loads in %d groups" [get_full_name $net] \
            [llength $loads] $worst [llength $far] $count]
    }
    return $groups
}
set slew_groups [slew_groups $slew_target $slew_group_size]
set slew_file [file join $reports eco_slew_groups.txt]
set out [open $slew_file w]
puts $out [join $slew_groups \n]
close $out
puts "ECO: [llength $slew_groups] load groups over the slew target"

set swapped_db [file rootname $output]_swaps.odb
save_stage $swapped_db

# Scan inputs still short of the shift-mode hold target once the swaps are
# done, at either corner
set hold_pin_file [file join $reports eco_hold_pins.txt]
shift_session $swapped_db [string map [list REPORTS [list $reports] FILE [list $hold_pin_file] \
    TARGET $shift_hold_target] {
    report_stage_timing REPORTS eco_shift_after
    set pins {}
    foreach corner {fast slow} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max TARGET \
            -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_full_name [$path_end pin]]
            if {[string match */SI $pin] && $pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    set out [open FILE w]
    puts $out $pins
    close $out
}]
set hold_pins [read -nonewline [open $hold_pin_file]]
puts "ECO: [llength $hold_pins] scan inputs short of shift-mode hold after the swaps"

# Global placement leaves each port buffer where timing pulls it. The timing
# model puts an output's load at its pin, so the wire between an output
# buffer and its pin is timed in the flat block and only in part in the
# model: on route-11, 111 um of it made the model's rsp_in_tready arc 11.1 ps
# early at FF (runs/signoff-9.rst). A port buffer that stands more than this
# reach (um) beyond the free point of the core nearest its pin gets a new
# buffer at that point, and the old one stays as a repeater. Where a macro
# faces the pin, the free point lies past the macro and its halo.
set port_reach 20.0
set far_ports 0
dict for {name entry} [port_buffers $block] {
    if {[port_buffer_reach [$block findInst $name] $entry] > $port_reach} {
        incr far_ports
    }
}
puts "ECO: $far_ports port buffers stand over $port_reach um beyond the free point nearest their pins"
if {[llength $hold_pins] == 0 && [llength $slew_groups] == 0 && $far_ports == 0} {
    file rename -force $swapped_db $output
    return
}

# Each of them gets a hold buffer ahead of the pin. A scan input is timed in
# shift alone, so functional timing stays as it is. The slew groups and the
# far ports get their buffers too. The other cells are locked while the
# buffers are legalised.
#
# The detailed router cannot take up a finished route again. Its first pass
# visits every routing window, and a net whose M2 wire ends on the net's own
# M2 pin (the flops' D, SI and SE) inside a window that holds none of that
# pin's access points stops it (DRT-1231 on route-10, on the routed database
# as it was). So every wire is removed and the block is routed again from the
# guides of its global route, with new guides for the split nets alone.
set routed_spef [file rootname $output].spef
set port_file [file join $reports eco_port_buffers.txt]
session $swapped_db func "" [string map [list PINS [list $hold_pins] GROUPS [list $slew_groups] \
    OUTPUT [list $output] REPORTS [list $reports] SPEF [list $routed_spef] REACH $port_reach \
    PORT_FILE [list $port_file]] {
    set hold_buffer BUFx2_ASAP7_75t_R
    set slew_buffer BUFx6f_ASAP7_75t_L
    set block [ord::get_db_block]
    set before_nets {}
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            dict set before_nets [$inst getName] [pin_nets $inst]
        }
    }
    set before_wires {}
    foreach net [$block getNets] {
        dict set before_wires [$net getName] [wire_shapes $net]
    }

    remove_fillers
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # each new buffer, and the pins that moved onto its net
    set split_nets {}
    set buffers {}
    set moved {}
    proc new_driver {net} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                return [[$driver getInst] getName]
            }
        }
        error "ECO: net [$net getName] has no driver"
    }
    foreach pin_name PINS {
        set iterm [sta::sta_to_db_pin [get_pins [literal $pin_name]]]
        set flop [$iterm getInst]
        lappend split_nets [[$iterm getNet] getName]
        set origin [$flop getLocation]
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins [literal $pin_name]] \
            -location [list [um [lindex $origin 0]] [um [lindex $origin 1]]] \
            -buffer_name hold_eco -net_name hold_eco_net
        lappend split_nets [[$iterm getNet] getName]
        dict set buffers [new_driver [$iterm getNet]] 1
        dict lappend moved [$flop getName] SI
    }
    # new port buffers, with the old buffer and its pin that left the port's net
    set port_buffers [add_port_buffers $block REACH $port_buffer]
    set out [open PORT_FILE w]
    dict for {name entry} $port_buffers {
        lassign $entry old pin
        puts $out "$name $old $pin"
        dict set buffers $name 1
        dict lappend moved $old $pin
        set buffer [$block findInst $name]
        foreach iterm [$buffer getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend split_nets [[$iterm getNet] getName]
            }
        }
    }
    close $out
    foreach group GROUPS {
        lassign $group x y pin_names
        set pins [lmap pin_name $pin_names {get_pins [literal $pin_name]}]
        set iterm [sta::sta_to_db_pin [lindex $pins 0]]
        lappend split_nets [[$iterm getNet] getName]
        insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name slew_eco -net_name slew_eco_net
        lappend split_nets [[$iterm getNet] getName]
        dict set buffers [new_driver [$iterm getNet]] 1
        foreach pin $pins {
            set load [sta::sta_to_db_pin $pin]
            dict lappend moved [[$load getInst] getName] [[$load getMTerm] getName]
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set drc_file [file join REPORTS eco_route.drc.rpt]
    detailed_route -output_drc $drc_file -droute_end_iter $droute_end_iteration \
        -drc_report_iter_step 8 -verbose 1
    check_markers $drc_file
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # Every other cell keeps its pins' nets, each split net and new net has
    # a wire, and every wire that the block had is still there.
    check_buffer_count $block $before_nets $buffers
    check_old_cells $block $before_nets $moved
    set rerouted [check_net_wires $block $before_wires $split_nets]
    set reach [check_port_buffers $block REACH]
    puts "ECO: [llength PINS] hold buffers on scan inputs, [llength GROUPS] slew buffers,\
        [dict size $port_buffers] port buffers, $rerouted other nets rerouted"
    puts [format "ECO: every port buffer within %.1f um of the free point nearest its pin" $reach]

    save_stage OUTPUT

    # Extraction drops the router's patches from the database in memory, so
    # it comes after the database is written.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef SPEF
    foreach corner {slow fast} {
        read_spef -corner $corner SPEF
    }
    report_stage_timing REPORTS eco_route
}]
session $output shift $routed_spef [string map [list REPORTS [list $reports]] {
    report_stage_timing REPORTS eco_shift_route
}]
