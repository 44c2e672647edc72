"""Cells of the row top by kind, from its DEF: what synthesis wrote, and what each layout step added.

Kinds go by the instance names that each step gives (hold repair hold<N>, the tree clkbuf_*,
port buffers input<N> and output<N>, the router's repair load_slew<N>, max_length<N> and the
like). A name that matches no kind and is not in the synthesized netlist fails the script.
"""
import re
import sys
from collections import Counter

from check_def import components, macros

KINDS = [
    ("hold cells", re.compile(r"hold(\d+|_eco\w*)$")),
    ("clock tree", re.compile(r"(clkbuf_|clkload|cts_|delaybuf_)")),
    ("port buffers", re.compile(r"(input\d+|output\d+|\w+_port_buffer(_\w+)?|\w+_buffer\d*(_\d+)?|scan_(in|out)_(buffer|qualifier)_\d+)$")),
    ("repeaters", re.compile(r"(load_slew|max_length|max_cap|wire\d|rebuffer|split|repeater|buffer\d)")),
    ("logic rebuilt by repair", re.compile(r"(remap|clone|gate_|place|copy)\w*\d")),
]
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "BLOCK")


def netlist_cells(path):
    names = set()
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*\S+\s+(\\?\S+)\s*\($", line)
            if match:
                names.add(match.group(1).replace("\\", ""))
    return names


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: row_top_kinds.py ROW.def SYNTH.v LEF...")
    row_def, synth, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    cells = macros(lefs)
    synthesized = netlist_cells(synth)
    count = Counter()
    area = Counter()
    unknown = []
    for name, master in components(row_def):
        if master not in cells:
            raise SystemExit(f"row_top_kinds: {name} is a {master}, which no LEF describes")
        kind, size = cells[master]
        if kind in PHYSICAL:
            continue
        if name in synthesized:
            label = "synthesized logic"
        else:
            label = next((label for label, pattern in KINDS if pattern.match(name)), None)
            if label is None:
                unknown.append((name, master))
                continue
        count[label] += 1
        area[label] += size
    if unknown:
        shown = ", ".join(f"{name} ({master})" for name, master in unknown[:10])
        raise SystemExit(f"row_top_kinds: {len(unknown)} cells of no kind: {shown}")
    total = sum(count.values())
    total_area = sum(area.values())
    print(f"{'kind':24s} {'cells':>8s} {'area um2':>10s} {'share':>7s}")
    for label in ["synthesized logic", *[label for label, _ in KINDS]]:
        print(f"{label:24s} {count[label]:8d} {area[label]:10.1f} {100 * area[label] / total_area:6.1f}%")
    print(f"{'total':24s} {total:8d} {total_area:10.1f}")


if __name__ == "__main__":
    main()
