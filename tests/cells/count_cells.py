#!/usr/bin/env python3
"""Logic, spare and physical cell counts of flat netlists, and the SLVT share of the logic cells."""
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 25.0

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = (("FILLER", "fillers"), ("TAPCELL", "taps"), ("DECAP", "decaps"))
MACROS = {"fakeram_256x128": "SRAMs", "dla_lane": "lanes"}
SPARE_PREFIX = "spare_"

DECLARATIONS = {
    "wire", "input", "output", "inout", "reg", "assign", "supply0", "supply1",
    "tri", "tri0", "tri1", "wand", "wor", "parameter", "localparam", "defparam",
}

# Escaped names run to the next white space and may hold any other character, ';' included
TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/|`[^\n]*)|(\\\S+)|([A-Za-z_][\w$]*)|(\S))", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1) is None and match.lastindex:
            yield match.group(match.lastindex)


def is_name(token):
    return token[0] == "\\" or token[0].isalpha() or token[0] == "_"


def statement(stream):
    """Tokens up to the closing ';', or None at the end of the file."""
    body = []
    depth = 0
    for token in stream:
        if token == ";" and depth == 0:
            return body
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        body.append(token)
    return None


def instance_names(body):
    """Instance names of 'CELL [#(...)] NAME (...) [, NAME (...)]', or None if it is not one."""
    position = 1
    if position < len(body) and body[position] == "#":
        position = skip_group(body, position + 1)
    names = []
    while position is not None and position < len(body):
        if not is_name(body[position]) or position + 1 >= len(body) or body[position + 1] != "(":
            return None
        names.append(body[position].lstrip("\\"))
        position = skip_group(body, position + 1)
        if position is not None and position < len(body):
            if body[position] != ",":
                return None
            position += 1
    return names if position is not None and names else None


def skip_group(body, position):
    if position >= len(body) or body[position] != "(":
        return None
    depth = 0
    for index in range(position, len(body)):
        if body[index] == "(":
            depth += 1
        elif body[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return None


def read_netlist(path):
    """Module name, its instances as (cell, name) pairs and the statements that did not parse."""
    with open(path, encoding="latin-1") as handle:
        stream = tokens(handle.read())
    modules = []
    instances = []
    unparsed = []
    inside = False
    for token in stream:
        if token == "module" and not inside:
            header = statement(stream)
            if not header:
                unparsed.append("module header without ';'")
                break
            modules.append(header[0])
            inside = True
        elif token == "endmodule" and inside:
            inside = False
        elif not inside:
            unparsed.append(f"{token} outside a module")
        elif token in DECLARATIONS:
            if statement(stream) is None:
                unparsed.append(f"{token} without ';'")
        else:
            body = statement(stream)
            if body is None:
                unparsed.append(f"{token} cut off by the end of the file")
                break
            names = instance_names([token] + body)
            if names is None:
                unparsed.append(" ".join([token] + body)[:120])
            else:
                instances.extend((token, name) for name in names)
    if inside:
        unparsed.append("no endmodule")
    return modules, instances, unparsed


def count(instances):
    counts = Counter()
    unknown = Counter()
    for cell, name in instances:
        if cell in MACROS:
            counts[MACROS[cell]] += 1
            continue
        match = STANDARD_CELL.match(cell)
        if not match:
            unknown[cell] += 1
            continue
        base, flavour = match.groups()
        kind = next((kind for prefix, kind in PHYSICAL if base.startswith(prefix)), None)
        if name.startswith(SPARE_PREFIX):
            counts["spares"] += 1
        elif kind:
            counts[kind] += 1
        else:
            counts["logic"] += 1
            counts["slvt"] += flavour == "SL"
    return counts, unknown


def check(path):
    """One line of figures and verdict for a netlist, and whether it passes."""
    try:
        modules, instances, unparsed = read_netlist(path)
    except OSError as error:
        return f"FAIL  {path}: cannot read ({error.strerror})", False
    if not modules:
        return f"FAIL  {path}: no module in the netlist", False
    if len(modules) > 1:
        # Cells inside the lower modules would go uncounted
        return f"FAIL  {path}: {len(modules)} modules, a flat netlist has one", False

    counts, unknown = count(instances)
    level = modules[0]
    problems = []
    if unparsed:
        problems.append(f"{len(unparsed)} statement(s) not parsed, first: {unparsed[0]}")
    if unknown:
        listed = ", ".join(f"{cell} x {number}" for cell, number in unknown.most_common(3))
        problems.append(f"{sum(unknown.values())} instance(s) of unknown cells ({listed})")
    if counts["logic"] == 0:
        problems.append("no logic cells")
        share = 0.0
    else:
        share = 100.0 * counts["slvt"] / counts["logic"]
        if share > SLVT_LIMIT:
            problems.append(f"SLVT share over {SLVT_LIMIT:g}%")

    figures = [
        f"logic {counts['logic']:,}",
        f"SLVT {counts['slvt']:,} ({share:.2f}%, at most {SLVT_LIMIT:g}%)",
        f"spares {counts['spares']:,}",
        f"fillers {counts['fillers']:,}",
        f"taps {counts['taps']:,}",
        f"decaps {counts['decaps']:,}",
    ]
    figures += [f"{kind} {counts[kind]:,}" for kind in sorted(set(MACROS.values())) if counts[kind]]
    verdict = "FAIL" if problems else "PASS"
    line = f"{verdict}  {level}: " + ", ".join(figures)
    if problems:
        line += "\n" + "\n".join(f"      {problem}" for problem in problems)
    return line, not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    arguments = parser.parse_args()

    passed = True
    for path in arguments.netlists:
        line, good = check(path)
        print(line, flush=True)
        passed = passed and good
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
