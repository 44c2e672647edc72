#!/usr/bin/env python3
"""Compare two gate netlists of one top by the fan-in cone of each endpoint and list what an ECO must bring in.

An endpoint is a register's data or clock pin, a hardened block's input pin or an output port.
Each cone is hashed down to register outputs, block outputs, input ports and tie cells, with
gate and net names, sizes, threshold voltages, buffers and inverter pairs left out, so that a
cone the change did not touch hashes alike in both."""
import argparse
import collections
import gzip
import hashlib
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
# a cell's function, without its drive strength and threshold voltage
FUNCTION = re.compile(r"(x\d+(p\d+)?f?)?_ASAP7_75t_\w+$")


def base_name(name):
    return REGISTER_SUFFIX.sub("", name.lstrip("\\"))


def read_directions(libraries):
    """Pin directions of every cell in the Liberty files."""
    directions = {}
    for path in libraries:
        cell = None
        pin = None
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco_cones: no module in {path}")
    body = module.group(3)
    inputs = set()
    outputs = set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            (inputs if kind == "input" else outputs).add(name.strip())
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\").strip()] = (master, dict(CONNECTION.findall(pins)))
    if "assign" in re.sub(r"//.*", "", body).split():
        sys.exit(f"eco_cones: {path} has assign statements, which this script does not read")
    return inputs, outputs, cells


class Netlist:
    def __init__(self, path, directions, sequential):
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        unknown = set()
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                if not net:
                    continue
                direction = directions[master].get(pin)
                if direction is None:
                    unknown.add(f"{master}/{pin}")
                elif direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        if unknown:
            sys.exit("eco_cones: no direction for " + " ".join(sorted(unknown)[:10]))
        self.directions = directions
        self.sequential = sequential
        self.memo = {}

    def kind(self, name):
        master = self.cells[name][0]
        if self.sequential(master):
            return "register"
        if master not in self.sequential.standard:
            return "block"
        return "gate"

    def leaf(self, net):
        """The name of what drives a net where a cone ends, or None inside a cone."""
        if net in self.inputs:
            return f"port:{net}"
        if net.startswith("1'b") or net.startswith("1'h"):
            return f"const:{net}"
        if net not in self.driver:
            return "undriven"
        name, pin = self.driver[net]
        master = self.cells[name][0]
        kind = self.kind(name)
        if kind == "register":
            return f"register:{base_name(name)}/{pin}"
        if kind == "block":
            return f"block:{name}/{pin}"
        if master.startswith("TIE"):
            return f"tie:{master.split('_')[0]}"
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            value = leaf
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            self.memo[net] = "loop"
            inputs = [(p, self.signature(n)) for p, n in sorted(pins.items())
                      if self.directions[master].get(p) != "output"]
            function = FUNCTION.sub("", master)
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                value = inputs[0][1]
            elif function == "INV":
                value = inputs[0][1][4:] if inputs[0][1].startswith("not:") else f"not:{inputs[0][1]}"
            else:
                text = ",".join(f"{p}={v}" for p, v in inputs)
                value = hashlib.sha1(f"{function}.{pin}({text})".encode()).hexdigest()
        self.memo[net] = value
        return value

    def cone(self, net, cells):
        """Adds the gates in front of a net to cells."""
        stack = [net]
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if self.directions[master].get(pin) != "output":
                    stack.append(input_net)

    def endpoints(self):
        """Each endpoint's key and the nets of its pins, by pin."""
        result = {}
        for name, (master, pins) in self.cells.items():
            kind = self.kind(name)
            if kind == "gate":
                continue
            key = base_name(name) if kind == "register" else name
            result[f"{kind}:{key}"] = {pin: net for pin, net in pins.items()
                                       if self.directions[master].get(pin) != "output" and net}
        for port in self.outputs:
            result[f"port:{port}"] = {"": port}
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the released netlist")
    parser.add_argument("--new", required=True, help="the patched netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the kit's cells")
    parser.add_argument("--block-lib", action="append", default=[], help="Liberty of hardened blocks")
    parser.add_argument("--out", required=True, help="JSON of the changed endpoints and the cells to bring in")
    args = parser.parse_args()

    directions = read_directions(args.lib)
    standard = set(directions)
    directions.update(read_directions(args.block_lib))

    def sequential(master):
        return master in standard and re.match(r"(S?DFF|DHL|DLL|SDF|ASYNC|ICG)", master) is not None
    sequential.standard = standard

    old = Netlist(args.old, directions, sequential)
    new = Netlist(args.new, directions, sequential)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    removed = sorted(set(old_endpoints) - set(new_endpoints))
    added = sorted(set(new_endpoints) - set(old_endpoints))
    changed = []
    for key in sorted(set(old_endpoints) & set(new_endpoints)):
        old_pins = {pin: old.signature(net) for pin, net in old_endpoints[key].items()}
        new_pins = {pin: new.signature(net) for pin, net in new_endpoints[key].items()}
        if old_pins != new_pins:
            changed.append(key)

    # The new netlist's gates in front of every changed or added endpoint
    cells = set()
    for key in changed + added:
        for net in new_endpoints[key].values():
            new.cone(net, cells)
    new_registers = {key: name for name in new.cells if new.kind(name) == "register"
                     for key in [f"register:{base_name(name)}"] if key in added}

    report = {
        "old": args.old,
        "new": args.new,
        "changed": changed,
        "added": added,
        "removed": removed,
        "new_register_cells": new_registers,
        "cone_cells": sorted(cells),
        "cone_masters": dict(collections.Counter(new.cells[name][0] for name in cells)),
    }
    with open(args.out, "w") as out:
        json.dump(report, out, indent=1)
    kinds = collections.Counter(key.split(":")[0] for key in changed)
    print(f"eco_cones: {len(changed)} endpoints changed ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
          f"{len(added)} added, {len(removed)} removed; {len(cells)} gates to bring in")


if __name__ == "__main__":
    main()
