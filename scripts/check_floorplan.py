"""Floorplan and scan checks on the flow's databases.

Run with openroad -python. Prints one line for each failure and exits 1 if
there is any. The die must be exactly the fixed outline, in the settings and in
both databases. The starting utilization is measured on the floorplan database,
whose flops are already scan flops, as the area of standard cells (taps and end
caps left out) plus macros over the core area.
"""

import argparse
import re
import sys

import odb

# Limits from the specification's floorplan, ports and scan sections
UTILIZATION_RANGE = (0.46, 0.52)
DIE_BOX = (0.0, 0.0, 196.614, 275.400)
CORE_MARGIN = 2.16
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.01
MIN_CORE_HEIGHT = 176.0
CHANNEL_RANGE = (20.0, 25.0)
NORTH_MARGIN = 5.0
MAX_CHAIN_LENGTH = 400
MAX_LAYER = "M7"
MIN_LAYERS = ("M1", "M2")

EDGES = [
    ("left", ["win_*", "tgt_*"]),
    ("right", ["res_*"]),
    ("top", ["vec_*", "reg_*", "cfg_clk", "cfg_rst_n"]),
    ("bottom", ["clk", "rst_n", "test_mode", "scan_*"]),
]

SETTINGS = {
    "MAX_ROUTING_LAYER": MAX_LAYER,
}

BOXES = {
    "DIE_AREA": DIE_BOX,
    "CORE_AREA": (DIE_BOX[0] + CORE_MARGIN, DIE_BOX[1] + CORE_MARGIN,
                  DIE_BOX[2] - CORE_MARGIN, DIE_BOX[3] - CORE_MARGIN),
}

failures = []


def fail(message):
    failures.append(message)


def read_settings(path):
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#")[0])
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def um(block, value):
    return value / block.getDefUnits()


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_settings(settings):
    for name, expected in SETTINGS.items():
        value = settings.get(name)
        if value is None:
            fail(f"settings: {name} is not set")
        elif value != expected:
            fail(f"settings: {name} is {value}, the specification asks for {expected}")
    for name, expected in BOXES.items():
        value = settings.get(name)
        try:
            box = tuple(float(field) for field in value.split())
        except (AttributeError, ValueError):
            fail(f"settings: {name} is {value!r}, not four numbers")
            continue
        if len(box) != 4 or any(abs(a - b) > 5e-4 for a, b in zip(box, expected)):
            fail(f"settings: {name} is {value}, not {' '.join(f'{v:.3f}' for v in expected)}")
    if settings.get("MIN_ROUTING_LAYER") not in MIN_LAYERS:
        fail(f"settings: MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not M1 or M2")
    channel = settings.get("MCTF_WINDOW_CHANNEL")
    try:
        if not CHANNEL_RANGE[0] <= float(channel) <= CHANNEL_RANGE[1]:
            fail(f"settings: MCTF_WINDOW_CHANNEL is {channel} um, outside {CHANNEL_RANGE[0]:g} to {CHANNEL_RANGE[1]:g}")
    except (TypeError, ValueError):
        fail(f"settings: MCTF_WINDOW_CHANNEL is {channel!r}, not a number")


def check_outline(block, stage):
    die = block.getDieArea()
    core = block.getCoreArea()
    dbu = block.getDefUnits()
    expected = tuple(round(v * dbu) for v in DIE_BOX)
    margin = round(CORE_MARGIN * dbu)
    expected_core = (expected[0] + margin, expected[1] + margin, expected[2] - margin, expected[3] - margin)
    print(f"{stage} die (um): {' '.join(f'{um(block, v):.3f}' for v in rect(die))}, "
          f"core (um): {' '.join(f'{um(block, v):.3f}' for v in rect(core))}")
    if rect(die) != expected:
        fail(f"outline: {stage} die is {' '.join(f'{um(block, v):.3f}' for v in rect(die))} um, "
             f"not the fixed {' '.join(f'{v:.3f}' for v in DIE_BOX)}")
    if rect(core) != expected_core:
        fail(f"outline: {stage} core is {' '.join(f'{um(block, v):.3f}' for v in rect(core))} um, "
             f"not {CORE_MARGIN:g} um inside the die")
    ratio = die.dy() / die.dx()
    if abs(ratio / ASPECT_RATIO - 1) > ASPECT_TOLERANCE:
        fail(f"outline: {stage} height over width is {ratio:.4f}, not {ASPECT_RATIO} within 1%")
    height = um(block, core.dy())
    if height < MIN_CORE_HEIGHT:
        fail(f"outline: {stage} core is {height:.2f} um tall, under {MIN_CORE_HEIGHT:g} um")


def check_utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL") or master.getType().startswith("ENDCAP"):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = area / (core.dx() * core.dy())
    print(f"floorplan utilization (cells without taps, plus macros, over the fixed core): {utilization:.4f}")
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        fail(f"utilization: {100 * utilization:.1f}% at floorplan, outside {100 * UTILIZATION_RANGE[0]:g} to {100 * UTILIZATION_RANGE[1]:g}%")


