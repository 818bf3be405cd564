#!/usr/bin/env python3
"""Finish the block's timing model from write_timing_model: finish_timing_model.py RAW.lib MARGINS OUT.lib"""

import re
import sys

STROBES = ["tx_fwd_clk0", "tx_fwd_clk1", "tx_fwd_clk2", "tx_fwd_clk3"]
SOURCE = "core_clk"


class ModelError(Exception):
    pass


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ModelError("unbalanced group at offset %d" % start)


def timing_groups(text):
    return [(match.start(), group_end(text, match.start()))
            for match in re.finditer(r"^ *timing\(\) \{", text, re.M)]


def attribute(timing, name):
    match = re.search(r'^ *%s : "?([^";]+)"?;' % name, timing, re.M)
    return match.group(1) if match else None


def table(timing, name):
    match = re.search(r"^ *%s\(\w+\) \{.*?\}\n" % name, timing, re.M | re.S)
    if not match:
        raise ModelError("no %s table" % name)
    return match.group(0)


def values(block):
    return [float(value) for value in re.search(r'values\("([^"]*)"\)', block).group(1).split(",")]


# Strobes
# write_timing_model gives each strobe a rising_edge and a falling_edge arc from core_clk, as if a register drove
# it. Only two of the four tables are paths (core_clk rise to strobe fall, core_clk fall to strobe rise), the
# other two hold no path, and a clock does not propagate through an edge arc. The two real tables become one
# negative_unate combinational arc, so that the top traces the strobe's generated clock through the block.
def strobe_arc(pin_text, pin):
    edges = {}
    for start, end in timing_groups(pin_text):
        timing = pin_text[start:end]
        kind = attribute(timing, "timing_type")
        if attribute(timing, "related_pin") != SOURCE or kind not in ("rising_edge", "falling_edge") or kind in edges:
            raise ModelError("%s: unexpected %s arc from %s" % (pin, kind, attribute(timing, "related_pin")))
        edges[kind] = (start, end, timing)
    if len(edges) != 2:
        raise ModelError("%s: no rising_edge and falling_edge arcs from %s" % (pin, SOURCE))

    rise = table(edges["falling_edge"][2], "cell_rise")
    fall = table(edges["rising_edge"][2], "cell_fall")
    for name, block in (("rise", rise), ("fall", fall)):
        if min(values(block)) <= 0:
            raise ModelError("%s: %s delay from %s is not positive" % (pin, name, SOURCE))

    indent = re.match(r" *", edges["rising_edge"][2]).group(0)
    merged = (indent + "timing() {\n"
              + indent + '  related_pin : "%s";\n' % SOURCE
              + indent + "  timing_sense : negative_unate;\n"
              + indent + "  timing_type : combinational;\n"
              + rise + table(edges["falling_edge"][2], "rise_transition")
              + fall + table(edges["rising_edge"][2], "fall_transition")
              + indent + "}")
    first = min(edges["rising_edge"][0], edges["falling_edge"][0])
    last = max(edges["rising_edge"][1], edges["falling_edge"][1])
    return pin_text[:first] + merged + pin_text[last:]


# Derated checks
# Each setup or hold value becomes the larger of write_timing_model's own (without derates) and the margin that
# views.tcl measured with them. A margin with no arc to hold it means the two disagree about a path, which fails.
def derated_checks(pin_text, pin, margins, used, changes):
    pieces = []
    position = 0
    for start, end in timing_groups(pin_text):
        timing = pin_text[start:end]
        kind = attribute(timing, "timing_type") or ""
        match = re.match(r"(setup|hold)_(rising|falling)$", kind)
        if match:
            check, edge = match.group(1), {"rising": "rise", "falling": "fall"}[match.group(2)]
            clock = attribute(timing, "related_pin")
            for transition in ("rise", "fall"):
                key = (pin, clock, check, edge, transition)
                found = re.search(r'(%s_constraint\(scalar\) \{\s*values\(")([^"]+)("\))' % transition, timing)
                if key not in margins or not found:
                    continue
                used.add(key)
                old = float(found.group(2))
                new = max(old, margins[key])
                changes.append((new - old, key))
                timing = (timing[:found.start(2)] + "%.5f" % new + timing[found.end(2):])
        pieces.append(pin_text[position:start])
        pieces.append(timing)
        position = end
    pieces.append(pin_text[position:])
    return "".join(pieces)


def read_margins(path):
    margins = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 6:
            raise ModelError("%s line %d: expected port, clock, check, edge, transition and margin" % (path, number))
        margins[tuple(words[:5])] = float(words[5])
    return margins


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.splitlines()[0])
    raw, margins_path, output = sys.argv[1:]
    text = open(raw).read()
    try:
        # views.tcl writes the margins in ps
        if not re.search(r'^ *time_unit *: *"1ps";', text, re.M):
            raise ModelError("%s is not in ps" % raw)
        margins = read_margins(margins_path)
        used = set()
        changes = []
        pieces = []
        position = 0
        strobes = 0
        for match in re.finditer(r'^ *pin\("([^"]+)"\) \{', text, re.M):
            if match.start() < position:
                raise ModelError("nested pin group %s" % match.group(1))
            end = group_end(text, match.start())
            pin = match.group(1)
            pin_text = text[match.start():end]
            if pin in STROBES:
                pin_text = strobe_arc(pin_text, pin)
                strobes += 1
            pin_text = derated_checks(pin_text, pin, margins, used, changes)
            pieces.append(text[position:match.start()])
            pieces.append(pin_text)
            position = end
        pieces.append(text[position:])
        if strobes != len(STROBES):
            raise ModelError("found %d of the %d strobe pins" % (strobes, len(STROBES)))
        unused = sorted(set(margins) - used)
        if unused:
            raise ModelError("%d margins have no check in the model, first %s" % (len(unused), " ".join(unused[0])))
    except ModelError as error:
        sys.exit("finish_timing_model: %s" % error)

    open(output, "w").write("".join(pieces))
    largest = max(changes) if changes else (0.0, ("none",))
    print("finish_timing_model: %d strobe arcs, %d of %d checks derated, largest change %.2f ps (%s)"
          % (strobes, sum(1 for change in changes if change[0] > 0), len(changes), largest[0], " ".join(largest[1])))


if __name__ == "__main__":
    main()
