#!/usr/bin/env python3
"""Restate a Verilator SAIF file over the window in which it was dumped."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"saif window: {message}")
    sys.exit(1)


# Find the window's ends in the run's log, in ps
def window_from_log(log):
    opens = closes = None
    for line in log.read_text(errors="replace").splitlines():
        match = re.search(r"activity: window opens at (\d+) ps", line)
        if match:
            opens = int(match.group(1))
        match = re.search(r"activity: window closes at (\d+) ps", line)
        if match:
            closes = int(match.group(1))
    if opens is None or closes is None or closes <= opens:
        fail(f"no complete activity window in {log}")
    return opens, closes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True, help="log of the run that wrote the SAIF file")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.saif, args.log):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    opens, closes = window_from_log(args.log)
    window = closes - opens

    text = args.saif.read_text()
    if not re.search(r"\(TIMESCALE\s+1ps\)", text):
        fail("the SAIF timescale is not 1ps")

    # Verilator counts DURATION and T0 from time zero, but toggles and T1
    # only from the first dump, with one toggle for a bit that is 1 there.
    # The log gives the window's ends to the ns, the file to the ps.
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not duration or abs(int(duration.group(1)) - closes) >= 1000:
        fail(f"DURATION is not the window's end ({closes} ps), so the file's time base is not the one expected")
    text = text[:duration.start()] + f"(DURATION {window})" + text[duration.end():]

    nets = 0
    constant_high = 0
    bad = []

    def restate(match):
        nonlocal nets, constant_high
        name, high, toggles = match.group(1), int(match.group(3)), int(match.group(4))
        nets += 1
        if high > window:
            bad.append(name)
        if high == window and toggles == 1:
            toggles = 0
            constant_high += 1
        return f"({name} (T0 {window - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"

    pattern = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)")
    text = pattern.sub(restate, text)
    if nets == 0:
        fail(f"no net records in {args.saif}")
    if bad:
        fail(f"{len(bad)} nets are high for longer than the window, the first {bad[0]}")

    args.out.write_text(text)
    print(f"saif window: {nets} bits over {opens / 1e6:.3f} to {closes / 1e6:.3f} us "
          f"({window / 1e6:.3f} us), {constant_high} bits held high")


if __name__ == "__main__":
    main()
