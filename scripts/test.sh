#!/usr/bin/env bash
# The project's test command: model, unit and top-level benches, sign-off's
# function checks, and the flow through global placement and scan stitching
# with its checks, the power grid's M8 and M9 spacing among them.
# The function checks, the other RTL checks and the flow run side by side;
# each step's log is in build/test/.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export PYTHONDONTWRITEBYTECODE=1
jobs=${TEST_JOBS:-6}
# The function checks are the longest step, so they get most of the cores.
function_jobs=${TEST_FUNCTION_JOBS:-10}
logs=build/test
mkdir -p "$logs" build/signoff
rm -f "$logs"/*.result

# Runs one step, prints its log, and records PASS or FAIL for the summary.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - start))" > "$logs/$name.result"
    else
        echo "FAIL $name $((SECONDS - start))" > "$logs/$name.result"
    fi
    {
        echo "=== $name: $*"
        tail -n 40 "$logs/$name.log"
        echo "=== $name: $(cut -d' ' -f1 "$logs/$name.result") ($((SECONDS - start)) s)"
    }
}

# A sign-off run passes here when its verdict is PARTIAL, OPEN (every failure
# on the pending list) or PASS, which is when it exits 0.
signoff_only() {
    local out=$1 count=$2
    shift 2
    signoff run signoff/callanish_rv.toml -j "$count" --out "build/signoff/$out" "$@"
}

# A flow step runs only when the step it needs passed.
after() {
    local needed=$1
    shift
    if grep -q "^PASS" "$logs/$needed.result" 2>/dev/null; then
        step "$@"
    else
        echo "FAIL $2 0" > "$logs/$2.result"
        echo "=== $2: FAIL (not run: $needed failed)"
    fi
}

rtl_checks() {
    step model make model-test
    step units make unit-tests
    step xcheck make xcheck
    step grid-selftest make check-grid-spacing-selftest
}

function_checks() {
    step function signoff_only function "$function_jobs" --only lock,design,bench,coverage,mutants
}

flow_checks() {
    step synth make synth
    after synth floorplan make floorplan
    after floorplan grid-spacing make check-grid-spacing GRID_LAYOUT=build/callanish_rv/2_floorplan.odb
    after floorplan gplace make gplace
    after gplace scan make scan
    after scan early signoff_only early "$jobs" --early build/callanish_rv/3_2_scan.odb
    after scan floorplan-targets make check-floorplan
}

# SRAM views for the early run, made before the three branches start
step sram-views make sram-views sram-views-selftest

function_checks > "$logs/function.out" 2>&1 &
function_pid=$!
rtl_checks > "$logs/rtl.out" 2>&1 &
rtl=$!
flow_checks > "$logs/flow.out" 2>&1 &
flow=$!
wait $function_pid
wait $rtl
wait $flow
cat "$logs/rtl.out" "$logs/function.out" "$logs/flow.out"

# Every step must have left its result; a missing one counts as a failure.
steps="sram-views model units xcheck grid-selftest function synth floorplan grid-spacing gplace scan early floorplan-targets"
echo
passed=0
failed=0
for name in $steps; do
    if grep -q "^PASS" "$logs/$name.result" 2>/dev/null; then
        passed=$((passed + 1))
        cat "$logs/$name.result"
    else
        failed=$((failed + 1))
        cat "$logs/$name.result" 2>/dev/null || echo "FAIL $name (no result)"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
