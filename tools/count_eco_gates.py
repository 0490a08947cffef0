#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# count_eco_gates.py
# Spare gates used by a metal-only change
# ------------------------------------------------------------------------------

# Run as: openroad -python tools/count_eco_gates.py BASE.odb RESPIN.odb [--max 30]
#     or: openroad -python tools/count_eco_gates.py --self-test BASE.odb OUT_FOLDER

import argparse
import os
import re
import sys

import odb

SPARE_NAME = re.compile(r"^spare_\d+_\d+$")
failures = []


def report(ok, check, detail):
    print(f"{'PASS' if ok else 'FAIL'} {check:<16} {detail}")
    if not ok:
        failures.append(check)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"{path}: no block")
    return database, chip.getBlock()


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def connections(inst):
    pins = {}
    for pin in inst.getITerms():
        if pin.getSigType() in ("POWER", "GROUND"):
            continue
        net = pin.getNet()
        pins[pin.getMTerm().getName()] = net.getName() if net else None
    return pins


def wire_code(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


# The clock network: nets from each clock port through buffers, inverters and
# clock gates, down to the register clock pins
def clock_nets(block):
    roots = [bterm.getNet() for bterm in block.getBTerms()
             if bterm.getSigType() == "CLOCK" or bterm.getName().startswith("clk")]
    found = {}
    queue = [net for net in roots if net is not None]
    while queue:
        net = queue.pop()
        if net.getName() in found:
            continue
        found[net.getName()] = net
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            inst = pin.getInst()
            master = inst.getMaster().getName()
            term = pin.getMTerm().getName()
            passes = master.startswith(("BUF", "INV", "CKINV", "CKBUF", "HB")) or \
                (master.startswith("ICG") and term == "CLK")
            if not passes:
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append(output.getNet())
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            found.setdefault(net.getName(), net)
    return found


def compare(base_path, respin_path, limit):
    _, base = load(base_path)
    _, respin = load(respin_path)

    base_insts = {inst.getName(): inst for inst in base.getInsts()}
    respin_insts = {inst.getName(): inst for inst in respin.getInsts()}
    added = sorted(set(respin_insts) - set(base_insts))
    removed = sorted(set(base_insts) - set(respin_insts))
    report(not added, "cells added", f"{len(added)} {' '.join(added[:10])}")
    report(not removed, "cells removed", f"{len(removed)} {' '.join(removed[:10])}")

    resized, moved, spares, rewired = [], [], [], []
    for name in sorted(set(base_insts) & set(respin_insts)):
        old, new = base_insts[name], respin_insts[name]
        if old.getMaster().getName() != new.getMaster().getName():
            resized.append(name)
        if old.getLocation() != new.getLocation() or old.getOrient() != new.getOrient() \
                or old.getPlacementStatus() != new.getPlacementStatus():
            moved.append(name)
        if connections(old) != connections(new):
            (spares if SPARE_NAME.match(name) else rewired).append(name)
    report(not resized, "cells resized", f"{len(resized)} {' '.join(resized[:10])}")
    report(not moved, "cells moved", f"{len(moved)} {' '.join(moved[:10])}")

    # Clock nets: the same pins and the same wires as in the base
    base_clocks = clock_nets(base)
    changed_clocks = []
    for name, net in base_clocks.items():
        other = respin.findNet(name)
        if other is None:
            changed_clocks.append(name)
            continue
        old_pins = sorted((pin.getInst().getName(), pin.getMTerm().getName()) for pin in net.getITerms())
        new_pins = sorted((pin.getInst().getName(), pin.getMTerm().getName()) for pin in other.getITerms())
        if old_pins != new_pins or wire_code(net) != wire_code(other):
            changed_clocks.append(name)
    report(not changed_clocks, "clock nets", f"{len(base_clocks)} compared, {len(changed_clocks)} changed "
           f"{' '.join(sorted(changed_clocks)[:10])}")

    # Nets whose wires differ, for the record
    base_nets = {net.getName(): net for net in base.getNets() if not net.isSpecial()}
    rerouted = []
    for net in respin.getNets():
        if net.isSpecial():
            continue
        old = base_nets.get(net.getName())
        if old is None or wire_code(old) != wire_code(net):
            rerouted.append(net.getName())
    print(f"nets rerouted: {len(rerouted)}")
    for name in sorted(rerouted):
        print(f"  {name}")

    print(f"functional cells rewired: {len(rewired)} {' '.join(rewired)}")
    for name in spares:
        print(f"  spare {name:<16} {respin_insts[name].getMaster().getName()}")
    report(len(spares) <= limit, "spare gates", f"{len(spares)} used, at most {limit}")
    return len(spares)


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A copy of the base with one fault of each kind must fail each check
def self_test(base_path, folder):
    os.makedirs(folder, exist_ok=True)
    database, block = load(base_path)
    insts = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    functional = [inst for inst in insts if not SPARE_NAME.match(inst.getName())]

    extra = odb.dbInst_create(block, database.findMaster("BUFx2_ASAP7_75t_R"), "self_test_extra_buffer")
    extra.setLocation(0, 0)
    extra.setPlacementStatus("PLACED")

    filler = next(inst for inst in functional if inst.getMaster().getName().startswith("FILLER"))
    odb.dbInst_destroy(filler)

    victim = next(inst for inst in functional if inst.getMaster().getName().startswith("NAND2"))
    x, y = victim.getLocation()
    victim.setLocation(x + 2 * 54, y)

    inverter = next(inst for inst in functional if inst.getMaster().getName() == "INVx1_ASAP7_75t_R")
    inverter.swapMaster(database.findMaster("INVx2_ASAP7_75t_R"))

    # One register onto another clock leaf
    clocks = clock_nets(block)
    leaves = [net for net in clocks.values()
              if any(pin.getMTerm().getName() == "CLK" for pin in net.getITerms())]
    flop = next(pin for pin in leaves[0].getITerms() if pin.getMTerm().getName() == "CLK")
    flop.disconnect()
    flop.connect(leaves[1])

    # More spare gates than a change may use
    spares = [inst for inst in insts if SPARE_NAME.match(inst.getName())
              and not inst.getMaster().getName().startswith(("SDFH", "TIE"))]
    probe = odb.dbNet_create(block, "self_test_probe")
    for inst in spares[:31]:
        inst.setDoNotTouch(False)
        pin = next(pin for pin in inst.getITerms() if pin.isInputSignal())
        pin.disconnect()
        pin.connect(probe)

    bad = os.path.join(folder, "eco_faults.odb")
    odb.write_db(database, bad)

    compare(base_path, bad, 30)
    expected = {"cells added", "cells removed", "cells moved", "cells resized", "clock nets", "spare gates"}
    missed = expected - set(failures)
    if missed:
        print(f"self-test: the bad database passed {', '.join(sorted(missed))}")
        return 1
    print(f"self-test: {bad} rejected ({', '.join(sorted(set(failures)))})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="spare gates used by a metal-only change")
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--max", type=int, default=30)
    parser.add_argument("--self-test", action="store_true",
                        help="build a bad copy of BASE in the folder RESPIN and expect a failure")
    arguments = parser.parse_args()
    if arguments.self_test:
        if self_test(arguments.base, arguments.respin):
            sys.exit(1)
        return
    for path in (arguments.base, arguments.respin):
        if not os.path.isfile(path):
            sys.exit(f"FAIL missing {path}")
    compare(arguments.base, arguments.respin, arguments.max)
    if failures:
        print(f"ECO GATES FAIL: {', '.join(failures)}")
        sys.exit(1)
    print("ECO GATES PASS")


# openroad -python reports SystemExit(0) as a failure, so only a failure exits
main()
