#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
FLAT_SESSIONS = [f"{mode}_{corner}" for mode in MODES for corner in ("slow_1p08V_125C", "fast_1p32V_m40C")]
TOP = "quinoa_vcat"
PARTITION = "vcat_member"

problems = []


def fail(text):
    problems.append(text)
    print("handoff: " + text)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
        return False
    return True


class Folder:
    def __init__(self, root, name):
        self.path = os.path.join(root, name)
        self.name = name
        self.entries = []
        self.notes = []
        os.makedirs(self.path, exist_ok=True)

    def take(self, source, target, description):
        if not readable(source):
            return None
        destination = os.path.join(self.path, target)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copyfile(source, destination)
        self.entries.append((target, description))
        return destination

    def built(self, target, description):
        if readable(os.path.join(self.path, target)):
            self.entries.append((target, description))

    def write(self, target, text, description):
        with open(os.path.join(self.path, target), "w") as handle:
            handle.write(text)
        self.entries.append((target, description))

    def manifest(self, header):
        lines = [f"# {line}" for line in header + self.notes]
        lines.append("# file, bytes, sha256, contents")
        for target, description in sorted(self.entries):
            path = os.path.join(self.path, target)
            lines.append(f"{target}  {os.path.getsize(path)}  {digest(path)}  {description}")
        with open(os.path.join(self.path, "MANIFEST.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"handoff: {self.path}/MANIFEST.txt, {len(self.entries)} files")


def source_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "source commit unknown"
    return f"source commit {commit}" + (" with uncommitted changes" if changes else "")


# the sign-off run must have judged the very files handed off
def signoff_report(level, signoff_dir, build_root):
    path = os.path.join(signoff_dir, level, "report.json")
    if not readable(path):
        return "none"
    with open(path) as handle:
        report = json.load(handle)
    for key, recorded in report.get("inputs", {}).items():
        if key.startswith("build/signoff/"):
            local = os.path.join(signoff_dir, key[len("build/signoff/"):])
        elif key.startswith("build/"):
            rest = key[len("build/"):]
            if not re.match(r"[^/]+/(6_final\.(def|gds)|views/)", rest):
                continue
            local = os.path.join(build_root, rest)
        elif key.startswith("constraints/"):
            local = key
        else:
            continue
        if not os.path.isfile(local):
            fail(f"{local}, which the sign-off run of {level} read, is missing")
        elif digest(local) != recorded:
            fail(f"{local} differs from the file that the sign-off run of {level} read ({path})")
    return report.get("verdict", "unknown")


def port_budgets(level):
    entries = {"timing.clock": [], "timing.port": []}
    pending = [f"signoff/{level}.toml"]
    while pending:
        name = pending.pop()
        with open(name, "rb") as handle:
            config = tomllib.load(handle)
        include = config.get("include", [])
        pending += [include] if isinstance(include, str) else include
        for key in entries:
            group, item = key.split(".")
            entries[key] += config.get(group, {}).get(item, [])
    lines = [f"port budgets of {level} at its boundary, from its sign-off configuration",
             "times count from the clock edge at the mean arrival of the level's registers",
             "input: earliest and latest arrival at the pin",
             "output: the time left outside the pin to the capture, for hold and for setup", ""]
    lines.append(f"{'mode':6} {'input':18} {'output':18} {'driver':14} {'load':9} ports")
    for port in entries["timing.port"]:
        names = port["name"] if isinstance(port["name"], list) else [port["name"]]
        ranges = []
        for side in ("input", "output"):
            if f"{side}_ns" in port:
                low, high = port[f"{side}_ns"]
                ranges.append(f"{low:g} to {high:g} ns")
            elif f"{side}_pct" in port:
                low, high = port[f"{side}_pct"]
                ranges.append(f"{low:g} to {high:g}% of T")
            else:
                ranges.append("-")
        for mode in port.get("modes", MODES):
            lines.append(f"{mode:6} {ranges[0]:18} {ranges[1]:18} {port.get('driver', '-'):14} "
                         f"{str(port.get('load_ff', '-')) + ' fF':9} {' '.join(names)}")
    lines.append("")
    for clock in entries["timing.clock"]:
        low, high = clock["uncertainty_ns"]
        lines.append(f"clock {' '.join(clock['name'])} in {' '.join(clock['modes'])}: T = {clock['period_ns']:g} ns, "
                     f"uncertainty {low:g} ns hold, {high:g} ns setup")
    lines.append("a name * covers every port that no other row names")
    return "\n".join(lines) + "\n"


# every scan flop of the netlist must be on a chain of the flow's report
def check_scan(netlist, chains_report, level):
    if not readable(netlist) or not readable(chains_report):
        return ""
    with open(netlist) as handle:
        text = handle.read()
    # spare flip-flops (spare_*) stand on no chain
    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s+(?!spare_)\S", text, re.M))
    with open(chains_report) as handle:
        chains = [(int(number), int(count)) for number, count in
                  re.findall(r"^chain (\d+) clock \S+ flops (\d+)", handle.read(), re.M)]
    if not re.search(r"\binput \[\d+:0\] scan_in;", text) or not re.search(r"\boutput \[\d+:0\] scan_out;", text):
        fail(f"{netlist} has no scan ports")
    if not chains or flops != sum(count for _, count in chains):
        fail(f"{netlist} holds {flops} scan flops, and {chains_report} lists {sum(c for _, c in chains)} on its chains")
    return f"{flops} scan flops on chains {min(n for n, _ in chains)} to {max(n for n, _ in chains)}" if chains else ""


def check_spef(path, level):
    if not path:
        return
    with open(path) as handle:
        head = handle.read(4096)
    if f'*DESIGN "{level}"' not in head:
        fail(f"{path} is not of {level}")


def check_liberty(path, cell):
    if not path or not os.path.isfile(path):
        return
    with open(path) as handle:
        text = handle.read()
    if not re.search(r'cell\s*\(\s*"?%s"?\s*\)' % cell, text) or "clock_tree_path" not in text:
        fail(f"{path} holds no model of {cell} with its clock insertion")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-root", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--flat-timing", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-run", default=TOP, help="folder of the top's layout and sign-off run, such as an ECO's")
    args = parser.parse_args()

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    state = source_state()
    header = [f"written {written}, {state}", f"build root {os.path.abspath(args.build_root)}"]

    # partition
    member = Folder(args.out, PARTITION)
    build = os.path.join(args.build_root, PARTITION)
    signoff = os.path.join(args.signoff, PARTITION)
    verdict = signoff_report(PARTITION, args.signoff, args.build_root)
    member.notes.append(f"sign-off verdict {verdict} ({signoff}/report.json)")
    database = os.path.join(build, "6_final.odb")
    for view in ["vcat_member.lef"] + [f"vcat_member_{corner}.lib" for corner in ("slow", "typ", "fast")]:
        path = os.path.join(build, "views", view)
        if os.path.isfile(path) and os.path.isfile(database) and os.path.getmtime(path) < os.path.getmtime(database):
            fail(f"{path} is older than {database}: run make views")
    member.take(os.path.join(build, "views", "vcat_member.lef"), "vcat_member.lef",
                "abstract: signal pins on Metal2 and Metal3, Metal1 to Metal4 obstructed, "
                "Metal5 obstructed at the supply straps only, VDD and VSS pins on TopMetal1")
    for corner, name in (("slow", "slow 1.08 V 125 C"), ("typ", "typical 1.20 V 25 C"), ("fast", "fast 1.32 V -40 C")):
        target = member.take(os.path.join(build, "views", f"vcat_member_{corner}.lib"), f"vcat_member_{corner}.lib",
                             f"timing model at {name}, written alone in its session")
        if target:
            check_liberty(target, PARTITION)
    scan = check_scan(os.path.join(signoff, "layout", "final.v"), os.path.join(build, "reports", "scan_chains.rpt"), PARTITION)
    member.take(os.path.join(signoff, "layout", "final.v"), "vcat_member.v", f"routed netlist with scan, {scan}")
    member.take(os.path.join(signoff, "layout", "final.pg.v"), "vcat_member.pg.v", "the same netlist with supply pins")
    member.take(os.path.join(build, "6_final.gds"), "vcat_member.gds", "layout")
    for corner in CORNERS:
        target = member.take(os.path.join(signoff, "parasitics", f"{corner}.spef"), f"vcat_member.{corner}.spef",
                             f"parasitics at {corner}, from the sign-off run")
        check_spef(target, PARTITION)

    # top
    top = Folder(args.out, TOP)
    build = os.path.join(args.build_root, args.top_run)
    signoff = os.path.join(args.signoff, args.top_run)
    verdict = signoff_report(args.top_run, args.signoff, args.build_root)
    top.notes.append(f"sign-off verdict {verdict} ({signoff}/report.json)")
    top.built("quinoa_vcat.lef", "abstract of the L: signal pins, VDD and VSS pins on TopMetal2, Metal1 to TopMetal1 "
              "obstructed over the L, an OVERLAP shape of the L, nothing in the framer's notch")
    for corner, name in (("slow", "slow 1.08 V 125 C"), ("fast", "fast 1.32 V -40 C")):
        top.built(f"quinoa_vcat_{corner}.lib", f"timing model at {name}, written alone in its session, func mode")
        check_liberty(os.path.join(top.path, f"quinoa_vcat_{corner}.lib"), TOP)
    top.built("quinoa_vcat.gds", "layout with the partitions as references to an empty cell vcat_member")
    top.take(os.path.join(build, "6_final.gds"), "quinoa_vcat.flat.gds", "layout with the partitions merged")
    scan = check_scan(os.path.join(signoff, "layout", "final.v"), os.path.join(build, "reports", "scan_chains.rpt"), TOP)
    top.take(os.path.join(signoff, "layout", "final.v"), "quinoa_vcat.v",
             f"routed netlist with scan, partitions as modules, {scan}; chains 0 to 15 run through the partitions")
    top.take(os.path.join(signoff, "layout", "final.pg.v"), "quinoa_vcat.pg.v", "the same netlist with supply pins")
    for corner in CORNERS:
        target = top.take(os.path.join(signoff, "parasitics", f"{corner}.spef"), f"quinoa_vcat.{corner}.spef",
                          f"parasitics at {corner}, from the sign-off run, the partitions' insides left out")
        check_spef(target, TOP)

    # constraints of both levels
    for folder, level in ((member, PARTITION), (top, TOP)):
        for mode in MODES:
            folder.take(f"constraints/{level}.{mode}.sdc", f"constraints/{level}.{mode}.sdc",
                        f"constraints of mode {mode} as signed off, which source the sign-off command's sdc.tcl")
            folder.built(f"constraints/{level}.{mode}.resolved.sdc",
                         f"constraints of mode {mode} as the timer holds them on the routed layout, "
                         "port delays from a register clock pin at the mean clock arrival")
        folder.write(f"constraints/{level}.budgets.txt", port_budgets(level),
                     "port budgets at the boundary, by mode, from the sign-off configuration")
    member.take(os.path.join(args.build_root, PARTITION, "views", "vcat_member.views.sdc"),
                "constraints/vcat_member.model.sdc", "func constraints without driving cells, which the models were written from")
    top.built("constraints/quinoa_vcat.model.sdc", "func constraints without driving cells, which the models were written from")

    # flat timing across both levels
    flat = Folder(args.out, "flat_timing")
    top_signoff = os.path.abspath(os.path.join(args.signoff, args.top_run))
    for session in FLAT_SESSIONS:
        report = os.path.join(args.flat_timing, f"{session}.rpt")
        mode, corner = session.split("_", 1)
        check = "setup" if corner.startswith("slow") else "hold"
        if not readable(report):
            continue
        with open(report) as handle:
            text = handle.read()
        source = re.search(r"^top: (\S+)$", text, re.M)
        if not source or os.path.abspath(source.group(1)) != top_signoff:
            fail(f"{report} was not timed on {top_signoff}")
        result = re.search(r"^flat timing \S+: (pass|FAIL.*)$", text, re.M)
        if not result:
            fail(f"{report} has no verdict")
            continue
        if os.path.getmtime(report) < os.path.getmtime(os.path.join(top_signoff, "parasitics", f"{corner}.spef")):
            fail(f"{report} is older than the parasitics of the sign-off run: run make flat-timing")
        flat.notes.append(f"{session}: {result.group(1)}")
        flat.take(report, f"{session}.rpt", f"{check} in mode {mode} at {corner}: whole design, partition ports "
                  "in each placement, and the read from every bank cycle by cycle, the farthest first")
        flat.take(os.path.join(args.flat_timing, f"{session}.paths.rpt"), f"{session}.paths.rpt",
                  f"worst paths of the same session, with those of each read station of the farthest bank")

    if problems:
        print(f"handoff: FAIL, {len(problems)} problems")
        sys.exit(1)
    for folder in (member, top, flat):
        folder.manifest([f"{folder.name} hand-off"] + header)
    print(f"handoff: {os.path.abspath(args.out)}")


if __name__ == "__main__":
    main()
