#!/usr/bin/env python3
"""Functional ECO patch for the gain freeze, from the patched synthesis netlist onto the released layout's netlist.

Both netlists are simulated on the same random values of their registers, ports and macro outputs, which match by
name. A net of the patched netlist whose values equal those of a released net, and whose equality a SAT proof over
the registers, ports and macro outputs then confirms, is taken as that net, and the patch is the logic in front of
each changed register input that has no such equal: the cone is cut wherever the released layout already has the
function. Sign-off's equivalence check of the patched layout against the patched netlist proves the whole patch.
Every net that changes at all on the random values is a candidate, since the proof rejects a false match; a rare
one such as a register's write enable is then reused instead of being rebuilt from the address decode.

The changed register inputs are found, not assumed: every register, clock gate, macro and output port of the patched
netlist is compared with its released twin, by random values and then by proof, and the result must equal the ECO
plan's list (endpoints.txt), so that a patch that changes more or less than the plan stops here.

    cones.py RELEASED.json PATCHED.json --endpoints endpoints.txt --liberty CELLS.lib --tcl patch.tcl --report cones.txt \
        --aliases aliases.txt
"""
import argparse
import ast
import fnmatch
import itertools
import json
import random
import re
import sys

from pysat.solvers import Solver

WIDTH = 4096        # random vectors
MINIMUM_ONES = 1    # of WIDTH: a net that never changes is not matched by its values
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(sg13g2_s?dfrbp|sg13g2_s?lgcp|sg13g2_dl[lh]|RM_IHPSG13|afton_chain$)")
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
FORMULAS = {}


def read_functions(path):
    """Output pin functions of the combinational cells, as Python expressions over the input pins."""
    functions, cell, pin = {}, None, None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            text = match.group(1)
            if re.search(r"\bI?Q\b|IQN|int_|CLK", text):
                continue
            expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
            functions[(cell, pin)] = compile(expression.strip(), f"{cell}.{pin}", "eval")
            FORMULAS[(cell, pin)] = ast.parse(expression.strip(), mode="eval").body
    return functions