def macro_pin_side(inst):
    """The edge of the macro's bounding box that holds its signal pins."""
    box = inst.getBBox()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() == box.xMin():
            return "west"
        if pin.xMax() == box.xMax():
            return "east"
        return "other"
    return "none"


def check_macros(block):
    core = block.getCoreArea()
    grid = block.getDb().getTech().getManufacturingGrid()
    core_mid_y = (core.yMin() + core.yMax()) / 2
    rows = [rect(row.getBBox()) for row in block.getRows()]
    banks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        orient = inst.getOrient()
        if orient not in ("R0", "MY", "MX", "R180"):
            fail(f"macro {name}: rotated ({orient})")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER", "PLACED"):
            fail(f"macro {name}: not placed and fixed ({inst.getPlacementStatus()})")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            fail(f"macro {name}: origin off the manufacturing grid")
        halo = inst.getHalo()
        box = rect(inst.getBBox())
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) <= 0:
            fail(f"macro {name}: no halo on every side")
        else:
            keep_out = (box[0] - halo.xMin(), box[1] - halo.yMin(), box[2] + halo.xMax(), box[3] + halo.yMax())
            if any(overlaps(row, keep_out) for row in rows):
                fail(f"macro {name}: a placement row enters its halo")
        if master.getName() == "fakeram_256x128":
            window = "a" if "u_engine_a" in name else "b" if "u_engine_b" in name else None
            parity = None
            for element in reversed(re.split(r"[./]", name)[:-1]):
                if re.search("even", element, re.I):
                    parity = "even"
                elif re.search("odd", element, re.I):
                    parity = "odd"
                if parity:
                    break
            if window is None or parity is None:
                fail(f"macro {name}: cannot tell its window and bank from the name")
                continue
            banks[(window, parity)] = inst
        elif inst.getBBox().yMax() < core.yMax() - NORTH_MARGIN * block.getDefUnits():
            fail(f"macro {name}: not under the north edge")
    for window, north in (("a", True), ("b", False)):
        even = banks.get((window, "even"))
        odd = banks.get((window, "odd"))
        if even is None or odd is None:
            fail(f"window {window}: missing a bank")
            continue
        if even.getOrient() != "MY":
            fail(f"window {window}: even bank is {even.getOrient()}, not MY")
        if odd.getOrient() != "R0":
            fail(f"window {window}: odd bank is {odd.getOrient()}, not R0")
        even_box = even.getBBox()
        odd_box = odd.getBBox()
        channel = um(block, odd_box.xMin() - even_box.xMax())
        if not CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1]:
            fail(f"window {window}: channel is {channel:.2f} um, outside {CHANNEL_RANGE[0]:g} to {CHANNEL_RANGE[1]:g}")
        if macro_pin_side(even) != "east" or macro_pin_side(odd) != "west":
            fail(f"window {window}: bank pins do not face the channel")
        for inst in (even, odd):
            center = (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2
            if (center > core_mid_y) != north:
                fail(f"window {window}: {inst.getName()} is not in the {'north' if north else 'south'}")
        west_gap = um(block, even_box.xMin() - core.xMin())
        if west_gap > 10.0:
            fail(f"window {window}: even bank is {west_gap:.2f} um from the west edge")


def check_pins(block):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = [edge for edge, patterns in EDGES if any(glob_match(p, name) for p in patterns)]
        sides = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.xMin() == die.xMin():
                    sides.add("left")
                elif box.xMax() == die.xMax():
                    sides.add("right")
                elif box.yMax() == die.yMax():
                    sides.add("top")
                elif box.yMin() == die.yMin():
                    sides.add("bottom")
                else:
                    sides.add("inside")
        if len(expected) != 1:
            fail(f"pin {name}: no edge is specified for it")
        elif sides != {expected[0]}:
            fail(f"pin {name}: on {', '.join(sorted(sides)) or 'no edge'}, not {expected[0]}")


def m7_shapes(block, layer):
    """Every M7 shape that is not a reservation obstruction, with what it is."""
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box in via.getBoxes():
                        if box.getTechLayer().getName() == layer.getName():
                            yield f"grid via of {net.getName()}", (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                elif sbox.getTechLayer().getName() == layer.getName():
                    yield f"grid shape of {net.getName()}", rect(sbox)
        wire = net.getWire()
        if wire is not None:
            for shape_layer, box in wire_shapes(wire):
                if shape_layer == layer.getName():
                    yield f"wire of {net.getName()}", box
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer.getName():
                    yield f"pin {bterm.getName()}", rect(box)


def wire_shapes(wire):
    """Every routed segment and via box of a wire, with its layer's name.

    The wire is walked path by path (dbWirePathItr): dbWire.getShape takes
    the index of a shape's first opcode, not a running count, and stops the
    program on any other index."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                # A via's boxes are drawn about its origin, the path's point.
                via = shape.getTechVia() or shape.getVia()
                x, y = item.point.getX(), item.point.getY()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
            else:
                if item.layer is None:
                    fail(f"wire of {wire.getNet().getName()}: a segment without a layer")
                    continue
                shapes.append((item.layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def check_m7(block):
    tech = block.getDb().getTech()
    layer = tech.findLayer(MAX_LAYER)
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail("M7: no track grid")
        return
    die = block.getDieArea()
    half = layer.getWidth() // 2
    tracks = sorted(set(grid.getGridX()))
    reserved = [tracks[i] for i in range(0, len(tracks), 3)]
    obstructions = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == MAX_LAYER and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            obstructions.add((box.xMin() + box.xMax()) // 2)
    missing = [x for x in reserved if x not in obstructions]
    if missing:
        fail(f"M7: {len(missing)} of {len(reserved)} reserved tracks are not blocked, the first at x = {um(block, missing[0]):.3f} um")
    spans = [(x - half, x + half) for x in reserved]
    seen = 0
    for what, box in m7_shapes(block, layer):
        for low, high in spans:
            if box[0] < high and low < box[2]:
                fail(f"M7: {what} on the reserved track at x = {um(block, (low + high) // 2):.3f} um")
                seen += 1
                break
        if seen >= 20:
            fail("M7: more shapes on reserved tracks not listed")
            break


def clock_port(iterm, cache):
    net = iterm.getNet()
    visited = []
    while net is not None:
        name = net.getName()
        if name in cache:
            break
        visited.append(name)
        if net.getBTerms():
            cache[name] = net.getBTerms()[0].getName()
            break
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            cache[name] = None
            break
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [i for i in inst.getITerms() if i.isInputSignal()]
        if len(inputs) != 1:
            cache[name] = None
            break
        net = inputs[0].getNet()
    port = cache.get(net.getName()) if net is not None else None
    for name in visited:
        cache[name] = port
    return port


def scan_successors(net):
    """SI pins and the scan_out port reached from a net through buffers and inverters."""
    found = []
    queue = [net]
    while queue:
        current = queue.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
                found.append(("flop", inst))
                continue
            inputs = [i for i in inst.getITerms() if i.isInputSignal()]
            outputs = [i for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
            if len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isBlock() \
                    and not inst.getMaster().getName().startswith(("SDFH", "DFF", "ICG")):
                queue.append(outputs[0].getNet())
    return found


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    cache = {}
    chained = set()
    chains = 0
    scan_inputs = 0
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        scan_inputs += 1
        steps = scan_successors(bterm.getNet())
        flops_in_chain = []
        domains = set()
        while True:
            targets = [t for kind, t in steps if kind == "flop"]
            ports = [t for kind, t in steps if kind == "port"]
            if len(targets) == 1 and not ports:
                inst = targets[0]
                if inst.getName() in chained:
                    fail(f"chain {match.group(1)}: {inst.getName()} is reached twice")
                    break
                chained.add(inst.getName())
                flops_in_chain.append(inst)
                domains.add(clock_port(inst.findITerm("CLK"), cache))
                steps = scan_successors(inst.findITerm("QN").getNet()) if inst.findITerm("QN").getNet() else []
                continue
            if not targets and ports:
                if ports[0].getName() != f"scan_out[{match.group(1)}]":
                    fail(f"chain {match.group(1)}: ends on {ports[0].getName()}")
                break
            if not flops_in_chain and not targets:
                break
            fail(f"chain {match.group(1)}: broken after {len(flops_in_chain)} flops")
            break
        if not flops_in_chain:
            continue
        chains += 1
        if len(flops_in_chain) > MAX_CHAIN_LENGTH:
            fail(f"chain {match.group(1)}: {len(flops_in_chain)} flops, over {MAX_CHAIN_LENGTH}")
        if len(domains) != 1 or None in domains:
            fail(f"chain {match.group(1)}: clocked from {sorted(str(d) for d in domains)}")
    if chains > scan_inputs:
        fail(f"scan: {chains} chains for {scan_inputs} scan inputs")
    left_out = len(flops) - len(chained)
    if left_out:
        fail(f"scan: {left_out} of {len(flops)} scan flops are on no chain")
    print(f"scan chains traced: {chains}, flops chained: {len(chained)} of {len(flops)}")


def check_supplies(block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if loose:
        fail(f"supply: {len(loose)} supply pins on no net, the first {loose[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()

    check_settings(read_settings(args.settings))

    _, floorplan = load(args.floorplan)
    check_outline(floorplan, "floorplan")
    check_utilization(floorplan)

    _, placed = load(args.placed)
    check_outline(placed, "placed")
    check_macros(placed)
    check_pins(placed)
    check_m7(placed)
    check_chains(placed)
    check_supplies(placed)

    for message in failures:
        print(f"FAIL {message}")
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
