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
rerouted = set(open(env["MCTF_ECO1_NETS"]).read().split())
# Held nets that an earlier session released keep their wires: the router
# only mends them where they meet a changed net.
kept = set(open(env["MCTF_ECO1_KEEP"]).read().split()) if os.path.exists(env.get("MCTF_ECO1_KEEP", "")) else set()
changed = rerouted | kept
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
for name in sorted(rerouted):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)

def shapes(wire):
    """Every shape of a wire, segments and vias."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            yield item.shape


def layer_rects(wire, layers=None):
    """Rectangles of a wire by layer name, via enclosures included."""
    found = []
    for shape in shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            x, y = shape.getViaXY()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and (layers is None or layer.getName() in layers):
                    found.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
        elif layers is None or shape.getTechLayer().getName() in layers:
            box = shape.getBox()
            found.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


# Shapes of the kept nets before the route
before = {}
for name in kept:
    wire = block.findNet(name).getWire()
    if wire is not None:
        before[name] = layer_rects(wire)

# Held nets become special
held = []
shape_count = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    if wire is not None:
        for shape in shapes(wire):
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shape_count += 1
        wire.detach()
    net.setSpecial()
    held.append((net, wire, swire))
print(f"eco1: {len(held)} held nets made special ({shape_count} shapes), {len(changed)} nets to route, "
      f"{time.time() - start:.0f} s")

# Route. A held net in a violation that is left ends the session with
# exit code 3: the caller routes it again with the changed nets.
report = f"{env['REPORTS_DIR']}/5_eco_special_drc.rpt"
if os.path.exists(report):
    os.remove(report)
design.evalTclString(f"set_thread_count {env['MCTF_ECO1_THREADS']}")
design.evalTclString(f"source {env['FASTROUTE_TCL']}")
design.evalTclString("global_route -allow_congestion")
# No trial session that still had violations at the 24th pass cleared them
# later (2 to 14 markers from the 7th pass to the 64th), so it stops there.
design.evalTclString(f"detailed_route -output_drc {report} -verbose 1 -droute_end_iter 24")
text = open(report).read() if os.path.exists(report) else ""
markers = text.count("violation type:")
held_names = {net.getName() for net, wire, swire in held}
names = sorted({name for name in re.findall(r"net:(\S+)", text) if name in held_names})
print(f"eco1: {markers} violations, held nets in them: {' '.join(names)}, {time.time() - start:.0f} s")
if markers:
    sys.exit(3 if names else 1)

# The router does not apply the M2 and M3 corner spacing (20 nm, LEF58
# CORNERSPACING) between a routed shape and special wiring, and a first trial
# left a via's M3 enclosure 19.7 nm from a held via's corner, which the
# sign-off's deck flagged. Held nets with a corner that close to a routed
# shape are treated as if the router had named them: the caller routes them
# again with the changed nets, where the router checks the rule.
CORNER = {"M2": 20, "M3": 20}
BUCKET = 500


def covered(rects, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


def convex(rects, x, y, sx, sy):
    """Whether (x, y) is a convex corner of the union of rects, facing (sx, sy)."""
    return not (covered(rects, x + sx, y + sy) or covered(rects, x + sx, y - sy) or covered(rects, x - sx, y + sy))


# Shapes that this session routed: every shape of a rerouted net, and of a
# kept net those that its wire did not have before
routed = {}
routed_shapes = {}
for name in changed:
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        continue
    found = layer_rects(wire, CORNER)
    old = set(before.get(name, []))
    for layer, x0, y0, x1, y1 in found:
        routed_shapes.setdefault((name, layer), []).append((x0, y0, x1, y1))
    for layer, x0, y0, x1, y1 in found:
        if (layer, x0, y0, x1, y1) in old:
            continue
        for bx in range((x0 - 20) // BUCKET, (x1 + 20) // BUCKET + 1):
            for by in range((y0 - 20) // BUCKET, (y1 + 20) // BUCKET + 1):
                routed.setdefault((layer, bx, by), []).append((name, x0, y0, x1, y1))
close = set()
for net, wire, swire in held:
    if wire is None:
        continue
    found = layer_rects(wire, CORNER)
    own = {}
    for layer, x0, y0, x1, y1 in found:
        own.setdefault(layer, []).append((x0, y0, x1, y1))
    for layer, x0, y0, x1, y1 in found:
        buckets = {(layer, x // BUCKET, y // BUCKET) for x in (x0, x1) for y in (y0, y1)}
        for name, ox0, oy0, ox1, oy1 in [item for bucket in buckets for item in routed.get(bucket, [])]:
            # corners that face each other across a diagonal gap
            if ox0 > x1:
                hx, rx, sx = x1, ox0, 1
            elif x0 > ox1:
                hx, rx, sx = x0, ox1, -1
            else:
                continue
            if oy0 > y1:
                hy, ry, sy = y1, oy0, 1
            elif y0 > oy1:
                hy, ry, sy = y0, oy1, -1
            else:
                continue
            if (rx - hx) ** 2 + (ry - hy) ** 2 >= CORNER[layer] ** 2:
                continue
            if convex(own[layer], hx, hy, sx, sy) and convex(routed_shapes[(name, layer)], rx, ry, -sx, -sy):
                close.add(net.getName())
print(f"eco1: 0 violations, held nets within the corner spacing of a routed shape: {' '.join(sorted(close))}, "
      f"{time.time() - start:.0f} s")
if close:
    sys.exit(3)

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
