# Power grid: M1 and M2 rails under the cells, M8 and M9 above, and via stacks
# from the M9 straps down to the rails and to the macros' M4 supply pins. M3 to
# M7 carry no straps, only the landings of those stacks.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# Each rail crossing gets a stack only two cuts wide, so the landings on M3 to
# M7 block few signal tracks.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# macros: their M4 supply pins join the M9 straps through via stacks
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

pdngen

# The M8 below is drawn after pdngen, which would treat M8 beside the M2 rails
# as a channel to repair.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set core [$block getCoreArea]

# macro band: the north macro row up to the core top, from the west edge of the
# core to the rows that reach its east edge
set row_macros {}
set band_y0 [$core yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] >= [$core yMax] - [dbu $macro_halo]} {
        lappend row_macros $inst
        set band_y0 [expr {min($band_y0, [$box yMin])}]
    }
}
set band_low [expr {$band_y0 - [dbu $macro_halo]}]
set band_x0 [$core xMin]
set band_x1 [$core xMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_low && [$box xMin] > [$core xMin] && [$box xMax] >= [$core xMax]} {
        set band_x1 [expr {min($band_x1, [$box xMin] - [dbu 0.1])}]
    }
}

# M8 over each M2 rail outside the band, 0.2 um wide, joining the stacks of
# its net where they pass
set half [dbu [expr {$m8_width / 2.0}]]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m2} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y < $band_low || [$box xMax] > $band_x1} {
                lappend rails [list [$box xMin] [$box xMax] $y]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach rail $rails {
        lassign $rail x0 x1 y
        odb::dbSBox_create $wire $m8 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] FOLLOWPIN
    }
}

# M8 shapes of a net, via enclosures included, as {x0 y0 x1 y1}
proc m8_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] x y
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] eq $layer} {
                    lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                }
            }
        }
    }
    return $boxes
}

# V8 for the band lines. Its cuts stay within 0.4 um of the strap centre: the
# drop analysis lumps nodes closer than that, and cuts spread wider split a
# strap into columns of nodes that it joins only at their ends.
set band_via [$block findVia band_via8]
if {$band_via eq "NULL"} {
    set band_via [odb::dbVia_create $block band_via8]
}
set params [odb::dbViaParams]
$params setBottomLayer $m8
$params setCutLayer [$tech findLayer V8]
$params setTopLayer $m9
$params setXCutSize [dbu 0.04]
$params setYCutSize [dbu 0.04]
$params setXCutSpacing [dbu 0.057]
$params setYCutSpacing [dbu 0.057]
$params setNumCutRows $band_via_rows
$params setNumCutCols $band_via_columns
$params setXTopEnclosure [dbu 0.02]
$params setYTopEnclosure [dbu 0.02]
$band_via setViaParams $params
$band_via setViaGenerateRule [$tech findViaGenerateRule M9_M8]

# Band lines: M8 of both nets along the supply pin rows of one macro type,
# across the whole band and its channels, joined to every strap of their net.
# No rows run over the macros, so without them a macro whose straps lie under
# no bump would draw its current down those straps from the rows below. A
# line gives way by a notch to every M8 shape near it, and stops where less
# than the minimum width would remain.
# A notch clears its shape by 80 nm, not 40, because notches and stack pads
# have edges of 80 to 120 nm, which the kit's M8.S.5 holds to 80 nm. A shape
# beside the line needs a notch when it comes within 80 nm with a facing edge
# under 120 nm long, or within 40 nm with a longer one. The deck misses some
# of these gaps.
set space [dbu 0.08]
set long_space [dbu 0.04]
set short_edge [dbu 0.12]
set line_width [dbu $band_line_width]
set pattern_inst {}
foreach inst $row_macros {
    if {[[$inst getMaster] getName] eq $band_line_master} {
        set pattern_inst $inst
        break
    }
}
if {$pattern_inst eq ""} {
    error "pdn: no $band_line_master in the macro row"
}

