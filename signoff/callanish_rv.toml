include = ["signoff/callanish_rv.limits.toml", "signoff/callanish_rv.bumps.toml"]
design = "design.json"
patience = 4

# core_clk and cfg_clk come from one source at 2:1 with rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/callanish_rv/1_synth.v"
odb = "build/callanish_rv/final.odb"
gds = "build/callanish_rv/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAMs' platform Liberty without its power groups (make sram-views),
# because the locked macro power stands for each SRAM's whole power
[[macro]]
name = "fakeram_256x64"
lib = "build/sram_views/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = "build/sram_views/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = "build/sram_views/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/sram_views/fakeregfile_64x64.lib"
model = ["tb/models/fakeregfile_64x64.sv"]

# Crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_time_sync.gray_q*"]
reason = "Gray-coded time from the ts_clk register, one two-flop synchronizer a bit, bounded to one core_clk period"

# Shift mode only shifts the chains and has no crossing to list.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "ts_rst_n"]
modes = ["func"]
reason = "reset pins, each into a two-flop reset synchronizer in every domain it clears, bounded to one core_clk period"

# longest bound on a crossing or a reset pin, one core_clk period
[timing]
max_delay_ns = 0.8889

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis writes scan flops with SI tied low, and the chains and scan ports are stitched after global placement"

# AXI4-Lite answers OKAY (00) or SLVERR (10), never EXOKAY or DECERR
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the low bit of an AXI4-Lite response is 0 for both responses the slave gives, OKAY and SLVERR"

# Views that integration reads from the repository, against those that make
# views has just written from the final database
[[rebuilt]]
committed = "views/callanish_rv.lef"
built = "build/callanish_rv/views/callanish_rv.lef"

[[rebuilt]]
committed = "views/callanish_rv_*.lib"
built = "build/callanish_rv/views/callanish_rv_*.lib"

[[rebuilt]]
committed = "views/callanish_rv.*.sdc"
built = "build/callanish_rv/views/callanish_rv.*.sdc"

[[rebuilt]]
committed = "views/callanish_rv.schedule.*"
built = "build/callanish_rv/views/callanish_rv.schedule.*"
