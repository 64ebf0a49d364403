#!/usr/bin/env python3
"""Registers whose next state an RTL change alters, and the cones that feed them."""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from glob import glob


# Liberty functions

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cell name -> {"inputs": [...], "outputs": {pin: function or None}, "state": bool}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match and cell is None:
                    cell = {"inputs": [], "outputs": {}, "state": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                    if match and pin is None:
                        pin = {"name": match.group(1), "direction": None, "function": None}
                        pin_depth = depth
                    if re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
                        cell["state"] = True
                    if pin is not None:
                        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                        if match:
                            pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text, inputs):
    """A liberty function as a Python expression over the pin names, with M the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left}|{parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left}^{parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left}&{parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(M^{parse_unary()})"
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        else:
            token = take()
            if token == "1":
                value = "M"
            elif token == "0":
                value = "0"
            elif token in inputs:
                value = f"v[{inputs.index(token)}]"
            else:
                raise ValueError(f"unknown pin {token} in function '{text}'")
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return expression


# Netlists

def read_netlist(path):
    """Ports, and instances as (master, {pin: net}), of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        raise SystemExit(f"{path}: assign statements are not read")
    ports = {"input": [], "output": []}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[direction].append(f"{name}[{index}]")
            else:
                ports[direction].append(name)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "reg"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            value = value.strip()
            if value.startswith("{"):
                items = [item.strip() for item in value.strip("{} ").split(",")]
                for index, item in enumerate(reversed(items)):
                    pins[f"{pin}[{index}]"] = item.lstrip("\\").strip()
            elif value:
                pins[pin] = value.lstrip("\\").strip()
        instances[name] = (master, pins)
    return ports, instances


AUTO_NAME = re.compile(r"^_\d+_$")


class Design:
    """A netlist with its cells' functions: drivers, leaves and endpoints."""

    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.leaves = {}
        self.endpoints = {}
        for net in self.ports["input"]:
            self.leaves[net] = f"input {net}"
        for net in self.ports["output"]:
            self.endpoints[f"output {net}"] = net
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if master.startswith(("TIEHI", "TIELO")):
                net = pins.get("H") or pins.get("L")
                if net is None:
                    continue
                if AUTO_NAME.match(name):
                    self.leaves[net] = "1" if master.startswith("TIEHI") else "0"
                else:
                    self.leaves[net] = f"tie {name}"
                continue
            if cell is None or cell["state"]:
                outputs = cell["outputs"] if cell else None
                inputs = cell["inputs"] if cell else None
                for pin, net in pins.items():
                    is_output = pin in outputs if outputs is not None else self.is_macro_output(pin)
                    if is_output:
                        self.leaves[net] = f"{name}/{pin}"
                    elif inputs is None or pin in inputs:
                        if pin in ("CLK", "clk"):
                            continue
                        self.endpoints[f"{name}/{pin}"] = net
                continue
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = name
        for net in list(self.driver):
            if net in self.leaves:
                raise SystemExit(f"net {net} has two drivers")

    @staticmethod
    def is_macro_output(pin):
        return pin.startswith("rd_out")

    def cone(self, net, seen):
        """Gates in the fan-in of net, up to leaves."""
        stack = [net]
        while stack:
            net = stack.pop()
            name = self.driver.get(net)
            if name is None or name in seen:
                continue
            seen.add(name)
            master, pins = self.instances[name]
            for pin in self.library[master]["inputs"]:
                stack.append(pins[pin])
        return seen

    def signature(self, net, memo):
        """Structural hash of the logic behind a net, with leaves by name."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.leaves:
                memo[current] = self.leaves[current]
                stack.pop()
                continue
            name = self.driver.get(current)
            if name is None:
                raise SystemExit(f"net {current} has no driver")
            master, pins = self.instances[name]
            inputs = [pins[pin] for pin in self.library[master]["inputs"]]
            missing = [item for item in inputs if item not in memo]
            if missing:
                stack.extend(missing)
                continue
            output_pin = [pin for pin in pins if pin in self.library[master]["outputs"] and pins[pin] == current][0]
            key = master + "/" + output_pin + "(" + ",".join(memo[item] for item in inputs) + ")"
            memo[current] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return memo[net]

    def simulate(self, leaf_values, mask, functions):
        """Net values for random leaf values, in one pass over the gates in order."""
        values = {}
        for net, leaf in self.leaves.items():
            if leaf == "1":
                values[net] = mask
            elif leaf == "0":
                values[net] = 0
            else:
                values[net] = leaf_values(leaf)
        order = []
        state = {}
        for net in self.driver:
            if net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in values or state.get(current) == 2:
                    continue
                if expanded:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current) == 1:
                    raise SystemExit(f"combinational loop through {current}")
                state[current] = 1
                stack.append((current, True))
                name = self.driver.get(current)
                if name is None:
                    raise SystemExit(f"net {current} has no driver")
                master, pins = self.instances[name]
                for pin in self.library[master]["inputs"]:
                    stack.append((pins[pin], False))
        for net in order:
            name = self.driver[net]
            master, pins = self.instances[name]
            for pin, function in functions[master].items():
                if pins.get(pin) == net:
                    arguments = [values[pins[item]] for item in self.library[master]["inputs"]]
                    values[net] = function(arguments, mask)
        return values


def register_support(design, name):
    """Leaves of a register's next state, its own output by that name."""
    gates = design.cone(design.instances[name][1]["D"], set())
    support = set()
    for gate in gates:
        master, pins = design.instances[gate]
        for pin in design.library[master]["inputs"]:
            leaf = design.leaves.get(pins[pin])
            if leaf is not None:
                support.add("own output" if leaf.startswith(name + "/") else leaf)
    return sorted(support)


