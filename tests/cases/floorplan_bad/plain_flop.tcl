# One scan flop swapped back for the plain flop of the same drive
read_db $::env(DB)
set db [ord::get_db]
set block [ord::get_db_block]

set flop {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
set name [$flop getName]
set master [string map {SDFH DFFHQN} [[$flop getMaster] getName]]
set nets {}
foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
}
set location [$flop getLocation]
set orient [$flop getOrient]

odb::dbInst_destroy $flop
set plain [odb::dbInst_create $block [$db findMaster $master] $name]
dict for {pin net} $nets {
    if {$net ne "NULL"} {
        [$plain findITerm $pin] connect $net
    }
}
$plain setOrient $orient
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
puts "$name is now $master"

write_db $::env(OUTPUT)
