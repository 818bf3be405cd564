#!/usr/bin/env python3
"""Write the block's late and early timing models of one corner from write_timing_model's structure and the
block's measured timing: finish_timing_model.py RAW.lib MEASURED DRIVE LATE.lib EARLY.lib

RAW.lib is what write_timing_model wrote (scripts/views.tcl); only its pins, arcs and capacitances are kept.
MEASURED holds the routed block's own timing (scripts/views.tcl) and DRIVE the delay that a top computes for the
sign-off driver at each of the model's input pins (scripts/pin_drive.tcl). Every delay, slew and check of the model
is set from them:

- clock to output: the output's arrival from the clock's ideal edge less the driver's delay at the clock pin, the
  latest arrival in the late model and the earliest in the early one, at each load of the axis;
- output slew: the largest in the late model, the smallest in the early one;
- setup and hold: the worst check from the data pin to a register, with the block's derates, in both models; for
  the resets, the worst of their set_max_delay -ignore_clock_latency bounds;
- clock tree paths: the earliest and latest sink arrival, less the driver's delay at the clock pin.

A top that reads the late model with read_liberty -max and the early one with -min, drives the pins as the block
was signed off and sets no derate of its own on the instance then times every port as the routed block does.
"""

import re
import sys

STROBES = ["tx_fwd_clk0", "tx_fwd_clk1", "tx_fwd_clk2", "tx_fwd_clk3"]
SOURCE = "core_clk"
TEMPLATE = "vireo_load"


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


def table_names(timing):
    return re.findall(r"^ *(\w+)\(\w+\) \{", timing, re.M)


def numbers(values):
    return ",".join("%.5f" % value for value in values)


class Measured:
    def __init__(self, measured_path, drive_path):
        self.clock_port = {}
        self.port_clock = {}
        self.latency = {}
        self.loads = None
        self.arc = {}
        self.slew = {}
        self.check = {}
        self.unclocked = None
        for number, line in enumerate(open(measured_path), 1):
            words = line.split()
            kind = words[0] if words else ""
            try:
                if kind == "clock" and len(words) == 3:
                    self.clock_port[words[1]] = words[2]
                    self.port_clock[words[2]] = words[1]
                elif kind == "latency" and len(words) == 6:
                    self.latency[(words[1], words[2], words[3])] = (float(words[4]), float(words[5]))
                elif kind == "loads" and len(words) > 2:
                    self.loads = [float(word) for word in words[1:]]
                elif kind == "arc" and len(words) == 8:
                    self.arc[(words[1], words[2], words[3], words[4], words[5], int(words[6]))] = float(words[7])
                elif kind == "slew" and len(words) == 6:
                    self.slew[(words[1], words[2], words[3], int(words[4]))] = float(words[5])
                elif kind in ("check", "bound") and len(words) == 7:
                    self.check.setdefault((words[1], words[2], words[3], words[4], words[5]), []).append(
                        (kind, float(words[6])))
                elif kind == "unclocked_paths" and len(words) == 2:
                    self.unclocked = int(words[1])
                else:
                    raise ValueError
            except ValueError:
                raise ModelError("%s line %d is not understood: %s" % (measured_path, number, line.strip()))
        if self.loads is None or self.unclocked is None or not self.clock_port:
            raise ModelError("%s is incomplete: no loads, clocks or path count" % measured_path)
        self.drive = {}
        for number, line in enumerate(open(drive_path), 1):
            words = line.split()
            if len(words) != 5 or words[0] != "drive" or words[3] not in ("min", "max"):
                raise ModelError("%s line %d is not understood: %s" % (drive_path, number, line.strip()))
            self.drive[(words[1], words[2], words[3])] = float(words[4])

    def driver(self, port, transition, side):
        key = (port, transition, side)
        if key not in self.drive:
            raise ModelError("no driver delay at pin %s (%s, %s)" % key)
        return self.drive[key]

    def arc_values(self, pin, clock, edge, transition, side, used):
        values = []
        for index in range(len(self.loads)):
            key = (pin, clock, edge, transition, side, index)
            if key not in self.arc:
                raise ModelError("%s: no %s %s arrival from %s %s at load %g" % (pin, side, transition, clock, edge,
                                                                                 self.loads[index]))
            used.add(key)
            values.append(self.arc[key] - self.driver(self.clock_port[clock], edge, side))
        return values

    def slew_values(self, pin, transition, side):
        values = []
        for index in range(len(self.loads)):
            key = (pin, transition, side, index)
            if key not in self.slew:
                raise ModelError("%s: no %s %s slew at load %g" % (pin, side, transition, self.loads[index]))
            values.append(self.slew[key])
        return values