def register_names(design):
    return {name for name, (master, pins) in design.instances.items()
            if design.library.get(master, {}).get("state") and "D" in pins}


def register_classes(before, after, functions, patterns):
    """Classes of registers that keep equal values, over both netlists.

    Synthesis keeps one register of a set that it finds equal, and after the
    patch may keep another one, or have a gate read another member. Registers
    that read the same leaves are grouped, and a group is split until each
    member's next state equals the others' whenever the members' outputs are
    equal (one step of induction, on random values).
    """
    in_before = register_names(before)
    in_after = register_names(after)
    groups = {}
    for name in sorted(in_before | in_after):
        design = before if name in in_before else after
        groups.setdefault(tuple(register_support(design, name)), []).append(name)
    classes = [members for members in groups.values() if len(members) > 1]
    generator = random.Random(3)
    mask = (1 << patterns) - 1
    while True:
        member_class = {name: index for index, members in enumerate(classes) for name in members}
        drawn = {}

        def value(leaf):
            register, _, pin = leaf.rpartition("/")
            if register in member_class:
                leaf = f"class {member_class[register]}/{pin}"
            if leaf not in drawn:
                drawn[leaf] = generator.getrandbits(patterns)
            return drawn[leaf]

        values_before = before.simulate(value, mask, functions)
        values_after = after.simulate(value, mask, functions)
        refined = []
        for members in classes:
            split = {}
            for name in members:
                if name in in_before:
                    state = values_before[before.instances[name][1]["D"]]
                else:
                    state = values_after[after.instances[name][1]["D"]]
                split.setdefault(state, []).append(name)
            refined.extend(part for part in split.values() if len(part) > 1)
        if len(refined) == len(classes) and all(len(x) == len(y) for x, y in zip(refined, classes)):
            return {name: index for index, members in enumerate(classes) for name in members}
        classes = refined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="synthesised netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True, help="liberty files or globs")
    parser.add_argument("--out", required=True, help="JSON of the changed endpoints and their cones")
    parser.add_argument("--report", required=True, help="text summary")
    parser.add_argument("--edits", required=True, help="the same as tab-separated lines for the database session")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--rounds", type=int, default=4)
    args = parser.parse_args()

    paths = sorted({path for item in args.liberty for path in glob(item)})
    if not paths:
        raise SystemExit("no liberty file found")
    library = read_liberty(paths)
    functions = {}
    before = Design(args.before, library)
    after = Design(args.after, library)
    for design in (before, after):
        for master, _ in design.instances.values():
            cell = library.get(master)
            if cell is None or cell["state"] or master in functions or master.startswith(("TIEHI", "TIELO")):
                continue
            functions[master] = {}
            for pin, text in cell["outputs"].items():
                if text is None:
                    raise SystemExit(f"{master}/{pin} has no function")
                code = compile_function(text, cell["inputs"])
                functions[master][pin] = eval(f"lambda v, M: {code}")

    # Registers of one class are read through one leaf in both netlists.
    # One that only one netlist holds must belong to a class.
    member_class = register_classes(before, after, functions, args.patterns)
    in_before = register_names(before)
    in_after = register_names(after)
    class_members = {}
    for name, index in member_class.items():
        if name in in_before:
            class_members.setdefault(index, []).append(name)
    for name in sorted(in_before ^ in_after):
        if name not in member_class or member_class[name] not in class_members:
            raise SystemExit(f"register {name} is in one netlist only and equals no register of the frozen one")
    original_leaves = dict(after.leaves)
    for design in (before, after):
        for net, leaf in design.leaves.items():
            register, _, pin = leaf.rpartition("/")
            if register in member_class:
                design.leaves[net] = f"class {member_class[register]}/{pin}"
    merged = sorted(in_before ^ in_after)
    for design in (before, after):
        for endpoint in list(design.endpoints):
            if endpoint.rsplit("/", 1)[0] in merged:
                del design.endpoints[endpoint]

    # Endpoints of both netlists, matched by name
    lost = sorted(set(before.endpoints) - set(after.endpoints))
    new = sorted(set(after.endpoints) - set(before.endpoints))
    if lost or new:
        raise SystemExit(f"endpoints differ: {len(lost)} only before ({lost[:5]}), {len(new)} only after ({new[:5]})")
    new_leaves = sorted(set(after.leaves.values()) - set(before.leaves.values()) - {"0", "1"})

    # Structure first, then random values on the rest
    memo_before = {}
    memo_after = {}
    candidates = []
    for endpoint in sorted(after.endpoints):
        if before.signature(before.endpoints[endpoint], memo_before) != after.signature(after.endpoints[endpoint], memo_after):
            candidates.append(endpoint)
    generator = random.Random(1)
    mask = (1 << args.patterns) - 1
    changed = set()
    for _ in range(args.rounds):
        drawn = {}

        def leaf_values(leaf):
            if leaf not in drawn:
                drawn[leaf] = generator.getrandbits(args.patterns)
            return drawn[leaf]

        values_before = before.simulate(leaf_values, mask, functions)
        values_after = after.simulate(leaf_values, mask, functions)
        for endpoint in candidates:
            if values_before[before.endpoints[endpoint]] != values_after[after.endpoints[endpoint]]:
                changed.add(endpoint)
    # Resynthesis maps most of the design with other gates. An endpoint that
    # differs in structure but agrees on every pattern is taken as unchanged
    # and keeps its cone; this is not a proof, and the sign-off's equivalence
    # check of the result against the patched netlist is the one that proves
    # every register.
    unproved = sorted(set(candidates) - changed)

    copied = sorted(changed)
    gates = set()
    for endpoint in copied:
        after.cone(after.endpoints[endpoint], gates)
    leaves = set()
    for name in gates:
        master, pins = after.instances[name]
        for pin in library[master]["inputs"]:
            if pins[pin] in after.leaves:
                leaves.add(pins[pin])
    for endpoint in copied:
        if after.endpoints[endpoint] in after.leaves:
            leaves.add(after.endpoints[endpoint])
    # Gates of the frozen netlist that only the changed registers read: the
    # ECO removes their counterparts from the database
    loads = {}
    for name, (master, pins) in before.instances.items():
        outputs = library.get(master, {}).get("outputs", {})
        for pin, net in pins.items():
            if pin not in outputs:
                loads.setdefault(net, []).append((name, pin))
    old_cone = set()
    for endpoint in copied:
        before.cone(before.endpoints[endpoint], old_cone)
    output_net = {}
    for name in old_cone:
        master, pins = before.instances[name]
        output_net[name] = [net for pin, net in pins.items() if pin in library[master]["outputs"]][0]
    changed_pins = {tuple(endpoint.rsplit("/", 1)) for endpoint in copied}
    dead = set()
    growing = True
    while growing:
        growing = False
        for name in old_cone - dead:
            net = output_net[name]
            if net in before.ports["output"]:
                continue
            if all(load in dead or (load, pin) in changed_pins for load, pin in loads.get(net, [])):
                dead.add(name)
                growing = True

    ties = sorted(name for name, (master, _) in after.instances.items()
                  if master.startswith(("TIEHI", "TIELO")) and not AUTO_NAME.match(name))

    result = {
        "changed": sorted(changed),
        "unproved": unproved,
        "endpoints": {endpoint: after.endpoints[endpoint] for endpoint in copied},
        "gates": {name: {"master": after.instances[name][0], "pins": after.instances[name][1]} for name in sorted(gates)},
        "ties": {name: {"master": after.instances[name][0], "pins": after.instances[name][1]} for name in ties},
        "leaves": {net: after.leaves[net] for net in sorted(leaves)},
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
        handle.write("\n")

    # Lines for the database session: leaf nets by the pin or port that
    # drives them, then tie cells, gates and endpoints with their nets
    with open(args.edits, "w") as handle:
        for net in sorted(leaves):
            leaf = after.leaves[net]
            if leaf.startswith("input "):
                handle.write(f"leaf\t{net}\tport\t{leaf[6:]}\n")
            elif leaf.startswith("tie "):
                continue
            elif leaf in ("0", "1"):
                raise SystemExit(f"the cones read the constant net {net}")
            else:
                # a register that the frozen netlist merged away is read
                # through a member of its class that the database holds
                instance, pin = original_leaves[net].rsplit("/", 1)
                if instance in member_class and instance not in in_before:
                    instance = class_members[member_class[instance]][0]
                handle.write(f"leaf\t{net}\tpin\t{instance}\t{pin}\n")
        for group in ("ties", "gates"):
            for name, item in result[group].items():
                connections = "\t".join(f"{pin}={net}" for pin, net in sorted(item["pins"].items()))
                handle.write(f"{group[:-1]}\t{name}\t{item['master']}\t{connections}\n")
        for endpoint, net in result["endpoints"].items():
            if endpoint.startswith("output "):
                raise SystemExit(f"a changed output ({endpoint}) is not handled")
            instance, pin = endpoint.rsplit("/", 1)
            handle.write(f"endpoint\t{instance}\t{pin}\t{net}\n")

    with open(args.report, "w") as handle:
        handle.write(f"endpoints compared: {len(after.endpoints)}\n")
        handle.write(f"register classes: {len(set(member_class.values()))} of {len(member_class)} registers\n")
        for name in merged:
            where = "frozen" if name in in_before else "patched"
            handle.write(f"register {name} only in the {where} netlist, class of {', '.join(class_members[member_class[name]])}\n")
        handle.write(f"structurally different: {len(candidates)}\n")
        handle.write(f"changed in random patterns ({args.rounds} x {args.patterns}): {len(changed)}\n")
        handle.write(f"different in structure, same in every pattern (kept, not proved here): {len(unproved)}\n")
        handle.write(f"new leaves: {len(new_leaves)} ({', '.join(new_leaves)})\n")
        handle.write(f"gates to copy: {len(gates)}; tie cells: {len(ties)}; leaves read: {len(leaves)}\n")
        new_nets = {net for name in list(gates) + ties for net in after.instances[name][1].values()} - leaves
        handle.write(f"nets of the new cells: {len(new_nets)} new, {len(leaves)} existing\n")
        handle.write(f"gates of the frozen netlist that only the changed registers read: {len(dead)}\n")
        for endpoint in sorted(changed):
            handle.write(f"changed {endpoint}\n")
    print(open(args.report).read(), end="")
    if not copied:
        sys.exit("no endpoint changed")


if __name__ == "__main__":
    main()
