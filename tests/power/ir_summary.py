#!/usr/bin/env python3
"""Check and summarize one run of ir_drop.tcl."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

CORE_NETS = ("VDD", "VSS")
ANALOG_NETS = ("AVDD", "AVSS")
GROUND_NETS = ("VSS", "AVSS")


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
            drop = voltage if net in GROUND_NETS else supply - voltage
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        fail(f"{net}: {instance} has no supply pin on the grid")
    return worst


# Power and worst drop of one net, which must carry current and drop under it
def solution(found, names, net):
    name = names.get(net)
    if name is None:
        fail(f"{net}: the run does not name its net")
    if name not in found:
        fail(f"no solver report for {net} (net {name})")
    power = value(found[name], "Total power", net)
    drop = value(found[name], "Worstcase IR drop", net)
    if power <= 0.0 or drop <= 0.0:
        fail(f"{net}: the solver reports {power:g} W and {drop:g} V of drop, which is no solution")
    return power, drop


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--nets", required=True, help="the nets solved, of VDD VSS AVDD AVSS")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-percent", type=float, required=True, help="the chip's share on VDD and VSS")
    parser.add_argument("--partition", required=True, help="the partition's instance")
    parser.add_argument("--partition-mw", type=float, required=True)
    parser.add_argument("--partition-drop-percent", type=float, required=True,
                        help="the partition's own drop at its sign-off power")
    parser.add_argument("--partition-signoff-mw", type=float, required=True)
    parser.add_argument("--expected-mw", type=float, required=True,
                        help="the power estimate's total on the core supply")
    parser.add_argument("--analog-limit-percent", type=float, required=True)
    parser.add_argument("--pll", required=True, help="the PLL's instance")
    parser.add_argument("--pll-mw", type=float, required=True, help="the PLL's supply current times the supply")
    args = parser.parse_args()

    nets = args.nets.split()
    unknown = [net for net in nets if net not in CORE_NETS + ANALOG_NETS]
    if not nets or unknown:
        fail(f"no such nets to check: '{args.nets}'")
    log = (args.work / "openroad.log").read_text(errors="replace")
    found = reports(log)
    names = {net: net for net in CORE_NETS}
    names.update(re.findall(r"^ir: analog (AVDD|AVSS) is net (\S+)", log, flags=re.M))
    over = []
    verdicts = []

    # Core grid, with the partition's own drop on top
    core = [net for net in CORE_NETS if net in nets]
    if core:
        # The partition's own drop scales with its current
        own = args.partition_drop_percent * args.partition_mw / args.partition_signoff_mw
        total_limit = args.limit_percent + 1.0

        # The solver reports three digits
        print(f"ir: {'net':4s} {'grid power':>11s} {'worst drop':>10s} {'':>6s} {'at partition':>13s} "
              f"{'with its own':>13s}")
        worst = {}
        for net in core:
            power, drop = solution(found, names, net)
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
        net = max(worst, key=lambda name: worst[name][1])
        drop, percent, _ = worst[net]
        combined = max(values[2] for values in worst.values())
        verdicts.append(f"worst {net} {drop * 1e3:.1f} mV ({percent:.2f}%) against {args.limit_percent}%, "
                        f"{combined:.2f}% with the partition's own drop")

    # Analog supply path from the pads to the PLL
    analog = [net for net in ANALOG_NETS if net in nets]
    if analog:
        current_ma = args.pll_mw / args.supply
        print(f"ir: {'net':4s} {'path power':>11s} {'current':>8s} {'worst drop':>11s} {'':>6s} {'at PLL':>10s}")
        worst = {}
        for net in analog:
            power, drop = solution(found, names, net)
            if abs(power * 1e3 - args.pll_mw) > 0.02 * args.pll_mw:
                fail(f"{net}: the path carries {power * 1e3:.3f} mW, the PLL draws {args.pll_mw:.3f} mW "
                     f"({current_ma:g} mA)")
            # The PLL's pin node sits one terminal link past the grid's worst node
            at_pll = instance_drop(args.work / f"{net}.voltages.csv", args.pll, args.supply, net)
            drop = max(drop, at_pll)
            percent = 100.0 * drop / args.supply
            print(f"ir: {net:4s} {power * 1e3:8.2f} mW {power * 1e3 / args.supply:5.2f} mA {drop * 1e3:8.3f} mV "
                  f"{percent:5.3f}% {at_pll * 1e3:7.3f} mV")
            worst[net] = (drop, percent)
            if percent > args.analog_limit_percent:
                over.append(f"{net} drops {percent:.2f}%, above the limit of {args.analog_limit_percent}%")
        each = ", ".join(f"{net} {drop * 1e3:.3f} mV ({percent:.3f}%)" for net, (drop, percent) in worst.items())
        verdicts.append(f"{each} against {args.analog_limit_percent}%")

    if over:
        fail("; ".join(over))
    print(f"{'; '.join(verdicts)} at typ_1p20V_25C (estimate)")


if __name__ == "__main__":
    main()
