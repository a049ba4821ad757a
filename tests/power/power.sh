#!/usr/bin/env bash
# Chip power estimate from the gate-level workload's activity

set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work_root="$root/build/power/power"
limit="${POWER_TIMEOUT:-1800}"
min_annotated="${POWER_MIN_ANNOTATED:-90}"
scope="activity_window/bench/dut"
export POWER_CHIP_NETLIST="$(realpath -ms "${POWER_CHIP_NETLIST:-$root/build/ludlow/6_eco.v}")"
export POWER_ENGINE_NETLIST="$(realpath -ms "${POWER_ENGINE_NETLIST:-$root/build/dst_engine/6_eco.v}")"
export POWER_CHIP_SPEF="$(realpath -ms "${POWER_CHIP_SPEF:-$root/build/ludlow/6_eco.spef}")"
export POWER_ENGINE_SPEF="$(realpath -ms "${POWER_ENGINE_SPEF:-$root/build/dst_engine/6_eco.spef}")"
activity="$(realpath -ms "${POWER_ACTIVITY:-$root/build/power/gatesim/activity.saif}")"

fail() {
    echo "POWER ESTIMATE FAIL: $1"
    exit 1
}

mode="${1:-}"
case "$mode" in
    "" | --fault) ;;
    *) fail "usage: power.sh [--fault]" ;;
esac

# Estimate the power of one set of inputs
# Arguments: run name, activity file, SAIF scope. Returns 1 with the reason
# in $reason when the estimate fails, and writes $work/summary.txt otherwise.
estimate() {
    local name=$1
    local saif=$2
    local saif_scope=$3
    work="$work_root/$name"
    reason=""
    rm -rf "$work"
    mkdir -p "$work"

    # Check that every input is there
    for file in "$POWER_CHIP_NETLIST" "$POWER_ENGINE_NETLIST" "$POWER_CHIP_SPEF" "$POWER_ENGINE_SPEF" "$saif"; do
        if [ ! -s "$file" ]; then
            reason="$file is missing or empty"
            return 1
        fi
    done

    # Run OpenSTA under a watchdog
    echo "power: $name: OpenSTA $(sta -version | head -n 1) on $saif"
    local start=$SECONDS
    (cd "$root" && POWER_OUT="$work" POWER_ACTIVITY="$saif" POWER_SCOPE="$saif_scope" \
        timeout "$limit" sta -no_init -exit "$here/power.tcl") > "$work/sta.log" 2>&1
    local status=$?
    grep --line-buffered '^power: ' "$work/sta.log"
    echo "power: $name: OpenSTA ran in $((SECONDS - start)) s"
    if [ "$status" -eq 124 ]; then
        reason="OpenSTA watchdog after $limit s"
        return 1
    elif [ "$status" -ne 0 ] || grep -q '^Error' "$work/sta.log"; then
        reason="OpenSTA failed: $(grep -m 1 '^Error' "$work/sta.log")"
        return 1
    elif ! grep -q '^power: done' "$work/sta.log"; then
        reason="OpenSTA stopped early, see $work/sta.log"
        return 1
    fi
    local warnings
    warnings="$(grep '^Warning' "$work/sta.log" | grep -v 'Creating black box' | sort | uniq -c)"
    if [ -n "$warnings" ]; then
        echo "power: $name: warnings other than black boxes for physical cells:"
        echo "$warnings" | head -n 10
    fi

    # Parse and cross-check every section
    local summary
    summary="$(python3 "$here/power_summary.py" --work "$work" --min-annotated "$min_annotated")"
    local status=$?
    echo "$summary"
    if [ "$status" -ne 0 ]; then
        reason="$(echo "$summary" | tail -n 1 | sed 's/^power: //')"
        [ -n "$reason" ] || reason="no summary of $work/sta.log"
        return 1
    fi
    return 0
}

# Show that bad inputs fail
if [ "$mode" = --fault ]; then
    caught=0
    if estimate fault_missing "$work_root/no_such_activity.saif" "$scope"; then
        echo "power: a missing activity file passed"
    else
        echo "power: missing activity file caught: $reason"
        caught=$((caught + 1))
    fi
    if estimate fault_scope "$activity" "activity_window/bench/no_such_scope"; then
        echo "power: activity under the wrong scope passed"
    else
        echo "power: activity under the wrong scope caught: $reason"
        caught=$((caught + 1))
    fi
    [ "$caught" -eq 2 ] || fail "a bad input passed"
    echo "POWER ESTIMATE PASS: a missing activity file and activity under the wrong scope both fail"
    exit 0
fi

estimate run "$activity" "$scope" || fail "$reason"
cp "$work/summary.txt" "$work_root/summary.txt"
read -r total partition flops <<< "$(awk '$1 == "total_mw" {t = $2} $1 == "partition_mw" {p = $2}
    $1 == "flops_annotated_percent" {f = $2} END {printf "%.2f %.2f %.2f", t, p, f}' "$work/summary.txt")"
echo "POWER ESTIMATE PASS: ${total} mW at typ_1p20V_25C, partition ${partition} mW," \
    "${flops}% of flop outputs annotated (estimate)"
