`verilator_config
// beat numbers come as 8 x beat, so the low three bits are always zero
lint_off -rule UNUSEDSIGNAL -file "*/lane_array.sv" -match "*'iss_word'*"
