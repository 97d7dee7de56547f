#!/usr/bin/env python3
import argparse
import collections
import re
import shlex
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")
GREY = 0xc0c0c0
UNASSIGNED = "no unit"


def fail(message):
    sys.exit(f"unit picture: FAIL {message}")


def name_pattern(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def read_units(path, level):
    units = []
    other = None
    logic = []
    with open(path) as rows:
        for number, row in enumerate(rows, 1):
            fields = shlex.split(row)
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind in ("unit", "other") and len(fields) >= 5:
                if fields[1] not in (level, "*"):
                    continue
                entry = {"name": fields[3], "colour": int(fields[2].lstrip("#"), 16),
                         "patterns": [(text, name_pattern(text)) for text in fields[4:]]}
                if kind == "unit":
                    units.append(entry)
                else:
                    other = entry
            elif kind == "logic" and len(fields) >= 3:
                if fields[1] in (level, "*"):
                    logic += [name_pattern(text) for text in fields[2:]]
            else:
                fail(f"{path}:{number} is not a unit, other or logic row")
    if not units:
        fail(f"{path} names no unit of {level}")
    if other is None:
        fail(f"{path} has no other row")
    return units, other, logic


def read_dump(path):
    die = None
    masters = {}
    cells = {}
    nets = []
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "D":
                die = (fields[1], [int(value) for value in fields[2:6]], int(fields[6]))
            elif fields[0] == "M":
                pins = dict(pin.rsplit(":", 1) for pin in fields[3:])
                masters[fields[1]] = (fields[2], pins)
            elif fields[0] == "I":
                cells[fields[1]] = {"master": fields[2], "status": fields[3],
                                    "box": [int(value) for value in fields[4:8]]}
            elif fields[0] == "N":
                pins = fields[2:]
                if len(pins) % 2:
                    fail(f"net {fields[1]} has an odd pin list")
                nets.append(list(zip(pins[0::2], pins[1::2])))
            else:
                fail(f"unparsed line in {path}: {line.strip()[:80]}")
    if die is None or not cells:
        fail(f"{path} holds no design")
    return die, masters, cells, nets


def sequential(pins):
    return "CLK" in pins or "GATE" in pins


# a register passes its unit back through its data input, and a clock gate through its enable
def followed_inputs(pins):
    if "CLK" in pins:
        return {"D", "GATE"}
    if "GATE" in pins:
        return {"D"}
    return {name for name, direction in pins.items() if direction == "INPUT"}


def vote(waves, labels):
    assigned = {}
    for cell, counts in waves.items():
        assigned[cell] = min(counts, key=lambda unit: (-counts[unit], unit))
    labels.update(assigned)
    return list(assigned)


def classify(units, other, logic, masters, cells, nets):
    matched = collections.Counter()
    unit_of = {}
    grey = set()
    carriers = set()
    unmatched = set()
    blocks = []
    physical = 0
    for name, cell in cells.items():
        kind, pins = masters[cell["master"]]
        if kind.startswith("BLOCK"):
            blocks.append(name)
            continue
        if kind.startswith(PHYSICAL_TYPES):
            physical += 1
            continue
        plain = name.replace("\\", "")
        found = False
        for index, unit in enumerate(units):
            for text, pattern in unit["patterns"]:
                if pattern.match(plain):
                    matched[(index, text)] += 1
                    unit_of[name] = index
                    found = True
                    break
            if found:
                break
        if found:
            continue
        if any(pattern.match(plain) for _, pattern in other["patterns"]):
            grey.add(name)
            if not sequential(pins):
                carriers.add(name)
        elif any(pattern.match(plain) for pattern in logic) and not sequential(pins):
            carriers.add(name)
        else:
            unmatched.add(name)

    # connectivity by driver and load
    drivers = collections.defaultdict(dict)
    loads = collections.defaultdict(list)
    for net in nets:
        source = [cell for cell, pin in net if masters[cells[cell]["master"]][1].get(pin) == "OUTPUT"]
        if len(source) != 1:
            continue
        for cell, pin in net:
            if cell != source[0]:
                drivers[cell][pin] = source[0]
                loads[source[0]].append((cell, pin))

    def fanin(cell):
        pins = masters[cells[cell]["master"]][1]
        return [driver for pin, driver in drivers[cell].items() if pin in followed_inputs(pins)]

    # logic takes the unit of the nearest registers in its fan-out, the majority where several are equally near
    labels = dict(unit_of)
    frontier = list(unit_of)
    by_fanout = set()
    while frontier:
        waves = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for driver in fanin(cell):
                if driver in carriers and driver not in labels:
                    waves[driver][labels[cell]] += 1
        frontier = vote(waves, labels)
        by_fanout.update(frontier)

    # the fan-in cones of registers in no unit stay unassigned, so that a missing unit shows
    tainted = set()
    frontier = list(unmatched)
    while frontier:
        found = []
        for cell in frontier:
            for driver in fanin(cell):
                if driver in carriers and driver not in labels and driver not in tainted:
                    tainted.add(driver)
                    found.append(driver)
        frontier = found

    # the rest, such as logic that drives only ports, memories or partitions, follows its fan-in
    frontier = list(labels)
    by_fanin = set()
    while frontier:
        waves = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for load, _ in loads[cell]:
                if load in carriers and load not in labels and load not in tainted:
                    waves[load][labels[cell]] += 1
        frontier = vote(waves, labels)
        by_fanin.update(frontier)

    result = {}
    for name in unit_of:
        result[name] = ("name", unit_of[name])
    for name in carriers - grey:
        if name in labels:
            result[name] = ("fan-out" if name in by_fanout else "fan-in", labels[name])
        else:
            result[name] = ("none", None)
    for name in unmatched:
        result[name] = ("none", None)
    return result, grey, blocks, matched, physical


def block_label(name):
    plain = name.replace("\\", "")
    for suffix in (".u_macro", ".u_ram", ".u_bank"):
        if plain.endswith(suffix):
            plain = plain[: -len(suffix)]
    return plain.replace("u_seg_store.", "")


def add_text(cell, layer, text, x, y, height, dbu):
    shapes = db.TextGenerator.default_generator().text(text, dbu, height / 0.8)
    shapes.move(db.Vector(round(x / dbu), round(y / dbu)))
    cell.shapes(layer).insert(shapes)
    return shapes.bbox().width() * dbu


def draw(args, die, cells, result, grey, blocks, units, other, counts):
    design, (x0, y0, x1, y1), per_micron = die
    dbu = 1.0 / per_micron
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell(design)
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
    grey_layer = layout.layer(100, 0)
    block_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    # cells
    for name, (_, unit) in result.items():
        layer = unit_layers[unit] if unit is not None else text_layer
        top.shapes(layer).insert(db.Box(*cells[name]["box"]))
    for name in grey:
        top.shapes(grey_layer).insert(db.Box(*cells[name]["box"]))

    # die, partitions and memories
    width = (x1 - x0) * dbu
    height = (y1 - y0) * dbu
    top.shapes(block_layer).insert(db.Box(x0, y0, x1, y1))
    for name in blocks:
        box = db.Box(*cells[name]["box"])
        top.shapes(block_layer).insert(box)
        label = block_label(name)
        size = min(box.height() * dbu * 0.5, height / 40, 0.8 * box.width() * dbu / (0.75 * len(label)))
        span = len(label) * 0.75 * size
        add_text(top, text_layer, label, box.center().x * dbu - span / 2, box.center().y * dbu - size / 2,
                 size, dbu)

    # legend beside the die, with the number of cells of each class
    size = height / 60
    pitch = 1.8 * size
    left = x1 * dbu + 0.03 * width
    row = y1 * dbu - size
    right = add_text(top, text_layer, f"{design} placement by unit", left, row, 1.2 * size, dbu) + left
    row -= 2 * pitch
    entries = [(unit_layers[index], unit["name"], counts[index]) for index, unit in enumerate(units)]
    entries.append((grey_layer, other["name"], len(grey)))
    if counts[None]:
        entries.append((text_layer, UNASSIGNED, counts[None]))
    if blocks:
        entries.append((block_layer, "partition or memory", None))
    for layer, name, number in entries:
        top.shapes(layer).insert(db.DBox(left, row, left + 1.6 * size, row + size).to_itype(dbu))
        if number is not None:
            name += f" ({number:,} {'cell' if number == 1 else 'cells'})"
        right = max(right, left + 2.4 * size + add_text(top, text_layer, name, left + 2.4 * size, row, size, dbu))
        row -= pitch

    # picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    styles = [(index + 1, units[index]["colour"], 0) for index in range(len(units))]
    styles += [(100, GREY, 0), (101, 0x000000, 1), (102, 0x000000, 0)]
    for number, colour, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 2 if number == 101 else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = 0.02 * width
    frame = db.DBox(x0 * dbu - margin, y0 * dbu - margin, right + margin, y1 * dbu + margin)
    pixels = round(args.width * frame.width() / (width + 2 * margin))
    view.save_image_with_options(args.png, pixels, round(pixels * frame.height() / frame.width()), 0, 1, 0,
                                 frame, False)
    return pixels, round(pixels * frame.height() / frame.width())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="cell and net dump of one level")
    parser.add_argument("--units", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=3000, help="pixels across the die")
    parser.add_argument("--most-unassigned", type=float, default=0.05)
    args = parser.parse_args()

    die, masters, cells, nets = read_dump(args.dump)
    design = die[0]
    units, other, logic = read_units(args.units, design)
    result, grey, blocks, matched, physical = classify(units, other, logic, masters, cells, nets)
    standard = len(result) + len(grey)

    counts = collections.Counter(unit for _, unit in result.values())
    origins = collections.Counter((how, unit) for how, unit in result.values())
    area = collections.Counter()
    for name, (_, unit) in result.items():
        x0, y0, x1, y1 = cells[name]["box"]
        area[unit] += (x1 - x0) * (y1 - y0)
    centre = {}
    for index in range(len(units)):
        members = [cells[name]["box"] for name, (_, unit) in result.items() if unit == index]
        if members:
            centre[index] = tuple(sum((box[axis] + box[axis + 2]) / 2 for box in members) / len(members) / die[2]
                                  for axis in (0, 1))

    faults = []
    for index, unit in enumerate(units):
        for text, _ in unit["patterns"]:
            if not matched[(index, text)]:
                faults.append(f"unit {unit['name']} pattern {text} matches no cell")
    drawn = list(result) + sorted(grey)
    unplaced = [name for name in drawn if cells[name]["status"] not in ("PLACED", "FIRM", "LOCKED")]
    if unplaced:
        faults.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    share = counts[None] / standard if standard else 1.0
    if share > args.most_unassigned:
        faults.append(f"{counts[None]} of {standard} standard cells ({100 * share:.1f}%) are in no unit, "
                      f"above {100 * args.most_unassigned:.1f}%")

    lines = [f"design {design}: {standard} standard cells, {physical} fill, decap and antenna cells not drawn, "
             f"{len(blocks)} partitions and memories",
             f"{'unit':<40} {'cells':>7} {'by name':>8} {'fan-out':>8} {'fan-in':>7} {'area um2':>10} "
             f"{'centre x um':>11} {'centre y um':>11}"]
    square_micron = die[2] ** 2
    for index, unit in enumerate(units):
        x, y = centre.get(index, (0.0, 0.0))
        lines.append(f"{unit['name']:<40} {counts[index]:>7} {origins[('name', index)]:>8} "
                     f"{origins[('fan-out', index)]:>8} {origins[('fan-in', index)]:>7} "
                     f"{area[index] / square_micron:>10.0f} {x:>11.0f} {y:>11.0f}")
    lines.append(f"{other['name']:<40} {len(grey):>7}")
    lines.append(f"{UNASSIGNED:<40} {counts[None]:>7} ({100 * share:.2f}% of standard cells)")
    for name in blocks:
        x0, y0, x1, y1 = cells[name]["box"]
        lines.append(f"block {block_label(name)} {cells[name]['master']} at ({x0 / die[2]:.0f}, {y0 / die[2]:.0f}) "
                     f"to ({x1 / die[2]:.0f}, {y1 / die[2]:.0f})")
    missing = sorted(name for name, (_, unit) in result.items() if unit is None)
    lines += [f"no unit: {name} {cells[name]['master']}" for name in missing]
    with open(args.report, "w") as report:
        report.write("\n".join(lines + faults) + "\n")
    print("\n".join(lines[:len(units) + 4]))
    if faults:
        fail("; ".join(faults))

    pixels = draw(args, die, cells, result, grey, blocks, units, other, counts)
    print(f"unit picture: {args.png} {pixels[0]} x {pixels[1]} pixels")


if __name__ == "__main__":
    main()
