#!/usr/bin/env bash
# The checks that CI runs on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
    fi
    grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF ' "$out/$name.log" | sed 's/^/    /' || true
}

# Function at each level
step lock signoff lock
step top_function signoff run signoff/tcm_top.toml --only lock,design,bench,coverage --out "$out/signoff/top_function"
step part_function signoff run signoff/tcm_part.toml --only lock,design,bench,coverage --out "$out/signoff/part_function"
step top_mutants signoff run signoff/tcm_top.toml -j 12 --only mutants --out "$out/signoff/top_mutants"
step part_mutants signoff run signoff/tcm_part.toml -j 12 --only mutants --out "$out/signoff/part_mutants"

# Flow through placement of the partition, and the top's netlist
step flow make ci-flow NUM_CORES=8
step part_early signoff run signoff/tcm_part.toml --early build/flow/tcm_part/results/asap7/tcm_part/base/3_place.odb --out "$out/signoff/part_early"
step top_early signoff run signoff/tcm_top.toml --early build/flow/tcm_top/results/asap7/tcm_top/base/1_2_yosys.v --out "$out/signoff/top_early"

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
