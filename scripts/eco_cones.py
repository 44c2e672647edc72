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
SCAN_TWIN = re.compile(r"^DFFHQNx\d(_ASAP7_75t_\w+)$")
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


def pin_direction(directions, master, pin):
    pins = directions.get(master, {})
    return pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin)))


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
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                # a bus pin, its bits listed from the highest
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net
        cells[name.lstrip("\\").strip()] = (master, connections)
    if "assign" in re.sub(r"//.*", "", body).split():
        sys.exit(f"eco_cones: {path} has assign statements, which this script does not read")
    return inputs, outputs, cells


class Netlist:
    def __init__(self, path, directions, sequential):
        self.path = path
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
                direction = pin_direction(directions, master, pin)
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
        port = re.sub(r"\[\d+\]$", "", net)
        if port in self.inputs:
            return f"port:{net}"
        if port in self.outputs:
            # An output that the design reads back is met where its own driver stands.
            return f"output:{net}"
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

    def signature(self, net, endpoint=False):
        if net in self.memo and not endpoint:
            return self.memo[net]
        leaf = self.leaf(net)
        if endpoint and leaf is not None and leaf.startswith("output:"):
            leaf = None if net in self.driver and self.kind(self.driver[net][0]) == "gate" else f"driver:{self.driver.get(net)}"
        if leaf is not None:
            value = leaf
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            self.memo[net] = "loop"
            inputs = [(p, self.signature(n)) for p, n in sorted(pins.items())
                      if pin_direction(self.directions, master, p) != "output"]
            function = FUNCTION.sub("", master)
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                value = inputs[0][1]
            elif function == "INV":
                value = inputs[0][1][4:] if inputs[0][1].startswith("not:") else f"not:{inputs[0][1]}"
            else:
                text = ",".join(f"{p}={v}" for p, v in inputs)
                value = hashlib.sha1(f"{function}.{pin}({text})".encode()).hexdigest()
        if not endpoint:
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
                if pin_direction(self.directions, master, pin) != "output":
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
                                       if pin_direction(self.directions, master, pin) != "output" and net}
        for net in set(self.driver) | set(self.sinks):
            if re.sub(r"\[\d+\]$", "", net) in self.outputs:
                result[f"port:{net}"] = {"": net}
        return result


def tcl_word(text):
    return "{" + text + "}"


def write_edit(path, new, changed, added, cells, new_registers):
    """The edit as Tcl lists: each new cell with its pins' nets, each net's leaf where the
    cone meets the released design, and each changed endpoint's data pins."""
    unsupported = [key for key in changed + added if not key.startswith("register:")]
    if unsupported:
        sys.exit("eco_cones: only register endpoints can be edited, not " + " ".join(unsupported[:5]))
    new_cells = sorted(cells) + sorted(new_registers.values())
    nets = set()
    lines = ["# generated by scripts/eco_cones.py from " + new.path, "set eco_cells {"]
    for name in new_cells:
        master, pins = new.cells[name]
        if name in new_registers.values():
            master = SCAN_TWIN.sub(r"SDFHx1\1", master)
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()) if net)
        nets.update(net for net in pins.values() if net)
        lines.append(f"  {{{tcl_word(base_name(name))} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_leaves {")
    for net in sorted(nets):
        leaf = new.leaf(net)
        if leaf is None or leaf.startswith("register:") and f"register:{leaf[9:].split('/')[0]}" in added:
            continue
        lines.append(f"  {tcl_word(net)} {tcl_word(leaf)}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for key in changed:
        register = key.split(":", 1)[1]
        master = None
        for name, (cell_master, pins) in new.cells.items():
            if base_name(name) == register and new.kind(name) == "register":
                master = cell_master
                data = {pin: net for pin, net in pins.items()
                        if pin_direction(new.directions, cell_master, pin) != "output" and pin not in ("CLK",)}
                break
        lines.append(f"  {tcl_word(register)} {{{' '.join(f'{pin} {tcl_word(net)}' for pin, net in sorted(data.items()))}}}")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the released netlist")
    parser.add_argument("--new", required=True, help="the patched netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the kit's cells")
    parser.add_argument("--block-lib", action="append", default=[], help="Liberty of hardened blocks")
    parser.add_argument("--out", required=True, help="JSON of the changed endpoints and the cells to bring in")
    parser.add_argument("--tcl", help="the edit for the layout: new cells, their nets and the endpoints' new drivers")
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
        old_pins = {pin: old.signature(net, endpoint=True) for pin, net in old_endpoints[key].items()}
        new_pins = {pin: new.signature(net, endpoint=True) for pin, net in new_endpoints[key].items()}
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
    if args.tcl:
        write_edit(args.tcl, new, changed, added, cells, new_registers)
    kinds = collections.Counter(key.split(":")[0] for key in changed)
    print(f"eco_cones: {len(changed)} endpoints changed ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
          f"{len(added)} added, {len(removed)} removed; {len(cells)} gates to bring in")


if __name__ == "__main__":
    main()
