# Clock trees: trunk, H-tree and leaf trees, then timing repair in both modes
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
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

proc place_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc pin_of {inst name} {
    return [$inst findITerm $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Macro boxes with their clearance, for placing tree buffers
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[um [$box xMin]] - $macro_clearance}] \
            [expr {[um [$box yMin]] - $macro_clearance}] [expr {[um [$box xMax]] + $macro_clearance}] \
            [expr {[um [$box yMax]] + $macro_clearance}]]
    }
}

proc in_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# A point inside a macro moves to the nearest free point on the edge of the
# macros that cover it.
proc clear_of_macros {x y} {
    lassign $::core_box core_x0 core_y0 core_x1 core_y1
    if {![in_macro $x $y]} {
        return [list $x $y]
    }
    set candidates {}
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $point px py
            if {$px < $core_x0 || $px > $core_x1 - 2 || $py < $core_y0 || $py > $core_y1 - 1} {
                continue
            }
            if {[in_macro $px $py]} {
                continue
            }
            lappend candidates [list [expr {abs($px - $x) + abs($py - $y)}] $px $py]
        }
    }
    if {[llength $candidates] == 0} {
        error "no free point near $x $y"
    }
    return [lrange [lindex [lsort -real -index 0 $candidates] 0] 1 2]
}

# Latest arrival of a clock's rising edge at a pin at one corner, or empty
proc clock_arrival {pin clock corner} {
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} {
            continue
        }
        if {$path_corner ne $corner || $path_clock ne $clock} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

proc iterm_arrival {iterm clock} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    return [clock_arrival $pin $clock slow]
}

# Clock gates as strong as the leaf buffers
foreach inst [$block getInsts] {
    if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
    }
}

# SRAM clock pins off the tree until it is built and balanced
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni $sram_clock_pins} {
            continue
        }
        lappend detached $iterm
        $iterm disconnect
    }
}
puts "detached [llength $detached] SRAM clock pins"

# Clock muxes beside their ports
foreach {port mux} {core_clk u_clock_reset.u_core_mux.u_mux cfg_clk u_clock_reset.u_cfg_mux.u_mux} {
    set box [[$block findBTerm $port] getBBox]
    set port_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inst [$block findInst $mux]
    $inst swapMaster [[ord::get_db] findMaster $clock_mux_master]
    $inst setLocation [$core xMin] [dbu [expr {$port_y - 0.27}]]
}

# Trunk from the core_clk mux to the core centre
if {$htree_levels % 2} {
    error "the trunk, centre and $htree_levels H-tree levels of inverters would invert the clock"
}
set mux [$block findInst u_clock_reset.u_core_mux.u_mux]
set root_net [output_net $mux]
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $mux} {
        lappend sinks $iterm
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
lassign [$mux getLocation] mux_x mux_y
set trunk [place_cell $tree_inverter ${tree_prefix}trunk [expr {[um $mux_x] + 1.5}] [um $mux_y]]
[pin_of $trunk A] connect $root_net
set trunk_net [clock_net ${tree_net_prefix}trunk]
[pin_of $trunk Y] connect $trunk_net
lassign $core_box core_x0 core_y0 core_x1 core_y1
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set centre_x [expr {$core_x0 + $width / 2}]
set centre_y [expr {$core_y0 + $height / 2}]
lassign [clear_of_macros $centre_x $centre_y] x y
set centre [place_cell $tree_inverter ${tree_prefix}centre $x $y]
[pin_of $centre A] connect $trunk_net
set centre_net [clock_net ${tree_net_prefix}centre]
[pin_of $centre Y] connect $centre_net
set tree_nets [list $trunk_net $centre_net]

# H-tree. Odd levels split east and west, even levels north and south. Each
# node keeps its ideal point, and its inverter stands on the nearest free
# spot.
set nodes [list [list $centre_net $centre_x $centre_y]]
for {set level 1} {$level <= $htree_levels} {incr level} {
    if {$level % 2} {
        set dx [expr {$width / pow(2, ($level + 1) / 2 + 1)}]
        set dy 0.0
    } else {
        set dx 0.0
        set dy [expr {$height / pow(2, $level / 2 + 1)}]
    }
    set next {}
    foreach node $nodes {
        lassign $node net x y
        foreach side {-1 1} {
            set node_x [expr {$x + $side * $dx}]
            set node_y [expr {$y + $side * $dy}]
            set name ${level}_[llength $next]
            lassign [clear_of_macros $node_x $node_y] buffer_x buffer_y
            set buffer [place_cell $tree_inverter $tree_prefix$name $buffer_x $buffer_y]
            [pin_of $buffer A] connect $net
            set out [clock_net $tree_net_prefix$name]
            [pin_of $buffer Y] connect $out
            lappend tree_nets $out
            lappend next [list $out $node_x $node_y]
        }
    }
    set nodes $next
}

# Leaf level. Below each tap, branch buffers drive the leaves, and each leaf
# is a clock buffer for a cluster of free registers or a copy of a clock gate
# for a cluster of its registers. Every register is then the same number of
# cells below the port, gated or not.
set columns [expr {int(pow(2, ($htree_levels + 1) / 2))}]
set rows [expr {int(pow(2, $htree_levels / 2))}]
proc region_of {x y} {
    global core_x0 core_y0 width height columns rows
    set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / ($width / $columns))))}]
    set row [expr {min($rows - 1, max(0, int(($y - $core_y0) / ($height / $rows))))}]
    return [list $column $row]
}
proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $iterm [um $x] [um $y]]
}
proc centre_of {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
    return [clear_of_macros $x $y]
}
set region_taps {}
foreach node $nodes {
    lassign $node net x y
    dict set region_taps [region_of $x $y] $net
}

