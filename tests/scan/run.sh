#!/usr/bin/env bash
# Scan shift simulation of a stitched database: run.sh DB CHAIN_REPORT BUILD_DIR
set -euo pipefail

db=$1
report=$2
build=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
verilator=${VERILATOR:-verilator}

for file in "$db" "$report"; do
    if [[ ! -r $file ]]; then
        echo "SCAN FAIL: cannot read $file"
        exit 1
    fi
done
mkdir -p "$build"

# netlist
DB=$db NETLIST=$build/netlist.v openroad -exit -no_init "$here/write_netlist.tcl" > "$build/netlist.log" 2>&1 \
    || { tail -5 "$build/netlist.log"; echo "SCAN FAIL: no netlist"; exit 1; }

# Chain lengths as the stitching stage reported them, and the scan flops
# counted in the netlist. The bench fails if they disagree.
lengths=$(awk '$1 ~ /^[0-9]+$/ && $2 ~ /_clk$/ {print $1, $3}' "$report" | sort -n | awk '{print $2}' | paste -sd, -)
if [[ $(tr ',' '\n' <<< "$lengths" | grep -c .) -ne 16 ]]; then
    echo "SCAN FAIL: $report does not list 16 chains"
    exit 1
fi
flops=$(grep -cE '^ +SDF[HL]x[0-9]_ASAP7_75t_' "$build/netlist.v" || true)
cat > "$build/chains.svh" <<EOF
localparam int ChainLength [16] = '{$lengths};
localparam int ScanFlops = $flops;
EOF

# cell models
BLOCK_SETUP=$root/flow/callanish_rv/setup.tcl CELLS=$build/cells.v \
    yosys -q -l "$build/cells.log" -c "$here/cells.tcl" > /dev/null \
    || { tail -5 "$build/cells.log"; echo "SCAN FAIL: no cell models"; exit 1; }

# a clock-gate model for each clock-gate master in the netlist
grep -oE '^ +ICGx[0-9]+[a-z]*_ASAP7_75t_[A-Z]+' "$build/netlist.v" | sort -u | while read -r master; do
    sed "s/^module icg_model /module $master /" "$here/icg.sv"
done > "$build/icg.sv"

# The gate-level netlist leaves most functional ports open and has many
# unused cell outputs, so lint warnings are not fatal here. The C++ is built
# at -O0, which takes the compile from about 170 s to 30 s, and the shift
# still runs in under a second.
"$verilator" --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -j 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_tb -I"$build" -Mdir "$build/obj" \
    "$build/cells.v" "$build/icg.sv" "$root"/tb/models/*.sv "$build/netlist.v" "$here/scan_tb.sv" \
    > "$build/build.log" 2>&1 \
    || { grep -m 10 '%Error' "$build/build.log" || tail -20 "$build/build.log"; echo "SCAN FAIL: bench did not build"; exit 1; }

status=0
"$build/obj/Vscan_tb" > "$build/run.log" 2>&1 || status=$?
grep '^SCAN' "$build/run.log" || true
if [[ $status -ne 0 ]] || ! grep -q '^SCAN PASS' "$build/run.log"; then
    grep -q '^SCAN FAIL' "$build/run.log" || { tail -5 "$build/run.log"; echo "SCAN FAIL: bench stopped (status $status)"; }
    exit 1
fi
