#!/usr/bin/env python3
"""The block's signal pins from a routed DEF: edge, layer, shape and position, grouped as the Integration Notes'
table of pins gives them. Every group must match at least one pin, and every signal pin must fall in a group."""
import argparse
import re
import sys
from collections import defaultdict

# table rows: label and the pin names that the row covers, in the order of the Integration Notes
GROUPS = [
    ("``adc0_data[15:0]``", r"adc0_data\[\d+\]"),
    ("``adc1_data[15:0]``", r"adc1_data\[\d+\]"),
    ("``smp_rst_n``", r"smp_rst_n"),
    ("``smp_clk``", r"smp_clk"),
    ("``rd_rst_n``", r"rd_rst_n"),
    ("``rd_clk``", r"rd_clk"),
    ("``rd_ready``, ``rd_valid``, ``rd_last``", r"rd_(ready|valid|last)"),
    ("``rd_data[63:0]``", r"rd_data\[\d+\]"),
    ("``scan_in[3:0]``", r"scan_in\[[0-3]\]"),
    ("``scan_in[7:4]``", r"scan_in\[[4-7]\]"),
    ("``scan_out[3:0]``", r"scan_out\[[0-3]\]"),
    ("``axi_clk``", r"axi_clk"),
    ("``s_axi_araddr[1:0]`` (unread)", r"s_axi_araddr\[[01]\]"),
    ("``s_axi_awaddr[1:0]`` (unread)", r"s_axi_awaddr\[[01]\]"),
    ("``s_axi_*``, ``axi_rst_n``, ``irq``, ``test_mode``, ``scan_en``, ``scan_out[7:4]``",
     r"s_axi_.*|axi_rst_n|irq|test_mode|scan_en|scan_out\[[4-7]\]"),
]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit("pin table: no PINS section in %s" % path)
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ USE SIGNAL" not in entry and "+ USE CLOCK" not in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not placed:
            sys.exit("pin table: pin %s has no layer or placement" % name.group(1))
        x1, y1, x2, y2 = (int(v) for v in layer.groups()[1:])
        pins.append({"name": name.group(1).replace("\\", ""), "layer": layer.group(1),
                     "x": int(placed.group(1)), "y": int(placed.group(2)),
                     "width": (x2 - x1) / units, "height": (y2 - y1) / units})
    return units, die, pins


def edge_of(pin, die):
    distances = {"West": pin["x"] - die[0], "East": die[2] - pin["x"], "South": pin["y"] - die[1],
                 "North": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    units, die, pins = read_def(arguments.def_file)
    rows = defaultdict(list)
    for pin in pins:
        for label, pattern in GROUPS:
            if re.fullmatch(pattern, pin["name"]):
                rows[label].append(pin)
                break
        else:
            sys.exit("pin table: pin %s is in no group" % pin["name"])
    for label, _ in GROUPS:
        members = rows.get(label)
        if not members:
            sys.exit("pin table: no pin for %s" % label)
        edges = {edge_of(pin, die) for pin in members}
        layers = {pin["layer"] for pin in members}
        edge = "/".join(sorted(edges))
        # along the edge by into the block
        shapes = {"%.2f by %.2f" % ((pin["height"], pin["width"]) if edge in ("West", "East")
                                    else (pin["width"], pin["height"])) for pin in members}
        axis = "y" if edge in ("West", "East") else "x"
        places = sorted((pin[axis] - die[1 if axis == "y" else 0]) / units for pin in members)
        where = "%s = %s um" % (axis, "{:,.2f}".format(places[0])) if len(places) == 1 else \
            "%s = %s to %s um" % (axis, "{:,.2f}".format(places[0]), "{:,.2f}".format(places[-1]))
        print('   "%s", "%s", "%s", "%s um", "%s"' % (edge, label, "/".join(sorted(layers)),
                                                     "; ".join(sorted(shapes)), where))


if __name__ == "__main__":
    main()
