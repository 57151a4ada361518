#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

TOP = "quinoa_vcat"
PARTITION = "vcat_member"
EDGES = ["west", "north", "south", "east"]
# the clock transition at which the models' insertion delay is quoted, in ns
TRANSITION = 0.1


def stop(text):
    print("integration tables: " + text)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        stop("missing input " + path)
    with open(path) as handle:
        return handle.read()


def number(value):
    return f"{value:.2f}"


def paragraph(text):
    return textwrap.wrap(text, width=76)


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines


def parse_def(text):
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    start, end = text.find("\nPINS "), text.find("\nEND PINS")
    if start < 0 or end < 0:
        stop("no pins in the layout")
    pins = []
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place or place.group(3) != "N":
            stop(f"pin {name} is not placed unrotated")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, (origin_x + int(x0)) / units, (origin_y + int(y0)) / units,
                           (origin_x + int(x1)) / units, (origin_y + int(y1)) / units))
        pins.append({"name": name, "direction": direction, "special": "+ SPECIAL" in entry, "shapes": shapes})
    start, end = text.find("\nBLOCKAGES "), text.find("\nEND BLOCKAGES")
    notch = None
    for x0, y0, x1, y1 in re.findall(r"- LAYER TopMetal2 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text[start:end]):
        box = [int(value) / units for value in (x0, y0, x1, y1)]
        if abs(box[2] - die[2]) < 1e-3 and abs(box[3] - die[3]) < 1e-3:
            notch = box
    if notch is None:
        stop("no obstruction of the framer's notch at the north-east corner")
    return die, notch, pins


def outline(die, notch):
    width, height = die[2] - die[0], die[3] - die[1]
    notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
    area = (width * height - notch_width * notch_height) / 1e6
    corners = [(die[0], die[1]), (die[2], die[1]), (die[2], notch[1]), (notch[0], notch[1]), (notch[0], die[3]), (die[0], die[3])]
    lines = table(["Item", "Size (um)", "Corners (um)"], [
        ["Bounding box", f"{number(width)} x {number(height)}", f"({number(die[0])}, {number(die[1])}) to ({number(die[2])}, {number(die[3])})"],
        ["Framer's notch, north-east", f"{number(notch_width)} x {number(notch_height)}",
         f"({number(notch[0])}, {number(notch[1])}) to ({number(notch[2])}, {number(notch[3])})"],
        ["Outline, the L", f"{area:.3f} mm\\ :sup:`2`", ", ".join(f"({number(x)}, {number(y)})" for x, y in corners)],
    ], [22, 28, 50])
    return lines


def edge_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    if x0 <= die[0] + 1e-3:
        return "west", (y0 + y1) / 2
    if x1 >= die[2] - 1e-3:
        return "east", (y0 + y1) / 2
    if y0 <= die[1] + 1e-3:
        return "south", (x0 + x1) / 2
    if y1 >= die[3] - 1e-3:
        return "north", (x0 + x1) / 2
    return None, None


def pin_table(die, notch, pins):
    signals = []
    sizes = set()
    for pin in pins:
        if pin["special"]:
            continue
        if len(pin["shapes"]) != 1:
            stop(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge, position = edge_of(shape, die)
        if edge is None:
            stop(f"pin {pin['name']} is on no edge")
        if shape[3] >= notch[0] and shape[1] <= notch[2] and shape[4] >= notch[1] and shape[2] <= notch[3]:
            stop(f"pin {pin['name']} touches the notch")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        sizes.add((edge in ("north", "south"), round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3)))
        signals.append((edge, base, bit, pin["direction"], shape[0], position))

    # a bus becomes one row for each run of bits at one pitch along one edge
    runs = []
    for edge, base, bit, direction, layer, position in sorted(signals, key=lambda s: (s[1], s[0], -1 if s[2] is None else s[2])):
        last = runs[-1] if runs else None
        if (last and bit is not None and last["base"] == base and last["edge"] == edge and last["layer"] == layer
                and last["bits"][-1] == bit - 1
                and (len(last["bits"]) == 1 or abs((position - last["positions"][-1]) - last["pitch"]) < 1e-3)):
            last["pitch"] = position - last["positions"][-1]
            last["bits"].append(bit)
            last["positions"].append(position)
        else:
            runs.append({"base": base, "edge": edge, "layer": layer, "direction": direction, "bits": [bit],
                         "positions": [position], "pitch": 0.0})

    rows = []
    for run in sorted(runs, key=lambda r: (EDGES.index(r["edge"]), r["positions"][0])):
        bits = run["bits"]
        name = run["base"] if bits[0] is None else (f"{run['base']}[{bits[0]}]" if len(bits) == 1 else f"{run['base']}[{bits[-1]}:{bits[0]}]")
        axis = "y" if run["edge"] in ("west", "east") else "x"
        if len(bits) == 1:
            place, pitch = f"{axis} = {number(run['positions'][0])}", ""
        else:
            place = f"{axis} = {number(run['positions'][0])} to {number(run['positions'][-1])}"
            pitch = number(run["pitch"])
        rows.append([run["edge"], f"``{name}``", {"input": "in", "output": "out"}.get(run["direction"], run["direction"]),
                     run["layer"], place, pitch])
    counts = {edge: sum(1 for signal in signals if signal[0] == edge) for edge in EDGES}
    text = (f"The block has {len(signals)} signal pins: "
            + ", ".join(f"{counts[edge]} on the {edge} edge" for edge in EDGES if counts[edge])
            + (", and none on the east edge or the notch's edges." if not counts["east"] else "."))
    for vertical, along, across in sorted(sizes):
        if vertical:
            text += f" Each north and south pin is {number(along)} um wide and {number(across)} um deep from the edge."
        else:
            text += f" Each west pin is {number(across)} um wide and {number(along)} um deep from the edge."
    text += " Positions are the pin centres along the edge, from the lowest bit to the highest."
    lines = paragraph(text) + [""]
    lines += table(["Edge", "Port", "Dir", "Layer", "Position (um)", "Pitch (um)"], rows, [10, 30, 8, 12, 28, 12])
    return lines


def supply_table(die, notch, pins):
    rows = []
    for pin in pins:
        if not pin["special"]:
            continue
        groups = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            horizontal = (x1 - x0) > (y1 - y0)
            key = (layer, round(x0, 2), round(x1, 2)) if horizontal else (layer, round(y0, 2), round(y1, 2))
            groups.setdefault((horizontal, key), []).append((y0 + y1) / 2 if horizontal else (x0 + x1) / 2)
            width = round((y1 - y0) if horizontal else (x1 - x0), 3)
        for (horizontal, (layer, low, high)), centres in sorted(groups.items(), key=lambda item: min(item[1])):
            centres.sort()
            pitches = {round(b - a, 2) for a, b in zip(centres, centres[1:])}
            axis, span = ("y", "x") if horizontal else ("x", "y")
            place = f"{axis} = {number(centres[0])}" + (f" to {number(centres[-1])}" if len(centres) > 1 else "")
            rows.append([f"``{pin['name']}``", layer, str(len(centres)), number(width), place,
                         ", ".join(number(p) for p in sorted(pitches)) if pitches else "",
                         f"{span} = {number(low)} to {number(high)}"])
    if not rows:
        stop("no supply pins in the layout")
    return table(["Net", "Layer", "Straps", "Width (um)", "Centres (um)", "Pitch (um)", "Extent (um)"],
                 rows, [8, 12, 8, 10, 26, 10, 26])


def insertion(liberty, clock, kind):
    block = re.search(r'pin\("?%s"?\)\s*\{(.*?)\n    \}' % clock, liberty, re.S)
    if not block:
        stop(f"no clock pin {clock} in a model")
    table_match = re.search(kind + r';\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)', block.group(1))
    if not table_match:
        stop(f"no {kind} of {clock} in a model")
    template = re.search(r"lu_table_template\(%s\)\s*\{[^}]*index_1\(\"([^\"]+)\"\)" % table_match.group(1), liberty)
    index = [float(value) for value in template.group(1).split(",")]
    values = [float(value) for value in table_match.group(2).split(",")]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= TRANSITION <= x1:
            return y0 + (y1 - y0) * (TRANSITION - x0) / (x1 - x0)
    stop(f"the {kind} table of {clock} does not reach {TRANSITION} ns")


def clock_table(handoff):
    rows = []
    for clock in ("clk", "pclk"):
        row = [f"``{clock}``"]
        for corner in ("slow", "fast"):
            liberty = read(os.path.join(handoff, TOP, f"{TOP}_{corner}.lib"))
            row += [f"{insertion(liberty, clock, 'min_clock_tree_path'):.3f}", f"{insertion(liberty, clock, 'max_clock_tree_path'):.3f}"]
        rows.append(row)
    lines = paragraph(f"Insertion delay from the clock pin to the registers, at a transition of {TRANSITION} ns "
                      "at the pin, as the top's timing models give it:") + [""]
    return lines + table(["Clock", "Slow, earliest (ns)", "Slow, latest (ns)", "Fast, earliest (ns)", "Fast, latest (ns)"], rows)


def scan_table(build_root, top_run):
    chains = {}
    for level, folder in ((TOP, top_run), (PARTITION, PARTITION)):
        text = read(os.path.join(build_root, folder, "reports", "scan_chains.rpt"))
        chains[level] = {int(number_): (clock, int(count)) for number_, clock, count in
                         re.findall(r"^chain (\d+) clock (\S+) flops (\d+)", text, re.M)}
        if not chains[level]:
            stop(f"no chains in the scan report of {level}")
    copies = 4
    per_copy = len(chains[PARTITION])
    rows = []
    total = {}
    for chain in range(copies * per_copy):
        clock, count = chains[PARTITION][chain % per_copy]
        rows.append([str(chain), clock, str(count), f"``u_member{chain // per_copy}``, its chain {chain % per_copy}"])
        total[chain] = count
    for chain, (clock, count) in sorted(chains[TOP].items()):
        rows.append([str(chain), clock, str(count), "the top's own flops"])
        total[chain] = count
    longest = max(total.values())
    lines = paragraph(f"The block has {len(total)} chains with {sum(total.values())} scan flops. The longest holds "
                      f"{longest} flops, so one load takes {longest} shift cycles, {longest * 40 / 1000:.1f} us "
                      "at 25 MHz.") + [""]
    lines += table(["Chain", "Clock", "Flops", "Runs through"], rows, [10, 10, 10, 70])
    return lines


def replace(document, name, lines):
    begin, end = f".. generated: {name}\n", f".. end generated: {name}\n"
    start, finish = document.find(begin), document.find(end)
    if start < 0 or finish < start:
        stop(f"the document has no place marked for the {name} table")
    return document[:start + len(begin)] + "\n" + "\n".join(lines) + "\n\n" + document[finish:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-root", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--document", required=True)
    parser.add_argument("--top-run", default=TOP, help="folder of the top's layout, such as an ECO's")
    args = parser.parse_args()

    die, notch, pins = parse_def(read(os.path.join(args.build_root, args.top_run, "6_final.def")))
    document = read(args.document)
    document = replace(document, "outline", outline(die, notch))
    document = replace(document, "pins", pin_table(die, notch, pins))
    document = replace(document, "supply", supply_table(die, notch, pins))
    document = replace(document, "clocks", clock_table(args.handoff))
    document = replace(document, "scan", scan_table(args.build_root, args.top_run))
    with open(args.document, "w") as handle:
        handle.write(document)
    print(f"integration tables: {args.document} from {os.path.abspath(args.build_root)} and {os.path.abspath(args.handoff)}")


if __name__ == "__main__":
    main()
