# A VDD strap on M5 down the middle of the core
read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]

set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M5] \
    $x [$core yMin] [expr {$x + round(0.4 * $microns)}] [$core yMax] STRIPE

write_db $::env(OUTPUT)
