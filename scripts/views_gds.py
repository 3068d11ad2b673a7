import re
import sys

import klayout.db as db


def fail(message):
    print(f"views gds: FAIL, {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: views_gds.py GDS PINS LEF TECHNOLOGY")
gds_path, pins_path, lef_path, technology_path = sys.argv[1:]

# the database's outline and pins, in database units from the die's corner
units = None
design = None
die = None
signal_layers = []
pins = []
with open(pins_path) as table:
    for line in table:
        words = line.split()
        if words[0] == "units":
            units = int(words[1])
        elif words[0] == "design":
            design = words[1]
        elif words[0] == "die":
            die = tuple(int(word) for word in words[1:5])
        elif words[0] == "layers":
            signal_layers = words[1:]
        elif words[0] == "pin":
            pins.append((words[1], words[2], words[3], tuple(int(word) for word in words[4:8])))
        else:
            fail(f"unknown line in {pins_path}: {line.strip()}")
if units is None or design is None or die is None or not signal_layers or not pins:
    fail(f"{pins_path} lacks the units, the design, the die, the signal layers or the pins")

# the kit's stream layers, as the flow's def2stream writes them
stream = {}
with open(technology_path) as technology:
    text = technology.read()
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
    stream[name] = (int(layer), int(datatype))
for layer in sorted({pin[2] for pin in pins} | set(signal_layers)):
    for suffix in ("", ".PIN", ".LABEL"):
        if layer + suffix not in stream:
            fail(f"{technology_path} maps no layer {layer}{suffix}")

layout = db.Layout()
try:
    layout.read(gds_path)
except Exception as error:
    fail(f"KLayout does not read {gds_path}: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{gds_path} has the top cells {tops}, not {design}")
top = layout.cell(design)


def to_database(value):
    scaled = value * layout.dbu * units
    if abs(scaled - round(scaled)) > 1e-6:
        fail(f"{gds_path} has a coordinate {value * layout.dbu} um off the database grid")
    return round(scaled)


def box_in_database(box):
    return (to_database(box.left), to_database(box.bottom), to_database(box.right), to_database(box.top))


def layer_index(name):
    return layout.find_layer(*stream[name])


# outline
outline = box_in_database(top.bbox())
if outline != die:
    fail(f"{design} in {gds_path} spans {outline}, the die {die} (database units)")

# pin shapes and labels, on each pin layer of the database
expected = {}
names = {}
for name, net, layer, box in pins:
    expected.setdefault(layer, set()).add((net, box))
    names.setdefault(layer, {}).setdefault(name, []).append(box)
shape_count = 0
label_count = 0
for layer, wanted in sorted(expected.items()):
    shapes = set()
    index = layer_index(layer + ".PIN")
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            net = shape.property(1)
            shapes.add((str(net) if net is not None else "", box_in_database(shape.bbox())))
    missing = sorted(wanted - shapes)
    if missing:
        fail(f"{gds_path} has no shape on {layer}.PIN {stream[layer + '.PIN']} for net {missing[0][0]} at {missing[0][1]}, {len(missing)} missing")
    extra = sorted(shapes - wanted)
    if extra:
        fail(f"{gds_path} has a pin shape {extra[0]} on {layer}.PIN that the database lacks, {len(extra)} in all")
    shape_count += len(shapes)

    labels = {}
    index = layer_index(layer + ".LABEL")
    if index is not None:
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((to_database(text.x), to_database(text.y)))
    for name, places in sorted(names[layer].items()):
        spots = labels.pop(name, [])
        if not any(x0 <= x <= x1 and y0 <= y <= y1 for x, y in spots for x0, y0, x1, y1 in places):
            fail(f"{gds_path} has no label {name} on {layer}.LABEL {stream[layer + '.LABEL']} over its pin")
        label_count += 1
    if labels:
        fail(f"{gds_path} labels {sorted(labels)[0]} on {layer}.LABEL, which is no pin of the database there")
for name in sorted(stream):
    if name.endswith(".PIN") and name[:-4] not in expected:
        index = layer_index(name)
        if index is not None and not top.shapes(index).is_empty():
            fail(f"{design} in {gds_path} has pin shapes on {name} {stream[name]}, where the database has no pin")

# every shape of a signal layer lies under the abstract's obstructions on that layer
with open(lef_path) as abstract:
    lef = abstract.read()
section = re.search(r"^\s*OBS\b(.*?)^\s*END\b", lef, re.S | re.M)
if not section:
    fail(f"{lef_path} has no OBS section")
obstructions = {}
layer = None
for words in (line.split() for line in section.group(1).splitlines()):
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"]:
        corners = [round(float(word) * units) for word in words[1:5]]
        obstructions.setdefault(layer, []).append(corners)
for layer in signal_layers:
    index = layer_index(layer)
    if index is None or top.bbox(index).empty():
        fail(f"{gds_path} draws nothing on {layer}")
    drawn = db.Region(db.Box(*box_in_database(top.bbox(index))))
    covered = db.Region()
    for x0, y0, x1, y1 in obstructions.get(layer, []):
        covered.insert(db.Box(x0, y0, x1, y1))
    uncovered = drawn - covered
    if not uncovered.is_empty():
        fail(f"the drawing on {layer} in {gds_path} reaches {uncovered.bbox()} beyond the obstructions of {lef_path} (database units)")

width = (die[2] - die[0]) / units
height = (die[3] - die[1]) / units
print(f"views gds: {gds_path}, top cell {design}, {width:.3f} by {height:.3f} um as the die, "
      f"{shape_count} pin shapes and {label_count} labels at the database's positions, "
      f"{signal_layers[0]} to {signal_layers[-1]} under the abstract's obstructions")
