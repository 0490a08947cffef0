#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_spares.py
# Holds a placed level to its spare cell targets
# ------------------------------------------------------------------------------

# Run as: openroad -python tools/check_spares.py --odb FILE [targets]

import argparse
import math
import os
import re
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
SPARE_NAME = re.compile(r"^spare_(\d+)_")
PASSING_CELLS = ("BUF", "INV", "HB", "CKINV", "CKBUF")
LOCKUP_CELLS = ("DLL", "DHL")
SKIPPED_TYPES = ("CORE_SPACER",)

failures = []


def report(ok, check, detail):
    print(f"{'PASS' if ok else 'FAIL'} {check:<14} {detail}")
    if not ok:
        failures.append(check)


def load(arguments):
    database = odb.dbDatabase.create()
    if arguments.odb:
        odb.read_db(database, arguments.odb)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        for lef in KIT_LEFS:
            odb.read_lef(database, os.path.join(platform, lef))
        for lef in arguments.lef:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), arguments.def_file)
    return database, database.getChip().getBlock()


# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

def is_clocked(inst):
    return any(term.getSigType() == "CLOCK" for term in inst.getMaster().getMTerms())


def is_passing(inst):
    return inst.getMaster().getName().startswith(PASSING_CELLS)


def is_lockup(inst, pin):
    return inst.getMaster().getName().startswith(LOCKUP_CELLS) and pin == "D"


def driver_of(net):
    # The port or the output pin that drives a net
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def source_of(net, passing, depth=64):
    # Driver reached upstream through the cells that passing() accepts
    while net is not None and depth > 0:
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        inst = driver.getInst()
        if not passing(inst):
            return driver
        inputs = [term for term in inst.getITerms()
                  if term.isInputSignal() and term.getNet() is not None and
                  term.getMTerm().getSigType() in ("CLOCK", "SIGNAL") and
                  term.getMTerm().getName() not in ("ENA", "SE")]
        if len(inputs) != 1:
            return driver
        net = inputs[0].getNet()
        depth -= 1
    return None


def scan_loads(net, depth=0):
    # Scan inputs, partition scan inputs and scan_out ports reached downstream
    # through buffers, inverters and lockup latches. A flop that ends a top
    # segment feeds the lockup latch ahead of the partition's scan input.
    found = []
    if any(term.getName().startswith("scan_out[") for term in net.getBTerms()):
        found.append("scan_out")
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        if pin == "SI":
            found.append(inst.getName())
        elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
            found.append(name_of(term))
        elif depth < 8 and (is_passing(inst) or is_lockup(inst, pin)):
            for output in term.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += scan_loads(output.getNet(), depth + 1)
    return found