class Netlist:
    def __init__(self, path, top="afton_agc"):
        data = json.load(open(path))
        modules = data["modules"]
        if top not in modules:
            sys.exit(f"cones.py: {path} has no module {top}")
        module = modules[top]
        self.directions = {name: {pin: port["direction"] for pin, port in m.get("ports", {}).items()}
                           for name, m in modules.items() if name != top}
        self.cells = module["cells"]
        self.driver, self.outputs = {}, []
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.outputs.append((label, bit))
        for cname, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if self.direction(cname, pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (cname, pin if len(bits) == 1 else f"{pin}[{index}]")
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name", 0):
                continue
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names.setdefault(bit, []).append(label)

    def direction(self, cname, pin):
        cell = self.cells[cname]
        directions = cell.get("port_directions") or self.directions.get(cell["type"])
        if not directions or pin not in directions:
            sys.exit(f"cones.py: no direction for {cell['type']}.{pin}")
        return directions[pin]

    def sequential(self, cname):
        return bool(SEQUENTIAL.match(self.cells[cname]["type"]))

    def inputs(self, cname):
        result = []
        for pin in sorted(self.cells[cname]["connections"]):
            if self.direction(cname, pin) != "output":
                bits = self.cells[cname]["connections"][pin]
                for index, bit in enumerate(bits):
                    result.append((pin if len(bits) == 1 else f"{pin}[{index}]", bit))
        return result

    def endpoints(self):
        result = {}
        for cname in self.cells:
            if self.sequential(cname):
                for pin, bit in self.inputs(cname):
                    result[(cname, pin)] = bit
        for label, bit in self.outputs:
            result[("port", label)] = bit
        return result


def anonymous(name):
    return name.startswith("$") or re.fullmatch(r"_\d+_", name) is not None


class Simulation:
    """Values of every net on the shared random vectors. `alias` renames unnamed registers of one side."""

    def __init__(self, netlist, functions, seed_of, alias):
        self.n, self.functions, self.seed_of, self.alias = netlist, functions, seed_of, alias
        self.values = {"0": 0, "1": MASK, "x": 0, "z": 0}

    def leaf(self, bit):
        """The leaf's shared name, None for the output of a combinational cell."""
        if bit in ("0", "1", "x", "z"):
            return "const"
        source = self.n.driver.get(bit)
        if source is None:
            return "undriven"
        cname, pin = source
        if cname == "port":
            return f"port:{pin}"
        ctype = self.n.cells[cname]["type"]
        if ctype in TIES:
            return "const"
        if self.n.sequential(cname):
            return f"seq:{self.alias.get(cname, cname)}/{pin}"
        return None

    def value(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf == "const":
                    cname = self.n.driver[top][0]
                    self.values[top] = MASK if TIES[self.n.cells[cname]["type"]] else 0
                elif leaf == "undriven":
                    self.values[top] = 0
                else:
                    self.values[top] = self.seed_of(leaf)
                stack.pop()
                continue
            cname, pin = self.n.driver[top]
            pending = [b for _, b in self.n.inputs(cname) if b not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get((self.n.cells[cname]["type"], pin))
            if function is None:
                sys.exit(f"cones.py: no function for {self.n.cells[cname]['type']}.{pin}")
            scope = {p: self.values[b] for p, b in self.n.inputs(cname)}
            self.values[top] = eval(function, {}, scope) & MASK
            stack.pop()
        return self.values[bit]


def informative(value):
    ones = bin(value).count("1")
    return MINIMUM_ONES <= ones <= WIDTH - MINIMUM_ONES


class Prover:
    """Tseitin clauses of both netlists' cones over shared leaves, for proofs that two nets are equal."""

    def __init__(self, sides, fixed=None):
        self.sides = sides          # name -> Simulation
        self.solver = Solver(name="cd")
        self.count = 0
        self.vars = {}
        self.true = self.new()
        self.solver.add_clause([self.true])
        for name, value in (fixed or {}).items():
            self.vars[("leaf", name)] = self.true if value else -self.true

    def new(self):
        self.count += 1
        return self.count

    def leaf_var(self, name):
        key = ("leaf", name)
        if key not in self.vars:
            self.vars[key] = self.new()
        return self.vars[key]

    def formula(self, node, scope):
        if isinstance(node, ast.Name):
            return scope[node.id]
        if isinstance(node, ast.Constant):
            return self.true if node.value else -self.true
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.formula(node.operand, scope)
        if isinstance(node, ast.BinOp):
            a, b = self.formula(node.left, scope), self.formula(node.right, scope)
            out = self.new()
            if isinstance(node.op, ast.BitAnd):
                self.solver.append_formula([[-out, a], [-out, b], [out, -a, -b]])
            elif isinstance(node.op, ast.BitOr):
                self.solver.append_formula([[out, -a], [out, -b], [-out, a, b]])
            elif isinstance(node.op, ast.BitXor):
                self.solver.append_formula([[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]])
            else:
                sys.exit("cones.py: unknown operator in a cell function")
            return out
        sys.exit("cones.py: unknown term in a cell function")

    def net(self, side, bit):
        simulation = self.sides[side]
        stack = [bit]
        while stack:
            top = stack[-1]
            if (side, top) in self.vars:
                stack.pop()
                continue
            leaf = simulation.leaf(top)
            if leaf is not None:
                if leaf == "const":
                    cname = simulation.n.driver[top][0] if top not in ("0", "1", "x", "z") else None
                    one = TIES[simulation.n.cells[cname]["type"]] if cname else top == "1"
                    self.vars[(side, top)] = self.true if one else -self.true
                elif leaf == "undriven":
                    self.vars[(side, top)] = -self.true
                else:
                    self.vars[(side, top)] = self.leaf_var(leaf)
                stack.pop()
                continue
            cname, pin = simulation.n.driver[top]
            pending = [b for _, b in simulation.n.inputs(cname) if (side, b) not in self.vars]
            if pending:
                stack.extend(pending)
                continue
            scope = {p: self.vars[(side, b)] for p, b in simulation.n.inputs(cname)}
            self.vars[(side, top)] = self.formula(FORMULAS[(simulation.n.cells[cname]["type"], pin)], scope)
            stack.pop()
        return self.vars[(side, bit)]

    def equal(self, side_a, bit_a, side_b, bit_b):
        a, b = self.net(side_a, bit_a), self.net(side_b, bit_b)
        if a == b:
            return True
        differ = self.new()
        self.solver.append_formula([[-differ, a, b], [-differ, -a, -b]])
        return not self.solver.solve(assumptions=[differ])


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--aliases", required=True, help="unnamed registers of the patched netlist and their twins")
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that scan insertion rewires")
    parser.add_argument("--slack", help="released setup slack by cell output (slack.tcl)")
    parser.add_argument("--critical", type=float, default=0.8, help="ns: a released net under it is not reused")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    released, patched = Netlist(args.released), Netlist(args.patched)
    planned = []
    for line in open(args.endpoints):
        line = line.split("#")[0].strip()
        if line:
            cname, _, pin = line.rpartition("/")
            planned.append((cname, pin))

    seeds = {}
    buses = {}

    def bus_values(base):
        """Per-vector values of a bus: a quarter uniform, the rest small numbers, powers of two and all ones, so
        that address decodes and counter ends are hit as often as the middle of the range."""
        if base not in buses:
            draw = random.Random(base)
            values = []
            for _ in range(WIDTH):
                kind = draw.random()
                if kind < 0.25:
                    values.append(draw.getrandbits(32))
                elif kind < 0.65:
                    values.append(draw.randrange(32))
                else:
                    shift = draw.randrange(1, 20)
                    values.append((1 << shift) - draw.randrange(2))
            buses[base] = values
        return buses[base]

    def seed_of(name):
        if name not in seeds:
            match = re.fullmatch(r"(seq:.*|port:.*)\[(\d+)\](_reg/\w+|)", name)
            if match:
                base, index = match.group(1) + match.group(3), int(match.group(2))
                value = 0
                for vector, word in enumerate(bus_values(base)):
                    if (word >> index) & 1:
                        value |= 1 << vector
                seeds[name] = value
            else:
                seeds[name] = random.Random(name).getrandbits(WIDTH)
        return seeds[name]

    # UNNAMED REGISTERS
    # Synthesis leaves a few registers unnamed (recoded state), under other numbers in each netlist. They are paired
    # by the values at their inputs, which the named registers decide.
    alias = {}
    for _ in range(3):
        old_sim = Simulation(released, functions, seed_of, {})
        new_sim = Simulation(patched, functions, seed_of, alias)
        old_keys = {}
        for cname in released.cells:
            if released.sequential(cname) and anonymous(cname):
                key = (re.sub(r"_\d+$", "", released.cells[cname]["type"].replace("sg13g2_sdfrbpq", "sg13g2_dfrbpq")),
                       tuple(old_sim.value(b) for p, b in released.inputs(cname) if p in ("D", "GATE")))
                old_keys.setdefault(key, []).append(cname)
        grown = False
        for cname in patched.cells:
            if patched.sequential(cname) and anonymous(cname) and cname not in alias:
                key = (re.sub(r"_\d+$", "", patched.cells[cname]["type"]),
                       tuple(new_sim.value(b) for p, b in patched.inputs(cname) if p in ("D", "GATE")))
                if len(old_keys.get(key, [])) == 1:
                    alias[cname] = old_keys[key][0]
                    grown = True
        if not grown:
            break

    # Registers that feed each other (a recoded state machine) are paired together, by trying every order.
    left_old = sorted(c for c in released.cells if released.sequential(c) and anonymous(c) and c not in alias.values())
    left_new = sorted(c for c in patched.cells if patched.sequential(c) and anonymous(c) and c not in alias)
    if left_old and len(left_old) == len(left_new) and len(left_old) <= 6:
        for order in itertools.permutations(left_old):
            trial = dict(alias, **dict(zip(left_new, order)))
            old_sim = Simulation(released, functions, seed_of, {})
            new_sim = Simulation(patched, functions, seed_of, trial)
            if all(old_sim.value(dict(released.inputs(o))[p]) == new_sim.value(b)
                   for n, o in zip(left_new, order) for p, b in patched.inputs(n) if p in ("D", "GATE")):
                alias = trial
                break
    old_sim = Simulation(released, functions, seed_of, {})
    new_sim = Simulation(patched, functions, seed_of, alias)

    # REGISTERS
    # A scan flop of the layout stands for its functional twin, and its scan pins are not compared.
    def common(netlist, cname):
        return alias.get(cname, cname) if netlist is patched else cname

    old_names = {c for c in released.cells if released.sequential(c)}
    new_registers = sorted(c for c in patched.cells if patched.sequential(c) and common(patched, c) not in old_names)
    lost = old_names - {common(patched, c) for c in patched.cells if patched.sequential(c)}
    if lost:
        sys.exit("cones.py: registers of the released layout that the patched netlist lacks: " + " ".join(sorted(lost)))
    old_ends = released.endpoints()
    prover = Prover({"released": old_sim, "patched": new_sim})
    changed = []
    for (cname, pin), bit in sorted(patched.endpoints().items()):
        if cname == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.inserted):
            continue
        if cname in new_registers:
            if pin == "D":
                changed.append((cname, pin, bit, "new register"))
            continue
        target = ("port" if cname == "port" else common(patched, cname), pin)
        if target not in old_ends:
            sys.exit(f"cones.py: {cname}/{pin} has no twin in the released layout")
        if new_sim.value(bit) != old_sim.value(old_ends[target]):
            changed.append((target[0], pin, bit, "function differs"))
        elif not prover.equal("patched", bit, "released", old_ends[target]):
            changed.append((target[0], pin, bit, "function differs (found by proof)"))
    found = {(c, p) for c, p, _, _ in changed}
    if found != set(planned):
        sys.exit("cones.py: the changed register inputs differ from the ECO plan\n  not planned: "
                 + " ".join(f"{c}/{p}" for c, p in sorted(found - set(planned)))
                 + "\n  planned, not changed: " + " ".join(f"{c}/{p}" for c, p in sorted(set(planned) - found)))

    # RELEASED NETS BY VALUE
    # A released net is named by its driver's output, which keeps its name through buffering and resizing. Where
    # several nets carry one function (a register's output and its buffered copies, say), freeze.tcl takes the one
    # whose driver lies nearest to the new cell. A net on a path with little setup slack is not reused, since a new
    # load there slows the released path (a trial reusing the register block's address decode lost 0.43 ns at
    # sign-off); its function is copied from further back, where the registers' outputs take the new loads.
    fanout = {}
    for cname in released.cells:
        for _, bit in released.inputs(cname):
            fanout[bit] = fanout.get(bit, 0) + 1
    slack = {}
    if args.slack:
        for line in open(args.slack):
            name, value = line.rsplit(None, 1)
            slack[name] = float(value) if value not in ("INF", "inf") else float("inf")
    critical = 0
    by_value = {}
    for bit, source in released.driver.items():
        cname, pin = source
        if cname == "port" or released.cells[cname]["type"] in TIES:
            continue
        if released.sequential(cname) and pin != "Q":
            continue
        if args.slack and slack.get(f"{cname}/{pin}", float("inf")) < args.critical:
            critical += 1
            continue
        value = old_sim.value(bit)
        if informative(value):
            by_value.setdefault(value, []).append((fanout.get(bit, 0), cname, pin, bit))

    # PATCH
    cells, order, cuts = {}, [], {}
    refuted = 0

    def visit(bit):
        nonlocal refuted
        stack = [(bit, False)]
        while stack:
            b, done = stack.pop()
            if b in cuts:
                continue
            value = new_sim.value(b)
            if b != bit and informative(value) and value in by_value:
                proved = [candidate[1:] for candidate in sorted(by_value[value])
                          if prover.equal("patched", b, "released", candidate[3])]
                if proved:
                    cuts[b] = proved[:24]
                    continue
                refuted += 1
            if new_sim.leaf(b) is not None:
                continue
            cname, _ = patched.driver[b]
            if done:
                if cname not in cells:
                    cells[cname] = f"eco_freeze_{len(cells)}"
                    order.append(cname)
                continue
            if cname in cells:
                continue
            stack.append((b, True))
            for _, ib in patched.inputs(cname):
                stack.append((ib, False))

    for cname, pin, bit, _ in changed:
        visit(bit)

    def term(bit):
        if bit in cuts:
            if len(cuts[bit]) == 1:
                cname, pin, _ = cuts[bit][0]
                return f"pin {tcl_quote(cname)} {pin}"
            return "choice {" + " ".join("{" + tcl_quote(c) + " " + p + "}" for c, p, _ in cuts[bit]) + "}"
        leaf = new_sim.leaf(bit)
        if leaf is None:
            cname, pin = patched.driver[bit]
            return f"cell {cells[cname]} {pin}"
        if leaf == "const":
            cname = patched.driver[bit][0] if bit not in ("0", "1", "x", "z") else None
            return "const " + str(TIES[patched.cells[cname]["type"]] if cname else int(bit == "1"))
        if leaf.startswith("port:"):
            return f"port {tcl_quote(leaf[5:])}"
        if leaf.startswith("seq:"):
            cname, pin = patched.driver[bit]
            return f"pin {tcl_quote(common(patched, cname))} {pin}"
        sys.exit(f"cones.py: leaf {leaf} cannot be mapped")

    lines = ["# Generated by eco/gain_freeze/cones.py from the released layout's netlist, the patched synthesis netlist",
             "# and the ECO plan's register inputs: do not edit.",
             f"# {len(changed)} register inputs, {len(new_registers)} new registers, {len(order)} new cells,"
             f" {len(cuts)} released nets reused."]
    for cname in new_registers:
        lines.append(f"eco_register {tcl_quote(cname)} {patched.cells[cname]['type']}")
    for cname in order:
        lines.append(f"eco_cell {cells[cname]} {patched.cells[cname]['type']}")
    for cname in order:
        for pin, bit in patched.inputs(cname):
            lines.append(f"eco_connect {cells[cname]} {pin} {term(bit)}")
    for cname, pin, bit, _ in changed:
        lines.append(f"eco_endpoint {tcl_quote(cname)} {pin} {term(bit)}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")
    open(args.aliases, "w").write("".join(f"{new_name} {old_name}\n" for new_name, old_name in sorted(alias.items())))

    types = {}
    for cname in order:
        types[patched.cells[cname]["type"]] = types.get(patched.cells[cname]["type"], 0) + 1
    report = [f"register inputs changed: {len(changed)} (as planned)",
              f"new registers: {len(new_registers)} ({' '.join(new_registers)})",
              f"unnamed registers paired: {len(alias)}",
              f"new combinational cells: {len(order)} ({', '.join(f'{t} {n}' for t, n in sorted(types.items()))})",
              f"released nets reused at the cut: {len(cuts)}, each proved equal",
              f"released nets of equal random values that the proof refuted: {refuted}",
              f"released nets not reused, on paths under {args.critical} ns of setup slack: {critical}"]
    for cname, pin, bit, why in changed:
        report.append(f"  {cname}/{pin}: {why}")
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