# Halves a set of pins across its longer side until each part is small enough
# for one driver, in count and in span.
proc split_cluster {points size span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $size && $dx + $dy <= $span)} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_cluster [lrange $sorted $half end] $size $span]]
}

# A driver at the centre of a cluster of pins, on a net of its own
proc drive_cluster {master prefix index points} {
    global tree_prefix tree_net_prefix
    lassign [centre_of $points] x y
    set buffer [place_cell $master $tree_prefix$prefix$index $x $y]
    set net [clock_net $tree_net_prefix$prefix$index]
    [pin_of $buffer Y] connect $net
    foreach point $points {
        [lindex $point 0] connect $net
    }
    return [list [pin_of $buffer A] $x $y]
}

set gates {}
set region_registers {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        set point [iterm_point $iterm]
        dict lappend region_registers [region_of {*}[lrange $point 1 2]] $point
    }
}

# clock gate copies
set region_leaves {}
set core_gates {}
set clones 0
foreach gate $gates {
    set gated_net [output_net $gate]
    set points {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend points [iterm_point $iterm]
        }
    }
    set first 1
    foreach cluster [split_cluster $points $gate_leaf_size $leaf_span] {
        if {$first} {
            set copy $gate
            set first 0
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$clones"]
            foreach pin {ENA SE} {
                [pin_of $copy $pin] connect [[pin_of $gate $pin] getNet]
            }
            set net [clock_net "[$gated_net getName]_$clones"]
            [pin_of $copy GCLK] connect $net
            foreach point $cluster {
                [lindex $point 0] connect $net
            }
            incr clones
        }
        lappend core_gates $copy
        lassign [centre_of $cluster] x y
        $copy setLocation [dbu $x] [dbu $y]
        $copy setPlacementStatus PLACED
        dict lappend region_leaves [region_of $x $y] [list [pin_of $copy CLK] $x $y]
    }
}
puts "[llength $gates] core_clk clock gates, $clones copies"

# leaf buffers
set leaf_index 0
dict for {region points} $region_registers {
    foreach cluster [split_cluster $points $leaf_size $leaf_span] {
        dict lappend region_leaves $region [drive_cluster $clock_buffer leaf_ $leaf_index $cluster]
        incr leaf_index
    }
}