def name_of(pin):
    if isinstance(pin, odb.dbBTerm):
        return pin.getName()
    return f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_area(cells, spares, unit, minimum):
    area = lambda inst: inst.getMaster().getWidth() * inst.getMaster().getHeight() / unit ** 2
    total = sum(area(inst) for inst in cells)
    spare = sum(area(inst) for members in spares.values() for inst in members)
    if total <= 0:
        report(False, "area", "no standard cells")
        return
    share = 100.0 * spare / total
    report(share >= minimum, "area",
           f"{share:.2f}% of {total:.1f} um2 standard-cell area ({spare:.1f} um2 in {len(spares)} clusters), "
           f"at least {minimum:g}%")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def check_distance(cells, spares, unit, limit):
    # Centre of each instance to the mean of its nearest cluster's cell centres
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if unplaced:
        report(False, "distance", f"{len(unplaced)} instances unplaced: {', '.join(unplaced[:5])}")
        return
    clusters = []
    for index, members in spares.items():
        points = [centre(inst) for inst in members]
        clusters.append((index, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    others = [inst for inst in cells if not SPARE_NAME.match(inst.getName())]
    if not clusters or not others:
        report(False, "distance", f"{len(clusters)} clusters, {len(others)} other instances")
        return
    worst = (-1.0, None, None)
    beyond = 0
    for inst in others:
        x, y = centre(inst)
        nearest = min((math.hypot(x - cx, y - cy), index) for index, cx, cy in clusters)
        distance = nearest[0] / unit
        if distance > limit:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, inst, nearest[1])
    distance, inst, index = worst
    x, y = centre(inst)
    report(beyond == 0, "distance",
           f"largest {distance:.1f} um, centre to cluster centre, from {inst.getName()} at "
           f"({x / unit:.1f}, {y / unit:.1f}) to cluster {index}; {beyond} of {len(others)} beyond {limit:g} um")


def check_flops(block, spares, clock_port, enable_port):
    # Every spare flop on a clock leaf that also clocks functional flops, and
    # between two links of a scan chain
    flops = [inst for members in spares.values() for inst in members if is_clocked(inst)]
    missing = [index for index, members in spares.items() if not any(is_clocked(inst) for inst in members)]
    off_leaf = []
    off_chain = []
    for flop in flops:
        name = flop.getName()
        clock = flop.findITerm("CLK")
        net = clock.getNet() if clock is not None else None
        if net is None:
            off_leaf.append(f"{name} clock unconnected")
        else:
            driver = driver_of(net)
            root = source_of(net, lambda inst: is_passing(inst) or is_clocked(inst))
            functional = [term for term in net.getITerms()
                          if term.getMTerm().getSigType() == "CLOCK" and term.isInputSignal() and
                          not SPARE_NAME.match(term.getInst().getName())]
            if driver is None:
                off_leaf.append(f"{name} on undriven {net.getName()}")
            elif not isinstance(driver, odb.dbBTerm) and not (is_passing(driver.getInst()) or is_clocked(driver.getInst())):
                off_leaf.append(f"{name} on {net.getName()} driven by {name_of(driver)}")
            elif not isinstance(root, odb.dbBTerm) or root.getName() != clock_port:
                off_leaf.append(f"{name} on {net.getName()}, not from {clock_port}")
            elif not functional:
                off_leaf.append(f"{name} alone on {net.getName()}")

        faults = []
        scan_input = flop.findITerm("SI")
        net = scan_input.getNet() if scan_input is not None else None
        source = source_of(net, is_passing) if net is not None else None
        if source is None:
            faults.append("SI undriven")
        elif isinstance(source, odb.dbBTerm):
            if not source.getName().startswith("scan_in["):
                faults.append(f"SI from port {source.getName()}")
        elif not is_clocked(source.getInst()):
            faults.append(f"SI from {name_of(source)}")
        output = flop.findITerm("QN")
        net = output.getNet() if output is not None else None
        if net is None or not scan_loads(net):
            faults.append("QN reaches no scan input")
        enable = flop.findITerm("SE")
        net = enable.getNet() if enable is not None else None
        root = source_of(net, is_passing) if net is not None else None
        if not isinstance(root, odb.dbBTerm) or root.getName() != enable_port:
            faults.append(f"SE not from {enable_port}")
        if faults:
            off_chain.append(f"{name} {', '.join(faults)}")

    report(bool(flops) and not missing and not off_leaf, "clock leaf",
           f"{len(flops) - len(off_leaf)} of {len(flops)} spare flops on a leaf of {clock_port}" +
           (f", clusters without a flop: {missing[:5]}" if missing else "") +
           (f": {'; '.join(off_leaf[:4])}" if off_leaf else ""))
    report(bool(flops) and not off_chain, "scan chain",
           f"{len(flops) - len(off_chain)} of {len(flops)} spare flops stitched" +
           (f": {'; '.join(off_chain[:4])}" if off_chain else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="spare cell targets of a placed level")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files for --def")
    parser.add_argument("--area-min", type=float, default=1.5, help="percent of standard-cell area")
    parser.add_argument("--distance-max", type=float, default=20.0, help="um from any instance to a cluster")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--scan-enable", default="scan_en")
    arguments = parser.parse_args()

    path = arguments.odb or arguments.def_file
    if not os.path.isfile(path):
        report(False, "input", f"{path} not found")
        return 1
    database, block = load(arguments)
    unit = block.getDbUnitsPerMicron()
    print(f"level {block.getName()}")

    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() not in SKIPPED_TYPES]
    spares = {}
    for inst in cells:
        match = SPARE_NAME.match(inst.getName())
        if match:
            spares.setdefault(int(match.group(1)), []).append(inst)
    if not spares:
        report(False, "clusters", "no instance named spare_*")
    else:
        print(f"clusters {len(spares)} with {sum(len(members) for members in spares.values())} cells")

    check_area(cells, spares, unit, arguments.area_min)
    check_distance(cells, spares, unit, arguments.distance_max)
    check_flops(block, spares, arguments.clock, arguments.scan_enable)

    print(f"spare check {'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


# openroad -python reports SystemExit(0) as a failure, so only a failure exits
status = main()
if status:
    sys.exit(status)
