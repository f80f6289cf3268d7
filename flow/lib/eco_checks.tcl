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

# Port buffers. A port's buffer is the one cell on the port's net when that
# cell is a buffer; a port whose net reaches more than one cell has none, and
# neither has a test clock port, whose buffer feeds the clock muxes, since it
# belongs to the clock tree. Returns {inst {port x y free_x free_y}} in
# microns: the pin's centre and the point of the core nearest it that no
# macro (with its halo) covers, where the pin's buffer can stand nearest.
proc port_buffers {block} {
    set dbu [$block getDbUnitsPerMicron]
    set boxes [macro_boxes $block]
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        if {[feeds_clock $inst $net]} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict set found [$inst getName] [concat [$bterm getName] $x $y [free_point $block $boxes $x $y]]
    }
    return $found
}

# whether a cell's output net, or the output net of a cell that it drives,
# is a clock net
proc feeds_clock {inst input_net} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $input_net || ![$iterm isOutputSignal]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            foreach out [[$load getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
                    return 1
                }
            }
        }
    }
    return 0
}

# each macro's box grown by the halo, in microns
proc macro_boxes {block} {
    global macro_halo
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] \
                [expr {[$box yMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}] \
                [expr {[$box yMax] / double($dbu) + $macro_halo}]]
        }
    }
    return $boxes
}

# The point nearest (x, y), in microns, inside the core and outside every
# box (microns)
proc free_point {block boxes x y} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / double($dbu)), [$core xMax] / double($dbu))}]
    set y [expr {min(max($y, [$core yMin] / double($dbu)), [$core yMax] / double($dbu))}]
    proc covered {boxes px py} {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                return 1
            }
        }
        return 0
    }
    if {![covered $boxes $x $y]} {
        return [list $x $y]
    }
    # out of the covering box across each of its edges, the nearest point
    # that no box covers
    set best {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} {
            continue
        }
        foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $point px py
            if {$px < [$core xMin] / double($dbu) || $px > [$core xMax] / double($dbu)
                || $py < [$core yMin] / double($dbu) || $py > [$core yMax] / double($dbu) || [covered $boxes $px $py]} {
                continue
            }
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $px $py]
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no free point of the core beside ($x, $y)"
    }
    return [lrange $best 1 2]
}

# the distance in microns, along x and y, from a cell's centre to a point
proc distance_to {inst x y} {
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
}

# the distance in microns from a port buffer to its pin, beyond the distance
# from the pin to the free point nearest it
proc port_buffer_reach {inst entry} {
    lassign $entry port x y free_x free_y
    return [expr {[distance_to $inst $x $y] - (abs($free_x - $x) + abs($free_y - $y))}]
}

# Every port buffer stands within the limit (microns) of its pin, beyond
# the distance from the pin to the free point nearest it. Returns the
# largest such distance.
proc check_port_buffers {block limit} {
    set worst 0.0
    dict for {name entry} [port_buffers $block] {
        set reach [port_buffer_reach [$block findInst $name] $entry]
        if {$reach > $limit} {
            error [format "ECO: buffer %s of port %s stands %.1f um beyond the free point nearest its pin,\
                over %.1f um" $name [lindex $entry 0] $reach $limit]
        }
        set worst [expr {max($worst, $reach)}]
    }
    return $worst
}

# A port buffer farther than the limit from its pin, beyond the free point
# nearest the pin, gets a new port buffer of the given master at that point,
# for detailed placement to legalise. The port keeps its net; the old buffer's pin on it moves to a
# new net, and the old buffer stays where it is, as a repeater on the wire
# to the pin. Returns {new_buffer {old_buffer pin_name}} for each port.
proc add_port_buffers {block limit master_name} {
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set added {}
    dict for {name entry} [port_buffers $block] {
        lassign $entry port x y free_x free_y
        set old [$block findInst $name]
        if {[port_buffer_reach $old $entry] <= $limit} {
            continue
        }
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        set iterm [lindex [$net getITerms] 0]
        regsub -all {[^A-Za-z0-9]+} $port _ tag
        set buffer [odb::dbInst_create $block $master port_eco_$tag]
        set inner [odb::dbNet_create $block port_eco_net_$tag]
        $iterm disconnect
        $iterm connect $inner
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set half_w [expr {[$master getWidth] / 2}]
        set half_h [expr {[$master getHeight] / 2}]
        $buffer setLocation [expr {round($free_x * $dbu) - $half_w}] [expr {round($free_y * $dbu) - $half_h}]
        $buffer setPlacementStatus PLACED
        dict set added [$buffer getName] [list $name [[$iterm getMTerm] getName]]
    }
    return $added
}
