# Gate-level netlists, their functions and the equivalence of their nets

import glob
import os
import re
import subprocess
import tempfile


# Liberty

class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.buses = {}
        self.sequential = False

    def direction(self, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        if pin in self.outputs or (base in self.buses and self.buses[base] == "output"):
            return "output"
        if pin in self.inputs or (base in self.buses and self.buses[base] == "input"):
            return "input"
        return None

    @property
    def combinational(self):
        return not self.sequential and len(self.outputs) == 1 and all(self.outputs.values())


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as fh:
            for line in fh:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell is None:
                    cell = cells.setdefault(match.group(1), CellType(match.group(1)))
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if match and pin is None:
                        pin = {"name": match.group(2), "bus": match.group(1) == "bus"}
                        pin_depth = depth
                    elif re.match(r'(ff|latch|statetable)\s*\(', text) or text.startswith("clock_gating_integrated_cell"):
                        cell.sequential = True
                    elif pin is not None:
                        match = re.match(r'(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;', text)
                        if match:
                            pin[match.group(1)] = match.group(2).strip()
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["bus"]:
                        cell.buses[pin["name"]] = pin.get("direction")
                    elif pin.get("direction") == "input" and pin["name"] not in cell.inputs:
                        cell.inputs.append(pin["name"])
                        if pin.get("clock") == "true":
                            cell.clocks.add(pin["name"])
                    elif pin.get("direction") == "output":
                        cell.outputs[pin["name"]] = pin.get("function", "")
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def kit_liberty(kit_dir):
    paths = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_SS_nldm_*.lib")))
    paths += sorted(glob.glob(os.path.join(kit_dir, "fakeram_*.lib")))
    if not paths:
        raise RuntimeError(f"no Liberty files in {kit_dir}")
    return read_liberty(paths)


# Liberty function strings, parsed to a small tree once per cell

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def or_expr():
        node = and_expr()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_expr())
        return node

    def and_expr():
        node = xor_expr()
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is None or peek() in ("+", "|", ")", "^"):
                return node
            node = ("and", node, xor_expr())

    def xor_expr():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = or_expr()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = or_expr()
    if position[0] != len(tokens):
        raise ValueError(f"cannot parse function '{text}'")
    return tree


# Netlists

class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}

    def __repr__(self):
        return f"{self.cell} {self.name}"


