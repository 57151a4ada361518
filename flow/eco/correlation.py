"""Compares the layout flow's timer with sign-off's on one routed top.

usage: correlation.py DIR VIEW...

DIR holds one table per view from correlate.tcl (VIEW.tsv), the endpoints
timed (ends.txt) and sign-off's own timing facts of the same layout
(signoff_sta.tsv). Writes DIR/correlation.rst: the setup slack of each
endpoint in every view and in sign-off's run, and the largest clock arrival
difference from the 'signoff' view at any memory or partition and at any
register; exits 1 when a table is missing, holds no rows or a pin is missing
from one of them.
"""
import os
import sys


def fail(message):
    sys.exit(f"correlation: {message}")


def read_view(path):
    if not os.path.isfile(path):
        fail(f"no table {path}")
    ends, clocks, worst = {}, {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "end" and len(fields) == 5:
            ends[(fields[1], fields[2])] = float(fields[3])
        elif kind == "clock" and len(fields) == 5:
            clocks[fields[2]] = (fields[1], fields[3], float(fields[4]))
        elif kind == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif kind in ("view", "stage"):
            continue
        else:
            fail(f"{path}:{number}: unparsed line")
    if not ends or not clocks or "setup" not in worst:
        fail(f"{path}: no endpoints, clock arrivals or worst slack")
    return ends, clocks, worst


def read_stages(path):
    """The launch clock path of the first detail pin: (point, cap, slew, delay, time) a stage."""
    stages, started = [], False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "stage" or len(fields) < 3:
            continue
        text = fields[2]
        if "clock source latency" in text:
            if started:
                break
            started = True
            continue
        if not started:
            continue
        parts = text.split()
        numbers = []
        for part in parts:
            try:
                numbers.append(float(part))
            except ValueError:
                break
        if "^" in parts and len(numbers) >= 3:
            point = parts[parts.index("^") + 1]
            cap = numbers[0] if len(numbers) == 4 else None
            stages.append((point, cap, numbers[-3], numbers[-2], numbers[-1]))
            if "CLK" in point.split("/")[-1]:
                break
    return stages


def read_signoff(path, side):
    if not os.path.isfile(path):
        fail(f"no sign-off table {path}")
    check = "setup" if side == "max" else "hold"
    slacks, sinks, worst = {}, {}, None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == side and fields[2] in (check, "output " + check):
            slacks[(check, fields[5])] = float(fields[4])
        elif fields[0] == "sink":
            sinks[fields[2]] = float(fields[3])
        elif fields[0] == "worst" and fields[1] == side:
            worst = float(fields[2])
    if not slacks or not sinks or worst is None:
        fail(f"{path}: no {check} slacks, sink arrivals or worst slack")
    return slacks, sinks, worst


def main():
    if len(sys.argv) < 3:
        fail("usage: correlation.py DIR VIEW...")
    folder, views = sys.argv[1], sys.argv[2:]
    ends = [tuple(line.split()) for line in open(os.path.join(folder, "ends.txt")) if line.strip()]
    tables = {view: read_view(os.path.join(folder, f"{view}.tsv")) for view in views}
    slacks, sinks, worst = read_signoff(os.path.join(folder, "signoff_sta.tsv"), "max")
    hold_slacks, _, hold_worst = read_signoff(os.path.join(folder, "signoff_fast_sta.tsv"), "min")
    slacks.update(hold_slacks)
    reference = "signoff" if "signoff" in tables else None

    lines = [f"Correlation of {os.path.basename(folder)}", ""]
    for check, title, figure, key in (("setup", "Setup slack (ns) at the slow corner, func mode", worst, "setup"),
                                      ("hold", "Hold slack (ns) at the fast corner, func mode", hold_worst, "hold")):
        lines.append(f"{title}, of sign-off's worst endpoints:")
        lines.append("")
        header = ["endpoint", "sign-off run"] + views
        rows = []
        for end in [e for e in ends if e[0] == check]:
            if end not in slacks:
                fail(f"{end[1]} has no {check} slack in sign-off's table")
            row = [end[1], f"{slacks[end]:+.3f}"]
            for view in views:
                if end not in tables[view][0]:
                    fail(f"{end[1]} missing from view {view}")
                row.append(f"{tables[view][0][end]:+.3f}")
            rows.append(row)
        rows.append([f"worst {check} slack", f"{figure:+.3f}"] + [f"{tables[v][2][key]:+.3f}" for v in views])
        widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        lines += [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
        lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)) for r in rows]
        lines += [rule, ""]

    largest = {}
    for view in views:
        entry = {}
        for check in ("setup", "hold"):
            entry[check] = max(abs(tables[view][0][e] - slacks[e]) for e in ends if e[0] == check and "/" in e[1])
        ports = [abs(tables[view][0][e] - slacks[e]) for e in ends if "/" not in e[1]]
        entry["ports"] = max(ports) if ports else 0.0
        for kind in ("macro", "register"):
            best = (0.0, "")
            if reference:
                base = tables[reference][1]
                for pin, (k, master, arrival) in tables[view][1].items():
                    if k != kind:
                        continue
                    if pin not in base:
                        fail(f"{pin} missing from the signoff view")
                    diff = arrival - base[pin][2]
                    if abs(diff) > abs(best[0]):
                        best = (diff, pin)
            entry[kind] = best
        largest[view] = entry

    # the signoff view against sign-off's own register arrivals, which are
    # given without the SDC's late derate of 5%
    if reference:
        view = tables[reference][1]
        missing = [p for p in sinks if p not in view]
        if missing:
            fail(f"{len(missing)} registers of sign-off's table missing from the signoff view, first {missing[0]}")
        check = max(abs(view[p][2] - 1.05 * a) for p, a in sinks.items())
        lines.append(f"The signoff view against sign-off's run: largest difference of a register's clock arrival from "
                     f"sign-off's figure, which is without the late derate, times 1.05: {check * 1000:.1f} ps over {len(sinks)} registers.")
        lines.append("")

    lines.append("Largest difference from sign-off (ps): slack of the register, memory and partition endpoints and of the output")
    lines.append("ports against sign-off's run; clock arrival against the signoff view")
    lines.append("")
    header = ["view", "setup slack", "hold slack", "port slack", "memory/partition clock pin", "at", "register clock pin", "at"]
    rows = []
    for view in views:
        e = largest[view]
        rows.append([view, f"{e['setup'] * 1000:.0f}", f"{e['hold'] * 1000:.0f}", f"{e['ports'] * 1000:.0f}", f"{e['macro'][0] * 1000:+.0f}", e["macro"][1] or "-",
                     f"{e['register'][0] * 1000:+.0f}", e["register"][1] or "-"])
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines += [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines += [rule, ""]

    if "flow" in tables and reference:
        before = read_stages(os.path.join(folder, "flow.tsv"))
        after = read_stages(os.path.join(folder, "signoff.tsv"))
        if not before or [b[0] for b in before] != [a[0] for a in after]:
            fail("the detail pin's clock path differs between the flow and signoff views, or is missing")
        lines.append(f"Launch clock path of {before[-1][0]}, stage by stage (ns, pF), flow view against signoff view:")
        lines.append("")
        header = ["point", "cap flow", "cap signoff", "delay flow", "delay signoff", "arrival flow", "arrival signoff"]
        rows = []
        for b, a in zip(before, after):
            rows.append([b[0], "-" if b[1] is None else f"{b[1]:.4f}", "-" if a[1] is None else f"{a[1]:.4f}",
                         f"{b[3]:.4f}", f"{a[3]:.4f}", f"{b[4]:.4f}", f"{a[4]:.4f}"])
        widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        lines += [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
        lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)) for r in rows]
        lines += [rule, ""]

    text = "\n".join(lines)
    with open(os.path.join(folder, "correlation.rst"), "w") as out:
        out.write(text)
    print(text)


if __name__ == "__main__":
    main()
