#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py
# Holds a placed level to its floorplan targets
# ------------------------------------------------------------------------------

# Run as: openroad -python tools/check_floorplan.py --odb FILE [targets]

import argparse
import fnmatch
import os
import sys

import odb

KIT_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
    "lef/fakeregfile_64x64.lef",
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

CHANNEL_HELP = """\
A plain channel is the gap between two facing edges of hard macros, or of a
hard macro and the die edge, over the length on which the edges face each
other, with no other macro in it. In a slice these are the gaps between
neighbouring register files, between the end register files and the west and
east die edges, and below the register files. At the top they are the
channels between the partition columns and the margins between the
partitions and the die edges. A gap that a row runs through and out of, past
the ends of the facing edges, opens into the placement region and is not a
channel. The logic region above the register files of a slice and the spine
of the top are told apart in this way.
"""

failures = []


def report(ok, check, detail):
    print(f"{'PASS' if ok else 'FAIL'} {check:<14} {detail}")
    if not ok:
        failures.append(check)


def pattern_pairs(values):
    pairs = []
    for value in values:
        pattern, _, target = value.rpartition("=")
        pairs.append((pattern or "*", target))
    return pairs


def first_match(pairs, *names):
    for pattern, target in pairs:
        if any(fnmatch.fnmatchcase(name, pattern) for name in names):
            return target
    return None


def load(arguments):
    database = odb.dbDatabase.create()
    if arguments.odb:
        odb.read_db(database, arguments.odb)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        for lef in KIT_LEFS + arguments.lef:
            odb.read_lef(database, lef if os.path.isabs(lef) or lef in arguments.lef else os.path.join(platform, lef))
        odb.read_def(database.getTech(), arguments.def_file)
    return database, database.getChip().getBlock()


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_utilization(block, low, high):
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / unit ** 2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        # Fillers of a finished layout occupy no area that logic needs
        if master.getType() == "CORE_SPACER" or master.getName().startswith("FILLER"):
            continue
        used += master.getWidth() * master.getHeight() / unit ** 2
    percent = 100.0 * used / core_area
    report(low <= percent <= high, "utilization",
           f"{percent:.1f}% of {core_area:.0f} um2 (cells, taps, decaps and macros, without fill), range {low:g} to {high:g}")


def check_keep_out(block, distance):
    unit = block.getDbUnitsPerMicron()
    margin = int(round(distance * unit))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        report(False, "keep-out", "no hard macro found")
        return
    zones = []
    for macro in macros:
        box = macro.getBBox()
        zones.append((macro.getName(), box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    offenders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x1, y1, x2, y2 in zones:
            if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                offenders.append(f"{inst.getName()} at {name}")
                break
    report(not offenders, "keep-out",
           f"{len(offenders)} cells within {distance:g} um of {len(macros)} macros" +
           (f": {', '.join(offenders[:5])}" if offenders else ""))


def check_channels(block, width):
    # Every macro keeps a free channel of the given width on its pin side
    unit = block.getDbUnitsPerMicron()
    margin = int(round(width * unit))
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    blocked = []
    for macro in macros:
        box = macro.getBBox()
        pins = [term.getBBox() for term in macro.getITerms()
                if term.getSigType() not in ("POWER", "GROUND") and term.getMTerm().getMPins()]
        if not pins:
            continue
        centre_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins) - (box.xMin() + box.xMax()) / 2
        centre_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins) - (box.yMin() + box.yMax()) / 2
        if abs(centre_x) >= abs(centre_y):
            x1, x2 = (box.xMin() - margin, box.xMin()) if centre_x < 0 else (box.xMax(), box.xMax() + margin)
            y1, y2 = box.yMin(), box.yMax()
        else:
            y1, y2 = (box.yMin() - margin, box.yMin()) if centre_y < 0 else (box.yMax(), box.yMax() + margin)
            x1, x2 = box.xMin(), box.xMax()
        if x1 < core.xMin() or y1 < core.yMin() or x2 > core.xMax() or y2 > core.yMax():
            blocked.append(f"{macro.getName()} channel leaves the core")
            continue
        for other in macros:
            other_box = other.getBBox()
            if other is not macro and other_box.xMin() < x2 and x1 < other_box.xMax() and \
                    other_box.yMin() < y2 and y1 < other_box.yMax():
                blocked.append(f"{macro.getName()} channel holds {other.getName()}")
    report(not blocked, "channels", f"{len(macros)} macros, {width:g} um on the pin side" +
           (f": {', '.join(blocked)}" if blocked else ""))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def facing_gaps(boxes, outline, low_edge, high_edge):
    # Gaps from east faces to west faces, over the length that both share;
    # the outline's west and east edges face every macro
    x1, y1, x2, y2 = outline
    west_sides = [(low_edge, (x1, y1, x1, y2))] + boxes
    east_sides = boxes + [(high_edge, (x2, y1, x2, y2))]
    gaps = []
    for name_a, a in west_sides:
        for name_b, b in east_sides:
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if b[0] <= a[2] or high <= low:
                continue
            gap = (a[2], low, b[0], high)
            if any(overlap(box, gap) for _, box in boxes):
                continue
            gaps.append((name_a, name_b, gap, b[0] - a[2]))
    return gaps


