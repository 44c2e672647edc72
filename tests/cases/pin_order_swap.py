"""Failing input of the pin order check: the header and PINS section of a row DEF, with the places
of two pins swapped.

Usage: pin_order_swap.py ROW.def OUT.def PIN PIN
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    first, second = sys.argv[3:]
    header, section = [], []
    with open(sys.argv[1]) as source:
        for line in source:
            if section:
                section.append(line)
                if line.startswith("END PINS"):
                    break
            elif re.match(r"PINS\s+\d+\s*;", line):
                section.append(line)
            elif re.match(r"\s*(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b", line):
                header.append(line)
    text = "".join(section)

    places = {}
    for name in (first, second):
        entry = re.search(r"^\s*- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) (\([^)]*\) \S+)", text, re.M)
        if not entry:
            sys.exit(f"{sys.argv[1]}: no placed pin {name}")
        places[name] = (entry.start(1), entry.end(1), entry.group(1))
    # the later entry first, so that the earlier one's offsets still hold
    for name, other in sorted(((first, second), (second, first)), key=lambda pair: -places[pair[0]][0]):
        start, end, _ = places[name]
        text = text[:start] + places[other][2] + text[end:]

    with open(sys.argv[2], "w") as out:
        out.write("".join(header) + "\n" + text + "\nEND DESIGN\n")
    print(f"pin order case: {first} at {places[second][2]} and {second} at {places[first][2]}")


if __name__ == "__main__":
    main()
