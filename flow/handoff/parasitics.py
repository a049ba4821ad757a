#!/usr/bin/env python3
"""Sign-off parasitics for the hand-off."""

import argparse
import hashlib
import json
import pathlib
import shutil
import sys


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print(f"parasitics: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--database", required=True, help="the final database, as the run's inputs name it")
    parser.add_argument("--design", required=True)
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()

    for path in (args.report, args.database, args.spef):
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")

    # Take the parasitics only from a sign-off run on this very database
    inputs = json.loads(pathlib.Path(args.report).read_text()).get("inputs")
    if not isinstance(inputs, dict) or args.database not in inputs:
        fail(f"{args.report} names no input {args.database}")
    recorded = inputs[args.database]
    current = file_hash(args.database)
    if recorded != current:
        fail(f"sign-off read {args.database} at {recorded[:12]}, the database is now {current[:12]}: "
             f"run sign-off again")

    # Check the design name in the header
    design = None
    with open(args.spef) as handle:
        for _, line in zip(range(40), handle):
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
                break
    if design != args.design:
        fail(f"{args.spef} is for design {design}, not {args.design}")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    shutil.copyfile(args.spef, partial)
    partial.replace(out)
    print(f"parasitics: {out} from {args.spef}, sign-off database {current[:12]}")


if __name__ == "__main__":
    main()
