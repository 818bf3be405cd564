#!/usr/bin/env python3
"""Compare the block's timing through its models with its flat timing at one corner:
model_compare.py FLAT MODEL CORNER [LIMIT_PS]

FLAT and MODEL are the files of scripts/model_compare.tcl. For every port class it prints the worst model-minus-flat
difference of each quantity in the direction that gives the top credit (an early arrival later, a late arrival
earlier, a slack larger) and the largest pessimism (the other direction). It fails, listing the pins, wherever the
model gives more than LIMIT_PS (default 1 ps) of credit, and wherever a value of one side is missing on the other,
with exit status 3; a file that it cannot read ends it with status 1.
"""

import re
import sys

# Port classes; the clock inputs are timed in every class, and scan_in, scan_en and scan_mode are held constant
# in func mode.
CLASSES = [
    ("fabric in", "input", r"fab_tx_(valid|data|keep|last|type)|fab_rx_ready"),
    ("fabric out", "output", r"fab_tx_ready|fab_rx_(valid|data|keep|last|type|error)"),
    ("AXI in", "input", r"s_axi_(awvalid|awaddr|wvalid|wdata|wstrb|bready|arvalid|araddr|rready)"),
    ("AXI out", "output", r"s_axi_(awready|wready|bvalid|bresp|arready|rvalid|rdata|rresp)"),
    ("RX data", "input", r"rx[01]_data"),
    ("TX data", "output", r"tx[0-3]_data"),
    ("strobes", "output", r"tx_fwd_clk[0-3]"),
    ("resets", "input", r"core_rst_n|cfg_rst_n"),
    ("scan out", "output", r"scan_out"),
]
NOT_COMPARED = r"core_clk|cfg_clk|rx_clk[01]|scan_clk|scan_in|scan_en|scan_mode"
QUANTITIES = ["early", "late", "setup", "hold"]


def read(path):
    values = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if len(words) != 5 or words[3] not in QUANTITIES:
                raise ValueError
            values[(words[0], words[2], words[3])] = (words[1], float(words[4]))
        except ValueError:
            sys.exit("model_compare: %s line %d is not understood: %s" % (path, number, line.strip()))
    if not values:
        sys.exit("model_compare: %s holds no values" % path)
    return values


def port_class(port, direction):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, wanted, pattern in CLASSES:
        if re.fullmatch(pattern, base):
            if direction != wanted:
                sys.exit("model_compare: %s is an %s, not an %s" % (port, direction, wanted))
            return name
    if re.fullmatch(NOT_COMPARED, base):
        return None
    sys.exit("model_compare: port %s belongs to no class" % port)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.splitlines()[0])
    flat = read(sys.argv[1])
    model = read(sys.argv[2])
    corner = sys.argv[3]
    limit = float(sys.argv[4]) if len(sys.argv) == 5 else 1.0

    failures = []
    rows = {}
    for key in sorted(set(flat) | set(model)):
        port, clock, quantity = key
        direction = (flat.get(key) or model.get(key))[0]
        name = port_class(port, direction)
        if name is None:
            continue
        if key not in model or key not in flat:
            failures.append("%s %s %s: %s" % (port, clock, quantity, "no value in the model" if key not in model
                                                else "no value in flat timing"))
            continue
        difference = model[key][1] - flat[key][1]
        credit = -difference if quantity == "late" else difference
        row = rows.setdefault((name, quantity), {"ports": 0, "credit": None, "pessimism": None})
        row["ports"] += 1
        if row["credit"] is None or credit > row["credit"][0]:
            row["credit"] = (credit, port, difference)
        if row["pessimism"] is None or -credit > row["pessimism"][0]:
            row["pessimism"] = (-credit, port, difference)
        if credit > limit:
            failures.append("%s %s %s: model %.2f, flat %.2f ps (%.2f ps of credit)"
                            % (port, clock, quantity, model[key][1], flat[key][1], credit))

    print("Model minus flat at %s, in ps. Credit: how much later an early arrival, earlier a late arrival or larger"
          " a slack reads in the model; pessimism: the reverse." % corner)
    print("%-11s %-6s %6s %9s %-22s %11s %-22s" % ("class", "value", "ports", "credit", "at", "pessimism", "at"))
    for name, _, _ in CLASSES:
        for quantity in QUANTITIES:
            row = rows.get((name, quantity))
            if not row:
                continue
            print("%-11s %-6s %6d %9.2f %-22s %11.2f %-22s" % (name, quantity, row["ports"], row["credit"][0],
                                                            row["credit"][1], row["pessimism"][0],
                                                            row["pessimism"][1]))
    if failures:
        print("MODEL %s FAIL %d values give the top more than %g ps of credit or are missing:" % (corner, len(failures),
                                                                                          limit))
        for failure in failures[:50]:
            print("  " + failure)
        if len(failures) > 50:
            print("  and %d more" % (len(failures) - 50))
        sys.exit(3)
    print("MODEL %s ok %d values over %d port classes, no credit above %g ps"
          % (corner, sum(row["ports"] for row in rows.values()), len(set(name for name, _ in rows)), limit))


if __name__ == "__main__":
    main()
