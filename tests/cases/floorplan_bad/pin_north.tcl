# One request input pin moved to the north edge, still on M4
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]

set term [$block findBTerm {req_in_tdata[0]}]
foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $term]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width [expr {round(0.012 * $microns)}]
set depth [expr {round(0.192 * $microns)}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] \
    [expr {$x - $half_width}] [expr {[$die yMax] - $depth}] [expr {$x + $half_width}] [$die yMax]
$pin setPlacementStatus PLACED

write_db $::env(OUTPUT)
