# Scan chain stitching by placement
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $root flow lib kit.tcl]

set input $::env(INPUT)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
file mkdir $reports

open_stage $input
set block [ord::get_db_block]

# Clock root of a net, back through buffers, inverters and clock gates to one
# of the test clock muxes
set root_of_net {}
proc clock_root {net} {
    global root_of_net
    set start [$net getName]
    if {[dict exists $root_of_net $start]} {
        return [dict get $root_of_net $start]
    }
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driving cell"
        }
        if {[regexp {^u_clock_reset\.u_(core|cfg|ts)_mux\.u_mux$} [$driver getName] -> domain]} {
            break
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "clock net [$net getName] is driven by [$driver getName], not a buffer, gate or test mux"
        }
        set net [[lindex $inputs 0] getNet]
    }
    dict set root_of_net $start $domain
    return $domain
}

# scan flops by domain
set domains {core {} cfg {} ts {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}
dict for {domain flops} $domains {
    if {[llength $flops] < 2} {
        error "[llength $flops] scan flops on the $domain clock"
    }
}

# Orders flops into a number of chains. Each chain takes a horizontal stripe
# with an equal share of the flops and runs through it as a serpentine of an
# even number of bands, so it begins and ends at the stripe's west end, the
# side of the scan pins.
proc serpentine {flops count} {
    set points {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set points [lsort -integer -index 2 [lsort -integer -index 1 $points]]
    set total [llength $points]

    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $points [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set size [llength $stripe]
        set xs [lsort -integer [lmap point $stripe {lindex $point 1}]]
        set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
        set height [expr {max(1, [lindex $stripe end 2] - [lindex $stripe 0 2])}]
        set pitch [expr {sqrt(double($width) * $height / $size)}]
        set bands [expr {max(2, 2 * round($height / $pitch / 2.0))}]
        set bands [expr {min($bands, 2 * ($size / 2))}]
        set bands [expr {max($bands, 1)}]

        set order {}
        for {set band 0} {$band < $bands} {incr band} {
            set row [lrange $stripe [expr {$band * $size / $bands}] [expr {($band + 1) * $size / $bands - 1}]]
            if {$band % 2} {
                set row [lsort -integer -decreasing -index 1 $row]
            } else {
                set row [lsort -integer -index 1 $row]
            }
            lappend order {*}[lmap point $row {lindex $point 0}]
        }
        lappend chains $order
    }
    return $chains
}

set chains [serpentine [dict get $domains core] 14]
lappend chains {*}[serpentine [dict get $domains cfg] 1]
lappend chains {*}[serpentine [dict get $domains ts] 1]
set clocks [concat [lrepeat 14 core_clk] cfg_clk ts_clk]

# The crossing check fails a chain that ends on a synchronizer's first stage,
# since the stage would then drive a port. We keep first stages off the start
# of a chain as well, so no port feeds one directly. An end flop that is a
# first stage swaps places with the nearest flop that is not.
set first_stage {(^|[./\\])stage1(_n)?_reg}
set swaps 0
for {set chain 0} {$chain < 16} {incr chain} {
    set order [lindex $chains $chain]
    foreach {end step} [list 0 1 [expr {[llength $order] - 1}] -1] {
        if {![regexp $first_stage [[lindex $order $end] getName]]} {
            continue
        }
        set other [expr {$end + $step}]
        while {$other >= 0 && $other < [llength $order] && [regexp $first_stage [[lindex $order $other] getName]]} {
            incr other $step
        }
        if {$other < 0 || $other >= [llength $order]} {
            error "chain $chain holds only synchronizer first stages"
        }
        set flop [lindex $order $end]
        lset order $end [lindex $order $other]
        lset order $other $flop
        incr swaps
    }
    lset chains $chain $order
}

# Stitch. SDFH has QN only, so every stage inverts the scan data.
set scan_tie [$block findNet scan_tie_lo]
set wire_total 0.0
set rows {}
for {set chain 0} {$chain < 16} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set wire 0
    set previous NULL
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $net
        }
        if {$previous ne "NULL"} {
            set here [$inst getLocation]
            set there [$previous getLocation]
            incr wire [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
        }
        set previous $inst
    }
    set wire [um $wire]
    set wire_total [expr {$wire_total + $wire}]

    # The RTL ties scan_out low, through a buffer from a tie cell or from the
    # tie directly. The buffer stays as the port's driver and takes the chain.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set driver NULL
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set buffer_input [$driver findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $net
    } elseif {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
        set tie_net $out_net
        $scan_out disconnect
        $scan_out connect $net
    } else {
        error "scan_out\[$chain\] is driven by [$driver getName], neither a buffer nor a tie"
    }

    # a tie left without loads goes
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            }
        }
        if {$loads == 0 && [llength $ties] == [llength [$tie_net getITerms]]} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tie_net
        }
    }

    lappend rows [list $chain [lindex $clocks $chain] [llength $order] $wire \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# The scan tie goes once no SI uses it.
set tie_loads [expr {$scan_tie eq "NULL" ? 0 : [llength [$scan_tie getITerms]] - 1}]
if {$scan_tie ne "NULL" && $tie_loads == 0} {
    odb::dbInst_destroy [$block findInst u_scan_tie]
    odb::dbNet_destroy $scan_tie
} elseif {$tie_loads > 0} {
    error "$tie_loads pins still on scan_tie_lo after stitching"
}

# Chain report
set lengths [lmap row $rows {lindex $row 2}]
set lines [list [format "%d scan flops in 16 chains, %d to %d long, %.0f um between flops (Manhattan), %d first stages moved off chain ends" \
    [tcl::mathop::+ {*}$lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $wire_total $swaps] ""]
set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 4]}]]
lappend lines [format "%-5s %-8s %6s %9s  %-*s  %s" chain clock length "wire um" $width first last]
foreach row $rows {
    lassign $row chain clock length wire first last
    lappend lines [format "%-5d %-8s %6d %9.0f  %-*s  %s" $chain $clock $length $wire $width $first $last]
}
set channel [open [file join $reports scan_chains.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

save_stage $output
