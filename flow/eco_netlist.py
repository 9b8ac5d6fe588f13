#!/usr/bin/env python3
"""Netlist part of a functional ECO: the changed next states, as a Tcl edit list."""

import argparse
import gzip
import pathlib
import random
import re
import subprocess
import sys
import time


def fail(message):
    sys.exit(f"eco_netlist: FAIL {message}")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.clocks = set()
        self.state = False

    def is_logic(self):
        return not self.state and self.outputs and all(self.outputs.values())


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        depth = 0
        cell = None
        pin = None
        attributes = {}
        for line in text.splitlines():
            stripped = line.strip()
            if depth == 1:
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match:
                    cell = cells.setdefault(match[1], Cell(match[1]))
                    attributes[cell.name] = {}
            elif depth == 2 and cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                pin = match[2] if match else None
                if pin is not None:
                    attributes[cell.name].setdefault(pin, {})
                if re.match(r"(ff|ff_bank|latch|latch_bank|statetable|memory)\s*\(", stripped) or \
                        stripped.startswith("clock_gating_integrated_cell"):
                    cell.state = True
            elif depth == 3 and cell is not None and pin is not None:
                match = re.match(r"(direction|function|clock)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if match:
                    attributes[cell.name][pin][match[1]] = " ".join(match[2].split())
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None if depth < 2 else pin
            if depth <= 1:
                pin = None
            if depth <= 0:
                cell = None
        for name, pins in attributes.items():
            cell = cells[name]
            for pin, values in pins.items():
                if values.get("direction") == "input":
                    cell.inputs.add(pin)
                    if values.get("clock") == "true":
                        cell.clocks.add(pin)
                elif values.get("direction") == "output":
                    cell.outputs[pin] = values.get("function")
    return cells


def evaluate(function, values):
    """Value of a Liberty function with the given pin values."""
    tokens = re.findall(r"[\w\[\]]+|[!'^*&+|()]", function)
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
            return 1 - primary()
        if token == "(":
            value = alternatives()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def product():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def alternatives():
        value = product()
        while peek() in ("+", "|"):
            take()
            value |= product()
        return value

    return alternatives()


def compile_function(function, inputs):
    """A Liberty function as a Python function of bit vectors under a mask."""
    tokens = re.findall(r"[\w\[\]]+|[!'^*&+|()]", function)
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
            return f"(mask ^ {primary()})"
        if token == "(":
            text = alternatives()
            take()
        elif token in ("0", "1"):
            text = "0" if token == "0" else "mask"
        else:
            text = f"v{inputs.index(token)}"
        while peek() == "'":
            take()
            text = f"(mask ^ {text})"
        return text

    def exclusive():
        text = primary()
        while peek() == "^":
            take()
            text = f"({text} ^ {primary()})"
        return text

    def product():
        text = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {exclusive()})"
        return text

    def alternatives():
        text = product()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {product()})"
        return text

    arguments = ", ".join(f"v{index}" for index in range(len(inputs)))
    return eval(f"lambda mask, {arguments}: {alternatives()}" if inputs else f"lambda mask: {alternatives()}")


def random_bits(generator, width):
    # Quarters of the patterns set a leaf with a probability of 1/2, 1/8,
    # 7/8 and 1/2, so that wide compares and rare enables also fire.
    quarter = width // 4
    words = [generator.getrandbits(quarter) for _ in range(7)]
    sparse = words[1] & words[2] & words[3]
    dense = words[4] | words[5] | words[6]
    rest = generator.getrandbits(width - 3 * quarter)
    return words[0] | sparse << quarter | dense << 2 * quarter | rest << 3 * quarter


COMPILED = {}


def simulate(signatures, width, seed, given=None, numbers=None):
    """Value of signatures over leaf values, one bit a pattern.

    Leaves in given take its values, the others random ones. With numbers
    (a set closed under fan-in) only those are simulated, into a dict.
    """
    generator = random.Random(seed)
    mask = (1 << width) - 1
    given = given or {}
    order = range(len(signatures.terms)) if numbers is None else sorted(numbers)
    values = [0] * len(signatures.terms) if numbers is None else {}
    for number in order:
        term = signatures.terms[number]
        if term[0] == "gate":
            function, pins, arranged = term[1], term[2], term[3]
            key = (function, pins)
            if key not in COMPILED:
                COMPILED[key] = compile_function(function, list(pins))
            groups = signatures.groups_of(function, pins)
            children = {}
            for group, grouped in arranged:
                members = [pin for pin in pins if groups[pin] == group]
                children.update(zip(members, grouped))
            values[number] = COMPILED[key](mask, *(values[children[pin]] for pin in pins))
        elif term[0] == "const":
            values[number] = mask if term[1] else 0
        elif number in given:
            values[number] = given[number]
        else:
            values[number] = random_bits(generator, width)
    return values


def fan_in(signatures, roots):
    """Signatures in the cones of roots, roots included."""
    nodes = set()
    stack = list(roots)
    while stack:
        number = stack.pop()
        if number in nodes:
            continue
        nodes.add(number)
        term = signatures.terms[number]
        if term[0] == "gate":
            stack.extend(child for group, children in term[3] for child in children)
    return nodes


def truth_rows(inputs):
    return [{name: (row >> index) & 1 for index, name in enumerate(inputs)} for row in range(1 << len(inputs))]


def symmetric_groups(function, inputs):
    """Input pins that can be swapped pairwise, as a representative for each pin."""
    if len(inputs) > 10:
        return {name: name for name in inputs}
    rows = truth_rows(inputs)
    table = tuple(evaluate(function, values) for values in rows)
    groups = {}
    for name in inputs:
        for representative in sorted(set(groups.values())):
            swapped = []
            for values in rows:
                exchanged = dict(values)
                exchanged[name], exchanged[representative] = values[representative], values[name]
                swapped.append(evaluate(function, exchanged))
            if tuple(swapped) == table:
                groups[name] = representative
                break
        else:
            groups[name] = name
    return groups


