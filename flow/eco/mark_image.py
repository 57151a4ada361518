"""Marks the cells of the ECOs on a picture of the whole die.

usage: mark_image.py CELLS DEF IN.png OUT.png

CELLS holds 'GROUP NAME X Y' lines from changed_cells.py; release 1.1's cells
get a small orange dot, release 1.2's a red ring.
"""
import re
import subprocess
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: mark_image.py CELLS DEF IN.png OUT.png")
    cells, def_file, source, target = sys.argv[1:]
    die = None
    for line in open(def_file):
        match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            die = [int(value) for value in match.groups()]
            break
    if die is None:
        sys.exit(f"mark_image: no DIEAREA in {def_file}")
    size = subprocess.run(["identify", "-format", "%w %h", source], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    x0, y0, x1, y1 = die
    draws = {"1.1": [], "1.2": []}
    for line in open(cells):
        group, _name, x, y = line.split()
        px = (int(x) - x0) / (x1 - x0) * width
        py = height - (int(y) - y0) / (y1 - y0) * height
        if group not in draws:
            sys.exit(f"mark_image: unknown group {group}")
        draws[group].append((px, py))
    if not draws["1.2"]:
        sys.exit("mark_image: no cell of release 1.2")
    command = ["convert", source, "-fill", "orange", "-stroke", "none"]
    for px, py in draws["1.1"]:
        command += ["-draw", f"circle {px:.0f},{py:.0f} {px + 3:.0f},{py:.0f}"]
    command += ["-fill", "none", "-stroke", "red", "-strokewidth", "6"]
    for px, py in draws["1.2"]:
        command += ["-draw", f"circle {px:.0f},{py:.0f} {px + 22:.0f},{py:.0f}"]
    subprocess.run(command + [target], check=True)
    print(f"mark_image: {len(draws['1.1'])} cells of release 1.1 and {len(draws['1.2'])} of release 1.2 on {target}")


if __name__ == "__main__":
    main()
