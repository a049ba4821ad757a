# ECO 1 design description

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.release) as handle:
        design = json.load(handle)

    # Point the RTL and the bench at the patched copy
    def patched(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{args.source}/{path}"
        return path

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["flow"]["config"] = args.config

    # Take the ECO's runs, which extend the release's twelve
    with open(args.runs) as handle:
        runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not runs:
        raise SystemExit(f"eco1 design: {args.runs} lists no bench run")
    design["bench"]["plusargs"] = runs

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco1 design: {args.out}, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
