#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = {"TIELOx1_ASAP7_75t_L": "0", "TIEHIx1_ASAP7_75t_L": "1"}
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
FUNCTIONS = {}
FORMULAS = {}


def fail(message):
    print(f"cones.py: FAIL, {message}")
    sys.exit(1)


def read_outputs(lef_files):
    """Output pins of every cell, from the cell LEFs."""
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not outputs:
        fail("no cell in the LEF files")
    return outputs


def read_functions(liberty_files):
    """Output functions of every combinational cell, as Python expressions."""
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = None
            pin = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s~&|^()]+", text):
                        fail(f"function of {cell} pin {pin} not read: {match.group(1)}")
                    FUNCTIONS[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
                    FORMULAS[(cell, pin)] = formula(match.group(1))
    if not FUNCTIONS:
        fail("no cell function in the Liberty files")


def formula(text):
    """A Liberty function as an SMT-LIB term over its pin names."""
    tokens = re.findall(r"\w+|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = either()
            if take() != ")":
                fail(f"unbalanced function {text}")
            return term
        return "{" + token + "}"

    def product():
        terms = [primary()]
        while peek() == "*" or (peek() is not None and peek() not in "+^)"):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(xor " + " ".join(terms) + ")"

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    term = either()
    if position != len(tokens):
        fail(f"function not read to its end: {text}")
    return term


def proven_equal(new, new_net, old, old_net):
    """Whether two nets are equal for every value of their boundaries."""
    definitions = {}
    boundaries = set()
    new_term = new.terms(new_net, "n.", definitions, boundaries)
    old_term = old.terms(old_net, "o.", definitions, boundaries)
    lines = ["(set-option :timeout 60000)"]
    lines += [f"(declare-const {name} Bool)" for name in sorted(boundaries)]
    lines += [f"(define-fun {symbol} () Bool {text})" for symbol, text in definitions.items() if symbol != text]
    lines += [f"(assert (distinct {new_term} {old_term}))", "(check-sat)"]
    result = subprocess.run(["z3", "-in"], input="\n".join(lines), capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat", "unknown", "timeout"):
        fail(f"the solver answered {answer!r} {result.stderr.strip()}")
    return answer == "unsat"


def boundary_value(edge):
    if edge == "C0":
        return 0
    if edge == "C1":
        return MASK
    return int.from_bytes(hashlib.shake_128(edge.encode()).digest(PATTERNS // 8), "little")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_nets(text):
    """Nets of one connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
        parts = []
        for part in re.findall(r"\\\S+\s|[^,\s]+", text):
            parts.append(unescape(part))
        return parts
    return [unescape(text)] if text else []


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.inputs = set()
        self.outputs_ports = []
        self.instances = {}
        self.driver = {}
        with open(path) as verilog:
            text = verilog.read()
        body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, flags=re.M):
            for name in names.split(","):
                name = unescape(name)
                bits = [name]
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                if direction == "input":
                    self.inputs.update(bits)
                else:
                    self.outputs_ports.extend(bits)
        if "assign" in body.split():
            fail(f"{path} has assign statements, which this reader does not follow")
        pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);", re.S | re.M)
        for master, name, connections in pattern.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = unescape(name)
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin] = split_nets(nets)
            self.instances[name] = (master, pins)
            for pin, nets in pins.items():
                if master in outputs:
                    if pin in outputs[master]:
                        for net in nets:
                            self.driver[net] = (name, pin, 0)
        # Partition outputs: a net on a partition pin that no cell or port drives
        for name, (master, pins) in self.instances.items():
            if master in outputs:
                continue
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    bit = len(nets) - 1 - index
                    if net not in self.driver and net not in self.inputs and not net.startswith(("1'b", "0'b")):
                        self.driver[net] = (name, pin, bit)
        self.standard = outputs
        self.memo = {}

    def is_register(self, name):
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master))

    def registers(self):
        return sorted(name for name in self.instances if self.is_register(name))

    def boundary(self, net):
        """The boundary a net stands for, or None inside a cone."""
        if net in ("1'b0", "1'h0"):
            return "C0"
        if net in ("1'b1", "1'h1"):
            return "C1"
        if net in self.inputs:
            return f"P:{net}"
        if net not in self.driver:
            fail(f"{self.path}: net {net} has no driver")
        name, pin, bit = self.driver[net]
        master = self.instances[name][0]
        if master in TIE:
            return "C" + TIE[master]
        if master not in self.standard:
            return f"M:{name}/{pin}[{bit}]"
        if self.is_register(name):
            return f"R:{name}/{pin}"
        return None

    def value(self, net):
        """Values of a net under random values at every boundary."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                self.memo[current] = boundary_value(edge)
                stack.pop()
                continue
            name, pin, _ = self.driver[current]
            master, pins = self.instances[name]
            missing = [nets[0] for term, nets in pins.items()
                       if term not in self.standard[master] and nets[0] not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if (master, pin) not in FUNCTIONS:
                fail(f"no function for {master} pin {pin}")
            inputs = {term: self.memo[nets[0]] for term, nets in pins.items() if term not in self.standard[master]}
            self.memo[current] = eval(FUNCTIONS[(master, pin)], {}, inputs) & MASK
            stack.pop()
        return self.memo[net]

    def terms(self, net, prefix, definitions, boundaries):
        """SMT-LIB definitions of a net's fan-in cone; returns the net's term."""
        stack = [net]
        while stack:
            current = stack[-1]
            symbol = prefix + re.sub(r"[^\w.$]", "_", current)
            if symbol in definitions:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                if edge in ("C0", "C1"):
                    definitions[symbol] = "false" if edge == "C0" else "true"
                else:
                    variable = "b_" + re.sub(r"[^\w.$]", "_", edge)
                    boundaries.add(variable)
                    definitions[symbol] = variable
                stack.pop()
                continue
            name, pin, _ = self.driver[current]
            master, pins = self.instances[name]
            inputs = {term: nets[0] for term, nets in pins.items() if term not in self.standard[master]}
            missing = [input_net for input_net in inputs.values()
                       if prefix + re.sub(r"[^\w.$]", "_", input_net) not in definitions]
            if missing:
                stack.extend(missing)
                continue
            text = FORMULAS[(master, pin)]
            for term, input_net in inputs.items():
                text = text.replace("{" + term + "}", prefix + re.sub(r"[^\w.$]", "_", input_net))
            definitions[symbol] = text
            stack.pop()
        return prefix + re.sub(r"[^\w.$]", "_", net)

    def support(self, net):
        """Boundaries of a net's fan-in cone."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            edge = self.boundary(current)
            if edge is not None:
                if edge not in ("C0", "C1"):
                    found.add(edge)
                continue
            name = self.driver[current][0]
            master, pins = self.instances[name]
            stack.extend(nets[0] for term, nets in pins.items() if term not in self.standard[master])
        return frozenset(found)

    def register_value(self, name):
        master, pins = self.instances[name]
        return tuple((term, self.value(nets[0])) for term, nets in sorted(pins.items())
                     if term not in self.standard[master] and term != "CLK")

    def cone(self, net, cells, reuse):
        """Gates of a net's fan-in cone, added to cells, down to nets that an
        existing gate already gives (reuse)."""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.boundary(current) is not None or reuse(current):
                continue
            name = self.driver[current][0]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.instances[name]
            for term, nets in pins.items():
                if term not in self.standard[master]:
                    stack.append(nets[0])


def main():
    parser = argparse.ArgumentParser(description="Cones of the changed registers, as a patch for the routed top")
    parser.add_argument("old", help="netlist of the routed database")
    parser.add_argument("new", help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--start", required=True, help="DEF of the routed database")
    parser.add_argument("--out", required=True, help="patch for the layout script (Tcl)")
    args = parser.parse_args()

    sys.setrecursionlimit(10000)
    outputs = read_outputs(args.lef)
    read_functions(args.liberty)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)

    # CHANGED POINTS
    # Next-state functions are compared on random values at every boundary
    # (register outputs, ports, lane pins, constants), so a change that shows
    # on none of the patterns would be missed. The sign-off's equivalence
    # check of the result against the patched netlist would then fail.
    old_registers = set(old.registers())
    added = [name for name in new.registers() if name not in old_registers]
    removed = sorted(old_registers - set(new.registers()))
    if removed:
        fail(f"registers removed by the patch, which this ECO does not handle: {removed[:5]}")
    # A register that reads an added register has changed whatever the
    # patterns show: a carry from a new bit reaches the top of a count on
    # hardly any of them.
    added_outputs = {f"R:{name}/{pin}" for name in added for pin in outputs[new.instances[name][0]]}

    def reads_added(name):
        master, pins = new.instances[name]
        return any(new.support(nets[0]) & added_outputs for term, nets in pins.items()
                   if term not in outputs[master] and term != "CLK")

    changed = [name for name in new.registers()
               if name in old_registers and (new.register_value(name) != old.register_value(name) or reads_added(name))]
    outputs_changed = [port for port in new.outputs_ports
                       if port not in old.outputs_ports or new.value(port) != old.value(port)
                       or new.support(port) & added_outputs]
    if sorted(old.outputs_ports) != sorted(new.outputs_ports) or old.inputs != new.inputs:
        fail("the patch changes the ports")

    # Gates that the layout flow kept, by name
    placed = set()
    with open(args.start) as start:
        inside = False
        for line in start:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                placed.add(line.split()[1].replace("\\", ""))
    if not placed:
        fail(f"no component in {args.start}")

    # EXISTING LOGIC
    # Every gate output of the start netlist, by its values, so that a cone
    # reuses a gate that already gives a value instead of copying its own.
    # Gates that the layout flow removed are left out.
    # A candidate with the same values on the random patterns must have the
    # same boundaries and be proven equal by the solver, since random values
    # hardly ever make two wide buses equal.
    existing = {}
    for net, (name, pin, _) in sorted(old.driver.items()):
        master = old.instances[name][0]
        if master not in outputs or old.is_register(name) or master in TIE or name not in placed:
            continue
        value = old.value(net)
        if value not in (0, MASK):
            existing.setdefault(value, []).append(net)
    reused = {}
    rejected = []

    def reuse(net):
        if net not in reused:
            reused[net] = None
            for old_net in existing.get(new.value(net), []):
                if new.support(net) == old.support(old_net) and proven_equal(new, net, old, old_net):
                    name, pin, _ = old.driver[old_net]
                    reused[net] = f"E:{name}/{pin}"
                    break
            if reused[net] is None and new.value(net) in existing:
                rejected.append(net)
        return reused[net] is not None

    # CONES
    cells = set()
    for name in added + changed:
        master, pins = new.instances[name]
        for term, nets in pins.items():
            if term not in outputs[master] and term != "CLK":
                new.cone(nets[0], cells, reuse)
    for port in outputs_changed:
        new.cone(port, cells, reuse)

    def reference(net):
        edge = new.boundary(net)
        if edge is None and reused.get(net):
            return reused[net]
        if edge is None:
            return f"N:{net}"
        if edge.startswith("R:") and edge[2:].rsplit("/", 1)[0] in added:
            return "A:" + edge[2:]
        return edge

    # PATCH
    lines = [f"# Written by flow/eco/cones.py from {args.old} and {args.new}; do not edit."]
    lines.append(f"set eco_summary {{added {len(added)} changed {len(changed)} outputs {len(outputs_changed)} gates {len(cells)}}}")
    lines.append("set eco_gates {")
    for name in sorted(cells):
        master, pins = new.instances[name]
        terms = " ".join(f"{{{term} {{{reference(nets[0])}}}}}" for term, nets in sorted(pins.items()))
        lines.append(f"  {{{{{name}}} {master} {{{terms}}}}}")
    lines.append("}")
    lines.append("set eco_added_registers {")
    for name in added:
        master, pins = new.instances[name]
        terms = " ".join(f"{{{term} {{{reference(nets[0])}}}}}" for term, nets in sorted(pins.items()) if term not in outputs[master])
        lines.append(f"  {{{{{name}}} {master} {{{terms}}}}}")
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for name in changed:
        master, pins = new.instances[name]
        terms = " ".join(f"{{{term} {{{reference(nets[0])}}}}}" for term, nets in sorted(pins.items()) if term not in outputs[master] and term != "CLK")
        lines.append(f"  {{{{{name}}} {{{terms}}}}}")
    lines.append("}")
    lines.append("set eco_changed_outputs {")
    for port in outputs_changed:
        lines.append(f"  {{{{{port}}} {{{reference(port)}}}}}")
    lines.append("}")
    with open(args.out, "w") as patch:
        patch.write("\n".join(lines) + "\n")

    print(f"cones.py: {len(added)} registers added, {len(changed)} changed, {len(outputs_changed)} outputs changed, "
          f"{len(cells)} gates in their cones, {sum(1 for ref in reused.values() if ref)} existing nets reused, "
          f"{len(rejected)} candidates not proven equal")
    for name in added:
        print(f"  added    {name}")
    for name in changed:
        print(f"  changed  {name}")
    for port in outputs_changed:
        print(f"  output   {port}")
    for net in rejected:
        print(f"  not reused, equal on the random patterns only: {net}")


if __name__ == "__main__":
    main()