# branch buffers on the taps; taps without leaves go
set branch_index 0
set tap_copies 0
dict for {region tap} $region_taps {
    if {![dict exists $region_leaves $region]} {
        odb::dbInst_destroy [[$tap getFirstOutput] getInst]
        set tree_nets [lsearch -all -inline -not -exact $tree_nets $tap]
        odb::dbNet_destroy $tap
        continue
    }
    set leaves [dict get $region_leaves $region]
    set branches {}
    foreach cluster [split_cluster $leaves $branch_size $branch_span] {
        lappend branches [drive_cluster $branch_buffer branch_ $branch_index $cluster]
        incr branch_index
    }

    # A crowded region gets more inverters of the last H-tree level beside
    # its tap, each driving its own group of branches, so that its registers
    # do not set the latest arrival of the whole tree.
    set tap_driver [[$tap getFirstOutput] getInst]
    set parent [[pin_of $tap_driver A] getNet]
    set groups [split_cluster $branches $tap_fanout 1e9]
    set net $tap
    set first 1
    foreach group $groups {
        if {!$first} {
            lassign [centre_of $group] x y
            set copy [place_cell $tree_inverter "[$tap_driver getName]_$tap_copies" $x $y]
            [pin_of $copy A] connect $parent
            set net [clock_net "[$tap getName]_$tap_copies"]
            [pin_of $copy Y] connect $net
            lappend tree_nets $net
            incr tap_copies
        }
        foreach branch $group {
            [lindex $branch 0] connect $net
        }
        set first 0
    }
    puts [format "region %s: %d leaves, %d branches, %d taps" $region [llength $leaves] \
        [llength $branches] [llength $groups]]
}
puts "$leaf_index leaf buffers, $branch_index branch buffers, $tap_copies added taps"

# Double spacing on the trunk and H-tree. The width stays at the minimum:
# the kit allows no even multiple of it on M5 to M7 (M5.W.3 to M7.W.3), a via
# must be exactly as wide as the wire it lands on (V4.M5.AUX.2 and the like),
# and at double width the router left "Rect Only" markers on M5 where a
# via's landing stuck out past a wire's end.
set widths {}
set spacings {}
foreach layer_name $tree_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend widths $layer_name [um [$layer getWidth]]
    lappend spacings $layer_name [expr {2 * [um [$layer getSpacing]]}]
}
create_ndr -name $tree_ndr -width $widths -spacing $spacings
foreach net $tree_nets {
    assign_ndr -ndr $tree_ndr -net [$net getName]
}

# The cfg_clk and ts_clk trees are small, and the tree builder makes them.
set leaf_nets {}
foreach inst [$block getInsts] {
    if {[string match $clock_gate_cells [[$inst getMaster] getName]] && $inst ni $core_gates} {
        lappend leaf_nets [[output_net $inst] getName]
    }
}
foreach mux {u_clock_reset.u_cfg_mux.u_mux u_clock_reset.u_ts_mux.u_mux} {
    lappend leaf_nets [[output_net [$block findInst $mux]] getName]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $leaf_nets] -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets

# Port delays now count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# Walk a clock tree: the sinks below a net, through buffers and gates
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
            set child [output_net $inst]
            if {$child ne "NULL"} {
                lappend sinks {*}[tree_sinks $child]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc tree_children {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            set child [output_net $inst]
            if {$child ne "NULL"} {
                lappend children $child
            }
        }
    }
    return $children
}

set core_root [output_net [$block findInst u_clock_reset.u_core_mux.u_mux]]
set cfg_root [output_net [$block findInst u_clock_reset.u_cfg_mux.u_mux]]
set ts_root [output_net [$block findInst u_clock_reset.u_ts_mux.u_mux]]

proc measure {} {
    global arrivals core_root cfg_root ts_root
    sta::worst_slack_cmd max
    set arrivals {}
    foreach {root clock} [list $core_root core_clk $cfg_root cfg_clk $ts_root ts_clk] {
        foreach iterm [tree_sinks $root] {
            set time [iterm_arrival $iterm $clock]
            if {$time ne ""} {
                dict set arrivals $iterm $time
            }
        }
    }
}

proc sink_range {net} {
    global arrivals
    set low ""
    set high ""
    foreach iterm [tree_sinks $net] {
        if {![dict exists $arrivals $iterm]} {
            continue
        }
        set time [dict get $arrivals $iterm]
        if {$low eq "" || $time < $low} {
            set low $time
        }
        if {$high eq "" || $time > $high} {
            set high $time
        }
    }
    return [list $low $high]
}

