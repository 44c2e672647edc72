"""Scan chain description from a chain trace, and the chain rules on a description."""

import argparse
import csv
import fnmatch
import re
import sys

FIELDS = ["chain", "scan_in", "scan_out", "position", "kind", "instance", "cell", "group", "clock", "inverts", "note"]

# the register that samples the scan_en port for every chain
SCAN_ENABLE = "u_scan_enable.scan_en_q*"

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


KINDS = {"flop", "lockup", "inverter", "block", "broken", "non-scan"}


def check_kinds(rows, path):
    for line, row in enumerate(rows, start=2):
        if row["kind"] not in KINDS:
            sys.exit(f"FAULT {path} line {line}: element kind {row['kind']!r} is not one of {', '.join(sorted(KINDS))}")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(low) if low == high else f"{low} to {high}" for low, high in spans)


def scan_clocks(path):
    """Period and rising edge in ns of each scan clock that the shift constraints create."""
    clocks = {}
    for line in open(path):
        match = re.match(r"\s*create_clock\s+-name\s+(scan_clk\d+)\s+-period\s+(\S+)(?:\s+-waveform\s+\{(\S+)\s+\S+\})?", line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)) / 1000, float(match.group(3) or 0) / 1000)
    if not clocks:
        sys.exit(f"FAULT {path}: no scan clock is created there")
    return clocks


def marks(elements):
    """Flops of a chain with their marks: 1 where the flop holds the complement of the bit shifted in."""
    parity = 0
    flops = []
    for element in elements:
        if element["kind"] == "flop":
            flops.append((element, parity))
        if element["inverts"] in ("0", "1"):
            parity ^= int(element["inverts"])
    return flops


def describe(args):
    rows = read_rows(args.trace)
    check_kinds(rows, args.trace)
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
    broken = [index for index, chain in summaries.items() if chain["broken"]]
    non_scan = [row for row in rows if row["kind"] == "non-scan"]
    longest = max(chain["length"] for chain in summaries.values())
    tiled = any(element["kind"] == "block" for element in read_rows(args.trace))

    source = f"the database {args.database}" if args.database else f"the trace {args.trace}"
    lines = [f"Scan chains of {args.design}", "",
             f"Generated by scripts/chain_report.py from {source},",
             "traced by scripts/chain_report.tcl (make scan_description). Regenerate it rather than edit it.", "",
             "Every scan flop is an SDFH cell, which stores its scan input and drives the next link from",
             "QN, so each flop inverts the chain once. A flop's mark is 1 where it holds the complement",
             "of the bit shifted in at scan_in. Position 0 is the flop next to scan_in, so the first bit",
             "of a load ends in the last position. On unload a flop's value leaves at scan_out",
             "complemented where its mark differs from the chain's polarity bit (0 for same, 1 for",
             "inverted).", ""]

    header = ("chain", "scan_in", "scan_out", "group", "clock", "length", "inverters", "lockups", "polarity")
    summary_rows = [header]
    for index, chain in summaries.items():
        summary_rows.append((str(index), chain["scan_in"], chain["scan_out"], chain["group"], chain["clock"],
                             str(chain["length"]), str(chain["inverters"]), str(chain["lockups"]),
                             chain["polarity"] + (f", broken: {chain['broken']}" if chain["broken"] else "")))
    lines.append("Chains")
    lines += table(summary_rows)
    lines.append("")
    lockups = sum(chain["lockups"] for chain in summaries.values())
    crossing = [index for index, chain in summaries.items() if "+" in chain["group"]]
    lines.append(f"{len(summaries)} chains hold {sum(chain['length'] for chain in summaries.values())} flops, "
                 f"the longest {longest}. {len(crossing) or 'No'} chain{'s' if len(crossing) != 1 else ''} "
                 f"{'cross' if len(crossing) != 1 else 'crosses'} a stagger group,")
    lines.append(f"and the chains hold {lockups or 'no'} lockup latch{'es' if lockups != 1 else ''}.")
    lines.append("")

    groups = sorted({chain["group"] for chain in summaries.values()})
    if args.shift_sdc:
        lines += protocol(args, summaries, non_scan, longest)
    elif groups == ["-"]:
        lines.append("In the row, chain k of the tile instance u_tile<c> is row chain 16 + 17c + k, behind its head")
        lines.append("register in the row top. The row's description gives its group and scan clock.")
        lines.append("")

    lines.append("Registers on no chain")
    for row in non_scan:
        lines.append(f"  {row['instance']} ({row['cell']} on {row['clock']})")
        lines.append(f"    {row['note'] or 'No reason given.'}")
    if not non_scan:
        lines.append("  none")
    lines.append("")

    order = []
    for index, elements in chains.items():
        chain = summaries[index]
        lines.append(f"chain {index}, {chain['scan_in']} to {chain['scan_out']}, group {chain['group']} on {chain['clock']}, "
                     f"{chain['length']} flops, polarity {chain['polarity']}")
        lines.append("  position  mark  flop")
        position = 0
        parity = 0
        passed = set()
        for element in elements:
            inside = "/" in element["instance"]
            if element["kind"] == "flop":
                order.append((index, position, element["instance"], parity, element["group"], element["clock"]))
                if not inside:
                    lines.append(f"  {position:>8}  {parity:>4}  {element['instance']}")
                elif args.tile_order == "full":
                    lines.append(f"  {position:>8}  {parity:>4}  {element['instance']}")
                else:
                    tile, tile_chain = element["note"].split(",")[0].split(" ", 1)
                    if tile not in passed:
                        passed.add(tile)
                        count = sum(1 for other in elements if other["kind"] == "flop"
                                    and other["note"].split(",")[0] == element["note"].split(",")[0])
                        where = tile_chain.split(" to ")[0].replace("scan_in[", "chain ").rstrip("]")
                        span = f"{position} to {position + count - 1}"
                        lines.append(f"  {span:>8}        {tile} {where}, in the order of Scan chains of xbar_tile, "
                                     f"marks {'as there' if parity == 0 else 'complemented'}")
                position += 1
            elif element["kind"] == "inverter":
                count = element["note"].split()[0]
                lines.append(f"  {'':>8}  {'':>4}  {count} inverter{'' if count == '1' else 's'}")
            elif element["kind"] in ("lockup", "broken"):
                lines.append(f"  {'':>8}  {'':>4}  {element['kind']} {element['instance']} {element['note']}".rstrip())
            if element["inverts"] in ("0", "1"):
                parity ^= int(element["inverts"])
        lines.append("")
    while lines[-1] == "":
        lines.pop()
    with open(args.text, "w") as out:
        out.write("\n".join(lines) + "\n")

    if args.order:
        with open(args.order, "w", newline="") as out:
            out.write(f"# Generated by scripts/chain_report.py from {source}; the flops of every {args.design} "
                      "chain from scan_in to scan_out, mark 1 where a flop holds the complement of the bit "
                      "shifted in.\n")
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(("chain", "position", "flop", "mark", "group", "clock"))
            writer.writerows(order)

    print(f"chain report: {len(chains)} chains, {sum(chain['length'] for chain in summaries.values())} flops, "
          f"{len(non_scan)} registers on no chain")
    for index in broken:
        print(f"FAULT chain {index} is broken: {summaries[index]['broken']}")
    if broken:
        sys.exit(1)
    if tiled and not args.tile:
        sys.exit("FAULT the chains pass tiles, and no tile description was given")


