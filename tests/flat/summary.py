#!/usr/bin/env python3
"""Flat timing summary and verdict."""

import argparse
import os
import sys

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
KINDS = ["setup", "hold", "recovery", "removal"]
COUNTS = ["sdc_warnings", "unannotated", "unannotated_partition", "unannotated_chip",
          "unannotated_bond", "unannotated_unloaded"]


def read_results(path):
    """Key, value lines of one session; None if the file is missing."""
    if not os.path.isfile(path):
        return None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                lines.append(words)
    return lines


def parse_timing(lines, label, reasons):
    faults = [" ".join(words[1:]) for words in lines if words[0] == "fault"]
    values = {words[0]: words[1:] for words in lines if words[0] not in ("fault", "path")}
    paths = [words[1:] for words in lines if words[0] == "path"]
    for fault in faults:
        reasons.append(f"{label}: {fault}")
    if values.get("complete") != ["1"]:
        reasons.append(f"{label}: results end early, the session did not finish")
        return None
    if faults and "setup_wns" not in values:
        return None
    parsed = {"paths": paths, "run": values.get("run", ["?"])[0]}
    try:
        for key in COUNTS:
            parsed[key] = int(values[key][0])
        for kind in KINDS:
            wns = values[f"{kind}_wns"][0]
            parsed[f"{kind}_wns"] = None if wns == "none" else float(wns)
            parsed[f"{kind}_tns"] = float(values[f"{kind}_tns"][0])
            parsed[f"{kind}_violators"] = int(values[f"{kind}_violators"][0])
        for path in paths:
            if path[0] not in KINDS or len(path) != 5:
                raise ValueError(" ".join(path))
            float(path[2])
    except (KeyError, IndexError, ValueError) as error:
        reasons.append(f"{label}: cannot parse the results ({error})")
        return None
    return parsed


def parse_clocks(lines, label, reasons):
    faults = [" ".join(words[1:]) for words in lines if words[0] == "fault"]
    for fault in faults:
        reasons.append(f"{label} clocks: {fault}")
    if not any(words[0] == "complete" and words[1:] == ["1"] for words in lines):
        reasons.append(f"{label} clocks: results end early, the session did not finish")
        return None
    rows = []
    try:
        for words in lines:
            if words[0] != "clock":
                continue
            if len(words) != 9:
                raise ValueError(" ".join(words))
            name, kind, level, count = words[1], words[2], words[3], int(words[4])
            figures = [None if word == "-" else float(word) for word in words[5:]]
            if count and None in figures:
                raise ValueError(" ".join(words))
            rows.append([name, f"{kind} {level}", count] + figures)
    except ValueError as error:
        reasons.append(f"{label} clocks: cannot parse the results ({error})")
        return None
    if not rows and not faults:
        reasons.append(f"{label} clocks: no clock measured")
    return rows


def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def write_summary(args, timing, clocks, reasons):
    out = []
    out.append("Flat timing of ludlow with dst_engine")
    out.append("")
    if args.run == "development":
        out.append(f"Development run on {args.chip}, without chip parasitics. Chip nets are")
        out.append("not judged for parasitics, and the chip's clock tree and slack are those")
        out.append("of that stage.")
    else:
        out.append(f"Final run on {args.chip} with {args.partition}, both levels extracted.")
    out.append("")
    out.append("Slack in ns, with the count of violating endpoints")
    header = ["session", "setup WNS", "TNS", "count", "hold WNS", "TNS", "count", "recovery", "removal"]
    out.append(f"{header[0]:12}" + "".join(f"{word:>11}" for word in header[1:]))
    for label, parsed in timing.items():
        if parsed is None:
            out.append(f"{label:12} no results")
            continue
        cells = []
        for kind in ("setup", "hold"):
            cells += [number(parsed[kind + "_wns"]), number(parsed[kind + "_tns"]), str(parsed[kind + "_violators"])]
        cells += [number(parsed["recovery_wns"]), number(parsed["removal_wns"])]
        out.append(f"{label:12}" + "".join(f"{cell:>11}" for cell in cells))
    out.append("")
    out.append("Drivers without parasitics")
    header = ["session", "judged", "partition", "chip", "bond pads", "no load"]
    out.append(f"{header[0]:12}" + "".join(f"{word:>11}" for word in header[1:]))
    for label, parsed in timing.items():
        if parsed is not None:
            cells = [parsed[key] for key in ("unannotated", "unannotated_partition", "unannotated_chip",
                                             "unannotated_bond", "unannotated_unloaded")]
            out.append(f"{label:12}" + "".join(f"{cell:>11}" for cell in cells))
    out.append("")
    out.append("Worst paths, slack in ns")
    for label, parsed in timing.items():
        if parsed is None:
            continue
        for kind in KINDS:
            rows = [path for path in parsed["paths"] if path[0] == kind]
            if not rows:
                continue
            out.append(f"{label} {kind}")
            for path in rows:
                out.append(f"  {path[1]} {float(path[2]):8.3f}  {path[3]} -> {path[4]}")
    out.append("")
    out.append("Clock insertion delay, late arrival of the rising edge, in ns")
    for label, rows in clocks.items():
        if rows is None:
            out.append(f"{label}: no results")
            continue
        out.append(f"{label}")
        out.append(f"  {'clock':10} {'pins':20} {'count':>6} {'least':>8} {'mean':>8} {'most':>8} {'skew':>8}")
        for row in rows:
            if row[2]:
                out.append(f"  {row[0]:10} {row[1]:20} {row[2]:>6} " +
                           " ".join(f"{number(value):>8}" for value in row[3:]))
    out.append("")
    if reasons:
        out.append("FLAT TIMING FAIL: " + "; ".join(reasons))
    else:
        out.append("FLAT TIMING PASS")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Collect the flat timing sessions into a summary.")
    parser.add_argument("--dir", default="build/flat")
    parser.add_argument("--run", choices=["final", "development"], required=True)
    parser.add_argument("--chip", required=True, help="chip database or netlist the run was made on")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reasons = []
    timing = {}
    clocks = {}
    for mode, corner in SESSIONS:
        label = f"{mode} {corner}"
        folder = os.path.join(args.dir, f"{mode}_{corner}")
        lines = read_results(os.path.join(folder, "results.txt"))
        if lines is None:
            reasons.append(f"{label}: no results")
            timing[label] = None
        else:
            timing[label] = parse_timing(lines, label, reasons)
            if timing[label] and timing[label]["run"] != args.run:
                reasons.append(f"{label}: results of a {timing[label]['run']} run")
        lines = read_results(os.path.join(folder, "clock_results.txt"))
        if lines is None:
            reasons.append(f"{label} clocks: no results")
            clocks[label] = None
        else:
            clocks[label] = parse_clocks(lines, label, reasons)
    if args.run == "development":
        reasons.insert(0, f"development run on {args.chip}, the chip's SPEF is missing")

    text = write_summary(args, timing, clocks, reasons)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text.rstrip().splitlines()[-1])
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
