#!/usr/bin/env python3
"""Builds the cell model file for a gate-level simulation of the given netlists."""
import argparse
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", re.M)
KIT_MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.M | re.S)
KIT_PRIMITIVE = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive", re.M | re.S)
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP\w*)_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
LIBERTY_TOKEN = re.compile(r'\{|\}|(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*(?=\{)|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;')

# Clock to output delay of every flop, in ns
CLOCK_TO_Q = "0.01"


def fail(message):
    print(f"make_cell_models: {message}", file=sys.stderr)
    sys.exit(1)


def netlist_cells(paths):
    used = set()
    defined = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        defined.update(MODULE.findall(text))
        for cell, _ in INSTANCE.findall(text):
            if cell not in KEYWORDS:
                used.add(cell)
    return used - defined


def kit_blocks(directory):
    modules = {}
    primitives = {}
    files = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        fail(f"no cell models under {directory}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in KIT_MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in KIT_PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def liberty_signatures(paths, wanted):
    """Pin directions, pin functions and ff or latch attributes of the wanted cells."""
    signatures = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for header in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = header.group(1)
            if name not in wanted:
                continue
            signatures[name] = cell_signature(text, header.end())
    return signatures


def cell_signature(text, start):
    depth = 1
    group = []
    items = []
    for token in LIBERTY_TOKEN.finditer(text, start):
        if token.group(0) == "{":
            depth += 1
            continue
        if token.group(0) == "}":
            depth -= 1
            if group and depth < group[-1][0]:
                group.pop()
            if depth == 0:
                break
            continue
        if token.group(1):
            group.append((depth + 1, token.group(1), token.group(2).strip()))
            continue
        if not group or group[-1][0] != depth or depth != 2:
            continue
        kind, label = group[-1][1], group[-1][2]
        attribute, value = token.group(3), token.group(4).strip().strip('"')
        if kind == "pin" and attribute in ("direction", "function"):
            items.append(f"pin {label} {attribute} {value}")
        elif kind in ("ff", "latch") and attribute in ("clocked_on", "next_state", "enable", "data_in"):
            items.append(f"{kind} {label} {attribute} {value}")
    return sorted(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-verilog", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--own-models", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in args.netlists + [args.own_models] + args.liberty:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    with open(args.own_models) as handle:
        own = set(MODULE.findall(handle.read()))
    used = netlist_cells(args.netlists)
    modules, primitives = kit_blocks(args.kit_verilog)

    direct = []
    borrowed = {}
    stubs = []
    unknown = []
    for cell in sorted(used - own):
        flavour = FLAVOUR.match(cell)
        if cell in modules:
            direct.append(cell)
        elif PHYSICAL_ONLY.match(cell):
            stubs.append(cell)
        elif flavour and flavour.group(1) + "R" in modules:
            borrowed[cell] = flavour.group(1) + "R"
        else:
            unknown.append(cell)
    if unknown:
        fail("no model for " + " ".join(unknown))

    # The kit has Verilog for the RVT cells only. Other flavours take the RVT
    # model, after a check that Liberty gives both the same pins and functions.
    if borrowed:
        signatures = liberty_signatures(args.liberty, set(borrowed) | set(borrowed.values()))
        for cell, model in sorted(borrowed.items()):
            if cell not in signatures or model not in signatures:
                fail(f"{cell if cell not in signatures else model} is not in the Liberty files")
            if not signatures[cell] or signatures[cell] != signatures[model]:
                fail(f"{cell} and {model} differ in Liberty")

    # Flops get a small clock-to-output delay, so that delta-cycle skew on
    # gated or buffered clocks cannot make a flop take its neighbour's new value.
    lines = ["`timescale 1ns/10ps", ""]
    lines += [primitives[name] + "\n" for name in sorted(primitives)]
    for cell in direct + sorted(borrowed):
        body = modules[borrowed.get(cell, cell)]
        if cell in borrowed:
            body = re.sub(r"^module\s+\w+", f"module {cell}", body, count=1)
        if "altos_dff" in body:
            body = re.sub(r"^(\s*)buf\s*\((\s*QN?\s*,)", rf"\1buf #{CLOCK_TO_Q} (\2", body, flags=re.M)
            if f"buf #{CLOCK_TO_Q}" not in body:
                fail(f"no output buffer found in the model of {cell}")
        lines += ["`celldefine", body, "`endcelldefine", ""]
    for cell in stubs:
        lines += [f"module {cell};", "endmodule", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"make_cell_models: {len(direct)} kit models, {len(borrowed)} from RVT, "
          f"{len(stubs)} physical-only stubs, {len(used & own)} own models")


if __name__ == "__main__":
    main()
