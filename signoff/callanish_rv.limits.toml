# callanish-rv response validator: the specification's limits for the flat block.
# Everything that follows the implementation (files, modes, macros, crossings,
# feed points, workload) belongs in signoff/callanish_rv.toml, which includes this.

kind = "block"
kit = "asap7"

# The planned size is about 50,000 cells, met by the lane count at trial
# synthesis. This bar is set at twice that, since synthesis settings alone move
# the count by half, and the size check allows 1.5 times the bar.
cells = 100000

[limits]
ir_drop_pct = 3

# Clocks. core_clk 1.125 GHz; cfg_clk 562.5 MHz, synchronous 2:1 and edge-aligned;
# ts_clk 156.25 MHz, asynchronous; scan_clk 100 MHz, in shift only.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.7778

[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 6.4

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# Port budgets by interface, functional mode. Each interface's figure holds in
# both directions unless the specification gives both (request: 360 in, 400 out).
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["vrd_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.71]
output_ns = [0.0, 0.71]

# Time input and any other timed port: half of its clock's period outside.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan shift: tester budgets against scan_clk.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated macro power for IR drop. Each figure stands for the SRAM's whole
# power. The sign-off adds it to whatever power the SRAM's Liberty states, so
# the SRAM views that the sign-off reads must state none of their own.
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 4.0, fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 1.0 }

# Sustained throughput from the bench's workload run, in Gb/s at 1.125 GHz.
# One beat per cycle is 576 Gb/s, or 72 Gb/s a lane; six lanes, the fewest
# accepted, give 432. The workload prints FIGURE response_gbps, request_gbps
# and lanes.
[[goal]]
figure = "bench_response_gbps"
min = 432

[[goal]]
figure = "response_gbps_per_lane"
value = "bench_response_gbps / bench_lanes"
min = 70.0

[[goal]]
figure = "bench_request_gbps"
min = 560

# Outline at RTL freeze: 54% utilization of the measured cell and macro area,
# about 1:1.3 with west and east the long sides (die 183.168 x 237.060 um).
[[goal]]
figure = "die_area_um2"
max = 43430

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.25
max = 1.35