def table_text(indent, name, axis, values):
    return ("%s%s(%s) {\n%s  index_1(\"%s\");\n%s  values(\"%s\");\n%s}\n"
            % (indent, name, TEMPLATE, indent, numbers(axis), indent, numbers(values), indent))


def scalar_text(indent, name, value):
    return "%s%s(scalar) {\n%s  values(\"%.5f\");\n%s}\n" % (indent, name, indent, value, indent)


# Outputs
# write_timing_model gives each output a rising_edge or falling_edge arc for each launching clock edge, and each
# strobe the same from core_clk: only two of the strobe's four tables are paths (core_clk rise to strobe fall,
# core_clk fall to strobe rise), and a clock does not propagate through an edge arc. A strobe's arcs therefore
# become one negative_unate combinational arc, so that the top traces the strobe's generated clock through it.
def output_arcs(pin_text, pin, data, side, used):
    timings = timing_groups(pin_text)
    arcs = []
    for start, end in timings:
        timing = pin_text[start:end]
        kind = attribute(timing, "timing_type")
        if kind not in ("rising_edge", "falling_edge"):
            raise ModelError("%s: unexpected output arc %s" % (pin, kind))
        port = attribute(timing, "related_pin")
        if port not in data.port_clock:
            raise ModelError("%s: arc from %s, which carries no clock" % (pin, port))
        arcs.append((start, end, data.port_clock[port], "rise" if kind == "rising_edge" else "fall", timing))
    if not arcs:
        if any(key[0] == pin for key in data.arc):
            raise ModelError("%s: measured arrivals but no arc" % pin)
        return pin_text
    indent = re.match(r" *", arcs[0][4]).group(0)
    inner = indent + "  "
    slews = {transition: data.slew_values(pin, transition, side) for transition in ("rise", "fall")}

    if pin in STROBES:
        edges = {edge: clock for _, _, clock, edge, _ in arcs}
        if len(arcs) != 2 or set(edges) != {"rise", "fall"} or set(edges.values()) != {SOURCE}:
            raise ModelError("%s: no rising_edge and falling_edge arcs from %s" % (pin, SOURCE))
        rise = data.arc_values(pin, SOURCE, "fall", "rise", side, used)
        fall = data.arc_values(pin, SOURCE, "rise", "fall", side, used)
        if min(rise + fall) <= 0:
            raise ModelError("%s: delay from %s is not positive" % (pin, SOURCE))
        merged = (indent + "timing() {\n"
                  + inner + 'related_pin : "%s";\n' % SOURCE
                  + inner + "timing_sense : negative_unate;\n"
                  + inner + "timing_type : combinational;\n"
                  + table_text(inner, "cell_rise", data.loads, rise)
                  + table_text(inner, "rise_transition", data.loads, slews["rise"])
                  + table_text(inner, "cell_fall", data.loads, fall)
                  + table_text(inner, "fall_transition", data.loads, slews["fall"])
                  + indent + "}")
        return pin_text[:arcs[0][0]] + merged + pin_text[arcs[-1][1]:]

    pieces = []
    position = 0
    for start, end, clock, edge, timing in arcs:
        kind = attribute(timing, "timing_type")
        text = (indent + "timing() {\n"
                + inner + 'related_pin : "%s";\n' % data.clock_port[clock]
                + inner + "timing_type : %s;\n" % kind)
        for name in table_names(timing):
            match = re.match(r"(cell|rise|fall)_(rise|fall|transition)$", name)
            if not match:
                raise ModelError("%s: unexpected table %s" % (pin, name))
            if match.group(1) == "cell":
                text += table_text(inner, name, data.loads,
                                   data.arc_values(pin, clock, edge, match.group(2), side, used))
            else:
                text += table_text(inner, name, data.loads, slews[match.group(1)])
        pieces.append(pin_text[position:start])
        pieces.append(text + indent + "}")
        position = end
    pieces.append(pin_text[position:])
    return "".join(pieces)


