#!/usr/bin/env python3
"""Plan a functional ECO: compare a start netlist with a resynthesized one and
write the edits that bring the changed register cones into the start design.

Both netlists are flat. Registers, ports and macro pins match by name. Every
net is given a signature, its value over many random assignments of those
leaves. Nets whose signatures agree are only candidates: an existing net
takes the place of a new one only where a SAT proof over the shared leaves
shows them equal, and every rewired sink of the edited design is proved
against the new netlist the same way before the edits are written.
"""

import argparse
import ast
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

import numpy as np
from pysat.solvers import Solver

WORDS = 256
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            cells[match.group(1)] = parse_cell(text[start:position])
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "sequential": False, "gate": False}
    if re.search(r"\b(ff|latch)\s*\(", body):
        cell["sequential"] = True
    if "clock_gating_integrated_cell" in body:
        cell["gate"] = True
    for match in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        chunk = body[match.end():match.end() + 4000]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(pin)
        elif direction.group(1) == "output":
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk)
            cell["outputs"][pin] = function.group(1) if function else None
    return cell


def compile_function(text):
    if text is None:
        return None
    expression = text.strip()
    if expression in ("1", "0"):
        return ("const", expression == "1")
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
    return ("expr", compile(python, "<function>", "eval"), names)


def parse_function(text):
    if text is None or text.strip() in ("0", "1"):
        return None
    python = text.strip().replace("!", "~").replace("*", "&").replace("+", "|")
    return ast.parse(python, mode="eval").body


# proofs

