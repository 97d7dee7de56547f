#!/usr/bin/env python3
"""Reset clears into running logic, on a gate netlist.

A flop, latch or partition whose asynchronous clear can assert while a receiver's does not must not reach that
receiver's inputs through logic that can move while the clear spreads. For each such pair the check forces the
sources of the two clears to every assignment that asserts the first and not the second, adds the hold that each
named clear source brings with it (--hold), and looks for a path that is still open.
"""
import argparse
import fnmatch
import itertools
import subprocess
import sys
import threading
from collections import defaultdict

import reset_check as rc


class Held(rc.Design):
    # a design with some nets held, for a clear source and the holds that go with it
    box_outputs = {}

    def __init__(self, netlist, cells, boxes, constants, nets):
        self.held_nets = dict(nets)
        super().__init__(netlist, cells, boxes, constants)
        # a partition's outputs drive their nets, and no other pin of it does
        for name, (cell_type, connections) in netlist.instances.items():
            if cell_type in boxes:
                for pin, bits in connections.items():
                    for bit in bits:
                        if pin in self.box_outputs.get(cell_type, ()):
                            self.drivers[bit] = ("box", name, pin)
                        elif self.drivers.get(bit) == ("box", name, pin):
                            del self.drivers[bit]

    def constant(self, net):
        if net in self.held_nets:
            return self.held_nets[net]
        return super().constant(net)


def source_net(design, source):
    # the net that a flop or partition output drives
    kind, item = source
    if kind == "flop":
        cell_type, connections = design.netlist.instances[item]
        outputs = [pin for pin, direction in design.cells[cell_type].directions.items() if direction == "output"]
        return [connections[pin][0] for pin in outputs if pin in connections]
    if kind == "port":
        return design.port_bits(item)
    return []


def value(design, net, assignment, memo):
    # the value of a net for given values of its sources, or None where a source is not given
    held = design.constant(net)
    if held is not None:
        return held
    if net in memo:
        return memo[net]
    memo[net] = None
    driver = design.drivers.get(net)
    result = None
    if driver is None:
        result = None
    elif driver[0] in ("port", "box"):
        result = assignment.get((driver[0], driver[1] if driver[0] == "port" else "%s/%s" % (driver[1], driver[2])))
    elif driver[0] == "assign" or design.cell_of(driver[1]).kind == "logic":
        cell_type, connections = design.netlist.instances[driver[1]]
        tree = ("pin", "A") if cell_type == "=" else design.cell_of(driver[1]).functions[driver[2]]
        pins = sorted(rc.function_pins(tree, set()))
        inputs = {pin: value(design, connections[pin][0], assignment, memo) for pin in pins}
        unknown = [pin for pin in pins if inputs[pin] is None]
        results = set()
        for levels in itertools.product((0, 1), repeat=len(unknown)):
            inputs.update(zip(unknown, levels))
            results.add(rc.evaluate(tree, inputs))
        if len(results) == 1:
            result = results.pop()
    elif design.cell_of(driver[1]).kind == "flop":
        result = assignment.get(("flop", driver[1]))
    memo[net] = result
    return result


def smt_tree(tree, names):
    kind = tree[0]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "pin":
        return names[tree[1]]
    if kind == "not":
        return "(not %s)" % smt_tree(tree[1], names)
    return "(%s %s %s)" % ({"and": "and", "or": "or", "xor": "xor"}[kind], smt_tree(tree[1], names),
                           smt_tree(tree[2], names))


def can_move(design, net, source_nets, solver):
    # whether the sources can move the net for some level of the cone's other inputs, asked of an SMT solver;
    # the gate-local trace above reads a mux built from several gates as open, which this settles
    lines = []
    defined = {}

    def name(net, copy):
        held = design.constant(net)
        if held is not None:
            return "true" if held else "false"
        key = (net, copy)
        if key in defined:
            return defined[key]
        label = "n%d_%s" % (len(defined), "ab"[copy])
        defined[key] = label
        driver = design.drivers.get(net)
        if net not in source_nets and copy == 1 and not depends[net]:
            # outside the sources' fanout both copies are the same net
            label = name(net, 0)
            defined[key] = label
            return label
        if driver and (driver[0] == "assign" or (driver[0] == "cell" and design.cell_of(driver[1]).kind == "logic")):
            cell_type, connections = design.netlist.instances[driver[1]]
            tree = ("pin", "A") if cell_type == "=" else design.cell_of(driver[1]).functions[driver[2]]
            pins = sorted(rc.function_pins(tree, set()))
            names = {pin: name(connections[pin][0], copy) for pin in pins}
            lines.append("(define-fun %s () Bool %s)" % (label, smt_tree(tree, names)))
        else:
            lines.append("(declare-const %s Bool)" % label)
        return label

    # nets that the sources reach within the cone
    depends = {}

    def reaches(net):
        if net in depends:
            return depends[net]
        depends[net] = False
        found = net in source_nets
        driver = design.drivers.get(net)
        if not found and design.constant(net) is None and driver and (
                driver[0] == "assign" or (driver[0] == "cell" and design.cell_of(driver[1]).kind == "logic")):
            cell_type, connections = design.netlist.instances[driver[1]]
            tree = ("pin", "A") if cell_type == "=" else design.cell_of(driver[1]).functions[driver[2]]
            for pin in rc.function_pins(tree, set()):
                if reaches(connections[pin][0]):
                    found = True
        depends[net] = found
        return found

    reaches(net)
    first = name(net, 0)
    second = name(net, 1)
    query = "\n".join(lines + ["(assert (not (= %s %s)))" % (first, second), "(check-sat)"]) + "\n"
    result = subprocess.run([solver, "-in", "-smt2"], input=query, capture_output=True, text=True, timeout=600)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        raise rc.CheckError("solver answered '%s' for net %s" % (answer or result.stderr.strip(), net))
    return answer == "sat"


