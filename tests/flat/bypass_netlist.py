#!/usr/bin/env python3
"""Partition netlist with one buffer cell bypassed."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Remove a buffer cell and join its output net to its input net.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True, help="instance name inside the partition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.readlines()

    # Find the cell's statement and its two nets
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[1] == args.cell and words[0].startswith("sg13g2_"):
            start = index
            break
    if start is None:
        print(f"bypass: FAIL, no cell {args.cell} in {args.netlist}")
        return 1
    end = start
    while not lines[end].rstrip().endswith(";"):
        end += 1
    statement = "".join(lines[start:end + 1])
    # An escaped name runs from its backslash to the next space
    pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[\w$]+)\)", statement))
    if set(pins) != {"A", "X"}:
        print(f"bypass: FAIL, {args.cell} is not a buffer on two nets: {statement.strip()}")
        return 1
    source, sink = pins["A"], pins["X"]

    # Drop the cell and the sink's declaration, and rename the sink
    if sink.startswith("\\"):
        pattern = re.compile(re.escape(sink))
    else:
        pattern = re.compile(r"(?<![\w$\\])" + re.escape(sink) + r"(?![\w$\[])")
    kept = lines[:start] + lines[end + 1:]
    declarations = (["wire", sink + ";"], ["wire", sink.strip(), ";"])
    kept = [line for line in kept if line.split() not in declarations]
    if any(re.match(r"\s*(input|output|inout)\b", line) and pattern.search(line) for line in kept):
        print(f"bypass: FAIL, {sink} is a port")
        return 1
    kept = [pattern.sub(lambda match: source, line) for line in kept]
    with open(args.out, "w") as handle:
        handle.writelines(kept)
    print(f"bypass: {args.cell} removed, {sink} joined to {source}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
