"""Record of the flow's timer against sign-off's on one level, from the tables of correlate.tcl."""
import argparse
import math
import os
import sys
import textwrap

SLACK_KINDS = ("setup", "hold", "output_setup", "output_hold")
CLOCK_SIDES = ("late", "early")
WORST_COUNT = {"setup": 20, "hold": 20, "output_setup": 5, "output_hold": 5}
TITLES = {
    "setup": "Setup endpoints, slow corner",
    "hold": "Hold endpoints, fast corner",
    "output_setup": "Output ports, setup at the slow corner",
    "output_hold": "Output ports, hold at the fast corner",
    "late": "Clock arrival, late at the slow corner",
    "early": "Clock arrival, early at the fast corner",
}


def fail(message):
    sys.exit(f"correlation: {message}")


def read_table(path, view):
    if not os.path.isfile(path):
        fail(f"no table {path}")
    table = {"view": None, "cells": {}, "reference": {},
             "slack": {kind: {} for kind in SLACK_KINDS},
             "clock": {side: {} for side in CLOCK_SIDES}}
    with open(path) as handle:
        lines = handle.readlines()
    if not lines:
        fail(f"{path}: no rows")
    for number, line in enumerate(lines, 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "view" and len(fields) == 2:
                table["view"] = fields[1]
            elif fields[0] == "cell" and len(fields) == 3:
                table["cells"][fields[1]] = fields[2]
            elif fields[0] == "slack" and len(fields) == 5 and fields[1] in SLACK_KINDS:
                table["slack"][fields[1]][fields[2]] = (float(fields[3]), fields[4])
            elif fields[0] == "clock" and len(fields) == 5 and fields[1] in CLOCK_SIDES:
                table["clock"][fields[1]][fields[2]] = (fields[3], float(fields[4]))
            elif fields[0] == "reference" and len(fields) == 3:
                table["reference"][fields[1]] = fields[2]
            else:
                raise ValueError
            if fields[0] in ("slack", "clock") and not math.isfinite(float(fields[3 if fields[0] == "slack" else 4])):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
    if table["view"] != view:
        fail(f"{path}: not a table of the {view} view")
    if not table["cells"]:
        fail(f"{path}: no cells")
    return table


def require(table, path, kinds, sides):
    for kind in kinds:
        if not table["slack"][kind]:
            fail(f"{path}: no {kind} rows")
    for side in sides:
        if not table["clock"][side]:
            fail(f"{path}: no {side} clock rows")


def same_layout(flow, signoff, flow_path, signoff_path):
    differing = sorted(name for name in set(flow["cells"]) | set(signoff["cells"])
                       if flow["cells"].get(name) != signoff["cells"].get(name))
    if differing:
        first = ", ".join(f"{name} ({flow['cells'].get(name, 'none')} against {signoff['cells'].get(name, 'none')})"
                          for name in differing[:4])
        fail(f"{flow_path} and {signoff_path} are of different layouts: {len(differing)} cells differ, {first}")


def worst(slacks, count):
    return sorted(slacks, key=lambda name: (slacks[name][0], name))[:count]


def table_lines(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description="timer correlation record of one level")
    parser.add_argument("--aim-ps", type=float, default=20.0)
    parser.add_argument("--aim-fails", type=int, choices=(0, 1), default=1)
    parser.add_argument("--flow-only-pin", action="append", default=[],
                        help="a register pin that only the flow times, because it frees the scan controls")
    parser.add_argument("level")
    parser.add_argument("record")
    parser.add_argument("flow")
    parser.add_argument("signoff_slow")
    parser.add_argument("signoff_fast")
    arguments = parser.parse_args()
    if os.path.exists(arguments.record):
        os.remove(arguments.record)

    flow = read_table(arguments.flow, "flow")
    slow = read_table(arguments.signoff_slow, "signoff")
    fast = read_table(arguments.signoff_fast, "signoff")
    require(flow, arguments.flow, SLACK_KINDS, CLOCK_SIDES)
    require(slow, arguments.signoff_slow, ("setup", "output_setup"), ("late",))
    require(fast, arguments.signoff_fast, ("hold", "output_hold"), ("early",))
    same_layout(flow, slow, arguments.flow, arguments.signoff_slow)
    same_layout(flow, fast, arguments.flow, arguments.signoff_fast)
    signoff = {
        "slack": {"setup": slow["slack"]["setup"], "output_setup": slow["slack"]["output_setup"],
                  "hold": fast["slack"]["hold"], "output_hold": fast["slack"]["output_hold"]},
        "clock": {"late": slow["clock"]["late"], "early": fast["clock"]["early"]},
        "reference": {"output_setup": slow["reference"], "output_hold": fast["reference"]},
    }
    aim = arguments.aim_ps

    # endpoints: the worst of either view, timed in both
    summary, sections = [], []
    for kind in SLACK_KINDS:
        ours, theirs = flow["slack"][kind], signoff["slack"][kind]
        ours = {name: value for name, value in ours.items()
                if name.rsplit("/", 1)[-1] not in arguments.flow_only_pin or name in theirs}
        chosen = set(worst(ours, WORST_COUNT[kind])) | set(worst(theirs, WORST_COUNT[kind]))
        for name in sorted(chosen):
            if name not in ours or name not in theirs:
                fail(f"{kind} endpoint {name} is missing from the {'flow' if name not in ours else 'signoff'} view")
        ordered = sorted(chosen, key=lambda name: (theirs[name][0], name))
        rows = []
        for name in ordered:
            difference = (ours[name][0] - theirs[name][0]) * 1000
            row = [name, f"{ours[name][0]:+.3f}", f"{theirs[name][0]:+.3f}", f"{difference:+.1f}"]
            if kind.startswith("output"):
                row += [flow["reference"].get(name, "-"), signoff["reference"][kind].get(name, "-")]
            else:
                row += [theirs[name][1]]
            rows.append(row)
        largest = max(ordered, key=lambda name: abs(ours[name][0] - theirs[name][0]))
        figure = (ours[largest][0] - theirs[largest][0]) * 1000
        summary.append([TITLES[kind], len(ordered), f"{figure:+.1f}", largest, "met" if abs(figure) <= aim else "missed"])
        header = ["endpoint", "flow (ns)", "sign-off (ns)", "difference (ps)"]
        header += ["reference, flow", "reference, sign-off"] if kind.startswith("output") else ["startpoint, sign-off"]
        sections += heading(TITLES[kind], "-") + table_lines(header, rows)

    # clock arrival at every clock pin, by kind of cell
    for side in CLOCK_SIDES:
        ours, theirs = flow["clock"][side], signoff["clock"][side]
        for name in sorted(set(ours) ^ set(theirs)):
            fail(f"clock pin {name} is missing from the {'flow' if name not in ours else 'signoff'} view at {side}")
        differences = {name: (ours[name][1] - theirs[name][1]) * 1000 for name in ours}
        for kind in ("register", "memory", "partition"):
            pins = [name for name in ours if ours[name][0] == kind]
            if not pins:
                continue
            largest = max(pins, key=lambda name: (abs(differences[name]), name))
            summary.append([f"{TITLES[side]}, {kind} clock pins", len(pins), f"{differences[largest]:+.1f}", largest,
                            "met" if abs(differences[largest]) <= aim else "missed"])
        ranked = sorted(ours, key=lambda name: (-abs(differences[name]), name))[:10]
        rows = [[name, ours[name][0], f"{ours[name][1]:.3f}", f"{theirs[name][1]:.3f}", f"{differences[name]:+.1f}"] for name in ranked]
        sections += heading(f"{TITLES[side]}, largest differences", "-")
        sections += table_lines(["clock pin", "cell", "flow (ns)", "sign-off (ns)", "difference (ps)"], rows)

    missed = [row[0] for row in summary if row[4] == "missed"]
    verdict = "Every item is within the aim." if not missed else f"{len(missed)} of {len(summary)} items miss the aim: {'; '.join(missed)}."
    title = f"Timer correlation of {arguments.level}"
    lines = [title, "=" * len(title), ""]
    lines += textwrap.wrap(
        f"The flow view (the layout tool on the routed database, with the flow's extraction and constraints) "
        f"against the signoff view (sign-off's layout, extraction and constraints, one corner a session), func mode, "
        f"on one layout of {len(flow['cells'])} instances besides the fillers. Endpoints are the worst of either view. "
        f"A difference is the flow's figure less sign-off's, so a negative slack difference means that the flow is "
        f"the more pessimistic. The aim is {aim:g} ps. {verdict}", 100) + [""]
    lines += table_lines(["item", "compared", "largest difference (ps)", "at", "verdict"], summary)
    lines += sections
    with open(arguments.record, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(table_lines(["item", "compared", "largest difference (ps)", "at", "verdict"], summary)))
    print(f"correlation: record written to {arguments.record}")
    if missed and arguments.aim_fails:
        fail(f"{arguments.level} misses the {aim:g} ps aim in {len(missed)} items")


if __name__ == "__main__":
    main()
