"""Checks the row's pins in a DEF against the spine owner's table and the interface's west edge.

Usage: check_pin_order.py ROW.def tests/fixtures/spine_pin_order.csv

South edge: every pin of the table, west to east in its order, on M3, M5 or M7, and clk, rst_n
and row_id between the d = 4 group and the links; no other pin. West edge: the APB pins, the
test controls and the scan pins, each group south to north in the order below, on M4 or M6; no
other pin. No signal pin lies on the north or east edge or off the edges. A pin entry that
can't be read is a fault. Exits 1 on any fault.
"""

import csv
import re
import sys

SOUTH_LAYERS = {"M3", "M5", "M7"}
WEST_LAYERS = {"M4", "M6"}
MIDDLE = ["clk", "rst_n", "row_id[0]", "row_id[1]", "row_id[2]"]
CHAINS = 152


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# West edge groups in the interface's order, each from south to north
WEST_GROUPS = {
    "APB": ["pclk", "presetn", *bits("apb_paddr", 12), "apb_psel", "apb_penable", "apb_pwrite", *bits("apb_pprot", 3),
            *bits("apb_pstrb", 4), *bits("apb_pwdata", 32), *bits("apb_prdata", 32), "apb_pready", "apb_pslverr"],
    "test": ["test_mode", "scan_en", "scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"],
    "scan": [name for chain in range(CHAINS) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")],
}

# DEF orientations as (a, b, c, d) in x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}

NAME = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+")
RECT = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    """The die and each signal pin's layer and box; entries that can't be read are returned apart."""
    die = None
    section = []
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                inside = bool(re.match(r"PINS\s+\d+\s*;", line))
            elif line.startswith("END PINS"):
                break
            else:
                section.append(line)
        else:
            sys.exit(f"{path}: no complete PINS section")
    if die is None:
        sys.exit(f"{path}: no DIEAREA before the PINS section")

    pins, unparsed = {}, []
    for entry in "".join(section).split(";"):
        if not entry.strip():
            continue
        name = NAME.match(entry)
        if name and re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        rects = RECT.findall(entry)
        places = PLACE.findall(entry)
        if not (name and len(rects) == 1 and len(places) == 1 and places[0][2] in ORIENTATIONS):
            unparsed.append(" ".join(entry.split())[:80])
            continue
        layer, *corners = rects[0]
        x1, y1, x2, y2 = (int(value) for value in corners)
        px, py, orientation = int(places[0][0]), int(places[0][1]), places[0][2]
        a, b, c, d = ORIENTATIONS[orientation]
        xs = [px + a * x + b * y for x, y in ((x1, y1), (x2, y2))]
        ys = [py + c * x + d * y for x, y in ((x1, y1), (x2, y2))]
        pins[name.group(1).replace("\\", "")] = (layer, min(xs), min(ys), max(xs), max(ys))
    return die, pins, unparsed


def read_table(path):
    with open(path) as file:
        rows = csv.DictReader(line for line in file if not line.startswith("#"))
        table = [(int(row["index"]), f"{row['pin']}[{row['bit']}]") for row in rows]
    if not table or [index for index, _ in table] != list(range(len(table))):
        sys.exit(f"{path}: indexes do not run from 0 in steps of 1")
    return [name for _, name in table]


def edge_of(die, box):
    _, x1, y1, x2, y2 = box
    edges = [edge for edge, touches in (("south", y1 == die[1]), ("north", y2 == die[3]),
                                        ("west", x1 == die[0]), ("east", x2 == die[2])) if touches]
    return edges[0] if len(edges) == 1 else "+".join(edges) or "none"


def check_order(label, expected, placed, faults):
    """Faults for each pin of a group that stands out of the expected order along its edge."""
    present = set(placed)
    want = [name for name in expected if name in present]
    for position, (name, have) in enumerate(zip(want, placed)):
        if name != have:
            faults.append(f"{label} position {position}: {have} stands where the order has {name}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path = sys.argv[1]
    die, pins, unparsed = read_def(path)
    table = read_table(sys.argv[2])
    faults = [f"unparsed pin entry: {entry}" for entry in unparsed]

    edges = {}
    for name, box in pins.items():
        edges.setdefault(edge_of(die, box), []).append(name)
    south = [name for name in sorted(edges.get("south", []), key=lambda name: pins[name][1] + pins[name][3])]
    west = [name for name in sorted(edges.get("west", []), key=lambda name: pins[name][2] + pins[name][4])]
    for edge in sorted(set(edges) - {"south", "west"}):
        faults.append(f"{len(edges[edge])} pins on edge {edge}: {' '.join(sorted(edges[edge])[:5])}")

    # south edge
    listed = set(table) | set(MIDDLE)
    for name in table + MIDDLE:
        if name not in pins:
            faults.append(f"{name} has no pin")
        elif name not in south:
            faults.append(f"{name} is not on the south edge")
    for name in south:
        if name not in listed:
            faults.append(f"{name} is on the south edge, which the table does not give it")
        elif pins[name][0] not in SOUTH_LAYERS:
            faults.append(f"{name} is on {pins[name][0]}, not on {', '.join(sorted(SOUTH_LAYERS))}")
    check_order("south", table, [name for name in south if name in set(table)], faults)
    first_link = next(index for index, name in enumerate(table) if name.startswith("link_"))
    if table[first_link - 1] in south and table[first_link] in south:
        low, high = south.index(table[first_link - 1]), south.index(table[first_link])
        for name in MIDDLE:
            if name in south and not low < south.index(name) < high:
                faults.append(f"{name} is not between {table[first_link - 1]} and {table[first_link]}")

    # west edge
    west_listed = {name: group for group, names in WEST_GROUPS.items() for name in names}
    for name in west_listed:
        if name not in pins:
            faults.append(f"{name} has no pin")
        elif name not in west:
            faults.append(f"{name} is not on the west edge")
    for name in west:
        if name not in west_listed:
            faults.append(f"{name} is on the west edge, which the interface does not give it")
        elif pins[name][0] not in WEST_LAYERS:
            faults.append(f"{name} is on {pins[name][0]}, not on {', '.join(sorted(WEST_LAYERS))}")
    for group, names in WEST_GROUPS.items():
        check_order(f"west {group}", names, [name for name in west if west_listed.get(name) == group], faults)

    def layers(names):
        counts = {}
        for name in names:
            counts[pins[name][0]] = counts.get(pins[name][0], 0) + 1
        return ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))

    print(f"{path}: {len(pins)} signal pins")
    print(f"  south: {len(south)} pins, {len([name for name in south if name in set(table)])} of {len(table)} "
          f"in the spine's table, layers {layers(south)}")
    print(f"  west: {len(west)} pins, {len([name for name in west if name in west_listed])} of {len(west_listed)} "
          f"APB, test and scan pins, layers {layers(west)}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print("pin order: " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
