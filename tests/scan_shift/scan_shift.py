#!/usr/bin/env python3
"""Scan shift check: testbench and stimulus before the simulation, verdict after it."""
import argparse
import json
import os
import random
import re
import sys

CHAIN_LIMIT = 400
LANES = 8
LANE_CHAINS = 12
# Cycles of matching output needed after the delay, so a chance match is out of the question
WINDOW = 64
SEED = 20251222

SCAN_FLOP = re.compile(r"^SDFH")
FOLLOWED = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


# Netlist reading

def split_statements(text):
    """Statements of a structural netlist, with comments removed and escaped names kept whole."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = []
    start = 0
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\\":
            while position < length and not text[position].isspace():
                position += 1
            continue
        if char == ";":
            statements.append(text[start:position].strip())
            start = position + 1
        position += 1
    tail = text[start:].strip()
    if tail:
        statements.append(tail)
    return statements


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def expand(expression, widths):
    """Bits of a connection expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unparsed concatenation {expression[:80]}")
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", expression)
    if constant:
        return [f"1'b{bit.lower()}" for bit in constant.group(2).rjust(int(constant.group(1)), "0")]
    if expression.startswith("\\"):
        return [net_name(expression)]
    ranged = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]", expression)
    if ranged:
        name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    single = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(\[\d+\])?", expression)
    if single:
        name = single.group(1)
        if single.group(2) is None and name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name + (single.group(2) or "").replace(" ", "")]
    raise CheckError(f"unparsed connection {expression[:80]}")


def split_top_level(text):
    parts, depth, start, position = [], 0, 0, 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
        position += 1
    parts.append(text[start:])
    return [part for part in (part.strip() for part in parts) if part]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, (high, low) or None)
        self.widths = {}
        self.instances = []      # (cell, name, {pin: [bits]})
        self.aliases = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            statements = split_statements(handle.read())
        module = None
        for statement in statements:
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                module = None
                if not statement:
                    continue
            head = re.match(r"module\s+([A-Za-z_][A-Za-z0-9_]*)", statement)
            if head:
                module = Module(head.group(1))
                if module.name in modules:
                    raise CheckError(f"module {module.name} is defined twice")
                modules[module.name] = module
                continue
            if module is None:
                raise CheckError(f"{path}: statement outside a module: {statement[:80]}")
            declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                for name in split_top_level(declaration.group(5)):
                    name = net_name(name)
                    if width:
                        module.widths[name] = width
                    if kind != "wire":
                        module.ports.append((name, kind, width))
                continue
            alias = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if alias:
                left, right = expand(alias.group(1), module.widths), expand(alias.group(2), module.widths)
                if len(left) != len(right):
                    raise CheckError(f"assign with unequal widths: {statement[:80]}")
                module.aliases.extend(zip(left, right))
                continue
            instance = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)", statement, re.S)
            if instance:
                pins = {}
                for connection in split_top_level(instance.group(3)):
                    pin = re.fullmatch(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)", connection, re.S)
                    if not pin:
                        raise CheckError(f"unparsed pin connection {connection[:80]}")
                    pins[pin.group(1)] = expand(pin.group(2), module.widths)
                module.instances.append((instance.group(1), net_name(instance.group(2)), pins))
                continue
            raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
    return modules


