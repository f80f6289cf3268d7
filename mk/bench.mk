# Testbench: sign-off runs, a lane sweep and the X check

BENCH_OUT ?= build/signoff/bench
BENCH_BUILD ?= build/bench
BENCH_LANES ?= 6 7 8
SIGNOFF_JOBS ?= 4
VERILATOR ?= verilator
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS := $(wildcard tb/models/*.sv)
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

.PHONY: bench bench-lanes xcheck

bench:
	signoff run signoff/$(TOP).toml --only design,bench -j $(SIGNOFF_JOBS) --out $(BENCH_OUT)

# The bench may not set parameters, so each lane count is built from a copy
# of the top level whose LANES default is changed.
bench-lanes:
	@set -e; status=0; \
	for n in $(BENCH_LANES); do \
		dir=$(BENCH_BUILD)/lanes$$n; \
		mkdir -p $$dir; \
		sed 's/parameter int LANES = 8/parameter int LANES = '$$n'/' rtl/$(TOP).sv > $$dir/$(TOP).sv; \
		grep -q "parameter int LANES = $$n" $$dir/$(TOP).sv || { echo "LANES default not found in rtl/$(TOP).sv"; exit 1; }; \
		$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(TOP)_tb -Itb -Mdir $$dir/obj \
			$(filter-out rtl/$(TOP).sv,$(BENCH_RTL)) $$dir/$(TOP).sv $(BENCH_MODELS) $(KIT_CELLS) $(BENCH_TB) \
			> $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
		$$dir/obj/V$(TOP)_tb +test=workload +period_ns=0.8889 > $$dir/run.log 2>&1 || true; \
		echo "LANES $$n:"; \
		grep -E '^FIGURE|^BENCH' $$dir/run.log | sed 's/^/  /'; \
		grep -E '^BENCH' $$dir/run.log | tail -n 1 | grep -q '^BENCH PASS$$' || status=1; \
	done; \
	exit $$status

xcheck:
	tests/xcheck/run.sh $(BENCH_BUILD)/xcheck
