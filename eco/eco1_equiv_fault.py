"""A broken copy of the layout netlist for the equivalence stand-in's fault case: the first XOR or XNOR gate in the
cone of the first undecided register gets the other function.

usage: eco1_equiv_fault.py LAYOUT.v POINTS.txt BROKEN.v
"""
import re
import sys

import netlist as nl
from eco1_equiv_standin import register_names

layout_path, points_path, broken_path = sys.argv[1:4]
first = re.fullmatch(r"undecided registers (\S+)", open(points_path).readline().strip())
if not first:
    raise SystemExit("equiv fault: no undecided register")
layout = nl.Netlist(layout_path, nl.read_functions())
instance = register_names(layout)[first.group(1)]
gates, _ = layout.cone(layout.instances[instance][1]["D"])
for _, gate, _, _ in gates:
    master = layout.instances[gate][0]
    if re.match(r"X(N?)OR2", master):
        swapped = master.replace("XNOR2", "XOR2") if master.startswith("XNOR2") else master.replace("XOR2", "XNOR2")
        break
else:
    raise SystemExit(f"equiv fault: no XOR gate in the cone of {first.group(1)}")
text = open(layout_path).read()
pattern = re.compile(r"^(\s*)" + re.escape(master) + r"(\s+)" + re.escape(gate) + r"(\s)", re.M)
text, count = pattern.subn(lambda m: m.group(1) + swapped + m.group(2) + gate + m.group(3), text)
if count != 1:
    raise SystemExit(f"equiv fault: {gate} found {count} times")
open(broken_path, "w").write(text)
print(f"equiv fault: {gate} in the cone of {first.group(1)} made {swapped} (was {master})")
