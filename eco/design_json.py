#!/usr/bin/env python3
"""Writes a design description whose RTL and bench come from chosen copies of the sources.

usage: design_json.py BASE.json OUT.json --rtl DIR --tb DIR [--append ARGS]

BASE names its files under rtl/ and tb/, as design.json does. The RTL files are taken from DIR/rtl and the bench
files and model from DIR/tb, where DIR is the project's root (.) or a patched copy such as build/eco1/src.
--append adds plusargs to every run of the bench. OUT is rewritten only when its content changes.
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
    args = parser.parse_args()

    design = json.load(open(args.base))
    design["files"] = [moved(p, args.rtl, "rtl") for p in design["files"]]
    design["bench"]["files"] = [moved(p, args.tb, "tb") for p in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.tb, "tb")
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
