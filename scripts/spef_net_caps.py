#!/usr/bin/env python3
"""Capacitance of named nets in a SPEF file: total, to ground, and coupled, by partner.

    spef_net_caps.py FILE.spef NET [NET ...]

A coupling partner is the net of the other node; where that node is an instance's pin, the
partner is given as 'pin of INSTANCE'. Values in the file's capacitance unit. Used to compare
one net's extraction between two layouts. Fails when a named net is not in the file.
"""
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    path, targets = sys.argv[1], set(sys.argv[2:])
    names = {}
    found = {}
    current = None
    section = None
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                current = name if name in targets else None
                if current:
                    found[current] = {"total": float(fields[2]), "ground": 0.0, "coupled": {}}
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*"):
                if line.startswith("*END"):
                    current = None
                section = None
                continue
            if section != "cap":
                continue
            fields = line.split()
            if len(fields) == 3:
                found[current]["ground"] += float(fields[2])
            elif len(fields) == 4:
                nodes = []
                for node in fields[1:3]:
                    base, _, pin = node.partition(":")
                    name = names.get(base, base)
                    nodes.append((name, pin))
                own = [n for n in nodes if n[0] == current]
                other = [n for n in nodes if n[0] != current]
                # a net's own internal node is NAME:INDEX; an instance pin is INSTANCE:PIN
                if not other:
                    other = [nodes[1]]
                name, pin = other[0]
                partner = name if pin.isdigit() or not pin else f"pin of {name}"
                if not own and nodes[0][1] and not nodes[0][1].isdigit():
                    partner = f"pin of {nodes[1][0]}" if nodes[1][1] and not nodes[1][1].isdigit() else nodes[1][0]
                found[current]["coupled"][partner] = found[current]["coupled"].get(partner, 0.0) + float(fields[3])
            else:
                sys.exit(f"spef_net_caps: unparsed capacitance line in {current}: {line.strip()}")
    missing = targets - set(found)
    if missing:
        sys.exit(f"spef_net_caps: not in {path}: {' '.join(sorted(missing))}")
    print(f"unit {unit}")
    for name in sorted(found):
        data = found[name]
        coupled = sum(data["coupled"].values())
        print(f"net {name} total {data['total']:.6g} ground {data['ground']:.6g} coupled {coupled:.6g}")
        for partner, value in sorted(data["coupled"].items(), key=lambda item: -item[1]):
            print(f"  {partner} {value:.6g}")


if __name__ == "__main__":
    main()
