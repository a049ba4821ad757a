#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

# Run one check, log it, and leave its verdict beside the log
check() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "ci: $name started"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo PASS > "build/ci/$name.status"
        echo "ci: $name PASS in $((SECONDS - start)) s"
    else
        echo FAIL > "build/ci/$name.status"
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

# Run the flows and the RTL checks side by side
# The flows' early sign-off checks need their placed databases, and the RTL
# checks need nothing that the flows build.
flow_checks() {
    check engine_flow make ci-engine
    check chip_flow make ci-chip PARTITION_VIEWS_FROM=placement
    check early_engine signoff_verdict "PARTIAL" signoff/dst_engine.toml --early build/dst_engine/3_place.odb
    check early_chip signoff_verdict "PARTIAL" signoff/ludlow.toml --early build/ludlow/3_place.odb
}
rtl_checks() {
    check model python3 model/test_model.py
    check unit_engine tests/unit/engine/run.sh
    check unit_datapath tests/unit/datapath/run.sh
    check unit_control tests/unit/control/run.sh
    check fourstate tests/fourstate/run.sh
    check signoff_bench signoff_verdict "PARTIAL" signoff/ludlow.toml --only lock,design,bench --out build/ci/signoff_bench
    check signoff_mutants signoff_verdict "PARTIAL" signoff/ludlow.toml --only mutants --out build/ci/signoff_mutants
    check signoff_engine_design signoff_verdict "PARTIAL" signoff/dst_engine.toml --only lock,design --out build/ci/signoff_engine_design
    check signoff_engine_mutants signoff_verdict "PARTIAL" signoff/dst_engine.toml --only mutants --out build/ci/signoff_engine_mutants
    check signoff_coverage signoff_verdict "PARTIAL" signoff/ludlow.toml --only coverage --out build/ci/signoff_coverage
    check signoff_engine_coverage signoff_verdict "PARTIAL" signoff/dst_engine.toml --only coverage --out build/ci/signoff_engine_coverage
}
names=(engine_flow chip_flow early_engine early_chip model unit_engine unit_datapath unit_control fourstate
    signoff_bench signoff_mutants signoff_engine_design signoff_engine_mutants signoff_coverage signoff_engine_coverage)

mkdir -p build/ci
rm -f build/ci/*.status
flow_checks &
rtl_checks &
wait

# Count the verdicts, and a check that left none as failed
passed=0
failed=0
failures=()
for name in "${names[@]}"; do
    if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
if [ $failed -gt 0 ]; then
    echo "ci: failed checks: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
