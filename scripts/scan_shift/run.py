#!/usr/bin/env python3
# usage: scripts/scan_shift/run.py [--cut] [LEVEL ...]

import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("BUILD_ROOT", ROOT / "build"))
if not BUILD.is_absolute():
    BUILD = ROOT / BUILD
PARTITIONS = Path(os.environ.get("PARTITION_DIR", BUILD))
if not PARTITIONS.is_absolute():
    PARTITIONS = ROOT / PARTITIONS
# another build of the top (an ECO) and its own work folder
TOP = Path(os.environ.get("SCAN_TOP_DIR", BUILD / "quinoa_vcat"))
if not TOP.is_absolute():
    TOP = ROOT / TOP
WORK = Path(os.environ.get("SCAN_WORK", BUILD / "checks" / "scan_shift"))
if not WORK.is_absolute():
    WORK = ROOT / WORK
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEVELS = ["vcat_member", "quinoa_vcat"]
STAGES = ["6_final", "5_settle", "5_rounds", "5_repair", "5_route", "4_cts", "3_place"]
CHAIN_COUNT = {"vcat_member": 4, "quinoa_vcat": 24}
CUT_CHAIN = {"vcat_member": 1, "quinoa_vcat": 17}
MARGIN = 16

# cells that the router may put on a scan path
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=#])
""", re.VERBOSE)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.loads = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return {bit for port in self.ports if self.direction.get(port) == direction for bit in self.bits(port)}


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections
        self.pins = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unexpected text {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            result.append(match.group())
    return result


class Parser:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise SyntaxError(f"expected {expected} at word {self.index}, found {word}")
        self.index += 1
        return word

    def skip_group(self):
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            if self.peek() == "#":
                self.take()
                self.skip_group()
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    word = self.take()
                    if word != ",":
                        module.ports.append(word)
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.take() == ";":
                break

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, connections))

    # an expression is kept as a list of (name, msb, lsb) parts, resolved later
    def expression(self):
        word = self.take()
        if word == "{":
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take() == "}":
                    return parts
        if word[0].isdigit() or word[0] == "'":
            width = int(word.split("'")[0]) if "'" in word and word[0] != "'" else 1
            return [("'const", None, None)] * width
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            return [(word, msb, lsb)]
        return [(word, None, None)]


def resolve(module, parts):
    bits = []
    for name, msb, lsb in parts:
        if name == "'const":
            bits.append(None)
        elif msb is None:
            bits.extend(module.bits(name))
        else:
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
    return bits


def connect(modules):
    for module in modules.values():
        for instance in module.instances:
            child = modules.get(instance.master)
            for pin, parts in instance.connections.items():
                nets = resolve(module, parts)
                names = child.bits(pin) if child else [pin]
                if child and len(names) != len(nets) and nets:
                    raise SyntaxError(f"{module.name}/{instance.name}: {pin} has {len(nets)} bits, port has {len(names)}")
                for name, net in zip(names, nets):
                    instance.pins[name] = net
                    if net is not None:
                        module.loads.setdefault(net, []).append((instance, name))
        for left, right in module.assigns:
            for target, source in zip(resolve(module, left), resolve(module, right)):
                if source is not None:
                    module.loads.setdefault(source, []).append((None, target))


def is_scan_flop(instance):
    return "SCD" in instance.connections and "Q" in instance.connections


class ChainError(Exception):
    pass


def endpoints(modules, module, net):
    found = []
    outputs = {bit for bit in module.port_bits("output") if bit.startswith("scan_out[")}
    queue = [(net, 0)]
    seen = {net}
    while queue:
        current, parity = queue.pop()
        if current in outputs:
            found.append(("out", current, parity))
        for instance, pin in module.loads.get(current, []):
            following = None
            if instance is None:
                following = (pin, parity)
            elif instance.master in modules:
                if pin.startswith("scan_in["):
                    found.append(("child", (instance, pin), parity))
            elif pin == "SCD" and is_scan_flop(instance):
                found.append(("flop", instance, parity))
            elif pin == "A" and BUFFER.match(instance.master):
                following = (instance.pins.get("X"), parity)
            elif pin == "A" and INVERTER.match(instance.master):
                following = (instance.pins.get("Y"), parity ^ 1)
            if following and following[0] is not None and following[0] not in seen:
                seen.add(following[0])
                queue.append(following)
    return found


def trace(modules, module, start, prefix=""):
    flops = []
    parity = 0
    net = start
    visited = set()
    while True:
        found = endpoints(modules, module, net)
        if not found:
            where = f"after {prefix}{flops[-1]}" if flops else f"at {prefix}{start}"
            raise ChainError(f"cut {where}, {len(flops)} flops in")
        if len(found) > 1:
            raise ChainError(f"forks after {len(flops)} flops into {len(found)} branches")
        kind, item, step = found[0]
        parity ^= step
        if kind == "out":
            return flops, item, parity
        if kind == "flop":
            if item.name in visited:
                raise ChainError(f"loops back to {prefix}{item.name}")
            visited.add(item.name)
            flops.append(item.name)
            net = item.pins.get("Q")
            if net is None:
                raise ChainError(f"{prefix}{item.name} drives nothing")
        else:
            instance, pin = item
            child = modules[instance.master]
            inner, out, inner_parity = trace(modules, child, pin, f"{prefix}{instance.name}/")
            flops.extend(f"{instance.name}/{name}" for name in inner)
            parity ^= inner_parity
            net = instance.pins.get(out)
            if net is None:
                raise ChainError(f"{instance.name}/{out} is open")


def count_scan_flops(modules, module):
    total = 0
    for instance in module.instances:
        if instance.master in modules:
            total += count_scan_flops(modules, modules[instance.master])
        elif is_scan_flop(instance):
            total += 1
    return total


def make_variable(name):
    if name in os.environ:
        return os.environ[name]
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "--eval",
         f"show_variable: ; @echo $({name})", "show_variable"],
        cwd=ROOT, capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def level_folder(level, folder):
    return TOP if level == "quinoa_vcat" and folder == BUILD else folder / level


def latest_netlist(level, folder=BUILD):
    for stage in STAGES:
        path = level_folder(level, folder) / f"{stage}.v"
        if path.exists():
            return path
    return None


def flow_report(level, folder=BUILD):
    path = level_folder(level, folder) / "reports" / "scan_chains.rpt"
    counts = {}
    if path.exists():
        for line in path.read_text().splitlines():
            match = re.match(r"chain (\d+) clock \S+ flops (\d+)", line)
            if match:
                counts[int(match.group(1))] = int(match.group(2))
    return counts


def cut_chain(netlist, instance_name, copy):
    text = netlist.read_text()
    start = re.search(r"\s" + re.escape(instance_name) + r"\s*\(", text)
    if not start:
        raise ChainError(f"instance {instance_name} not found for the cut")
    end = text.index(";", start.end())
    statement = re.sub(r"\.SCD\([^()]*\)", ".SCD()", text[start.end():end], count=1)
    copy.write_text(text[:start.end()] + statement + text[end:])


def simulate(level, files, longest, invert, log):
    command = shlex.split(make_variable("SIM"))
    if not command:
        raise ChainError("no simulator command, SIM is empty")
    command += shlex.split(make_variable("SIM_FLAGS")) + shlex.split(make_variable("SIM_NETLIST_FLAGS"))
    listing = log.with_suffix(".f")
    listing.write_text("\n".join(str(path) for path in files) + "\n")
    length = longest + MARGIN
    command += ["+define+FUNCTIONAL"]
    if level == "quinoa_vcat":
        command += ["+define+SCAN_TOP"]
    command += ["-f", str(listing), "-top", "scan_shift_tb",
                f"+flush={length}", f"+gap={length}", f"+window={length}", f"+invert={invert:x}"]
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    results = {}
    for line in log.read_text().splitlines():
        match = re.match(r"chain (\d+) latency (-?\d+) errors (\d+) unknown (\d+)$", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    return status, results


def load(netlists):
    modules = {}
    for path in netlists:
        modules.update(Parser(tokens(path.read_text())).modules())
    connect(modules)
    return modules


def shown(path):
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def check_level(level, cut):
    netlist = latest_netlist(level)
    if netlist is None:
        print(f"FAIL scan_shift {level}: no stitched netlist in {shown(level_folder(level, BUILD))} "
              f"({', '.join(stage + '.v' for stage in STAGES)})")
        return False
    netlists = [netlist]
    if level == "quinoa_vcat":
        partition = latest_netlist("vcat_member", PARTITIONS)
        if partition is None:
            print(f"FAIL scan_shift {level}: no stitched netlist of vcat_member in {shown(PARTITIONS)}")
            return False
        netlists.insert(0, partition)
    print(f"scan shift of {level}: {', '.join(shown(path) for path in netlists)}")
    modules = load(netlists)
    WORK.mkdir(parents=True, exist_ok=True)

    # open the scan input of the middle flop of one chain, in a copy
    if cut:
        chain = CUT_CHAIN[level]
        flops, _, _ = trace(modules, modules[level], f"scan_in[{chain}]")
        victim = flops[len(flops) // 2]
        copy = WORK / f"{level}_cut.v"
        cut_chain(netlist, victim, copy)
        print(f"scan input of {victim} (chain {chain}, flop {len(flops) // 2 + 1}) left open in {shown(copy)}")
        netlists[-1] = copy
        modules = load(netlists)

    # chains as the netlist connects them
    top = modules[level]
    expected = {}
    faults = []
    invert = 0
    on_chains = set()
    for chain in range(CHAIN_COUNT[level]):
        try:
            flops, out, parity = trace(modules, top, f"scan_in[{chain}]")
            if out != f"scan_out[{chain}]":
                raise ChainError(f"ends at {out}")
        except ChainError as error:
            faults.append(f"chain {chain} {error}")
            continue
        expected[chain] = len(flops)
        shared = on_chains.intersection(flops)
        if shared:
            faults.append(f"chain {chain} shares {len(shared)} flops with another chain")
        on_chains.update(flops)
        invert |= parity << chain
    total = count_scan_flops(modules, top)
    if len(on_chains) != total:
        faults.append(f"{total - len(on_chains)} of {total} scan flops are on no complete chain")

    # shift
    longest = max(expected.values(), default=total)
    log = WORK / f"{level}{'_cut' if cut else ''}.log"
    files = [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += sorted((KIT / "sg13g2_sram" / "verilog").glob("RM_IHPSG13_1P_*_c2_bm_bist.v"))
    files += [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    files += netlists + [ROOT / "scripts" / "scan_shift" / "scan_shift_tb.sv"]
    start = time.time()
    status, results = simulate(level, files, longest, invert, log)
    seconds = time.time() - start
    if status != 0:
        faults.append(f"simulator exit status {status}")

    # the flow's own count of each chain
    reported = flow_report(level)
    if level == "quinoa_vcat":
        for chain, flops in flow_report("vcat_member", PARTITIONS).items():
            for member in range(4):
                reported[4 * member + chain] = flops
    missing = [chain for chain in range(CHAIN_COUNT[level]) if chain not in reported]
    if missing:
        print(f"no flow report of chains {', '.join(map(str, missing))}: their lengths are compared with the netlist only")

    print(f"{'chain':>5} {'flops':>6} {'report':>6} {'shift':>6} {'errors':>6} {'unknown':>7}  result")
    for chain in range(CHAIN_COUNT[level]):
        flops = expected.get(chain)
        latency, errors, unknown = results.get(chain, (None, None, None))
        problems = []
        if flops is None:
            problems.append("not traced")
        if chain not in results:
            problems.append("no result")
        elif latency < 0:
            problems.append("does not flush")
        elif flops is not None and latency != flops:
            problems.append(f"shift length differs from {flops} flops")
        if errors or unknown:
            problems.append("pattern corrupted")
        if chain in reported and flops is not None and reported[chain] != flops:
            problems.append(f"flow report gives {reported[chain]}")
        if problems:
            faults.append(f"chain {chain} " + ", ".join(problems))
        row = [flops, reported.get(chain), latency if latency is None or latency >= 0 else "none", errors, unknown]
        row = ["-" if value is None else value for value in row]
        print(f"{chain:>5} {row[0]:>6} {row[1]:>6} {row[2]:>6} {row[3]:>6} {row[4]:>7}  {'; '.join(problems) or 'pass'}")

    name = f"{level}{' with a cut chain' if cut else ''}"
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL scan_shift {name}: {len(faults)} faults, {seconds:.0f} s, log {shown(log)}")
        return False
    print(f"PASS scan_shift {name}: {len(expected)} chains, {total} scan flops, longest {longest}, {seconds:.0f} s")
    return True


def main():
    arguments = sys.argv[1:]
    cut = "--cut" in arguments
    levels = [word for word in arguments if word != "--cut"] or LEVELS
    passed = failed = 0
    for level in levels:
        if level not in LEVELS:
            print(f"FAIL scan_shift {level}: unknown level")
            failed += 1
            continue
        try:
            ok = check_level(level, cut)
        except (ChainError, SyntaxError, OSError) as error:
            print(f"FAIL scan_shift {level}: {error}")
            ok = False
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
