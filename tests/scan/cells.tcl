# Simulation models of the kit's cells from the slow Liberty views
yosys -import

source $::env(BLOCK_SETUP)

# Cells without a function (the clock gate, described by a state table) are
# left out. Their models come from icg.sv.
foreach lib $slow_libs {
    read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $::env(CELLS)
