# Timing ECO on the routed block: setup repair on extracted parasitics by
# threshold-flavour swaps and same-footprint sizing only, so that every pin
# stays where the router left it and no wire changes
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir place_settings.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib reports.tcl]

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

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

# Buffering, cloning, buffer removal and pin swaps would change nets, and a
# detailed route of the changed nets reroutes the whole block here
# (runs/eco-2.rst). Sizing changes a cell's width, since the kit's Liberty
# names no footprints. Threshold-flavour swaps alone keep every wire.
# The resizer crashes in its setup repair on a routed database unless an
# incremental global route is open (runs/eco-1.rst).
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns \
    -sequence vt_swap

# Each changed cell keeps its size and its pins.
proc box_of {mterm} {
    set box [$mterm getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set swapped 0
foreach inst [$block getInsts] {
    set old [dict get $before [$inst getName]]
    set new [$inst getMaster]
    if {$old eq $new} {
        continue
    }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        error "ECO: [$inst getName] went from [$old getName] to [$new getName], another size"
    }
    foreach mterm [$old getMTerms] {
        set twin [$new findMTerm [$mterm getName]]
        if {$twin eq "NULL" || [box_of $twin] ne [box_of $mterm]} {
            error "ECO: pin [$mterm getName] of [$inst getName] moved from [$old getName] to [$new getName]"
        }
    }
    incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "ECO: the cell count changed"
}
puts "ECO: $swapped cells changed master, no wire changed"

report_stage_timing $reports eco_after
save_stage $output
