#!/usr/bin/env bash
# Flat timing and clock report of ludlow with dst_engine

set -u
cd "$(dirname "$0")/../.."

flat=build/flat
run=final
# FLAT_CHIP_STAGE takes another final chip stage, such as an ECO's
chip_stage=${FLAT_CHIP_STAGE:-build/ludlow/6_eco}
chip_odb=$chip_stage.odb
chip_netlist=$chip_stage.v

# The partition's last stage is its ECO, from which the chip's views come
partition_stage=build/dst_engine/6_eco
partition_odb=$partition_stage.odb
partition_netlist=$partition_stage.v
faults=0
while [ $# -gt 0 ]; do
    case $1 in
        --development)
            run=development
            chip_odb=build/ludlow/3_place.odb
            if [ $# -gt 1 ] && [ "${2#--}" = "$2" ]; then
                chip_odb=$2
                shift
            fi
            chip_netlist=$flat/ludlow_development.v
            ;;
        --fault)
            faults=1
            ;;
        *)
            echo "usage: tests/flat/run.sh [--development [CHIP_ODB]] [--fault]"
            exit 2
            ;;
    esac
    shift
done
mkdir -p $flat/logs
summary=$flat/summary.txt

fail() {
    if [ $faults = 0 ]; then
        echo "FLAT TIMING FAIL: $*" > $summary
    fi
    echo "FLAT TIMING FAIL: $*"
    exit 1
}

# Corner capacitance scales, as the flow applies them
scale() {
    echo "source flow/common/platform.tcl; puts [lindex \$::corner_views($1) 2]" | tclsh
}

# Check the inputs
for path in $chip_odb $partition_odb $partition_netlist; do
    [ -s "$path" ] || fail "missing input $path"
done
if [ $run = final ]; then
    [ -s "$chip_netlist" ] || fail "missing input $chip_netlist"
fi
echo "flat: $run run, chip $chip_odb, partition $partition_odb"

# Netlist and nominal parasitics of each level, where the database is newer
prepare() {
    local log=$flat/logs/prepare_$1.log
    shift
    if ! env "$@" openroad -no_init -exit tests/flat/prepare.tcl > $log 2>&1; then
        tail -n 5 $log
        fail "could not prepare from $*, see $log"
    fi
    grep "^prepare:" $log
}
if [ $run = development ]; then
    prepare chip LEVEL_ODB=$chip_odb NETLIST_OUT=$chip_netlist
fi
# A SPEF is kept beside the name and time of the database it came from
extract() {
    local level=$1 odb=$2 spef=$3
    local source="$odb $(stat -c %Y $odb)"
    if [ -s $spef ] && [ "$(cat $spef.source 2>/dev/null)" = "$source" ]; then
        return
    fi
    prepare $level LEVEL_ODB=$odb SPEF_OUT=$spef
    echo "$source" > $spef.source
}
partition_spef=$flat/dst_engine_nominal.spef
extract partition $partition_odb $partition_spef
chip_args=()
if [ $run = final ]; then
    chip_spef=$flat/ludlow_nominal.spef
    extract chip $chip_odb $chip_spef
    chip_args=(--chip $chip_spef)
fi

# Stitch both levels for each corner
slow_scale=$(scale slow)
fast_scale=$(scale fast)
[ -n "$slow_scale" ] && [ -n "$fast_scale" ] || fail "no capacitance scales in flow/common/platform.tcl"
python3 tests/flat/stitch_spef.py --partition $partition_spef "${chip_args[@]}" \
    --write $slow_scale $flat/flat_slow.spef --write $fast_scale $flat/flat_fast.spef \
    > $flat/logs/stitch.log 2>&1
status=$?
cat $flat/logs/stitch.log
[ $status -eq 0 ] || fail "the SPEFs could not be stitched, see $flat/logs/stitch.log"

# One session of a script; the environment names the mode, corner and inputs
session() {
    local script=$1 name=$2
    shift 2
    local log=$flat/logs/$name.log
    local start=$SECONDS
    env FLAT_DIR=$flat FLAT_RUN=$run CHIP_NETLIST=$chip_netlist PARTITION_NETLIST=$partition_netlist "$@" \
        openroad -no_init -exit $script > $log 2>&1
    local status=$?
    echo "flat: $name finished in $((SECONDS - start)) s, exit $status, $(grep -c '^flat: fault' $log) faults"
    return $status
}

