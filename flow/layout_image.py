# ------------------------------------------------------------------------------
# layout_image.py
# Small PNG of a placed or routed level
# ------------------------------------------------------------------------------

# Run as: openroad -python flow/layout_image.py DATABASE IMAGE WIDTH

import os
import struct
import sys
import zlib

import numpy
import odb
from klayout import db as klayout

database_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box_of(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


def as_boxes(boxes):
    return numpy.asarray(boxes, dtype=float).reshape(-1, 4)


block = read_block(database_file)
die = block.getDieArea()

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------

white       = (255, 255, 255)
core_colour = (236, 236, 232)
logic       = (92, 168, 104)
flop        = (22, 96, 52)
macro_fill  = (232, 178, 72)
macro_edge  = (128, 84, 16)
block_edge  = (70, 70, 70)
signal_pin  = (20, 20, 20)
ink         = (20, 20, 20)

# Straps by supply and layer, darker on higher layers
strap_colours = {
    "VDD": {"M5": (232, 64, 56), "M6": (196, 16, 16), "M7": (120, 0, 0)},
    "VSS": {"M5": (56, 104, 232), "M6": (16, 48, 196), "M7": (0, 8, 120)},
}
strap_alpha = {"M5": 0.85, "M6": 0.9, "M7": 1.0}

# ------------------------------------------------------------------------------
# Contents of a level
# ------------------------------------------------------------------------------

def contents(block):
    found = {"logic": [], "flop": [], "blocks": [], "straps": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            found["blocks"].append(inst)
        elif master.getType() == "CORE" or master.getType().startswith("CORE_TIE"):
            found["flop" if master.isSequential() else "logic"].append(box_of(inst.getBBox()))

    # Straps only: rails run in every row and the M3 pieces are via landings
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia() or shape.getWireShapeType() != "STRIPE":
                    continue
                key = (net.getName(), shape.getTechLayer().getName())
                found["straps"].setdefault(key, []).append(box_of(shape))
    return found


def place_boxes(boxes, inst, master_die):
    """Boxes of a block's own database moved to where its instance stands."""
    boxes = as_boxes(boxes).copy()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"layout_image: {inst.getName()} stands in {orient}, which is not drawn")
    boxes[:, 0::2] -= master_die.xMin()
    boxes[:, 1::2] -= master_die.yMin()
    if orient in ("MY", "R180"):
        boxes[:, [0, 2]] = master_die.dx() - boxes[:, [2, 0]]
    if orient in ("MX", "R180"):
        boxes[:, [1, 3]] = master_die.dy() - boxes[:, [3, 1]]
    placed = inst.getBBox()
    boxes[:, 0::2] += placed.xMin()
    boxes[:, 1::2] += placed.yMin()
    return boxes


level = contents(block)
cells = {"logic": [as_boxes(level["logic"])], "flop": [as_boxes(level["flop"])]}
macros = []
hardened = []
plain_blocks = []

# A hardened block is drawn from the final database in the folder of its own
# level beside this one. A block without one is drawn as a macro.
levels_folder = os.path.dirname(os.path.dirname(os.path.abspath(database_file)))
inner_levels = {}
for inst in level["blocks"]:
    name = inst.getMaster().getName()
    if name not in inner_levels:
        path = os.path.join(levels_folder, name, "final.odb")
        inner_levels[name] = None
        if os.path.exists(path):
            inner = read_block(path)
            inner_levels[name] = (inner.getDieArea(), contents(inner))
            print(f"{name}: drawn from {path}")
        else:
            print(f"{name}: no database of its own, drawn as a macro")
    if inner_levels[name] is None:
        plain_blocks.append(inst)
        macros.append(as_boxes(box_of(inst.getBBox())))
        continue

    inner_die, inner = inner_levels[name]
    hardened.append(inst)
    cells["logic"].append(place_boxes(inner["logic"], inst, inner_die))
    cells["flop"].append(place_boxes(inner["flop"], inst, inner_die))
    for macro in inner["blocks"]:
        macros.append(place_boxes(box_of(macro.getBBox()), inst, inner_die))

# ------------------------------------------------------------------------------
# Canvas
# ------------------------------------------------------------------------------

# Pins are ticks in a margin around the die, and a legend runs below it.
# Shapes are drawn at four times the resolution and averaged, so a cell
# narrower than a pixel shows as a lighter tone.
margin = 5
legend_height = 16
oversample = 4
scale = (width - 2 * margin) / die.dx()
height = int(round(die.dy() * scale)) + 2 * margin + legend_height
base = margin + legend_height
fine_width = width * oversample
fine_height = height * oversample
image = numpy.empty((height, width, 3))
image[:] = white


def to_fine(boxes):
    """Die coordinates to oversampled pixels, y up."""
    boxes = as_boxes(boxes)
    fine = numpy.empty_like(boxes)
    fine[:, 0::2] = ((boxes[:, 0::2] - die.xMin()) * scale + margin) * oversample
    fine[:, 1::2] = ((boxes[:, 1::2] - die.yMin()) * scale + base) * oversample
    return fine


def fine_coverage(fine, min_pixels=0.0):
    """Fraction of each pixel covered by boxes in oversampled pixels."""
    fine = as_boxes(fine)
    if len(fine) == 0:
        return numpy.zeros((height, width))
    x1, y1, x2, y2 = (numpy.round(fine[:, column]) for column in range(4))

    # A box narrower than the minimum takes whole pixels around its centre
    least = round(min_pixels * oversample)
    for low, high, column in ((x1, x2, 0), (y1, y2, 1)):
        narrow = high - low < least
        centre = (fine[narrow, column] + fine[narrow, column + 2]) / 2
        low[narrow] = numpy.floor(centre / oversample - (min_pixels - 1) / 2) * oversample
        high[narrow] = low[narrow] + least
    x1, x2 = numpy.clip(x1, 0, fine_width).astype(int), numpy.clip(x2, 0, fine_width).astype(int)
    y1, y2 = numpy.clip(y1, 0, fine_height).astype(int), numpy.clip(y2, 0, fine_height).astype(int)

    # Box corners into a difference map, summed along both axes
    edges = numpy.zeros((fine_height + 1, fine_width + 1))
    numpy.add.at(edges, (y1, x1), 1)
    numpy.add.at(edges, (y1, x2), -1)
    numpy.add.at(edges, (y2, x1), -1)
    numpy.add.at(edges, (y2, x2), 1)
    covered = numpy.cumsum(numpy.cumsum(edges, axis=0), axis=1)[:-1, :-1] > 0
    pixels = covered.reshape(height, oversample, width, oversample).mean(axis=(1, 3))
    return pixels[::-1]


def coverage(boxes, min_pixels=0.0):
    return fine_coverage(to_fine(boxes), min_pixels)


def paint(fraction, colour, alpha=1.0):
    weight = (alpha * fraction)[:, :, None]
    image[:] = image * (1 - weight) + numpy.array(colour) * weight


def outline(boxes, colour):
    rings = []
    for x1, y1, x2, y2 in as_boxes(boxes):
        rings += [(x1, y1, x2, y1), (x1, y2, x2, y2), (x1, y1, x1, y2), (x2, y1, x2, y2)]
    if rings:
        paint(coverage(rings, min_pixels=1.0), colour)


# KLayout's built-in font, drawn in sixteenths of a pixel and rasterised on
# the pixel grid; it has capitals only
font = klayout.TextGenerator.default_generator()
subpixels = 16


def text_shape(string, pixels):
    return font.text(string, font.dheight() / (pixels * subpixels))


def draw_text(shape, x, y, colour=ink):
    """Text with its lower left corner at pixel (x, y), y up."""
    shape = shape.moved(x * subpixels - shape.bbox().left, y * subpixels - shape.bbox().bottom)
    area = shape.rasterize(klayout.Point(0, 0), klayout.Vector(subpixels, subpixels), width, height)
    paint(numpy.clip(numpy.array(area)[::-1] / subpixels ** 2, 0, 1), colour)
    return x + shape.bbox().width() / subpixels


def fill_pixels(x1, y1, x2, y2, colour, alpha=1.0):
    fraction = numpy.zeros((height, width))
    fraction[height - y2:height - y1, x1:x2] = 1
    paint(fraction, colour, alpha)


# ------------------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------------------

paint(coverage(box_of(die)), core_colour)

# Cells fill about half of a pixel at 54% utilization, so the shading is
# doubled to make the placed area read as one region
for kind, colour in (("logic", logic), ("flop", flop)):
    paint(numpy.minimum(1.0, 2 * coverage(numpy.concatenate(cells[kind]))), colour)

if macros:
    macro_boxes = numpy.concatenate(macros)
    paint(coverage(macro_boxes), macro_fill)
    outline(macro_boxes, macro_edge)
outline([box_of(inst.getBBox()) for inst in hardened], block_edge)

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------

# A thin strap is drawn on whole pixels at its centre line, two pixels wide
# where its layer's straps stand at least 16 pixels apart and one pixel
# otherwise. Where a VDD and a VSS strap of one layer would share a pixel, the
# later one moves to the free side, so that a pair reads as a red and a blue
# line instead of one purple line.
def strap_lines(layer):
    straps = []
    for supply in ("VSS", "VDD"):
        for fine in to_fine(level["straps"].get((supply, layer), [])):
            vertical = fine[3] - fine[1] > fine[2] - fine[0]
            low, high = (fine[0], fine[2]) if vertical else (fine[1], fine[3])
            straps.append((supply, fine, vertical, low / oversample, high / oversample))
    centres = sorted({(low + high) / 2 for supply, _, _, low, high in straps if supply == "VDD"})
    pitch = numpy.median(numpy.diff(centres)) if len(centres) > 1 else 0
    line = 2 if pitch >= 16 else 1

    taken = set()
    lines = {}
    for supply, fine, vertical, low, high in straps:
        if high - low < line + 0.5:
            start = int(round((low + high) / 2 - line / 2))
            for first in sorted((start, start - line, start + line), key=lambda p: abs(p - start)):
                if not any((vertical, pixel) in taken for pixel in range(first, first + line)):
                    start = first
                    break
            taken.update((vertical, pixel) for pixel in range(start, start + line))
            low, high = start * oversample, (start + line) * oversample
            fine = [low, fine[1], high, fine[3]] if vertical else [fine[0], low, fine[2], high]
        lines.setdefault(supply, []).append(fine)
    return lines


# A dense grid would hide the cells, so the straps' opacity is cut where
# they cover more than a fifth of the die
strap_layers = sorted({layer for supply, layer in level["straps"] if layer in strap_alpha})
strap_maps = [(layer, supply, fine_coverage(fine)) for layer in strap_layers
              for supply, fine in strap_lines(layer).items()]
die_pixels = coverage(box_of(die)) > 0.5
strap_share = numpy.minimum(1.0, sum(map_ for _, _, map_ in strap_maps))[die_pixels].mean() if strap_maps else 0
dimming = min(1.0, 0.2 / strap_share) if strap_share else 1.0
for layer, supply, map_ in strap_maps:
    paint(map_, strap_colours[supply][layer], strap_alpha[layer] * dimming)
print(f"straps cover {100 * strap_share:.0f}% of the die, drawn at {100 * dimming:.0f}% opacity")

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# A pin on the die edge becomes a tick across the margin. A supply pin is a
# tick in its strap colour where it meets the edge; the rest of it is the strap.
reach = margin / scale
micron = block.getDbUnitsPerMicron()
ticks = {}
for bterm in block.getBTerms():
    supply = bterm.getNet().getName() if bterm.getSigType() in ("POWER", "GROUND") else None
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            x1, y1, x2, y2 = box_of(shape)
            colour = signal_pin
            if supply:
                colour = strap_colours.get(supply, {}).get(shape.getTechLayer().getName())
                if colour is None or max(x2 - x1, y2 - y1) > micron:
                    continue

            if y2 >= die.yMax():
                tick = [x1, die.yMax(), x2, die.yMax() + reach]
            elif y1 <= die.yMin():
                tick = [x1, die.yMin() - reach, x2, die.yMin()]
            elif x1 <= die.xMin():
                tick = [die.xMin() - reach, y1, die.xMin(), y2]
            elif x2 >= die.xMax():
                tick = [die.xMax(), y1, die.xMax() + reach, y2]
            else:
                continue
            ticks.setdefault(colour, []).append(tick)

for colour, boxes in ticks.items():
    paint(coverage(boxes, min_pixels=1.0), colour)

# ------------------------------------------------------------------------------
# Labels and legend
# ------------------------------------------------------------------------------

# Instance names of hardened blocks, and of blocks drawn as macros where the
# name fits, on a light patch in the corner nearest the die's centre line
label_pixels = 9
for inst in hardened + plain_blocks:
    shape = text_shape(inst.getName(), label_pixels)
    text_width = shape.bbox().width() / subpixels
    text_height = shape.bbox().height() / subpixels
    left, bottom, right, top = to_fine(box_of(inst.getBBox()))[0] / oversample
    if text_width + 6 > right - left or text_height + 6 > top - bottom:
        continue
    x = int(left) + 3
    y = int(bottom) + 3 if bottom + top > 2 * base + die.dy() * scale else int(top - 3 - text_height)
    fill_pixels(x - 2, y - 2, x + int(text_width) + 3, y + int(text_height) + 3, white, 0.85)
    draw_text(shape, x, y)

legend = [("MACRO", macro_fill), ("LOGIC", logic), ("FLIP-FLOP", flop), ("PIN", signal_pin)]
for supply in ("VDD", "VSS"):
    legend += [(supply, None)] + [(layer, strap_colours[supply][layer]) for layer in strap_layers]
x = margin
for name, colour in legend:
    if colour:
        fill_pixels(x, 4, x + 8, 12, colour)
        x += 11
    else:
        x += 8
    x = int(draw_text(text_shape(name, 8), x, 4)) + (8 if colour else 4)
if x > width:
    print(f"layout_image: legend is {x} pixels wide, the picture {width}")

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------

pixels = numpy.clip(numpy.round(image), 0, 255).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"{image_file}: {width} x {height}")
