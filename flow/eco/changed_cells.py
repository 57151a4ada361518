"""Lists the cells that one DEF adds to another or gives another master.

usage: changed_cells.py OLD.def NEW.def GROUP

Writes 'GROUP NAME X Y' for each such cell, fill aside, with its location in
database units.
"""
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")


def components(path):
    cells = {}
    inside = False
    statement = ""
    for line in open(path):
        if not inside:
            inside = line.startswith("COMPONENTS ")
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if ";" not in line:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        statement = ""
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        cells[name] = (master, place.groups() if place else ("0", "0"))
    if not cells:
        sys.exit(f"changed_cells: no components in {path}")
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: changed_cells.py OLD.def NEW.def GROUP")
    old, new, group = components(sys.argv[1]), components(sys.argv[2]), sys.argv[3]
    for name, (master, (x, y)) in sorted(new.items()):
        if FILL.match(master):
            continue
        if name not in old or old[name][0] != master:
            print(group, name, x, y)


if __name__ == "__main__":
    main()