def protocol(args, summaries, non_scan, longest):
    """Scan clocks, scan_en and the load, capture and unload sequence of a level with stagger groups."""
    clocks = scan_clocks(args.shift_sdc)
    enable = [row for row in non_scan if fnmatch.fnmatchcase(row["instance"], SCAN_ENABLE)]
    if len(enable) != 1 or enable[0]["clock"] not in clocks:
        sys.exit(f"FAULT no scan_en register ({SCAN_ENABLE}) on a scan clock of {args.shift_sdc}")
    enable_clock = enable[0]["clock"]
    used = sorted({chain["clock"] for chain in summaries.values()})
    missing = [clock for clock in used if clock not in clocks]
    if missing:
        sys.exit(f"FAULT chains on {', '.join(missing)}, which {args.shift_sdc} does not create")
    ordered = sorted(used, key=lambda clock: clocks[clock][1])
    period = clocks[ordered[0]][0]
    edges = ", ".join((f"{period:g}n + {clocks[clock][1]:g}" if clocks[clock][1] else f"{period:g}n") for clock in ordered)
    group_of = {clock: next(chain["group"] for chain in summaries.values() if chain["clock"] == clock) for clock in ordered}
    capture = ", ".join(group_of[clock] for clock in ordered)

    lines = ["Scan clocks", f"Taken from the shift constraints ({args.shift_sdc}).", ""]
    rows = [("clock", "period", "rising edge", "group", "chains", "flops")]
    for clock in ordered:
        members = [index for index, chain in summaries.items() if chain["clock"] == clock]
        rows.append((clock, f"{clocks[clock][0]:g} ns", f"{clocks[clock][1]:g} ns", group_of[clock], ranges(members),
                     str(sum(summaries[index]["length"] for index in members))))
    lines += table(rows)
    lines.append("")

    last = longest
    lines += [
        "Load, capture and unload",
        f"scan_en is registered by {enable[0]['instance']} on the rising edge of {enable_clock}, and only",
        "that register reaches the chains. A value sampled at one of its edges in a scan cycle takes",
        "effect in every group in the next scan cycle, so the tester changes scan_en one scan cycle",
        "early. Scan cycle n holds the pulses of",
        f"{', '.join(ordered)} at {edges} ns, and L = {last} is",
        "the length of the longest chain. With scan_en already sampled high in cycle 0, one pattern",
        "runs as follows.", ""]
    rows = [("scan cycle", f"scan_en at the {enable_clock} edge", "the chains")]
    rows.append((f"1 to {last - 1}", "1", "shift the pattern in"))
    rows.append((f"{last}", "0", "last shift of the load"))
    rows.append((f"{last + 1}", "1", f"capture, group by group in the order {capture}"))
    rows.append((f"{last + 2} to {2 * last + 1}", "1", "shift the response out and the next pattern in"))
    lines += table(rows)
    lines += [
        "",
        f"Exactly one {enable_clock} edge may sample scan_en low, or every group captures twice. The",
        f"groups capture in the order {capture} within one scan cycle, so a flop fed from an earlier",
        "group captures the value that group has just captured, not the loaded one, and the pattern",
        "generator must model the capture pulses in that order.", ""]
    return lines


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
    command.add_argument("--database", help="the database that was traced, for the header")
    command.add_argument("--shift-sdc", help="shift constraints, for the scan clocks and the protocol of a level with groups")
    command.add_argument("--csv", required=True)
    command.add_argument("--text", required=True)
    command.add_argument("--order", help="every flop of every chain in order, with its mark, as CSV")
    command.set_defaults(run=describe)
    command = commands.add_parser("rules", help="length, group and lockup rules")
    command.add_argument("chains")
    command.add_argument("--limit", type=int, default=400)
    command.set_defaults(run=rules)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
