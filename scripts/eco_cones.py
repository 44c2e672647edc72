#!/usr/bin/env python3
"""Compare two gate netlists of one top by the fan-in cone of each endpoint and list what an ECO must bring in.

An endpoint is a register's data or clock pin, a hardened block's input pin or an output port.
Each cone is hashed down to register outputs, block outputs, input ports and tie cells, with
gate and net names, sizes, threshold voltages, buffers and inverter pairs left out, so that a
cone the change did not touch hashes alike in both.

A cone that hashes differently may still compute the same function, where synthesis only
structured it anew. With --prove, each such endpoint's cone is written out of both netlists as
combinational logic between the same leaves, and Yosys's SAT-based equivalence proves it equal
or not; only the endpoints that are not proven equal are brought in. Inside a brought-in cone,
a net whose hash equals a released net's is taken from the released design, not copied.

With --match, a net inside a brought-in cone is also taken from the released design where it
computes the same function as a released net of the changed cones: both netlists' cone nets
are simulated on the same random values at the leaves, and each pair of nets with equal
values is proved equal by the same SAT-based equivalence before the released net is taken.
A pair that the proof does not settle is not taken."""
import argparse
import collections
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile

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


def read_functions(libraries):
    """Each cell's output functions in the Liberty files, by pin."""
    functions = {}
    for path in libraries:
        cell = None
        pin = None
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).strip()
                    if not re.fullmatch(r"[\w\s!*+^()]+", expression):
                        sys.exit(f"eco_cones: a function this script does not read: {cell}/{pin} {expression}")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


class Simulator:
    """Values of a netlist's nets, as bit vectors of random leaf values: the same leaf gets the
    same value in each netlist, so that nets of equal function get equal values."""

    def __init__(self, netlist, functions, bits, seed):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << bits) - 1
        self.bits = bits
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def leaf_value(self, leaf):
        if leaf.startswith("const:"):
            return self.mask if leaf.endswith("1") else 0
        if leaf.startswith("tie:"):
            return self.mask if leaf.startswith("tie:TIEHI") else 0
        return random.Random(f"{self.seed}:{leaf}").getrandbits(self.bits)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                sys.exit(f"eco_cones: no function for {master}/{pin}")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
            self.compiled[key] = compile(expression, f"{master}/{pin}", "eval")
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.netlist.leaf(top)
            if leaf is not None:
                self.values[top] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items()
                      if n and pin_direction(self.netlist.directions, master, p) != "output"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            scope.update(ZERO=0, ONE=self.mask)
            self.values[top] = eval(self.function(master, pin), {"__builtins__": {}}, scope) & self.mask
            stack.pop()
        return self.values[net]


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
        """The hash of the logic in front of a net. At an endpoint, an output port's own net
        is hashed through its driver, where inside a cone it is a leaf."""
        if endpoint:
            leaf = self.leaf(net)
            if leaf is not None and leaf.startswith("output:"):
                if net in self.driver and self.kind(self.driver[net][0]) == "gate":
                    return self.gate_hash(net)
                return f"driver:{self.driver.get(net)}"
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            value = leaf
        else:
            self.memo[net] = "loop"
            value = self.gate_hash(net)
        self.memo[net] = value
        return value

    def gate_hash(self, net):
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        inputs = [(p, self.signature(n)) for p, n in sorted(pins.items())
                  if pin_direction(self.directions, master, p) != "output"]
        function = FUNCTION.sub("", master)
        if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            return inputs[0][1]
        if function == "INV":
            return inputs[0][1][4:] if inputs[0][1].startswith("not:") else f"not:{inputs[0][1]}"
        text = ",".join(f"{p}={v}" for p, v in inputs)
        return hashlib.sha1(f"{function}.{pin}({text})".encode()).hexdigest()

    def cone(self, net, cells, released=None, reused=None, matched=None):
        """Adds the gates in front of a net to cells. Where released maps a hash to a released
        net, a net of that hash ends the cone and goes into reused; so does a net that matched
        maps to a released net proved equal."""
        stack = [net]
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            if released is not None and self.signature(net) in released:
                reused[net] = released[self.signature(net)]
                continue
            if matched is not None and net in matched:
                reused[net] = matched[net]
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


def verilog_name(text):
    """An escaped Verilog identifier."""
    return "\\" + text + " "


