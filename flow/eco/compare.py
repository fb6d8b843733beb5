# ECO figures: a revision's final database against the one it started from
# Run as: openroad -python -exit flow/eco/compare.py, with LEVEL, START and BUILD_DIR in the
# environment.

import collections
import os
import sys
import time

import odb

PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP")


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def cells(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() not in PHYSICAL:
            found[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
    return found


def wire_signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    return hash(tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())))


def wires(block):
    return {net.getName(): wire_signature(net) for net in block.getNets()
            if not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK")}


def main():
    started = time.time()
    level = os.environ["LEVEL"]
    start = os.environ["START"]
    out = os.environ["BUILD_DIR"]
    cell_limit = int(os.environ.get("ECO_CELL_LIMIT", "150"))
    moved_limit = float(os.environ.get("ECO_MOVED_LIMIT", "0.01"))

    before_block = read(f"{start}/6_final.odb")
    after_block = read(f"{out}/6_final.odb")
    before = cells(before_block)
    after = cells(after_block)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = set(before) & set(after)
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    moved = sorted(name for name in kept if before[name][1:] != after[name][1:])

    before_wires = wires(before_block)
    after_wires = wires(after_block)
    rerouted = sorted(name for name in after_wires
                      if name not in before_wires or before_wires[name] != after_wires[name])
    unrouted = [name for name in after_wires if after_wires[name] is None
                and after_block.findNet(name).getITermCount() + after_block.findNet(name).getBTermCount() > 1]

    os.makedirs(f"{out}/reports", exist_ok=True)
    with open(f"{out}/reports/eco_compare.txt", "w") as fh:
        fh.write(f"{out}/6_final.odb against {start}/6_final.odb, fill and taps left out\n\n")
        fh.write(f"cells before {len(before)}, after {len(after)}\n")
        fh.write(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}\n")
        fh.write(f"nets rerouted or new {len(rerouted)}, nets without a wire {len(unrouted)}\n")
        for title, names, detail in (("added", added, after), ("removed", removed, before), ("resized", resized, after),
                                     ("moved", moved, after)):
            fh.write(f"\n{title}\n")
            for name in names:
                fh.write(f"  {name} {detail[name][0]}\n")
        fh.write("\nrerouted\n")
        for name in rerouted:
            fh.write(f"  {name}\n")
        counts = collections.Counter(after[name][0] for name in added)
        fh.write("\nadded by cell\n")
        for cell, count in sorted(counts.items()):
            fh.write(f"  {cell} {count}\n")

    errors = []
    if len(added) > cell_limit:
        errors.append(f"{len(added)} cells added, more than {cell_limit}")
    if len(moved) > moved_limit * len(before):
        errors.append(f"{len(moved)} cells moved, more than {moved_limit:.0%} of {len(before)}")
    if unrouted:
        errors.append(f"{len(unrouted)} nets without a wire, first {unrouted[:3]}")
    for error in errors:
        print(f"ERROR: {error}")
    print(f"SUMMARY {level} eco_compare: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized,"
          f" {len(moved)} moved of {len(before)}, {len(rerouted)} nets rerouted or new, {time.time() - started:.0f} s")
    if errors:
        sys.exit(1)


main()
