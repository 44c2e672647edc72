"""Failing inputs of the Liberty check, from a good model: one whose clk pin has lost its clock
tree delays, and one cut off halfway.

Usage: handoff_liberty_cases.py GOOD.lib NO_TREE.lib CUT.lib
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()

    # Each timing group of a clock tree path holds two tables and no group deeper than those.
    tree = re.compile(r"\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (?:min|max)_clock_tree_path;"
                      r"(?:[^{}]*\{[^{}]*\})*[^{}]*\}")
    without, count = tree.subn("", text)
    if count == 0:
        sys.exit(f"{sys.argv[1]} has no clock tree path to take out")
    open(sys.argv[2], "w").write(without)

    open(sys.argv[3], "w").write(text[:len(text) // 2])
    print(f"liberty cases: {count} clock tree paths taken out, and a copy cut at {len(text) // 2} characters")


if __name__ == "__main__":
    main()
