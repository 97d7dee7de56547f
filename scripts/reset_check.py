#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
import threading
from collections import defaultdict


class CheckError(Exception):
    pass


# liberty reading

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            # the semicolon after a simple attribute is optional
            stack[-1].attributes[name] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                stack[-1].attributes.setdefault(name, " ".join(args))
        else:
            raise CheckError("%s: unparsed liberty near '%s %s'" % (path, name, following))
    if len(stack) != 1:
        raise CheckError("%s: unbalanced braces" % path)
    return root


# boolean functions of liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError("unparsed function '%s'" % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return ("not", inner)
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise CheckError("unbalanced function '%s'" % text)
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("pin", token)
        else:
            raise CheckError("unparsed function '%s'" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() not in (None, ")", "|", "+", "^"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if peek() is not None:
        raise CheckError("unparsed function '%s'" % text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_pins(tree, found):
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for branch in tree[1:]:
            function_pins(branch, found)
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "unknown"
        self.clock_pin = None
        self.async_pins = {}
        self.gate_output = None


def load_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        for top in library.groups:
            for group in top.find("cell"):
                cell = Cell(group.args[0])
                internal = set()
                for pin in group.find("pin") + group.find("bus"):
                    direction = pin.attributes.get("direction", "")
                    if direction == "internal":
                        internal.add(pin.args[0])
                        continue
                    cell.directions[pin.args[0]] = direction
                    if "function" in pin.attributes:
                        cell.functions[pin.args[0]] = parse_function(pin.attributes["function"])
                    if pin.attributes.get("clock_gate_clock_pin") == "true":
                        cell.clock_pin = pin.args[0]
                    if pin.attributes.get("clock_gate_out_pin") == "true":
                        cell.gate_output = pin.args[0]
                storage = group.find("ff") + group.find("latch")
                if storage:
                    state = storage[0]
                    cell.kind = "flop" if state.kind == "ff" else "latch"
                    clock = parse_function(state.attributes.get("clocked_on") or state.attributes.get("enable", ""))
                    cell.clock_pin = sorted(function_pins(clock, set()))[0]
                    for attribute in ("clear", "preset"):
                        if attribute in state.attributes:
                            tree = parse_function(state.attributes[attribute])
                            for pin in function_pins(tree, set()):
                                cell.async_pins[pin] = tree
                    outputs = set(state.args)
                    cell.functions = {pin: tree for pin, tree in cell.functions.items()
                                      if not function_pins(tree, set()) & outputs}
                elif "clock_gating_integrated_cell" in group.attributes:
                    cell.kind = "clock_gate"
                elif group.find("memory"):
                    cell.kind = "macro"
                elif cell.functions and not internal and not group.find("statetable"):
                    cell.kind = "logic"
                cells[cell.name] = cell
    return cells


# netlist reading

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:=#]", re.S)


def verilog_tokens(path):
    text = open(path).read()
    position = 0
    tokens = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise CheckError("%s: unparsed text near '%s'" % (path, text[position:position + 40]))
        token = match.group(0)
        position = match.end()
        if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        tokens.append(token[1:] if token.startswith("\\") else token)
    return tokens


class Netlist:
    def __init__(self):
        self.ports = {}
        self.vectors = {}
        self.instances = {}


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search("[xzXZ]", digits):
        raise CheckError("unknown constant %s" % token)
    number = int(digits, base)
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


def parse_netlist(path, top):
    tokens = verilog_tokens(path)
    position = 0
    netlist = None
    assign_count = 0

    def expect(text):
        nonlocal position
        if tokens[position] != text:
            raise CheckError("%s: expected '%s' near '%s'" % (path, text, " ".join(tokens[position:position + 8])))
        position += 1

    def bits_of(name):
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        position += 1
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return ["%s[%d]" % (token, bit) for bit in range(high, low + step, step)]
            position += 3
            return ["%s[%d]" % (token, high)]
        return bits_of(token)

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            name = tokens[position + 1]
            position += 2
            while tokens[position] != ";":
                position += 1
            position += 1
            if name == top:
                netlist = Netlist()
            continue
        if token == "endmodule":
            position += 1
            if netlist is not None:
                break
            continue
        if netlist is None:
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = tokens[position]
                position += 1
                if span:
                    netlist.vectors[name] = span
                if token != "wire":
                    netlist.ports[name] = token
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
            continue
        if token == "assign":
            position += 1
            target = expression()
            expect("=")
            source = expression()
            expect(";")
            if len(target) != len(source):
                raise CheckError("%s: assign of unequal widths near '%s'" % (path, target[0]))
            for left, right in zip(target, source):
                assign_count += 1
                netlist.instances["assign_%d" % assign_count] = ("=", {"A": [right], "X": [left]})
            continue
        cell_type = token
        position += 1
        if tokens[position] == "#":
            raise CheckError("%s: parameter override on %s" % (path, cell_type))
        name = tokens[position]
        position += 1
        expect("(")
        connections = {}
        while tokens[position] != ")":
            expect(".")
            pin = tokens[position]
            position += 1
            expect("(")
            connections[pin] = [] if tokens[position] == ")" else expression()
            expect(")")
            if tokens[position] == ",":
                position += 1
        position += 1
        expect(";")
        if name in netlist.instances:
            raise CheckError("%s: instance %s twice" % (path, name))
        netlist.instances[name] = (cell_type, connections)
    if netlist is None:
        raise CheckError("%s: no module %s" % (path, top))
    return netlist


# tracing

class Design:
    def __init__(self, netlist, cells, boxes, constants):
        self.netlist = netlist
        self.cells = cells
        self.boxes = boxes
        self.constants = constants
        self.drivers = {}
        self.problems = []
        self.constant_memo = {}
        self.source_memo = {}
        self.clock_memo = {}
        self.logic_memo = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.drive(bit, ("port", port, bit))
        for name, (cell_type, connections) in netlist.instances.items():
            if cell_type == "=":
                self.drive(connections["X"][0], ("assign", name, "X"))
                continue
            if cell_type in boxes:
                continue
            cell = cells.get(cell_type)
            if cell is None:
                self.problems.append("unknown cell %s (%s)" % (cell_type, name))
                continue
            for pin, bits in connections.items():
                if pin not in cell.directions:
                    self.problems.append("pin %s is not on cell %s (%s)" % (pin, cell_type, name))
                elif cell.directions[pin] in ("output", "inout"):
                    for bit in bits:
                        self.drive(bit, ("cell", name, pin))
        for name, (cell_type, connections) in netlist.instances.items():
            if cell_type in boxes:
                for pin, bits in connections.items():
                    for bit in bits:
                        if bit not in self.drivers and not bit.startswith("1'b"):
                            self.drive(bit, ("box", name, pin))

    def port_bits(self, port):
        if port in self.netlist.vectors:
            high, low = self.netlist.vectors[port]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (port, bit) for bit in range(high, low + step, step)]
        return [port]

    def drive(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.drivers:
            self.problems.append("net %s has two drivers" % net)
        self.drivers[net] = driver

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def input_nets(self, instance, pins):
        connections = self.netlist.instances[instance][1]
        nets = {}
        for pin in pins:
            bits = connections.get(pin)
            if bits is None or len(bits) != 1:
                raise CheckError("pin %s of %s is unconnected" % (pin, instance))
            nets[pin] = bits[0]
        return nets

    def logic(self, instance, pin):
        # the inputs of a gate that can move its output with the constant inputs held
        key = (instance, pin)
        if key in self.logic_memo:
            return self.logic_memo[key]
        cell_type, connections = self.netlist.instances[instance]
        if cell_type == "=":
            tree = ("pin", "A")
        else:
            tree = self.cell_of(instance).functions[pin]
        names = sorted(function_pins(tree, set()))
        nets = self.input_nets(instance, names)
        fixed = {name: self.constant(net) for name, net in nets.items()}
        free = [name for name in names if fixed[name] is None]
        outputs = {}
        for values in itertools.product((0, 1), repeat=len(free)):
            assignment = dict(fixed)
            assignment.update(zip(free, values))
            outputs[values] = evaluate(tree, assignment)
        moving = []
        for index, name in enumerate(free):
            if any(outputs[values] != outputs[values[:index] + (1,) + values[index + 1:]]
                   for values in outputs if values[index] == 0):
                moving.append((name, nets[name]))
        results = set(outputs.values())
        value = results.pop() if len(results) == 1 else None
        self.logic_memo[key] = (value, moving)
        return value, moving

    def constant(self, net):
        if net.startswith("1'b"):
            return int(net[-1])
        if net in self.constant_memo:
            # a loop is taken as moving, and the trace of sources reports it
            if self.constant_memo[net] == "busy":
                return None
            return self.constant_memo[net]
        self.constant_memo[net] = "busy"
        value = None
        driver = self.drivers.get(net)
        if driver and driver[0] == "port":
            value = self.constants.get(driver[1])
        elif driver and driver[0] == "assign":
            value = self.logic(driver[1], "X")[0]
        elif driver and driver[0] == "cell" and self.cell_of(driver[1]).kind == "logic":
            value = self.logic(driver[1], driver[2])[0]
        self.constant_memo[net] = value
        return value

    def sources(self, net):
        # flops, ports and untraced items that can move this net
        if net in self.source_memo:
            if self.source_memo[net] == "busy":
                return frozenset([("loop", net)])
            return self.source_memo[net]
        value = self.constant(net)
        if value is not None:
            return frozenset([("constant", value)])
        self.source_memo[net] = "busy"
        driver = self.drivers.get(net)
        if driver is None:
            found = frozenset([("undriven", net)])
        elif driver[0] == "port":
            found = frozenset([("port", driver[1])])
        elif driver[0] == "box":
            found = frozenset([("box", "%s/%s" % (driver[1], driver[2]))])
        else:
            kind = "logic" if driver[0] == "assign" else self.cell_of(driver[1]).kind
            if kind == "logic":
                found = frozenset()
                for _, input_net in self.logic(driver[1], driver[2])[1]:
                    found |= self.sources(input_net)
            elif kind == "flop":
                found = frozenset([("flop", driver[1])])
            else:
                found = frozenset([(kind, "%s/%s" % (driver[1], driver[2]))])
        self.source_memo[net] = found
        return found

    def instance_clock(self, instance, pin=None):
        pin = pin or self.cell_of(instance).clock_pin
        return self.clock(self.input_nets(instance, [pin])[pin])

    def clock(self, net):
        # the clock port behind a clock pin, through buffers, inverters and clock gates
        if net in self.clock_memo:
            if self.clock_memo[net] == "busy":
                return "loop through net %s" % net
            return self.clock_memo[net]
        self.clock_memo[net] = "busy"
        driver = self.drivers.get(net)
        if driver is None:
            result = "undriven net %s" % net
        elif driver[0] == "port":
            result = driver[1]
        elif driver[0] == "box":
            result = "partition output %s/%s" % (driver[1], driver[2])
        else:
            kind = "logic" if driver[0] == "assign" else self.cell_of(driver[1]).kind
            if kind == "logic":
                moving = self.logic(driver[1], driver[2])[1]
                if len(moving) == 1:
                    result = self.clock(moving[0][1])
                else:
                    result = "gate %s with %d moving inputs" % (driver[1], len(moving))
            elif kind == "clock_gate":
                cell = self.cell_of(driver[1])
                result = self.clock(self.input_nets(driver[1], [cell.clock_pin])[cell.clock_pin])
            else:
                result = "%s output %s/%s" % (kind, driver[1], driver[2])
        self.clock_memo[net] = result
        return result


def group_name(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def describe(source, design, clocks):
    kind, item = source
    if kind == "flop":
        clock = design.instance_clock(item)
        return "flop %s on %s" % (group_name(item), clock if clock in clocks else "untraced clock (%s)" % clock)
    if kind == "constant":
        return "constant %d" % item
    return "%s %s" % (kind, group_name(item))


def run(arguments):
    cells = load_cells(arguments.liberty)
    boxes = {}
    for text in arguments.box:
        module, reset_pin, clock_pin = text.split(":")
        boxes[module] = (reset_pin, clock_pin)
    constants = {}
    for text in arguments.constant:
        port, value = text.split("=")
        constants[port] = int(value)
    netlist = parse_netlist(arguments.netlist, arguments.top)
    design = Design(netlist, cells, boxes, constants)
    clocks = set(arguments.clocks)

    # subjects: asynchronous pins of flops and latches, and the partitions' resets
    subjects = []
    for name, (cell_type, connections) in sorted(netlist.instances.items()):
        if cell_type in boxes:
            reset_pin, clock_pin = boxes[cell_type]
            subjects.append((name, {reset_pin: ("not", ("pin", reset_pin))}, clock_pin))
        elif cell_type in cells and cells[cell_type].async_pins:
            cell = cells[cell_type]
            subjects.append((name, cell.async_pins, cell.clock_pin))

    failures = defaultdict(list)
    clean = {}
    tied = 0
    for name, async_pins, clock_pin in subjects:
        reasons = set()
        origins = set()
        active = False
        clock = design.instance_clock(name, clock_pin)
        for pin, tree in sorted(async_pins.items()):
            net = design.input_nets(name, [pin])[pin]
            found = design.sources(net)
            if len(found) == 1 and next(iter(found))[0] == "constant":
                value = next(iter(found))[1]
                if evaluate(tree, {pin: value}):
                    reasons.add("%s held asserted" % pin)
                continue
            active = True
            for source in found:
                if source[0] == "flop" and design.instance_clock(source[1]) == clock and clock in clocks:
                    origins.add(source[1])
                    continue
                reasons.add("%s <- %s" % (pin, describe(source, design, clocks)))
        if active and clock not in clocks:
            reasons.add("untraced clock (%s)" % clock)
        if reasons:
            failures[(group_name(name), clock, tuple(sorted(reasons)))].append(name)
        elif active:
            clean[name] = (clock, origins)
        else:
            tied += 1

    # a flop reset by a failing flop of its own clock still asserts asynchronously
    failing = {name for members in failures.values() for name in members}
    behind = {}
    changed = True
    while changed:
        changed = False
        for name, (clock, origins) in clean.items():
            if name not in behind and origins & (failing | set(behind)):
                behind[name] = (clock, origins)
                changed = True

    passes = defaultdict(int)
    behind_groups = defaultdict(int)
    for name, (clock, origins) in clean.items():
        key = (clock, tuple(sorted({group_name(origin) for origin in origins})))
        if name in behind:
            behind_groups[key] += 1
        else:
            passes[key] += 1
    for (clock, origins), count in sorted(passes.items()):
        print("reset: pass %d on %s from %s" % (count, clock, ", ".join(origins)))
    failed = 0
    for (group, clock, reasons), members in sorted(failures.items()):
        failed += len(members)
        print("reset: FAIL %s (%d, %s) %s" % (group, len(members), clock, "; ".join(reasons)))
    for (clock, origins), count in sorted(behind_groups.items()):
        print("reset: FAIL %d on %s asserted through %s" % (count, clock, ", ".join(origins)))
    for problem in design.problems:
        print("reset: FAIL unparsed %s" % problem)
    verdict = "FAIL" if failed or behind or design.problems else "PASS"
    print("reset: %s %d subjects, %d pass, %d fail in %d groups, %d behind them, %d tied inactive, %d unparsed items" % (
        verdict, len(subjects), len(clean) - len(behind), failed, len(failures), len(behind), tied,
        len(design.problems)))
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--box", action="append", default=[])
    arguments = parser.parse_args()

    # deep gate chains recurse, so the check runs on a thread with a large stack
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []

    def body():
        try:
            result.append(run(arguments))
        except CheckError as error:
            print("reset: FAIL unparsed %s" % error)
            result.append(1)
        except Exception as error:
            print("reset: FAIL crashed: %r" % error)
            result.append(1)

    thread = threading.Thread(target=body)
    thread.start()
    thread.join()
    sys.exit(result[0] if result else 1)


if __name__ == "__main__":
    main()