# Inputs
# A check is data delay less clock latency plus the library's check, both delays counted at the model's pins: the
# driver delay that a top computes there comes off the data delay and the clock latency that were measured from
# the input delay and the clock edge. Setup takes the late data and the early clock, hold the reverse. A bound
# (the resets' set_max_delay -ignore_clock_latency, measured without the capture latency) is data delay plus the
# library's check, and the top times it under the same bound.
def input_checks(pin_text, pin, data, used, kept):
    pieces = []
    position = 0
    for start, end in timing_groups(pin_text):
        timing = pin_text[start:end]
        kind = attribute(timing, "timing_type") or ""
        match = re.match(r"(setup|hold)_(rising|falling)$", kind)
        if match:
            check, edge = match.group(1), {"rising": "rise", "falling": "fall"}[match.group(2)]
            port = attribute(timing, "related_pin")
            if port not in data.port_clock:
                raise ModelError("%s: check against %s, which carries no clock" % (pin, port))
            clock = data.port_clock[port]
            for transition in ("rise", "fall"):
                found = re.search(r'(%s_constraint\(scalar\) \{\s*values\(")([^"]+)("\))' % transition, timing)
                if not found:
                    continue
                key = (pin, clock, check, edge, transition)
                anywhere = (pin, "*", check, "*", transition)
                if key not in data.check and anywhere not in data.check:
                    kept.append(key)
                    continue
                used.update(each for each in (key, anywhere) if each in data.check)
                values = []
                for measured, margin in data.check.get(key, []) + data.check.get(anywhere, []):
                    # A bound that leaves the clock latency out (the resets' set_max_delay -ignore_clock_latency)
                    # leaves out the clock pin's driver too
                    if check == "setup":
                        clock_pin = data.driver(port, edge, "min") if measured == "check" else 0.0
                        values.append(margin - data.driver(pin, transition, "max") + clock_pin)
                    else:
                        clock_pin = data.driver(port, edge, "max") if measured == "check" else 0.0
                        values.append(margin - clock_pin + data.driver(pin, transition, "min"))
                value = max(values)
                timing = timing[:found.start(2)] + "%.5f" % value + timing[found.end(2):]
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if pin not in data.port_clock:
                raise ModelError("%s: clock tree path on a pin without a clock" % pin)
            clock = data.port_clock[pin]
            side = "min" if kind.startswith("min") else "max"
            sense = attribute(timing, "timing_sense")
            for transition in ("rise", "fall"):
                found = re.search(r'(cell_%s\(scalar\) \{\s*values\(")([^"]+)("\))' % transition, timing)
                if not found:
                    continue
                source = transition if sense == "positive_unate" else {"rise": "fall", "fall": "rise"}[transition]
                key = (clock, source, transition)
                if key not in data.latency:
                    raise ModelError("%s: no %s to %s latency of %s" % (pin, source, transition, clock))
                early, late = data.latency[key]
                value = (early if side == "min" else late) - data.driver(pin, source, side)
                timing = timing[:found.start(2)] + "%.5f" % value + timing[found.end(2):]
        pieces.append(pin_text[position:start])
        pieces.append(timing)
        position = end
    pieces.append(pin_text[position:])
    return "".join(pieces)