def family(master):
    return re.sub(r"x[0-9p]+f?(_.*)?$", "", master)


# Verilog

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        self.read(path.read_text())
        self.link()

    # Names are kept as the database spells them: an escaped identifier
    # with its brackets escaped, a bit of a declared bus as name[bit].
    @staticmethod
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            result = []
            for part in split_top(inner):
                result.extend(self.bits(part))
            return result
        match = re.fullmatch(r"(\d+)'([bhdBHD])([0-9a-fA-FxXzZ_]+)", expression)
        if match:
            width = int(match[1])
            value = int(match[3].replace("_", ""), {"b": 2, "h": 16, "d": 10}[match[2].lower()])
            return [("const", (value >> bit) & 1) for bit in reversed(range(width))]
        if expression.startswith("\\"):
            name = expression[1:].split()[0]
            rest = expression[1 + len(name):].strip()
            base = self.escaped(name)
        else:
            match = re.fullmatch(r"([\w$]+)\s*(\[.*\])?", expression)
            if not match:
                fail(f"{self.path}: cannot read expression {expression}")
            name, rest = match[1], match[2] or ""
            base = name
        if rest:
            select = re.fullmatch(r"\[\s*(\d+)\s*(?::\s*(\d+))?\s*\]", rest)
            if not select:
                fail(f"{self.path}: cannot read select {expression}")
            high = int(select[1])
            low = int(select[2]) if select[2] is not None else high
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        if base in self.buses:
            high, low = self.buses[base]
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        return [base]

    def declare(self, kind, body):
        match = re.fullmatch(r"(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", body, re.S)
        names = [name.strip() for name in match[4].split(",")]
        for name in names:
            name = self.escaped(name[1:].strip()) if name.startswith("\\") else name
            if match[1]:
                self.buses[name] = (int(match[2]), int(match[3]))
            if kind in ("input", "output"):
                (self.inputs if kind == "input" else self.outputs).extend(self.bits(name))

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        in_module = False
        for statement in split_statements(text):
            body = statement.strip()
            if not body:
                continue
            keyword = body.split()[0]
            if keyword == "module":
                if in_module:
                    fail(f"{self.path}: more than one module; the netlist must be flat")
                in_module = True
            elif keyword == "endmodule":
                break
            elif keyword in ("input", "output", "wire", "inout"):
                if keyword == "inout":
                    fail(f"{self.path}: inout ports are not handled")
                self.declare(keyword, body[len(keyword):].strip())
            elif keyword == "assign":
                left, right = body[len("assign"):].split("=", 1)
                for target, source in zip(self.bits(left), self.bits(right)):
                    self.aliases[target] = source
            else:
                match = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", body, re.S)
                if not match:
                    fail(f"{self.path}: cannot read statement {body[:80]}")
                master = match[1]
                name = match[2]
                name = self.escaped(name[1:]) if name.startswith("\\") else name
                pins = {}
                for connection in split_top(match[3]):
                    connection = connection.strip()
                    if not connection:
                        continue
                    pin = re.match(r"\.\s*(\\\S+|[\w$]+)\s*\((.*)\)\s*$", connection, re.S)
                    if not pin:
                        fail(f"{self.path}: cannot read connection {connection[:80]} of {name}")
                    bits = self.bits(pin[2])
                    pin_name = pin[1]
                    if len(bits) == 1:
                        pins[pin_name] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin_name}[{len(bits) - 1 - index}]"] = bit
                self.instances[name] = (master, pins)

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return None
        base = pin.split("[")[0]
        if base in cell.outputs:
            return "output"
        if base in cell.inputs:
            return "input"
        return None

    def link(self):
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            if master not in self.cells:
                if pins:
                    fail(f"{self.path}: no Liberty view of {master} ({name})")
                continue
            for pin, net in pins.items():
                if isinstance(net, tuple):
                    continue
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while not isinstance(net, tuple) and net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_state(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        return cell is not None and not cell.is_logic()


def split_statements(text):
    statements = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(text[start:index])
            start = index + 1
        index += 1
    statements.append(text[start:])
    return statements


def split_top(text):
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


# Structure

class Signatures:
    """Structural signature of every net, shared between netlists.

    A signature is a number standing for a cell function, its output pin and
    the signatures of its inputs, down to leaves that keep their names from
    one netlist to the next: input ports, the outputs of registers, clock
    gates and macros, and constants. Buffers are transparent and cells of
    one function but of different drive share a signature.
    """

    def __init__(self):
        self.table = {}
        self.terms = []
        self.groups = {}

    def intern(self, term):
        number = self.table.get(term)
        if number is None:
            number = len(self.terms)
            self.table[term] = number
            self.terms.append(term)
        return number

    def of_netlist(self, netlist):
        result = {}
        cells = netlist.cells

        def leaf_or_none(net):
            net = netlist.resolve(net)
            if isinstance(net, tuple):
                return self.intern(net), None
            driver = netlist.driver.get(net)
            if driver is None:
                return self.intern(("undriven", str(netlist.path), net)), None
            if driver[0] == "port":
                return self.intern(driver), None
            name, pin = driver
            master = netlist.instances[name][0]
            cell = cells[master]
            if not cell.is_logic():
                return self.intern(("pin", name, pin)), None
            function = cell.outputs[pin]
            if function in ("0", "1"):
                return self.intern(("const", int(function))), None
            return None, (name, pin, master, cell, function)

        stack = []
        for net in list(netlist.driver) + list(netlist.loads):
            if net in result:
                continue
            stack.append(net)
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                number, gate = leaf_or_none(current)
                if gate is None:
                    result[current] = number
                    stack.pop()
                    continue
                name, pin, master, cell, function = gate
                pins = netlist.instances[name][1]
                inputs = sorted(cell.inputs)
                pending = [pins.get(p) for p in inputs if pins.get(p) is not None
                           and not isinstance(netlist.resolve(pins[p]), tuple)
                           and netlist.resolve(pins[p]) not in result]
                if pending:
                    if len(stack) > 10 * len(netlist.instances) + 100:
                        fail(f"{netlist.path}: combinational loop through {name}")
                    stack.extend(netlist.resolve(p) for p in pending)
                    continue
                signatures = []
                for p in inputs:
                    connected = pins.get(p)
                    if connected is None:
                        signatures.append(self.intern(("open",)))
                    else:
                        signatures.append(self.signature(result, netlist, connected))
                if len(inputs) == 1 and function == inputs[0]:
                    number = signatures[0]
                else:
                    number = self.intern(("gate", function, tuple(inputs),
                                          self.arrange(function, inputs, signatures)))
                result[current] = number
                stack.pop()
        return result

    def arrange(self, function, inputs, signatures):
        """Inputs in a fixed order, sorted inside each group of swappable pins."""
        groups = self.groups_of(function, inputs)
        by_group = {}
        for name, number in zip(inputs, signatures):
            by_group.setdefault(groups[name], []).append(number)
        return tuple((group, tuple(sorted(numbers))) for group, numbers in sorted(by_group.items()))

    def groups_of(self, function, inputs):
        key = (function, tuple(inputs))
        if key not in self.groups:
            self.groups[key] = symmetric_groups(function, inputs)
        return self.groups[key]

    def signature(self, result, netlist, net):
        net = netlist.resolve(net)
        if isinstance(net, tuple):
            return self.intern(net)
        return result[net]


def cone_blif(signatures, roots):
    """BLIF lines of the cones of roots: leaves as inputs, net n<number> for each signature."""
    inputs = []
    lines = []
    for number in sorted(fan_in(signatures, roots)):
        term = signatures.terms[number]
        if term[0] == "gate":
            function, pins, arranged = term[1], term[2], term[3]
            groups = signatures.groups_of(function, pins)
            children = {}
            for group, numbers in arranged:
                members = [pin for pin in pins if groups[pin] == group]
                children.update(zip(members, numbers))
            lines.append(".names " + " ".join(f"n{children[pin]}" for pin in pins) + f" n{number}")
            for values in truth_rows(pins):
                if evaluate(function, values):
                    lines.append("".join(str(values[pin]) for pin in pins) + " 1")
        elif term[0] == "const":
            lines.append(f".names n{number}")
            if term[1]:
                lines.append("1")
        else:
            inputs.append(f"n{number}")
    return inputs, lines


def write_blif(path, inputs, outputs, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join([".model miter", ".inputs " + " ".join(inputs) if inputs else "",
                               ".outputs " + " ".join(outputs)] + lines + [".end"]) + "\n")


def prove_equal(signatures, pairs, work, abc, conflicts=10000):
    """Indices of the pairs of signatures that ABC proves equal by SAT sweeping.

    Each pair becomes an output of a miter over the shared leaves; a third
    item that is true asks for the inverse instead. An output that sweeping
    reduces to constant 0 is proved; one whose proof runs out of effort
    stays unproved, and so counts as changed.
    """
    inputs, lines = cone_blif(signatures, [number for pair in pairs for number in pair[:2]])
    outputs = []
    for index, pair in enumerate(pairs):
        outputs.append(f"m{index}")
        lines += [f".names n{pair[0]} n{pair[1]} m{index}"] + (["11 1", "00 1"] if pair[2:] and pair[2] else ["10 1", "01 1"])
    miter = work / "miter.blif"
    result = work / "miter_swept.blif"
    write_blif(miter, inputs, outputs, lines)
    # The default conflict limit of fraig (100) left three counter bits of
    # STA unproved after a change in its register block; 10,000 proves them.
    command = f"read_blif {miter}; strash; dc2; fraig -C {conflicts}; write_blif {result}"
    run = subprocess.run([abc, "-c", command], capture_output=True, text=True)
    if run.returncode != 0 or not result.is_file():
        fail(f"ABC failed on {miter}: {run.stdout[-400:]}{run.stderr[-400:]}")
    proved = set()
    current = None
    constant = {}
    for line in result.read_text().splitlines():
        if line.startswith(".names"):
            names = line.split()[1:]
            current = names[0] if len(names) == 1 else None
            if current is not None:
                constant[current] = 0
        elif current is not None and line.strip() and not line.startswith("."):
            constant[current] = int(line.split()[-1])
    for index in range(len(pairs)):
        if constant.get(f"m{index}") == 0:
            proved.add(index)
    return proved


def find_pattern(signatures, roots, goal_lines, path, abc):
    """Leaf values that set the miter output goal, None when ABC proves it 0.

    goal_lines define goal from the nets n<number> of roots' cones. A goal
    that SAT can neither meet nor rule out within its limit fails the run's
    caller, as unproved.
    """
    inputs, lines = cone_blif(signatures, roots)
    write_blif(path, inputs, ["goal"], lines + goal_lines)
    cex = path.with_suffix(".cex")
    cex.unlink(missing_ok=True)
    command = f"read_blif {path}; strash; dc2; fraig -C 10000; sat -C 1000000; write_cex -n {cex}"
    run = subprocess.run([abc, "-c", command], capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"ABC failed on {path}: {run.stdout[-400:]}{run.stderr[-400:]}")
    if "UNSATISFIABLE" in run.stdout:
        return None
    if "SATISFIABLE" not in run.stdout or not cex.is_file():
        return "undecided"
    pattern = {}
    for line in cex.read_text().splitlines():
        match = re.fullmatch(r"n(\d+)=([01])", line.strip())
        if match:
            pattern[int(match[1])] = int(match[2])
    return pattern


GATE_FUNCTIONS = {
    "INV": lambda values: not values[0],
    "AND": all,
    "NAND": lambda values: not all(values),
    "OR": any,
    "NOR": lambda values: not any(values),
}


def gate_master(cells, preferred, kind, count):
    """Single-output cell of count inputs with the function of kind, preferring the masters in preferred."""
    def drive(name):
        match = re.search(r"x(\d*)p?(\d*)_", name)
        return float(f"{match[1] or 0}.{match[2] or 0}") if match else 1.0

    for master in sorted(cells, key=lambda name: (name not in preferred, drive(name) < 1, drive(name), name)):
        cell = cells[master]
        if not cell.is_logic() or len(cell.inputs) != count or len(cell.outputs) != 1:
            continue
        inputs = sorted(cell.inputs)
        function = next(iter(cell.outputs.values()))
        if all(evaluate(function, row) == GATE_FUNCTIONS[kind]([row[pin] for pin in inputs])
               for row in truth_rows(inputs)):
            return master, inputs, next(iter(cell.outputs))
    fail(f"no {kind} cell of {count} inputs in the Liberty views")


def leaf_supports(signatures, roots):
    """Leaves of the cone of every signature in the fan-in of roots, as bit sets."""
    supports = {}
    leaves = {}
    for number in sorted(fan_in(signatures, roots)):
        term = signatures.terms[number]
        if term[0] == "gate":
            bits = 0
            for group, children in term[3]:
                for child in children:
                    bits |= supports[child]
            supports[number] = bits
        elif term[0] == "const":
            supports[number] = 0
        else:
            supports[number] = 1 << leaves.setdefault(number, len(leaves))
    return supports


def logic_depth(signatures, roots):
    """Gate levels from the leaves to each signature in the fan-in of roots."""
    depth = {}
    for number in sorted(fan_in(signatures, roots)):
        term = signatures.terms[number]
        if term[0] == "gate":
            depth[number] = 1 + max(depth[child] for group, children in term[3] for child in children)
        else:
            depth[number] = 0
    return depth


def condition_cells(signatures, literals, literal_cost, reusable, inverse):
    """Cells that the inverse of a conjunction of literals takes, as the edit list builds it."""
    count = sum(literal_cost[number] for number, positive, bits in literals)
    free = 0
    needing_gate = 0
    for number, positive, bits in literals:
        term = signatures.terms[number]
        if term[0] == "pin":
            free += 1
            count += positive and term[2] == "QN" or not positive and term[2] == "Q"
        elif number in inverse and number not in reusable:
            free += positive
            needing_gate += not positive
        else:
            free += not positive
            needing_gate += positive
    if needing_gate:
        count += 1 + (needing_gate - 2) // 3 if needing_gate > 1 else 1
    inputs = free + (1 if needing_gate else 0)
    if inputs > 1:
        count += 1 + (inputs - 2) // 3
    return count


def rectify(signatures, members, literal_cost, supports, work, abc, iterations=60):
    """A shared function m with new = m ? c : old for every member, or None.

    Each member is the pair of signatures (old next state, new next state)
    of one register, and c is a constant of each. The function m is a
    conjunction of literals drawn from the nets that literal_cost prices.
    Patterns come from random simulation and from SAT, and every choice of
    m is proved with ABC: each difference of a member implies m, and m
    implies that every member takes its constant.
    """
    olds = [old for old, new in members]
    news = [new for old, new in members]
    support = 0
    for number in olds + news:
        support |= supports[number]
    pool = [number for number in sorted(literal_cost) if not supports[number] & ~support]
    nodes = fan_in(signatures, olds + news + pool)
    width = 256
    blocks = []
    values = dict.fromkeys(nodes, 0)

    def add_block(given):
        block = simulate(signatures, width, len(blocks) + 1, given, nodes)
        shift = len(blocks) * width
        for number, bits in block.items():
            values[number] |= bits << shift
        blocks.append(block)

    def around(pattern):
        # The pattern itself, then neighbours with one leaf in 16 or in 256 flipped
        generator = random.Random(len(blocks))
        mask = (1 << width) - 1
        given = {}
        for number, value in pattern.items():
            words = [generator.getrandbits(width) for _ in range(8)]
            near = words[0] & words[1] & words[2] & words[3]
            far = near & words[4] & words[5] & words[6] & words[7]
            flips = (near & ~((1 << (width // 2)) - 1)) | (far & ((1 << (width // 2)) - 1))
            given[number] = ((mask if value else 0) ^ flips) & ~1 | value
        return given

    def difference_lines(indices):
        lines = []
        for index in indices:
            lines += [f".names n{olds[index]} n{news[index]} d{index}", "10 1", "01 1"]
        lines.append(".names " + " ".join(f"d{index}" for index in indices) + " differs")
        for position in range(len(indices)):
            lines.append("-" * position + "1" + "-" * (len(indices) - position - 1) + " 1")
        return lines

    add_block(None)
    step = 0

    def query(roots, lines):
        nonlocal step
        step += 1
        return find_pattern(signatures, roots, lines, work / f"rectify_{step}.blif", abc)

    # the constant of each member, from a pattern in which it differs
    constants = [None] * len(members)
    while None in constants:
        unseen = [index for index, constant in enumerate(constants) if constant is None]
        pattern = query([olds[index] for index in unseen] + [news[index] for index in unseen],
                        difference_lines(unseen) + [".names differs goal", "1 1"])
        if not isinstance(pattern, dict):
            return None, "a member does not differ" if pattern is None else "SAT gave up on a difference"
        add_block(around(pattern))
        block = blocks[-1]
        for index in unseen:
            if (block[olds[index]] ^ block[news[index]]) & 1:
                constants[index] = block[news[index]] & 1
        if all(constants[index] is None for index in unseen):
            return None, "a pattern from SAT shows no difference in simulation"

    for _ in range(iterations):
        total = len(blocks) * width
        full = (1 << total) - 1
        differs = 0
        off = 0
        for index in range(len(members)):
            old, new = values[olds[index]], values[news[index]]
            differs |= old ^ new
            off |= new ^ (full if constants[index] else 0)
        if differs & off:
            return None, "no shared m: a pattern both needs m and forbids it"

        # greedy cover of the patterns that m must leave at 0
        candidates = []
        for number in pool:
            bits = values[number]
            for positive in (True, False):
                literal = bits if positive else bits ^ full
                if literal & differs == differs:
                    candidates.append((number, positive, literal))
        chosen = []
        remaining = off
        while remaining:
            if not candidates:
                return None, "no literal holds wherever a member differs"
            best = max(candidates, key=lambda item: ((remaining & ~item[2]).bit_count() / (1 + literal_cost[item[0]]),
                                                    -item[0]))
            if not remaining & ~best[2]:
                return None, "no conjunction of literals separates the patterns"
            chosen.append(best)
            remaining &= best[2]
        for item in reversed(list(chosen)):
            rest = [other for other in chosen if other is not item]
            covered = off
            for other in rest:
                covered &= other[2]
            if not covered:
                chosen = rest

        # proofs, or patterns for the next round
        conjunction = [".names " + " ".join(f"n{number}" for number, positive, literal in chosen) + " m",
                       "".join("1" if positive else "0" for number, positive, literal in chosen) + " 1"]
        if not chosen:
            conjunction = [".names m", "1"]
        everything = list(range(len(members)))
        roots = olds + news + [number for number, positive, literal in chosen]
        pattern = query(roots, difference_lines(everything) + conjunction + [".names differs m goal", "10 1"])
        if pattern is None:
            taken = []
            for index in everything:
                taken += [f".names n{news[index]} u{index}", ("0" if constants[index] else "1") + " 1"]
            taken.append(".names " + " ".join(f"u{index}" for index in everything) + " other")
            for position in everything:
                taken.append("-" * position + "1" + "-" * (len(members) - position - 1) + " 1")
            pattern = query(roots, taken + conjunction + [".names m other goal", "11 1"])
            if pattern is None:
                return (chosen, constants), f"{len(blocks)} pattern blocks"
        if not isinstance(pattern, dict):
            return None, "SAT gave up on a proof"
        add_block(around(pattern))
    return None, f"no proof after {iterations} rounds"


SCAN_PINS = {"SE", "SI"}


def sinks_of(netlist, signatures, nets):
    """Next-state points: inputs of state cells and output ports."""
    sinks = {}
    clocks = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is None or cell.is_logic():
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) != "input":
                continue
            base = pin.split("[")[0]
            if base in cell.clocks:
                clocks[(name, pin)] = clock_source(netlist, net)
                continue
            if base in SCAN_PINS and (master.startswith("SDF") or master.startswith("ICG")):
                continue
            sinks[("pin", name, pin)] = signatures.signature(nets, netlist, net)
    for port in netlist.outputs:
        sinks[("port", port)] = signatures.signature(nets, netlist, port)
    return sinks, clocks


def clock_source(netlist, net):
    """Clock source of a clock pin through buffers and inverters, with its sense."""
    inverted = False
    for _ in range(1000):
        net = netlist.resolve(net)
        if isinstance(net, tuple):
            return ("const", net[1], inverted)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net, inverted)
        if driver[0] == "port":
            return ("port", net, inverted)
        name, pin = driver
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        if not cell.is_logic() or len(cell.inputs) != 1:
            return ("pin", name, pin, inverted)
        source = next(iter(cell.inputs))
        function = cell.outputs[pin]
        if function not in (source, f"!{source}", f"(!{source})"):
            return ("pin", name, pin, inverted)
        inverted ^= function != source
        net = pins[source]
    fail(f"{netlist.path}: clock net {net} does not end")


# Edit list

def tcl_word(text):
    text = str(text)
    if text and re.fullmatch(r"[\w.:\-+/]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        fail(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(item) if not isinstance(item, (list, tuple)) else "{" + tcl_list(item) + "}"
                    for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", type=pathlib.Path, required=True, help="synthesised netlist of the database")
    parser.add_argument("--new", type=pathlib.Path, required=True, help="synthesised netlist of the changed RTL")
    parser.add_argument("--database-netlist", type=pathlib.Path,
                        help="netlist written from the database, whose nets cones may stop at")
    parser.add_argument("--liberty", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets, such as eco1")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_L")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_L")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="edit list to write (Tcl)")
    parser.add_argument("--work", type=pathlib.Path, help="folder for the miter (default: the edit list's)")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--no-rectify", dest="rectify", action="store_false",
                        help="copy every changed cone whole")
    args = parser.parse_args()
    started = time.monotonic()

    cells = read_liberty(args.liberty)
    for master in (args.tie_low, args.tie_high, args.inverter):
        if master not in cells:
            fail(f"no Liberty view of {master}")
    inverter_master = args.inverter
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    signatures = Signatures()
    old_nets = signatures.of_netlist(old)
    new_nets = signatures.of_netlist(new)

    old_sinks, old_clocks = sinks_of(old, signatures, old_nets)
    new_sinks, new_clocks = sinks_of(new, signatures, new_nets)
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        fail("the ports differ between the netlists; an ECO keeps the pins")

    # state cells that come and go
    old_state = {name for name in old.instances if old.is_state(name)}
    new_state = {name for name in new.instances if new.is_state(name)}
    added = sorted(new_state - old_state)
    removed = sorted(old_state - new_state)
    for name in added + removed:
        master = (new.instances.get(name) or old.instances[name])[0]
        if not (master.startswith("SDF") or master.startswith("DFF")):
            fail(f"{name} ({master}) is added or removed; only registers may be")
    for name in set(old_state) & set(new_state):
        if family(old.instances[name][0]) != family(new.instances[name][0]):
            fail(f"{name} changes from {old.instances[name][0]} to {new.instances[name][0]}")
    for key, source in new_clocks.items():
        if key in old_clocks and old_clocks[key] != source:
            fail(f"clock of {key[0]} changes from {old_clocks[key]} to {source}; the clock tree is frozen")
    for name in added:
        source = new_clocks.get((name, "CLK"))
        if source is None or source[0] not in ("port", "pin") or source[-1]:
            fail(f"new register {name} has no plain clock source ({source})")

    # Synthesis maps the whole level anew, so many cones differ in structure
    # only. Those that ABC proves equal to their old cone stay as they are.
    differing = sorted(key for key, number in new_sinks.items() if old_sinks.get(key) != number)
    pairs = [(old_sinks[key], new_sinks[key]) for key in differing if key in old_sinks]
    proved = prove_equal(signatures, pairs, args.work or args.out.parent, args.abc) if pairs else set()
    same = {key for index, key in enumerate(key for key in differing if key in old_sinks) if index in proved}
    changed = [key for key in differing if key not in same]
    print(f"eco_netlist: {len(differing)} sinks differ in structure, {len(same)} of them proved unchanged")

    # nets of the database that a cone may stop at
    reusable = {}
    inverse = {}
    if args.database_netlist:
        database = Netlist(args.database_netlist, cells)
        database_nets = signatures.of_netlist(database)
        for net, number in database_nets.items():
            driver = database.driver.get(net)
            if driver is None or driver[0] == "port" or net in database.aliases:
                continue
            master = database.instances[driver[0]][0]
            cell = cells[master]
            if not cell.is_logic():
                continue
            function = cell.outputs[driver[1]]
            if function in ("0", "1"):
                continue
            is_buffer = len(cell.inputs) == 1 and function == next(iter(cell.inputs))
            rank = (is_buffer, net)
            if number not in reusable or rank < reusable[number][0]:
                reusable[number] = (rank, net)
        reusable = {number: net for number, (rank, net) in reusable.items()}

        # Synthesis may also restructure logic around the change. A net of a
        # changed cone that random patterns show equal to a database net, or
        # to its inverse, is proved so with ABC, and the cone stops there too.
        cone_nets = fan_in(signatures, [new_sinks[key] for key in changed])
        width = 1024
        full = (1 << width) - 1
        values = simulate(signatures, width, 1)
        by_value = {}
        for number in sorted(reusable):
            matches = by_value.setdefault(values[number], [])
            if len(matches) < 8:
                matches.append(number)
        candidates = []
        for number in sorted(cone_nets):
            if number in reusable or signatures.terms[number][0] != "gate":
                continue
            # Nets that random patterns leave constant match too much to try.
            if values[number] in (0, full):
                continue
            candidates += [(number, match, False) for match in by_value.get(values[number], [])]
            candidates += [(number, match, True) for match in by_value.get(values[number] ^ full, [])]
        work = args.work or args.out.parent
        proved = prove_equal(signatures, candidates, work, args.abc) if candidates else set()

        # Pairs left unproved get a second sweep of their own at ten times
        # the effort, away from the rest of the miter.
        settled = {candidates[index][0] for index in proved}
        retry = [index for index, item in enumerate(candidates) if item[0] not in settled]
        if retry:
            again = prove_equal(signatures, [candidates[index] for index in retry], work, args.abc, 100000)
            proved |= {retry[index] for index in again}
        matched = set()
        for index in sorted(proved):
            number, database_number, inverted = candidates[index]
            if number in matched or (inverted and number in inverse):
                continue
            if inverted:
                inverse[number] = reusable[database_number]
            else:
                matched.add(number)
                reusable[number] = reusable[database_number]
                inverse.pop(number, None)
        print(f"eco_netlist: {len({item[0] for item in candidates})} cone nets match a database net or its inverse "
              f"in simulation, {len(matched)} proved equal and {len(set(inverse) - matched)} inverse")

    # rectification
    # The registers of one bus whose new next state is their database next
    # state forced to a constant under one shared condition get a gate at
    # each D pin and one copy of the condition, where that is smaller than
    # their cones. A bus that has no such condition tries its bits alone.
    plans = []
    plan_of = {}
    if args.database_netlist and args.rectify:
        new_net_of = {}
        for net, number in new_nets.items():
            if new.driver.get(net, ("port",))[0] != "port":
                new_net_of.setdefault(number, net)

        def copy_cost(roots, limit=None):
            seen = set()
            stack = list(roots)
            count = 0
            while stack:
                number = stack.pop()
                if number in seen:
                    continue
                seen.add(number)
                term = signatures.terms[number]
                if term[0] != "gate" or number in reusable:
                    continue
                count += 1
                if limit is not None and count > limit:
                    return None
                if number not in inverse:
                    stack.extend(child for group, children in term[3] for child in children)
            return count

        by_bus = {}
        for key in changed:
            if key[0] != "pin" or key[1] in added:
                continue
            database_net = database.instances.get(key[1], (None, {}))[1].get(key[2])
            if database_net is None or isinstance(database.resolve(database_net), tuple):
                continue
            old_number = signatures.signature(database_nets, database, database_net)
            bus = re.sub(r"\\\[\d+\\\]", "", key[1]) + "/" + key[2]
            by_bus.setdefault(bus, []).append((key, old_number, database.resolve(database_net)))

        # Literals are the nets of the changed cones and every net of the
        # database, priced by the cells that using them takes.
        literal_cost = {}
        roots = [number for members in by_bus.values() for key, old_number, net in members
                 for number in (old_number, new_sinks[key])]
        for number in fan_in(signatures, roots) | set(reusable) | set(inverse):
            term = signatures.terms[number]
            if term[0] == "pin" and term[1] in database.instances or term[0] == "port":
                literal_cost[number] = 0
            elif term[0] == "gate" and number in reusable:
                literal_cost[number] = 0
            elif term[0] == "gate" and number in inverse:
                literal_cost[number] = 1
            elif term[0] == "gate" and number in new_net_of:
                cost = copy_cost([number], 16)
                if cost is not None:
                    literal_cost[number] = cost

        supports = leaf_supports(signatures, set(literal_cost) | set(roots))
        for bus, members in sorted(by_bus.items()):
            attempts = [members]
            while attempts:
                group = attempts.pop(0)
                copied = copy_cost([new_sinks[key] for key, old_number, net in group])
                if copied <= len(group):
                    continue
                result, note = rectify(signatures, [(old_number, new_sinks[key]) for key, old_number, net in group],
                                       literal_cost, supports, (args.work or args.out.parent) / "rectify", args.abc)
                label = bus if len(group) > 1 else group[0][0][1]
                if result is None:
                    print(f"eco_netlist: {label}: no rectification ({note})")
                    if len(group) > 1:
                        attempts += [[member] for member in group]
                    continue
                chosen, constants = result
                cost = condition_cells(signatures, chosen, literal_cost, reusable, inverse) + len(group) + \
                    (1 if any(constants) else 0)
                names = []
                for number, positive, bits in chosen:
                    term = signatures.terms[number]
                    if term[0] == "pin":
                        name = f"{term[1]}/{term[2]}"
                    elif term[0] == "port":
                        name = term[1]
                    elif number in reusable:
                        name = reusable[number]
                    elif number in inverse:
                        name, positive = inverse[number], not positive
                    else:
                        name = f"{new_net_of[number]} (copied)"
                    names.append(name if positive else f"!{name}")
                print(f"eco_netlist: {label}: {len(group)} registers take m ? c : old with m = {' & '.join(names)}, "
                      f"about {cost} cells against {copied} for their cones")
                if cost >= copied:
                    continue
                plans.append({"label": label, "literals": chosen, "members": len(group)})
                for (key, old_number, net), constant_value in zip(group, constants):
                    plan_of[key] = (len(plans) - 1, net, constant_value)

    # cones
    used_masters = {master for master, pins in new.instances.values()}
    cell_lines = []
    created = {}
    net_names = {}
    tie_nets = {}
    inverters = {}
    cone_sizes = []
    anchors = {name: set() for name in added}
    sink_roots = []

    def new_net(net):
        if net not in net_names:
            net_names[net] = f"{args.prefix}_n{len(net_names)}"
        return net_names[net]

    def reference(net, walk):
        """Database reference of a net of the new netlist, copying its cone."""
        net = new.resolve(net)
        if isinstance(net, tuple):
            return constant(net[1], walk)
        driver = new.driver.get(net)
        if driver is None:
            fail(f"{args.new}: net {net} has no driver")
        if driver[0] == "port":
            walk["leaves"].add(("port", net))
            return ["port", net]
        name, pin = driver
        master, pins = new.instances[name]
        cell = cells[master]
        if not cell.is_logic():
            walk["leaves"].add(("inst", name))
            return ["pin", name, pin]
        function = cell.outputs[pin]
        if function in ("0", "1"):
            return constant(int(function), walk)
        if new_nets[net] in reusable:
            walk["reused"] += 1
            return ["net", reusable[new_nets[net]]]
        if new_nets[net] in inverse:
            walk["reused"] += 1
            return inverted(inverse[new_nets[net]], walk)
        if len(cell.inputs) == 1 and function == next(iter(cell.inputs)):
            return reference(pins[function], walk)
        if name not in created:
            created[name] = None
            connections = []
            for input_pin in sorted(cell.inputs):
                if input_pin in pins:
                    connections.append([input_pin, reference(pins[input_pin], walk)])
            outputs = [[output_pin, ["new", new_net(pins[output_pin])]]
                       for output_pin in sorted(cell.outputs) if output_pin in pins]
            instance = f"{args.prefix}_{len(cell_lines)}"
            created[name] = instance
            cell_lines.append([instance, master, connections + outputs])
            walk["cells"] += 1
        return ["new", new_net(net)]

    def inverted(database_net, walk):
        """An inverter on a database net, one for each net."""
        if database_net not in inverters:
            master = inverter_master
            instance = f"{args.prefix}_{len(cell_lines)}"
            output = new_net(("inverse", database_net))
            cell_lines.append([instance, master, [[next(iter(cells[master].inputs)), ["net", database_net]],
                                                  [next(iter(cells[master].outputs)), ["new", output]]]])
            inverters[database_net] = output
            walk["cells"] += 1
        return ["new", inverters[database_net]]

    def constant(value, walk):
        if value not in tie_nets:
            master = args.tie_high if value else args.tie_low
            pin = next(iter(cells[master].outputs))
            instance = f"{args.prefix}_tie{value}"
            tie_nets[value] = f"{args.prefix}_const{value}"
            cell_lines.append([instance, master, [[pin, ["new", tie_nets[value]]]]])
            walk["cells"] += 1
        return ["new", tie_nets[value]]

    def gate(kind, references, walk):
        """A new gate of one of the kinds in GATE_FUNCTIONS on the given references."""
        master, inputs, output = gate_master(cells, used_masters, kind, len(references))
        instance = f"{args.prefix}_{len(cell_lines)}"
        net = new_net(("gate", instance))
        cell_lines.append([instance, master, [[pin, reference_item] for pin, reference_item in zip(inputs, references)]
                           + [[output, ["new", net]]]])
        walk["cells"] += 1
        return ["new", net]

    def literal_reference(number, positive, walk):
        """Reference of a literal, or None where its inverse is not at hand without a gate."""
        term = signatures.terms[number]
        if term[0] == "pin":
            if positive:
                return ["pin", term[1], term[2]]
            return ["pin", term[1], {"Q": "QN", "QN": "Q"}[term[2]]] if term[2] in ("Q", "QN") else None
        if term[0] == "port":
            return ["port", term[1]] if positive else None
        if number in reusable:
            return ["net", reusable[number]] if positive else None
        if number in inverse:
            return None if positive else ["net", inverse[number]]
        return reference(new_net_of[number], walk) if positive else None

    def wide(kind, references, walk):
        """A gate of kind over any count of references, as a tree of gates of at most four inputs."""
        if len(references) == 1:
            return references[0]
        while len(references) > 4:
            # the first references are merged first, so the last stay near the output
            chunks = [references[start:start + 4] for start in range(0, len(references) - 3, 4)]
            chunks += [[reference_item] for reference_item in references[4 * len(chunks):]]
            base = {"OR": "OR", "NOR": "OR", "AND": "AND", "NAND": "AND"}[kind]
            references = [gate(base, chunk, walk) if len(chunk) > 1 else chunk[0] for chunk in chunks]
        return gate(kind, references, walk)

    # Each plan's condition m is the AND of its literals, and its inverse
    # m_bar drives the gates of members forced to 0. m_bar is the OR of the
    # inverted literals, where those with no inverse at hand share one NAND.
    # The deepest literals go last, next to the output, since they are
    # likely to arrive last.
    for plan in plans:
        walk = {"cells": 0, "reused": 0, "leaves": set()}
        depth = logic_depth(signatures, [number for number, positive, bits in plan["literals"]])
        inverted_literals = []
        needing_gate = []
        for number, positive, bits in sorted(plan["literals"], key=lambda item: (depth[item[0]], item[0])):
            negation = literal_reference(number, not positive, walk)
            if negation is not None:
                inverted_literals.append((depth[number], negation))
            else:
                needing_gate.append((depth[number], literal_reference(number, positive, walk)))
        if len(needing_gate) == 1:
            inverted_literals.append((needing_gate[0][0], gate("INV", [needing_gate[0][1]], walk)))
        elif needing_gate:
            inverted_literals.append((needing_gate[-1][0], wide("NAND", [item[1] for item in needing_gate], walk)))
        inverted_literals.sort(key=lambda item: item[0])
        if not inverted_literals:
            plan["m_bar"] = constant(0, walk)
        else:
            plan["m_bar"] = wide("OR", [item[1] for item in inverted_literals], walk)
        plan["m"] = None
        plan["walk"] = walk

    # Recursion depth follows logic depth; a ripple path can be long.
    sys.setrecursionlimit(max(10000, 4 * len(new.instances)))
    for key in changed:
        walk = {"cells": 0, "reused": 0, "leaves": set()}
        if key in plan_of:
            index, database_net, constant_value = plan_of[key]
            plan = plans[index]
            if constant_value and plan["m"] is None:
                plan["m"] = gate("INV", [plan["m_bar"]], plan["walk"])
            if constant_value:
                root = gate("OR", [["net", database_net], plan["m"]], walk)
            else:
                root = gate("AND", [["net", database_net], plan["m_bar"]], walk)
            walk["cells"] += plan["walk"]["cells"]
            walk["reused"] += plan["walk"]["reused"] + 1
            plan["walk"] = {"cells": 0, "reused": 0, "leaves": set()}
        elif key[0] == "pin":
            pins = new.instances[key[1]][1]
            root = reference(pins[key[2]], walk) if key[2] in pins else constant(0, walk)
        else:
            root = reference(key[1], walk)
        sink_roots.append([list(key), root])
        cone_sizes.append((key, walk["cells"], walk["reused"]))
        for leaf in walk["leaves"]:
            if leaf[0] == "inst" and leaf[1] in anchors:
                anchors[leaf[1]].add(key[1] if key[0] == "pin" else f"port:{key[1]}")
        if key[0] == "pin" and key[1] in anchors:
            for kind, name in walk["leaves"]:
                anchors[key[1]].add(name if kind == "inst" else f"port:{name}")

    registers = []
    for name in added:
        master, pins = new.instances[name]
        source = new_clocks[(name, "CLK")]
        clock = ["port", source[1]] if source[0] == "port" else ["pin", source[1], source[2]]
        outputs = [pin for pin in cells[master].outputs if pin in pins]
        registers.append([name, master, clock, sorted(anchors[name] - {name}), outputs])

    # edit list
    lines = [f"# ECO edit list {args.prefix}, written by flow/eco_netlist.py",
             f"# old {args.old}",
             f"# new {args.new}",
             f"set eco_prefix {tcl_word(args.prefix)}",
             "set eco_new_registers {"]
    lines += [f"  {{{tcl_list(item)}}}" for item in registers]
    lines += ["}", f"set eco_removed_registers {{{tcl_list(removed)}}}", "set eco_cells {"]
    lines += [f"  {{{tcl_list(item)}}}" for item in cell_lines]
    lines += ["}", "set eco_sinks {"]
    lines += [f"  {{{tcl_list(item)}}}" for item in sink_roots]
    lines += ["}", "set eco_cones {"]
    lines += [f"  {{{tcl_list([list(key), size, reused])}}}" for key, size, reused in cone_sizes]
    lines += ["}"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")

    elapsed = time.monotonic() - started
    changed_registers = sorted({key[1] for key in changed if key[0] == "pin" and key[1] not in added})
    print(f"eco_netlist: {len(old_sinks)} sinks old, {len(new_sinks)} new, {len(changed)} changed")
    print(f"eco_netlist: registers changed {len(changed_registers)}, added {len(added)}, removed {len(removed)}")
    for key, size, reused in cone_sizes:
        label = f"{key[1]}/{key[2]}" if key[0] == "pin" else f"port {key[1]}"
        print(f"  cone {label}: {size} cells, {reused} stops at database nets")
    print(f"eco_netlist: {len(cell_lines)} cells in the edit list, {len(net_names)} new nets, "
          f"{len(reusable)} database signatures, {elapsed:.1f} s")


if __name__ == "__main__":
    main()