class Clear:
    # the asynchronous clear of one item: pins and their assertion functions
    def __init__(self, design, pins):
        self.pins = pins
        self.sources = frozenset()
        for net, tree, pin in pins:
            for source in design.sources(net):
                if source[0] in ("flop", "port", "box"):
                    self.sources |= {source}
                elif source[0] != "constant":
                    raise rc.CheckError("clear net %s has source %s" % (net, source))

    def asserted(self, design, assignment):
        memo = {}
        for net, tree, pin in self.pins:
            level = value(design, net, assignment, memo)
            if level is None:
                raise rc.CheckError("clear net %s has no value" % net)
            if rc.evaluate(tree, {pin: level}):
                return True
        return False


def reset_levels(paths):
    # the level that each flop cell's asynchronous pins force, by pin
    levels = {}
    for path in paths:
        for top in rc.parse_liberty(path).groups:
            for group in top.find("cell"):
                for state in group.find("ff") + group.find("latch"):
                    for attribute, level in (("clear", 0), ("preset", 1)):
                        if attribute in state.attributes:
                            tree = rc.parse_function(state.attributes[attribute])
                            for pin in rc.function_pins(tree, set()):
                                levels[(group.args[0], pin)] = level
    return levels


def parse_holds(texts):
    # SOURCE=VALUE:HELD=HVALUE[,HELD=HVALUE]; a clear asserted with SOURCE at VALUE brings the holds with it
    holds = defaultdict(dict)
    for text in texts:
        source, _, held = text.partition(":")
        net, level = source.split("=")
        for item in held.split(","):
            held_net, held_level = item.split("=")
            holds[(net, int(level))][held_net] = int(held_level)
    return holds


