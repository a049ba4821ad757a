#!/usr/bin/env python3
"""Check and summarize one run of ir_drop.tcl."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")


def fail(message):
    print(f"ir: {message}")
    sys.exit(1)


# Read the solver's report of each net
def reports(log):
    found = {}
    for block in re.split(r"#+ IR report #+", log)[1:]:
        fields = dict(re.findall(r"^(Net|Total power|Supply voltage|Worstcase voltage|Worstcase IR drop|"
                                 r"Percentage drop)\s*:\s*(\S+)", block, flags=re.M))
        if "Net" in fields:
            found[fields["Net"]] = fields
    return found


def value(fields, key, net):
    try:
        number = float(fields[key])
    except (KeyError, ValueError):
        fail(f"{net}: no readable '{key}' in the solver's report")
    if not math.isfinite(number):
        fail(f"{net}: '{key}' is {fields[key]}")
    return number


# Worst drop at one instance's supply pins, from the solver's voltage file
def instance_drop(path, instance, supply, net):
    if not path.is_file():
        fail(f"{net}: no voltage file {path}")
    worst = None
    with path.open() as handle:
        for row in csv.DictReader(handle):
            if row["Instance"] != instance:
                continue
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        fail(f"{net}: {instance} has no supply pin on the grid")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-percent", type=float, required=True)
    parser.add_argument("--partition", required=True, help="the partition's instance")
    parser.add_argument("--partition-mw", type=float, required=True)
    parser.add_argument("--partition-drop-percent", type=float, required=True,
                        help="the partition's own drop at its sign-off power")
    parser.add_argument("--partition-signoff-mw", type=float, required=True)
    parser.add_argument("--expected-mw", type=float, required=True,
                        help="the power estimate's total on the core supply")
    args = parser.parse_args()

    log = (args.work / "openroad.log").read_text(errors="replace")
    found = reports(log)
    # The partition's own drop scales with its current
    own = args.partition_drop_percent * args.partition_mw / args.partition_signoff_mw
    total_limit = args.limit_percent + 1.0

    # The solver reports three digits
    print(f"ir: {'net':4s} {'grid power':>11s} {'worst drop':>10s} {'':>6s} {'at partition':>13s} "
          f"{'with its own':>13s}")
    worst = {}
    over = []
    for net in NETS:
        if net not in found:
            fail(f"no solver report for {net}")
        fields = found[net]
        power = value(fields, "Total power", net)
        drop = value(fields, "Worstcase IR drop", net)
        if abs(power * 1e3 - args.expected_mw) > 0.02 * args.expected_mw:
            fail(f"{net}: the grid draws {power * 1e3:.3f} mW, the power estimate gives {args.expected_mw:.3f} mW")
        percent = 100.0 * drop / args.supply
        at_partition = instance_drop(args.work / f"{net}.voltages.csv", args.partition, args.supply, net)
        combined = 100.0 * at_partition / args.supply + own
        print(f"ir: {net:4s} {power * 1e3:8.1f} mW {drop * 1e3:7.1f} mV {percent:5.2f}% "
              f"{at_partition * 1e3:10.2f} mV {combined:12.2f}%")
        worst[net] = (drop, percent, combined)
        if percent > args.limit_percent:
            over.append(f"{net} drops {percent:.2f}%, above the limit of {args.limit_percent}%")
        if combined > total_limit:
            over.append(f"{net} with the partition's own drop reaches {combined:.2f}%, above the limit of "
                        f"{total_limit}%")
    print(f"ir: the partition's own drop taken as {own:.4f}% ({args.partition_drop_percent}% at "
          f"{args.partition_signoff_mw} mW, scaled to {args.partition_mw:.3f} mW)")
    if over:
        fail("; ".join(over))

    net = max(worst, key=lambda name: worst[name][1])
    drop, percent, _ = worst[net]
    combined = max(values[2] for values in worst.values())
    print(f"worst {net} {drop * 1e3:.1f} mV ({percent:.2f}%) against {args.limit_percent}% "
          f"at typ_1p20V_25C, {combined:.2f}% with the partition's own drop (estimate)")


if __name__ == "__main__":
    main()
