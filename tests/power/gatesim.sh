#!/usr/bin/env bash
# Gate-level simulation of the chip testbench

set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work_root="$root/build/power/gatesim"
chip_netlist="$(realpath -ms "${POWER_CHIP_NETLIST:-$root/build/ludlow/6_eco.v}")"
engine_netlist="$(realpath -ms "${POWER_ENGINE_NETLIST:-$root/build/dst_engine/6_eco.v}")"
seed="${POWER_SEED:-20250101}"
limit="${POWER_TIMEOUT:-1200}"
window_offset_us="${POWER_WINDOW_OFFSET_US:-10}"
window_length_us="${POWER_WINDOW_LENGTH_US:-1000}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
cell_liberty="${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
# GATESIM_BENCH and GATESIM_DESIGN take another testbench and its runs, such as an ECO's
bench_dir="$(realpath -ms "${GATESIM_BENCH:-$root/tb}")"
design="$(realpath -ms "${GATESIM_DESIGN:-$root/designs/ludlow.json}")"
workload="${GATESIM_WORKLOAD:-+test=workload +samples=1000 +line_map=531402}"

fail() {
    echo "GATE SIMULATION FAIL: $1"
    exit 1
}

mode="${1:-}"
case "$mode" in
    "" | --fault) ;;
    *) fail "usage: gatesim.sh [--fault]" ;;
esac

sram=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
)
bench=("$bench_dir/spi_host.sv" "$bench_dir/stream_source.sv" "$bench_dir/dsd_checker.sv" "$bench_dir/ludlow_tb.sv")

# Build one simulator from a chip netlist
# Arguments: folder, chip netlist, compile jobs, then any extra Verilator options.
build() {
    local dir=$1
    local netlist=$2
    local jobs=$3
    shift 3
    local start=$SECONDS
    if ! verilator --binary --timing -j "$jobs" +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module activity_window "$@" \
        -Mdir "$dir" -o simulator \
        "$netlist" "$engine_netlist" "$here/bench_models.v" "$models/pads.v" "$models/cells.v" \
        "$root/views/pll/pll_model.sv" "${sram[@]}" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "${bench[@]}" "$here/activity_window.sv" > "$dir.log" 2>&1; then
        grep -E '%Error' "$dir.log" | head -n 10
        return 1
    fi
    echo "gatesim: $(basename "$dir") built in $((SECONDS - start)) s"
}

# Run one bench test under a watchdog
# Arguments: run name, simulator, then plusargs. The bench's last verdict
# line decides, with the reason in $work/<name>.verdict.
run_test() {
    local name=$1
    local simulator=$2
    shift 2
    local log="$work/$name.log"
    local start=$SECONDS
    echo "gatesim: $name: running $*"
    (cd "$root" && timeout "$limit" stdbuf -oL "$simulator" "$@" +period_ns=44.288) > "$log" 2>&1
    local status=$?
    local verdict
    verdict="$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)"
    if [ "$status" -eq 124 ]; then
        verdict="watchdog after $limit s"
    elif [ "$status" -ne 0 ]; then
        verdict="simulator exit status $status"
    elif grep -q '%Error\|%Fatal' "$log"; then
        verdict="simulator reported '$(grep -m 1 '%Error\|%Fatal' "$log")'"
    elif [ -z "$verdict" ] && grep -q 'activity: window closes' "$log"; then
        verdict="window closed"
    elif [ -z "$verdict" ]; then
        verdict="no verdict from the bench"
    fi
    echo "$verdict" > "$work/$name.verdict"
    echo "gatesim: $name: $verdict ($((SECONDS - start)) s)"
}

# Check the inputs
for file in "$chip_netlist" "$engine_netlist" "$cell_liberty" "${sram[@]}" "${bench[@]}"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
work="$work_root/${mode#--}"
if [ -z "$mode" ]; then
    work="$work_root/run"
    rm -f "$work_root/activity.saif"
fi
rm -rf "$work"
mkdir -p "$work"
models="$work/models"
echo "gatesim: chip netlist $chip_netlist"
echo "gatesim: partition netlist $engine_netlist"

