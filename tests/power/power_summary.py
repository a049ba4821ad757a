#!/usr/bin/env python3
"""Check and summarize one run of power.tcl."""

import argparse
import math
import re
import sys
from pathlib import Path

PARTS = {
    "chip_cells": "chip standard cells",
    "chip_srams": "chip SRAMs (ring, bit buffer)",
    "pads": "pads",
    "pll": "PLL (its AVDD view)",
    "partition_cells": "partition standard cells",
    "partition_srams": "partition SRAMs (banks, table)",
}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def number(text):
    value = float(text)
    if not math.isfinite(value) or value < 0:
        raise ValueError(text)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True, help="folder with sta.log and report_power.txt")
    parser.add_argument("--min-annotated", type=float, required=True, help="least share of annotated flop outputs")
    args = parser.parse_args()

    log = (args.work / "sta.log").read_text(errors="replace")
    report_file = args.work / "report_power.txt"
    report = report_file.read_text(errors="replace") if report_file.exists() else ""
    problems = []

    # Design groups from report_power
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, flags=re.M)
        try:
            groups[group] = [number(value) for value in match.groups()]
        except (AttributeError, ValueError):
            problems.append(f"report_power has no readable {group} line")

    # Parts of the chip
    parts = {}
    for name in PARTS:
        match = re.search(rf"^power: part {name} (\d+) (\S+) (\S+) (\S+) (\S+)$", log, flags=re.M)
        try:
            parts[name] = [int(match.group(1))] + [number(value) for value in match.groups()[1:]]
        except (AttributeError, ValueError):
            problems.append(f"no readable part {name}")

    # Pins by the origin of their activity
    origins = {name: int(count) for name, count in re.findall(r"^power: pins (\w+) (\d+)$", log, flags=re.M)}
    pins = origins.pop("total", 0)
    registers = re.search(r"^power: register outputs (\d+) annotated (\d+)$", log, flags=re.M)
    if not pins or sum(origins.values()) != pins:
        problems.append("the pin counts do not add up")
    if not registers or int(registers.group(1)) == 0:
        problems.append("no flop outputs counted")

    # The parts must add up to the design's total
    if not problems:
        total = groups["Total"][3]
        summed = sum(values[4] for values in parts.values())
        if total <= 0 or abs(summed - total) > 1e-3 * total:
            problems.append(f"the parts add up to {summed * 1e3:.3f} mW, report_power gives {total * 1e3:.3f} mW")
    if problems:
        print("power: " + "; ".join(problems))
        sys.exit(1)

    # Print the breakdown in mW
    print(f"power: {'part':32s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    for name, label in PARTS.items():
        count, internal, switching, leakage, part_total = parts[name]
        print(f"power: {label:32s} {count:6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
              f"{leakage * 1e3:9.3f} {part_total * 1e3:9.3f}")
    internal, switching, leakage, total = groups["Total"]
    print(f"power: {'total':32s} {'':6s} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
          f"{leakage * 1e3:9.3f} {total * 1e3:9.3f}")
    srams = parts["chip_srams"][4] + parts["partition_srams"][4]
    partition = parts["partition_cells"][4] + parts["partition_srams"][4]
    core = total - parts["pads"][4] - parts["pll"][4]
    print(f"power: SRAMs {srams * 1e3:.3f} mW, partition {partition * 1e3:.3f} mW, "
          f"all but pads and PLL {core * 1e3:.3f} mW")

    # Share of the activity that came from the simulation
    annotated = origins.get("saif", 0)
    print(f"power: pins {pins}: " + ", ".join(f"{name} {count}" for name, count in sorted(origins.items())))
    flops, flops_annotated = int(registers.group(1)), int(registers.group(2))
    share = 100.0 * flops_annotated / flops
    print(f"power: pins annotated from the simulation {100.0 * annotated / pins:.1f}%, "
          f"flop outputs {flops_annotated} of {flops} ({share:.2f}%)")

    summary = {
        "total_mw": total * 1e3,
        "internal_mw": internal * 1e3,
        "switching_mw": switching * 1e3,
        "leakage_mw": leakage * 1e3,
        "srams_mw": srams * 1e3,
        "partition_mw": partition * 1e3,
        "core_mw": core * 1e3,
        "pins_annotated_percent": 100.0 * annotated / pins,
        "flops_annotated_percent": share,
    }
    for name in PARTS:
        summary[name + "_mw"] = parts[name][4] * 1e3
    (args.work / "summary.txt").write_text("".join(f"{key} {value:.6f}\n" for key, value in summary.items()))

    if share < args.min_annotated:
        print(f"power: only {share:.1f}% of the flop outputs have activity from the simulation, "
              f"{args.min_annotated:.0f}% needed")
        sys.exit(1)


if __name__ == "__main__":
    main()