def run(arguments):
    cells = rc.load_cells(arguments.liberty)
    boxes = {}
    for text in arguments.box:
        module, reset_pin, clock_pin = text.split(":")
        boxes[module] = (reset_pin, clock_pin)
    constants = {}
    for text in arguments.constant:
        port, level = text.split("=")
        constants[port] = int(level)
    levels_of = reset_levels(arguments.liberty)
    unused = defaultdict(set)
    for text in arguments.box_output:
        module, pins = text.split(":")
        Held.box_outputs.setdefault(module, set()).update(pins.split(","))
    for text in arguments.box_unused:
        module, pins = text.split(":")
        unused[module].update(pins.split(","))
    netlist = rc.parse_netlist(arguments.netlist, arguments.top)
    base = Held(netlist, cells, boxes, constants, {})
    holds = parse_holds(arguments.hold)
    state_rules = []
    for text in arguments.state:
        pattern, _, rule = text.partition("=")
        net, level = rule.split(":")
        state_rules.append((pattern, net, int(level)))
    for pattern in arguments.synchronizer + [rule[0] for rule in state_rules]:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in netlist.instances):
            raise rc.CheckError("pattern %s matches no instance" % pattern)
    for net in {n for rule in holds.values() for n in rule} | {net for net, _ in holds} | {r[1] for r in state_rules}:
        if net not in base.drivers:
            raise rc.CheckError("held net %s is not driven in the netlist" % net)

    # clears of every flop, latch and partition, and the flops behind each clock gate
    clears = {}
    clock_gates = {}
    receivers = []
    for name, (cell_type, connections) in sorted(netlist.instances.items()):
        if cell_type in boxes:
            reset_pin, clock_pin = boxes[cell_type]
            net = connections[reset_pin][0]
            clears[("box", name)] = Clear(base, [(net, ("not", ("pin", "R")), "R")])
            for pin, bits in connections.items():
                if pin in (reset_pin, clock_pin) or pin in unused[cell_type] or pin in Held.box_outputs[cell_type]:
                    continue
                for bit in bits:
                    driver = base.drivers.get(bit)
                    if not (driver and driver[0] == "box" and driver[1] == name):
                        receivers.append((("box", name), pin, bit))
            continue
        cell = cells.get(cell_type)
        if cell is None:
            continue
        if cell.kind in ("flop", "latch"):
            pins = []
            for pin, tree in cell.async_pins.items():
                net = connections[pin][0]
                if base.sources(net) != frozenset([("constant", 0 if rc.evaluate(tree, {pin: 1}) else 1)]):
                    pins.append((net, tree, pin))
            clears[("flop", name)] = Clear(base, pins)
            skip = {cell.clock_pin} | set(cell.async_pins)
            for pin, direction in cell.directions.items():
                if direction == "input" and pin not in skip and pin in connections:
                    receivers.append((("flop", name), pin, connections[pin][0]))
        elif cell.kind == "clock_gate":
            clock_gates[name] = cell
            for pin, direction in cell.directions.items():
                if direction == "input" and pin != cell.clock_pin and pin in connections:
                    receivers.append((("gate", name), pin, connections[pin][0]))
        elif cell.kind == "macro":
            clock = cell.clock_pin
            for pin, direction in cell.directions.items():
                if direction == "input" and pin in connections and pin != clock and not pin.endswith("CLK"):
                    for bit in connections[pin]:
                        receivers.append((("macro", name), pin, bit))

    # a clock gate counts as cleared when every flop behind it is
    loads = defaultdict(list)
    for name, (cell_type, connections) in netlist.instances.items():
        for pin, bits in connections.items():
            for bit in bits:
                loads[bit].append((name, pin))

    def gated_flops(gate, seen):
        cell = clock_gates[gate]
        found = []
        frontier = [netlist.instances[gate][1][cell.gate_output][0]]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                cell_type = netlist.instances[name][0]
                load = cells.get(cell_type)
                if ("flop", name) in clears and load is not None and pin == load.clock_pin:
                    found.append(("flop", name))
                elif name in clock_gates and pin == clock_gates[name].clock_pin:
                    found.extend(gated_flops(name, seen))
                elif load is not None and load.kind == "logic":
                    for out, direction in load.directions.items():
                        if direction == "output":
                            frontier.extend(netlist.instances[name][1].get(out, []))
                elif cell_type in boxes or (load is not None and load.kind == "macro"):
                    found.append(("box" if cell_type in boxes else "macro", name))
        return found

    gate_loads = {gate: gated_flops(gate, set()) for gate in clock_gates}

    def receiver_asserted(receiver, design, assignment):
        kind, name = receiver
        if kind in ("flop", "box"):
            return clears[receiver].asserted(design, assignment)
        if kind == "gate":
            items = gate_loads[name]
            return bool(items) and all(receiver_asserted(item, design, assignment) for item in items)
        if kind == "macro":
            memo = {}
            return any(fnmatch.fnmatchcase(name, pattern) and value(design, net, assignment, memo) == level
                       for pattern, net, level in state_rules)
        return False

    def receiver_sources(receiver):
        kind, name = receiver
        if kind in ("flop", "box"):
            return clears[receiver].sources
        if kind == "gate":
            found = frozenset()
            for item in gate_loads[name]:
                found |= receiver_sources(item)
            return found
        if kind == "macro":
            found = frozenset()
            for pattern, net, level in state_rules:
                if fnmatch.fnmatchcase(name, pattern):
                    found |= base.sources(net)
            return found
        return frozenset()

    def held_nets(assignment):
        # the sources' levels and the holds that they bring, or None where a hold contradicts a level
        nets = {}
        for (kind, item), level in assignment.items():
            if kind == "flop":
                for net in source_net(base, (kind, item)):
                    nets[net] = level
        for net, level in list(nets.items()):
            for held, held_level in holds.get((net, level), {}).items():
                if nets.get(held, held_level) != held_level:
                    return None
                nets[held] = held_level
        return nets

    def held_design(nets):
        key = tuple(sorted(nets.items()))
        if key not in designs:
            designs[key] = Held(netlist, cells, boxes, constants, nets)
        return designs[key]

    def settle(assignment):
        # a flop among the sources whose own clear is asserted takes its reset level, as it does soon after
        changed = True
        while changed:
            changed = False
            for variable in list(assignment):
                if variable[0] != "flop" or not clears[variable].pins:
                    continue
                memo = {}
                for net, tree, pin in clears[variable].pins:
                    level = value(base, net, assignment, memo)
                    if level is not None and rc.evaluate(tree, {pin: level}):
                        forced = levels_of[(netlist.instances[variable[1]][0], pin)]
                        if assignment[variable] != forced:
                            assignment[variable] = forced
                            changed = True
        return assignment

    def clock_gate_of(flop):
        # the clock gate that clocks a flop, through buffers and inverters, if any
        cell = cells[netlist.instances[flop][0]]
        net = netlist.instances[flop][1][cell.clock_pin][0]
        for _ in range(64):
            driver = base.drivers.get(net)
            if driver is None or driver[0] != "cell":
                return None
            if driver[1] in clock_gates:
                return driver[1]
            moving = base.logic(driver[1], driver[2])[1] if base.cell_of(driver[1]).kind == "logic" else []
            if len(moving) != 1:
                return None
            net = moving[0][1]
        return None

    def gate_closed(gate, design):
        cell = clock_gates[gate]
        connections = netlist.instances[gate][1]
        return all(design.constant(connections[pin][0]) == 0 for pin, direction in cell.directions.items()
                   if direction == "input" and pin != cell.clock_pin)

    gate_memo = {}
    solved = {}
    designs = {}
    open_paths = defaultdict(set)
    masked = defaultdict(set)
    checked = 0
    for receiver, pin, net in receivers:
        if receiver[0] == "flop" and any(fnmatch.fnmatchcase(receiver[1], p) for p in arguments.synchronizer):
            continue
        for source in base.sources(net):
            if source[0] == "box":
                item = ("box", source[1].split("/")[0])
            elif source[0] == "flop":
                item = source
            else:
                continue
            clear = clears.get(item)
            if clear is None or not clear.pins:
                continue
            if item == receiver:
                continue
            variables = sorted(clear.sources | receiver_sources(receiver))
            if len(variables) > 12:
                raise rc.CheckError("clears of %s and %s have %d sources" % (item[1], receiver[1], len(variables)))
            seen = set()
            for levels in itertools.product((0, 1), repeat=len(variables)):
                assignment = settle(dict(zip(variables, levels)))
                frozen = tuple(sorted(assignment.items()))
                if frozen in seen:
                    continue
                seen.add(frozen)
                if not clear.asserted(base, assignment) or receiver_asserted(receiver, base, assignment):
                    continue
                nets = held_nets(assignment)
                if nets is None:
                    continue
                checked += 1
                design = held_design(nets)
                key = (rc.group_name(item[1]), receiver[0], rc.group_name(receiver[1]) + "/" + pin)
                cause = ", ".join("%s=%d" % (rc.group_name(v[1]), l) for v, l in sorted(assignment.items()))
                if receiver[0] == "flop":
                    if receiver[1] not in gate_memo:
                        gate_memo[receiver[1]] = clock_gate_of(receiver[1])
                    gate = gate_memo[receiver[1]]
                    if gate is not None and gate_closed(gate, design):
                        masked[key].add(cause)
                        continue
                reached = design.constant(net) is None and item in {
                    ("box", s[1].split("/")[0]) if s[0] == "box" else s for s in design.sources(net)}
                if reached:
                    if item[0] == "box":
                        nets = {bit for pin, bits in netlist.instances[item[1]][1].items() for bit in bits
                                if design.drivers.get(bit, ("",))[0] == "box"}
                    else:
                        nets = set(source_net(design, item))
                    memo_key = (id(design), net, item)
                    if memo_key not in solved:
                        solved[memo_key] = can_move(design, net, nets, arguments.solver)
                    reached = solved[memo_key]
                if reached:
                    open_paths[key].add(cause)
                else:
                    masked[key].add(cause)

    for key in sorted(masked):
        if key not in open_paths:
            print("crossing: held %s -> %s %s" % (key[0], key[1], key[2]))
    for key in sorted(open_paths):
        print("crossing: OPEN %s -> %s %s when %s" % (key[0], key[1], key[2], " | ".join(sorted(open_paths[key]))))
    problems = base.problems
    for problem in problems:
        print("crossing: FAIL unparsed %s" % problem)
    verdict = "FAIL" if open_paths or problems else "PASS"
    print("crossing: %s %d receivers, %d cases checked, %d paths held, %d open, %d unparsed items" % (
        verdict, len(receivers), checked, len(set(masked) - set(open_paths)), len(open_paths), len(problems)))
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--box", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--state", action="append", default=[])
    parser.add_argument("--synchronizer", action="append", default=[])
    parser.add_argument("--box-output", action="append", default=[])
    parser.add_argument("--box-unused", action="append", default=[])
    parser.add_argument("--solver", default="z3")
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []

    def body():
        try:
            result.append(run(arguments))
        except rc.CheckError as error:
            print("crossing: FAIL unparsed %s" % error)
            result.append(1)
        except Exception as error:
            print("crossing: FAIL crashed: %r" % error)
            result.append(1)

    thread = threading.Thread(target=body)
    thread.start()
    thread.join()
    sys.exit(result[0] if result else 1)


if __name__ == "__main__":
    main()
