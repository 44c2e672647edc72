"""Scan chain description from a chain trace, and the chain rules on a description."""

import argparse
import csv
import fnmatch
import sys

FIELDS = ["chain", "scan_in", "scan_out", "position", "kind", "instance", "cell", "group", "clock", "inverts", "note"]

# Registers kept out of the chains on purpose, with the reason
NON_SCAN = [
    ("u_scan_enable.scan_en_q*",
     "It registers scan_en for the enable of every chain, so it stays out of them."),
]


def read_rows(path):
    with open(path) as source:
        return list(csv.DictReader(source))


def reason_of(instance):
    for pattern, reason in NON_SCAN:
        if fnmatch.fnmatchcase(instance, pattern):
            return reason
    return ""


def expand(rows, tile_rows):
    """Rows of a level, each pass through a tile replaced by that tile chain's elements."""
    tile_chains = {}
    tile_non_scan = []
    for row in tile_rows:
        if row["kind"] == "non-scan":
            tile_non_scan.append(row)
        else:
            tile_chains.setdefault(row["scan_in"], []).append(row)
    expanded = []
    tiles = []
    for row in rows:
        if row["kind"] == "non-scan":
            expanded.append(dict(row, note=row["note"] or reason_of(row["instance"])))
            continue
        if row["kind"] != "block":
            expanded.append(row)
            continue
        if row["instance"] not in tiles:
            tiles.append(row["instance"])
        inner = tile_chains.get(row["note"])
        leaves = row["note"].replace("scan_in", "scan_out")
        if inner is None or inner[0]["scan_out"] != leaves:
            expanded.append(dict(row, kind="broken", note=f"{row['instance']} has no chain from {row['note']} to {leaves}"))
            continue
        for element in inner:
            note = f"{row['instance']} {element['scan_in']} to {element['scan_out']}"
            expanded.append(dict(row, kind=element["kind"], instance=f"{row['instance']}/{element['instance']}",
                                 cell=element["cell"], inverts=element["inverts"],
                                 note=f"{note}, {element['note']}" if element["note"] else note))
    for tile in tiles:
        for row in tile_non_scan:
            instance = f"{tile}/{row['instance']}"
            expanded.append(dict(row, instance=instance, note=row["note"] or reason_of(instance)))

    # positions again, in order along each chain
    position = {}
    for row in expanded:
        if row["kind"] == "non-scan":
            continue
        row["position"] = str(position.setdefault(row["chain"], 0))
        position[row["chain"]] += 1
    return expanded


def chains_of(rows):
    chains = {}
    for row in rows:
        if row["kind"] != "non-scan":
            chains.setdefault(int(row["chain"]), []).append(row)
    return dict(sorted(chains.items()))


def summary(elements):
    flops = [element for element in elements if element["kind"] == "flop"]
    groups = sorted({element["group"] for element in flops})
    clocks = sorted({element["clock"] for element in flops})
    hops = sum(1 for element in flops if element["inverts"] == "1")
    inverters = sum(1 for element in elements if element["kind"] == "inverter")
    lockups = sum(1 for element in elements if element["kind"] == "lockup")
    inversions = sum(int(element["inverts"]) for element in elements if element["inverts"] in ("0", "1"))
    return {
        "scan_in": elements[0]["scan_in"],
        "scan_out": elements[0]["scan_out"],
        "group": "+".join(groups) or "-",
        "clock": "+".join(clocks) or "-",
        "length": len(flops),
        "hops": hops,
        "inverters": inverters,
        "lockups": lockups,
        "polarity": "inverted" if inversions % 2 else "same",
        "broken": next((element["note"] for element in elements if element["kind"] == "broken"), ""),
    }


