# Floorplan: outline, macro row, context SRAM, pins, taps and power grid
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir floorplan_settings.tcl]
source [file join $root flow lib kit.tcl]
source [file join $root flow lib pins.tcl]

set netlist $::env(NETLIST)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
file mkdir $reports

read_kit
read_verilog $netlist
link_design $top

set block [ord::get_db_block]

# outline from the synthesised area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {$core_width > 0} {
    set width $core_width
    set height $core_height
} else {
    set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
    set width [expr {sqrt($core_area / $aspect)}]
    set width [expr {ceil($width / 0.216) * 0.216}]
    set height [expr {ceil($width * $aspect / 0.54) * 0.54}]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $platform_dir openRoad make_tracks.tcl]

set fp [open [file join $reports floorplan.txt] w]
puts $fp [format "synthesised cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $fp [format "core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um" \
    $width $height [expr {$width * $height}] $die_x1 $die_y1]

# macro row along the north edge
# Pins of a fakeram sit on its west edge in R0, so a MY macro west of a channel
# and an R0 macro east of it face each other across the channel.
set stats [insts_of fakeregfile_64x64]
set hist [insts_of fakeregfile_128x64]
set table [insts_of fakeram_256x64]
set context [insts_of fakeram7_64x256]
if {[llength $stats] != 1 || [llength $hist] != 4 || [llength $table] != 4 || [llength $context] != 1} {
    error "floorplan: expected 1, 4, 4 and 1 macros, found [llength $stats], [llength $hist], [llength $table], [llength $context]"
}

set row_order [list \
    [lindex $stats 0] MY channel \
    [lindex $hist 0] R0 [lindex $hist 1] MY channel \
    [lindex $hist 2] R0 [lindex $hist 3] MY channel \
    [lindex $table 0] R0 [lindex $table 1] MY channel \
    [lindex $table 2] R0 [lindex $table 3] MY channel]

set x [expr {$core_x0 + $row_inset}]
set channels {}
set row_bottom $core_y1
set index 0
while {$index < [llength $row_order]} {
    set item [lindex $row_order $index]
    if {$item eq "channel"} {
        lappend channels [list $x [expr {$x + $channel_width}]]
        set x [expr {$x + $channel_width}]
        incr index
        continue
    }
    set orient [lindex $row_order [expr {$index + 1}]]
    set master [$item getMaster]
    set w [um [$master getWidth]]
    set h [um [$master getHeight]]

    # top edge flush with the core, origin on the M4 pin grid
    set y [expr {floor(($core_y1 - $h) / $macro_y_grid) * $macro_y_grid}]
    set y [format %.3f $y]
    set xs [format %.3f [expr {round($x / $site_width) * $site_width}]]
    place_macro -macro_name [$item getName] -location [list $xs $y] -orientation $orient
    puts $fp [format "%-8s %-20s %s at (%s, %s)" [$master getName] [$item getName] $orient $xs $y]
    set row_bottom [expr {min($row_bottom, $y)}]
    set x [expr {$xs + $w}]
    incr index 2
}
set row_east $x

# context SRAM in the south-west corner, pins facing east into the seed mix
set ctx [lindex $context 0]
set ctx_h [um [[$ctx getMaster] getHeight]]
set ctx_w [um [[$ctx getMaster] getWidth]]
set ctx_y [format %.3f [expr {ceil($core_y0 / $macro_y_grid) * $macro_y_grid}]]
set ctx_x [format %.3f [expr {ceil($core_x0 / $site_width) * $site_width}]]
place_macro -macro_name [$ctx getName] -location [list $ctx_x $ctx_y] -orientation MY
puts $fp [format "%-8s %-20s MY at (%s, %s)" fakeram7_64x256 [$ctx getName] $ctx_x $ctx_y]

# The pockets under the shorter macros of the row are too narrow for taps, so
# rows in the band down to the lowest macro are kept only in the channels.
set band_low [expr {$row_bottom - $macro_halo}]
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $band_low] - 1} {
        lappend band_rows $row
    }
}
set kept_spans {}
foreach channel $channels {
    lassign $channel cx0 cx1
    lappend kept_spans [list [expr {$cx0 + $macro_halo}] [expr {$cx1 - $macro_halo}]]
}
lappend kept_spans [list [expr {$row_east + $macro_halo}] $core_x1]
foreach row $band_rows {
    set box [$row getBBox]
    set site_master [$row getSite]
    set pitch [$site_master getWidth]
    foreach span $kept_spans {
        lassign $span sx0 sx1
        set x0 [expr {max([$box xMin], [dbu $sx0])}]
        set x1 [expr {min([$box xMax], [dbu $sx1])}]
        set x0 [expr {[$box xMin] + (($x0 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
        set sites [expr {($x1 - $x0) / $pitch}]
        if {$sites > 0} {
            odb::dbRow_create $block "[$row getName]_[lsearch $kept_spans $span]" $site_master \
                $x0 [$box yMin] [$row getOrient] [$row getDirection] $sites $pitch
        }
    }
    odb::dbRow_destroy $row
}

# Channels hold the macros' own registers. A soft blockage keeps global
# placement from filling them with other logic; the legalizer and the resizer
# may still use them.
foreach channel $channels {
    lassign $channel cx0 cx1
    set blockage [odb::dbBlockage_create $block [dbu [expr {$cx0 + $macro_halo}]] [dbu $band_low] \
        [dbu [expr {$cx1 - $macro_halo}]] [dbu $core_y1]]
    $blockage setSoft
}
puts $fp [format "macro row %.2f um wide, band down to y %.2f, %d channels of %.1f um" \
    [expr {$row_east - $core_x0}] $band_low [llength $channels] $channel_width]

# rows: cut around the context SRAM with its halo, then taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins by side, in bus order; the request buses run straight across under the
# macro row, and the two functional clocks enter at the middle of the west edge
set middle [expr {$die_y1 / 2.0}]
set clock_top [expr {$middle + $clock_pin_window}]
set clock_bottom [expr {$middle - $clock_pin_window}]
place_side_pins west $band_low $clock_top $pins_west_upper
place_side_pins west $clock_top $clock_bottom $pins_west_clock
place_side_pins west $clock_bottom $core_y0 $pins_west_lower
place_side_pins east $band_low $middle $pins_east_upper
place_side_pins east $middle $core_y0 $pins_east_lower
puts $fp [format "pins: upper band %.2f to %.2f um, clocks %.2f to %.2f um" $band_low $middle $clock_top $clock_bottom]
close $fp

source [file join $flow_dir pdn.tcl]

save_stage $output
