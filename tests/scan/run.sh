#!/usr/bin/env bash
# Scan shift simulation on the final netlists

set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work_root="$root/build/scan"
limit="${SCAN_TIMEOUT:-3600}"
cells="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
sram="$cells/sg13g2_sram/verilog"
engine_netlist="${SCAN_ENGINE_NETLIST:-$root/build/dst_engine/6_eco.v}"
engine_chains="${SCAN_ENGINE_CHAINS:-$root/build/dst_engine/scan_chains.txt}"
chip_netlist="${SCAN_CHIP_NETLIST:-$root/build/ludlow/6_eco.v}"
chip_chains="${SCAN_CHIP_CHAINS:-$root/build/ludlow/scan_chains.txt}"

fail() {
    echo "SCAN SHIFT FAIL: $1"
    exit 1
}

level="${1:-}"
mode="${2:-}"
case "$level $mode" in
    "partition " | "chip " | "partition --fault" | "chip --fault") ;;
    *) fail "usage: run.sh partition | chip [--fault]" ;;
esac

kit=(
    "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# Build and run the bench on one set of inputs
# Arguments: run name, partition netlist and chains, then for the chip its netlist and chains.
# Returns 1 when the bench fails and 2 when anything else does, with the reason in $reason.
shift_run() {
    local name=$1
    local netlist=$2
    local chains=$3
    local top_netlist=${4:-}
    local top_chains=${5:-}
    local work="$work_root/$name"
    local sources=("$here/scan_shift_tb.sv")
    local defines=(-DFUNCTIONAL)
    local tables=(--partition-netlist "$netlist" --partition-chains "$chains")
    local inputs=("$netlist" "$chains")
    reason=""
    rm -rf "$work"
    mkdir -p "$work"

    # Add the chip, its pads and the PLL model, and the partition unless the chip holds it
    # Bond pads are cover cells without a model, so the chain tables write an empty one.
    if [ -n "$top_netlist" ]; then
        defines+=(-DCHIP_LEVEL)
        tables+=(--level chip --chip-netlist "$top_netlist" --chip-chains "$top_chains" --physical-cell bondpad_70x70)
        inputs+=("$top_netlist" "$top_chains" "$root/views/pll/pll_model.sv")
        sources+=("$top_netlist" "$work/physical_cells.v")
        if ! grep -q '^ *module dst_engine\b' "$top_netlist" 2>/dev/null; then
            sources+=("$netlist")
        fi
        sources+=("$root/views/pll/pll_model.sv" "$cells/sg13g2_io/verilog/sg13g2_io.v")
    else
        tables+=(--level partition)
        sources+=("$netlist")
    fi

    # Check that every input is there
    for file in "${inputs[@]}"; do
        if [ ! -s "$file" ]; then
            reason="$file is missing or empty"
            return 2
        fi
    done

    # Write the chain tables
    echo "scan: $name: chain tables"
    if ! python3 "$here/make_bench.py" "${tables[@]}" --cells "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        --out "$work"; then
        reason="chain tables for $name, see the lines above"
        return 2
    fi

    # Build with specify paths on, so that the clock-to-output annotation takes effect
    echo "scan: $name: building with $(iverilog -V 2>/dev/null | head -n 1)"
    local start=$SECONDS
    if ! iverilog -g2012 -gspecify "${defines[@]}" -s scan_shift_tb -I "$work" -o "$work/scan.vvp" \
        "${sources[@]}" "${kit[@]}" > "$work/build.log" 2>&1; then
        grep -v 'sorry: ifnone\|sorry: constant selects\|Timing checks are not supported' "$work/build.log" | tail -n 30
        reason="build of $name, see $work/build.log"
        return 2
    fi
    echo "scan: $name: built in $((SECONDS - start)) s"

    # Run under a watchdog
    start=$SECONDS
    echo "scan: $name: running"
    timeout "$limit" vvp -n "$work/scan.vvp" 2>&1 | grep --line-buffered -v 'finish called' | tee "$work/run.log"
    local status=${PIPESTATUS[0]}
    echo "scan: $name: ran in $((SECONDS - start)) s"
    local verdict
    verdict="$(grep '^SCAN BENCH ' "$work/run.log" | tail -n 1)"
    local simulator
    simulator="$(grep -E -m 1 'SDF ERROR|SDF WARNING|VVP error|internal error|^Error|: error' "$work/run.log")"
    if [ "$status" -eq 124 ]; then
        reason="$name: watchdog after $limit s"
    elif [ "$status" -ne 0 ]; then
        reason="$name: simulator exit status $status"
    elif [ -n "$simulator" ]; then
        reason="$name: simulator reported '$simulator'"
    elif [ -z "$verdict" ]; then
        reason="$name: no verdict from the bench"
    elif [ "$verdict" != "SCAN BENCH PASS" ]; then
        reason="$name: ${verdict#SCAN BENCH FAIL: }"
        return 1
    else
        return 0
    fi
    return 2
}

# Judge a run on a bad input, which only the bench's own failure passes
missed=()
expect_failure() {
    local fault=$1
    shift
    shift_run "fault_$fault" "$@"
    case $? in
        0)
            missed+=("$fault")
            echo "scan: fault $fault was not caught"
            ;;
        1) echo "scan: fault $fault caught: $reason" ;;
        *) fail "$reason" ;;
    esac
}

# Run the real inputs
if [ -z "$mode" ]; then
    if [ "$level" = chip ]; then
        shift_run chip "$engine_netlist" "$engine_chains" "$chip_netlist" "$chip_chains" || fail "$reason"
    else
        shift_run partition "$engine_netlist" "$engine_chains" || fail "$reason"
    fi
    echo "SCAN SHIFT PASS"
    exit 0
fi

# Write the bad inputs
faults="$work_root/faults_$level"
rm -rf "$faults"
mkdir -p "$faults"
for file in "$engine_netlist" "$engine_chains"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
if [ "$level" = partition ]; then
    python3 "$here/make_faults.py" swap --chains "$engine_chains" --chain 1 --position 400 \
        --out "$faults/swap" || fail "could not write the swapped chain list"
    python3 "$here/make_faults.py" bypass --netlist "$engine_netlist" --chains "$engine_chains" --chain 2 \
        --position 300 --out "$faults/bypass" || fail "could not write the netlist with a lost link"
    expect_failure swap "$engine_netlist" "$faults/swap/scan_chains.txt"
    expect_failure bypass "$faults/bypass/6_final.v" "$faults/bypass/scan_chains.txt"
else
    for file in "$chip_netlist" "$chip_chains"; do
        [ -s "$file" ] || fail "$file is missing or empty"
    done
    python3 "$here/make_faults.py" swap --chains "$chip_chains" --chain 0 --position 1 \
        --out "$faults/chip_swap" || fail "could not write the swapped chain list"
    python3 "$here/make_faults.py" pll --netlist "$chip_netlist" --out "$faults/pll" \
        || fail "could not write the netlist with the PLL reset tied low"
    expect_failure chip_swap "$engine_netlist" "$engine_chains" "$chip_netlist" "$faults/chip_swap/scan_chains.txt"
    expect_failure pll "$engine_netlist" "$engine_chains" "$faults/pll/6_final.v" "$chip_chains"
fi
[ ${#missed[@]} -eq 0 ] || fail "bad inputs passed: ${missed[*]}"
echo "SCAN SHIFT PASS"