def describe(args):
    rows = read_rows(args.trace)
    tile_rows = read_rows(args.tile) if args.tile else []
    if tile_rows:
        rows = expand(rows, tile_rows)
    else:
        rows = [dict(row, note=row["note"] or reason_of(row["instance"])) if row["kind"] == "non-scan" else row
                for row in rows]
    with open(args.csv, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    chains = chains_of(rows)
    summaries = {index: summary(elements) for index, elements in chains.items()}
    lines = [f"Scan chains of {args.design}, written by scripts/chain_report.tcl and scripts/chain_report.py",
             "from the stitched database. Each SDFH scan flop holds the complement of its scan input",
             "on QN, so every flop is an inverting hop.", ""]
    header = ("chain", "scan_in", "scan_out", "group", "clock", "length", "QN hops", "inverters", "lockups", "polarity")
    table = [header]
    for index, chain in summaries.items():
        table.append((str(index), chain["scan_in"], chain["scan_out"], chain["group"], chain["clock"],
                      str(chain["length"]), str(chain["hops"]), str(chain["inverters"]), str(chain["lockups"]),
                      chain["polarity"] + (f", broken: {chain['broken']}" if chain["broken"] else "")))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")

    groups = sorted({chain["group"] for chain in summaries.values()})
    if groups == ["-"]:
        lines.append("A tile's chains take the stagger group of its instance, which the row's description gives.")
        lines.append("")
    else:
        lines.append("Capture order: " + ", ".join(
            f"group {group} ({sum(1 for chain in summaries.values() if chain['group'] == group)} chains)"
            for group in groups) + ".")
        lines.append("")

    lines.append("Registers on no chain:")
    non_scan = [row for row in rows if row["kind"] == "non-scan"]
    for row in non_scan:
        lines.append(f"  {row['instance']} ({row['cell']} on {row['clock']}). {row['note'] or 'No reason given.'}")
    if not non_scan:
        lines.append("  none")
    lines.append("")

    for index, elements in chains.items():
        chain = summaries[index]
        lines.append(f"chain {index} {chain['scan_in']} to {chain['scan_out']}, group {chain['group']}, "
                     f"{chain['length']} flops, scan_out {chain['polarity']}")
        inside = [element for element in elements if "/" in element["instance"]]
        if inside and args.tile_order == "summary":
            passes = sorted({element["note"].split(",")[0] for element in inside})
            for note in passes:
                lines.append(f"  through {note}, in the order of the tile's description")
            own = [element for element in elements if "/" not in element["instance"]]
        else:
            own = elements
        for element in own:
            if element["kind"] == "flop":
                lines.append(f"  {element['instance']}")
            elif element["kind"] in ("lockup", "inverter", "broken"):
                lines.append(f"  {element['kind']} {element['instance']} {element['note']}".rstrip())
    with open(args.text, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"chain report: {len(chains)} chains, {sum(chain['length'] for chain in summaries.values())} flops, "
          f"{len(non_scan)} registers on no chain")


def rules(args):
    rows = read_rows(args.chains)
    faults = []
    chains = chains_of(rows)
    for index, elements in chains.items():
        chain = summary(elements)
        if chain["broken"]:
            faults.append(f"chain {index} from {chain['scan_in']} is broken: {chain['broken']}")
        if chain["length"] > args.limit:
            faults.append(f"chain {index} holds {chain['length']} flops, over {args.limit}")
        if "+" in chain["group"]:
            faults.append(f"chain {index} spans stagger groups {chain['group'].replace('+', ', ')}")
        # Consecutive flops of different groups need a lockup latch between them.
        previous = None
        latched = False
        for element in elements:
            if element["kind"] == "lockup":
                latched = True
            elif element["kind"] == "flop":
                if previous and previous["group"] != element["group"] and not latched:
                    faults.append(f"chain {index} crosses from group {previous['group']} to {element['group']} "
                                  f"at {element['instance']} without a lockup latch")
                previous = element
                latched = False
    for row in rows:
        if row["kind"] == "non-scan" and not reason_of(row["instance"]):
            faults.append(f"register {row['instance']} is on no chain and has no reason")
    for fault in faults:
        print(f"FAULT {fault}")
    flops = sum(1 for row in rows if row["kind"] == "flop")
    if faults:
        print(f"chain rules: {len(faults)} faults in {len(chains)} chains")
        sys.exit(1)
    print(f"chain rules: {len(chains)} chains of {flops} flops pass, each at most {args.limit} long, "
          f"inside one group")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("describe", help="description of a level's chains")
    command.add_argument("--trace", required=True, help="chain trace of the level's database")
    command.add_argument("--tile", help="description of the tile, for the chains through its instances")
    command.add_argument("--tile-order", choices=("full", "summary"), default="summary",
                         help="flop order inside the tiles in the text: in full or by reference")
    command.add_argument("--design", required=True)
    command.add_argument("--csv", required=True)
    command.add_argument("--text", required=True)
    command.set_defaults(run=describe)
    command = commands.add_parser("rules", help="length, group and lockup rules")
    command.add_argument("chains")
    command.add_argument("--limit", type=int, default=400)
    command.set_defaults(run=rules)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
