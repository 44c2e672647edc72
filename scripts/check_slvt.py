"""SLVT share of the cells of each level and of the whole row, the tile counted for each copy."""

import re
import sys

from check_def import components

LIMIT = 28.0
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def count(path, tile):
    """Cells other than taps, fillers and tiles, SLVT cells among them, and the tiles."""
    cells = slvt = tiles = 0
    for name, master in components(path):
        if master == tile:
            tiles += 1
        elif not PHYSICAL.match(master):
            cells += 1
            slvt += master.endswith("_ASAP7_75t_SL")
    return cells, slvt, tiles


def judge(label, slvt, cells):
    share = 100 * slvt / cells
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"check_slvt: {verdict} {label} {slvt} SLVT of {cells} cells, {share:.2f}% limit {LIMIT:.0f}%")
    return verdict == "PASS"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_slvt.py ROW.def TILE.def")
    row_def, tile_def = sys.argv[1:]
    row_cells, row_slvt, tiles = count(row_def, "xbar_tile")
    tile_cells, tile_slvt, _ = count(tile_def, "xbar_tile")
    if tiles == 0:
        raise ValueError(f"{row_def} holds no xbar_tile")
    if row_cells == 0 or tile_cells == 0:
        raise ValueError("a level holds no cell")
    passed = judge("xbar_tile", tile_slvt, tile_cells)
    passed &= judge("xbar_row top", row_slvt, row_cells)
    passed &= judge(f"row with {tiles} tiles", row_slvt + tiles * tile_slvt, row_cells + tiles * tile_cells)
    return passed


if __name__ == "__main__":
    try:
        passed = main()
    except (OSError, ValueError) as error:
        print(f"check_slvt: FAIL {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)
