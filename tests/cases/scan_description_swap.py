"""Failing input of the chain description's comparison: a copy with the first two flops of the
first chain swapped.

Usage: scan_description_swap.py CHAINS.txt SWAPPED.txt
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lines = open(sys.argv[1]).read().split("\n")
    flops = [index for index, line in enumerate(lines) if re.match(r"\s+\d+\s+[01]\s+\S", line)]
    if len(flops) < 2:
        sys.exit(f"{sys.argv[1]} lists fewer than two flops")
    first, second = flops[0], flops[1]
    name = lambda line: line.split()[-1]
    lines[first], lines[second] = (lines[first].replace(name(lines[first]), name(lines[second])),
                                   lines[second].replace(name(lines[second]), name(lines[first])))
    open(sys.argv[2], "w").write("\n".join(lines))
    print(f"scan description case: flops at lines {first + 1} and {second + 1} swapped")


if __name__ == "__main__":
    main()
