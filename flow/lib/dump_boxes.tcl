# Writes each placed instance's unit, class and box (um) for the layout picture
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die\tdie\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set class macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        continue
    } else {
        set class cell
    }
    set unit [lindex [split $name .] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    set box [$inst getBBox]
    puts $out "$class\t$unit\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
}
close $out
