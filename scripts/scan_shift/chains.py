#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
SEQUENTIAL = re.compile(r"^sg13g2_(df|dl[hl]|sdf)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = self.range()
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return ["1'b" + digit for digit in digits.zfill(int(width))[-int(width):]]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)


def cell_outputs(files):
    outputs = {}
    for path in files:
        text = open(path).read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\b(wire|reg)\b|\[[^\]]*\]", " ", declaration)
                names.update(part.strip() for part in declaration.split(",") if part.strip())
            outputs[name] = names
    return outputs


class Design:
    def __init__(self, modules, top, outputs):
        self.parent = {}
        self.cells = []
        self.outputs = outputs
        root = modules[top]
        self.walk(modules, root, "", {})
        self.loads = defaultdict(list)
        self.drivers = {}
        for index, (cell, name, pins) in enumerate(self.cells):
            if cell not in outputs:
                raise SystemExit(f"FAIL no model of cell {cell} ({name})")
            for pin, nets in pins.items():
                for net in nets:
                    net = self.find(net)
                    if pin in outputs[cell]:
                        self.drivers[net] = (index, pin)
                    else:
                        self.loads[net].append((index, pin))
        self.input_ports = {}
        self.output_ports = {}
        for port in root.ports:
            for bit in root.bits(port):
                if root.directions.get(port) == "input":
                    self.input_ports[self.find(bit)] = bit
                else:
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def walk(self, modules, module, prefix, ports):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return ports.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.union(net(left), net(right))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    for child_bit, bit in zip(child.bits(pin), bits):
                        mapping[child_bit] = net(bit)
                self.walk(modules, child, prefix + name.lstrip("\\") + "/", mapping)
            else:
                self.cells.append((cell, prefix + name.lstrip("\\"), {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}))

    def pin_net(self, index, pin):
        nets = self.cells[index][2].get(pin, [])
        return self.find(nets[0]) if nets else None

    def scan_sinks(self, net, parity, scan_out):
        # buffers and inverters are followed; scan data pins and scan output ports end the search
        sinks = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith(scan_out + "["):
                    sinks.append(("port", port, parity))
            for index, pin in self.loads.get(net, []):
                cell = self.cells[index][0]
                if pin == "SCD":
                    sinks.append(("flop", index, parity))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.pin_net(index, "X"), parity))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.pin_net(index, "Y"), parity ^ 1))
        return sinks

    def clock_of(self, index, memo):
        net = self.pin_net(index, "CLK")
        path = []
        while net is not None:
            if net in memo:
                break
            path.append(net)
            if net in self.input_ports:
                memo[net] = self.input_ports[net]
                break
            if net not in self.drivers:
                memo[net] = "undriven"
                break
            driver, _ = self.drivers[net]
            cell = self.cells[driver][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(driver, "A")
            elif CLOCK_GATE.match(cell):
                net = self.pin_net(driver, "CLK")
            else:
                memo[net] = f"logic ({cell} {self.cells[driver][1]})"
                break
        source = memo.get(net, "undriven") if net is not None else "unconnected"
        for step in path:
            memo[step] = source
        return source


def trace(design, chains, scan_in, scan_out):
    faults = []
    results = []
    on_chain = set()
    clocks = {}
    for chain in range(chains):
        port = f"{scan_in}[{chain}]"
        start = next((net for net, name in design.input_ports.items() if name == port), None)
        flops = []
        parity = 0
        end = None
        if start is None:
            faults.append(f"chain {chain}: no port {port}")
        elif not design.loads.get(start) and start not in design.output_ports:
            faults.append(f"chain {chain}: {port} is connected to nothing")
        else:
            net = start
            while True:
                sinks = design.scan_sinks(net, parity, scan_out)
                if not sinks:
                    where = design.cells[flops[-1][0]][1] if flops else port
                    faults.append(f"chain {chain}: broken after {where}, which reaches no scan data pin or scan output")
                    break
                if len(sinks) > 1:
                    names = [design.cells[item][1] if kind == "flop" else item for kind, item, _ in sinks]
                    faults.append(f"chain {chain}: forks after {len(flops)} flops into {', '.join(names[:4])}")
                    break
                kind, item, parity = sinks[0]
                if kind == "port":
                    end = item
                    break
                if item in on_chain:
                    faults.append(f"chain {chain}: reaches {design.cells[item][1]} a second time")
                    break
                on_chain.add(item)
                flops.append((item, parity))
                net = design.pin_net(item, "Q")
                if net is None or not (design.loads.get(net) or net in design.output_ports):
                    inverted = design.pin_net(item, "Q_N")
                    if inverted is not None:
                        net, parity = inverted, parity ^ 1
        if end is not None and end != f"{scan_out}[{chain}]":
            faults.append(f"chain {chain}: ends on {end}")
        if end is not None and not flops:
            faults.append(f"chain {chain}: {port} reaches {end} through no flop")
        domains = sorted({design.clock_of(index, clocks) for index, _ in flops})
        if len(domains) > 1:
            counts = defaultdict(int)
            for index, _ in flops:
                counts[design.clock_of(index, clocks)] += 1
            faults.append(f"chain {chain}: mixes clock domains " + ", ".join(f"{name} ({counts[name]})" for name in domains))
        results.append({"chain": chain, "flops": flops, "parity": parity, "end": end, "domains": domains})

    scan_flops = [index for index, (cell, _, pins) in enumerate(design.cells) if "SCD" in pins]
    off_chain = [design.cells[index][1] for index in scan_flops if index not in on_chain]
    if off_chain and not faults:
        faults.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    plain = [name for index, (cell, name, pins) in enumerate(design.cells) if SEQUENTIAL.match(cell) and "SCD" not in pins]
    return results, faults, len(scan_flops), plain


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, top level first")
    parser.add_argument("--cells", action="append", required=True, help="Verilog models that give the cells' outputs")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--order", help="file listing each chain's flops from scan input to scan output")
    options = parser.parse_args()

    modules = {}
    for path in options.netlist:
        modules.update(Parser(open(path).read()).modules())
    if options.top not in modules:
        raise SystemExit(f"FAIL no module {options.top} in {', '.join(options.netlist)}")
    design = Design(modules, options.top, cell_outputs(options.cells))
    results, faults, scan_flops, plain = trace(design, options.chains, options.scan_in, options.scan_out)

    lines = [f"{options.top}: {scan_flops} scan flops, {len(plain)} other sequential cells", ""]
    lines.append(f"{'chain':>5} {'length':>7} {'inverted':>8}  clock")
    for result in results:
        lines.append(f"{result['chain']:>5} {len(result['flops']):>7} {result['parity']:>8}  {' '.join(result['domains']) or '-'}")
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.extend(f"note: not a scan flop: {name}" for name in plain[:20])
    lines.append("chains FAIL" if faults else "chains pass")
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    with open(options.plusargs, "w") as plusargs:
        for result in results:
            plusargs.write(f"+length{result['chain']}={len(result['flops'])} +invert{result['chain']}={result['parity']}\n")
    if options.order:
        with open(options.order, "w") as order:
            for result in results:
                for position, (index, parity) in enumerate(result["flops"]):
                    cell, name, _ = design.cells[index]
                    order.write(f"{result['chain']} {position + 1} {parity} {cell} {name}\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