def free_stretches(row, boxes):
    # Stretches of a row left clear by the macros that it meets
    start, end = row[0], row[2]
    cuts = sorted((box[0], box[2]) for box in boxes if overlap(box, row))
    stretches = []
    for low, high in cuts:
        if low > start:
            stretches.append((start, low))
        start = max(start, high)
    if start < end:
        stretches.append((start, end))
    return stretches


def check_channel_widths(block, limit):
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((inst.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    rows = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (row.getBBox() for row in block.getRows())]
    if not boxes or not rows or die.dx() <= 0 or die.dy() <= 0:
        report(False, "channel width", f"{len(boxes)} macros, {len(rows)} rows, "
               f"die {die.dx() / unit:g} x {die.dy() / unit:g} um: nothing to measure")
        return
    outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())

    # South and north faces are found as west and east ones on the layout
    # mirrored about its diagonal
    def mirror(box):
        return (box[1], box[0], box[3], box[2])
    gaps = sorted(facing_gaps(boxes, outline, "west edge", "east edge"), key=lambda entry: entry[2])
    mirrored = [(name, mirror(box)) for name, box in boxes]
    for name_a, name_b, gap, width in sorted(facing_gaps(mirrored, mirror(outline), "south edge", "north edge"),
                                             key=lambda entry: entry[2]):
        gaps.append((name_a, name_b, mirror(gap), width))

    # A gap that a row runs through and out of opens into the placement region
    macro_boxes = [box for _, box in boxes]
    channels = []
    for name_a, name_b, gap, width in gaps:
        open_ended = any(start < gap[2] and gap[0] < end and (start < gap[0] or end > gap[2])
                         for row in rows if overlap(row, gap)
                         for start, end in free_stretches(row, macro_boxes))
        if not open_ended:
            channels.append((width, name_a, name_b))
    if not channels:
        report(False, "channel width", f"{len(boxes)} macros: no channel found")
        return

    for width, name_a, name_b in channels:
        print(f"{'':5}{'channel':<14} {width / unit:8.3f} um  {name_a} to {name_b}")
    widest = max(channels)
    report(widest[0] <= round(limit * unit), "channel width",
           f"{len(channels)} channels, widest {widest[0] / unit:.3f} um ({widest[1]} to {widest[2]}), "
           f"at most {limit:g} um")


def check_pin_edges(block, pairs):
    die = block.getDieArea()
    wrong = []
    unplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = first_match(pairs, bterm.getName())
        if edge is None:
            continue
        count += 1
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(bterm.getName())
            continue
        touches = {
            "north": any(box.yMax() == die.yMax() for box in boxes),
            "south": any(box.yMin() == die.yMin() for box in boxes),
            "west": any(box.xMin() == die.xMin() for box in boxes),
            "east": any(box.xMax() == die.xMax() for box in boxes),
        }
        if not touches[edge]:
            wrong.append(f"{bterm.getName()} not on {edge}")
    faults = unplaced + wrong
    report(not faults and count > 0, "pin edges",
           f"{count} pins, {len(unplaced)} unplaced, {len(wrong)} on a wrong edge" +
           (f": {', '.join(faults[:5])}" if faults else ""))


def check_orientation(block, pairs):
    wrong = []
    count = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        expected = first_match(pairs, inst.getName(), inst.getMaster().getName())
        if expected is None:
            continue
        count += 1
        if inst.getOrient() != expected:
            wrong.append(f"{inst.getName()} {inst.getOrient()} not {expected}")
    report(not wrong and count > 0, "orientation", f"{count} macros" + (f": {', '.join(wrong)}" if wrong else ""))


