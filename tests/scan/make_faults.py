#!/usr/bin/env python3
# Bad scan inputs for the bench's own check

import argparse
import os
import re
import shutil
import sys


def chain_lines(lines, chain):
    # Find the line of a chain's header and its count
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "chain" and fields[1] == str(chain):
            return number, int(fields[4])
    raise SystemExit(f"make_faults: chain {chain} not found")


def swap(args):
    # Swap two neighbouring flops in a copy of the chain list
    with open(args.chains) as handle:
        lines = handle.readlines()
    header, count = chain_lines(lines, args.chain)
    if not 0 <= args.position < count - 1:
        raise SystemExit(f"make_faults: position {args.position} is outside chain {args.chain}")
    first = header + 1 + args.position
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_chains.txt"), "w") as handle:
        handle.writelines(lines)
    print(f"make_faults: chain {args.chain} positions {args.position} and {args.position + 1} swapped "
          f"({lines[first + 1].strip()} and {lines[first].strip()})")


def bypass(args):
    # Feed a flop's scan input from its predecessor's scan input, so that one link is lost
    with open(args.chains) as handle:
        lines = handle.readlines()
    header, count = chain_lines(lines, args.chain)
    if not 1 <= args.position < count:
        raise SystemExit(f"make_faults: position {args.position} is outside chain {args.chain}")
    previous = lines[header + args.position].strip()
    target = lines[header + 1 + args.position].strip()
    with open(args.netlist) as handle:
        text = handle.read()

    def block(name):
        found = re.search(r"^\s*\w+\s+" + re.escape("\\" + name) + r"\s+\(", text, re.MULTILINE)
        if found is None:
            raise SystemExit(f"make_faults: instance {name} not found")
        return found.start(), text.find(");", found.start())

    start, end = block(previous)
    source = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    start, end = block(target)
    pin = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    if source is None or pin is None:
        raise SystemExit("make_faults: scan input pin not found")
    text = text[:start + pin.start(1)] + source.group(1) + text[start + pin.end(1):]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "6_final.v"), "w") as handle:
        handle.write(text)
    shutil.copy(args.chains, os.path.join(args.out, "scan_chains.txt"))
    print(f"make_faults: chain {args.chain} flop {args.position} ({target}) takes SCD from net {source.group(1)}, "
          f"the scan input of {previous}")


def tie_pll_reset(args):
    # Tie the PLL's reset input low in a copy of the chip netlist
    with open(args.netlist) as handle:
        text = handle.read()
    found = re.search(r"^\s*pll\s+u_pll\s*\(", text, re.MULTILINE)
    if found is None:
        raise SystemExit("make_faults: instance u_pll not found")
    end = text.find(");", found.start())
    pin = re.search(r"\.RESET\(([^()]*)\)", text[found.start():end])
    if pin is None:
        raise SystemExit("make_faults: u_pll has no RESET connection")
    start = found.start()
    text = text[:start + pin.start(1)] + "1'b0" + text[start + pin.end(1):]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "6_final.v"), "w") as handle:
        handle.write(text)
    print(f"make_faults: u_pll RESET tied low in place of net {pin.group(1)}")


def main():
    parser = argparse.ArgumentParser(description="Write bad scan inputs")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("swap", "bypass"):
        command = commands.add_parser(name)
        command.add_argument("--chains", required=True)
        command.add_argument("--chain", type=int, required=True)
        command.add_argument("--position", type=int, required=True)
        command.add_argument("--out", required=True)
        if name == "bypass":
            command.add_argument("--netlist", required=True)
    command = commands.add_parser("pll")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "swap":
        swap(args)
    elif args.command == "bypass":
        bypass(args)
    else:
        tie_pll_reset(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
