# ECO 1 route in a design read from the DEF: every held net is made special
# with its wiring as special shapes, so that the router keeps it and computes
# no access for it, and its own wire is set aside. The changed nets are
# routed there; the held nets then get their wires back.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

env = os.environ
changed = set(open(env["MCTF_ECO1_NETS"]).read().split())
start = time.time()

tech = Tech()
for lef in [env["TECH_LEF"]] + env["SC_LEF"].split() + env["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["MCTF_ECO1_PLACED_DEF"])
block = design.getBlock()
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"eco1: changed nets not in the DEF: {missing[:5]}")

# Nets to route lose any wire that they still have
for name in sorted(changed):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)

# Held nets become special
held = []
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    box = shape.getBox()
                    odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
                shapes += 1
        wire.detach()
    net.setSpecial()
    held.append((net, wire, swire))
print(f"eco1: {len(held)} held nets made special ({shapes} shapes), {len(changed)} nets to route, "
      f"{time.time() - start:.0f} s")

# Route. A held net in a violation that is left ends the session with
# exit code 3: the caller routes it again with the changed nets.
report = f"{env['REPORTS_DIR']}/5_eco_special_drc.rpt"
if os.path.exists(report):
    os.remove(report)
design.evalTclString(f"set_thread_count {env['MCTF_ECO1_THREADS']}")
design.evalTclString(f"source {env['FASTROUTE_TCL']}")
design.evalTclString("global_route -allow_congestion")
design.evalTclString(f"detailed_route -output_drc {report} -verbose 1")
text = open(report).read() if os.path.exists(report) else ""
markers = text.count("violation type:")
held_names = {net.getName() for net, wire, swire in held}
names = sorted({name for name in re.findall(r"net:(\S+)", text) if name in held_names})
print(f"eco1: {markers} violations, held nets in them: {' '.join(names)}, {time.time() - start:.0f} s")
if markers:
    sys.exit(3 if names else 1)

# Every held net gets its wire back
for net, wire, swire in held:
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    if wire is not None:
        wire.attach(net)
design.evalTclString("global_connect")
design.evalTclString('if {![design_is_routed]} { error "eco1: the route left unrouted nets" }')
print(f"eco1: {len(changed)} nets routed, {time.time() - start:.0f} s")
odb.write_db(block.getDb(), env["MCTF_ECO1_OUT"])