class Netlist:
    def __init__(self, library):
        self.library = library
        self.instances = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = {}

    def add_instance(self, name, cell, pins):
        inst = Instance(name, cell)
        inst.pins = dict(pins)
        self.instances[name] = inst
        return inst

    def cell_type(self, inst):
        return self.library.get(inst.cell)

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, net in self.inputs.items():
            self.driver[net] = ("port", name)
        for name, net in self.outputs.items():
            self.loads.setdefault(net, []).append(("port", name))
        for inst in self.instances.values():
            cell = self.cell_type(inst)
            if cell is None:
                raise RuntimeError(f"no Liberty view of {inst.cell} ({inst.name})")
            for pin, net in inst.pins.items():
                if net is None:
                    continue
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise RuntimeError(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((inst, pin))
                else:
                    raise RuntimeError(f"{inst.cell} has no pin {pin} ({inst.name})")


# Names without Verilog or odb escapes
def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").strip()


# Yosys structural Verilog

def read_verilog(path, library):
    with open(path) as fh:
        text = fh.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise RuntimeError(f"{path}: expected one flat module, found {len(modules)}")
    body = modules[0]
    netlist = Netlist(library)

    # The first statement is the module's name and port list.
    statements = split_statements(body)[1:]
    ranges = {}
    directions = {}
    for statement in statements:
        match = re.match(r"(input|output|wire|inout)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.+)$", statement, flags=re.S)
        if not match:
            continue
        kind = match.group(1)
        for name in re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", match.group(5)):
            name = plain_name(name)
            if match.group(2):
                ranges[name] = (int(match.group(3)), int(match.group(4)))
            if kind in ("input", "output"):
                directions[name] = kind
            elif kind == "inout":
                raise RuntimeError(f"{path}: inout port {name} is not supported")

    def bits(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise RuntimeError(f"{path}: cannot read '{expression[:60]}'")
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(bits(part))
            return result
        match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
        if match:
            width = int(match.group(1))
            digits = match.group(3)
            value = int(digits, 2 if match.group(2) == "b" else 16) if not re.search("[xXzZ]", digits) else 0
            return [f"1'b{value >> index & 1}" for index in reversed(range(width))]
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[\s*(\d+)\s*(:\s*(\d+)\s*)?\])?", expression)
        if not match:
            raise RuntimeError(f"{path}: cannot read '{expression[:60]}'")
        name = plain_name(match.group(1))
        if match.group(2):
            high = int(match.group(3))
            low = int(match.group(5)) if match.group(5) else high
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    aliases = {}
    for statement in statements:
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if match:
            left = bits(match.group(1))
            right = bits(match.group(2))
            if len(left) != len(right):
                raise RuntimeError(f"{path}: widths differ in '{statement[:60]}'")
            for target, source in zip(left, right):
                aliases[target] = source
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", statement, flags=re.S)
        if re.match(r"(input|output|wire)\b", statement):
            continue
        if not match:
            raise RuntimeError(f"{path}: statement not parsed: '{statement[:80]}'")
        cell_name = match.group(1)
        cell = library.get(cell_name)
        if cell is None:
            raise RuntimeError(f"{path}: no Liberty view of cell {cell_name}")
        pins = {}
        for connection in split_top(match.group(3)):
            pin_match = re.fullmatch(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)", connection.strip(), flags=re.S)
            if not pin_match:
                raise RuntimeError(f"{path}: cannot read connection '{connection[:60]}'")
            pin = pin_match.group(1)
            expression = pin_match.group(2).strip()
            if not expression:
                continue
            nets = bits(expression)
            if len(nets) == 1 and pin not in cell.buses:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        netlist.add_instance(plain_name(match.group(2)), cell_name, pins)

    # Aliases resolve to their source net, constants to tie nets of their own
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for inst in netlist.instances.values():
        for pin, net in inst.pins.items():
            inst.pins[pin] = resolve(net)
    for name, kind in directions.items():
        port_bits = bits(name)
        for bit in port_bits:
            if kind == "input":
                netlist.inputs[bit] = bit
            else:
                netlist.outputs[bit] = resolve(bit)
    netlist.index()
    return netlist


def split_statements(body):
    statements = []
    current = []
    depth = 0
    for char in body:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == ";" and depth == 0:
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    return [statement for statement in statements if statement]


def split_top(text):
    parts = []
    current = []
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return [part.strip() for part in parts]


# A database block, read through the odb API

def read_block(block, library):
    netlist = Netlist(library)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() != "SIGNAL":
            continue
        name = plain_name(bterm.getName())
        if bterm.getIoType() == "INPUT":
            netlist.inputs[name] = plain_name(net.getName())
        elif bterm.getIoType() == "OUTPUT":
            netlist.outputs[name] = plain_name(net.getName())
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL":
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = plain_name(net.getName()) if net is not None else None
        if not any(net is not None for net in pins.values()):
            continue
        netlist.add_instance(plain_name(inst.getName()), master.getName(), pins)
    netlist.index()
    return netlist


# Free variables and compared points, keyed alike in both netlists

# Yosys appends the flop's kind to a register's name, and an enable or reset that the revision
# adds changes it, so registers are matched without it.
def register_name(name):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name)


def sources_and_endpoints(netlist, inserted_ports):
    sources = {}
    endpoints = {}
    keys = set()
    for name, net in netlist.inputs.items():
        sources[net] = "port:" + name
    for name, net in netlist.outputs.items():
        if not any(re.fullmatch(pattern, name) for pattern in inserted_ports):
            endpoints["port:" + name] = net
    for inst in netlist.instances.values():
        cell = netlist.cell_type(inst)
        if cell.combinational:
            continue
        if not cell.sequential and len(cell.outputs) > 1 and all(cell.outputs.values()):
            raise RuntimeError(f"{inst.cell} ({inst.name}) has several outputs, which the matcher does not take")
        name = register_name(inst.name) if cell.sequential else inst.name
        for pin, net in inst.pins.items():
            if net is None:
                continue
            key = f"box:{name}/{pin}"
            if cell.direction(pin) == "output":
                if key in keys:
                    raise RuntimeError(f"two registers are named {name}")
                keys.add(key)
                sources[net] = key
            elif pin in cell.clocks or is_scan_pin(inst.cell, pin):
                continue
            else:
                endpoints[key] = net
    return sources, endpoints