def write_cones(netlist, keys, endpoints, prefix, module, path, extra_inputs=()):
    """The cones of the endpoints as a combinational module: leaves are inputs named by
    the leaf, each endpoint pin an output named by the endpoint and pin."""
    cells = set()
    for key in keys:
        for net in endpoints[key].values():
            netlist.cone(net, cells)
    inputs = set()

    def name_of(net):
        leaf = netlist.leaf(net)
        if leaf is None:
            return verilog_name(prefix + "/" + net)
        if leaf.startswith("const:") or leaf.startswith("tie:"):
            high = leaf.startswith("tie:TIEHI") or leaf.endswith("1")
            return "1'b1" if high else "1'b0"
        if leaf == "undriven":
            sys.exit(f"eco_cones: an undriven net {net} inside a cone of {netlist.path}")
        inputs.add(leaf)
        return verilog_name(leaf)

    body = []
    wires = set()
    for name in sorted(cells):
        master, pins = netlist.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if not net:
                continue
            text = name_of(net)
            if text.startswith("\\" + prefix + "/"):
                wires.add(text)
            connections.append(f".{pin}({text})")
        body.append(f"  {master} {verilog_name(prefix + '/' + name)}({', '.join(connections)});")
    outputs = []
    for key in keys:
        for pin, net in sorted(endpoints[key].items()):
            port = verilog_name(f"{key}/{pin}")
            outputs.append(port)
            text = name_of(net)
            if text.startswith("\\" + prefix + "/"):
                wires.add(text)
            body.append(f"  assign {port} = {text};")
    inputs.update(extra_inputs)
    ports = [f"  input {verilog_name(leaf)}" for leaf in sorted(inputs)] + [f"  output {port}" for port in outputs]
    with open(path, "w") as out:
        out.write(f"module {module}(\n" + ",\n".join(ports) + "\n);\n")
        for wire in sorted(wires):
            out.write(f"  wire {wire};\n")
        out.write("\n".join(body) + "\nendmodule\n")
    return len(cells), inputs


