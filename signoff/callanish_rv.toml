include = "signoff/callanish_rv.limits.toml"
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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