# Two boxes share an edge or overlap; a point touches the box around it.
proc touching {a b} {
    lassign $a a0 b0 a1 b1
    lassign $b c0 d0 c1 d1
    if {$a0 > $c1 || $c0 > $a1 || $b0 > $d1 || $d0 > $b1} {
        return 0
    }
    set point [expr {($c0 == $c1 && $d0 == $d1) || ($a0 == $a1 && $b0 == $b1)}]
    return [expr {$point || min($a1, $c1) > max($a0, $c0) || min($b1, $d1) > max($b0, $d0)}]
}

foreach name {VDD VSS} other {VSS VDD} {
    set net [$block findNet $name]

    # pin rows of the pattern macro give the phase and pitch of the lines
    set pins {}
    foreach shape [[$pattern_inst findITerm $name] getGeometries] {
        lassign $shape layer rect
        lappend pins [expr {([$rect yMin] + [$rect yMax]) / 2}]
    }
    set pins [lsort -integer -unique $pins]
    set pitch [expr {[lindex $pins 1] - [lindex $pins 0]}]
    set first [expr {[lindex $pins 0] - (([lindex $pins 0] - $band_y0) / $pitch) * $pitch}]

    # keep-outs: the other net's M8 and any M8 of this net that a line would
    # only graze
    set keepouts {}
    foreach owner {other own} shapes [list [m8_boxes [$block findNet $other] $m8] [m8_boxes $net $m8]] {
        foreach box $shapes {
            lassign $box x0 y0 x1 y1
            if {$y1 + $space > $band_y0 && $x0 - $space < $band_x1} {
                lappend keepouts [list $x0 $y0 $x1 $y1 $owner]
            }
        }
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }

    set wire [odb::dbSWire_create $net ROUTED]
    set pieces 0
    set vias 0
    set dropped 0
    for {set y $first} {$y + $line_width / 2 <= [$core yMax]} {incr y $pitch} {
        set low [expr {$y - $line_width / 2}]
        set high [expr {$y + $line_width / 2}]
        if {$low < $band_y0} {
            continue
        }

        # keep-outs on this line, grown by the spacing
        set near {}
        set cuts {}
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1 owner
            set clearance [expr {$x1 - $x0 < $short_edge ? $space : $long_space}]
            if {$y1 + $clearance <= $low || $y0 - $clearance >= $high} {
                continue
            }
            lappend near $box
            if {$owner ne "own" || $y0 < $low || $y1 > $high} {
                lappend cuts [list [expr {$x0 - $space}] [expr {$y0 - $space}] \
                    [expr {$x1 + $space}] [expr {$y1 + $space}]]
            }
        }

        # Keep-outs closer than the spacing merge into one, and every cut
        # reaches the band end or goes the minimum step deep, so that each edge
        # of the line keeps the deck's minimum step.
        set merging 1
        while {$merging} {
            set merging 0
            set merged {}
            foreach box $cuts {
                lassign $box x0 y0 x1 y1
                for {set i 0} {$i < [llength $merged]} {incr i} {
                    lassign [lindex $merged $i] a0 b0 a1 b1
                    if {$x0 < $a1 + $space && $a0 < $x1 + $space && $y0 < $b1 + $space && $b0 < $y1 + $space} {
                        lset merged $i [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] \
                            [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
                        set merging 1
                        break
                    }
                }
                if {$i == [llength $merged]} {
                    lappend merged $box
                }
            }
            set cuts $merged
        }
        set deep {}
        foreach box $cuts {
            lassign $box x0 y0 x1 y1
            if {$x0 < $band_x0 + $space} {
                set x0 $band_x0
            }
            if {$x1 > $band_x1 - $space} {
                set x1 $band_x1
            }
            if {$y0 <= $low} {
                set y1 [expr {max($y1, $low + $space)}]
            }
            if {$y1 >= $high} {
                set y0 [expr {min($y0, $high - $space)}]
            }
            lappend deep [list $x0 $y0 $x1 $y1]
        }
        set cuts $deep

        # slices between keep-out edges, each with the free spans of the line
        set edges [list $band_x0 $band_x1]
        foreach box $cuts {
            lappend edges [lindex $box 0] [lindex $box 2]
        }
        set edges [lsort -integer -unique $edges]
        set slices {}
        for {set i 1} {$i < [llength $edges]} {incr i} {
            set x0 [lindex $edges [expr {$i - 1}]]
            set x1 [lindex $edges $i]
            if {$x0 < $band_x0 || $x1 > $band_x1} {
                continue
            }
            set free [list [list $low $high]]
            foreach box $cuts {
                lassign $box c0 d0 c1 d1
                if {$c0 >= $x1 || $c1 <= $x0} {
                    continue
                }
                set left {}
                foreach span $free {
                    lassign $span f0 f1
                    if {$d0 > $f0} {
                        lappend left [list $f0 [expr {min($f1, $d0)}]]
                    }
                    if {$d1 < $f1} {
                        lappend left [list [expr {max($f0, $d1)}] $f1]
                    }
                }
                set free $left
            }
            set kept {}
            foreach span $free {
                if {[lindex $span 1] - [lindex $span 0] >= $space} {
                    lappend kept $span
                }
            }
            if {[llength $slices] && [lindex $slices end 2] eq $kept} {
                lset slices end 1 $x1
            } else {
                lappend slices [list $x0 $x1 $kept]
            }
        }
        set boxes {}
        foreach slice $slices {
            lassign $slice x0 x1 kept
            foreach span $kept {
                lappend boxes [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
            }
        }

        # a V8 on each strap of the net that the line crosses whole, unless a
        # stack of the net already lands on the line there
        set anchors {}
        foreach strap $straps {
            lassign $strap x0 x1
            set x [expr {($x0 + $x1) / 2}]
            if {$x0 < $band_x0 || $x1 > $band_x1} {
                continue
            }
            set clear 1
            foreach box $cuts {
                if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0} {
                    set clear 0
                    break
                }
            }
            foreach box $near {
                lassign $box c0 d0 c1 d1 owner
                if {$clear && $owner eq "own" && $c0 < $x1 && $c1 > $x0 && $d1 > $low && $d0 < $high} {
                    set clear 0
                }
            }
            if {$clear} {
                odb::dbSBox_create $wire $band_via $x $y STRIPE
                incr vias
                lappend anchors [list $x $y $x $y]
            }
        }
        foreach box $near {
            if {[lindex $box 4] eq "own"} {
                lappend anchors [lrange $box 0 3]
            }
        }

        # Only pieces joined to a V8, to a stack of the net or to such a piece
        # are drawn. A notch can part a line's end from the rest, and a
        # floating piece fails the grid's connectivity check.
        set joined [lrepeat [llength $boxes] 0]
        set changed 1
        while {$changed} {
            set changed 0
            for {set i 0} {$i < [llength $boxes]} {incr i} {
                if {[lindex $joined $i]} {
                    continue
                }
                set box [lindex $boxes $i]
                set others $anchors
                for {set j 0} {$j < [llength $boxes]} {incr j} {
                    if {[lindex $joined $j]} {
                        lappend others [lindex $boxes $j]
                    }
                }
                foreach other $others {
                    if {[touching $box $other]} {
                        lset joined $i 1
                        set changed 1
                        break
                    }
                }
            }
        }
        for {set i 0} {$i < [llength $boxes]} {incr i} {
            if {[lindex $joined $i]} {
                lassign [lindex $boxes $i] x0 y0 x1 y1
                odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 STRIPE
                incr pieces
            } else {
                incr dropped
            }
        }
    }
    puts [format "band lines %s: %d pieces, %d vias, %d floating pieces left out, %.3f um pitch" \
        $name $pieces $vias $dropped [um $pitch]]
}