# Write the cell and pad models
python3 "$here/cell_models.py" --liberty "$cell_liberty" --pads "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    --own "$here/bench_models.v" --netlist "$chip_netlist" --netlist "$engine_netlist" \
    --models "$root/views/pll/pll_model.sv" "${sram[@]/#/--models=}" --out "$models" \
    || fail "no simulation model for every cell"

# A bad input: one DSD output flop with its D pin tied low
if [ "$mode" = --fault ]; then
    faulty="$work/6_eco_dsd4_tied.v"
    python3 - "$chip_netlist" "$faulty" <<'EOF' || fail "could not write the netlist with a tied DSD flop"
import re
import sys
text = open(sys.argv[1]).read()
pattern = r"(\\u_decode\.u_serializer\.dsd\[4\]_reg\s*\((?:[^;]*?))\.D\([^()]*\)"
text, count = re.subn(pattern, r"\1.D(1'b0)", text, count=1, flags=re.S)
if count != 1:
    sys.exit("no u_decode.u_serializer.dsd[4]_reg with a D pin")
open(sys.argv[2], "w").write(text)
print("gatesim: u_decode.u_serializer.dsd[4]_reg has D tied low in " + sys.argv[2])
EOF
    echo "gatesim: building with $(verilator --version)"
    build "$work/quick" "$faulty" 4 || fail "build of the faulty netlist, see $work/quick.log"
    run_test fault_zero "$work/quick/simulator" $workload +verilator+rand+reset+0
    verdict="$(cat "$work/fault_zero.verdict")"
    case "$verdict" in
        "BENCH FAIL"*)
            echo "gatesim: fault caught: $verdict"
            echo "GATE SIMULATION PASS: the tied DSD flop fails the bench"
            exit 0
            ;;
        "BENCH PASS") fail "the netlist with a tied DSD flop passes the bench" ;;
        *) fail "fault run: $verdict" ;;
    esac
fi

# Build a plain simulator for the verdicts and a traced one for the activity
# Tracing every cell pin keeps every net in the model, which makes the traced
# simulator several times slower, so it runs only up to the window's end.
echo "gatesim: building with $(verilator --version)"
build "$work/quick" "$chip_netlist" 2 &
quick_pid=$!
build "$work/traced" "$chip_netlist" 2 --trace-saif --trace-underscore &
traced_pid=$!
wait $quick_pid || fail "build of the simulator, see $work/quick.log"
wait $traced_pid || fail "build of the traced simulator, see $work/traced.log"

# Run every bench test from all-zero and from random flop and memory states
# The two workload runs take most of the time, so they start first.
tests=()
others=()
index=0
while IFS= read -r plusargs; do
    index=$((index + 1))
    name="$(printf '%02d_%s' "$index" "$(echo "$plusargs" | sed 's/+test=//; s/ +.*//')")"
    [ "$plusargs" = "$workload" ] && workload_name="$name"
    for start in "zero|+verilator+rand+reset+0" "seed_$seed|+verilator+rand+reset+2 +verilator+seed+$seed"; do
        entry="${name}_${start%%|*}|$plusargs ${start#*|}"
        if [ "$plusargs" = "$workload" ]; then
            tests+=("$entry")
        else
            others+=("$entry")
        fi
    done
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$design")
[ ${#tests[@]} -eq 2 ] || fail "$design has no '$workload' run"
tests+=("${others[@]}")
run_test activity "$work/traced/simulator" $workload +verilator+rand+reset+0 \
    +activity="$work/window.saif" +activity_offset_us="$window_offset_us" +activity_length_us="$window_length_us" &
running=0
for entry in "${tests[@]}"; do
    # shellcheck disable=SC2086
    run_test "${entry%%|*}" "$work/quick/simulator" ${entry#*|} &
    running=$((running + 1))
    if [ "$running" -ge 3 ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# Judge the runs
failed=()
for entry in "${tests[@]}"; do
    name="${entry%%|*}"
    verdict="$(cat "$work/$name.verdict" 2>/dev/null)"
    [ "$verdict" = "BENCH PASS" ] || failed+=("$name: ${verdict:-no verdict}")
done
grep -h '^FIGURE' "$work/${workload_name}_zero.log" | sed "s/^/gatesim: ${workload_name}_zero: /"

# Restate the activity over its window
closing="$(grep -m 1 'activity: window closes' "$work/activity.log")"
if [ -z "$closing" ]; then
    failed+=("activity: the window did not close ($(cat "$work/activity.verdict" 2>/dev/null))")
elif ! echo "$closing" | grep -q ', 0 errors$'; then
    failed+=("activity: the bench had errors in the window ($closing)")
elif ! python3 "$here/saif_window.py" --saif "$work/window.saif" --log "$work/activity.log" \
    --out "$work_root/activity.saif"; then
    failed+=("activity: the SAIF file could not be restated")
fi
if [ ${#failed[@]} -ne 0 ]; then
    rm -f "$work_root/activity.saif"
    fail "$(IFS=';'; echo "${failed[*]}")"
fi
echo "GATE SIMULATION PASS: all ${#tests[@]} bench runs pass (all-zero start and seed $seed), activity of" \
    "${window_length_us} us in $work_root/activity.saif"
