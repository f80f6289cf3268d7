# Floorplan settings

# outline: 54% utilization of the core, west and east the long sides
set utilization 0.54
set aspect 1.3
# Clock tree, repair and hold buffers add to the synthesised area before
# sign-off; this factor sizes the core for the final cell area.
set cell_growth 1.12
# Core outline fixed from the cell area at global route and the macros
# at 54% and 1:1.3 (0 = size it from the synthesised area)
set core_width 178.848
set core_height 232.74
set core_margin 2.16

set site asap7sc7p5t
set site_width 0.054
# Macro origins on the M4 track pitch keep the fakeram pins on track.
set macro_y_grid 0.048

# macro row
set row_inset 0.0
set channel_width 7.0
set macro_halo 1.0
set row_min_width 2.0

# taps: the kit wants one within 30 um; the platform's distance is 25
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins: layer, track offset, pitch, width
set pin_layers {{M4 0.012 0.048 0.024} {M6 0.016 0.064 0.032}}
set pin_depth 0.192
set clock_pin_window 2.0

set pins_west_upper {req_in_tdata* req_in_tkeep* req_in_tlast req_in_tid* req_in_tvalid req_in_tready}
set pins_west_clock {core_clk cfg_clk}
set pins_west_lower {vrd_data* vrd_valid vrd_ready axil_* ts_clk ts_time* core_rst_n cfg_rst_n ts_rst_n scan_clk test_mode scan_en scan_in* scan_out*}
set pins_east_upper {req_out_tdata* req_out_tkeep* req_out_tlast req_out_tid* req_out_tvalid req_out_tready}

# Response words enter in slices, word k with its data and keep bits together,
# so each word's compare sits where its pins are.
set pins_east_lower {}
for {set word 0} {$word < 8} {incr word} {
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend pins_east_lower "rsp_in_tdata\[[expr {64 * $word + $bit}]\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend pins_east_lower "rsp_in_tkeep\[[expr {8 * $word + $bit}]\]"
    }
}
lappend pins_east_lower rsp_in_tlast rsp_in_tvalid rsp_in_tready

# Power straps. M9 straps of each net are 8 um apart and 2 um wide, the
# widest the deck allows. Every macro of the row (8.36 um and wider) lies
# under at least 0.5 um of a strap of each net. M8 rails are 0.2 um wide over
# the 0.27 um rail pitch, which leaves the 0.04 um spacing the deck asks of
# them. The offset keeps every strap edge off the ends of the channel rails in
# the macro band: a strap that overlaps a rail end by less than a via stack
# leaves that channel's rails without a via and without pdngen's repair.
set m9_width 2.0
set m9_spacing 2.0
set m9_pitch 8.0
set m9_offset 2.0
set m8_width 0.2
set stack_cut_pitch 0.34
set stack_columns 2

# M8 lines over the macro band follow the supply pin rows of the histogram
# banks, 0.768 um apart for each net, and the table banks' rows lie 0.048 um
# off them. At 0.3 um a line clears the other net's lines by 0.084 um.
set band_line_master fakeregfile_128x64
set band_line_width 0.3
set band_via_rows 2
set band_via_columns 6
