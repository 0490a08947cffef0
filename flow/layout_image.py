# ------------------------------------------------------------------------------
# layout_image.py
# Small PNG of a placed database
# ------------------------------------------------------------------------------

# Run as: openroad -python flow/layout_image.py DATABASE IMAGE WIDTH

import struct
import sys
import zlib

import odb

database_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))

# Colours by kind of object
background = (255, 255, 255)
colours = {
    "macro": (90, 90, 90),
    "flop": (40, 150, 60),
    "logic": (60, 90, 200),
    "physical": (190, 190, 190),
    "pin": (220, 30, 30),
}
pixels = [[background] * width for _ in range(height)]


def fill(box, colour, grow=0):
    x1 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    x2 = min(width - 1, int((box.xMax() - die.xMin()) * scale) + grow)
    y1 = max(0, int((box.yMin() - die.yMin()) * scale) - grow)
    y2 = min(height - 1, int((box.yMax() - die.yMin()) * scale) + grow)
    for y in range(y1, y2 + 1):
        row = pixels[height - 1 - y]
        for x in range(x1, x2 + 1):
            row[x] = colour


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        kind = "macro"
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST") or master.getName().startswith("TAPCELL"):
        kind = "physical"
    elif master.isSequential():
        kind = "flop"
    else:
        kind = "logic"
    fill(inst.getBBox(), colours[kind])

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            fill(box, colours["pin"], grow=1)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