def prove(old, new, keys, old_endpoints, new_endpoints, libraries, folder, what="endpoint pins"):
    """The endpoints among keys whose cones Yosys does not prove equal."""
    if not keys:
        return []
    gold = os.path.join(folder, "released_cones.v")
    gate = os.path.join(folder, "patched_cones.v")
    # both modules take every leaf that either reads, so that their ports match
    _, old_inputs = write_cones(old, keys, old_endpoints, "released", "released", gold)
    _, new_inputs = write_cones(new, keys, new_endpoints, "patched", "patched", gate)
    old_cells, _ = write_cones(old, keys, old_endpoints, "released", "released", gold, new_inputs)
    new_cells, _ = write_cones(new, keys, new_endpoints, "patched", "patched", gate, old_inputs)
    script = os.path.join(folder, "prove.ys")
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -ignore_miss_func {library}\n")
        out.write(f"read_verilog {gold} {gate}\n")
        out.write("hierarchy -check\nflatten\nequiv_make released patched equiv\nhierarchy -top equiv\n")
        out.write("equiv_simple\nequiv_status\n")
    log = os.path.join(folder, "prove.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"eco_cones: the equivalence run failed ({result.returncode}), see {log}: {result.stderr[-2000:]}")
    text = open(log).read()
    found = re.search(r"Found (\d+) \$equiv cells in equiv:\s*Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not found:
        sys.exit(f"eco_cones: no equivalence summary in {log}")
    total, proven, unproven = map(int, found.groups())
    ports = {f"{key}/{pin}": key for key in keys for pin in new_endpoints[key]}
    if total != len(ports):
        sys.exit(f"eco_cones: {total} equivalence points for {len(ports)} endpoint pins, see {log}")
    failed = set()
    for line in text.splitlines():
        match = re.match(r"\s*Unproven \$equiv \S+: \\?(\S+) \\?(\S+)", line)
        if match:
            port = match.group(1)
            port = re.sub(r"_gold$", "", port)
            if port not in ports:
                sys.exit(f"eco_cones: unproven point {port} is no endpoint pin ({log})")
            failed.add(ports[port])
    listed = sum(1 for line in text.splitlines() if re.match(r"\s*Unproven \$equiv ", line))
    if listed != unproven:
        sys.exit(f"eco_cones: {unproven} unproven points, {listed} listed, see {log}")
    print(f"eco_cones: proof over {old_cells} released and {new_cells} patched gates: "
          f"{proven} of {total} {what} proven equal, {unproven} not")
    return sorted(failed)


def read_components(path):
    """Each placed component's master, by its name without escapes."""
    components = {}
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    if not components:
        sys.exit(f"eco_cones: no components in {path}")
    return components


def tcl_word(text):
    return "{" + text + "}"


def write_edit(path, new, changed, added, cells, new_registers, reused):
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
    # each changed endpoint's data pins; their nets may be leaves themselves
    endpoint_lines = []
    for key in changed:
        register = key.split(":", 1)[1]
        data = None
        for name, (cell_master, pins) in new.cells.items():
            if base_name(name) == register and new.kind(name) == "register":
                data = {pin: net for pin, net in pins.items()
                        if pin_direction(new.directions, cell_master, pin) != "output" and pin not in ("CLK",)}
                break
        if data is None:
            sys.exit(f"eco_cones: no register {register} in {new.path}")
        nets.update(data.values())
        endpoint_lines.append(f"  {tcl_word(register)} {{{' '.join(f'{pin} {tcl_word(net)}' for pin, net in sorted(data.items()))}}}")
    lines.append("set eco_leaves {")
    for net in sorted(nets):
        leaf = f"released:{reused[net]}" if net in reused else new.leaf(net)
        if leaf is None or leaf.startswith("register:") and f"register:{leaf[9:].split('/')[0]}" in added:
            continue
        lines.append(f"  {tcl_word(net)} {tcl_word(leaf)}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    lines.extend(endpoint_lines)
    lines.append("}")
    # each new cell's anchors: the registers that it feeds through new gates, where the
    # layout seeds it
    lines.append("set eco_anchors {")
    cone_cells = set(new_cells)
    for name in new_cells:
        master, pins = new.cells[name]
        anchors = set()
        seen = set()
        stack = [net for pin, net in pins.items() if net and pin_direction(new.directions, master, pin) == "output"]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, _ in new.sinks.get(net, []):
                if new.kind(sink) == "register":
                    anchors.add(base_name(sink))
                elif sink in cone_cells and new.kind(sink) == "gate":
                    sink_master, sink_pins = new.cells[sink]
                    stack.extend(n for p, n in sink_pins.items()
                                 if n and pin_direction(new.directions, sink_master, p) == "output")
        lines.append(f"  {tcl_word(base_name(name))} {{{' '.join(tcl_word(a) for a in sorted(anchors))}}}")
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
    parser.add_argument("--prove", metavar="FOLDER",
                        help="prove the structurally changed cones equal or not, with the proof's files in FOLDER")
    parser.add_argument("--match", metavar="FOLDER",
                        help="with --reuse, also take a released net of the changed cones that computes the same "
                             "function, found by simulation and proved by SAT, with the proof's files in FOLDER")
    parser.add_argument("--match-rounds", type=int, default=40,
                        help="rounds of the pairs' proof before the run stops unsettled (default 40)")
    parser.add_argument("--match-bits", type=int, default=256,
                        help="random values a leaf gets in the simulation that proposes the pairs (default 256)")
    parser.add_argument("--reuse", metavar="DEF",
                        help="inside a brought-in cone, take a net from the released design where its hash is equal "
                             "and its driver stands in this DEF of the released layout with the same function")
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
    structural = list(changed)
    if args.prove:
        os.makedirs(args.prove, exist_ok=True)
        combinational = [lib for lib in args.lib if "_SEQ_" not in os.path.basename(lib)]
        changed = prove(old, new, changed, old_endpoints, new_endpoints, combinational, args.prove)

    # The released design's nets by hash, each driven by a gate other than a buffer, which a
    # brought-in cone takes as they are
    released = None
    matched = None
    if args.match and not args.reuse:
        sys.exit("eco_cones: --match takes released nets and needs --reuse")
    if args.reuse:
        placed = read_components(args.reuse)

        def usable(net):
            """A released net that a new cone may read: driven by a gate other than a buffer,
            which stands in the released layout with the same function."""
            if old.leaf(net) is not None or net not in old.driver:
                return False
            name, pin = old.driver[net]
            if old.kind(name) != "gate" or "loop" in old.signature(net):
                return False
            function = FUNCTION.sub("", old.cells[name][0])
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                return False
            return FUNCTION.sub("", placed.get(base_name(name), "")) == function

        released = {}
        for net, (name, pin) in sorted(old.driver.items()):
            if usable(net):
                released.setdefault(old.signature(net), f"{base_name(name)}/{pin}")

        if args.match:
            # the nets of both netlists' cones of the changed endpoints, simulated at equal leaves
            functions = read_functions(args.lib)
            old_cells = set()
            for key in changed:
                if key in old_endpoints:
                    for net in old_endpoints[key].values():
                        old.cone(net, old_cells)
            new_cells = set()
            for key in changed + added:
                for net in new_endpoints[key].values():
                    new.cone(net, new_cells)

            def outputs(netlist, names):
                for name in sorted(names):
                    master, pins = netlist.cells[name]
                    for pin, net in sorted(pins.items()):
                        if net and pin_direction(netlist.directions, master, pin) == "output":
                            yield net

            old_sim = Simulator(old, functions, args.match_bits, 1)
            new_sim = Simulator(new, functions, args.match_bits, 1)
            # up to four released nets a value, since a sparse value (a wide AND) can meet
            # another function's on every random vector
            by_value = collections.defaultdict(list)
            for net in outputs(old, old_cells):
                value = old_sim.value(net)
                if usable(net) and len(by_value[value]) < 4 and net not in by_value[value]:
                    by_value[value].append(net)
            pairs = []
            for net in outputs(new, new_cells):
                if new.leaf(net) is not None:
                    continue
                value = new_sim.value(net)
                if value in (0, new_sim.mask):
                    continue
                pairs.extend((net, candidate) for candidate in by_value.get(value, []))
            # Yosys's equivalence takes each pair's signals as one in the cones of the other
            # pairs, so a proof holds only where every pair in its cone holds too. The proof is
            # therefore run again on the pairs it proved, until it proves all that it is given;
            # each patched and each released net stands in one pair a round.
            os.makedirs(args.match, exist_ok=True)
            combinational = [lib for lib in args.lib if "_SEQ_" not in os.path.basename(lib)]
            candidates = list(pairs)
            for attempt in range(1, args.match_rounds + 1):
                used_new = set()
                used_old = set()
                chosen = []
                for net, candidate in candidates:
                    if net in used_new or candidate in used_old:
                        continue
                    used_new.add(net)
                    used_old.add(candidate)
                    chosen.append((net, candidate))
                keys = [f"pair:{index}" for index in range(len(chosen))]
                new_pairs = {key: {"": pair[0]} for key, pair in zip(keys, chosen)}
                old_pairs = {key: {"": pair[1]} for key, pair in zip(keys, chosen)}
                folder = os.path.join(args.match, f"round{attempt}")
                os.makedirs(folder, exist_ok=True)
                failed = set(prove(old, new, keys, old_pairs, new_pairs, combinational, folder, "net pairs"))
                if not failed:
                    break
                refused = {pair for key, pair in zip(keys, chosen) if key in failed}
                candidates = [pair for pair in candidates if pair not in refused]
            else:
                sys.exit(f"eco_cones: the net pairs' proof did not settle in {args.match_rounds} rounds")
            print(f"eco_cones: the net pairs' proof settled in round {attempt}: {len(chosen)} pairs proved together")
            # A pair that the proof holds but the simulation on other random values tells apart
            # would show the proof unsound: the run stops.
            check_old = Simulator(old, functions, 1024, 2)
            check_new = Simulator(new, functions, 1024, 2)
            for net, candidate in chosen:
                if check_new.value(net) != check_old.value(candidate):
                    sys.exit(f"eco_cones: proved pair {net} = {candidate} differs in simulation")
            matched = {}
            for net, candidate in chosen:
                name, pin = old.driver[candidate]
                matched[net] = f"{base_name(name)}/{pin}"
            print(f"eco_cones: simulation proposed {len(pairs)} pairs for "
                  f"{len(set(net for net, _ in pairs))} patched cone nets, "
                  f"{len(matched)} nets proved equal to a released net and taken where the cone reaches them")

    # The new netlist's gates in front of every changed or added endpoint
    cells = set()
    reused = {}
    for key in changed + added:
        for net in new_endpoints[key].values():
            new.cone(net, cells, released, reused, matched)
    new_registers = {key: name for name in new.cells if new.kind(name) == "register"
                     for key in [f"register:{base_name(name)}"] if key in added}

    report = {
        "old": args.old,
        "new": args.new,
        "structurally_changed": structural,
        "proved": bool(args.prove),
        "changed": changed,
        "added": added,
        "removed": removed,
        "new_register_cells": new_registers,
        "cone_cells": sorted(cells),
        "reused_nets": reused,
        "matched_nets": matched,
        "cone_masters": dict(collections.Counter(new.cells[name][0] for name in cells)),
    }
    with open(args.out, "w") as out:
        json.dump(report, out, indent=1)
    if args.tcl:
        write_edit(args.tcl, new, changed, added, cells, new_registers, reused)
    kinds = collections.Counter(key.split(":")[0] for key in changed)
    print(f"eco_cones: {len(changed)} endpoints changed ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
          f"{len(added)} added, {len(removed)} removed; {len(cells)} gates to bring in, {len(reused)} released nets reused")


if __name__ == "__main__":
    main()
