#!/usr/bin/env bash
# landing checks: model, bench and mutants, antenna check cases, flow through global placement, early sign-off
set -u
cd "$(dirname "$0")/.."

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PYTHON_EXE=${PYTHON_EXE:-python3}

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL (last lines of $out/$name.log)"
        tail -n 30 "$out/$name.log" | sed 's/^/   | /'
    fi
}

signoff_verdict() {
    local log=$1
    shift
    signoff "$@" | tee "$log"
    tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# model
step model_selftest python3 model/test_model.py
step cases_current python3 model/gen_cases.py --check

# function
step signoff_function signoff_verdict "$out/signoff_function.txt" \
    run signoff/chubut_fhbb.toml --only lock,design,bench,mutants,coverage -j 8 --out "$out/signoff_function"

step fourstate scripts/fourstate.sh
step crossing scripts/crossing.sh
step antenna_selftest make antenna-selftest
step proofs make proofs

# flow through global placement
step flow_place make ci-flow
step floorplan_targets make check-floorplan
step signoff_early signoff_verdict "$out/signoff_early.txt" \
    run signoff/chubut_fhbb.toml --early build/flow/3_3_place_gp.odb -j 8 --out "$out/signoff_early"

if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
