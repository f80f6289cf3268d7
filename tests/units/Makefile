# Unit testbenches (Verilator): make -C tests/units BUILD=<folder> [bench ...]
ROOT    := $(abspath ../..)
RTL     ?= $(ROOT)/rtl
UNITS   := $(ROOT)/tests/units
BUILD   ?= $(ROOT)/build/units
KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELLS   := -v $(KIT)/asap7sc7p5t_AO_RVT_TT_201020.v -v $(KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
VFLAGS  := --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps $(UNITS)/kit.vlt
SEED    ?= 1

BENCHES := time_sync time_sync_meta ctx_store core_requests axil_regs

time_sync_SRC      := tb_time_sync.sv $(RTL)/clock_reset.sv $(RTL)/clock_mux.sv $(RTL)/reset_sync.sv $(RTL)/sync_bit.sv $(RTL)/time_sync.sv
time_sync_TOP      := tb_time_sync
time_sync_meta_SRC := tb_time_sync.sv $(RTL)/clock_reset.sv $(RTL)/clock_mux.sv $(RTL)/reset_sync.sv models/sync_bit_meta.sv $(RTL)/time_sync.sv
time_sync_meta_TOP := tb_time_sync
ctx_store_SRC      := tb_ctx_store.sv $(RTL)/ctx_store.sv $(RTL)/ctx_ram.sv $(ROOT)/tb/models/fakeram7_64x256.sv
ctx_store_TOP      := tb_ctx_store
core_requests_SRC  := tb_core_requests.sv $(RTL)/core_requests.sv
core_requests_TOP  := tb_core_requests
axil_regs_SRC      := tb_axil_regs.sv $(RTL)/axil_regs.sv $(RTL)/clock_gate.sv $(RTL)/core_requests.sv $(RTL)/ctx_store.sv $(RTL)/ctx_ram.sv $(ROOT)/tb/models/fakeram7_64x256.sv
axil_regs_TOP      := tb_axil_regs

BENCHES += otable sweeper req_path
otable_SRC   := tb_otable.sv $(RTL)/otable.sv $(RTL)/clock_gate.sv $(RTL)/tbl_ram.sv $(ROOT)/tb/models/fakeram_256x64.sv
otable_TOP   := tb_otable
sweeper_SRC  := tb_sweeper.sv $(RTL)/sweeper.sv
sweeper_TOP  := tb_sweeper
req_path_SRC := tb_req_path.sv $(RTL)/req_path.sv $(RTL)/clock_gate.sv $(RTL)/otable.sv $(RTL)/tbl_ram.sv $(ROOT)/tb/models/fakeram_256x64.sv
req_path_TOP := tb_req_path

BENCHES += hist_store stats_store verdict_out verdict_track rsp_path response_chain fakeregfile
hist_store_SRC     := tb_hist_store.sv $(RTL)/hist_store.sv $(RTL)/hist_bank.sv $(RTL)/hist_ram.sv $(ROOT)/tb/models/fakeregfile_128x64.sv
hist_store_TOP     := tb_hist_store
stats_store_SRC    := tb_stats_store.sv $(RTL)/stats_store.sv $(RTL)/stats_ram.sv $(ROOT)/tb/models/fakeregfile_64x64.sv
stats_store_TOP    := tb_stats_store
verdict_out_SRC    := tb_verdict_out.sv $(RTL)/verdict_out.sv $(RTL)/clock_gate.sv
verdict_out_TOP    := tb_verdict_out
verdict_track_SRC  := tb_verdict_track.sv $(RTL)/verdict_track.sv $(RTL)/latency_bin.sv
verdict_track_TOP  := tb_verdict_track
rsp_path_SRC       := tb_rsp_path.sv $(RTL)/rsp_path.sv
rsp_path_TOP       := tb_rsp_path
response_chain_SRC := tb_response_chain.sv $(RTL)/rsp_path.sv $(RTL)/verdict_track.sv $(RTL)/latency_bin.sv $(RTL)/verdict_out.sv $(RTL)/clock_gate.sv
response_chain_TOP := tb_response_chain
fakeregfile_SRC    := tb_fakeregfile.sv $(ROOT)/tb/models/fakeregfile_128x64.sv $(ROOT)/tb/models/fakeregfile_64x64.sv
fakeregfile_TOP    := tb_fakeregfile

BENCHES += prefix_adder arx_lane compare lane_array8 lane_array7 lane_array6
DATAPATH := $(RTL)/prefix_adder.sv $(RTL)/seed_mix.sv $(RTL)/arx_lane.sv $(RTL)/gearbox.sv $(RTL)/data_buffer.sv \
	$(RTL)/compare.sv $(RTL)/lane_array.sv $(RTL)/clock_gate.sv
prefix_adder_SRC := tb_prefix_adder.sv $(DATAPATH)
prefix_adder_TOP := tb_prefix_adder
arx_lane_SRC     := tb_arx_lane.sv $(DATAPATH)
arx_lane_TOP     := tb_arx_lane
compare_SRC      := tb_compare.sv $(DATAPATH)
compare_TOP      := tb_compare
lane_array8_SRC  := tb_lane_array.sv $(DATAPATH)
lane_array8_TOP  := tb_lane_array
lane_array8_FLAGS := -GLANES=8
lane_array7_SRC  := tb_lane_array.sv $(DATAPATH)
lane_array7_TOP  := tb_lane_array
lane_array7_FLAGS := -GLANES=7
lane_array6_SRC  := tb_lane_array.sv $(DATAPATH)
lane_array6_TOP  := tb_lane_array
lane_array6_FLAGS := -GLANES=6

BENCHES += issue_bound8 issue_bound7 issue_bound6
issue_bound8_SRC   := tb_issue_bound.sv $(RTL)/rsp_path.sv $(DATAPATH)
issue_bound8_TOP   := tb_issue_bound
issue_bound8_FLAGS := -GLANES=8
issue_bound7_SRC   := tb_issue_bound.sv $(RTL)/rsp_path.sv $(DATAPATH)
issue_bound7_TOP   := tb_issue_bound
issue_bound7_FLAGS := -GLANES=7
issue_bound6_SRC   := tb_issue_bound.sv $(RTL)/rsp_path.sv $(DATAPATH)
issue_bound6_TOP   := tb_issue_bound
issue_bound6_FLAGS := -GLANES=6

LINTED := clock_gate clock_mux reset_sync sync_bit ctx_ram clock_reset time_sync ctx_store core_requests axil_regs \
	tbl_ram otable sweeper req_path hist_ram stats_ram hist_bank hist_store stats_store latency_bin verdict_track verdict_out rsp_path \
	prefix_adder seed_mix arx_lane data_buffer compare lane_array

.PHONY: all lint $(BENCHES)
all: lint $(BENCHES)

# Every bench prints PASS or FAIL; anything but PASS fails the target.
$(BENCHES):
	mkdir -p $(BUILD)/$@
	verilator $(VFLAGS) $($@_FLAGS) $(CELLS) --top-module $($@_TOP) --Mdir $(BUILD)/$@ -o $@ $(addprefix $(UNITS)/,$(filter-out /%,$($@_SRC))) $(filter /%,$($@_SRC)) > $(BUILD)/$@/build.log 2>&1 || (tail -30 $(BUILD)/$@/build.log; false)
	cd $(UNITS) && $(BUILD)/$@/$@ +seed=$(SEED) | tee $(BUILD)/$@/run.log
	grep -q "^PASS" $(BUILD)/$@/run.log

lint:
	for unit in $(LINTED); do \
	    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps $(UNITS)/kit.vlt $(UNITS)/lane_array.vlt $(CELLS) -y $(RTL) $(ROOT)/tb/models/fakeram7_64x256.sv $(ROOT)/tb/models/fakeram_256x64.sv $(ROOT)/tb/models/fakeregfile_128x64.sv $(ROOT)/tb/models/fakeregfile_64x64.sv --top-module $$unit $(RTL)/$$unit.sv || exit 1; \
	done
