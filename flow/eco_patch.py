#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# Two syntheses of nearly the same RTL map unchanged logic differently, so nets are compared by their
# function on common random words at registers, clock gates, memories and ports, whose names survive
# synthesis. The sign-off equivalence proof checks the result against the patched synthesis.

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeregfile|fakeram)")
TIE = {"TIEHIx1": "1", "TIELOx1": "0"}
BUFFER = re.compile(r"^(BUF|HB)")


class NetlistError(Exception):
    pass


# LEF PINS
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


class Netlist:
    def __init__(self, path, lef_pins):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.aliases = {}
        self.lef_pins = lef_pins
        text = COMMENT.sub(" ", open(path).read())
        tokens = TOKEN.findall(text)
        self.parse(tokens)

    def parse(self, tokens):
        position = 0
        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == ";":
                self.statement(statement)
                statement = []
            elif token in ("endmodule",):
                statement = []
            else:
                statement.append(token)

    def statement(self, words):
        if not words:
            return
        if words[0] == "module":
            return
        if words[0] in ("input", "output", "inout", "wire"):
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [word for word in rest if word != ","]:
                name = name.lstrip("\\")
                if width:
                    self.ranges[name] = width
                if words[0] != "wire":
                    for bit in self.bits(name, width):
                        self.ports[bit] = words[0]
            return
        if words[0] == "assign":
            equal = words.index("=")
            left = self.expression(words[1:equal])
            right = self.expression(words[equal + 1:])
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        master = words[0]
        index = 1
        if words[index] == "#":
            raise NetlistError(f"{self.path}: parameters on {master} are not read")
        name = words[index].lstrip("\\")
        connections = self.connections(words[index + 2:-1])
        pins = {}
        directions = self.lef_pins.get(master)
        if directions is None:
            raise NetlistError(f"{self.path}: no LEF view of {master} ({name})")
        for pin, nets in connections.items():
            if len(nets) == 1 and pin in directions:
                pins[pin] = nets[0]
                continue
            for offset, net in enumerate(reversed(nets)):
                bit = f"{pin}[{offset}]"
                if bit not in directions:
                    raise NetlistError(f"{self.path}: {master} has no pin {bit} ({name})")
                pins[bit] = net
        self.cells[name] = (master, pins)

    @staticmethod
    def bits(name, width):
        if not width:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, words):
        nets = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"^\d+'[bB]", word):
                digits = word.split("'")[1][1:].replace("_", "")
                size = int(word.split("'")[0])
                nets.extend(f"const{digit}" for digit in digits.rjust(size, digits[0] if digits[0] in "xz" else "0"))
                position += 1
                continue
            name = word.lstrip("\\")
            if position + 3 < len(words) + 1 and position + 1 < len(words) and words[position + 1] == "[":
                if words[position + 3] == ":":
                    high, low = int(words[position + 2]), int(words[position + 4])
                    nets.extend(self.bits(name, (high, low)))
                    position += 6
                else:
                    nets.append(f"{name}[{words[position + 2]}]")
                    position += 4
                continue
            if name in self.ranges:
                nets.extend(self.bits(name, self.ranges[name]))
            else:
                nets.append(name)
            position += 1
        return nets

    def connections(self, words):
        result = {}
        position = 0
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1].lstrip("\\")
                depth = 0
                end = position + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                result[pin] = self.expression(words[position + 3:end])
                position = end + 1
            else:
                position += 1
        return {pin: nets for pin, nets in result.items() if nets}

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def drivers(self):
        driver = {}
        loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            directions = self.lef_pins[master]
            for pin, net in pins.items():
                net = self.resolve(net)
                if directions.get(pin) == "output":
                    if net in driver:
                        raise NetlistError(f"{self.path}: {net} has two drivers")
                    driver[net] = ("cell", name, pin)
                else:
                    loads[net].append((name, pin))
        return driver, loads


def function_of(master):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"x\d+(p\d+)?f?$", "", base)


def is_boundary(master):
    return bool(SEQUENTIAL.match(master))


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|'])")


def compile_function(text):
    tokens = EXPRESSION.findall(text)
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
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text}")
            result = inner
        elif token in ("0", "1"):
            result = ("const", int(token))
        else:
            result = ("pin", token)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return ("or", terms) if len(terms) > 1 else terms[0]

    tree = disjunction()
    if position != len(tokens):
        raise NetlistError(f"function {text} not read to its end")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    results = [evaluate(term, values, mask) for term in tree[1]]
    result = results[0]
    for value in results[1:]:
        if kind == "and":
            result &= value
        elif kind == "or":
            result |= value
        else:
            result ^= value
    return result