def model(text, data, side, name):
    used_arcs = set()
    used_checks = set()
    kept = []
    outputs = 0
    pieces = []
    position = 0
    for match in re.finditer(r'^ *pin\("([^"]+)"\) \{', text, re.M):
        if match.start() < position:
            raise ModelError("nested pin group %s" % match.group(1))
        end = group_end(text, match.start())
        pin = match.group(1)
        pin_text = text[match.start():end]
        direction = attribute(pin_text, "direction")
        if direction == "output":
            pin_text = output_arcs(pin_text, pin, data, side, used_arcs)
            # The tables count the load outside the block; the pin's own wire is inside them
            pin_text = re.sub(r"^( *capacitance : )[\d.]+;", r"\g<1>0.0000;", pin_text, count=1, flags=re.M)
            outputs += 1
        elif direction == "input":
            pin_text = input_checks(pin_text, pin, data, used_checks, kept)
        else:
            raise ModelError("%s: direction %s" % (pin, direction))
        pieces.append(text[position:match.start()])
        pieces.append(pin_text)
        position = end
    pieces.append(text[position:])
    result = "".join(pieces)

    unused = sorted(key for key in data.arc if key[4] == side and key not in used_arcs)
    if unused:
        raise ModelError("%d measured %s arrivals have no arc in the model, first %s"
                         % (len(unused), side, " ".join(map(str, unused[0]))))
    unused = sorted(set(data.check) - used_checks)
    if unused:
        raise ModelError("%d measured checks have no check in the model, first %s" % (len(unused), " ".join(unused[0])))

    library = re.search(r"^library \((\w+)\) \{", result, re.M)
    if not library:
        raise ModelError("no library group")
    result = result[:library.start()] + "library (%s) {" % name + result[library.end():]
    if not re.search(r'^ *time_unit *: *"1ps";', result, re.M) or \
            not re.search(r"^ *capacitive_load_unit *\(1, *ff\);", result, re.M | re.I):
        raise ModelError("the model is not in ps and fF")
    template = ("  lu_table_template(%s) {\n    variable_1 : total_output_net_capacitance;\n"
                "    index_1(\"%s\");\n  }\n" % (TEMPLATE, numbers(data.loads)))
    first = re.search(r"^  lu_table_template\(", result, re.M)
    if not first:
        raise ModelError("no table template")
    result = result[:first.start()] + template + result[first.start():]
    kind = "late (max)" if side == "max" else "early (min)"
    header = ("/* Vireo-D2D %s timing model %s, written by scripts/finish_timing_model.py from the routed block;\n"
              "   read it with read_liberty -%s beside its %s twin, and set no derate of the top's own on the\n"
              "   instance: the block's derates are inside. Regenerate it with make views, do not edit it. */\n"
              % (kind, name, side, "early" if side == "max" else "late"))
    return header + result, outputs, len(used_checks), kept


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.splitlines()[0])
    raw, measured, drive, late, early = sys.argv[1:]
    text = open(raw).read()
    try:
        data = Measured(measured, drive)
        name = re.search(r"^library \((\w+)\) \{", text, re.M).group(1)
        results = {}
        for side, path, library in (("max", late, name), ("min", early, name + "_early")):
            results[side] = model(text, data, side, library)
    except (ModelError, AttributeError) as error:
        sys.exit("finish_timing_model: %s" % error)

    for side, path in (("max", late), ("min", early)):
        open(path, "w").write(results[side][0])
    _, outputs, checks, kept = results["max"]
    print("finish_timing_model: %d outputs at %d loads, %d checks measured, %d kept from write_timing_model (%s),"
          " %d unclocked output paths" % (outputs, len(data.loads), checks, len(kept),
                                          ", ".join(sorted(set(key[0] for key in kept))) or "none", data.unclocked))


if __name__ == "__main__":
    main()
