"""Cells, flops and standard-cell area of mctf by unit, from the final netlist."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

# Units by the first element of an instance name, and the lanes of u_lift by
# the second
UNITS = {
    "u_loader_a": "window loader A (u_loader_a)",
    "u_loader_b": "window loader B (u_loader_b)",
    "u_engine_a": "operand engine A (u_engine_a)",
    "u_engine_b": "operand engine B (u_engine_b)",
    "u_mapper": "mapper (u_mapper)",
    "u_lift": "lifting side, outside the lanes (u_lift)",
    "u_sequencer": "sequencer (u_sequencer)",
    "u_regfile": "register file (u_regfile)",
    "u_bridge": "register bridge (u_bridge)",
}
LANE = re.compile(r"u_lift\.g_lane\[(\d+)\]\.")
TOP_GROUPS = (
    (re.compile(r"u_context_\w+$"), "pass contexts (u_context_*)"),
    (re.compile(r"u_gate_\w+$"), "clock gates and their copies (u_gate_*)"),
    (re.compile(r"u_(core|cfg)_reset$"), "reset synchronizers (u_core_reset, u_cfg_reset)"),
)

# Cells that the flow adds, by the names that its steps give them (the ECO's
# rounds after the first put their number after "eco", and its port-register
# balancing buffers are clock buffers)
FLOW = (
    (re.compile(r"(clkbuf_\w+|clkload\d+|clock_balance_\d+|delaybuf_\d+_\w+|mctf_ram_clk_\d+|mctf_clk_far_\d+|eco\d*_port_clock_\d+)$"),
     "clock tree, balance and SRAM clock buffers"),
    (re.compile(r"(input\d+|output\d+|eco\d*_port_\d+)$"), "port buffers"),
    (re.compile(r"(hold\d+|eco\d*_hold_\d+)$"), "hold buffers"),
    (re.compile(r"(place\d+|rebuffer\d+|wire\d+|load_slew\d+|eco\d*_slew_\d+|clone\d+|max_cap\d+|max_length\d+)$"), "timing and slew repair cells"),
    (re.compile(r"_\d+__\d+$"), "tie-cell copies"),
)
# Synthesis gates, and those that a functional ECO copied in from a new
# synthesis under its own prefix (eco1__NNN_)
SYNTHESIS = re.compile(r"(eco\d+_)?_\d+_$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")

CONNECTED = "logic between units"


class SizeError(Exception):
    pass


# Libraries

def read_liberty(paths):
    cells = {}
    token = re.compile(r"\b(cell|pin|bus|pg_pin)\s*\(\s*\"?([^)\"\s]+)\"?\s*\)|\barea\s*:\s*([\d.]+)"
                       r"|\bdirection\s*:\s*(\w+)|\b(ff)\s*\(")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in token.finditer(text):
            group, name, area, direction, flop = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"area": None, "pins": {}, "flop": False})
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = name
            elif group == "pg_pin":
                pin = None
            elif area is not None and cell["area"] is None:
                cell["area"] = float(area)
            elif direction and pin:
                cell["pins"].setdefault(pin, direction)
            elif flop:
                cell["flop"] = True
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = float(width) * float(height)
    return sizes


# Netlist

def read_netlist(path):
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise SizeError(f"{path} must hold one flat module, it holds {len(modules)}")
    body = text.split(";", 1)[1]
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", re.S)
    instances = {}
    for master, name, pins in statement.findall(body):
        if master in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        nets = {}
        for pin, expression in connection.findall(pins.strip()):
            expression = expression.strip().strip("{}")
            nets[pin] = [net.strip().lstrip("\\").strip() for net in expression.split(",") if net.strip()]
        instances[name.lstrip("\\")] = (master, nets)
    if not instances:
        raise SizeError(f"no instances in {path}")
    return instances


def read_def_components(path):
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                components[fields[1].replace("\\", "")] = fields[2]
    raise SizeError(f"no COMPONENTS section in {path}")


# Attribution

def named_group(name):
    lane = LANE.match(name)
    if lane:
        return f"lifting lane {lane.group(1)} (u_lift.g_lane[{lane.group(1)}])"
    head = name.split(".", 1)[0]
    if "." in name and head in UNITS:
        return UNITS[head]
    for pattern, group in TOP_GROUPS:
        if "." in name and pattern.match(head):
            return group
    return None


def flow_group(name):
    for pattern, group in FLOW:
        if pattern.match(name):
            return group
    return None


def attribute(instances, cells):
    """Group of every instance, and the rule that gave it."""
    groups = {}
    unmatched = []
    anonymous = []
    for name, (master, _) in instances.items():
        group = named_group(name)
        if group is None and "." not in name:
            group = flow_group(name)
        if group is not None:
            groups[name] = group
        elif SYNTHESIS.match(name):
            anonymous.append(name)
        else:
            unmatched.append(name)
    if unmatched:
        raise SizeError(f"{len(unmatched)} instances match no unit and no flow step "
                        f"(such as {', '.join(unmatched[:3])})")

    # Driver and loads of every net, by cell pin direction
    drivers = {}
    loads = defaultdict(list)
    for name, (master, nets) in instances.items():
        for pin, connected in nets.items():
            direction = cells[master]["pins"].get(pin)
            if direction is None:
                raise SizeError(f"{master} has no pin {pin} in its Liberty view ({name})")
            for net in connected:
                if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
                    continue
                if direction == "output":
                    drivers[net] = name
                else:
                    loads[net].append(name)

    # Synthesis cells carry no unit in their names. Each one goes with the
    # unit that most of its inputs come from, in order from the registers and
    # SRAMs outwards, so that a datapath gate with one control input from
    # another unit stays with its data. A cell whose inputs are split evenly,
    # or that only ports and constants drive, goes with the unit it feeds if
    # that is one of the candidates, and otherwise to the logic between units. Buffers
    # that the flow put in data paths pass their input's unit on, and the
    # clock tree passes none.
    transparent = {name for name, group in groups.items() if group in
                   ("port buffers", "hold buffers", "timing and slew repair cells")}
    unit_of = {name: group for name, group in groups.items()
               if name not in transparent and not group.startswith("clock") and group != "tie-cell copies"}
    pending = set(anonymous) | transparent

    def inputs(name):
        master, nets = instances[name]
        pins = cells[master]["pins"]
        return [drivers[net] for pin, connected in nets.items() if pins.get(pin) != "output"
                for net in connected if net in drivers]

    def outputs(name):
        master, nets = instances[name]
        pins = cells[master]["pins"]
        return [load for pin, connected in nets.items() if pins.get(pin) == "output"
                for net in connected for load in loads.get(net, ())]

    # Units that each pending cell feeds, up to the next registers
    feeds = {}
    for root in pending:
        if root in feeds:
            continue
        stack = [(root, iter(outputs(root)))]
        reached = {root: set()}
        while stack:
            node, children = stack[-1]
            for child in children:
                if child in unit_of:
                    reached[node].add(unit_of[child])
                elif child in pending:
                    if child in feeds:
                        reached[node] |= feeds[child]
                    elif child not in reached:
                        reached[child] = set()
                        stack.append((child, iter(outputs(child))))
                        break
            else:
                stack.pop()
                feeds[node] = reached[node]
                if stack:
                    reached[stack[-1][0]] |= reached[node]

    # Votes in topological order from the registers
    sources = {name: [driver for driver in inputs(name) if driver in pending] for name in pending}
    waiting = {name: len(set(found)) for name, found in sources.items()}
    users = defaultdict(set)
    for name, found in sources.items():
        for driver in found:
            users[driver].add(name)
    ready = [name for name, count in waiting.items() if count == 0]
    label = {}
    rules = defaultdict(int)
    while ready:
        name = ready.pop()
        votes = defaultdict(int)
        for driver in inputs(name):
            unit = unit_of.get(driver) or label.get(driver)
            if unit and unit != CONNECTED:
                votes[unit] += 1
        best = max(votes.values(), default=0)
        candidates = {unit for unit, count in votes.items() if count == best}
        fed = feeds[name]
        if len(candidates) == 1:
            label[name] = next(iter(candidates))
            rule = "most inputs from one unit"
        elif candidates and len(candidates & fed) == 1:
            label[name] = next(iter(candidates & fed))
            rule = "inputs tied between units, feeding one of them"
        elif not candidates and len(fed) == 1:
            label[name] = next(iter(fed))
            rule = "driven by ports or constants alone, feeding one unit"
        elif candidates or fed:
            label[name] = CONNECTED
            rule = "between units"
        else:
            label[name] = None
            rule = "connected to no unit"
        if name not in transparent:
            rules[rule] += 1
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    looped = [name for name in pending if name not in label]
    if looped:
        raise SizeError(f"{len(looped)} cells lie on combinational loops (such as {', '.join(looped[:3])})")
    orphans = [name for name in anonymous if label[name] is None]
    if orphans:
        raise SizeError(f"{len(orphans)} synthesis cells are connected to no unit "
                        f"(such as {', '.join(orphans[:3])})")
    for name in anonymous:
        groups[name] = label[name]
    return groups, rules


# Table

ORDER = (
    "window loader A", "window loader B", "operand engine A", "operand engine B", "mapper",
    "lifting side", "lifting lane", "sequencer", "register file", "register bridge",
    "pass contexts", "clock gates", "reset synchronizers", CONNECTED, "clock tree",
    "port buffers", "hold buffers", "timing and slew repair", "tie-cell",
)


def row_key(group):
    for index, prefix in enumerate(ORDER):
        if group.startswith(prefix):
            return (index, group)
    return (len(ORDER), group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist (6_final.v)")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="final DEF, for the fill and tap cells that the netlist leaves out")
    parser.add_argument("--lib-dir", required=True, help="ASAP7 NLDM folder")
    parser.add_argument("--lef-dir", required=True, help="ASAP7 LEF folder")
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x28"])
    args = parser.parse_args()
    try:
        report(args)
    except SizeError as error:
        print(f"unit sizes: {error}", flush=True)
        print("UNIT SIZES ERROR", flush=True)
        return 2
    return 0


def report(args):
    lib_dir = Path(args.lib_dir)
    libs = sorted(lib_dir.glob("asap7sc7p5t_*_TT_nldm_*"))
    libs = [path for path in libs if "_SRAM_" not in path.name and "FAKE" not in path.name]
    libs += [lib_dir / f"{macro}.lib" for macro in args.macros]
    missing = [str(path) for path in libs if not path.is_file()]
    if missing or len(libs) == len(args.macros):
        raise SizeError(f"missing Liberty files in {lib_dir}: {', '.join(missing) or 'no TT cell views'}")
    cells = read_liberty(libs)
    lef_dir = Path(args.lef_dir)
    macro_area = read_lef_sizes([lef_dir / f"{macro}.lef" for macro in args.macros])
    site_area = read_lef_sizes(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")))

    instances = read_netlist(args.netlist)
    unknown = sorted({master for master, _ in instances.values() if master not in cells})
    if unknown:
        raise SizeError(f"{len(unknown)} cells have no Liberty view: {', '.join(unknown[:5])}")
    no_area = sorted({master for master, _ in instances.values()
                      if master not in args.macros and cells[master]["area"] is None})
    if no_area or set(args.macros) - set(macro_area):
        raise SizeError(f"no area for {', '.join(no_area or sorted(set(args.macros) - set(macro_area)))}")

    groups, rules = attribute(instances, cells)

    # Physical-only cells of the DEF, and agreement with the netlist
    components = read_def_components(args.def_file)
    extra = {name: master for name, master in components.items() if name not in instances}
    logical = [name for name, master in extra.items() if not PHYSICAL.match(master)]
    absent = [name for name in instances if name not in components]
    if logical or absent:
        raise SizeError(f"the DEF and the netlist differ: {len(logical)} DEF cells other than fill and tap "
                        f"are not in the netlist, {len(absent)} netlist cells are not in the DEF "
                        f"(such as {', '.join((logical + absent)[:3])})")
    mismatched = [name for name, (master, _) in instances.items() if components[name] != master]
    if mismatched:
        raise SizeError(f"{len(mismatched)} cells have another master in the DEF (such as {mismatched[0]})")

    rows = defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0, "srams": 0, "sram_area": 0.0})
    for name, (master, _) in instances.items():
        row = rows[groups[name]]
        if master in args.macros:
            row["srams"] += 1
            row["sram_area"] += macro_area[master]
            continue
        row["cells"] += 1
        row["flops"] += cells[master]["flop"]
        row["area"] += cells[master]["area"]
    total = {key: sum(row[key] for row in rows.values()) for key in ("cells", "flops", "area", "srams", "sram_area")}

    print(f".. Written by scripts/unit_sizes.py from {Path(args.netlist).name}.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells_text in (("unit", "cells", "flops", "cell area (um2)", "share", "SRAMs (um2)"),):
        print("   * - " + "\n     - ".join(cells_text))
    for group in sorted(rows, key=row_key):
        row = rows[group]
        share = 100.0 * row["area"] / total["area"]
        sram = f"{row['srams']} ({row['sram_area']:,.1f})" if row["srams"] else ""
        print(f"   * - {group}\n     - {row['cells']:,}\n     - {row['flops']:,}\n     - {row['area']:,.1f}"
              f"\n     - {share:.1f}%\n     - {sram}")
    print(f"   * - total\n     - {total['cells']:,}\n     - {total['flops']:,}\n     - {total['area']:,.1f}"
          f"\n     - 100.0%\n     - {total['srams']} ({total['sram_area']:,.1f})")
    print()

    physical = defaultdict(lambda: [0, 0.0])
    for master in extra.values():
        if master not in site_area:
            raise SizeError(f"no LEF size for {master} in {lef_dir}")
        kind = re.match(r"(TAPCELL|FILLER|DECAP)", master).group(1)
        physical[kind][0] += 1
        physical[kind][1] += site_area[master]
    names = {"TAPCELL": "tap cells", "FILLER": "fill cells", "DECAP": "decap cells"}
    print("Excluded, as physical-only cells of the DEF: " + ", ".join(
        f"{count:,} {names[kind]} ({area:,.1f} um2)" for kind, (count, area) in sorted(physical.items())) + ".")
    print("Synthesis cells carry no unit in their names, so they are given one by connectivity: "
          + ", ".join(f"{count:,} {rule}" for rule, count in rules.items()) + ".")


if __name__ == "__main__":
    sys.exit(main())
