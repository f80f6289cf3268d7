# Power grid: M1 and M2 rails under the cells, M8 and M9 straps above, and via
# stacks down to the rails and to the macros' M4 supply pins. M3 to M7 carry no
# straps, only the landings of those stacks. The rails and M8 both run east to
# west, so the stacks come down from the vertical M9 straps, which cross every
# rail; M8 ties the M9 straps together.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch

# macros: their M4 supply pins join the M9 straps through via stacks
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 MY MX R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch

pdngen


# M8 straps. They are drawn here, after pdngen, because its channel repair
# expects the first strap layer above the rails to cross them, and M8 runs
# along them. Each crossing with an M9 strap of its net gets an array of V8
# cuts at a 0.114 um pitch, which the deck's cut spacing needs.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set via89 [[ord::get_db_tech] findVia VIA89]
set core [$block getCoreArea]
set cut_pitch [dbu 0.114]
set cut_margin [dbu 0.06]

foreach name {VDD VSS} shift [list 0 [dbu [expr {$strap_width + $strap_spacing}]]] {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]

    set columns {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend columns [list [$box xMin] [$box xMax]]
            }
        }
    }

    set y [expr {[$core yMin] + [dbu $strap_offset] + $shift}]
    while {$y + [dbu $strap_width] <= [$core yMax]} {
        set y1 [expr {$y + [dbu $strap_width]}]
        odb::dbSBox_create $wire $m8 [$core xMin] $y [$core xMax] $y1 STRIPE
        foreach column $columns {
            lassign $column x0 x1
            for {set cx [expr {$x0 + $cut_margin}]} {$cx <= $x1 - $cut_margin} {incr cx $cut_pitch} {
                for {set cy [expr {$y + $cut_margin}]} {$cy <= $y1 - $cut_margin} {incr cy $cut_pitch} {
                    odb::dbSBox_create $wire $via89 $cx $cy STRIPE
                }
            }
        }
        set y [expr {$y + [dbu $strap_pitch]}]
    }
}
