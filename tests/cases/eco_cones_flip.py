#!/usr/bin/env python3
"""Bad input for the ECO's cone proof: a copy of the patched netlist with one gate in the cone
of a register that the patch leaves alone changed from AND to OR (same pins), so that the proof
must list that register as changed."""
import re
import sys

source, target, register = sys.argv[1:4]
text = open(source).read()
# the register's data net
match = re.search(r"\n\s*\S+\s+\\?" + re.escape(register) + r"\S*\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"eco_cones_flip: no register {register} in {source}")
data = re.search(r"\.D\(([^()]*?)\)", match.group(1))
if not data:
    sys.exit(f"eco_cones_flip: {register} has no D pin")
net = data.group(1).strip()
# the gate that drives it, or the first gate with an AND2 before it
gates = {}
for m in re.finditer(r"\n(\s*)(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
    out = re.search(r"\.Y\(([^()]*?)\)", m.group(4))
    if out:
        gates[out.group(1).strip()] = m
stack = [net]
seen = set()
while stack:
    current = stack.pop()
    if current in seen or current not in gates:
        continue
    seen.add(current)
    m = gates[current]
    master = m.group(2)
    if master.startswith("AND2x"):
        flipped = m.group(0).replace(master, master.replace("AND2", "OR2"), 1)
        text = text[:m.start()] + flipped + text[m.end():]
        open(target, "w").write(text)
        print(f"eco_cones_flip: {m.group(3)} ({master}) in the cone of {register} is now an OR2")
        sys.exit(0)
    stack.extend(n.strip() for n in re.findall(r"\.[A-Z]\w*\(([^()]*?)\)", m.group(4)) if n.strip() != current)
sys.exit(f"eco_cones_flip: no AND2 in the cone of {register}")