def is_scan_pin(cell_name, pin):
    return cell_name.startswith("SDF") and pin in ("SI", "SE")


# And-inverter graphs

class Aig:
    def __init__(self):
        self.inputs = {}
        self.input_order = []
        self.ands = []
        self.strash = {}

    def input(self, key):
        if key not in self.inputs:
            literal = self.new_variable()
            self.inputs[key] = literal
            self.input_order.append(literal)
        return self.inputs[key]

    def new_variable(self):
        self.ands.append(None)
        return 2 * len(self.ands)

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        if a ^ b == 1:
            return 0
        key = (a, b)
        if key not in self.strash:
            literal = self.new_variable()
            self.ands[literal // 2 - 1] = key
            self.strash[key] = literal
        return self.strash[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def build(self, tree, values):
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], values) ^ 1
        left = self.build(tree[1], values)
        right = self.build(tree[2], values)
        if kind == "and":
            return self.conj(left, right)
        if kind == "or":
            return self.disj(left, right)
        return self.xor(left, right)

    def write(self, path, outputs, prune=False):
        # Inputs first, then the gates in creation order, as AIGER wants
        order = {}
        for literal in self.input_order:
            order[literal // 2] = len(order) + 1
        if prune:
            needed = set()
            stack = [literal // 2 for literal in outputs]
            while stack:
                variable = stack.pop()
                if variable in needed or variable == 0:
                    continue
                needed.add(variable)
                pair = self.ands[variable - 1]
                if pair is not None:
                    stack.extend((pair[0] // 2, pair[1] // 2))
            gates = sorted(variable for variable in needed if self.ands[variable - 1] is not None)
        else:
            gates = [index + 1 for index, pair in enumerate(self.ands) if pair is not None]
        for variable in gates:
            order[variable] = len(order) + 1

        def renumber(literal):
            return 0 if literal < 2 else 2 * order[literal // 2] + (literal & 1)

        with open(path, "wb") as fh:
            fh.write(f"aig {len(order)} {len(self.input_order)} 0 {len(outputs)} {len(gates)}\n".encode())
            for literal in outputs:
                fh.write(f"{renumber(literal)}\n".encode())
            encoded = bytearray()
            for variable in gates:
                a, b = self.ands[variable - 1]
                high, low = renumber(b), renumber(a)
                if high < low:
                    high, low = low, high
                for delta in (2 * order[variable] - high, high - low):
                    while delta >= 0x80:
                        encoded.append(delta & 0x7F | 0x80)
                        delta >>= 7
                    encoded.append(delta)
            fh.write(bytes(encoded))


class Logic:
    def __init__(self, netlist, aig, sources, tag, overrides=None):
        self.netlist = netlist
        self.aig = aig
        self.sources = sources
        self.tag = tag
        self.literals = dict(overrides or {})
        self.trees = {}

    def tree(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(cell.outputs[pin])
        return self.trees[key]

    def literal(self, net):
        if net in self.literals:
            return self.literals[net]
        stack = [(net, False)]
        on_path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.literals:
                continue
            if current in ("1'b0", "1'b1"):
                self.literals[current] = int(current[-1])
                continue
            if current in self.sources:
                self.literals[current] = self.aig.input(self.sources[current])
                continue
            source = self.netlist.driver.get(current)
            if source is None or source[0] == "port":
                self.literals[current] = self.aig.input(f"undriven:{self.tag}:{current}")
                continue
            inst, pin = source
            cell = self.netlist.cell_type(inst)
            if not expanded:
                if current in on_path:
                    raise RuntimeError(f"combinational loop through {inst.name}")
                on_path.add(current)
                stack.append((current, True))
                for name in cell.inputs:
                    input_net = inst.pins.get(name)
                    if input_net is not None and input_net not in self.literals:
                        if input_net in on_path:
                            raise RuntimeError(f"combinational loop through {inst.name}")
                        stack.append((input_net, False))
                continue
            values = {}
            for name in cell.inputs:
                input_net = inst.pins.get(name)
                values[name] = self.literals[input_net] if input_net is not None else \
                    self.aig.input(f"open:{self.tag}:{inst.name}/{name}")
            self.literals[current] = self.aig.build(self.tree(cell, pin), values)
            on_path.discard(current)
        return self.literals[net]


# SAT sweeping by ABC, which gives each output its representative literal
def equivalence_classes(aig, outputs, work_dir, conflicts=2000, abc="yosys-abc"):
    with tempfile.TemporaryDirectory(dir=work_dir) as scratch:
        source = os.path.join(scratch, "miter.aig")
        result = os.path.join(scratch, "swept.aig")
        aig.write(source, outputs)
        command = f"&r {source}; &fraig -C {conflicts}; &w {result}"
        run = subprocess.run([abc, "-c", command], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            raise RuntimeError(f"ABC failed: {run.stdout[-2000:]} {run.stderr[-2000:]}")
        with open(result, "rb") as fh:
            header = fh.readline().split()
            if header[0] != b"aig":
                raise RuntimeError("ABC wrote no binary AIGER")
            latches = int(header[3])
            count = int(header[4])
            for _ in range(latches):
                fh.readline()
            swept = [int(fh.readline()) for _ in range(count)]
        if len(swept) != len(outputs):
            raise RuntimeError(f"ABC returned {len(swept)} outputs for {len(outputs)}")
        return swept


# Input values that set each output to 1, by ABC's SAT solver
def counterexamples(aig, outputs, work_dir, conflicts=200000, abc="yosys-abc"):
    keys = {literal: key for key, literal in aig.inputs.items()}
    names = [keys[literal] for literal in aig.input_order]
    results = []
    with tempfile.TemporaryDirectory(dir=work_dir) as scratch:
        source = os.path.join(scratch, "miter.aig")
        aig.write(source, outputs, prune=True)
        commands = []
        for index in range(len(outputs)):
            commands.append(f"read {source}; cone -O {index} -a; dsat -C {conflicts}; "
                            f"write_cex {os.path.join(scratch, f'cex{index}.txt')}")
        run = subprocess.run([abc, "-c", "; ".join(commands)], capture_output=True, text=True)
        if run.returncode != 0:
            raise RuntimeError(f"ABC failed: {run.stdout[-2000:]} {run.stderr[-2000:]}")
        for index in range(len(outputs)):
            path = os.path.join(scratch, f"cex{index}.txt")
            if not os.path.exists(path):
                results.append(None)
                continue
            with open(path) as fh:
                bits = re.match(r"[01]*", fh.readline().strip()).group(0)
            if len(bits) != len(names):
                raise RuntimeError(f"unreadable counter-example from ABC: {bits[:40]}")
            results.append({name: int(bit) for name, bit in zip(names, bits)})
    return results


# Bit-parallel simulation

def python_expression(tree, arguments):
    kind = tree[0]
    if kind == "pin":
        return arguments[tree[1]]
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {python_expression(tree[1], arguments)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1], arguments)} {operator} {python_expression(tree[2], arguments)})"


def source_pattern(key, width):
    import random
    return random.Random(key).getrandbits(width)


class Simulator:
    def __init__(self, netlist, sources, width=2048, tag="sim", patterns=()):
        self.netlist = netlist
        self.sources = sources
        self.random_width = width
        self.patterns = list(patterns)
        self.width = width + len(self.patterns)
        self.mask = (1 << self.width) - 1
        self.tag = tag
        self.functions = {}
        self.order = []
        self.position = {}
        self.sort()

    def function(self, cell):
        if cell.name not in self.functions:
            pin = next(iter(cell.outputs))
            arguments = {name: f"x{index}" for index, name in enumerate(cell.inputs)}
            body = python_expression(parse_function(cell.outputs[pin]), arguments)
            self.functions[cell.name] = (pin, eval(f"lambda mask, {', '.join(list(arguments.values()) + ['_'])}: {body}"))
        return self.functions[cell.name]

    def sort(self):
        netlist = self.netlist
        waiting = {}
        ready = []
        for inst in netlist.instances.values():
            cell = netlist.cell_type(inst)
            if not cell.combinational:
                continue
            count = 0
            for name in cell.inputs:
                net = inst.pins.get(name)
                if net is None or net in self.sources:
                    continue
                source = netlist.driver.get(net)
                if source is not None and source[0] != "port" and netlist.cell_type(source[0]).combinational:
                    count += 1
            waiting[inst.name] = count
            if count == 0:
                ready.append(inst)
        order = []
        while ready:
            inst = ready.pop()
            order.append(inst)
            cell = netlist.cell_type(inst)
            output = inst.pins.get(next(iter(cell.outputs)))
            if output is None or output in self.sources:
                continue
            for load, pin in netlist.loads.get(output, []):
                if load == "port" or load.name not in waiting:
                    continue
                waiting[load.name] -= 1
                if waiting[load.name] == 0:
                    ready.append(load)
        if len(order) != len(waiting):
            stuck = [name for name, count in waiting.items() if count > 0][:5]
            raise RuntimeError(f"combinational loop through {', '.join(stuck)}")
        self.order = order
        self.position = {inst.name: index for index, inst in enumerate(order)}

    def pattern(self, key):
        value = source_pattern(key, self.random_width)
        for index, pattern in enumerate(self.patterns):
            if pattern.get(key):
                value |= 1 << (self.random_width + index)
        return value

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return self.mask if net == "1'b1" else 0
        if net in self.sources:
            return self.pattern(self.sources[net])
        return self.pattern(f"undriven:{self.tag}:{net}")

    def evaluate(self, inst, values):
        cell = self.netlist.cell_type(inst)
        pin, function = self.function(cell)
        arguments = []
        for name in cell.inputs:
            net = inst.pins.get(name)
            if net is None:
                arguments.append(self.pattern(f"open:{self.tag}:{inst.name}/{name}"))
            elif net in values:
                arguments.append(values[net])
            else:
                values[net] = self.leaf(net)
                arguments.append(values[net])
        arguments.append(None)
        return inst.pins.get(pin), function(self.mask, *arguments)

    def run(self):
        values = {}
        for net in self.sources:
            values[net] = self.leaf(net)
        for inst in self.order:
            output, value = self.evaluate(inst, values)
            if output is not None:
                values[output] = value
        return values

    def value(self, values, net):
        if net not in values:
            values[net] = self.leaf(net)
        return values[net]

    # Gates after some input pins, in evaluation order, and their nets
    def fanout(self, pins):
        found = {}
        stack = [self.netlist.instances[name] for name, pin in pins
                 if name != "port" and name in self.netlist.instances]
        seen = set()
        while stack:
            inst = stack.pop()
            if inst.name not in self.position or inst.name in found:
                continue
            found[inst.name] = inst
            cell = self.netlist.cell_type(inst)
            output = inst.pins.get(next(iter(cell.outputs)))
            if output is None or output in self.sources or output in seen:
                continue
            seen.add(output)
            for load, pin in self.netlist.loads.get(output, []):
                if load != "port":
                    stack.append(load)
        return sorted(found.values(), key=lambda inst: self.position[inst.name]), seen

    # The cone again, with some input pins forced
    def rerun(self, values, cone, pins, forced):
        changed = {}
        for inst in cone:
            cell = self.netlist.cell_type(inst)
            pin, function = self.function(cell)
            arguments = []
            for name in cell.inputs:
                input_net = inst.pins.get(name)
                if (inst.name, name) in pins:
                    arguments.append(forced)
                elif input_net in changed:
                    arguments.append(changed[input_net])
                elif input_net is None:
                    arguments.append(self.pattern(f"open:{self.tag}:{inst.name}/{name}"))
                else:
                    arguments.append(self.value(values, input_net))
            arguments.append(None)
            output = inst.pins.get(pin)
            if output is not None:
                changed[output] = function(self.mask, *arguments)
        return changed
