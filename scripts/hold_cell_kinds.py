"""Sums the lines of scripts/hold_cell_ends.tcl by kind of end, kind of start point and capture clock.

Instance and port names lose their indices, so that u_chan_rx3_5.fields_q[7] and u_chan_rx0_2.fields_q[1]
count as one kind. A cell that feeds several ends counts at each of them.
"""

import re
import sys
from collections import defaultdict


def kind(name):
    name = name.replace("\\", "")
    head = name.split("/")[0]
    head = re.sub(r"\[\d+\]", "", head)
    head = re.sub(r"\d+", "N", head)
    parts = head.split(".")
    if parts[0].startswith("u_chan") and len(parts) > 1:
        return parts[0] + "." + parts[1]
    return parts[0]


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: hold_cell_kinds.py ENDS.txt")
    sums = defaultdict(lambda: [0, 0.0, 0])
    total_cells, total_area = 0, 0.0
    for number, line in enumerate(open(sys.argv[1]), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            raise SystemExit(f"{sys.argv[1]}:{number}: expected 7 fields, found {len(fields)}")
        end, cells, area, _slack, start, _launch, capture = fields
        key = (kind(end), kind(start), capture)
        sums[key][0] += int(cells)
        sums[key][1] += float(area)
        sums[key][2] += 1
        total_cells += int(cells)
        total_area += float(area)
    print(f"hold cells counted at their ends: {total_cells}, {total_area:.1f} um2")
    print(f"{'um2':>7} {'cells':>6} {'ends':>5}  end / start point / capture clock")
    for (end, start, capture), (cells, area, ends) in sorted(sums.items(), key=lambda item: -item[1][1]):
        print(f"{area:7.1f} {cells:6d} {ends:5d}  {end} / {start} / {capture}")


if __name__ == "__main__":
    main()
