#!/usr/bin/env python3
"""Figures of the hand-off views for the integration notes.

Reads the abstract LEF and the Liberty views that `make views` writes and
prints, as reStructuredText-ready lines:

* signal pins by edge: count, layers and span along the edge;
* supply pins: count and layer for each net;
* for each Liberty view and each clock port: its capacitance and the range
  of its clock-tree-path arcs (minimum and maximum, rising and falling).

It fails when a file is missing, when the LEF has no outline or a pin with no
shape, when a signal pin lies on no edge, or when a clock port has no arcs.
"""
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"view_figures: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE in the macro")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            found = re.match(r"LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    fail(f"{path}: pin {name} has a shape before any layer")
                shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        fail(f"{path}: no pins")
    return width, height, pins


def edge_of(shapes, width, height, name):
    layer, x1, y1, x2, y2 = shapes[0]
    tolerance = 0.001
    if x1 <= tolerance:
        return "west", layer, (y1 + y2) / 2
    if x2 >= width - tolerance:
        return "east", layer, (y1 + y2) / 2
    if y1 <= tolerance:
        return "south", layer, (x1 + x2) / 2
    if y2 >= height - tolerance:
        return "north", layer, (x1 + x2) / 2
    fail(f"signal pin {name} lies on no edge ({x1} {y1} {x2} {y2})")


def lef_figures(path):
    width, height, pins = read_lef(path)
    print(f"outline: {width:g} x {height:g} um ({width * height:,.1f} um2)")
    edges = {}
    supplies = {}
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in shapes})
            supplies[name] = (len(shapes), layers)
            continue
        edge, layer, position = edge_of(shapes, width, height, name)
        entry = edges.setdefault(edge, {"pins": 0, "layers": set(), "low": position, "high": position})
        entry["pins"] += 1
        entry["layers"].add(layer)
        entry["low"] = min(entry["low"], position)
        entry["high"] = max(entry["high"], position)
    for edge in ("west", "east", "north", "south"):
        if edge not in edges:
            print(f"{edge}: no pins")
            continue
        entry = edges[edge]
        axis = "y" if edge in ("west", "east") else "x"
        print(f"{edge}: {entry['pins']} pins on {', '.join(sorted(entry['layers']))}, "
              f"{axis} = {entry['low']:.1f} to {entry['high']:.1f} um")
    for name, (count, layers) in sorted(supplies.items()):
        print(f"supply {name}: {count} shapes on {', '.join(layers)}")
    if not supplies:
        fail(f"{path}: no supply pins")


def blocks(text, pattern):
    """Bodies of the groups whose header matches pattern, braces balanced."""
    for start in re.finditer(pattern + r"\s*\{", text):
        depth, index = 1, start.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            fail(f"unbalanced braces after {start.group(0)!r}")
        yield start, text[start.end():index - 1]


def liberty_figures(path, clocks):
    text = Path(path).read_text()
    for clock in clocks:
        found = list(blocks(text, r"\bpin\s*\(\s*\"?%s\"?\s*\)" % re.escape(clock)))
        if not found:
            fail(f"{path}: no pin {clock}")
        body = found[0][1]
        capacitance = re.search(r"(?m)^\s*capacitance\s*:\s*([\d.eE+-]+)", body)
        if not capacitance:
            fail(f"{path}: pin {clock} has no capacitance")
        arcs = {}
        for _, timing in blocks(body, r"\btiming\s*\(\s*\)"):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", timing)
            if not kind or "clock_tree_path" not in kind.group(1):
                continue
            for edge in ("cell_rise", "cell_fall"):
                for _, table in blocks(timing, r"\b%s\s*\([^)]*\)" % edge):
                    listed = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                    if not listed:
                        fail(f"{path}: pin {clock}: {kind.group(1)} {edge} has no values")
                    values = [float(v) for v in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", listed.group(1))]
                    if not values:
                        fail(f"{path}: pin {clock}: {kind.group(1)} {edge} has no values")
                    low, high = arcs.setdefault(kind.group(1), {}).get(edge, (min(values), max(values)))
                    arcs[kind.group(1)][edge] = (min(low, *values), max(high, *values))
        if not arcs:
            fail(f"{path}: pin {clock} has no clock-tree-path arcs")
        parts = []
        for kind in sorted(arcs):
            for edge, (low, high) in sorted(arcs[kind].items()):
                parts.append(f"{kind} {edge} {low:g} to {high:g}")
        print(f"{Path(path).name} {clock}: capacitance {float(capacitance.group(1)):g}; " + "; ".join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", help="the hand-off folder")
    parser.add_argument("--clock", action="append", default=None, help="clock port (default clk and cfg_clk)")
    args = parser.parse_args()
    views = Path(args.views)
    lef = views / "mctf.lef"
    if not lef.is_file():
        fail(f"no {lef}")
    lef_figures(lef)
    for corner in ("slow", "typ", "fast"):
        liberty = views / f"mctf_{corner}.lib"
        if not liberty.is_file():
            fail(f"no {liberty}")
        liberty_figures(liberty, args.clock or ["clk", "cfg_clk"])


if __name__ == "__main__":
    main()