# Two sessions at a time, of two threads each
all_sessions() {
    local script=$1 tag=$2
    for mode in func shift; do
        for corner in slow fast; do
            session $script ${tag}${mode}_$corner MODE=$mode CORNER=$corner &
        done
        wait
    done
}

# Inputs of a run, so that fault cases compare with results of the same inputs
# The databases may be rewritten by their flows during a run, so the stamp is
# taken from the netlists and SPEFs that the sessions read.
inputs=$(echo $run; md5sum $chip_netlist $partition_netlist $flat/flat_slow.spef $flat/flat_fast.spef)

check() {
    rm -f $flat/{func,shift}_{slow,fast}/*results.txt $flat/inputs.txt
    echo "flat: timing sessions"
    all_sessions flow/check/flat_timing.tcl ""
    echo "flat: clock sessions"
    all_sessions flow/check/clock_report.tcl clocks_
    echo "$inputs" > $flat/inputs.txt
    python3 tests/flat/summary.py --dir $flat --run $run --chip $chip_odb --partition $partition_odb --out $summary
}

if [ $faults = 0 ]; then
    check
    exit $?
fi

# Bad inputs, each made here and each to be caught by its own check
# A case passes when its session fails for the reason under test, measured
# against the good inputs, so a design that already fails still shows it.
fault_dir=$flat/faults
rm -rf $fault_dir
mkdir -p $fault_dir
value() {
    awk -v key=$2 '$1 == key {print $2; exit}' $1
}
if [ "$inputs" != "$(cat $flat/inputs.txt 2>/dev/null)" ]; then
    echo "flat: no results of these inputs to compare with, so the check runs first"
    check
fi
caught=0
missed=()
verdict() {
    local name=$1 ok=$2 detail=$3
    if [ $ok = 1 ]; then
        echo "fault $name: caught, $detail"
        caught=$((caught + 1))
    else
        echo "fault $name: MISSED, $detail"
        missed+=($name)
    fi
}
first_fault() {
    grep -m 1 "^fault" $1 | cut -c7-
}

# SPEF with one loaded partition net removed
net=$(grep -m 1 "^\*D_NET u_decode.u_engine/[A-Za-z0-9_]* " $flat/flat_slow.spef | cut -d' ' -f2)
awk -v net="$net" '$1 == "*D_NET" {skip = ($2 == net)} !skip {print} $1 == "*END" {skip = 0}' \
    $flat/flat_slow.spef > $fault_dir/spef_net.spef
session flow/check/flat_timing.tcl fault_spef_net MODE=func CORNER=slow \
    FLAT_SPEF=$fault_dir/spef_net.spef FLAT_OUT=$fault_dir/spef_net
before=$(value $flat/func_slow/results.txt unannotated)
after=$(value $fault_dir/spef_net/results.txt unannotated)
verdict spef_net $([ -n "$after" ] && [ "$after" -gt "$before" ] && echo 1 || echo 0) \
    "net $net removed, judged nets without parasitics $before -> ${after:-none}: $(first_fault $fault_dir/spef_net/results.txt)"

# SDC with a constraint that matches nothing
sdc=$fault_dir/ludlow_func.sdc
cp constraints/ludlow_func.sdc $sdc
echo 'set_false_path -hold -to [get_pins u_decode.u_stream.no_such_reg/D]' >> $sdc
session flow/check/flat_timing.tcl fault_sdc MODE=func CORNER=slow FLAT_SDC=$sdc FLAT_OUT=$fault_dir/sdc
after=$(value $fault_dir/sdc/results.txt sdc_warnings)
verdict sdc $([ -n "$after" ] && [ "$after" -gt 0 ] && echo 1 || echo 0) \
    "SDC warnings 0 -> ${after:-none}: $(first_fault $fault_dir/sdc/results.txt)"

# SDC naming a partition pin that no chip net reaches
sdc=$fault_dir/partition_pin/ludlow_func.sdc
mkdir -p $fault_dir/partition_pin
cp constraints/ludlow_func.sdc $sdc
echo 'set_false_path -hold -to [get_pins {u_decode.u_engine/no_such_port}]' >> $sdc
session flow/check/flat_timing.tcl fault_partition_pin MODE=func CORNER=slow FLAT_SDC=$sdc \
    FLAT_OUT=$fault_dir/partition_pin
detail=$(first_fault $fault_dir/partition_pin/results.txt)
verdict partition_pin $([[ $detail == *"no_such_port is on no chip net"* ]] && echo 1 || echo 0) "${detail:-no fault}"

# Partition netlist with a hold delay cell bypassed
session tests/flat/hold_probe.tcl fault_hold_probe MODE=func CORNER=fast FLAT_OUT=$fault_dir/hold
grep "^probe:" $flat/logs/fault_hold_probe.log
cell=$(value $fault_dir/hold/probe_results.txt cell)
if [ -n "$cell" ] &&
    python3 tests/flat/bypass_netlist.py --netlist $partition_netlist --cell $cell --out $fault_dir/hold/dst_engine.v &&
    python3 tests/flat/stitch_spef.py --partition $partition_spef "${chip_args[@]}" --bypass $cell \
        --write $fast_scale $fault_dir/hold/flat_fast.spef; then
    session flow/check/flat_timing.tcl fault_hold MODE=func CORNER=fast \
        PARTITION_NETLIST=$fault_dir/hold/dst_engine.v FLAT_SPEF=$fault_dir/hold/flat_fast.spef FLAT_OUT=$fault_dir/hold
    before=$(value $flat/func_fast/results.txt hold_violators)
    after=$(value $fault_dir/hold/results.txt hold_violators)
    verdict hold $([ -n "$after" ] && [ "$after" -gt "$before" ] && echo 1 || echo 0) \
        "$cell bypassed, hold violators at fast $before -> ${after:-none}"
else
    verdict hold 0 "no cell could be bypassed"
fi

# A missing input
session flow/check/flat_timing.tcl fault_missing MODE=func CORNER=slow \
    PARTITION_NETLIST=$fault_dir/missing/dst_engine.v FLAT_OUT=$fault_dir/missing
detail=$(first_fault $fault_dir/missing/results.txt)
verdict missing $([[ $detail == "missing input"* ]] && echo 1 || echo 0) "$detail"

# A clock that reaches no register
sdc=$fault_dir/clock/ludlow_func.sdc
mkdir -p $fault_dir/clock
cp constraints/ludlow_func.sdc $sdc
echo 'create_clock -name clk_stray -period 20.0 [get_ports SVALID]' >> $sdc
session flow/check/clock_report.tcl fault_clock MODE=func CORNER=slow FLAT_SDC=$sdc FLAT_OUT=$fault_dir/clock
detail=$(grep -m 1 "reaches no register" $fault_dir/clock/clock_results.txt | cut -c7-)
verdict clock $([ -n "$detail" ] && echo 1 || echo 0) "${detail:-no clock without registers found}"

# Results that cannot be parsed
for name in func_slow func_fast shift_slow shift_fast; do
    mkdir -p $fault_dir/parse/$name
    cp $flat/$name/*results.txt $fault_dir/parse/$name/
done
sed -i '/^hold_tns/s/ .*/ n\/a/' $fault_dir/parse/func_slow/results.txt
python3 tests/flat/summary.py --dir $fault_dir/parse --run $run --chip $chip_odb --partition $partition_odb \
    --out $fault_dir/parse/summary.txt > /dev/null
detail=$(grep -o "func slow: cannot parse[^;]*" $fault_dir/parse/summary.txt)
verdict parse $([ -n "$detail" ] && echo 1 || echo 0) "${detail:-the summary read hold_tns n/a}"

if [ ${#missed[@]} -eq 0 ]; then
    echo "FLAT TIMING FAULTS PASS: $caught of $caught caught"
else
    echo "FLAT TIMING FAULTS FAIL: missed ${missed[*]}"
    exit 1
fi