class Prover:
    """Tseitin encoding of netlist cones over shared leaves, for miters."""

    def __init__(self, trees, budget):
        self.trees = trees
        self.budget = budget
        self.solver = Solver(name="glucose4")
        self.count = 0
        self.leaves = {}
        self.encoded = defaultdict(dict)
        self.true = self.fresh()
        self.solver.add_clause([self.true])

    def fresh(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key == "const0":
            return -self.true
        if key == "const1":
            return self.true
        if key not in self.leaves:
            self.leaves[key] = self.fresh()
        return self.leaves[key]

    def gate(self, node, inputs):
        if isinstance(node, ast.Name):
            return inputs[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.gate(node.operand, inputs)
        if isinstance(node, ast.BinOp):
            left = self.gate(node.left, inputs)
            right = self.gate(node.right, inputs)
            out = self.fresh()
            add = self.solver.add_clause
            if isinstance(node.op, ast.BitAnd):
                add([-out, left]); add([-out, right]); add([out, -left, -right])
            elif isinstance(node.op, ast.BitOr):
                add([out, -left]); add([out, -right]); add([-out, left, right])
            elif isinstance(node.op, ast.BitXor):
                add([-out, left, right]); add([-out, -left, -right])
                add([out, -left, right]); add([out, left, -right])
            else:
                raise ValueError(f"operator {ast.dump(node.op)}")
            return out
        if isinstance(node, ast.Constant):
            return self.true if node.value else -self.true
        raise ValueError(f"function node {ast.dump(node)}")

    def literal(self, view, net):
        """Literal of a net of one view; a view maps a net to a leaf key or to
        (kind, pin, pins) of its driver."""
        cache = self.encoded[view.name]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            source = view.resolve(current)
            if isinstance(source, str):
                cache[current] = self.leaf(source)
                stack.pop()
                continue
            kind, pin, pins = source
            tree = self.trees[(kind, pin)]
            if tree is None:
                function = view.cells[kind]["outputs"][pin]
                cache[current] = self.true if function.strip() == "1" else -self.true
                stack.pop()
                continue
            names = {node.id for node in ast.walk(tree) if isinstance(node, ast.Name)}
            missing = [pins[name] for name in names if pins[name] not in cache]
            if missing:
                stack.extend(missing)
                continue
            cache[current] = self.gate(tree, {name: cache[pins[name]] for name in names})
            stack.pop()
        return cache[net]

    def equal(self, view_a, net_a, view_b, net_b):
        """True if proved equal, False if a counterexample exists, None if
        the budget ran out."""
        left = self.literal(view_a, net_a)
        right = self.literal(view_b, net_b)
        if left == right:
            return True
        differ = self.fresh()
        add = self.solver.add_clause
        add([-differ, left, right]); add([-differ, -left, -right])
        self.solver.conf_budget(self.budget)
        result = self.solver.solve_limited(assumptions=[differ])
        # a proved pair stays as a fact, which helps later queries
        if result is False:
            self.solver.add_clause([-differ])
            return True
        if result is True:
            return False
        return None


# netlists

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\$\[\].]+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        name = clean(name)
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    body = text[text.index(");") + 2:]
    for match in INSTANCE.finditer(body):
        kind, name, connections = match.groups()
        if kind in KEYWORDS:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = (kind, pins)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    if assigns:
        sys.exit(f"{path}: assign statements are not handled ({len(assigns)})")
    physical = [name for name, (kind, _) in instances.items() if kind not in cells and re.match(r"(FILLER|TAPCELL|DECAP)", kind)]
    for name in physical:
        del instances[name]
    unknown = sorted({kind for kind, _ in instances.values() if kind not in cells})
    if unknown:
        sys.exit(f"{path}: cells without a Liberty view: {' '.join(unknown[:10])}")
    return ports, instances


class Design:
    def __init__(self, name, path, cells):
        self.name = name
        self.cells = cells
        self.ports, self.instances = read_netlist(path, cells)
        # registers go by their RTL name, without the mapping suffix
        self.real_name = {}
        renamed = {}
        for name, (kind, pins) in self.instances.items():
            if cells[kind]["sequential"]:
                base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
                self.real_name[base] = name
                renamed[base] = (kind, pins)
            else:
                renamed[name] = (kind, pins)
        self.instances = renamed
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (kind, pins) in self.instances.items():
            cell = cells[kind]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell["outputs"]:
                    self.driver[net] = (name, pin)
                elif base in cell["inputs"]:
                    self.loads[net].append((name, pin))
        self.signatures = {}

    def kind(self, name):
        return self.cells[self.instances[name][0]]

    def leaf_key(self, net):
        if net in ("1'b0", "1'h0"):
            return "const0"
        if net in ("1'b1", "1'h1"):
            return "const1"
        if net in self.ports and self.ports[net] == "input":
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        cell = self.kind(name)
        if cell["sequential"] or cell["gate"] or not cell["outputs"].get(pin):
            return f"cell:{name}:{pin}"
        return None


    def resolve(self, net):
        key = self.leaf_key(net)
        if key is not None:
            return key
        name, pin = self.driver[net]
        kind, pins = self.instances[name]
        return kind, pin, pins


class EditedDesign:
    """The start design with the planned cells added; sinks are rewired by
    the caller, so only the nets that the new cells drive differ."""

    def __init__(self, start, created, new_outputs, new_registers, prefix):
        self.name = "edited"
        self.cells = start.cells
        self.start = start
        self.driver = {}
        for name, (kind, pins, _) in created.items():
            for pin, net in pins.items():
                if pin in self.cells[kind]["outputs"]:
                    self.driver[net] = (kind, pin, pins)
        self.register_outputs = {prefix + "q_" + plain(name): name for name in new_registers}
        self.new_outputs = new_outputs

    def resolve(self, net):
        if net in self.register_outputs:
            name = self.register_outputs[net]
            return f"cell:{name}:{self.new_outputs[name]}"
        if net in self.driver:
            return self.driver[net]
        return self.start.resolve(net)


def leaf_signature(key):
    if key == "const0":
        return np.zeros(WORDS, dtype=np.uint64)
    if key == "const1":
        return np.full(WORDS, ONES, dtype=np.uint64)
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2 ** 64, size=WORDS, dtype=np.uint64)