proc summary {label} {
    global arrivals core_root cfg_root ts_root
    foreach {root clock} [list $core_root core_clk $cfg_root cfg_clk $ts_root ts_clk] {
        set times {}
        foreach iterm [tree_sinks $root] {
            if {[dict exists $arrivals $iterm]} {
                lappend times [dict get $arrivals $iterm]
            }
        }
        set times [lsort -real $times]
        puts [format "%s %s: %d sinks, mean %.1f ps, %.1f to %.1f ps" $label $clock [llength $times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
    }
}

# A delay buffer ahead of the cell that drives a branch, so that it drives
# one input pin whatever the size of the branch. Clock roots take theirs
# after the mux.
proc delay_buffer {net} {
    global delay_buffer delay_prefix delay_index tree_net_prefix
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set buffer [place_cell $delay_buffer $delay_prefix$delay_index [um $x] [um $y]]
    set out [clock_net ${tree_net_prefix}delay_$delay_index]
    incr delay_index
    if {[string match AO22* [[$driver getMaster] getName]]} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm connect $out
            }
        }
        [pin_of $buffer A] connect $net
    } else {
        set input [pin_of $driver [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        [pin_of $buffer A] connect [$input getNet]
        $input connect $out
    }
    [pin_of $buffer Y] connect $out
}
set delay_index 0

# Delay buffers at the root of every branch that ends early. A branch whose
# own spread is too wide is split into its children instead.
proc balance {net target} {
    global delay_step balance_tolerance balance_spread inserted
    lassign [sink_range $net] low high
    if {$low eq ""} {
        return
    }
    if {$high < $target - $balance_tolerance && $high - $low <= $balance_spread} {
        set count [expr {int(($target - $high) / $delay_step)}]
        for {set i 0} {$i < $count} {incr i} {
            delay_buffer $net
        }
        incr inserted $count
        if {$count > 0} {
            return
        }
    }
    foreach child [tree_children $net] {
        balance $child $target
    }
}

measure
summary "leaf trees"
set core_times [lsort -real [lmap iterm [tree_sinks $core_root] {
    if {![dict exists $arrivals $iterm]} continue
    dict get $arrivals $iterm
}]]
set target [lindex $core_times [expr {int($balance_percentile * ([llength $core_times] - 1))}]]

# The ts_clk tree is balanced too, though its crossing is asynchronous: in
# shift mode scan_clk drives all three trees, and an early ts_clk tree cost
# 969 hold buffers on the Gray bits into the core synchronizers.
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    set inserted 0
    balance $core_root $target
    balance $cfg_root [expr {$target + $cfg_offset}]
    balance $ts_root $target
    puts [format "balance pass %d: target %.1f ps, %d delay buffers" $pass $target $inserted]
    if {$inserted == 0} {
        break
    }
    estimate_parasitics -placement
    measure
    summary "balance pass $pass"
}

# SRAM clock schedule. Each SRAM gets a buffer of its own beside its clock
# pins, fed from the H-tree net, within reach if one serves, that arrives
# latest without passing the group's offset from the mean, and delay buffers
# ahead of it make up the rest. H-tree nets have few loads, so the feeds
# barely move the registers' clock.
set core_times [lmap iterm [tree_sinks $core_root] {
    if {![dict exists $arrivals $iterm]} continue
    dict get $arrivals $iterm
}]
set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]

set feed_times {}
sta::worst_slack_cmd max
foreach net $tree_nets {
    set driver [$net getFirstOutput]
    set time [iterm_arrival $driver core_clk]
    if {$time ne ""} {
        lassign [$driver getAvgXY] found x y
        lappend feed_times [list $net $time [um $x] [um $y]]
    }
}

proc best_feed {x y target} {
    global feed_times sram_feed_delay sram_feed_wire sram_feed_reach
    foreach reach [list $sram_feed_reach 1e9] {
        set best ""
        set best_estimate 0
        foreach feed $feed_times {
            lassign $feed net time feed_x feed_y
            set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
            set estimate [expr {$time + $sram_feed_delay + $sram_feed_wire * $distance}]
            if {$distance > $reach || $estimate > $target} {
                continue
            }
            if {$best eq "" || $estimate > $best_estimate} {
                set best $net
                set best_estimate $estimate
            }
        }
        if {$best ne ""} {
            return [list $best $best_estimate]
        }
    }
    error "no clock feed for $x $y at $target ps"
}

