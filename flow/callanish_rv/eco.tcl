# Timing ECO on the routed block: setup and hold repair on extracted
# parasitics by threshold-flavour swaps, which keep every pin and wire where
# the router left them, then hold buffers on the scan inputs that the swaps
# leave short, with the block routed again from its global route
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir place_settings.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib reports.tcl]
source [file join $root flow lib eco_checks.tcl]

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

# Threshold flavours one step slower (SLVT to LVT, LVT to RVT) or faster
proc flavour_master {name steps} {
    foreach {from to} $steps {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}
proc slower_master {name} {
    return [flavour_master $name {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
}
proc faster_master {name} {
    return [flavour_master $name {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
}

# a name with its bus brackets escaped, so that a pattern matches it alone
proc literal {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# The driver pins of each failing path, from its endpoint back to its
# launching register. Path objects go stale once a cell changes, so they are
# read as names before any swap.
proc failing_drivers {delay corner {below 0}} {
    set drivers {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $below \
        -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            lappend drivers [get_full_name $pin]
            if {[regexp {^(SDFH|DFF|ICG|DHL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                break
            }
        }
    }
    return $drivers
}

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
    foreach name {setup.tcl place_settings.tcl route_settings.tcl} {
        lappend lines "source \[file join \$flow_dir $name\]"
    }
    lappend lines {source [file join $root flow lib kit.tcl]} {source [file join $root flow lib reports.tcl]} \
        {source [file join $root flow lib eco_checks.tcl]}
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
    foreach name {failing_drivers literal} {
        set arguments {}
        foreach argument [info args $name] {
            lappend arguments [expr {[info default $name $argument value] ? [list $argument $value] : $argument}]
        }
        lappend lines [list proc $name $arguments [info body $name]]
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
if {[llength $hold_pins] == 0} {
    file rename -force $swapped_db $output
    return
}

# Each of them gets a hold buffer ahead of the pin. A scan input is timed in
# shift alone, so functional timing stays as it is. The other cells are
# locked while the buffer is legalised.
#
# The detailed router cannot take up a finished route again. Its first pass
# visits every routing window, and a net whose M2 wire ends on the net's own
# M2 pin (the flops' D, SI and SE) inside a window that holds none of that
# pin's access points stops it (DRT-1231 on route-10, on the routed database
# as it was). So every wire is removed and the block is routed again from the
# guides of its global route, with new guides for the split nets alone.
set routed_spef [file rootname $output].spef
session $swapped_db func "" [string map [list PINS [list $hold_pins] OUTPUT [list $output] \
    REPORTS [list $reports] SPEF [list $routed_spef]] {
    set hold_buffer BUFx2_ASAP7_75t_R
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
    set split_nets {}
    set new_drivers {}
    foreach pin_name PINS {
        set iterm [sta::sta_to_db_pin [get_pins [literal $pin_name]]]
        set flop [$iterm getInst]
        lappend split_nets [[$iterm getNet] getName]
        set origin [$flop getLocation]
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins [literal $pin_name]] \
            -location [list [um [lindex $origin 0]] [um [lindex $origin 1]]] \
            -buffer_name hold_eco -net_name hold_eco_net
        set net [$iterm getNet]
        lappend split_nets [$net getName]
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                dict set new_drivers [$flop getName] [[$driver getInst] getName]
            }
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
    check_buffer_count $block $before_nets $new_drivers
    check_old_cells $block $before_nets $new_drivers
    set rerouted [check_net_wires $block $before_wires $split_nets]
    puts "ECO: [dict size $new_drivers] hold buffers on scan inputs, $rerouted other nets rerouted"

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
