"""Area of the hold buffers against the cell area of each level and of the whole row.

Hold repair names each buffer or delay cell that it adds hold<N>, and the ECO's named fixes
hold_eco<N>; the check counts the instances of those names. Setup repair, the tree and the port buffers use other names.
"""

import re
import sys

from check_def import components, macros

LIMIT = 8.0
HOLD_NAME = re.compile(r"hold(\d+|_eco\w*)$")
HOLD_CELL = re.compile(r"(BUF|HB)")
PHYSICAL = ("CORE WELLTAP", "CORE SPACER")


def areas(path, cells):
    """Cell area without taps, fillers and blocks, hold buffer area, hold buffers, and blocks."""
    total = hold = 0.0
    buffers = blocks = 0
    for name, master in components(path):
        if master not in cells:
            raise ValueError(f"{path}: {name} is a {master}, which no LEF describes")
        kind, area = cells[master]
        if kind == "BLOCK":
            blocks += 1
            continue
        if kind in PHYSICAL:
            continue
        total += area
        if HOLD_NAME.match(name):
            if not HOLD_CELL.match(master):
                raise ValueError(f"{path}: {name} is a {master}, not a buffer or delay cell")
            hold += area
            buffers += 1
    return total, hold, buffers, blocks


def judge(label, total, hold, buffers):
    share = 100 * hold / total
    verdict = "PASS" if share < LIMIT else "FAIL"
    print(f"check_hold_buffers: {verdict} {label} {buffers} hold buffers {hold:.1f} of {total:.1f} um2, "
          f"{share:.2f}% limit {LIMIT:.0f}%")
    return verdict == "PASS"


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: check_hold_buffers.py ROW.def TILE.def LEF...")
    row_def, tile_def = sys.argv[1:3]
    cells = macros(sys.argv[3:])
    tile = areas(tile_def, cells)
    row = areas(row_def, cells)
    tiles = row[3]
    if tiles == 0:
        raise ValueError(f"{row_def} holds no block")
    if tile[0] == 0 or row[0] == 0:
        raise ValueError("a level holds no cell")
    passed = judge("xbar_tile", *tile[:3])
    passed &= judge("xbar_row top", *row[:3])
    passed &= judge(f"row with {tiles} tiles", row[0] + tiles * tile[0], row[1] + tiles * tile[1],
                    row[2] + tiles * tile[2])
    return passed


if __name__ == "__main__":
    try:
        passed = main()
    except (OSError, ValueError) as error:
        print(f"check_hold_buffers: FAIL {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)
