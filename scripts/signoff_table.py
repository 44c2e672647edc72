"""Sign-off figures of both levels side by side, as an rst table, from the runs' report.json.

Usage: signoff_table.py TILE_REPORT.json ROW_REPORT.json [SHIFT_IR_LOG]

Setup and hold are the worst of the register and the output-port items of each mode at SS and
FF; static IR drop is the ir check's drop on each rail in func, and the same scaled by 1.25 (a
static drop is linear in the current). The optional log of the project's shift-mode IR check
adds its worst drop on each rail. An item that is missing or unparsed fails the script.
"""
import json
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")


def slack(checks, kind, mode, corner):
    values = []
    for name in (kind, f"output_{kind}"):
        items = [item for item in checks["slack"]["items"] if item["name"] == f"{name}/{mode}/{corner}"]
        if not items:
            raise SystemExit(f"signoff_table: no {name}/{mode}/{corner} item")
        match = re.match(r"(-?[0-9.e+-]+) ns", items[0]["text"])
        if not match:
            raise SystemExit(f"signoff_table: unparsed item {items[0]['text']}")
        values.append(float(match.group(1)) * 1000)
    return min(values)


def drops(checks):
    found = {}
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(\w+)", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if not match or not value:
            raise SystemExit(f"signoff_table: unparsed ir item {item}")
        found[match.group(1)] = float(value.group(1))
    if set(found) != {"VDD", "VSS"}:
        raise SystemExit(f"signoff_table: ir rails {sorted(found)}")
    return found


def shift_drops(path, level):
    found = {}
    text = open(path).read()
    for rail in ("VDD", "VSS"):
        values = [float(value) for value in re.findall(rf"PASS {rail} group \S+ power \S+ mW drop \S+ mV ([0-9.]+)%", text)]
        if not values:
            raise SystemExit(f"signoff_table: no {rail} drop for {level} in {path}")
        found[rail] = max(values)
    return found


def main():
    if len(sys.argv) not in (3, 5):
        raise SystemExit("usage: signoff_table.py TILE_REPORT.json ROW_REPORT.json [TILE_SHIFT_IR.log ROW_SHIFT_IR.log]")
    levels = {}
    for label, path in (("tile", sys.argv[1]), ("row", sys.argv[2])):
        report = json.load(open(path))
        levels[label] = (report["verdict"], report["checks"])
    shift = {}
    if len(sys.argv) == 5:
        shift = {"tile": shift_drops(sys.argv[3], "tile"), "row": shift_drops(sys.argv[4], "row")}

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Level, mode\n     - Setup SS (ps)\n     - Hold SS (ps)\n     - Setup FF (ps)\n     - Hold FF (ps)")
    for label, (verdict, checks) in levels.items():
        for mode in MODES:
            cells = []
            for corner in CORNERS:
                cells += [slack(checks, "setup", mode, corner), slack(checks, "hold", mode, corner)]
            print(f"   * - {label}, {mode}\n" + "".join(f"     - {value:+.1f}\n" for value in cells).rstrip("\n"))
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Level, rail\n     - Static IR drop, func (sign-off)\n     - At 1.25 times the power\n     - Shift (project's check)")
    for label, (verdict, checks) in levels.items():
        for rail, value in drops(checks).items():
            extra = f"{shift[label][rail]:.2f}%" if shift else "not run"
            print(f"   * - {label}, {rail}\n     - {value:.2f}%\n     - {1.25 * value:.2f}%\n     - {extra}")


if __name__ == "__main__":
    main()
