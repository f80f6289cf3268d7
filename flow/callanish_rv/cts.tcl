# Clock tree synthesis, then timing repair on the propagated clocks
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir place_settings.tcl]
source [file join $flow_dir cts_settings.tcl]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib reports.tcl]

set input $::env(INPUT)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $cts_threads

open_stage $input
read_sdc $func_sdc
set_kit_rc
set_layers
set_dont_use $dont_use
estimate_parasitics -placement
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, balanced
# apart from the registers they exchange data with, so they wait until the
# register tree stands.
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $sram_clock_pins} {
            continue
        }
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "detached [llength $detached] SRAM clock pins"

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets

# SRAM clock buffers
# Each SRAM gets a leaf buffer of its own beside its clock pins, fed from the
# net that feeds the nearest register leaf, so that it sees about the same
# arrival as those registers without a long leaf wire.
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach sram [lsort -unique [lmap entry $detached {[[lindex $entry 0] getInst] getName}]] {
    set sram_inst [$block findInst $sram]
    set pins {}
    foreach entry $detached {
        if {[[[lindex $entry 0] getInst] getName] eq $sram} {
            lappend pins [lindex $entry 0]
            set root_name [lindex $entry 1]
        }
    }
    lassign [[lindex $pins 0] getAvgXY] found x y

    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match $leaf_buffer_prefix*$root_name* [$inst getName]]} {
            continue
        }
        set gates 0
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[string match $clock_gate_cells [[[$load getInst] getMaster] getName]]} {
                incr gates
            }
        }
        if {$gates > 0} {
            continue
        }
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf buffer of $root_name for $sram"
    }
    set feed [[$best findITerm A] getNet]

    set buffer [odb::dbInst_create $block $buffer_master $sram_buffer_prefix$index]
    set net [odb::dbNet_create $block $sram_net_prefix$index]
    $net setSigType CLOCK
    set box [$sram_inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - [dbu $sram_buffer_gap] - [$buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + [dbu $sram_buffer_gap]}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    puts [format "%s on %s from %s, %.1f um from the register leaf" $sram [$buffer getName] \
        [$feed getName] [um $best_distance]]
    incr index
}

# Port delays now count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_stage_timing $reports cts_built

# timing repair
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization \
    -repair_tns $repair_tns
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement -max_displacement $max_displacement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $reports cts
report_utilization $reports cts
save_stage $output
