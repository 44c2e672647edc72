"""Clock insertion delay in the timing models of a hand-off, and the port arcs that must carry it.

Usage: handoff_liberty.py MODEL.lib ...

For each model it reads the insertion delay of clk (its min and max clock tree path) and the
clk arcs of the chan_* and link_* ports. Every table is read at a clock transition of 0 ps and,
for outputs, at the 5 fF load of the constraints. The least insertion must be above zero, and
each clk-to-output delay at least that, since every such path leaves a register behind the
clock tree. Each input's hold arc must be above zero: behind a clock tree the capturing register
sees the edge late, while with an ideal clock the arc lies at or below zero. (A link input runs
straight into a tile, so its arc is the insertion less the row's wire and the tile's input path,
which can be well under half the insertion.) A model that can't be parsed, or lacks any of
these, fails.
"""

import fnmatch
import re
import sys

CLOCK = "clk"
PORTS = ("chan_*", "link_*")
SLEW = 0.0
LOAD = 5.0

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Unparsed(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Unparsed(f"line {line}: can't read {text[position:position + 30]!r}")
            return
        position = match.end()
        comment, string, punctuation, _, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield string[1:-1]
        elif punctuation:
            yield punctuation
        elif word:
            yield word


def parse(text):
    """The library's groups and attributes; raises Unparsed where the text breaks off or is malformed."""
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise Unparsed("the text ends inside a group")
        index += 1
        return stream[index - 1]

    def group_body(group):
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                value = []
                while (word := take()) != ";":
                    value.append(word)
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                args = []
                while (word := take()) != ")":
                    if word != ",":
                        args.append(word)
                after = take()
                if after == "{":
                    group.groups.append(group_body(Group(name, args)))
                elif after == ";":
                    group.attributes[name] = args
                else:
                    raise Unparsed(f"{name}({', '.join(args)}) is followed by {after!r}")
            else:
                raise Unparsed(f"{name} is followed by {mark!r}")

    if take() != "library" or take() != "(":
        raise Unparsed("no library group")
    name = take()
    if take() != ")" or take() != "{":
        raise Unparsed("no library group")
    library = group_body(Group("library", [name]))
    if index != len(stream):
        raise Unparsed("text after the library group")
    return library


def numbers(values):
    return [[float(number) for number in row.split(",")] for row in values]


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    for step in range(len(index) - 1):
        if point <= index[step + 1] or step == len(index) - 2:
            low, high = index[step], index[step + 1]
            share = (point - low) / (high - low)
            return values[step] + share * (values[step + 1] - values[step])


def table_value(library, table):
    """A table's value at the clock transition SLEW and, where it has one, the load LOAD."""
    values = numbers(table.attributes["values"])
    if table.args[0] == "scalar":
        return values[0][0]
    template = next(group for group in library.find("lu_table_template") if group.args[0] == table.args[0])
    axes = {}
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable:
            index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            axes[number] = (variable, [float(value) for value in index[0].split(",")])
    point = {"total_output_net_capacitance": LOAD}
    if len(axes) == 1:
        variable, index = axes[1]
        return interpolate(index, values[0], point.get(variable, SLEW))
    (first, first_index), (second, second_index) = axes[1], axes[2]
    rows = [interpolate(second_index, row, point.get(second, SLEW)) for row in values]
    return interpolate(first_index, rows, point.get(first, SLEW))


def arc_values(library, arc, kinds):
    return [table_value(library, table) for kind in kinds for table in arc.find(kind)]


def pins_of(cell):
    for pin in cell.find("pin"):
        yield pin
    for bus in cell.find("bus"):
        yield from bus.find("pin")


def check(path):
    faults = []
    try:
        library = parse(open(path).read())
    except (OSError, Unparsed) as error:
        return [f"{path} can't be parsed: {error}"], None
    cells = library.find("cell")
    if len(cells) != 1:
        return [f"{path} holds {len(cells)} cells, not one"], None
    cell = cells[0]
    name = f"{cell.args[0]} {library.args[0]}"
    pins = {pin.args[0]: pin for pin in pins_of(cell)}

    clock = pins.get(CLOCK)
    if clock is None:
        return [f"{name}: no pin {CLOCK}"], None
    insertion = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arcs = [arc for arc in clock.find("timing") if arc.attributes.get("timing_type") == kind]
        values = [value for arc in arcs for value in arc_values(library, arc, ("cell_rise", "cell_fall"))]
        if not values:
            faults.append(f"{name}: {CLOCK} has no {kind}")
        else:
            insertion[kind] = (min(values), max(values))
    if faults:
        return faults, None
    least = insertion["min_clock_tree_path"][0]
    if least <= 0:
        faults.append(f"{name}: {CLOCK} has no clock insertion, its min_clock_tree_path is {least:.1f} ps")

    outputs, setups, holds = [], [], []
    ports = [pin for pin_name, pin in pins.items() if any(fnmatch.fnmatchcase(pin_name, pattern) for pattern in PORTS)]
    for pin in ports:
        pin_name = pin.args[0]
        arcs = [arc for arc in pin.find("timing") if arc.attributes.get("related_pin") == CLOCK]
        if pin.attributes.get("direction") == "output":
            delays = [value for arc in arcs if arc.attributes.get("timing_type") == "rising_edge"
                      for value in arc_values(library, arc, ("cell_rise", "cell_fall"))]
            if not delays:
                faults.append(f"{name}: output {pin_name} has no arc from {CLOCK}")
            elif min(delays) < least:
                faults.append(f"{name}: output {pin_name} leaves {min(delays):.1f} ps after {CLOCK}, "
                              f"under the clock insertion of {least:.1f} ps")
            outputs += delays
        elif pin.attributes.get("direction") == "input":
            checks = {}
            for kind in ("setup_rising", "hold_rising"):
                checks[kind] = [value for arc in arcs if arc.attributes.get("timing_type") == kind
                                for value in arc_values(library, arc, ("rise_constraint", "fall_constraint"))]
                if not checks[kind]:
                    faults.append(f"{name}: input {pin_name} has no {kind} arc to {CLOCK}")
            if checks["hold_rising"] and min(checks["hold_rising"]) <= 0:
                faults.append(f"{name}: input {pin_name} holds {min(checks['hold_rising']):.1f} ps after {CLOCK}, "
                              f"not after the clock's insertion of {least:.1f} ps")
            setups += checks["setup_rising"]
            holds += checks["hold_rising"]
    if not outputs or not holds:
        faults.append(f"{name}: no {' or '.join(PORTS)} ports with {CLOCK} arcs")
        return faults, None

    figures = {
        "name": name,
        "insertion": (least, insertion["max_clock_tree_path"][1]),
        "outputs": (min(outputs), max(outputs), len([pin for pin in ports if pin.attributes.get("direction") == "output"])),
        "setup": (min(setups), max(setups)),
        "hold": (min(holds), max(holds), len([pin for pin in ports if pin.attributes.get("direction") == "input"])),
    }
    return faults, figures


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    failed = False
    for path in sys.argv[1:]:
        faults, figures = check(path)
        if figures:
            print(f"{figures['name']}: {CLOCK} insertion {figures['insertion'][0]:.1f} to {figures['insertion'][1]:.1f} ps, "
                  f"{CLOCK} to output {figures['outputs'][0]:.1f} to {figures['outputs'][1]:.1f} ps "
                  f"over {figures['outputs'][2]} outputs, setup {figures['setup'][0]:.1f} to {figures['setup'][1]:.1f} ps "
                  f"and hold {figures['hold'][0]:.1f} to {figures['hold'][1]:.1f} ps over {figures['hold'][2]} inputs")
        for fault in faults[:10]:
            print(f"  {fault}")
        if len(faults) > 10:
            print(f"  and {len(faults) - 10} more")
        if faults:
            print(f"handoff_liberty: FAIL {path}")
            failed = True
    if not failed:
        print(f"handoff_liberty: PASS {len(sys.argv) - 1} models, each {CLOCK} arc of the {' and '.join(PORTS)} ports "
              f"carries the clock insertion")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
