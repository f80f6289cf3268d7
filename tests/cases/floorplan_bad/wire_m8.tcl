# One signal net given a route on M8
read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]

set net [[[$block findBTerm {req_in_tdata[1]}] getNet] getName]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [$block findNet $net]]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
set y [expr {([$core yMin] + [$core yMax]) / 2}]
$encoder addPoint [$core xMin] $y
$encoder addPoint [expr {[$core xMin] + 20 * $microns}] $y
$encoder end
puts "$net routed on M8"

write_db $::env(OUTPUT)
