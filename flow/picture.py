import os
import re
import struct
import zlib

import odb

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 200, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (170, 110, 40), (128, 0, 0), (128, 128, 0), (0, 0, 128),
    (255, 215, 180), (255, 250, 200), (170, 255, 195),
]
BACKGROUND = (255, 255, 255)
CORE = (238, 238, 238)
MACRO = (110, 110, 110)
PIN_EDGE = (20, 20, 20)
BLOCKAGE = (200, 220, 255)
OTHER = (170, 170, 170)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        out.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DATABASE"])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(os.environ.get("WIDTH", "1200"))
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (width * height))


def fill(box, color):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        start = (y * width + x0) * 3
        pixels[start:(y * width + x1 + 1) * 3] = bytes(color) * (x1 - x0 + 1)


# core, blockages and macros
fill(block.getCoreArea(), CORE)
for blockage in block.getBlockages():
    fill(blockage.getBBox(), BLOCKAGE)

# cells by top-level unit
# Colours go to the units in name order, so that an ECO, which changes the order of the instances,
# keeps them.
cells = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType().startswith(("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")):
        continue
    if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED"):
        continue
    name = inst.getName().replace("\\", "")
    # the tree builder names its buffers after the nets they drive, slashes included, so only a name
    # that starts with a unit's instance counts as inside it
    unit = re.split(r"[/.]", name)[0] if name.startswith("u_") and "/" in name else "top"
    cells.append((inst, unit))

names = sorted({unit for inst, unit in cells if unit != "top"})
units = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(names)}
units["top"] = OTHER
for inst, unit in cells:
    fill(inst.getBBox(), units[unit])

# macros with their pin edge
for inst in macros:
    box = inst.getBBox()
    fill(box, MACRO)
    orient = inst.getOrient()
    edge = int(0.6 * block.getDbUnitsPerMicron())
    if orient in ("MY", "R180"):
        fill(odb.Rect(box.xMax() - edge, box.yMin(), box.xMax(), box.yMax()), PIN_EDGE)
    else:
        fill(odb.Rect(box.xMin(), box.yMin(), box.xMin() + edge, box.yMax()), PIN_EDGE)

# ports
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        grown = odb.Rect(box.xMin() - 300, box.yMin() - 300, box.xMax() + 300, box.yMax() + 300)
        fill(grown, PIN_EDGE)

write_png(os.environ["IMAGE"], width, height, pixels)
for unit, color in sorted(units.items()):
    print("picture: %-20s rgb%s" % (unit, color))
