"""Compares the south-edge pin order of a placed row DEF with the spine owner's table.

Usage: check_pin_order.py ROW.def tests/fixtures/spine_pin_order.csv

Exits 1 if a listed pin is missing, lies off the south edge or stands out of order.
Other pins on the south edge (clk, rst_n, row_id) are listed but not judged.
"""

import csv
import re
import sys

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


def read_def(path):
    text = open(path).read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(value) for value in die.groups())
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)

    pins = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        rect = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not (name and rect and place):
            continue
        layer = rect.group(1)
        x1, y1, x2, y2 = (int(value) for value in rect.groups()[1:])
        px, py = int(place.group(1)), int(place.group(2))
        a, b, c, d = ORIENTATIONS[place.group(3)]
        xs = [px + a * x + b * y for x, y in ((x1, y1), (x2, y2))]
        ys = [py + c * x + d * y for x, y in ((x1, y1), (x2, y2))]
        pins[name.group(1).replace("\\", "")] = (layer, min(xs), min(ys), max(xs), max(ys))
    return die, pins


def read_table(path):
    with open(path) as file:
        rows = csv.DictReader(line for line in file if not line.startswith("#"))
        table = [(int(row["index"]), f"{row['pin']}[{row['bit']}]") for row in rows]
    if [index for index, _ in table] != list(range(len(table))):
        sys.exit(f"{path}: indexes do not run from 0 in steps of 1")
    return [name for _, name in table]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    die, pins = read_def(sys.argv[1])
    expected = read_table(sys.argv[2])
    faults = []

    south = sorted((box[1] + box[3], name) for name, box in pins.items() if box[2] == die[1])
    south_order = [name for _, name in south]
    for name in expected:
        if name not in pins:
            faults.append(f"{name} has no pin")
        elif name not in south_order:
            faults.append(f"{name} is not on the south edge")

    listed = set(expected)
    found = [name for name in south_order if name in listed]
    others = [name for name in south_order if name not in listed]
    for position, (want, have) in enumerate(zip([n for n in expected if n in set(found)], found)):
        if want != have:
            faults.append(f"position {position}: {have} stands where the table has {want}")
            break

    layers = {}
    for name in found:
        layers[pins[name][0]] = layers.get(pins[name][0], 0) + 1
    print(f"{sys.argv[1]}: {len(found)} of {len(expected)} listed pins on the south edge, "
          f"layers {', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}")
    if others:
        print(f"  also on the south edge: {' '.join(others)}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print("pin order: " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
