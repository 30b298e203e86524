#!/usr/bin/env python3
# ============================================================================
# design_files.py : file lists and bench runs from a design JSON
# ============================================================================

import argparse
import json
import sys


def is_model(path):
    return ("/" + path).find("/rtl/models/") >= 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("field", choices=["rtl", "models", "bench", "bench_top", "runs", "period_ns", "timescale"])
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}

    # Models of macros are for simulation only; synthesis takes the
    # macro from its Liberty view.
    if args.field == "rtl":
        words = [path for path in design["files"] if not is_model(path)]
    elif args.field == "models":
        words = [path for path in design["files"] if is_model(path)]
    elif args.field == "bench":
        words = bench.get("files", [])
    elif args.field == "bench_top":
        words = [bench["top"]]
    elif args.field == "runs":
        words = [plusargs.replace(" ", ",") for plusargs in bench.get("plusargs", [])]
    elif args.field == "timescale":
        words = [bench.get("timescale") or "1ns/1ps"]
    else:
        words = [str(design["clocks"][0]["period_ns"])]

    sys.stdout.write(" ".join(words) + "\n")


if __name__ == "__main__":
    main()