def check_layers(block, top_layer):
    limit = LAYER_ORDER.index(top_layer)
    above = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if LAYER_ORDER.index(layer) > limit:
                    above.append(f"pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        layers = set()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                if layer is not None:
                    layers.add(layer.getName())
        for layer in layers:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                above.append(f"net {net.getName()} on {layer}")
    setting = block.getMaxRoutingLayer()
    tech = block.getDataBase().getTech()
    setting_name = None
    for layer in tech.getLayers():
        if layer.getRoutingLevel() == setting and setting > 0:
            setting_name = layer.getName()
    if setting_name is None or LAYER_ORDER.index(setting_name) > limit:
        above.append(f"routing limit {setting_name}")
    report(not above, "layers", f"signals up to {top_layer}, routing limit {setting_name}" +
           (f": {', '.join(above[:5])}" if above else ""))


def check_slvt(block, limit):
    # Share of standard cells by count, told by the kit's _SL master suffix;
    # fillers, decaps and taps are not logic and are left out
    physical = ("FILLER", "DECAP", "TAPCELL")
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(physical)]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    if not cells:
        report(False, "slvt", "no standard cell found")
        return
    percent = 100.0 * slvt / len(cells)
    report(percent <= limit, "slvt", f"{percent:.1f}% of {len(cells)} cells ({slvt} SLVT), at most {limit:g}%")


def chain_step(net, depth=0):
    # Scan inputs and scan_out ports reached from a net, through the buffers
    # and inverters that repair inserts
    inputs, ends = [], []
    if any(term.getName().startswith("scan_out[") for term in net.getBTerms()):
        ends.append(net)
    for term in net.getITerms():
        if term.getMTerm().getName() == "SI":
            inputs.append(term)
        elif depth < 6 and term.isInputSignal():
            name = term.getInst().getMaster().getName()
            if name.startswith(("BUF", "INV", "HB")):
                for output in term.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        more_inputs, more_ends = chain_step(output.getNet(), depth + 1)
                        inputs += more_inputs
                        ends += more_ends
    return inputs, ends


def check_chains(block, expected):
    # A chain runs from scan_in[k] through the SI pins of scan flops to a scan_out port
    stitched = 0
    lengths = []
    broken = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_in["):
            continue
        net = bterm.getNet()
        length = 0
        complete = False
        while net is not None and length <= 1000000:
            inputs, ends = chain_step(net)
            if ends and not inputs:
                complete = True
                break
            if len(inputs) != 1:
                break
            length += 1
            net = inputs[0].getInst().findITerm("QN").getNet()
        if not complete:
            if length:
                broken.append(f"{name} after {length} flops")
            continue
        stitched += 1
        lengths.append(length)
    if not stitched and not broken:
        print(f"NOTE {'chains':<14} no chain stitched yet")
        return
    report(stitched == expected and not broken, "chains",
           f"{stitched} of {expected} chains, lengths {lengths}" + (f": broken {', '.join(broken)}" if broken else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="floorplan targets of a placed level", epilog=CHANNEL_HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files for --def")
    parser.add_argument("--utilization", required=True, help="LOW:HIGH in percent")
    parser.add_argument("--keep-out", type=float, required=True, help="um around every hard macro")
    parser.add_argument("--channel", type=float, help="um free on each macro's pin side")
    parser.add_argument("--channel-max", type=float, help="um, widest plain channel (see below)")
    parser.add_argument("--pin-edge", action="append", default=[], help="PATTERN=EDGE, first match wins")
    parser.add_argument("--orientation", action="append", default=[], help="PATTERN=ORIENT for macros")
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--chains", type=int)
    parser.add_argument("--slvt-max", type=float, help="percent of standard cells")
    arguments = parser.parse_args()

    database, block = load(arguments)
    print(f"level {block.getName()}")
    low, high = (float(value) for value in arguments.utilization.split(":"))
    check_utilization(block, low, high)
    check_keep_out(block, arguments.keep_out)
    if arguments.channel is not None:
        check_channels(block, arguments.channel)
    if arguments.channel_max is not None:
        check_channel_widths(block, arguments.channel_max)
    if arguments.pin_edge:
        check_pin_edges(block, pattern_pairs(arguments.pin_edge))
    if arguments.orientation:
        check_orientation(block, pattern_pairs(arguments.orientation))
    check_layers(block, arguments.top_layer)
    if arguments.chains is not None:
        check_chains(block, arguments.chains)
    if arguments.slvt_max is not None:
        check_slvt(block, arguments.slvt_max)

    print(f"floorplan check {'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


# openroad -python reports SystemExit(0) as a failure, so only a failure exits
status = main()
if status:
    sys.exit(status)
