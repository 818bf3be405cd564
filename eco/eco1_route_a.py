# ECO 1, route A: held wires made special
#
# In a scratch session read from the patched database's DEF, every net that keeps its wires is made special, with
# each of its shapes as a special wire or via, so that the router cannot move it and must route round it. The nets
# without wires (those that the patch touched, and the new ones) are routed alone, in the flow's route session, on
# the guides of the patched database's incremental global route. Their wiring is then spliced into the patched
# database, read from the scratch session's DEF: every other wire and via of the patched database stays as it was.
# Writes 6_0_eco1_routed.odb and the report 6_0_eco1_route_a.rpt.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wiring import WiringError, nets_section, shapes, wiring  # noqa: E402

env = os.environ
results = env["RESULTS_DIR"]
report = open(os.path.join(env["REPORTS_DIR"], "6_0_eco1_route_a.rpt"), "w")


def note(text):
    report.write(text + "\n")
    report.flush()
    print(text, flush=True)


def fail(text):
    note("ECO 1 route A: " + text)
    report.close()
    sys.exit(1)


def find_via(block, tech, via_name):
    via = tech.findVia(via_name)
    if via is None:
        via = block.findVia(via_name)
    if via is None:
        fail(f"unknown via {via_name}")
    return via


def hold(net, events, block, tech):
    """The net's wiring as special wires and vias of the same shapes"""
    swire = odb.dbSWire_create(net, "ROUTED")
    layer_width = lambda name: tech.findLayer(name).getWidth()

    def via_layers(name):
        via = find_via(block, tech, name)
        return via.getBottomLayer().getName(), via.getTopLayer().getName()

    try:
        found = shapes(net.getName(), events, layer_width, via_layers)
    except WiringError as error:
        fail(str(error))
    for shape in found:
        if shape[0] == "box":
            _, layer, x1, y1, x2, y2 = shape
            odb.dbSBox_create(swire, tech.findLayer(layer), x1, y1, x2, y2, "NONE")
        else:
            _, via, x, y = shape
            odb.dbSBox_create(swire, find_via(block, tech, via), x, y, "NONE")
    return len(found)


tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["SC_LEF"].split() + env.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
patched_def = os.path.join(results, "6_0_eco1_patched.def")
design.readDef(patched_def)
block = design.getBlock()
db_tech = block.getDataBase().getTech()
entries = nets_section(patched_def)

# Nets to route: signal nets with two pins or more and no wire. Every other net is held.
routed_names = []
held = 0
shape_count = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    pins = len(net.getITerms()) + len(net.getBTerms())
    wire = net.getWire()
    if wire is None and pins >= 2 and net.getSigType() == "SIGNAL":
        routed_names.append(net.getName())
        continue
    if wire is not None:
        entry = entries.get(net.getName())
        if entry is None:
            fail(f"net {net.getName()} not found in the DEF's NETS")
        try:
            events = wiring(net.getName(), entry)
        except WiringError as error:
            fail(str(error))
        if not events:
            fail(f"net {net.getName()} has a wire but no DEF wiring")
        odb.dbWire_destroy(wire)
        shape_count += hold(net, events, block, db_tech)
    net.setSpecial()
    held += 1
routed_names.sort()
note(f"held as special nets: {held}, with {shape_count} shapes")
note(f"nets to route: {len(routed_names)}: {' '.join(routed_names)}")
open(os.path.join(results, "6_0_eco1_rerouted.txt"), "w").write("\n".join(routed_names) + "\n")
if not routed_names:
    fail("no net to route")

# Guides of the nets to route, from the patched database's global route
guide_text = open(os.path.join(results, "6_0_eco1_patched.guide")).read()
wanted = set(routed_names)
kept = []
for match in re.finditer(r"(\S+)\n\(\n(.*?)\n\)\n", guide_text, re.S):
    if match.group(1) in wanted:
        kept.append(match.group(0))
if len(kept) != len(wanted):
    fail(f"guides found for {len(kept)} of {len(wanted)} nets")
guide_file = os.path.join(results, "6_0_eco1_route_a.guide")
open(guide_file, "w").write("".join(kept))

drc_file = os.path.join(env["REPORTS_DIR"], "6_0_eco1_route_a_drc.rpt")
start = time.time()
design.evalTclString(f"""
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO1_SCRIPTS)/eco1_route_session.tcl
erase_non_stage_variables route
source $::env(FASTROUTE_TCL)
read_guides {guide_file}
detailed_route {{*}}[eco1_route_args {drc_file}]
""")
note(f"route time: {time.time() - start:.0f} s")
violations = open(drc_file).read().count("violation type:")
note(f"violations after the route: {violations}")
for line in open(drc_file):
    if "violation type:" in line or "srcs:" in line or "bbox" in line:
        note("router: " + line.strip())
unrouted = [name for name in routed_names if block.findNet(name).getWire() is None]
note(f"nets without wires: {len(unrouted)} {' '.join(unrouted)}")
scratch_def = os.path.join(results, "6_0_eco1_route_a_scratch.def")
design.evalTclString(f"write_def {scratch_def}")
if violations or unrouted:
    fail(f"{violations} violations, {len(unrouted)} nets unrouted")

# Splice: the routed nets' wiring from the scratch DEF into the patched database
target_db = odb.dbDatabase.create()
odb.read_db(target_db, os.path.join(results, "6_0_eco1_grt.odb"))
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()

scratch_entries = nets_section(scratch_def)
spliced = 0
for name in routed_names:
    entry = scratch_entries.get(name)
    if entry is None:
        fail(f"net {name} not in the scratch DEF")
    try:
        events = wiring(name, entry)
    except WiringError as error:
        fail(str(error))
    if not events:
        fail(f"net {name} has no wiring in the scratch DEF")
    net = target.findNet(name)
    if net is None or net.getWire() is not None:
        fail(f"net {name} missing in the patched database, or wired there")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for event in events:
        kind = event[0]
        if kind == "path":
            layer = target_tech.findLayer(event[1])
            if layer is None:
                fail(f"net {name}: unknown layer {event[1]}")
            encoder.newPath(layer, "ROUTED")
        elif kind == "point":
            if event[3] is None:
                encoder.addPoint(event[1], event[2])
            else:
                encoder.addPoint(event[1], event[2], event[3])
        elif kind == "rect":
            encoder.addRect(*event[1:])
        else:
            via = target_tech.findVia(event[1])
            if via is not None:
                encoder.addTechVia(via)
            else:
                block_via = target.findVia(event[1])
                if block_via is None:
                    fail(f"net {name}: via {event[1]} not in the patched database")
                encoder.addVia(block_via)
    encoder.end()
    spliced += 1
note(f"wiring spliced into the patched database: {spliced} nets")
odb.write_db(target_db, os.path.join(results, "6_0_eco1_routed.odb"))
report.close()
