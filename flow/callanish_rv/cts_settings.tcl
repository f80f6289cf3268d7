# Clock tree settings
set cts_threads 6

# LVT comes first in the Vt list, so the tree is built of LVT buffers.
set clock_buffer BUFx12_ASAP7_75t_L
set cluster_size 30
set cluster_diameter 60

# SRAM clock pins go back on the register tree after it is built. The tree
# builder puts the clock gates on a tree of their own, whose leaves are passed
# over.
set sram_clock_pins {clk rclk wclk}
set leaf_buffer_prefix clkbuf_leaf_
set clock_gate_cells ICG*
set sram_buffer_prefix clkbuf_sram_
set sram_net_prefix clknet_sram_
# um outside the macro, beyond its halo
set sram_buffer_gap 1.5

# repair after the tree (ps)
set hold_margin 5
set cts_setup_margin 0
