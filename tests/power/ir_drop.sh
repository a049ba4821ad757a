#!/usr/bin/env bash
# Static IR-drop estimate of the chip's core grid

set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work_root="$root/build/power/ir_drop"
limit="${POWER_TIMEOUT:-1800}"
export IR_THREADS="${POWER_THREADS:-4}"
export IR_CHIP_ODB="$(realpath -ms "${POWER_CHIP_ODB:-$root/build/ludlow/6_eco.odb}")"
export IR_CHIP_SPEF="$(realpath -ms "${POWER_CHIP_SPEF:-$root/build/ludlow/6_eco.spef}")"
export IR_SCOPE="activity_window/bench/dut"
activity="$(realpath -ms "${POWER_ACTIVITY:-$root/build/power/gatesim/activity.saif}")"
power_summary="$(realpath -ms "${POWER_SUMMARY:-$root/build/power/power/summary.txt}")"
partition_views="${POWER_PARTITION_VIEWS:-$root/build/dst_engine}"
export PARTITION_LEF="$(realpath -ms "$partition_views/dst_engine.lef")"
export PARTITION_LIB_STEM="$(realpath -ms "$partition_views/dst_engine_")"

# The chip's share of the static drop, and the partition's own drop from
# its sign-off run (the partition's backend run record) at its power there
limit_percent=2.0
partition_drop_percent=0.037
partition_signoff_mw=31.2

fail() {
    echo "IR DROP ESTIMATE FAIL: $1"
    exit 1
}

mode="${1:-}"
case "$mode" in
    "" | --fault) ;;
    *) fail "usage: ir_drop.sh [--fault]" ;;
esac

# Solve the grid for one partition power
# Arguments: run name, partition power in mW. Returns 1 with the reason in
# $reason when the run fails, and sets $verdict otherwise.
solve() {
    local name=$1
    local partition_mw=$2
    work="$work_root/$name"
    reason=""
    rm -rf "$work"
    mkdir -p "$work"

    for file in "$IR_CHIP_ODB" "$IR_CHIP_SPEF" "$activity" "$PARTITION_LEF" "${PARTITION_LIB_STEM}typ.lib"; do
        if [ ! -s "$file" ]; then
            reason="$file is missing or empty"
            return 1
        fi
    done

    echo "ir: $name: $(openroad -version 2>/dev/null | head -n 1) on $IR_CHIP_ODB"
    local start=$SECONDS
    (cd "$root" && IR_OUT="$work" IR_ACTIVITY="$activity" IR_PARTITION_MW="$partition_mw" \
        timeout "$limit" openroad -no_init -exit "$here/ir_drop.tcl") > "$work/openroad.log" 2>&1
    local status=$?
    grep '^ir: \|IR report\|Net  \|Total power\|Supply voltage\|Worstcase\|Average IR\|Percentage' "$work/openroad.log"
    echo "ir: $name: OpenROAD ran in $((SECONDS - start)) s"
    if [ "$status" -eq 124 ]; then
        reason="OpenROAD watchdog after $limit s"
        return 1
    elif [ "$status" -ne 0 ] || grep -q '^\[ERROR' "$work/openroad.log"; then
        reason="OpenROAD failed: $(grep -m 1 '^\[ERROR\|^Error' "$work/openroad.log")"
        return 1
    elif ! grep -q '^ir: done' "$work/openroad.log"; then
        reason="OpenROAD stopped early, see $work/openroad.log"
        return 1
    fi
    if grep -q '^\[WARNING PSM' "$work/openroad.log"; then
        echo "ir: $name: grid warnings:"
        grep '^\[WARNING PSM' "$work/openroad.log" | sort | uniq -c | sort -rn | head -n 5
    fi

    if ! verdict="$(python3 "$here/ir_summary.py" --work "$work" --supply 1.2 --limit-percent "$limit_percent" \
        --partition "$(grep -m 1 '^ir: partition' "$work/openroad.log" | awk '{print $3}')" \
        --partition-mw "$partition_mw" --partition-drop-percent "$partition_drop_percent" \
        --partition-signoff-mw "$partition_signoff_mw" --expected-mw "$expected_mw")"; then
        echo "$verdict"
        reason="$(echo "$verdict" | tail -n 1 | sed 's/^ir: //')"
        return 1
    fi
    echo "$verdict"
    verdict="$(echo "$verdict" | tail -n 1)"
    return 0
}

# Take the partition's power from the power estimate
[ -s "$power_summary" ] || fail "$power_summary is missing or empty; run power.sh first"
partition_mw="$(awk '$1 == "partition_mw" {print $2}' "$power_summary")"
core_mw="$(awk '$1 == "total_mw" {total = $2} $1 == "pll_mw" {pll = $2} END {if (total != "") print total - pll}' \
    "$power_summary")"
[ -n "$partition_mw" ] && [ -n "$core_mw" ] || fail "no partition or total power in $power_summary"

# A bad input: the partition drawing four times its power must break the limit
if [ "$mode" = --fault ]; then
    heavy="$(awk -v power="$partition_mw" 'BEGIN {printf "%.3f", power * 4}')"
    expected_mw="$(awk -v core="$core_mw" -v power="$partition_mw" 'BEGIN {printf "%.3f", core + 3 * power}')"
    if solve fault_heavy "$heavy"; then
        fail "the grid holds the limit with the partition at $heavy mW"
    fi
    case "$reason" in
        *"above the limit"*) echo "ir: fault caught: $reason" ;;
        *) fail "fault run: $reason" ;;
    esac
    echo "IR DROP ESTIMATE PASS: the partition at four times its power breaks the limit"
    exit 0
fi

expected_mw="$core_mw"
solve run "$partition_mw" || fail "$reason"
echo "IR DROP ESTIMATE PASS: $verdict"
