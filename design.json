{
  "top": "callanish_rv",
  "files": [
    "rtl/clock_gate.sv", "rtl/clock_mux.sv", "rtl/reset_sync.sv", "rtl/sync_bit.sv",
    "rtl/tbl_ram.sv", "rtl/ctx_ram.sv", "rtl/hist_ram.sv", "rtl/stats_ram.sv",
    "rtl/clock_reset.sv", "rtl/time_sync.sv", "rtl/axil_regs.sv", "rtl/core_requests.sv",
    "rtl/rsp_path.sv", "rtl/ctx_store.sv", "rtl/req_path.sv", "rtl/otable.sv", "rtl/sweeper.sv",
    "rtl/prefix_adder.sv", "rtl/seed_mix.sv", "rtl/arx_lane.sv", "rtl/gearbox.sv", "rtl/data_buffer.sv", "rtl/compare.sv", "rtl/lane_array.sv",
    "rtl/latency_bin.sv", "rtl/verdict_track.sv", "rtl/hist_bank.sv", "rtl/hist_store.sv", "rtl/stats_store.sv",
    "rtl/verdict_out.sv", "rtl/callanish_rv.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "cfg_clk", "period_ns": 1.7778, "target_ns": 1.7778},
    {"port": "ts_clk", "period_ns": 6.4, "target_ns": 6.4},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": true},
    {"port": "ts_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "callanish_rv_tb",
    "files": ["tb/callanish_rv_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=table_races",
      "+test=req_out_hold",
      "+test=eviction_storm",
      "+test=resets +verilator+rand+reset+2",
      "+test=reset_crossing",
      "+test=axil",
      "+test=one_bank",
      "+test=losses",
      "+test=random +seed=1",
      "+test=random +seed=2 +ts_wrap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/callanish_rv.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/callanish_rv/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
