#!/usr/bin/env python3
# usage: flow/eco/cones.py --old OLD.v --new NEW.v --final ROUTED.v --lef F.lef... --liberty F.lib... --out EDITS.tcl --report R.rpt

import argparse
import ast
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
BIT = re.compile(r"\\\S+\s|[^\s,]+")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


# escaped names keep their brackets escaped, as the layout database holds them
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        body = text[text.index(";", text.index("module")) + 1:]
        if re.search(r"^\s*assign\s", body, re.MULTILINE):
            raise SystemExit(f"cones: {path} has assign statements, which this reader does not take")
        self.instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.DOTALL)
            if not match:
                raise SystemExit(f"cones: unparsed statement in {path}: {statement[:80]!r}")
            master, name, pins = match.groups()
            connections = {}
            for pin, net in CONNECTION.findall(pins + " "):
                if net.startswith("{"):
                    bits = BIT.findall(net[1:-1] + " ")
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = clean(bit)
                elif net:
                    connections[pin] = clean(net)
            self.instances[clean(name)] = (master, connections)


def read_lef_pins(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "CLASS" and macro and len(words) > 1 and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions, blocks


VECTOR_BITS = 1024
MASK = (1 << VECTOR_BITS) - 1


def read_functions(paths):
    functions = {}
    for path in paths:
        text = Path(path).read_text()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text))
        for number, match in enumerate(cells):
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            body = text[match.end():end]
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for index, pin in enumerate(pins):
                text_of_pin = body[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', text_of_pin)
                if function and re.search(r'direction\s*:\s*"?output', text_of_pin):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    functions.setdefault(match.group(1), {})[pin.group(1)] = expression.replace("MASK", str(MASK))
    # tie cells give their constant without a function
    for cell, pin, constant in (("sg13g2_tiehi", "L_HI", str(MASK)), ("sg13g2_tielo", "L_LO", "0")):
        functions.setdefault(cell, {}).setdefault(pin, constant)
    return functions


def read_sequential_cells(paths):
    sequential = set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", body):
                sequential.add(match.group(1))
    return sequential


class Design:
    def __init__(self, netlist, directions, boundary, functions):
        self.functions = functions
        self.netlist = netlist
        self.directions = directions
        self.boundary = boundary
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                raise SystemExit(f"cones: no LEF for {master} ({name})")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)

    def is_boundary(self, name):
        return self.netlist.instances[name][0] in self.boundary

    def inputs(self, name):
        master, pins = self.netlist.instances[name]
        return {pin: net for pin, net in pins.items() if self.directions[master].get(pin) == "INPUT"}

    # the net's function over random values of the registers, macros and
    # ports that feed it, so that restructured but equal logic compares equal
    def value(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = 0
        if net not in self.driver:
            key = f"port {net}"
        else:
            name, pin = self.driver[net]
            if self.is_boundary(name):
                key = f"leaf {name} {pin}"
            else:
                master = self.netlist.instances[name][0]
                if master not in self.functions or pin not in self.functions[master]:
                    raise SystemExit(f"cones: no function for {master}/{pin}")
                values = {input_pin: self.value(source, memo) for input_pin, source in self.inputs(name).items()}
                result = eval(self.functions[master][pin], {}, values) & MASK
                memo[net] = result
                return result
        result = int.from_bytes(hashlib.shake_256(key.encode()).digest(VECTOR_BITS // 8), "little")
        memo[net] = result
        return result

    def register_value(self, name, memo):
        return {pin: self.value(net, memo) for pin, net in self.inputs(name).items()}

    # the net as an SMT-LIB term, its gates defined once under a prefix
    def term(self, net, prefix, lines, done, leaves):
        if net not in self.driver:
            key = f"port {net}"
        else:
            name, pin = self.driver[net]
            if not self.is_boundary(name):
                symbol = f"|{prefix} {net}|"
                if net not in done:
                    done.add(net)
                    master = self.netlist.instances[name][0]
                    inputs = {input_pin: self.term(source, prefix, lines, done, leaves)
                              for input_pin, source in self.inputs(name).items()}
                    body = smt(ast.parse(self.functions[master][pin], mode="eval").body, inputs)
                    lines.append(f"(define-fun {symbol} () Bool {body})")
                return symbol
            key = f"leaf {name} {pin}"
        leaves.add(key)
        return f"|{key}|"


def smt(node, inputs):
    if isinstance(node, ast.Name):
        return inputs[node.id]
    if isinstance(node, ast.Constant):
        return "false" if node.value == 0 else "true"
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt(node.operand, inputs)})"
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return f"({operator} {smt(node.left, inputs)} {smt(node.right, inputs)})"
    raise SystemExit(f"cones: unknown operator in a cell function: {ast.dump(node)}")


# each register of the touched scopes that random values did not tell apart
# is proved equal, or shown to differ, by the solver
def prove(old, new, names, solver):
    lines, leaves = [], set()
    old_done, new_done = set(), set()
    checks = []
    for name in names:
        for pin, net in sorted(new.inputs(name).items()):
            before = old.inputs(name).get(pin)
            if before is None:
                checks.append((name, None))
                continue
            left = old.term(before, "old", lines, old_done, leaves)
            right = new.term(net, "new", lines, new_done, leaves)
            checks.append((name, f"(push 1) (assert (not (= {left} {right}))) (check-sat) (pop 1)"))
    script = [f"(declare-const |{key}| Bool)" for key in sorted(leaves)] + lines
    script += [check for _, check in checks if check]
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(script), capture_output=True, text=True)
    answers = result.stdout.split()
    expected = sum(1 for _, check in checks if check)
    if len(answers) != expected or any(answer not in ("sat", "unsat") for answer in answers):
        raise SystemExit(f"cones: the solver gave {len(answers)} answers for {expected} checks: {result.stdout[:200]} {result.stderr[:200]}")
    differs = set()
    answer = iter(answers)
    for name, check in checks:
        if check is None or next(answer) == "sat":
            differs.add(name)
    return differs, expected


