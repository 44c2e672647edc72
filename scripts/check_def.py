"""Placed components of a DEF and cell classes and areas of LEFs, for the cell checks."""

import re


class Unparsed(ValueError):
    pass


def components(path):
    """Returns (name, master) of every component, and fails on a statement it cannot read."""
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unparsed(f"{path} has no COMPONENTS section")
    found = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3 or words[1].startswith("+") or words[2].startswith("+"):
            raise Unparsed(f"{path}: unparsed component '{statement.strip()}'")
        found.append((words[1].replace("\\", ""), words[2]))
    if len(found) != int(section.group(1)):
        raise Unparsed(f"{path} declares {section.group(1)} components and lists {len(found)}")
    return found


def macros(paths):
    """Returns the class and area in um2 of every macro of the LEF files."""
    found = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    kind = None
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise Unparsed(f"{path}: unparsed size of {name} '{line.strip()}'")
                    found[name] = (kind, float(words[1]) * float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return found
