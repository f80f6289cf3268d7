# Threshold-flavour swaps on a routed block: a swap keeps the cell's size and
# pins, so every wire stays as the router left it

# the master one flavour step slower (SLVT to LVT, LVT to RVT) or faster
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

# The driver pins of each path below the given slack, from its endpoint back
# to its launching register. Path objects go stale once a cell changes, so
# they are read as names before any swap.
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

# Cells on the paths below the setup target at SS get the next faster
# flavour. A swap is kept only where its pin's setup slack grows and its hold
# slack stays at or above the margin. Returns the number of swaps kept.
proc swap_for_setup {target hold_margin} {
    set swaps 0
    set tried {}
    for {set pass 0} {$pass < 4} {incr pass} {
        set changed 0
        foreach pin_name [failing_drivers max slow $target] {
            set pin [get_pins [literal $pin_name]]
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            set faster [faster_master $master]
            if {$faster eq "" || [dict exists $tried $name]} {
                continue
            }
            dict set tried $name 1
            set setup [get_property $pin slack_max]
            if {$setup >= $target} {
                continue
            }
            replace_cell $cell $faster
            set pin [get_pins [literal $pin_name]]
            if {[get_property $pin slack_max] > $setup && [get_property $pin slack_min] >= $hold_margin} {
                puts "setup ECO: $name from $master to $faster"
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
