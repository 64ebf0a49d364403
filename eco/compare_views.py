#!/usr/bin/env python3
"""Hand-off views of two releases compared: LEF, pins and Liberty arcs."""

import argparse
import re
import sys


def lef_text(path):
    """LEF lines without comments and blank lines."""
    lines = []
    for line in open(path):
        line = line.split("#", 1)[0].rstrip()
        if line.strip():
            lines.append(line)
    return lines


def lef_pins(lines):
    """Pin name -> its lines (direction, use, shapes)."""
    pins = {}
    current = None
    for line in lines:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            current = match.group(1)
            pins[current] = []
            continue
        if current is not None:
            if re.match(rf"\s*END\s+{re.escape(current)}\s*$", line):
                current = None
            else:
                pins[current].append(line.strip())
    return pins


def liberty_arcs(path):
    """(pin, related pin, timing type, sense, table) -> values, and pin -> capacitance."""
    arcs = {}
    capacitance = {}
    pin = None
    arc = None
    table = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            pin = match.group(1)
            continue
        if text.startswith("timing()") or text.startswith("timing ()"):
            arc = {"related": "", "type": "", "sense": ""}
            continue
        match = re.match(r"capacitance\s*:\s*([-\d.eE]+)", text)
        if match and pin is not None and arc is None:
            capacitance[pin] = float(match.group(1))
            continue
        if arc is not None:
            for key, name in (("related_pin", "related"), ("timing_type", "type"), ("timing_sense", "sense")):
                match = re.match(rf'{key}\s*:\s*"?([^";]+)"?\s*;', text)
                if match:
                    arc[name] = match.group(1)
            match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(", text)
            if match:
                table = match.group(1)
                continue
            match = re.match(r'values\s*\((.*)\)\s*;', text)
            if match and table is not None:
                values = [float(item) for item in re.findall(r"[-\d.eE]+", match.group(1))]
                arcs[(pin, arc["related"], arc["type"], arc["sense"], table)] = values
                table = None
    return arcs, capacitance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="views folder of the earlier release")
    parser.add_argument("after", help="views folder of the new release")
    parser.add_argument("--corners", default="slow typ fast")
    args = parser.parse_args()

    before_lef = lef_text(f"{args.before}/mctf.lef")
    after_lef = lef_text(f"{args.after}/mctf.lef")
    before_pins = lef_pins(before_lef)
    after_pins = lef_pins(after_lef)
    if not before_pins or not after_pins:
        sys.exit("compare_views: a LEF holds no pin")
    print(f"LEF: {'identical' if before_lef == after_lef else 'differs'} "
          f"({len(before_lef)} and {len(after_lef)} lines)")
    moved = sorted(name for name in set(before_pins) | set(after_pins) if before_pins.get(name) != after_pins.get(name))
    print(f"pins: {len(after_pins)} in the new LEF, {len(before_pins)} before, {len(moved)} differ")
    for name in moved[:20]:
        print(f"  pin {name} differs")

    print("Liberty arcs whose values moved (largest change in ps, or fF for pin capacitance):")
    for corner in args.corners.split():
        before_arcs, before_caps = liberty_arcs(f"{args.before}/mctf_{corner}.lib")
        after_arcs, after_caps = liberty_arcs(f"{args.after}/mctf_{corner}.lib")
        if not before_arcs or not after_arcs:
            sys.exit(f"compare_views: no timing arc read at the {corner} corner")
        if set(before_arcs) != set(after_arcs):
            print(f"  {corner}: arcs differ in kind: {len(set(before_arcs) ^ set(after_arcs))}")
        changes = []
        for key in sorted(set(before_arcs) & set(after_arcs)):
            old = before_arcs[key]
            new = after_arcs[key]
            if len(old) != len(new):
                changes.append((float("inf"), key))
                continue
            largest = max(abs(a - b) for a, b in zip(old, new))
            if largest > 0:
                changes.append((largest, key))
        cap_changes = [(abs(after_caps[pin] - before_caps[pin]), pin) for pin in sorted(set(before_caps) & set(after_caps))
                       if after_caps[pin] != before_caps[pin]]
        print(f"  {corner}: {len(changes)} of {len(after_arcs)} tables moved, "
              f"largest {max([item[0] for item in changes], default=0):.3f} ps; "
              f"{len(cap_changes)} pin capacitances moved, largest {max([item[0] for item in cap_changes], default=0):.4f} fF")
        for largest, key in sorted(changes, reverse=True)[:8]:
            pin, related, kind, sense, table = key
            print(f"    {pin} from {related or '-'} {kind} {sense} {table}: {largest:.3f}")


if __name__ == "__main__":
    main()
