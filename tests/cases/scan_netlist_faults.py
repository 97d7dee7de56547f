#!/usr/bin/env python3
# Writes a copy of a routed netlist with one scan fault, placed on flops that the chain trace listed.
import re
import sys


def chain_flops(order, chain):
    flops = [line.split() for line in open(order) if line.split()[0] == str(chain)]
    return [fields[4] for fields in flops]


def instance(text, name):
    pattern = re.compile(r"^ \S+ \\?" + re.escape(name) + r" +\((.*?)\);", re.S | re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"no instance {name}")
    return found


def reconnect(text, name, pin, net):
    found = instance(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", found.group(0))
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:found.start()] + body + text[found.end():]


# the buffer or inverter that drives a net; repair may leave either at a scan output
def driver_of(text, net):
    found = re.search(r"^ sg13g2_(?:buf|inv)_\d+ \\?(\S+) +\([^;]*\.[XY]\(" + re.escape(net) + r"\)", text, re.M)
    if not found:
        sys.exit(f"no buffer or inverter drives {net}")
    return found.group(1)


def main():
    fault, netlist, order, out = sys.argv[1:5]
    text = open(netlist).read()

    if fault == "broken_chain":
        flops = chain_flops(order, 1)
        text = reconnect(text, flops[len(flops) // 2], "SCD", "1'b0")
    elif fault == "floating_scan_in":
        text, count = re.subn(r"\(scan_in\[2\]\)", "(1'b0)", text)
        if count == 0:
            sys.exit("scan_in[2] drives nothing")
    elif fault == "empty_chain":
        flops = chain_flops(order, 3)
        text = reconnect(text, flops[0], "SCD", "1'b0")
        text = reconnect(text, driver_of(text, "scan_out[3]"), "A", "scan_in[3]")
    elif fault == "mixed_clock":
        flops = chain_flops(order, 0)
        text = reconnect(text, flops[len(flops) // 2], "CLK", "rst_n")
    elif fault == "stuck_enable":
        flops = chain_flops(order, 2)
        text = reconnect(text, flops[len(flops) // 2], "SCE", "1'b0")
    elif fault == "floating_data":
        flops = chain_flops(order, 1)
        text = reconnect(text, flops[len(flops) // 3], "D", "")
    else:
        sys.exit(f"no fault {fault}")

    open(out, "w").write(text)


if __name__ == "__main__":
    main()
