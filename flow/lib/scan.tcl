# Scan flop swap in OpenROAD, before global placement, with the block's
# setup.tcl sourced. Synthesis already writes SDFH flops, so this only catches
# flops that a later step added. Each DFFHQN becomes the SDFH of the same drive
# and threshold, with SE on scan_en and SI on the scan tie (u_scan_tie, net
# scan_tie_lo) until the chains are stitched.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan.tcl: the block has no scan_en net"
}

set plain {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        lappend plain $inst
    }
}

if {[llength $plain]} {
    set tie_net [$block findNet scan_tie_lo]
    if {$tie_net eq "NULL"} {
        set tie_net [odb::dbNet_create $block scan_tie_lo]
        set tie [odb::dbInst_create $block [$db findMaster $::tie_lo_cell] u_scan_tie]
        [$tie findITerm L] connect $tie_net
    }
}

foreach inst $plain {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set twin [$db findMaster [string map {DFFHQN SDFH} $master]]
    if {$twin eq "NULL"} {
        error "scan.tcl: $master has no SDFH twin"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
}

puts "scan.tcl: [llength $plain] flops swapped for scan flops"
