# Chains stitched by name, CORE_CHAINS (13) in the largest domain and one in each other
read_db $::env(DB)
set block [ord::get_db_block]
set core_chains [expr {[info exists ::env(CORE_CHAINS)] ? $::env(CORE_CHAINS) : 13}]

# clock root of a flop, back through single-input cells and clock gates
proc root_of {inst} {
    global root_of_net
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return none
    }
    if {![dict exists $root_of_net [$net getName]]} {
        dict set root_of_net [$net getName] [root_behind $net]
    }
    return [dict get $root_of_net [$net getName]]
}

set root_of_net {}

proc root_behind {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [$net getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set gate [$driver findITerm CLK]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {$gate ne "NULL" && [$driver findITerm GCLK] ne "NULL"} {
            set net [$gate getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [$driver getName]
        }
    }
    return none
}

set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        dict lappend domains [root_of $inst] $inst
    }
}
set order [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {root flops} $domains {list $root [llength $flops]}]]]

# net on a port, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_chain"]
        $term connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_chain"]
        $iterm connect $net
    }
    return $net
}

set chain 0
foreach {root count} $order {
    set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $domains $root]]
    set parts [expr {$chain == 0 ? $core_chains : 1}]
    set size [expr {($count + $parts - 1) / $parts}]
    for {set part 0} {$part < $parts} {incr part} {
        set members [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set net [port_net "scan_in\[$chain\]"]
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [output_net $inst]
        }
        [$block findBTerm "scan_out\[$chain\]"] connect $net
        puts "chain $chain: [llength $members] flops on $root"
        incr chain
    }
}

write_db $::env(OUTPUT)
