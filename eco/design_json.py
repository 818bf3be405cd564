#!/usr/bin/env python3
"""Writes a design description whose RTL and bench come from chosen copies of the sources.

usage: design_json.py BASE.json OUT.json --rtl DIR --tb DIR [--append ARGS] [--clock PORT=NS ...]
                      [--flow-config FILE]

BASE names its files under rtl/ and tb/, as design.json does. The RTL files are taken from DIR/rtl and the bench
files and model from DIR/tb, where DIR is the project's root (.) or a patched copy such as build/eco1/src.
--append adds plusargs to every run of the bench. --clock sets a clock's period and target, as a speed grade does;
sign-off passes the first clock's period to every bench run as +period_ns. --flow-config names the flow
configuration. OUT is rewritten only when its content changes.
"""
import argparse
import json
import sys


def moved(path, prefix, root):
    if not path.startswith(root + "/"):
        sys.exit(f"design_json.py: {path} is not under {root}/")
    return path if prefix == "." else f"{prefix}/{path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("out")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--tb", required=True)
    parser.add_argument("--append")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--flow-config")
    args = parser.parse_args()

    design = json.load(open(args.base))
    design["files"] = [moved(p, args.rtl, "rtl") for p in design["files"]]
    design["bench"]["files"] = [moved(p, args.tb, "tb") for p in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.tb, "tb")
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"design_json.py: --clock {setting} names no single clock of {args.base}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    if args.append:
        design["bench"]["plusargs"] = [f"{run} {args.append}" for run in design["bench"]["plusargs"]]
    text = json.dumps(design, indent=2) + "\n"
    try:
        if open(args.out).read() == text:
            return
    except FileNotFoundError:
        pass
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
