#!/usr/bin/env python3
"""Delay every cell_rise and cell_fall table of one pin: shift_pin_tables.py PIN PICOSECONDS < IN.lib > OUT.lib"""

import re
import sys

TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0, "10ns": 10000.0, "100ns": 100000.0}
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def shifted(match, shift):
    text = match.group(0)
    value = float(text) + shift
    if "e" in text.lower():
        return repr(value)
    decimals = len(text.split(".")[1]) if "." in text else 0
    return "%.*f" % (decimals, value)


def shift_strings(line, shift):
    # Only the quoted rows change, so the group name and any line continuation stay
    return re.sub(r'"[^"]*"', lambda row: NUMBER.sub(lambda match: shifted(match, shift), row.group(0)), line)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.splitlines()[0])
    pin = sys.argv[1]
    picoseconds = float(sys.argv[2])

    shift = None
    depth = 0
    pin_depth = None
    table_depth = None
    in_values = False
    tables = 0

    for line in sys.stdin:
        unit = re.match(r'\s*time_unit\s*:\s*"?(\w+)"?\s*;', line)
        if unit:
            if unit.group(1) not in TIME_UNITS:
                sys.exit("shift_pin_tables: time_unit %s is not understood" % unit.group(1))
            shift = picoseconds / TIME_UNITS[unit.group(1)]

        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
        if group and pin_depth is None and group.group(1) == "pin" and group.group(2) == pin:
            pin_depth = depth
        elif group and pin_depth is not None and table_depth is None and group.group(1) in ("cell_rise", "cell_fall"):
            table_depth = depth
            tables += 1

        if table_depth is not None and (in_values or re.match(r"\s*values\s*\(", line)):
            if shift is None:
                sys.exit("shift_pin_tables: no time_unit before the first table of %s" % pin)
            line = shift_strings(line, shift)
            in_values = not re.search(r"\)\s*;", line)

        depth += line.count("{") - line.count("}")
        if table_depth is not None and depth <= table_depth:
            table_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
        sys.stdout.write(line)

    if tables == 0:
        sys.exit("shift_pin_tables: pin %s has no cell_rise or cell_fall table" % pin)


if __name__ == "__main__":
    main()