def prove_nets(old, new, pairs, solver):
    lines, leaves = [], set()
    old_done, new_done = set(), set()
    checks = []
    for net, before in sorted(pairs.items()):
        left = old.term(before, "old", lines, old_done, leaves)
        right = new.term(net, "new", lines, new_done, leaves)
        checks.append((net, f"(push 1) (assert (not (= {left} {right}))) (check-sat) (pop 1)"))
    script = [f"(declare-const |{key}| Bool)" for key in sorted(leaves)] + lines + [check for _, check in checks]
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(script), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(checks) or any(answer not in ("sat", "unsat") for answer in answers):
        raise SystemExit(f"cones: the solver gave {len(answers)} answers for {len(checks)} nets: {result.stdout[:200]} {result.stderr[:200]}")
    return [net for (net, _), answer in zip(checks, answers) if answer == "sat"]


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--final", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--scope", nargs="*", default=[], help="instance paths of the changed modules")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, blocks = read_lef_pins(args.lef)
    boundary = read_sequential_cells(args.liberty) | blocks
    functions = read_functions(args.liberty)
    old = Design(Netlist(args.old), directions, boundary, functions)
    new = Design(Netlist(args.new), directions, boundary, functions)

    # registers whose next state differs, and new ones
    old_memo, new_memo = {}, {}
    added, changed, unsettled = [], [], []
    for name in sorted(new.netlist.instances):
        if not new.is_boundary(name) or new.netlist.instances[name][0] in blocks:
            continue
        if name not in old.netlist.instances:
            added.append(name)
        elif new.register_value(name, new_memo) != old.register_value(name, old_memo):
            changed.append(name)
        elif any(name.startswith(scope + ".") for scope in args.scope):
            unsettled.append(name)
    differs, proofs = prove(old, new, unsettled, args.solver)
    changed = sorted(set(changed) | differs)
    removed = sorted(name for name in old.netlist.instances
                     if old.is_boundary(name) and name not in new.netlist.instances)
    if removed:
        raise SystemExit(f"cones: registers or macros removed by the change: {removed[:10]}")

    # nets of the routed database that already carry a net of the new cones;
    # the cones stop there, and each such net is proved equal by the solver.
    # Of equal nets the one at the root of a buffer tree is taken.
    final = Design(Netlist(args.final), directions, boundary, functions)
    final_memo = {}
    known = {}
    for net, (driver, pin) in sorted(final.driver.items()):
        if final.is_boundary(driver):
            continue
        value = final.value(net, final_memo)
        if value in (0, MASK):
            continue
        buffered = final.netlist.instances[driver][0].startswith(("sg13g2_buf_", "sg13g2_dlygate"))
        if value not in known or (known[value][1] and not buffered):
            known[value] = (net, buffered)
    known = {value: net for value, (net, _) in known.items()}

    # fan-in cones of the changed and added registers, down to registers,
    # macros, ports and those nets; a net that only random values made equal
    # goes into the cone, and the cones are traced again
    excluded = set()
    while True:
        cone = set()
        leaves = {}
        internal = set()
        stack = []
        for name in added + changed:
            stack.extend(new.inputs(name).values())
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in new.driver:
                leaves[net] = ("port", net)
                continue
            driver, pin = new.driver[net]
            if new.is_boundary(driver):
                leaves[net] = ("leaf", driver, pin)
                continue
            if net not in excluded and new.value(net, new_memo) in known:
                leaves[net] = ("old", known[new.value(net, new_memo)])
                continue
            internal.add(net)
            cone.add(driver)
            stack.extend(new.inputs(driver).values())
        reused = {net: kind[1] for net, kind in leaves.items() if kind[0] == "old"}
        differ = prove_nets(final, new, reused, args.solver)
        if not differ:
            break
        excluded.update(differ)

    internal_order = sorted(internal)
    index = {net: number for number, net in enumerate(internal_order)}

    def ref(net):
        if net in index:
            return f"{{new {args.prefix}net_{index[net]}}}"
        kind = leaves[net]
        if kind[0] == "old":
            return f"{{net {{{kind[1]}}}}}"
        if kind[0] == "port":
            return f"{{port {{{kind[1]}}}}}"
        return f"{{leaf {{{kind[1]}}} {kind[2]}}}"

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/eco/cones.py from {Path(args.old).name} and {Path(args.new).name}\n")
        out.write("set eco_added {\n")
        for name in added:
            master, pins = new.netlist.instances[name]
            connections = " ".join(f"{pin} {ref(net)}" for pin, net in sorted(new.inputs(name).items()))
            out.write(f"    {{{{{name}}} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_changed {\n")
        for name in changed:
            connections = " ".join(f"{pin} {ref(net)}" for pin, net in sorted(new.inputs(name).items()))
            out.write(f"    {{{{{name}}} {{{connections}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for number, name in enumerate(sorted(cone)):
            master, pins = new.netlist.instances[name]
            connections = " ".join(f"{pin} {ref(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{args.prefix}cell_{number} {master} {{{connections}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"registers added {len(added)}\n")
        report.write(f"registers changed {len(changed)}\n")
        report.write(f"register inputs proved {proofs}, in {' '.join(args.scope)}\n")
        report.write(f"cone cells {len(cone)}\n")
        report.write(f"cone nets {len(internal)}\n")
        report.write(f"leaf nets {len(leaves)}, of which {len(reused)} are nets of release 1.0 proved equal\n")
        for name in added:
            report.write(f"added {name}\n")
        for name in changed:
            report.write(f"changed {name}\n")
    print(f"cones: {len(added)} registers added, {len(changed)} changed, {len(cone)} cone cells")


if __name__ == "__main__":
    main()
