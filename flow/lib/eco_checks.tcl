# Checks of the timing ECO on the routed block, shared by the stage and its self-test

# each instance's master and the net on each of its pins
proc pin_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}

# a net's detailed wire as its length and entry count, empty if it has none
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    return [$wire length]/[$wire count]
}

proc box_of {mterm} {
    set box [$mterm getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# After the flavour swaps
proc check_swap_count {block before} {
    if {[llength [$block getInsts]] != [dict size $before]} {
        error "ECO: the cell count changed"
    }
}

proc check_swap_wires {block before_wires} {
    foreach net [$block getNets] {
        if {[wire_shapes $net] ne [dict get $before_wires [$net getName]]} {
            error "ECO: the wire of [$net getName] changed"
        }
    }
}

# Returns the number of cells that changed master. The before dictionary
# holds each instance's master object, so it must come from the same
# database as the block.
proc check_swapped_cells {block before before_nets} {
    set swapped 0
    foreach inst [$block getInsts] {
        if {[pin_nets $inst] ne [dict get $before_nets [$inst getName]]} {
            error "ECO: pins of [$inst getName] moved to other nets"
        }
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
    return $swapped
}

# After the hold buffers and their route
proc check_markers {drc_file} {
    if {[file size $drc_file] > 0} {
        error "ECO: the detailed route left violations, see $drc_file"
    }
}

proc check_buffer_count {block before_nets buffers} {
    set count 0
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            incr count
        }
    }
    if {$count != [dict size $before_nets] + [dict size $buffers]} {
        error "ECO: $count cells where [dict size $before_nets] and [dict size $buffers] buffers were expected"
    }
}

# The pins that a buffer took over (each instance's pin names in moved) are
# the only ones allowed onto a new net.
proc check_old_cells {block before_nets moved} {
    dict for {name nets} $before_nets {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO: $name is gone"
        }
        set now [pin_nets $inst]
        if {[dict exists $moved $name]} {
            foreach pin [dict get $moved $name] {
                for {set index 0} {$index < [llength $nets]} {incr index 2} {
                    if {[lindex $nets $index] eq $pin} {
                        lset nets $index+1 [lindex $now $index+1]
                    }
                }
            }
        }
        if {$now ne $nets} {
            error "ECO: pins of $name moved to other nets"
        }
    }
}

# Returns the number of nets other than the split ones whose wire changed
proc check_net_wires {block before_wires split_nets} {
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[wire_shapes $net] eq ""} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getSigType] ni {POWER GROUND}} {
                error "ECO: net $name has no wire"
            }
        } elseif {[dict exists $before_wires $name] && $name ni $split_nets
                  && [wire_shapes $net] ne [dict get $before_wires $name]} {
            incr rerouted
        }
    }
    return $rerouted
}
