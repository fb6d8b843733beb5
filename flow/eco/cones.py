# Cone copy: a revision's logic brought into the previous revision's routed database
# Run as: openroad -python -exit flow/eco/cones.py, with LEVEL, START, BUILD_DIR and REVISION set.

import collections
import os
import random
import re
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import logic  # noqa: E402

# Scan ports are added after synthesis and are not compared.
INSERTED_PORTS = [r"scan_in\[\d+\]", r"scan_out\[\d+\]"]


def describe(trial):
    net, kind, operand, moving = trial
    term = describe_operand(operand)
    return term if kind == "net" else f"{net} {kind.upper()} {term}"


def describe_operand(operand):
    if operand[0] == "net":
        return f"{'inverted ' if operand[2] else ''}revision net {operand[1]}"
    parts = [f"{'!' if parity else ''}{stand_in}" for stand_in, parity in operand[1:]]
    return f"({f' {operand[0].upper()} '.join(parts)}) of revision nets"


def operand_parts(operand):
    return [operand[1:]] if operand[0] == "net" else list(operand[1:])


def operand_literal(aig, new_logic, operand):
    if operand[0] == "net":
        return new_logic.literal(operand[1]) ^ operand[2]
    first, second = [new_logic.literal(stand_in) ^ parity for stand_in, parity in operand[1:]]
    return aig.conj(first, second) if operand[0] == "and" else aig.disj(first, second)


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
        self.renamed = {}
        self.realized = {}
        self.support_keys = {}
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
        # A port's own net comes last, so that a revision input is read from the copy behind
        # the port's input buffer, as the base's logic reads it, and not from the port's pin.
        found = [(old_net, (literal & 1) ^ parity) for old_net, parity in self.classes[literal >> 1]
                 if old_net not in self.tainted and old_net in self.old.driver]
        return sorted(found, key=lambda item: self.old.driver[item[0]][0] == "port")

    # Registers

    def registers(self):
        old_names = {logic.register_name(name): inst for name, inst in self.old.instances.items()
                     if self.library[inst.cell].sequential and not name.startswith("spare_")}
        new_names = {logic.register_name(name): inst for name, inst in self.new.instances.items()
                     if self.library[inst.cell].sequential}
        added = [inst for name, inst in new_names.items() if name not in old_names]
        removed = [inst for name, inst in old_names.items() if name not in new_names]
        return added, removed

    # A register that synthesis named afresh keeps its flop: the database's flop takes the
    # revision's name here, and keeps its own in the database, if its next state is then proved
    # equal. The revision's cmd_op_q[4] became u_booth.half_even, which would otherwise have
    # cost a new flop on the clock tree and a scan chain.
    def rename_register(self, inst, name):
        del self.old.instances[inst.name]
        self.renamed[name] = self.renamed.pop(inst.name, inst.name)
        if self.renamed[name] == name:
            del self.renamed[name]
        inst.name = name
        self.old.instances[name] = inst
        self.old.index()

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
        # The clock stays on its root net until the flops stage finds its leaf, and SI and SE
        # stay open until the flop joins a chain, where it takes the scan enable of the flop
        # that it is stitched ahead of, a leaf of the enable's buffer tree.
        pins = {"CLK": old_clock[0], "SE": None, "SI": None,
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

    # An operand, and the gate that qualifies the database net with it. OR of a net with an
    # AND of two, or AND with an OR of two, is one AO21 or OA21.
    def realize_trial(self, trial, forbidden, dry, cost):
        net, kind, operand, moving = trial
        if operand[0] == "net":
            parts = [operand[1:]]
        else:
            parts = operand[1:]
        nets = []
        memo = {}
        for stand_in, parity in parts:
            part = self.realize(stand_in, forbidden, dry, memo, cost)
            if parity:
                cost[0] += 1
                part = self.create(self.settings["inverter"], {"A": part}, dry)
            nets.append(part)
        cost[0] += 1
        if operand[0] == "net":
            if kind == "net":
                cost[0] -= 1
                return nets[0]
            return self.create(self.settings[kind], {"A": net, "B": nets[0]}, dry)
        if kind == "net":
            return self.create(self.settings[operand[0]], {"A": nets[0], "B": nets[1]}, dry)
        if (kind, operand[0]) == ("or", "and"):
            return self.create(self.settings["ao21"], {"A1": nets[0], "A2": nets[1], "B": net}, dry)
        if (kind, operand[0]) == ("and", "or"):
            return self.create(self.settings["oa21"], {"A1": nets[0], "A2": nets[1], "B": net}, dry)
        cost[0] += 1
        inner = self.create(self.settings[operand[0]], {"A": nets[0], "B": nets[1]}, dry)
        return self.create(self.settings[kind], {"A": net, "B": inner}, dry)

    def trial_cost(self, trial, forbidden):
        cost = [0]
        self.realize_trial(trial, forbidden, True, cost)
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
            net, kind, operand, moving = trial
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
            old_logic = logic.Logic(self.old, aig, old_sources, "old")
            if trial:
                literal = operand_literal(aig, new_logic, operand)
                if kind == "and":
                    literal = aig.conj(old_logic.literal(net), literal)
                elif kind == "or":
                    literal = aig.disj(old_logic.literal(net), literal)
                old_logic.literals["trial:stand_in"] = literal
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
        return [pattern for pattern in found if pattern is not None] + self.neighbours(found, keys)

    # Sources that a revision net reads
    def support(self, net):
        if net not in self.support_keys:
            keys = set()
            for inner in self.fan_in([net]):
                inst, pin = self.new.driver[inner]
                if inst == "port":
                    continue
                cell = self.library[inst.cell]
                for name in cell.inputs:
                    source = inst.pins.get(name)
                    if source in self.new_sources:
                        keys.add(self.new_sources[source])
            if net in self.new_sources:
                keys.add(self.new_sources[net])
            self.support_keys[net] = sorted(keys)
        return self.support_keys[net]

    # Counter-examples with one source of the endpoint's support flipped
    # A counter-example of a rounding tie sets 256 register bits just so, and random patterns
    # never do. Without its neighbours every candidate that is 1 on the few counter-examples
    # passes simulation, and the search spends its tries one counter-example at a time.
    def neighbours(self, patterns, keys):
        found = []
        for pattern, key in zip(patterns, keys):
            if pattern is None:
                continue
            support = self.support(self.new_endpoints[key])
            if len(support) > self.settings["neighbours"]:
                support = random.Random(key).sample(support, self.settings["neighbours"])
            for source in support:
                flipped = dict(pattern)
                flipped[source] = 1 - pattern.get(source, 0)
                found.append(flipped)
        return found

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

        # Logic levels, buffers and inverters aside: from the sources in both netlists, and to
        # the endpoints in the database
        def levels(simulation):
            level = {}
            for inst in simulation.order:
                cell = self.library[inst.cell]
                inputs = [level.get(inst.pins.get(name), 0) for name in cell.inputs]
                level[inst.pins.get(next(iter(cell.outputs)))] = (buffer_function(cell) is None) + max(inputs, default=0)
            return level

        new_level = levels(new_simulation)
        old_level = levels(simulation)
        height = collections.defaultdict(int)
        for inst in reversed(simulation.order):
            cell = self.library[inst.cell]
            output = inst.pins.get(next(iter(cell.outputs)))
            step = buffer_function(cell) is None
            for name in cell.inputs:
                net = inst.pins.get(name)
                if net is not None:
                    height[(inst.name, name)] = (height[output] if output not in old_sources else 0) + step
                    height[net] = max(height[net], height[(inst.name, name)])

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

        # Revision nets of the changed cones, and the registers and inputs that they read
        pool = self.fan_in([self.new_endpoints[key] for key in pending])
        pool += sorted({inst.pins[name] for inst, pin in (self.new.driver[net] for net in pool) if inst != "port"
                        for name in self.library[inst.cell].inputs if inst.pins.get(name) in self.new_sources})
        by_value = collections.defaultdict(list)
        for net in pool:
            by_value[new_values[net]].append(net)
            by_value[new_values[net] ^ full].append(net)
        pool_values = [(net, parity, new_values[net] ^ (full if parity else 0)) for net in pool for parity in (0, 1)]

        # Revision nets, or one gate of two of them, that equal a target where it matters
        def operands(target, care):
            if care == full:
                found = [("net", stand_in, int(new_values[stand_in] != target)) for stand_in in by_value.get(target, [])]
            else:
                found = [("net", stand_in, parity) for stand_in, parity, value in pool_values
                         if not (value ^ target) & care]
            for kind, inside in (("or", lambda value: not value & ~target & care),
                                 ("and", lambda value: not ~value & target & care)):
                parts = [(stand_in, parity, value) for stand_in, parity, value in pool_values if inside(value)]
                # The parts that cover the most of the target first, and the cheaper of those
                parts.sort(key=lambda part: (-bin((part[2] if kind == "or" else ~part[2] & full) & care).count("1"),
                                             stand_in_depth(part[0])))
                parts = parts[:self.settings["divisors"]]
                for first in range(len(parts)):
                    for second in range(first + 1, len(parts)):
                        a, b = parts[first][2], parts[second][2]
                        value = a | b if kind == "or" else a & b
                        if not (value ^ target) & care:
                            found.append((kind, parts[first][:2], parts[second][:2]))
            # With few patterns in care, many operands fit, and the shallow ones are the cheap ones.
            found.sort(key=lambda operand: sum(stand_in_depth(part[0]) for part in operand_parts(operand)))
            return found[:16]

        # Logic levels that a revision net would bring, none where the database has its function
        def stand_in_depth(stand_in):
            if stand_in in self.new_sources or self.equivalents(stand_in):
                return 0
            return new_level.get(stand_in, 0)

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

            # A change that qualifies the old function takes one gate on the net itself.
            current = values.get(net, 0)
            forms = [("net", care)]
            if not required & ~current & care:
                forms.append(("and", care & current))
            if not ~required & current & care & full:
                forms.append(("or", care & ~current & full))
            # A stand-in that would put its own depth in front of the old logic's, well past
            # the revision's depth at these endpoints, is left out. Taking one input of the
            # lane's tie comparator for a copy of the revision's comparator missed setup by
            # 797 ps at SS.
            behind = max(height.get(pin, 0) for pin in moving)
            limit = max(max(new_level.get(self.new_endpoints[key], 0), old_level.get(old_endpoints[key], 0))
                        for key in reached) + self.settings["depth_margin"]
            for kind, form_care in forms:
                if form_care == 0 or (kind != "net" and form_care == care):
                    continue
                for operand in operands(required, form_care):
                    depth = max(new_level.get(part[0], 0) for part in operand_parts(operand)) + (operand[0] != "net")
                    if depth + (kind != "net") + behind > limit:
                        continue
                    trial = (net, kind, operand, moving)
                    cost = self.trial_cost(trial, cone_nets)
                    found.append(((cost / len(reached), -len(reached), cost), trial, cone_nets, reached))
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
            for score, trial, cone_nets, reached in found[:3]:
                tries += 1
                net, kind, operand, moving = trial
                failing = self.unproved(reached, trial)
                if failing:
                    new_patterns = self.counterexamples(failing[:8], trial)
                    print(f"  {net} by {describe(trial)}: {len(failing)} of {len(reached)} endpoints not proved, "
                          f"{len(new_patterns)} patterns added")
                    patterns += new_patterns
                    if not new_patterns:
                        break
                    continue
                before = len(self.added)
                spares_before = len(self.spares_used)
                new_net = self.realize_trial(trial, cone_nets, False, [0])
                self.tainted |= cone_nets
                loads = self.move_pins(moving, new_net)
                spares = len(self.spares_used) - spares_before
                self.substitutions.append((net, describe(trial), len(reached), len(self.added) - before, spares, loads))
                print(f"  {net} takes {describe(trial)}: "
                      f"{len(reached)} endpoints, {len(self.added) - before} cells and {spares} spares, {loads} loads moved")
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
        self.substitutions.append((key, f"copy of {self.new_endpoints[key]}", 1, len(self.added) - before, 0, 1))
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
    for name, original in patch.renamed.items():
        insts[name] = insts.pop(original)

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
        "spares": spares if os.environ.get("ECO_SPARES", "1") == "1" else [],
        "use_spares": os.environ.get("ECO_SPARES", "1") == "1",
        # A spare may stand at most 30 um from the logic that it joins. Revision 1's decode
        # change on a spare NOR2 75 um away missed setup by 149 ps at SS, on a path that
        # had 243 ps of slack in run 33.
        "spare_reach": float(os.environ.get("ECO_SPARE_REACH", "30")),
        # Revision 2's sixteen read-data bits each needed a few failed proposals before
        # the one that proves, which 30 tries did not reach.
        "tries": 300,
        "first_patterns": 64,
        "divisors": 48,
        "neighbours": 256,
        "depth_margin": int(os.environ.get("ECO_DEPTH_MARGIN", "3")),
        "scan_flop": "SDFHx1_",
        "scan_enable": "scan_en",
        "tie_low": f"TIELOx1_ASAP7_75t_{flavour}",
        "tie_high": f"TIEHIx1_ASAP7_75t_{flavour}",
        "inverter": "INVx1_ASAP7_75t_R",
        "and": "AND2x2_ASAP7_75t_R",
        "or": "OR2x2_ASAP7_75t_R",
        "ao21": "AO21x1_ASAP7_75t_R",
        "oa21": "OA21x2_ASAP7_75t_R",
        "buffer": "BUFx2_ASAP7_75t_R",
    }
    cell_limit = int(os.environ.get("ECO_CELL_LIMIT", "150"))
    patch = Patch(old, new, library, settings)
    print(f"read {len(old.instances)} database cells and {len(new.instances)} revision cells, {time.time() - started:.0f} s")

    # Registers
    loaded = {net for net, loads in old.loads.items() if loads}
    added, removed = patch.registers()

    # Registers that only changed name, kept where the next state proves. A removed register
    # is paired first with an added one of the same leaf name (revision 2 makes u_seq's
    # arith_report a port, and synthesis names its flop arith_report), then of the same leaf
    # name without its index (synthesis keeps another copy of merged equal registers, as
    # column_rst_n[3] for column_rst_n[2]), and the rest in order.
    def leaf(inst, indexed=True):
        name = logic.register_name(inst.name).split(".")[-1]
        return name if indexed else re.sub(r"\[\d+\]$", "", name)

    pairs = []
    free_added = list(added)
    free_removed = list(removed)
    for indexed in (True, False):
        for old_inst in list(free_removed):
            match = [inst for inst in free_added if leaf(inst, indexed) == leaf(old_inst, indexed)]
            if match:
                pairs.append((old_inst, match[0], old_inst.name))
                free_added.remove(match[0])
                free_removed.remove(old_inst)
    pairs += [(old_inst, new_inst, old_inst.name) for old_inst, new_inst in zip(free_removed, free_added)]
    for old_inst, new_inst, name in pairs:
        patch.rename_register(old_inst, new_inst.name)
    proved, aig = patch.prove()
    renamed = []
    for old_inst, new_inst, name in pairs:
        if f"box:{logic.register_name(new_inst.name)}/D" in proved:
            renamed.append((name, new_inst.name))
            added.remove(new_inst)
            removed.remove(old_inst)
        else:
            patch.rename_register(old_inst, name)

    for inst in removed:
        patch.remove_flop(inst)
    new_flops = [patch.add_flop(inst) for inst in added]
    print(f"registers: {len(added)} new, {len(removed)} removed, {len(renamed)} renamed")
    if added or removed or len(renamed) < len(pairs):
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
    for name, original in patch.renamed.items():
        inst = checked.instances.pop(original)
        inst.name = name
        checked.instances[name] = inst
    different, compared = prove_endpoints(checked, new, library, out)

    # Report
    added_cells = collections.Counter(inst.cell for inst in patch.added)
    removed_cells = collections.Counter(inst.cell for inst in patch.removed)
    seconds = time.time() - started
    with open(f"{out}/reports/eco_cones.txt", "w") as fh:
        fh.write(f"Cone copy of {out}/1_synth.v into {start}/6_final.odb\n\n")
        fh.write(f"endpoints compared {len(patch.new_endpoints)}, changed {len(patch.first_changed)}\n")
        fh.write(f"registers added {len(added)}, removed {len(removed)}, kept under their database name {len(renamed)}\n")
        fh.write(f"cells added {len(patch.added)}, removed {len(patch.removed)}, resized 0, spares used {len(patch.spares_used)}\n")
        fh.write(f"nets stripped of their wires {rerouted}, nets deleted {emptied}\n")
        fh.write(f"endpoints proved equal after the patch {compared - len(different)} of {len(patch.new_endpoints)}\n\n")
        fh.write("substitutions\n")
        for net, stand_in, fixed, cells, spares, loads in patch.substitutions:
            fh.write(f"  {net}: {stand_in}, {fixed} endpoints, {cells} cells, {spares} spares, {loads} loads\n")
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
        fh.write("\nregisters that keep their database name\n")
        for name, revision_name in renamed:
            fh.write(f"  {name} for {revision_name}\n")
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
