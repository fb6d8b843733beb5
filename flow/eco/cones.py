# Cone copy: a revision's logic brought into the previous revision's routed database
# Run as: openroad -python -exit flow/eco/cones.py, with LEVEL, START, BUILD_DIR and REVISION set.

import collections
import os
import re
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import logic  # noqa: E402

# Scan ports are added after synthesis and are not compared.
INSERTED_PORTS = [r"scan_in\[\d+\]", r"scan_out\[\d+\]"]


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Cell name without drive size and flavour
def family(cell):
    match = re.match(r"(.*?)(x\d+(p\d+)?f?)?_ASAP7_75t_(L|R|SL)$", cell)
    return match.group(1) if match else cell


def buffer_function(cell):
    if not cell.combinational or len(cell.inputs) != 1:
        return None
    function = next(iter(cell.outputs.values())).replace(" ", "")
    pin = cell.inputs[0]
    if function == pin:
        return "buffer"
    if function in ("!" + pin, "!(" + pin + ")"):
        return "inverter"
    return None


class Patch:
    def __init__(self, old, new, library, settings):
        self.old = old
        self.new = new
        self.library = library
        self.settings = settings
        self.prefix = settings["revision"]
        self.count = 0
        self.added = []
        self.removed = []
        self.spares_used = []
        self.substitutions = []
        self.tainted = set()
        self.realized = {}
        self.locations = settings["locations"]
        self.protected = settings["protected"]
        self.spares = settings["spares"]
        self.new_sources, self.new_endpoints = logic.sources_and_endpoints(new, INSERTED_PORTS)

    def name(self, kind):
        self.count += 1
        return f"{self.prefix}_eco_{kind}_{self.count}"

    # Functions proved by ABC

    def prove(self):
        old_sources, old_endpoints = logic.sources_and_endpoints(self.old, INSERTED_PORTS)
        aig = logic.Aig()
        old_logic = logic.Logic(self.old, aig, old_sources, "old")
        new_logic = logic.Logic(self.new, aig, self.new_sources, "new")
        keys = []
        outputs = []
        for tag, netlist, net_logic in (("old", self.old, old_logic), ("new", self.new, new_logic)):
            for net, source in netlist.driver.items():
                keys.append((tag, net))
                outputs.append(net_logic.literal(net))
        for tag, endpoints, net_logic in (("old", old_endpoints, old_logic), ("new", self.new_endpoints, new_logic)):
            for net in endpoints.values():
                keys.append((tag, net))
                outputs.append(net_logic.literal(net))
        swept = logic.equivalence_classes(aig, outputs, self.settings["scratch"])
        self.representative = dict(zip(keys, swept))
        self.classes = collections.defaultdict(list)
        for (tag, net), literal in self.representative.items():
            if tag == "old" and literal > 1:
                self.classes[literal >> 1].append((net, literal & 1))
        proved = {key for key, net in self.new_endpoints.items()
                  if key in old_endpoints and self.representative[("new", net)] == self.representative[("old", old_endpoints[key])]}
        return proved, aig

    def equivalents(self, net):
        literal = self.representative.get(("new", net))
        if literal is None or literal < 2:
            return []
        return [(old_net, (literal & 1) ^ parity) for old_net, parity in self.classes[literal >> 1]
                if old_net not in self.tainted and old_net in self.old.driver]

    # Registers

    def registers(self):
        old_names = {logic.register_name(name): inst for name, inst in self.old.instances.items()
                     if self.library[inst.cell].sequential and not name.startswith("spare_")}
        new_names = {logic.register_name(name): inst for name, inst in self.new.instances.items()
                     if self.library[inst.cell].sequential}
        added = [inst for name, inst in new_names.items() if name not in old_names]
        removed = [inst for name, inst in old_names.items() if name not in new_names]
        return added, removed

    def add_flop(self, new_inst):
        cell = self.library[new_inst.cell]
        if not new_inst.cell.startswith("DFFHQNx1_"):
            fail(f"new register {new_inst.name} is a {new_inst.cell}, which has no scan twin")
        scan_cell = new_inst.cell.replace("DFFHQNx1_", self.settings["scan_flop"])
        clock = new_inst.pins.get(next(iter(cell.clocks)))
        clock_key = self.new_sources.get(clock)
        old_sources, _ = logic.sources_and_endpoints(self.old, INSERTED_PORTS)
        old_clock = [net for net, key in old_sources.items() if key == clock_key]
        if not old_clock:
            fail(f"the clock of new register {new_inst.name} ({clock}) has no counterpart in the database")
        # The clock stays on its root net until the flops stage finds its leaf, and SI stays
        # open until the flop joins a chain.
        pins = {"CLK": old_clock[0], "SE": self.old.inputs[self.settings["scan_enable"]], "SI": None,
                "QN": self.name("net"), "D": None}
        inst = self.old.add_instance(new_inst.name, scan_cell, pins)
        self.added.append(inst)
        self.old.index()
        return inst

    def remove_flop(self, inst):
        # The chain closes over the flop.
        qn = inst.pins.get("QN")
        si = inst.pins.get("SI")
        for load, pin in list(self.old.loads.get(qn, [])):
            if load == "port":
                self.old.outputs[pin] = si
            elif logic.is_scan_pin(load.cell, pin):
                load.pins[pin] = si
        del self.old.instances[inst.name]
        self.removed.append(inst)
        self.old.index()

    # Realisation of a revision net in the database

    def location(self, nets):
        points = []
        for net in nets:
            source = self.old.driver.get(net)
            if source and source[0] != "port" and source[0].name in self.locations:
                points.append(self.locations[source[0].name])
        if not points:
            return None
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def spare_for(self, cell, anchor):
        if not self.settings["use_spares"] or anchor is None:
            return None
        best = None
        for name in self.spares:
            spare = self.old.instances.get(name)
            if spare is None or family(spare.cell) != family(cell):
                continue
            if self.library[spare.cell].inputs != self.library[cell].inputs:
                continue
            x, y = self.locations[name]
            distance = abs(x - anchor[0]) + abs(y - anchor[1])
            if distance <= self.settings["spare_reach"] and (best is None or distance < best[0]):
                best = (distance, name)
        return best[1] if best else None

    def create(self, cell, inputs, dry):
        if dry:
            return None
        output = self.name("net")
        ctype = self.library[cell]
        anchor = self.location(inputs.values())
        spare = self.spare_for(cell, anchor)
        if spare:
            inst = self.old.instances[spare]
            self.spares.remove(spare)
            self.spares_used.append(inst)
            for pin, net in inputs.items():
                inst.pins[pin] = net
            inst.pins[next(iter(ctype.outputs))] = output
        else:
            pins = dict(inputs)
            pins[next(iter(ctype.outputs))] = output
            inst = self.old.add_instance(self.name("cell"), cell, pins)
            self.added.append(inst)
            if anchor:
                self.locations[inst.name] = anchor
        self.old.driver[output] = (inst, next(iter(ctype.outputs)))
        for pin, net in inputs.items():
            self.old.loads.setdefault(net, []).append((inst, pin))
        return output

    # Database net with a revision net's function, made from the gates it lacks
    def realize(self, net, forbidden, dry, memo, cost):
        if net in memo:
            return memo[net]
        result = self.realize_uncached(net, forbidden, dry, memo, cost)
        memo[net] = result
        return result

    def realize_uncached(self, net, forbidden, dry, memo, cost):
        if net in ("1'b0", "1'b1"):
            cost[0] += 1
            return self.create(self.settings["tie_low" if net == "1'b0" else "tie_high"], {}, dry)
        literal = self.representative.get(("new", net))
        if literal in (0, 1):
            cost[0] += 1
            return self.create(self.settings["tie_low" if literal == 0 else "tie_high"], {}, dry)
        inverted = None
        for old_net, parity in self.equivalents(net):
            if old_net in forbidden:
                continue
            if parity == 0:
                return old_net
            inverted = inverted or old_net
        if net in self.realized and self.realized[net] not in forbidden and self.realized[net] not in self.tainted:
            return self.realized[net]
        if net in self.new_sources:
            key = self.new_sources[net]
            for old_net, old_key in logic.sources_and_endpoints(self.old, INSERTED_PORTS)[0].items():
                if old_key == key:
                    return old_net
            fail(f"revision source {key} has no counterpart in the database")
        if inverted is not None:
            cost[0] += 1
            output = self.create(self.settings["inverter"], {"A": inverted}, dry)
            if not dry:
                self.realized[net] = output
            return output
        source = self.new.driver.get(net)
        if source is None or source[0] == "port":
            fail(f"revision net {net} has no driver")
        inst, pin = source
        cell = self.library[inst.cell]
        kind = buffer_function(cell)
        if kind == "buffer":
            return self.realize(inst.pins[cell.inputs[0]], forbidden, dry, memo, cost)
        inputs = {}
        for name in cell.inputs:
            inputs[name] = self.realize(inst.pins[name], forbidden, dry, memo, cost)
        cost[0] += 1
        output = self.create(inst.cell, inputs, dry)
        if not dry:
            self.realized[net] = output
        return output

    def realization_cost(self, net, forbidden):
        cost = [0]
        self.realize(net, forbidden, True, {}, cost)
        return cost[0]

    def move_pins(self, pins, new_net):
        for inst, pin in pins:
            if inst == "port":
                if any(net == new_net for net in self.old.outputs.values()) or new_net in self.old.inputs.values():
                    self.old.outputs[pin] = self.create(self.settings["buffer"], {"A": new_net}, False)
                else:
                    self.old.outputs[pin] = new_net
            else:
                self.old.instances[inst].pins[pin] = new_net
        self.old.index()
        return len(pins)

    # Search
    # ABC maps the flat netlist afresh, and a three-gate change of the RTL moved a tenth of the
    # lane's gates, so we match by function. We look for a database net whose loads towards the
    # changed registers can take one revision net, which lands the rounding change on the tie
    # flop's output and not on the adder behind it. Simulation proposes and ABC proves.

    # Both netlists for some endpoints, with a trial's loads on its revision net
    def miter(self, keys, trial=None):
        moved = []
        if trial:
            net, stand_in, parity, moving = trial
            for inst, pin in moving:
                if inst == "port":
                    moved.append(("port", pin, self.old.outputs[pin]))
                    self.old.outputs[pin] = "trial:stand_in"
                else:
                    moved.append((inst, pin, self.old.instances[inst].pins[pin]))
                    self.old.instances[inst].pins[pin] = "trial:stand_in"
        try:
            self.old.index()
            old_sources, old_endpoints = logic.sources_and_endpoints(self.old, INSERTED_PORTS)
            aig = logic.Aig()
            new_logic = logic.Logic(self.new, aig, self.new_sources, "new")
            overrides = {}
            if trial:
                overrides["trial:stand_in"] = new_logic.literal(stand_in) ^ parity
            old_logic = logic.Logic(self.old, aig, old_sources, "old", overrides)
            pairs = [(old_logic.literal(old_endpoints[key]), new_logic.literal(self.new_endpoints[key])) for key in keys]
        finally:
            for inst, pin, net in moved:
                if inst == "port":
                    self.old.outputs[pin] = net
                else:
                    self.old.instances[inst].pins[pin] = net
            self.old.index()
        return aig, pairs

    def unproved(self, keys, trial=None):
        aig, pairs = self.miter(keys, trial)
        outputs = [literal for pair in pairs for literal in pair]
        swept = logic.equivalence_classes(aig, outputs, self.settings["scratch"])
        return [key for index, key in enumerate(keys) if swept[2 * index] != swept[2 * index + 1]]

    def counterexamples(self, keys, trial=None):
        aig, pairs = self.miter(keys, trial)
        found = logic.counterexamples(aig, [aig.xor(old, new) for old, new in pairs], self.settings["scratch"])
        return [pattern for pattern in found if pattern is not None]

    def candidates(self, pending, patterns):
        old_sources, old_endpoints = logic.sources_and_endpoints(self.old, INSERTED_PORTS)
        simulation = logic.Simulator(self.old, old_sources, tag="old", patterns=patterns)
        values = simulation.run()
        new_simulation = logic.Simulator(self.new, self.new_sources, tag="new", patterns=patterns)
        new_values = new_simulation.run()
        endpoint_keys = [key for key in self.new_endpoints if key in old_endpoints]
        bit = {key: 1 << index for index, key in enumerate(endpoint_keys)}
        pending_mask = sum(bit[key] for key in pending)
        full = simulation.mask

        # Endpoints behind each net
        reach = collections.defaultdict(int)
        for key in endpoint_keys:
            reach[old_endpoints[key]] |= bit[key]
        for inst in reversed(simulation.order):
            cell = self.library[inst.cell]
            output = inst.pins.get(next(iter(cell.outputs)))
            if output is None or output in old_sources or not reach.get(output):
                continue
            for name in cell.inputs:
                net = inst.pins.get(name)
                if net is not None:
                    reach[net] |= reach[output]

        pool = self.fan_in([self.new_endpoints[key] for key in pending])
        by_value = collections.defaultdict(list)
        for net in pool:
            by_value[new_values[net]].append(net)

        def load_key(inst, pin):
            if inst == "port":
                return "port:" + pin
            cell = self.library[inst.cell]
            if cell.combinational:
                return None
            return f"box:{logic.register_name(inst.name) if cell.sequential else inst.name}/{pin}"

        # Loads behind a net's buffers
        def tree(net):
            terminals = []
            buffers = []
            stack = [net]
            while stack:
                current = stack.pop()
                for inst, pin in self.old.loads.get(current, []):
                    if inst != "port" and buffer_function(self.library[inst.cell]) == "buffer" \
                            and inst.name not in self.protected:
                        buffers.append(inst)
                        stack.append(inst.pins.get(next(iter(self.library[inst.cell].outputs))))
                    else:
                        terminals.append((inst, pin))
            return terminals, buffers

        found = []
        for net, mask in reach.items():
            if not mask & pending_mask:
                continue
            source = self.old.driver.get(net)
            if source is not None and source[0] != "port" and buffer_function(self.library[source[0].cell]) == "buffer":
                continue
            # The loads that lead only to changed endpoints move, those that lead to none stay.
            terminals, buffers = tree(net)
            moving = set()
            mixed = False
            for inst, pin in terminals:
                key = load_key(inst, pin)
                if key is None:
                    load_mask = reach.get(inst.pins.get(next(iter(self.library[inst.cell].outputs))), 0)
                else:
                    load_mask = bit.get(key, 0)
                if load_mask & pending_mask and load_mask & ~pending_mask:
                    mixed = True
                    break
                if load_mask & pending_mask:
                    moving.add((inst if inst == "port" else inst.name, pin))
            if mixed or not moving:
                continue
            cone, cone_nets = simulation.fanout(moving)
            low = simulation.rerun(values, cone, moving, 0)
            high = simulation.rerun(values, cone, moving, full)
            ok_low = ok_high = full
            reached = [key for key in endpoint_keys if mask & bit[key] and bit[key] & pending_mask]
            touched = [key for key in endpoint_keys if mask & bit[key]]
            direct = {load_key(inst, pin) for inst, pin in terminals
                      if (inst if inst == "port" else inst.name, pin) in moving}
            for key in touched:
                endpoint = old_endpoints[key]
                target = new_values[self.new_endpoints[key]]
                current = simulation.value(values, endpoint)
                if key in direct:
                    value_low, value_high = 0, full
                else:
                    value_low, value_high = low.get(endpoint, current), high.get(endpoint, current)
                ok_low &= ~(value_low ^ target)
                ok_high &= ~(value_high ^ target)
            ok_low &= full
            ok_high &= full
            if ok_low | ok_high != full:
                continue
            care = ok_low ^ ok_high
            required = ok_high & care
            if care == full:
                matches = [(stand_in, 0) for stand_in in by_value.get(required, [])]
                matches += [(stand_in, 1) for stand_in in by_value.get(required ^ full, [])]
            else:
                matches = []
                for stand_in in pool:
                    difference = (new_values[stand_in] ^ required) & care
                    if difference == 0:
                        matches.append((stand_in, 0))
                    elif difference == care:
                        matches.append((stand_in, 1))
            for stand_in, parity in matches:
                cost = self.realization_cost(stand_in, cone_nets) + parity
                found.append(((cost / len(reached), -len(reached), cost), net, stand_in, parity, cone_nets,
                              reached, moving))
        found.sort(key=lambda item: item[0])
        return found

    def rectify(self, proved, copied):
        old_sources, old_endpoints = logic.sources_and_endpoints(self.old, INSERTED_PORTS)
        pending = sorted(key for key in self.new_endpoints if key in old_endpoints and key not in proved)
        self.first_changed = list(pending)
        pending = [key for key in pending if key not in copied]
        patterns = self.counterexamples(pending[:self.settings["first_patterns"]])
        print(f"search: {len(pending)} endpoints differ, {len(patterns)} counter-examples")
        tries = 0
        while pending and tries < self.settings["tries"]:
            found = self.candidates(pending, patterns)
            if not found:
                break
            accepted = False
            for score, net, stand_in, parity, cone_nets, reached, moving in found[:3]:
                tries += 1
                trial = (net, stand_in, parity, moving)
                failing = self.unproved(reached, trial)
                if failing:
                    new_patterns = self.counterexamples(failing[:8], trial)
                    print(f"  {net} by {stand_in}: {len(failing)} of {len(reached)} endpoints not proved, "
                          f"{len(new_patterns)} counter-examples added")
                    patterns += new_patterns
                    if not new_patterns:
                        break
                    continue
                before = len(self.added)
                new_net = self.realize(stand_in, cone_nets, False, {}, [0])
                if parity:
                    new_net = self.create(self.settings["inverter"], {"A": new_net}, False)
                self.tainted |= cone_nets
                loads = self.move_pins(moving, new_net)
                self.substitutions.append((net, stand_in, parity, len(reached), len(self.added) - before, loads))
                print(f"  {net} takes revision net {stand_in}{' inverted' if parity else ''}: "
                      f"{len(reached)} endpoints, {len(self.added) - before} cells, {loads} loads moved")
                pending = [key for key in pending if key not in reached]
                accepted = True
                break
            if not accepted and not found:
                break

        # What the search could not mend is copied endpoint by endpoint.
        old_sources, old_endpoints = logic.sources_and_endpoints(self.old, INSERTED_PORTS)
        for key in pending:
            loaded = {net for net, loads in self.old.loads.items() if loads}
            self.copy_endpoint(key, old_endpoints)
            self.sweep([net for net in loaded if not self.old.loads.get(net)])
        return pending

    def copy_endpoint(self, key, old_endpoints):
        before = len(self.added)
        net = self.realize(self.new_endpoints[key], set(), False, {}, [0])
        if key.startswith("port:"):
            port = key[len("port:"):]
            self.move_pins({("port", port)}, net)
        else:
            inst_name, pin = key[len("box:"):].rsplit("/", 1)
            self.move_pins({(self.find_box(inst_name).name, pin)}, net)
        self.substitutions.append((key, self.new_endpoints[key], 0, 1, len(self.added) - before, 1))
        print(f"  {key} copied: {len(self.added) - before} cells")

    def find_box(self, name):
        for inst in self.old.instances.values():
            cell = self.library[inst.cell]
            if (logic.register_name(inst.name) if cell.sequential else inst.name) == name:
                return inst
        fail(f"no database register or macro {name}")

    def fan_in(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net in self.new_sources:
                continue
            seen.add(net)
            source = self.new.driver.get(net)
            if source is None or source[0] == "port":
                continue
            inst = source[0]
            cell = self.library[inst.cell]
            if not cell.combinational:
                continue
            for name in cell.inputs:
                if inst.pins.get(name) is not None:
                    stack.append(inst.pins[name])
        return [net for net in seen if net in self.new.driver]

    def sweep(self, nets):
        self.old.index()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.old.loads.get(net) or net in self.old.outputs.values():
                continue
            source = self.old.driver.get(net)
            if source is None or source[0] == "port":
                continue
            inst = source[0]
            cell = self.library[inst.cell]
            if not cell.combinational or inst.name in self.protected or inst.name not in self.old.instances:
                continue
            if any(self.old.loads.get(inst.pins.get(pin)) for pin in cell.outputs):
                continue
            del self.old.instances[inst.name]
            if inst in self.added:
                self.added.remove(inst)
            else:
                self.removed.append(inst)
            for name in cell.inputs:
                input_net = inst.pins.get(name)
                if input_net is not None:
                    self.old.loads[input_net] = [(load, pin) for load, pin in self.old.loads.get(input_net, [])
                                                 if load is not inst]
                    stack.append(input_net)
        self.old.index()


# Endpoints missing or not proved equal
def prove_endpoints(old, new, library, scratch):
    sources, endpoints = logic.sources_and_endpoints(old, INSERTED_PORTS)
    new_sources, new_endpoints = logic.sources_and_endpoints(new, INSERTED_PORTS)
    aig = logic.Aig()
    old_logic = logic.Logic(old, aig, sources, "old")
    new_logic = logic.Logic(new, aig, new_sources, "new")
    missing = [key for key in new_endpoints if key not in endpoints]
    keys = [key for key in new_endpoints if key in endpoints]
    outputs = []
    for key in keys:
        outputs.append(old_logic.literal(endpoints[key]))
        outputs.append(new_logic.literal(new_endpoints[key]))
    swept = logic.equivalence_classes(aig, outputs, scratch)
    return missing + [key for index, key in enumerate(keys) if swept[2 * index] != swept[2 * index + 1]], len(keys)


# Database edits, and wires off every touched net
def apply(block, db, patch):
    nets = {}
    for net in block.getNets():
        nets[logic.plain_name(net.getName())] = net
    touched = set()

    def net_named(name):
        if name not in nets:
            nets[name] = odb.dbNet_create(block, escaped(name))
            nets[name].setSigType("SIGNAL")
        return nets[name]

    insts = {logic.plain_name(inst.getName()): inst for inst in block.getInsts()}

    # A spare and its tie net are dont_touch, which bars any new connection. The spare
    # becomes logic, and the tie net is held again once its load has left.
    held_nets = []
    for inst in patch.spares_used:
        db_inst = insts[inst.name]
        db_inst.setDoNotTouch(False)
        for iterm in db_inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.isDoNotTouch():
                net.setDoNotTouch(False)
                held_nets.append(net)

    for inst in patch.removed:
        db_inst = insts.pop(inst.name)
        for iterm in db_inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL":
                touched.add(iterm.getNet().getName())
        odb.dbInst_destroy(db_inst)
    for name, inst in patch.old.instances.items():
        if name in insts:
            continue
        master = db.findMaster(inst.cell)
        if master is None:
            fail(f"no master {inst.cell}")
        insts[name] = odb.dbInst_create(block, master, escaped(name))

    for name, inst in patch.old.instances.items():
        db_inst = insts[name]
        for pin, net in inst.pins.items():
            iterm = db_inst.findITerm(pin)
            if iterm is None:
                fail(f"{inst.cell} has no pin {pin}")
            current = iterm.getNet()
            current_name = logic.plain_name(current.getName()) if current is not None else None
            if current_name == net:
                continue
            if current is not None:
                touched.add(current.getName())
                iterm.disconnect()
            if net is not None:
                target = net_named(net)
                iterm.connect(target)
                touched.add(target.getName())

    for bterm in block.getBTerms():
        name = logic.plain_name(bterm.getName())
        if name not in patch.old.outputs:
            continue
        current = bterm.getNet()
        wanted = patch.old.outputs[name]
        if current is not None and logic.plain_name(current.getName()) == wanted:
            continue
        if current is not None:
            touched.add(current.getName())
            bterm.disconnect()
        target = net_named(wanted)
        bterm.connect(target)
        touched.add(target.getName())

    for net in held_nets:
        if net.getITermCount() > 0:
            net.setDoNotTouch(True)

    rerouted = 0
    emptied = 0
    for name in touched:
        net = block.findNet(name)
        if net is None:
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            rerouted += 1
        if net.getITermCount() == 0 and net.getBTermCount() == 0:
            odb.dbNet_destroy(net)
            emptied += 1
    return rerouted, emptied


def main():
    started = time.time()
    level = os.environ["LEVEL"]
    start = os.environ["START"]
    out = os.environ["BUILD_DIR"]
    revision = os.environ.get("REVISION", os.path.basename(os.path.dirname(os.path.normpath(out))))
    os.makedirs(f"{out}/reports", exist_ok=True)

    library = logic.kit_liberty(os.environ.get("KIT_LIB_DIR", "build/kit"))
    # A top reads its hardened lane's timing view for the lane's pins.
    library.update(logic.read_liberty(os.environ.get("ECO_EXTRA_LIBERTY", "").split()))
    db = odb.dbDatabase.create()
    odb.read_db(db, f"{start}/6_final.odb")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    new = logic.read_verilog(f"{out}/1_synth.v", library)

    locations = {}
    protected = set()
    spares = []
    for inst in block.getInsts():
        name = logic.plain_name(inst.getName())
        box = inst.getBBox()
        locations[name] = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        if inst.isDoNotTouch() or name.startswith("spare_"):
            protected.add(name)
        if name.startswith("spare_") and not inst.getMaster().isSequential() and \
                not inst.getMaster().getName().startswith("TIE"):
            spares.append(name)
    # Spares and dont_touch cells are never swept
    old = logic.read_block(block, library)
    flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", next(inst.cell for inst in new.instances.values()
                                                       if inst.cell.startswith("DFFHQN"))).group(1)
    settings = {
        "revision": revision,
        "scratch": out,
        "locations": locations,
        "protected": protected,
        "spares": spares if os.environ.get("ECO_SPARES", "0") == "1" else [],
        "use_spares": os.environ.get("ECO_SPARES", "0") == "1",
        "spare_reach": float(os.environ.get("ECO_SPARE_REACH", "30")),
        "tries": 30,
        "first_patterns": 64,
        "scan_flop": "SDFHx1_",
        "scan_enable": "scan_en",
        "tie_low": f"TIELOx1_ASAP7_75t_{flavour}",
        "tie_high": f"TIEHIx1_ASAP7_75t_{flavour}",
        "inverter": "INVx1_ASAP7_75t_R",
        "buffer": "BUFx2_ASAP7_75t_R",
    }
    cell_limit = int(os.environ.get("ECO_CELL_LIMIT", "150"))
    patch = Patch(old, new, library, settings)
    print(f"read {len(old.instances)} database cells and {len(new.instances)} revision cells, {time.time() - started:.0f} s")

    # Registers
    loaded = {net for net, loads in old.loads.items() if loads}
    added, removed = patch.registers()
    for inst in removed:
        patch.remove_flop(inst)
    new_flops = [patch.add_flop(inst) for inst in added]
    print(f"registers: {len(added)} new, {len(removed)} removed")

    # Functions
    proved, aig = patch.prove()
    print(f"equivalence: {len(proved)} of {len(patch.new_endpoints)} endpoints proved unchanged, "
          f"{len(aig.ands)} AND nodes, {time.time() - started:.0f} s")

    # New flops take copies of their data cones.
    copied = set()
    for inst, new_inst in zip(new_flops, added):
        inst.pins["D"] = patch.realize(new_inst.pins["D"], set(), False, {}, [0])
        patch.old.index()
        copied.add(f"box:{logic.register_name(inst.name)}/D")

    patch.rectify(proved, copied)
    patch.sweep([net for net in loaded if not patch.old.loads.get(net)])

    # Endpoints that simulation passed and ABC does not are copied whole.
    for attempt in range(2):
        different, compared = prove_endpoints(patch.old, new, library, out)
        if not different:
            break
        print(f"{len(different)} endpoints not proved after the search, copied whole")
        old_sources, old_endpoints = logic.sources_and_endpoints(patch.old, INSERTED_PORTS)
        for key in different:
            if key in old_endpoints:
                loaded = {net for net, loads in patch.old.loads.items() if loads}
                patch.copy_endpoint(key, old_endpoints)
                patch.sweep([net for net in loaded if not patch.old.loads.get(net)])

    rerouted, emptied = apply(block, db, patch)

    # Proof of the result, read back from the database
    checked = logic.read_block(block, library)
    different, compared = prove_endpoints(checked, new, library, out)

    # Report
    added_cells = collections.Counter(inst.cell for inst in patch.added)
    removed_cells = collections.Counter(inst.cell for inst in patch.removed)
    seconds = time.time() - started
    with open(f"{out}/reports/eco_cones.txt", "w") as fh:
        fh.write(f"Cone copy of {out}/1_synth.v into {start}/6_final.odb\n\n")
        fh.write(f"endpoints compared {len(patch.new_endpoints)}, changed {len(patch.first_changed)}\n")
        fh.write(f"registers added {len(added)}, removed {len(removed)}\n")
        fh.write(f"cells added {len(patch.added)}, removed {len(patch.removed)}, resized 0, spares used {len(patch.spares_used)}\n")
        fh.write(f"nets stripped of their wires {rerouted}, nets deleted {emptied}\n")
        fh.write(f"endpoints proved equal after the patch {compared - len(different)} of {len(patch.new_endpoints)}\n\n")
        fh.write("substitutions (database net, revision net, endpoints mended, cells, loads moved)\n")
        for net, stand_in, parity, fixed, cells, loads in patch.substitutions:
            fh.write(f"  {net} {stand_in}{' inverted' if parity else ''} {fixed} {cells} {loads}\n")
        fh.write("\nchanged endpoints\n")
        for key in patch.first_changed:
            fh.write(f"  {key}\n")
        fh.write("\ncells added\n")
        for cell, count in sorted(added_cells.items()):
            fh.write(f"  {cell} {count}\n")
        fh.write("\ncells removed\n")
        for cell, count in sorted(removed_cells.items()):
            fh.write(f"  {cell} {count}\n")
        fh.write("\nnew registers\n")
        for inst in new_flops:
            fh.write(f"  {inst.name} {inst.cell}\n")
        fh.write("\nremoved registers\n")
        for inst in removed:
            fh.write(f"  {inst.name}\n")
        if different:
            fh.write("\nendpoints that differ after the patch\n")
            for key in different:
                fh.write(f"  {key}\n")

    if different:
        fail(f"{len(different)} endpoints differ from the revision after the patch, "
             f"first {different[:5]}; see {out}/reports/eco_cones.txt")
    if len(patch.added) > cell_limit:
        fail(f"the patch adds {len(patch.added)} cells, more than {cell_limit}")

    odb.write_db(db, f"{out}/eco_1_cones.odb")
    print(f"SUMMARY {level} cones: {len(patch.first_changed)} endpoints changed, {len(patch.added)} cells added,"
          f" {len(patch.removed)} removed, {len(patch.spares_used)} spares used, {compared} endpoints proved, {seconds:.0f} s")


main()
