#!/bin/sh
# X check: the RTL is elaborated by Yosys and simulated four-state by Icarus.
# A copy of the top level whose vrd_valid comes from a flop without reset is
# checked the same way and must fail, which shows that the check can fail.
set -eu
out=${1:-build/bench/xcheck}
here=tests/xcheck
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/callanish_rv.sv"))')

simulate() {
    name=$1
    top=$2
    yosys -q -l "$out/$name.yosys.log" -p "read_verilog -lib $here/kit_cells.v; read_slang $rtl $top tb/models/*.sv --top callanish_rv; hierarchy -top callanish_rv; proc; write_verilog -noattr $out/$name.v"
    iverilog -g2012 -o "$out/$name.vvp" -s xcheck_tb "$out/$name.v" $here/kit_cells.v $here/xcheck_tb.sv
    vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || true
}

simulate rtl rtl/callanish_rv.sv

python3 - rtl/callanish_rv.sv "$out/unreset_top.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
port = ".vrd_valid      (vrd_valid),"
if text.count(port) != 1:
    sys.exit("the verdict_out connection of vrd_valid was not found")
text = text.replace(port, ".vrd_valid      (vrd_valid_out),")
anchor = "    assign scan_out = '0;\n"
if text.count(anchor) != 1:
    sys.exit("no place for the declarations")
text = text.replace(anchor, anchor + "    logic vrd_valid_out;\n    logic vrd_valid_q;\n")
flop = """
    always_ff @(posedge core_ck) begin
        if (vrd_valid_out) begin
            vrd_valid_q <= 1'b1;
        end
    end
    assign vrd_valid = vrd_valid_q;

endmodule"""
head, sep, tail = text.rpartition("endmodule")
open(sys.argv[2], "w").write(head + flop.lstrip("\n") + tail)
PY
simulate unreset "$out/unreset_top.sv"

status=0
if grep -q "^XCHECK PASS" "$out/rtl.log"; then
    echo "RTL: $(grep '^XCHECK PASS' "$out/rtl.log")"
else
    echo "RTL: X check failed"
    grep "XCHECK" "$out/rtl.log" | head -20
    status=1
fi
if grep -q "^XCHECK FAIL.*vrd_valid" "$out/unreset.log"; then
    echo "vrd_valid without reset: caught, as it must be"
else
    echo "vrd_valid without reset: not caught"
    tail -5 "$out/unreset.log"
    status=1
fi
exit $status
