# Pin placement by side, in the order given

# Ports matching a pattern, bus bits in ascending order
proc ports_matching {pattern} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {$name eq $pattern || ([string first * $pattern] >= 0 && [string match $pattern $name])} {
            lappend found $name
        }
    }
    return [lsort -dictionary $found]
}

# Places the ports of the patterns, in order from y_from towards y_to, on the
# west or east die edge. Pins alternate between M4 and M6, each on its own
# layer's track grid.
proc place_side_pins {side y_from y_to patterns} {
    global die_x1 pin_layers pin_depth

    set names {}
    foreach pattern $patterns {
        set matched [ports_matching $pattern]
        if {[llength $matched] == 0} {
            error "pins: $pattern matches no port"
        }
        foreach name $matched {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }

    set count [llength $names]
    set step [expr {($y_to - $y_from) / double($count)}]
    set x [expr {$side eq "west" ? 0.0 : $die_x1}]
    set slot 0
    foreach name $names {
        lassign [lindex $pin_layers [expr {$slot % [llength $pin_layers]}]] layer offset pitch width
        set y [expr {$y_from + ($slot + 0.5) * $step}]
        set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
        set xc [expr {$side eq "west" ? $x + $pin_depth / 2.0 : $x - $pin_depth / 2.0}]
        place_pin -pin_name $name -layer $layer -location [list $xc $y] \
            -pin_size [list $pin_depth $width] -placed_status
        incr slot
    }
    return $count
}
