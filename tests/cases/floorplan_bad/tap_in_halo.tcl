# One tap cell moved against the east edge of the context SRAM
read_db $::env(DB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} {
        set context [$inst getBBox]
    } elseif {![info exists tap] && [string match TAPCELL_* $master]} {
        set tap $inst
    }
}
$tap setPlacementStatus PLACED
$tap setLocation [expr {[$context xMax] + round(0.216 * $microns)}] [lindex [[lindex [$block getRows] 0] getOrigin] 1]
$tap setPlacementStatus LOCKED
puts "[$tap getName] moved into the keep-out"

write_db $::env(OUTPUT)