def signature(design, net, functions):
    stack = [net]
    signatures = design.signatures
    while stack:
        current = stack[-1]
        if current in signatures:
            stack.pop()
            continue
        key = design.leaf_key(current)
        if key is not None:
            signatures[current] = leaf_signature(key)
            stack.pop()
            continue
        name, pin = design.driver[current]
        kind, pins = design.instances[name]
        function = functions[(kind, pin)]
        if function[0] == "const":
            signatures[current] = leaf_signature("const1" if function[1] else "const0")
            stack.pop()
            continue
        missing = [pins[input_pin] for input_pin in function[2] if pins[input_pin] not in signatures]
        if missing:
            stack.extend(missing)
            continue
        values = {input_pin: signatures[pins[input_pin]] for input_pin in function[2]}
        signatures[current] = eval(function[1], {}, values).astype(np.uint64)
        stack.pop()
    return signatures[net]


def sinks(design):
    result = {}
    for name, (kind, pins) in design.instances.items():
        cell = design.cells[kind]
        if cell["sequential"]:
            for pin in ("D",):
                if pin in pins:
                    result[f"{name}/{pin}"] = pins[pin]
        elif cell["gate"]:
            if "ENA" in pins:
                result[f"{name}/ENA"] = pins["ENA"]
        elif not any(cell["outputs"].values()) and cell["outputs"]:
            for pin, net in pins.items():
                if pin.split("[")[0] in cell["inputs"] and pin != "clk":
                    result[f"{name}/{pin}"] = net
    for port, direction in design.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            result["port:" + port] = port
    return result


