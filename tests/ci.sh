#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one check, log it, and count it
check() {
    local name=$1
    shift
    local log=build/ci/$name.log
    mkdir -p build/ci
    echo "ci: $name started"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name PASS in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 30 "$log"
        echo "ci: $name FAIL in $((SECONDS - start)) s, see $log"
    fi
}

# A sign-off run passes only on its verdict line, never on its exit code alone
signoff_verdict() {
    local expect=$1
    shift
    signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF ($expect)"
}

check model python3 model/test_model.py
check unit_engine tests/unit/engine/run.sh
check unit_datapath tests/unit/datapath/run.sh
check unit_control tests/unit/control/run.sh
check fourstate tests/fourstate/run.sh
check engine_flow make ci-engine
check chip_flow make ci-chip
check signoff_bench signoff_verdict "PARTIAL" signoff/ludlow.toml --only lock,design,bench --out build/ci/signoff_bench
check signoff_mutants signoff_verdict "PARTIAL" signoff/ludlow.toml --only mutants --out build/ci/signoff_mutants
check signoff_engine_design signoff_verdict "PARTIAL" signoff/dst_engine.toml --only lock,design --out build/ci/signoff_engine_design
check signoff_engine_mutants signoff_verdict "PARTIAL" signoff/dst_engine.toml --only mutants --out build/ci/signoff_engine_mutants
check signoff_coverage signoff_verdict "PARTIAL" signoff/ludlow.toml --only coverage --out build/ci/signoff_coverage
check signoff_engine_coverage signoff_verdict "PARTIAL" signoff/dst_engine.toml --only coverage --out build/ci/signoff_engine_coverage
check early_engine signoff_verdict "PARTIAL" signoff/dst_engine.toml --early build/dst_engine/3_place.odb
check early_chip signoff_verdict "PARTIAL" signoff/ludlow.toml --early build/ludlow/3_place.odb

if [ $failed -gt 0 ]; then
    echo "ci: failed checks: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
