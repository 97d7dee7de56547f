import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--report", required=True)
options = parser.parse_args()

failures = []
report = open(options.report, "w")


def fail(text):
    failures.append(text)
    report.write("FAIL %s\n" % text)


# pin and label layers of each metal, from the layout's stream map
pin_layers = {}
label_layers = {}
for line in open(options.map):
    fields = line.split()
    if len(fields) != 4 or line.startswith("#"):
        continue
    name, purpose, number, datatype = fields
    if purpose == "PIN,LEFPIN":
        pin_layers[name] = (int(number), int(datatype))
    elif name == "NAME" and purpose.endswith("/PIN"):
        label_layers[purpose[:-len("/PIN")]] = (int(number), int(datatype))
if not pin_layers or set(pin_layers) != set(label_layers):
    sys.exit("pins: no pin and label layers of the same metals in %s" % options.map)

# pins of the abstract in database units (nm), every port rectangle with its layer
text = open(options.lef).read()
macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (re.escape(options.cell), re.escape(options.cell)), text, re.M | re.S)
if not macro:
    sys.exit("pins: no MACRO %s in %s" % (options.cell, options.lef))
lef_pins = {}
for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(1), re.M | re.S):
    name = pin.group(1)
    shapes = lef_pins.setdefault(name, [])
    layer = None
    for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin.group(2), re.M | re.S):
        for statement in port.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                left, bottom, right, top = (round(float(value) * 1000) for value in words[1:])
                shapes.append((layer, (min(left, right), min(bottom, top), max(left, right), max(bottom, top))))
            else:
                sys.exit("pins: unread statement in pin %s of %s: %s" % (name, options.lef, " ".join(words)))
    if not shapes:
        fail("%s has no port shape in the abstract" % name)
if not lef_pins:
    sys.exit("pins: no pins in MACRO %s of %s" % (options.cell, options.lef))
for name, shapes in lef_pins.items():
    for layer, _ in shapes:
        if layer not in pin_layers:
            sys.exit("pins: %s has a port on %s, which the stream map has no pin layer for" % (name, layer))

# pin shapes and labels of the GDS's top cell
layout = kdb.Layout()
layout.read(options.gds)
cell = layout.cell(options.cell)
if cell is None:
    sys.exit("pins: no cell %s in %s" % (options.cell, options.gds))
scale = round(layout.dbu * 1000, 6)
gds_shapes = {}
gds_labels = []
for metal in pin_layers:
    index = layout.find_layer(*pin_layers[metal])
    if index is not None:
        for shape in cell.shapes(index).each():
            if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                box = shape.bbox()
                gds_shapes.setdefault(metal, set()).add(tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)))
            elif not shape.is_text():
                sys.exit("pins: a pin shape on %s of %s is not a rectangle" % (metal, options.gds))
    index = layout.find_layer(*label_layers[metal])
    if index is not None:
        for shape in cell.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                gds_labels.append((metal, shape.text.string, (round(point.x * scale), round(point.y * scale))))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def microns(box):
    return "(%s)" % " ".join("%.3f" % (value / 1000) for value in box)


# every port rectangle drawn as a pin shape, and every pin named by a label inside one of its rectangles
for name, shapes in sorted(lef_pins.items()):
    for layer, box in shapes:
        if box not in gds_shapes.get(layer, set()):
            fail("%s %s %s has no pin shape at that place in the GDS" % (name, layer, microns(box)))
    if not any(text == name and layer == metal and inside(point, box)
               for layer, box in shapes for metal, text, point in gds_labels):
        fail("%s has no label in the GDS inside its port shapes" % name)

# every label and pin shape of the GDS belongs to a pin of the abstract
for metal, text, point in gds_labels:
    if text not in lef_pins:
        fail("label %s on %s at %s names no pin of the abstract" % (text, metal, microns(point + point)))
    elif not any(layer == metal and inside(point, box) for layer, box in lef_pins[text]):
        fail("label %s on %s at %s lies in none of its port shapes in the abstract" % (text, metal, microns(point + point)))
drawn = {(layer, box) for shapes in lef_pins.values() for layer, box in shapes}
for metal, boxes in sorted(gds_shapes.items()):
    for box in sorted(boxes):
        if (metal, box) not in drawn:
            fail("pin shape on %s %s in the GDS is no port of the abstract" % (metal, microns(box)))

shape_count = sum(len(shapes) for shapes in lef_pins.values())
summary = "%s %s pins %d port shapes %d gds pin shapes %d labels %d" % (
    "FAIL" if failures else "pass", options.cell, len(lef_pins), shape_count,
    sum(len(boxes) for boxes in gds_shapes.values()), len(gds_labels))
report.write(summary + "\n")
report.close()
for line in failures[:20]:
    print("pins: FAIL %s" % line)
if len(failures) > 20:
    print("pins: and %d more in %s" % (len(failures) - 20, options.report))
print("pins: %s" % summary)
sys.exit(1 if failures else 0)