def balanced(value):
    ones = int(sum(bin(int(word)).count("1") for word in value))
    total = WORDS * 64
    return total // 100 < ones < total - total // 100


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--tcl", required=True, help="edits, as a script for the layout tool")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--budget", type=int, default=200000, help="conflicts for each proof")
    parser.add_argument("--keep-register-kinds", action="store_true",
                        help="give new registers the new netlist's cell, not its scan twin (for a netlist before scan)")
    parser.add_argument("--trust-signatures", action="store_true",
                        help="reuse nets on equal signatures without a proof; the final proof then still runs")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    functions = {}
    trees = {}
    for kind, cell in cells.items():
        for pin, text in cell["outputs"].items():
            functions[(kind, pin)] = compile_function(text)
            trees[(kind, pin)] = parse_function(text)

    start = Design("start", arguments.start, cells)
    synth = Design("synth", arguments.synth, cells)
    prover = Prover(trees, arguments.budget)
    reuse_stats = defaultdict(int)

    # changed and new sinks
    start_sinks = sinks(start)
    synth_sinks = sinks(synth)
    changed = []
    added = []
    for key, net in sorted(synth_sinks.items()):
        if key in start_sinks:
            if not np.array_equal(signature(synth, net, functions), signature(start, start_sinks[key], functions)):
                changed.append(key)
        else:
            added.append(key)
    vanished = sorted(key for key in start_sinks if key not in synth_sinks)

    # Existing nets are reused only from the old cones of the changed sinks,
    # which lie beside them, so that no new wire reaches across the die for
    # a function that happens to exist elsewhere.
    old_cone = set()
    for key in changed:
        stack = [start_sinks[key]]
        while stack:
            net = stack.pop()
            if net in old_cone:
                continue
            old_cone.add(net)
            if start.leaf_key(net) is None:
                name, _ = start.driver[net]
                kind, pins = start.instances[name]
                stack.extend(pins[pin] for pin in cells[kind]["inputs"] if pin in pins)
    # Nets on the start design's paths to output ports are left out, so that
    # no new load slows a port path, and so are buffers and inverters that
    # layout added for hold, slew or timing.
    port_cone = set()
    stack = [port for port, direction in start.ports.items() if direction == "output"]
    while stack:
        net = stack.pop()
        if net in port_cone:
            continue
        port_cone.add(net)
        if net in start.driver and start.leaf_key(net) is None:
            name, _ = start.driver[net]
            kind, pins = start.instances[name]
            stack.extend(pins[pin] for pin in cells[kind]["inputs"] if pin in pins)
    reusable = {}
    for net in sorted(old_cone - port_cone):
        if net not in start.driver or not re.fullmatch(r"_\d+_", start.driver[net][0]):
            continue
        if net in start.signatures and balanced(start.signatures[net]):
            reusable.setdefault(start.signatures[net].tobytes(), []).append(net)

    new_registers = {}
    for key in added:
        name, pin = key.split("/")
        kind, pins = synth.instances[name]
        if not cells[kind]["sequential"]:
            sys.exit(f"new sink {key} is not a register")
        new_registers[name] = (kind, pins)

    created = {}
    contexts = {False: {}, True: {}}
    order = []

    def pick(candidates):
        driven = [net for net in candidates if net in start.driver and net not in start.ports]
        return sorted(driven) + sorted(set(candidates) - set(driven))

    def branch(name, source):
        if name not in created:
            created[name] = ("BUFx2_ASAP7_75t_R", {"A": source, "Y": name + "_net"}, None)
            order.append(name)
        return name + "_net"

    def port_net(port, fast):
        # The input buffer feeds the ports' own paths. Register cones take the
        # branch behind the hold buffers, as the start design's registers do.
        # A port that the start design leaves unread gets an input buffer.
        loads = start.loads.get(port, [])
        if not loads:
            return branch(arguments.prefix + "input_" + plain(port), port)
        buffers = [start.instances[name][1]["Y"] for name, pin in loads
                   if start.instances[name][0].startswith("BUF") and "Y" in start.instances[name][1]]
        if len(loads) != 1 or not buffers:
            return port
        net = buffers[0]
        while not fast:
            held = [start.instances[name][1]["Y"] for name, pin in start.loads.get(net, [])
                    if name.startswith("hold") and start.instances[name][0].startswith("BUF")]
            held = [candidate for candidate in held if candidate not in port_cone]
            inside = [candidate for candidate in held if candidate in old_cone]
            if inside:
                held = inside
            if not held:
                break
            net = sorted(held)[0]
        return net

    def map_net(net, fast=False):
        mapped = contexts[fast]
        suffix = "_port" if fast else ""
        if net in mapped:
            return mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            key = synth.leaf_key(current)
            if key is not None and key.startswith("cell:"):
                name = key.split(":")[1]
                if name in new_registers:
                    mapped[current] = arguments.prefix + "q_" + plain(name)
                    stack.pop()
                    continue
                pin = key.split(":")[2]
                found = [start.instances[name][1][pin]] if name in start.instances and pin in start.instances[name][1] else []
                if not found:
                    sys.exit(f"leaf {key} has no match in the start netlist")
                mapped[current] = found[0]
                stack.pop()
                continue
            if key is not None and key.startswith("port:"):
                mapped[current] = port_net(key[5:], fast)
                stack.pop()
                continue
            if key is not None:
                mapped[current] = key
                stack.pop()
                continue
            value = signature(synth, current, functions)
            if balanced(value) and value.tobytes() in reusable:
                found = None
                for candidate in pick(reusable[value.tobytes()]):
                    if arguments.trust_signatures:
                        found = candidate
                        reuse_stats["taken unproved"] += 1
                        break
                    verdict = prover.equal(synth, current, start, candidate)
                    reuse_stats[{True: "proved", False: "refuted", None: "undecided"}[verdict]] += 1
                    if verdict:
                        found = candidate
                        break
                if found is not None:
                    mapped[current] = found
                    stack.pop()
                    continue
            name, pin = synth.driver[current]
            kind, pins = synth.instances[name]
            inputs = [pins[p] for p in cells[kind]["inputs"] if p in pins]
            missing = [n for n in inputs if n not in mapped]
            if missing:
                stack.extend(missing)
                continue
            new_name = arguments.prefix + plain(name) + suffix
            connections_of = {}
            for pin_name, pin_net in pins.items():
                if pin_name in cells[kind]["inputs"]:
                    connections_of[pin_name] = mapped[pin_net]
                else:
                    mapped[pin_net] = arguments.prefix + "n_" + pin_net.strip("_") + suffix
                    connections_of[pin_name] = mapped[pin_net]
            created[new_name] = (kind, connections_of, name)
            order.append(new_name)
            stack.pop()
        return mapped[net]

    # sink connections
    connections = []
    for key in changed + added:
        if key.startswith("port:"):
            connections.append((key, map_net(synth_sinks[key], fast=True)))
        else:
            name, pin = key.split("/")
            connections.append((key, map_net(synth.instances[name][1][pin])))
    for name, (kind, pins) in new_registers.items():
        for pin in cells[kind]["inputs"]:
            if pin in pins and pin not in ("CLK", "D"):
                map_net(pins[pin])

    # Every rewired sink of the edited design is proved against the new
    # netlist, whatever the reuse above decided, by a prover of its own.
    new_outputs = {name: [pin for pin in pins if pin in cells[kind]["outputs"]][0]
                   for name, (kind, pins) in new_registers.items()}
    edited = EditedDesign(start, created, new_outputs, new_registers, arguments.prefix)
    prover = Prover(trees, arguments.budget)
    failed_sinks = []
    for key, net in connections:
        if key.startswith("port:"):
            reference = synth_sinks[key]
        else:
            name, pin = key.split("/")
            reference = synth.instances[name][1][pin]
        verdict = prover.equal(synth, reference, edited, net)
        if verdict is not True:
            failed_sinks.append((key, {False: "differs", None: "undecided"}[verdict]))
    for name, (kind, pins) in new_registers.items():
        for pin in cells[kind]["inputs"]:
            if pin in pins and pin not in ("CLK", "D"):
                verdict = prover.equal(synth, pins[pin], edited, map_net(pins[pin]))
                if verdict is not True:
                    failed_sinks.append((f"{name}/{pin}", {False: "differs", None: "undecided"}[verdict]))

    # dead logic of the start design
    removed_loads = defaultdict(int)
    for key, _ in connections:
        if key.startswith("port:"):
            continue
        name, pin = key.split("/")
        if name in start.instances:
            removed_loads[start.instances[name][1][pin]] += 1
    for key, _ in connections:
        if key.startswith("port:"):
            port = key[5:]
            driver = start.driver.get(port)
            if driver:
                removed_loads[start.instances[driver[0]][1][cells[start.instances[driver[0]][0]]["inputs"][0]]] += 1
    used = defaultdict(int)
    for (_, pins, _) in created.values():
        for net in pins.values():
            if net is not None:
                used[net] += 1
    for _, net in connections:
        used[net] += 1
    swept = []
    queue = list(removed_loads)
    live_loads = {net: len(start.loads[net]) for net in start.loads}
    for net, count in removed_loads.items():
        live_loads[net] = live_loads.get(net, 0) - count
    while queue:
        net = queue.pop()
        if live_loads.get(net, 0) > 0 or used.get(net) or net in start.ports or net not in start.driver:
            continue
        name, _ = start.driver[net]
        kind, pins = start.instances[name]
        cell = cells[kind]
        if cell["sequential"] or cell["gate"] or name in swept:
            continue
        outputs = [pins[p] for p in cell["outputs"] if p in pins]
        if any(live_loads.get(n, 0) > 0 or used.get(n) or n in start.ports for n in outputs):
            continue
        swept.append(name)
        for pin in cell["inputs"]:
            if pin in pins:
                live_loads[pins[pin]] = live_loads.get(pins[pin], 0) - 1
                queue.append(pins[pin])

    register_sources = {name: clock_source(synth, pins["CLK"]) for name, (kind, pins) in synth.instances.items()
                        if cells[kind]["sequential"] and "CLK" in pins}

    # edits
    with open(arguments.tcl + ".partial", "w") as out:
        out.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n")
        out.write("proc eco_net {name} {\n  set net [$::eco_block findNet $name]\n  if {$net eq \"NULL\"} {\n    set net [$::eco_block findNet [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]]\n  }\n  if {$net eq \"NULL\"} {\n    set net [odb::dbNet_create $::eco_block $name]\n  }\n  return $net\n}\n")
        out.write("proc eco_cell {master name} {\n  set inst [odb::dbInst_create $::eco_block [$::eco_db findMaster $master] $name]\n  lappend ::eco_added $name\n  return $inst\n}\n")
        out.write("set eco_added {}\n")
        for name, (kind, pins) in new_registers.items():
            scan_kind = kind if arguments.keep_register_kinds else re.sub(r"^DFFHQNx\d+", "SDFHx1", kind)
            out.write(f"set inst [eco_cell {scan_kind} {{{escape(synth.real_name[name])}}}]\n")
            out.write(f"[$inst findITerm QN] connect [eco_net {{{arguments.prefix}q_{plain(name)}}}]\n")
            source = clock_source(synth, pins["CLK"])
            unit = name.split(".")[0]
            siblings = [other for other, other_source in register_sources.items()
                        if other_source == source and other.split(".")[0] == unit and other in start.instances][:64]
            if not siblings:
                siblings = [other for other, other_source in register_sources.items()
                            if other_source == source and other in start.instances][:64]
            if not siblings:
                sys.exit(f"no register of the start design shares the clock of {name} ({source})")
            out.write(f"lappend eco_registers [list {{{escape(synth.real_name[name])}}} [list {' '.join('{' + escape(start.real_name[s]) + '}' for s in siblings)}]]\n")
        for name in order:
            kind, pins, source = created[name]
            out.write(f"set inst [eco_cell {kind} {{{name}}}]\n")
            for pin, net in sorted(pins.items()):
                if net in start.ports:
                    out.write(f"set bterm [$eco_block findBTerm {{{net}}}]\n")
                    out.write("if {[$bterm getNet] eq \"NULL\"} {\n  $bterm connect [eco_net {" + net + "}]\n}\n")
                    out.write(f"[$inst findITerm {pin}] connect [$bterm getNet]\n")
                    continue
                out.write(f"[$inst findITerm {pin}] connect [eco_net {{{net}}}]\n")
        for key, net in connections:
            if key.startswith("port:"):
                port = key[5:]
                driver = start.driver.get(port)
                buffer_name, _ = driver
                input_pin = cells[start.instances[buffer_name][0]]["inputs"][0]
                out.write(f"set iterm [[$eco_block findInst {{{escape(buffer_name)}}}] findITerm {input_pin}]\n")
            else:
                name, pin = key.split("/")
                real = synth.real_name[name] if name in new_registers else start.real_name.get(name, name)
                out.write(f"set iterm [[$eco_block findInst {{{escape(real)}}}] findITerm {pin}]\n")
            out.write("$iterm disconnect\n")
            out.write(f"$iterm connect [eco_net {{{net}}}]\n")
        out.write("set eco_removed {}\n")
        for name in swept:
            out.write(f"lappend eco_removed {{{escape(name)}}}\n")

    with open(arguments.report, "w") as out:
        out.write(f"start netlist: {len(start.instances)} cells; new netlist: {len(synth.instances)} cells\n")
        out.write(f"changed sinks: {len(changed)}\nnew registers: {len(new_registers)}\n")
        out.write(f"cells copied: {len(created)}\ncells of the start design left without load: {len(swept)}\n")
        out.write(f"sinks only in the start netlist: {len(vanished)}\n")
        for verdict in ("proved", "refuted", "undecided", "taken unproved"):
            out.write(f"reuse candidates {verdict}: {reuse_stats[verdict]}\n")
        out.write(f"rewired sinks proved equal to the new netlist: {len(connections) - len(failed_sinks)} of {len(connections)}\n")
        for key, verdict in failed_sinks:
            out.write(f"proof failed {key}: {verdict}\n")
        for key in changed:
            out.write(f"changed {key}\n")
        for name in new_registers:
            out.write(f"new {name}\n")
        for key in vanished:
            out.write(f"start only {key}\n")
        kinds = defaultdict(int)
        for kind, _, _ in created.values():
            kinds[kind] += 1
        for kind, count in sorted(kinds.items()):
            out.write(f"copied {kind} {count}\n")

    if failed_sinks:
        sys.exit(f"{len(failed_sinks)} rewired sinks are not proved equal to the new netlist: "
                 + " ".join(key for key, _ in failed_sinks[:10]))
    os.replace(arguments.tcl + ".partial", arguments.tcl)


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def clock_source(design, net):
    while net in design.driver:
        name, pin = design.driver[net]
        cell = design.kind(name)
        if cell["gate"]:
            return name
        kind, pins = design.instances[name]
        inputs = [p for p in cell["inputs"] if p in pins]
        if len(inputs) != 1:
            return name
        net = pins[inputs[0]]
    return net


if __name__ == "__main__":
    main()
