#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells a netlist uses, from their Liberty functions."""
import argparse
import glob
import os
import re
import sys

# Cells modelled by hand in own_cells.v
OWN_CELLS = {"ICGx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_L", "ICGx1_ASAP7_75t_SL", "fakeram_256x128"}

# Cell name suffix to threshold flavour of the Liberty file
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class ModelError(Exception):
    pass


def netlist_cells(paths):
    """Instantiated modules that no file defines, and those whose instances connect nothing."""
    used, connected = set(), set()
    defined = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((\s*\))?", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", text, re.M))
        for cell, empty in pattern.findall(text):
            if cell in KEYWORDS:
                continue
            used.add(cell)
            if not empty:
                connected.add(cell)
    return used - defined, used - connected - defined


def liberty_files(kit, flavour):
    return sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib")))


def cell_block(text, start):
    """Text of the group that opens at the first brace after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ModelError("unbalanced braces in Liberty")


def parse_group(body):
    """Liberty group body as a list of (kind, name, args, value or children)."""
    items = []
    position = 0
    token = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s*(\(([^)]*)\))?\s*([:{;])?", re.S)
    while position < len(body):
        if body[position].isspace():
            position += 1
            continue
        if body.startswith("/*", position):
            position = body.index("*/", position) + 2
            continue
        if body[position] == "\\":
            position += 1
            continue
        match = token.match(body, position)
        if not match or not match.group(1):
            raise ModelError(f"cannot parse Liberty near: {body[position:position + 60]!r}")
        name, args, mark = match.group(1), match.group(3), match.group(4)
        position = match.end()
        if mark == ":":
            end = position
            in_string = False
            while end < len(body):
                char = body[end]
                if char == '"':
                    in_string = not in_string
                elif char == ";" and not in_string:
                    break
                elif char == "\n" and not in_string:
                    break
                end += 1
            value = body[position:end].strip().strip('"')
            items.append(("attribute", name, None, value))
            position = end + 1
        elif mark == "{":
            depth = 1
            end = position
            while depth:
                if body[end] == "{":
                    depth += 1
                elif body[end] == "}":
                    depth -= 1
                end += 1
            items.append(("group", name, (args or "").strip().strip('"'), parse_group(body[position:end - 1])))
            position = end
        else:
            items.append(("complex", name, args, None))
            if mark != ";":
                position = match.end()
    return items


def attribute(items, name):
    for kind, key, _, value in items:
        if kind == "attribute" and key == name:
            return value
    return None


def expression(text, names):
    """Liberty boolean function in Verilog syntax; every identifier must be in names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|\S", text)
    out = []
    previous = None
    for token in tokens:
        operand = re.match(r"[A-Za-z_]", token) or token in "01"
        if token in ("0", "1"):
            token = "1'b" + token
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise ModelError(f"function {text!r} names {token}, which is no pin or state")
        elif token in "*&":
            token = "&"
        elif token in "+|":
            token = "|"
        elif token == "!":
            token = "~"
        elif token in "()^":
            pass
        else:
            raise ModelError(f"unsupported operator {token!r} in {text!r}")
        # Liberty also writes AND as a plain space between operands
        if (operand or token == "~" or token == "(") and previous in ("operand", ")"):
            out.append("&")
        out.append(token)
        previous = "operand" if operand else token
    if not out:
        raise ModelError(f"empty function {text!r}")
    return " ".join(out)


def clock_edge(text, names):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", text or "")
    if not match or match.group(2) not in names:
        raise ModelError(f"clock expression {text!r} is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(name, items):
    pins = []
    for kind, key, args, children in items:
        if kind == "group" and key == "pin":
            direction = attribute(children, "direction")
            if direction not in ("input", "output"):
                raise ModelError(f"{name} pin {args} has direction {direction}")
            pins.append((args, direction, attribute(children, "function")))
        elif kind == "group" and key in ("bus", "bundle", "statetable"):
            raise ModelError(f"{name} has a {key} group, which this generator does not model")
    inputs = {pin for pin, direction, _ in pins if direction == "input"}
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")

    states = set()
    body = []
    for kind, key, args, children in items:
        if kind != "group" or key not in ("ff", "latch"):
            continue
        if attribute(children, "clear") or attribute(children, "preset"):
            raise ModelError(f"{name} has an asynchronous clear or preset, which this generator does not model")
        state, inverse = [part.strip() for part in args.split(",")]
        states.update((state, inverse))
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if key == "ff":
            edge = clock_edge(attribute(children, "clocked_on"), inputs)
            body.append(f"  always @({edge}) {state} <= {expression(attribute(children, 'next_state'), inputs)};")
        else:
            enable = expression(attribute(children, "enable"), inputs)
            data = expression(attribute(children, "data_in"), inputs)
            body.append(f"  always @* if ({enable}) {state} = {data};")
    lines.extend(body)

    for pin, direction, function in pins:
        if direction != "output":
            continue
        if function is None:
            raise ModelError(f"{name} output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, inputs | states)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the gunzipped ASAP7 Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    used, physical = netlist_cells(options.netlists)
    wanted = {}
    for cell in sorted(used - OWN_CELLS - physical):
        match = re.search(r"_75t_(R|L|SL|SRAM)$", cell)
        if not match:
            if cell == "dla_lane":
                raise ModelError("module dla_lane is instantiated but no netlist given defines it")
            raise ModelError(f"cell {cell} is not an ASAP7 standard cell and has no model")
        wanted.setdefault(FLAVOURS[match.group(1)], set()).add(cell)

    models = {}
    for flavour, cells in sorted(wanted.items()):
        files = liberty_files(options.kit, flavour)
        if not files:
            raise ModelError(f"no {flavour} SS Liberty under {options.kit}")
        for path in files:
            with open(path) as handle:
                text = handle.read()
            for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M):
                cell = match.group(1)
                if cell in cells and cell not in models:
                    models[cell] = model(cell, parse_group(cell_block(text, match.end())))
        missing = cells - set(models)
        if missing:
            raise ModelError(f"no Liberty cell for {' '.join(sorted(missing))}")

    with open(options.out, "w") as handle:
        handle.write("// Generated by cell_models.py from the kit's SS Liberty functions\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for cell in sorted(models):
            handle.write(models[cell] + "\n\n")
        # Taps, fillers and decaps have no Liberty view and no connections in the netlist
        for cell in sorted(physical - OWN_CELLS):
            handle.write(f"module {cell} ();\nendmodule\n\n")
    print(f"cell models: {len(models)} cells from Liberty, {len(physical - OWN_CELLS)} without logic, in {options.out}")


if __name__ == "__main__":
    try:
        main()
    except (ModelError, OSError) as error:
        print(f"cell models: {error}", file=sys.stderr)
        sys.exit(1)
