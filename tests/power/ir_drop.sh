#!/usr/bin/env bash
# Static IR-drop estimate of the chip's core grid and analog supply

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

partition_report="$(realpath -ms "${POWER_PARTITION_SIGNOFF:-$root/build/signoff/dst_engine/report.json}")"

# The chip's share of the static drop
limit_percent=2.0

# The analog path from the pads to the PLL is the chip's alone, so it
# takes the whole 3% at the PLL data sheet's current
analog_limit_percent=3.0
pll_current_ma=5.0
supply=1.2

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
# Arguments: run name, partition power in mW, nets to solve. Returns 1 with
# the reason in $reason when the run fails, and sets $verdict otherwise.
solve() {
    local name=$1
    local partition_mw=$2
    local nets=$3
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

    echo "ir: $name: $(openroad -version 2>/dev/null | head -n 1) on $IR_CHIP_ODB, nets $nets"
    local start=$SECONDS
    (cd "$root" && IR_OUT="$work" IR_ACTIVITY="$activity" IR_PARTITION_MW="$partition_mw" IR_NETS="$nets" \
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

    if ! verdict="$(python3 "$here/ir_summary.py" --work "$work" --nets "$nets" --supply "$supply" \
        --limit-percent "$limit_percent" \
        --partition "$(grep -m 1 '^ir: partition' "$work/openroad.log" | awk '{print $3}')" \
        --partition-mw "$partition_mw" --partition-drop-percent "$partition_drop_percent" \
        --partition-signoff-mw "$partition_signoff_mw" --expected-mw "$expected_mw" \
        --analog-limit-percent "$analog_limit_percent" --pll u_pll --pll-mw "$pll_mw")"; then
        echo "$verdict"
        reason="$(echo "$verdict" | tail -n 1 | sed 's/^ir: //')"
        return 1
    fi
    echo "$verdict"
    verdict="$(echo "$verdict" | tail -n 1)"
    return 0
}

# Run one bad input and pass only on the failure expected of it
# Arguments: run name, partition power in mW, nets, expected reason, what
# the input is
expect_failure() {
    if solve "$1" "$2" "$3"; then
        fail "$1: the check passes with $5"
    fi
    case "$reason" in
        *"$4"*) echo "ir: fault caught: $reason" ;;
        *) fail "$1: $reason" ;;
    esac
}

# Read the partition's own drop and its power from its sign-off report
# Arguments: report path. Sets $partition_drop_percent and
# $partition_signoff_mw, or returns 1 with the reason in $reason.
read_partition_signoff() {
    local figures
    reason=""
    if [ ! -s "$1" ]; then
        reason="the partition's sign-off report $1 is missing or empty"
        return 1
    fi
    if ! figures="$(python3 - "$1" 2>&1 <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
checks = report.get("checks", {})
for check in ("ir", "power"):
    if checks.get(check, {}).get("status") != "pass":
        sys.exit(f"the {check} check of {sys.argv[1]} did not pass")
figures = report.get("figures", {})
missing = [name for name in ("ir_drop_pct", "power_mw") if not isinstance(figures.get(name), (int, float))]
if missing:
    sys.exit(f"{sys.argv[1]} has no figure {', '.join(missing)}")
print(figures["ir_drop_pct"], figures["power_mw"])
EOF
    )"; then
        reason="$(echo "$figures" | tail -n 1)"
        return 1
    fi
    read -r partition_drop_percent partition_signoff_mw <<< "$figures"
    echo "ir: partition's sign-off: drop ${partition_drop_percent}% at ${partition_signoff_mw} mW, from $1"
}

# Check that a missing partition report stops the estimate
if [ "$mode" = --fault ]; then
    if read_partition_signoff "$work_root/no_report.json"; then
        fail "the estimate reads a partition report that does not exist"
    fi
    echo "ir: fault caught: $reason"
fi
read_partition_signoff "$partition_report" || fail "$reason"

# Take the partition's power from the power estimate
[ -s "$power_summary" ] || fail "$power_summary is missing or empty; run power.sh first"
partition_mw="$(awk '$1 == "partition_mw" {print $2}' "$power_summary")"
core_mw="$(awk '$1 == "total_mw" {total = $2} $1 == "pll_mw" {pll = $2} END {if (total != "") print total - pll}' \
    "$power_summary")"
[ -n "$partition_mw" ] && [ -n "$core_mw" ] || fail "no partition or total power in $power_summary"

typical_pll_mw="$(awk -v current="$pll_current_ma" -v supply="$supply" 'BEGIN {printf "%.3f", current * supply}')"
pll_mw="$typical_pll_mw"

# Bad inputs: the partition at four times its power, the PLL at a thousand
# times its current (its Liberty's leakage taken in uW), and the AVDD path
# with its sources removed
if [ "$mode" = --fault ]; then
    heavy="$(awk -v power="$partition_mw" 'BEGIN {printf "%.3f", power * 4}')"
    expected_mw="$(awk -v core="$core_mw" -v power="$partition_mw" 'BEGIN {printf "%.3f", core + 3 * power}')"
    expect_failure fault_heavy "$heavy" "VDD VSS" "above the limit" "the partition at $heavy mW"
    expected_mw="$core_mw"

    pll_mw="$(awk -v power="$pll_mw" 'BEGIN {printf "%.3f", power * 1000}')"
    IR_PLL_MW="$pll_mw" expect_failure fault_pll "$partition_mw" "AVDD AVSS" "above the limit" \
        "the PLL at $pll_mw mW"
    pll_mw="$typical_pll_mw"

    IR_SKIP_PADS="pad_avdd_0 pad_avdd_1" expect_failure fault_unfed "$partition_mw" "AVDD" \
        "has 0 sg13g2_IOPadAnalog pads" "no source on AVDD"
    echo "IR DROP ESTIMATE PASS: the partition at four times its power and the PLL at a thousand times its" \
        "current break the limit, and AVDD without sources can't be solved"
    exit 0
fi

expected_mw="$core_mw"
solve run "$partition_mw" "VDD VSS AVDD AVSS" || fail "$reason"
echo "IR DROP ESTIMATE PASS: $verdict"
