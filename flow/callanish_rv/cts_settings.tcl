# Clock tree settings
set cts_threads 6

# The test clock muxes and the trunk drive the whole tree, in SLVT.
set clock_mux_master AO22x2_ASAP7_75t_SL

# The trunk and H-tree are inverters, one stage where a buffer has two, so
# the number of levels must be even.
set tree_inverter INVx13_ASAP7_75t_SL
set branch_buffer BUFx16f_ASAP7_75t_SL
set tree_prefix clkbuf_tree_
set tree_net_prefix clknet_tree_
# H-tree levels below the centre; six give an 8 x 8 grid of taps
set htree_levels 6
# um kept between a tree buffer and a macro
set macro_clearance 2.0
set tree_layers {M5 M6 M7}
set tree_ndr clock_2s

# Leaves and branches below each tap: registers a leaf, leaves a branch, and
# the span (um, x plus y) of each. A gate drives fewer registers than a
# buffer because it is the slower cell.
set clock_gate_cells ICG*
set leaf_size 20
set gate_leaf_size 16
set leaf_span 30
set branch_size 8
set branch_span 40
# branches on one H-tree tap
set tap_fanout 8
set clock_gate_master ICGx4_ASAP7_75t_SL

# leaf buffers, and the tree builder's buffers for cfg_clk and ts_clk
set clock_buffer BUFx12_ASAP7_75t_SL
set cluster_size 20
set cluster_diameter 40

# Branch balancing. A branch whose latest sink is earlier than the target by
# more than the tolerance gets delay buffers at its root. The target is a
# high percentile rather than the latest sink, so a few outliers do not set
# the insertion of the whole tree. (ps)
set delay_buffer BUFx2_ASAP7_75t_L
set delay_prefix clkbuf_delay_
set delay_step 28.0
set balance_percentile 0.95
set balance_tolerance 10.0
set balance_spread 30.0
set balance_passes 4
# most delay buffers on the scan_clk input of the cfg_clk mux
set scan_pad_limit 6
# The cfg_clk tree is small cells, whose delay falls further from SS to FF
# than the H-tree's wire and large inverters, so it is padded one delay step
# past the core_clk target at SS. It then arrives somewhat late at SS and
# somewhat early at FF, inside the skew target at both. Two steps put its
# latest sink over the cap (runs/cts-4.rst).
set cfg_offset 28.0

# SRAM clock schedule: intended offset of each group from the core_clk mean
# (ps). The table and context SRAMs are clocked early for their read paths.
# The histogram banks stay on the mean with their increment registers, and so
# does the statistics SRAM.
set sram_clock_pins {clk rclk wclk}
set sram_groups {
    table {u_otable.g_bank*.u_tbl.u_sram -80}
    context {u_ctx_store.u_ctx.u_sram -80}
    histogram {u_hist_store.g_bank*.u_bank.u_ram.u_sram 0}
    statistics {u_stats_store.u_ram.u_sram 0}
}
set sram_buffer BUFx16f_ASAP7_75t_SL
set sram_buffer_prefix clkbuf_sram_
set sram_net_prefix clknet_sram_
# um outside the macro, beyond its halo
set sram_buffer_gap 1.5
# Feeds are taken within this many um of the SRAM buffer, to keep long
# wires off the H-tree. A feed is estimated as buffer delay plus wire per um.
set sram_feed_reach 80
set sram_feed_delay 38.0
set sram_feed_wire 0.25

# repair after the tree (ps)
set hold_margin 5
set shift_hold_margin 5
set cts_setup_margin 0