# NET WORDS
class Words:
    def __init__(self, netlist, functions, bits, boundaries):
        self.netlist = netlist
        self.functions = functions
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.boundaries = boundaries
        self.driver, self.loads = netlist.drivers()
        self.word = {}
        self.support = {}
        self.trees = {}

    def source(self, kind, *names):
        key = (kind,) + names
        if key not in self.boundaries:
            seed = hashlib.sha256(repr(key).encode()).digest()
            generator = random.Random(seed)
            self.boundaries[key] = (generator.getrandbits(self.bits), 1 << len(self.boundaries))
        return self.boundaries[key]

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise NetlistError(f"{self.netlist.path}: no Liberty function for {master}/{pin}")
            self.trees[key] = compile_function(text)
        return self.trees[key]

    def net(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.word:
                stack.pop()
                continue
            pending = self.compute(current)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.word[net], self.support[net]

    def compute(self, net):
        if net.startswith("const"):
            self.word[net] = self.mask if net[5:] == "1" else 0
            self.support[net] = 0
            return []
        source = self.driver.get(net)
        if source is None:
            raise NetlistError(f"{self.netlist.path}: net {net} has no driver")
        if source[0] == "port":
            self.word[net], self.support[net] = self.source("port", source[1])
            return []
        _, name, pin = source
        master, pins = self.netlist.cells[name]
        if is_boundary(master):
            self.word[net], self.support[net] = self.source("cell", name, pin)
            return []
        directions = self.netlist.lef_pins[master]
        inputs = {each: self.netlist.resolve(other) for each, other in pins.items() if directions.get(each) == "input"}
        pending = [other for other in inputs.values() if other not in self.word]
        if pending:
            return pending
        values = {each: self.word[other] for each, other in inputs.items()}
        self.word[net] = evaluate(self.tree(master, pin), values, self.mask)
        support = 0
        for other in inputs.values():
            support |= self.support[other]
        self.support[net] = support
        return []


# PATCH
class Patch:
    def __init__(self, old, new, layout, lef_pins, functions, bits, prefix):
        boundaries = {}
        self.old = Words(old, functions, bits, boundaries)
        self.new = Words(new, functions, bits, boundaries)
        self.layout = layout
        self.layout_nets = set()
        for master, pins in layout.cells.values():
            self.layout_nets.update(layout.resolve(net) for net in pins.values())
        self.lef_pins = lef_pins
        self.prefix = prefix
        self.by_function = defaultdict(list)
        for net in self.old.driver:
            word, support = self.old.net(net)
            if 0 < word < self.old.mask:
                self.by_function[(word, support)].append(net)
        self.copied = {}
        self.new_nets = {}
        self.cells = []
        self.connections = []
        self.rewired = []
        self.reused = set()

    def changed_pins(self):
        changes = []
        for name in sorted(self.new.netlist.cells):
            master, pins = self.new.netlist.cells[name]
            if not is_boundary(master):
                continue
            directions = self.lef_pins[master]
            if name not in self.layout.cells or name not in self.old.netlist.cells:
                changes.append((name, None))
                continue
            old_pins = self.old.netlist.cells[name][1]
            for pin, net in sorted(pins.items()):
                if directions.get(pin) != "input":
                    continue
                if pin not in old_pins or self.old.net(old_pins[pin])[0] != self.new.net(net)[0]:
                    changes.append((name, pin))
        for port, direction in sorted(self.new.netlist.ports.items()):
            if direction == "output" and self.old.net(port)[0] != self.new.net(port)[0]:
                raise NetlistError(f"output port {port} changed its function, which this script does not patch")
        return changes

    def reference(self, net):
        net = self.new.netlist.resolve(net)
        if net.startswith("const"):
            return ("const", net[5:])
        source = self.new.driver.get(net)
        if source is None:
            raise NetlistError(f"net {net} of the new netlist has no driver")
        if source[0] == "port":
            return ("port", source[1])
        _, name, pin = source
        master, pins = self.new.netlist.cells[name]
        function = function_of(master)
        if function in ("TIEHI", "TIELO"):
            return ("const", "1" if function == "TIEHI" else "0")
        if is_boundary(master):
            if name in self.layout.cells:
                return ("pin", name, pin)
            return ("net", self.new_net(net))
        for candidate in self.by_function.get(self.new.net(net), []):
            if candidate in self.layout_nets:
                self.reused.add(candidate)
                return ("net", candidate)
        return ("net", self.copy(name, net))

    def new_net(self, net):
        if net not in self.new_nets:
            self.new_nets[net] = f"{self.prefix}net_{len(self.new_nets)}"
        return self.new_nets[net]

    def copy(self, name, output_net):
        if name in self.copied:
            return self.new_net(output_net)
        master, pins = self.new.netlist.cells[name]
        copy_name = f"{self.prefix}cell_{len(self.cells)}"
        self.copied[name] = copy_name
        self.cells.append((copy_name, master, name))
        directions = self.lef_pins[master]
        for pin, net in sorted(pins.items()):
            if directions.get(pin) == "output":
                self.connections.append((copy_name, pin, ("net", self.new_net(net))))
            else:
                self.connections.append((copy_name, pin, self.reference(net)))
        return self.new_net(output_net)

    def build(self):
        for name, pin in self.changed_pins():
            master, pins = self.new.netlist.cells[name]
            if pin is None:
                if name in self.copied:
                    continue
                self.copied[name] = name
                self.cells.append((name, master, name))
                directions = self.lef_pins[master]
                for each, net in sorted(pins.items()):
                    if directions.get(each) == "output":
                        self.connections.append((name, each, ("net", self.new_net(net))))
                    else:
                        self.connections.append((name, each, self.reference(net)))
            else:
                self.rewired.append((name, pin, self.reference(pins[pin])))

    def write(self, stream):
        def tcl_word(text):
            return "{" + text + "}"

        def reference_words(reference):
            return " ".join(tcl_word(part) for part in reference)

        for name, master, origin in self.cells:
            stream.write(f"eco_cell {tcl_word(name)} {master} {tcl_word(origin)}\n")
        for name, pin, reference in self.connections:
            stream.write(f"eco_connect {tcl_word(name)} {tcl_word(pin)} {reference_words(reference)}\n")
        for name, pin, reference in self.rewired:
            stream.write(f"eco_rewire {tcl_word(name)} {tcl_word(pin)} {reference_words(reference)}\n")


def main():
    parser = argparse.ArgumentParser(description="Functional patch from two synthesized netlists onto a layout netlist")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--bits", type=int, default=8192, help="random patterns per net")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="patch commands for the layout session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        lef_pins = read_lef_pins(args.lef)
        frozen = Netlist(args.frozen, lef_pins)
        patched = Netlist(args.patched, lef_pins)
        layout = Netlist(args.layout, lef_pins)
        functions = read_functions(args.liberty)
        patch = Patch(frozen, patched, layout, lef_pins, functions, args.bits, args.prefix)
        patch.build()
    except NetlistError as error:
        print(f"ECO PATCH FAIL: {error}")
        return 1

    with open(args.out, "w") as stream:
        patch.write(stream)

    new_registers = [cell for cell in patch.cells if cell[0] == cell[2]]
    gates = [cell for cell in patch.cells if cell[0] != cell[2]]
    functions = defaultdict(int)
    for _, master, _ in patch.cells:
        functions[function_of(master)] += 1
    with open(args.report, "w") as stream:
        stream.write(f"new registers and clock gates: {len(new_registers)}\n")
        stream.write(f"copied gates: {len(gates)}\n")
        stream.write(f"rewired pins of existing cells: {len(patch.rewired)}\n")
        stream.write(f"layout nets taken into the patch: {len(patch.reused)}\n")
        stream.write("cells by function: " + ", ".join(f"{name} {count}" for name, count in sorted(functions.items())) + "\n")
        stream.write("rewired:\n")
        for name, pin, reference in patch.rewired:
            stream.write(f"  {name}/{pin} <- {' '.join(reference)}\n")
        stream.write("new registers and clock gates:\n")
        for name, master, _ in new_registers:
            stream.write(f"  {name} {master}\n")
    print(open(args.report).read(), end="")
    if not patch.cells and not patch.rewired:
        print("ECO PATCH FAIL: the two netlists have the same function; nothing to patch")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