def cell_outputs(paths):
    """Output pins of every cell model, from the port declarations of the model files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            outputs[match.group(1)] = set(re.findall(r"\boutput\s*(?:\[\d+:\d+\])?\s*(\w+)\s*;", match.group(2)))
    return outputs


# Chain tracing

class Tracer:
    """Follows each chain from its scan_in bit through flops, buffers and lane instances."""

    def __init__(self, module, outputs, lane_chains=None):
        self.lane_chains = lane_chains or {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = {}
        for cell, name, pins in module.instances:
            driven = outputs.get(cell)
            if driven is None:
                raise CheckError(f"no pin directions for cell {cell}")
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    key = (name, pin, len(bits) - 1 - index)
                    if pin not in driven:
                        self.loads.setdefault(find(bit), []).append((cell, key))
        self.instances = {name: (cell, pins) for cell, name, pins in module.instances}

    def pin_net(self, name, pin, index=0):
        bits = self.instances[name][1].get(pin)
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - index])

    def endpoints(self, net, end_net):
        """Next stops of the chain after net: flop SI pins, lane scan inputs or the end port."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end_net:
                found.append(("port", None, 0, inversions))
            for cell, (name, pin, index) in self.loads.get(current, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, 0, inversions))
                elif cell == "dla_lane" and pin == "scan_in":
                    found.append(("lane", name, index, inversions))
                elif FOLLOWED.match(cell) and pin == "A":
                    output = self.pin_net(name, "Y")
                    if output is not None:
                        queue.append((output, inversions + bool(INVERTING.match(cell))))
        return found

    def trace(self, chain):
        start = self.find(f"scan_in[{chain}]")
        end_net = self.find(f"scan_out[{chain}]")
        net, length, inversions, names = start, 0, 0, []
        visited = set()
        while True:
            found = self.endpoints(net, end_net)
            if not found:
                return {"error": f"open after {length} flops"}
            if len(found) > 1:
                return {"error": f"branches after {length} flops"}
            kind, name, index, extra = found[0]
            inversions += extra
            if kind == "port":
                return {"length": length, "inverting": inversions % 2 == 1, "names": names}
            if (name, index) in visited:
                return {"error": f"loop at {name}"}
            visited.add((name, index))
            if kind == "flop":
                length += 1
                inversions += 1
                names.append(name)
                net = self.pin_net(name, "QN")
            else:
                lane = self.lane_chains.get(index)
                if lane is None or "error" in lane:
                    return {"error": f"lane chain {index} of {name} was not traced"}
                length += lane["length"]
                inversions += lane["inverting"]
                names.append(f"{name}/{index}")
                net = self.pin_net(name, "scan_out", index)
            if net is None:
                return {"error": f"{name} has no scan output net"}


# Chain reports

