#!/usr/bin/env bash
# The project's test command: model, unit and top-level benches, sign-off's
# function checks, and the flow through global placement with its checks.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export PYTHONDONTWRITEBYTECODE=1
jobs=${TEST_JOBS:-8}

passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# A signoff run passes here when its verdict is PARTIAL, OPEN (every failure on
# the pending list) or PASS, which is when it exits 0.
signoff_only() {
    local out=$1
    shift
    signoff run signoff/callanish_rv.toml -j "$jobs" --out "build/signoff/$out" "$@"
}

mkdir -p build/signoff

step model make model-test
step units make unit-tests
step xcheck make xcheck
step function signoff_only function --only lock,design,bench,mutants
step synth make synth
step floorplan make floorplan
step gplace make gplace
step early signoff_only early --early build/callanish_rv/3_1_gplace.odb
step floorplan-targets make check-floorplan

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