proc sram_arrival {pin} {
    global core_mean
    sta::worst_slack_cmd max
    return [expr {[iterm_arrival $pin core_clk] - $core_mean}]
}

set sram_buffers {}
set index 0
foreach sram_inst [lsort -unique [lmap iterm $detached {$iterm getInst}]] {
    set sram [$sram_inst getName]
    set offset ""
    dict for {group entry} $sram_groups {
        lassign $entry pattern group_offset
        if {[string match $pattern $sram]} {
            set offset $group_offset
        }
    }
    if {$offset eq ""} {
        error "$sram is in no SRAM clock group"
    }
    set pins [lmap iterm $detached {
        if {[$iterm getInst] ne $sram_inst} continue
        set iterm
    }]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set x [um $x]
    set y [um $y]
    set box [$sram_inst getBBox]
    set buffer_width [um [[[ord::get_db] findMaster $sram_buffer] getWidth]]
    if {$x - [um [$box xMin]] < [um [$box xMax]] - $x} {
        set x [expr {[um [$box xMin]] - $sram_buffer_gap - $buffer_width}]
    } else {
        set x [expr {[um [$box xMax]] + $sram_buffer_gap}]
    }
    set y [expr {min($y, [lindex $core_box 3] - 1.0)}]
    set target [expr {$core_mean + $offset}]
    set buffer [place_cell $sram_buffer $sram_buffer_prefix$index $x $y]
    set net [clock_net $sram_net_prefix$index]
    [pin_of $buffer Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    lassign [best_feed $x $y $target] feed estimate
    [pin_of $buffer A] connect $feed
    for {set i 0} {$i < int(($target - $estimate) / $delay_step + 0.5)} {incr i} {
        delay_buffer $net
    }
    lappend sram_buffers [list $net [lindex $pins 0] $offset]
    incr index
}

# One correction: an SRAM that lands early gets more delay buffers.
estimate_parasitics -placement
foreach entry $sram_buffers {
    lassign $entry net pin offset
    set early [expr {$offset - [sram_arrival $pin]}]
    for {set i 0} {$i < int($early / $delay_step + 0.5)} {incr i} {
        delay_buffer $net
    }
}
estimate_parasitics -placement
foreach entry $sram_buffers {
    lassign $entry net pin offset
    puts [format "%s: %+.1f ps from the mean, intended %+.1f ps" [[$pin getInst] getName] \
        [sram_arrival $pin] $offset]
}
measure
summary "scheduled tree"

# The gate copies load the enable and scan enable nets. As in placement,
# scan_en is freed so that its buffer tree is repaired with the rest.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing $reports cts_built

# functional repair
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization \
    -repair_tns $repair_tns
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
report_stage_timing $reports cts_func

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
sta::worst_slack_cmd max
set cfg_mux [$block findInst u_clock_reset.u_cfg_mux.u_mux]
set core_mux [$block findInst u_clock_reset.u_core_mux.u_mux]
set cfg_lead [expr {[clock_arrival [sta::find_pin [$cfg_mux getName]/Y] cfg_clk fast] \
    - [clock_arrival [sta::find_pin [$core_mux getName]/Y] core_clk fast]}]
puts [format "cfg_clk root behind core_clk at FF: %.1f ps" $cfg_lead]
save_stage $output

# Shift-mode hold and the functional check after it, each in a session of its
# own. The port delays of either mode count from a reference pin, and OpenSTA
# fails once such a delay is deleted, so one session cannot change modes.
proc run_session {script} {
    set lines [list "set flow_dir [list $::flow_dir]"]
    foreach name {setup.tcl place_settings.tcl cts_settings.tcl} {
        lappend lines "source \[file join \$flow_dir $name\]"
    }
    lappend lines {source [file join $root flow lib kit.tcl]} {source [file join $root flow lib reports.tcl]}
    lappend lines "set_thread_count $::cts_threads" "open_stage [list $::output]" {set ::clock_tree_built 1}
    foreach name {clock_arrival place_cell clock_net pin_of output_net} {
        lappend lines [list proc $name [info args $name] [info body $name]]
    }
    # The session reads its script from standard input, where an error would
    # not end it, so a failing step exits with an error that stops this stage.
    lappend lines "if {\[catch {$script} message\]} {puts stderr \$message; exit 1}"
    exec openroad -exit -no_init << [join $lines \n] >@ stdout 2>@ stderr
}

run_session [string map [list REPORTS [list $reports] OUTPUT [list $output] CFG_LEAD $cfg_lead] {
    read_sdc $shift_sdc
    # OpenSTA passes no clock edge through a clock gate whose SE is held at
    # 1, which would leave every gated register untimed here while sign-off
    # times them (runs/signoff-3.rst). scan_en is freed, and its own paths
    # are cut, since it is a constant in this mode.
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    set_kit_rc
    set_layers
    set_dont_use $dont_use
    estimate_parasitics -placement

    # scan_clk reaches the clock muxes over wires of its own, and the core_clk
    # mux is the farthest, so in this mode the cfg_clk tree starts ahead of the
    # core_clk tree where it starts behind it in the functional mode. The
    # register bank's paths into the core then miss hold here alone. Delay
    # buffers ahead of the cfg_clk mux's scan input restore the functional
    # order at FF, short of it rather than past it: a later cfg_clk tree
    # takes hold from the AXI4-Lite inputs, whose delays count from the
    # mean scan_clk arrival (runs/route-7.rst).
    set block [ord::get_db_block]
    set cfg_mux [$block findInst u_clock_reset.u_cfg_mux.u_mux]
    set core_mux [$block findInst u_clock_reset.u_core_mux.u_mux]
    set net [[$block findBTerm scan_clk] getNet]
    set scan_pin ""
    while {$scan_pin eq ""} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $cfg_mux} {
                set scan_pin $iterm
            } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [output_net [$iterm getInst]]
            }
        }
        if {$scan_pin eq "" && $next eq ""} {
            error "no path from scan_clk to [$cfg_mux getName]"
        }
        set net $next
    }
    proc scan_lead {cfg_mux core_mux} {
        sta::worst_slack_cmd max
        return [expr {[clock_arrival [sta::find_pin [$cfg_mux getName]/Y] scan_clk fast] \
            - [clock_arrival [sta::find_pin [$core_mux getName]/Y] scan_clk fast]}]
    }
    lassign [$cfg_mux getLocation] x y
    set lead [scan_lead $cfg_mux $core_mux]
    for {set count 0} {$count < $scan_pad_limit} {incr count} {
        puts [format "scan_clk: cfg_clk root behind core_clk by %.1f ps at FF with %d delay buffers, functional %.1f ps" \
            $lead $count CFG_LEAD]
        set feed [$scan_pin getNet]
        set buffer [place_cell $delay_buffer ${delay_prefix}scan_$count [um $x] [um $y]]
        set out [clock_net ${tree_net_prefix}scan_$count]
        [pin_of $buffer A] connect $feed
        $scan_pin connect $out
        [pin_of $buffer Y] connect $out
        estimate_parasitics -placement
        set padded [scan_lead $cfg_mux $core_mux]
        if {$padded > CFG_LEAD} {
            $scan_pin connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out
            estimate_parasitics -placement
            puts [format "scan_clk: a delay buffer more would put it %.1f ps behind" $padded]
            break
        }
        set lead $padded
    }
    if {$count == $scan_pad_limit} {
        error "scan_clk padding of the cfg_clk mux still short by [expr {CFG_LEAD - $lead}] ps"
    }

    report_stage_timing REPORTS cts_shift_built
    repair_timing -hold -hold_margin $shift_hold_margin -max_utilization $max_utilization
    set_placement_padding -global -left $cell_padding -right $cell_padding
    detailed_placement -max_displacement $max_displacement
    check_placement -verbose
    estimate_parasitics -placement
    report_stage_timing REPORTS cts_shift
    save_stage OUTPUT
}]

run_session [string map [list REPORTS [list $reports]] {
    read_sdc $func_sdc
    set_kit_rc
    estimate_parasitics -placement
    report_stage_timing REPORTS cts
    report_utilization REPORTS cts
}]