def read_report(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise CheckError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line")
        chain, count, names = int(fields[0]), int(fields[1]), fields[2:]
        if count != len(names):
            raise CheckError(f"{path}:{number}: chain {chain} lists {len(names)} names for {count} flops")
        if chain in chains:
            raise CheckError(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = {"length": count, "names": names}
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def expected_chains(level, report, lane_report):
    if level == "dla_lane":
        return report
    expected = {}
    for lane in range(LANES):
        for chain, entry in lane_report.items():
            expected[lane * LANE_CHAINS + chain] = {"length": entry["length"], "names": [f"u_lane{lane}/{chain}"]}
    for chain, entry in report.items():
        if chain in expected:
            raise CheckError(f"top report lists chain {chain}, which passes through a lane")
        expected[chain] = entry
    return expected


# Testbench

def testbench(module, cycles, chains, stimulus_path, response_path):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    connections = []
    clocks = []
    for name, kind, width in module.ports:
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if kind == "output":
            lines.append(f"  wire {declared}{name};")
        elif name in ("core_clk", "fabric_clk"):
            lines.append(f"  reg {name} = 1'b0;")
            clocks.append(name)
        elif name in ("scan_en", "scan_mode", "core_rst_n", "fabric_rst_n"):
            lines.append(f"  wire {name} = 1'b1;")
        elif name == "scan_in":
            lines.append(f"  reg {declared}{name};")
        else:
            lines.append(f"  wire {declared}{name} = '0;")
        connections.append(f".{name}({name})")
    lines.append(f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle, response;")
    lines.append("")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  // Both clocks in phase at 10 ns, rising at 5 ns into each cycle")
    lines.append(f"  always #5 {{{', '.join(clocks)}}} = ~{{{', '.join(clocks)}}};")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{stimulus_path}\", stimulus);")
    lines.append(f"    response = $fopen(\"{response_path}\", \"w\");")
    lines.append("    #1;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append("      #3 $fdisplay(response, \"%b\", scan_out);")
    lines.append("      #7;")
    lines.append("    end")
    lines.append("    $fclose(response);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Broken copy for the negative case

def break_chain(options):
    """Copy of the netlist with one SI pin in the middle of a chain moved or left open.

    bypass: the flop takes its SI from the flop before, which drops out of the chain
    open: the SI pin is left unconnected
    """
    modules = read_netlists([options.netlist])
    if options.level not in modules:
        raise CheckError(f"no module {options.level} in {options.netlist}")
    outputs = cell_outputs(options.models)
    outputs["dla_lane"] = {"scan_out"}
    traced = Tracer(modules[options.level], outputs).trace(options.chain)
    names = [name for name in traced.get("names", []) if "/" not in name]
    if len(names) < 3:
        raise CheckError(f"chain {options.chain} has too few flops of its own to break")
    middle = len(names) // 2
    with open(options.netlist) as handle:
        text = handle.read()

    def si_pin(name):
        match = re.search(r"SDFH\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1)) if match else None
        if not pin:
            raise CheckError(f"no SI pin of {name} in {options.netlist}")
        return match.start(1) + pin.start(1), match.start(1) + pin.end(1)

    start, end = si_pin(names[middle - 1])
    source = text[start:end] if options.mode == "bypass" else ""
    start, end = si_pin(names[middle])
    text = text[:start] + source + text[end:]
    with open(options.out, "w") as handle:
        handle.write(text)
    if options.mode == "bypass":
        print(f"broken copy: {names[middle]} takes SI from {source.strip()}, "
              f"so chain {options.chain} loses {names[middle - 1]}")
    else:
        print(f"broken copy: SI of {names[middle]} in chain {options.chain} is left open")
    return 0


# Verdict

def measure(inputs, outputs):
    """Delay in cycles and inversion from scan_in to scan_out, or the reason there is none."""
    cycles = len(outputs)
    for delay in range(1, cycles - WINDOW + 1):
        for inverting in (0, 1):
            if all(outputs[k] in "01" and int(outputs[k]) == inputs[k - delay] ^ inverting
                   for k in range(delay, cycles)):
                return delay, bool(inverting), None
    tail = outputs[-WINDOW:]
    if any(value not in "01" for value in tail):
        return None, None, "scan_out is X or Z"
    if len(set(tail)) == 1:
        return None, None, f"scan_out stuck at {tail[0]}"
    return None, None, "pattern never seen at scan_out"


def verdict(options):
    with open(options.plan) as handle:
        plan = json.load(handle)
    with open(options.response) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    chains = plan["chains"]
    cycles = plan["cycles"]
    if len(rows) != cycles:
        raise CheckError(f"response holds {len(rows)} of {cycles} cycles")
    if any(len(row) != chains for row in rows):
        raise CheckError(f"response rows are not {chains} bits wide")

    failures = 0
    longest = 0
    for chain in range(chains):
        inputs = [int(stimulus[chains - 1 - chain]) for stimulus in plan["stimulus"]]
        outputs = [row[chains - 1 - chain].lower() for row in rows]
        delay, inverting, reason = measure(inputs, outputs)
        expected = plan["expected"].get(str(chain))
        traced = plan["traced"].get(str(chain), {"error": "not traced"})
        problems = []
        if reason:
            problems.append(reason)
        else:
            longest = max(longest, delay)
            if delay > CHAIN_LIMIT:
                problems.append(f"longer than {CHAIN_LIMIT}")
            if expected is None:
                problems.append("not in the chain report")
            else:
                if delay != expected["length"]:
                    problems.append(f"report says {expected['length']}")
                if inverting != (expected["length"] % 2 == 1):
                    problems.append("inversion differs from the report's length")
            if "error" not in traced and (traced["length"] != delay or traced["inverting"] != inverting):
                problems.append(f"netlist trace gives {traced['length']}")
        if "error" in traced:
            problems.append(f"netlist trace: {traced['error']}")
        if expected and expected.get("names") and "names" in traced and traced["names"] != expected["names"]:
            problems.append("order differs from the report")
        measured = f"{delay} flops, {'inverting' if inverting else 'non-inverting'}" if delay else "no delay found"
        status = "FAIL" if problems else "PASS"
        failures += bool(problems)
        line = f"chain {chain:3d}: {measured}"
        if expected:
            line += f", report {expected['length']}"
        if "length" in traced:
            line += f", netlist {traced['length']}"
        print(f"{line}  {status}{'  (' + '; '.join(problems) + ')' if problems else ''}")
    result = "FAIL" if failures else "PASS"
    print(f"scan_shift {plan['level']}: {chains} chains, longest {longest} flops, {result}")
    return 1 if failures else 0


def prepare(options):
    paths = [options.netlist] + ([options.lane_netlist] if options.lane_netlist else [])
    modules = read_netlists(paths)
    if options.level not in modules:
        raise CheckError(f"no module {options.level} in {options.netlist}")
    outputs = cell_outputs(options.models)
    report = read_report(options.report)
    lane_report = read_report(options.lane_report) if options.level == "leery_dla" else None
    expected = expected_chains(options.level, report, lane_report)

    top = modules[options.level]
    ports = {name: width for name, _, width in top.ports}
    for required in ("scan_in", "scan_out", "scan_en", "scan_mode", "core_clk"):
        if required not in ports:
            raise CheckError(f"{options.level} has no port {required}")
    if ports["scan_in"] is None or ports["scan_in"] != ports["scan_out"] or ports["scan_in"][1] != 0:
        raise CheckError("scan_in and scan_out must be buses of equal width from bit 0")
    chains = ports["scan_in"][0] + 1
    if sorted(expected) != list(range(chains)):
        raise CheckError(f"the chain reports cover chains {sorted(expected)[:3]}..., not 0 to {chains - 1}")

    lane_traced = None
    if options.level == "leery_dla":
        if "dla_lane" not in modules:
            raise CheckError("no module dla_lane in the lane netlist")
        outputs["dla_lane"] = {name for name, kind, _ in modules["dla_lane"].ports if kind == "output"}
        lane_tracer = Tracer(modules["dla_lane"], outputs)
        lane_traced = {chain: lane_tracer.trace(chain) for chain in range(LANE_CHAINS)}
    tracer = Tracer(top, outputs, lane_traced)
    traced = {chain: tracer.trace(chain) for chain in range(chains)}

    longest = max([entry["length"] for entry in expected.values()] +
                  [entry.get("length", 0) for entry in traced.values()])
    cycles = max(longest, CHAIN_LIMIT) + 2 * WINDOW
    generator = random.Random(SEED)
    stimulus = ["".join(generator.choice("01") for _ in range(chains)) for _ in range(cycles)]

    os.makedirs(options.out, exist_ok=True)
    stimulus_path = os.path.join(options.out, "stimulus.txt")
    response_path = os.path.join(options.out, "response.txt")
    with open(stimulus_path, "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(os.path.join(options.out, "scan_shift_tb.v"), "w") as handle:
        handle.write(testbench(top, cycles, chains, stimulus_path, response_path))
    with open(os.path.join(options.out, "plan.json"), "w") as handle:
        json.dump({"level": options.level, "chains": chains, "cycles": cycles, "stimulus": stimulus,
                   "expected": expected, "traced": traced}, handle)
    print(f"prepared: {chains} chains, {cycles} shift cycles, "
          f"{sum(len(module.instances) for module in modules.values())} instances read")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True, choices=("dla_lane", "leery_dla"))
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--lane-netlist")
    setup.add_argument("--report", required=True)
    setup.add_argument("--lane-report")
    setup.add_argument("--models", nargs="+", required=True)
    setup.add_argument("--out", required=True)
    broken = commands.add_parser("break")
    broken.add_argument("--level", required=True, choices=("dla_lane", "leery_dla"))
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--models", nargs="+", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--mode", choices=("bypass", "open"), default="bypass")
    broken.add_argument("--out", required=True)
    check = commands.add_parser("verdict")
    check.add_argument("--plan", required=True)
    check.add_argument("--response", required=True)
    options = parser.parse_args()

    if options.command == "prepare":
        if options.level == "leery_dla" and not (options.lane_netlist and options.lane_report):
            raise CheckError("the top needs the lane netlist and the lane chain report")
        return prepare(options)
    if options.command == "break":
        return break_chain(options)
    return verdict(options)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        sys.exit(2)
