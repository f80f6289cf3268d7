# One table bank turned from MY to R0 in its place, so its pins face its neighbour
read_db $::env(DB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
        lappend banks $inst
    }
}
set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] 0]
set status [$inst getPlacementStatus]
set before [$inst getBBox]
set x0 [$before xMin]
set y0 [$before yMin]

# the same footprint after the turn
$inst setPlacementStatus PLACED
$inst setOrient R0
set after [$inst getBBox]
lassign [$inst getOrigin] origin_x origin_y
$inst setOrigin [expr {$origin_x + $x0 - [$after xMin]}] [expr {$origin_y + $y0 - [$after yMin]}]
$inst setPlacementStatus $status
puts "[$inst getName] now R0"

write_db $::env(OUTPUT)
