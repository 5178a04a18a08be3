#!/usr/bin/env python3
# ============================================================================
# eco_change.py : logic change of a patched netlist, as spare kinds
# ============================================================================
import argparse
import hashlib
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def read_liberty(paths):
    cells = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = {"outputs": [], "inputs": [], "sequential": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                    cell["sequential"] = True
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin is not None:
                    cell.setdefault("functions", {})[pin] = match.group(1)
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match and pin is not None:
                    kind = "outputs" if match.group(1) == "output" else "inputs"
                    if pin not in cell[kind]:
                        cell[kind].append(pin)
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[().,;]")


def tokens(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        token = token.strip()
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    def __init__(self, path, library):
        self.instances = {}
        self.inputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        stream = list(tokens(path))
        index = 0
        while index < len(stream):
            word = stream[index]
            if word in ("input", "output", "inout", "wire"):
                index = self._declaration(stream, index)
                continue
            if word in library and index + 2 < len(stream) and stream[index + 2] == "(":
                index = self._instance(stream, index, library)
                continue
            index += 1
        for name, instance in self.instances.items():
            cell = library[instance["cell"]]
            for pin, net in instance["pins"].items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def _declaration(self, stream, index):
        kind = stream[index]
        index += 1
        while stream[index] != ";":
            if kind == "input":
                self.inputs.add(stream[index])
            index += 1
        return index + 1

    def _instance(self, stream, index, library):
        cell = stream[index]
        name = stream[index + 1]
        pins = {}
        index += 3
        while stream[index] != ";":
            if stream[index] == "." and stream[index + 2] == "(":
                pin = stream[index + 1]
                if stream[index + 3] == ")":
                    index += 4
                    continue
                pins[pin] = stream[index + 3]
                index += 5
                continue
            index += 1
        self.instances[name] = {"cell": cell, "pins": pins}
        return index + 1


# ----------------------------------------------------------------------------
# Net signatures
# ----------------------------------------------------------------------------

SIZE = re.compile(r"_\d+$")


def base(cell):
    return SIZE.sub("", cell)


def liberty_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "ONE", re.sub(r"\b0\b", "ZERO", text))
    return compile(text.strip(), function, "eval")


# Every net's value under the same random words at registers, ports and
# macros in both netlists. Synthesis restructures logic far from a change,
# so nets are matched by what they compute, not by their gates.
class Signatures:

    def __init__(self, netlist, library, functions, bits):
        self.netlist = netlist
        self.library = library
        self.functions = functions
        self.mask = (1 << bits) - 1
        self.bits = bits
        self.memo = {}

    def random_word(self, key):
        digest = b""
        counter = 0
        while len(digest) * 8 < self.bits:
            digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
            counter += 1
        return int.from_bytes(digest, "little") & self.mask

    def leaf(self, net):
        if re.fullmatch(r"\d+'b0+", net):
            return ("const", 0)
        if re.fullmatch(r"\d+'b0*1", net):
            return ("const", 1)
        if net in self.netlist.inputs or net.split("[")[0] in self.netlist.inputs:
            return ("port", net)
        if net not in self.netlist.driver:
            return ("undriven", net)
        name, pin = self.netlist.driver[net]
        cell = self.netlist.instances[name]["cell"]
        if self.library[cell]["sequential"] or (cell, pin) not in self.functions:
            return ("register", name, pin)
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.memo[current] = self.mask if leaf[1] else 0
                elif leaf[0] == "undriven":
                    self.memo[current] = 0
                else:
                    self.memo[current] = self.random_word(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            instance = self.netlist.instances[name]
            cell = self.library[instance["cell"]]
            pending = [instance["pins"][p] for p in cell["inputs"]
                       if p in instance["pins"] and instance["pins"][p] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            values = {p: self.memo[instance["pins"][p]] for p in cell["inputs"] if p in instance["pins"]}
            values.update(ONE=self.mask, ZERO=0)
            self.memo[current] = eval(self.functions[(instance["cell"], pin)], {}, values) & self.mask
            stack.pop()
        return self.memo[net]


# ----------------------------------------------------------------------------
# Rewrites into spare kinds
# ----------------------------------------------------------------------------

# Each entry gives the gates that replace one cell: kind, its input pins as
# the replaced cell's pins or earlier outputs ("@N"), and the output pin.
REWRITES = {
    "sg13g2_nand2":  [("nand2", {"A": "A", "B": "B"})],
    "sg13g2_nor2":   [("nor2", {"A": "A", "B": "B"})],
    "sg13g2_inv":    [("inv", {"A": "A"})],
    "sg13g2_buf":    [("buf", {"A": "A"})],
    "sg13g2_mux2":   [("mux2", {"A0": "A0", "A1": "A1", "S": "S"})],
    "sg13g2_a21o":   [("a21o", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    "sg13g2_and2":   [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": "@0"})],
    "sg13g2_or2":    [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": "@0"})],
    "sg13g2_nor2b":  [("inv", {"A": "B_N"}), ("nor2", {"A": "A", "B": "@0"})],
    "sg13g2_nand2b": [("inv", {"A": "A_N"}), ("nand2", {"A": "@0", "B": "B"})],
    "sg13g2_a21oi":  [("a21o", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("inv", {"A": "@0"})],
    "sg13g2_nor3":   [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": "@0"}), ("nor2", {"A": "@1", "B": "C"})],
    "sg13g2_nand3":  [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": "@0"}), ("nand2", {"A": "@1", "B": "C"})],
    "sg13g2_and3":   [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": "@0"}),
                      ("nand2", {"A": "@1", "B": "C"}), ("inv", {"A": "@2"})],
    "sg13g2_or3":    [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": "@0"}), ("nor2", {"A": "@1", "B": "C"}),
                      ("inv", {"A": "@2"})],
    "sg13g2_o21ai":  [("nor2", {"A": "A1", "B": "A2"}), ("inv", {"A": "@0"}), ("nand2", {"A": "@1", "B": "B1"})],
}

OUTPUT_PIN = {"nand2": "Y", "nor2": "Y", "inv": "Y", "buf": "X", "mux2": "X", "a21o": "X"}


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--max-gates", type=int, default=40)
    parser.add_argument("--bits", type=int, default=4096)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    functions = {}
    for name, cell in library.items():
        for pin, function in cell.get("functions", {}).items():
            if pin in cell["outputs"] and not cell["sequential"]:
                functions[(name, pin)] = liberty_expression(function)
    released = Netlist(arguments.released, library)
    patched = Netlist(arguments.patched, library)
    old = Signatures(released, library, functions, arguments.bits)
    new = Signatures(patched, library, functions, arguments.bits)

    # Released nets by value, named nets first. Constants are never taken
    # from the layout this way, since a rarely set net reads as one.
    by_signature = defaultdict(list)
    for net in sorted(released.driver, key=lambda n: (n.startswith("_") or "._" in n, n)):
        value = old.of(net)
        if value not in (0, old.mask) and len(by_signature[value]) < 8:
            by_signature[value].append(net)
    for net in sorted(released.loads):
        leaf = old.leaf(net)
        if leaf and leaf[0] == "port":
            by_signature[old.of(net)].insert(0, net)

    # Registers that are new or see another cone on one of their pins
    registers = []
    moved = []
    for name in sorted(patched.instances):
        instance = patched.instances[name]
        cell = library[instance["cell"]]
        if not cell["sequential"]:
            continue
        if name not in released.instances:
            registers.append(name)
            continue
        before = released.instances[name]
        for pin in cell["inputs"]:
            if pin not in instance["pins"]:
                continue
            signature = new.of(instance["pins"][pin])
            if pin not in before["pins"] or old.of(before["pins"][pin]) != signature:
                moved.append((name, pin))
    for name in sorted(released.instances):
        if library[released.instances[name]["cell"]]["sequential"] and name not in patched.instances:
            sys.exit(f"eco_change: register {name} is gone in the patched netlist; a spare change cannot remove it")

    # Gates above the unchanged nets. A net whose cone is found in the
    # released netlist is taken from the layout by its released name.
    gates = []
    made = {}

    def source(net):
        if net in made:
            return made[net]
        signature = new.of(net)
        if signature in by_signature:
            leaf = new.leaf(net)
            if leaf and leaf[0] == "const":
                made[net] = f"const{leaf[1]}"
            else:
                made[net] = "old:" + " ".join(by_signature[signature])
            return made[net]
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "register" and leaf[1] in registers:
                made[net] = "reg:" + leaf[1] + ":" + leaf[2]
                return made[net]
            if leaf[0] == "const":
                made[net] = f"const{leaf[1]}"
                return made[net]
            sys.exit(f"eco_change: net {net} comes from {leaf}, which the released layout lacks")
        name, pin = patched.driver[net]
        instance = patched.instances[name]
        kind = base(instance["cell"])
        if kind not in REWRITES:
            sys.exit(f"eco_change: {name} is a {instance['cell']}, which no spare kind or rewrite covers")
        outputs = []
        for step, (spare, pins) in enumerate(REWRITES[kind]):
            connections = {}
            for spare_pin, from_pin in pins.items():
                if from_pin.startswith("@"):
                    connections[spare_pin] = outputs[int(from_pin[1:])]
                else:
                    connections[spare_pin] = source(instance["pins"][from_pin])
            label = f"gate{len(gates)}"
            gates.append((label, spare, connections, name))
            outputs.append("new:" + label)
            if len(gates) > arguments.max_gates:
                sys.exit(f"eco_change: more than {arguments.max_gates} gates; not a spare-cell change")
        made[net] = outputs[-1]
        return made[net]

    register_rows = []
    for name in registers:
        instance = patched.instances[name]
        cell = library[instance["cell"]]
        pins = {pin: source(instance["pins"][pin]) for pin in cell["inputs"] if pin in instance["pins"]}
        register_rows.append((name, base(instance["cell"]), pins,
                              {pin: instance["pins"][pin] for pin in cell["outputs"] if pin in instance["pins"]}))
    # A moved pin that takes its old net gated by a new register needs two
    # gates, where a fresh cone of the patched netlist often needs ten.
    def gated(name, pin):
        target = new.of(patched.instances[name]["pins"][pin])
        before = old.of(released.instances[name]["pins"][pin])
        mask = old.mask
        anchor = f"pin:{name} {pin}"
        for register in registers:
            for output, net in patched.instances[register]["pins"].items():
                if output not in library[patched.instances[register]["cell"]]["outputs"]:
                    continue
                other = new.of(net)
                handle = f"reg:{register}:{output}"
                forms = [
                    (before & ~other & mask, [("inv", {"A": anchor}), ("nor2", {"A": "@0", "B": handle})]),
                    (before & other,         [("nand2", {"A": anchor, "B": handle}), ("inv", {"A": "@0"})]),
                    (before | other,         [("nor2", {"A": anchor, "B": handle}), ("inv", {"A": "@0"})]),
                    ((before | ~other) & mask, [("inv", {"A": anchor}), ("nand2", {"A": "@0", "B": handle})]),
                ]
                for value, steps in forms:
                    if value != target:
                        continue
                    outputs = []
                    for spare, pins in steps:
                        connections = {p: outputs[int(n[1:])] if n.startswith("@") else n for p, n in pins.items()}
                        label = f"gate{len(gates)}"
                        gates.append((label, spare, connections, f"{name}/{pin}"))
                        outputs.append("new:" + label)
                    return outputs[-1]
        return None

    moved_rows = []
    for name, pin in moved:
        net = gated(name, pin) or source(patched.instances[name]["pins"][pin])
        moved_rows.append((name, pin, net))

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by flow/eco_change.py from the released and the patched\n")
        handle.write("# synthesis, do not edit.\n")
        handle.write(f"# released {arguments.released}\n# patched  {arguments.patched}\n\n")
        handle.write("set eco_registers {\n")
        for name, kind, pins, outputs in register_rows:
            words = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{{tcl_word(name)} {kind} {{{words}}}}}\n")
        handle.write("}\n\nset eco_gates {\n")
        for label, spare, connections, origin in gates:
            words = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{label} {spare} {OUTPUT_PIN[spare]} {{{words}}} {tcl_word(origin)}}}\n")
        handle.write("}\n\nset eco_moved {\n")
        for name, pin, net in moved_rows:
            handle.write(f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        handle.write("}\n")

    print(f"eco_change: {len(register_rows)} new registers, {len(gates)} gates, {len(moved_rows)} moved pins")
    for name, kind, pins, outputs in register_rows:
        print(f"  register {name} ({kind}): " + ", ".join(f"{p}={n}" for p, n in sorted(pins.items())))
    for label, spare, connections, origin in gates:
        print(f"  {label} {spare} for {origin}: " + ", ".join(f"{p}={n}" for p, n in sorted(connections.items())))
    for name, pin, net in moved_rows:
        print(f"  pin {name}/{pin} -> {net}")
    if not register_rows and not moved_rows:
        sys.exit("eco_change: the patched netlist changes no register")


if __name__ == "__main__":
    main()
