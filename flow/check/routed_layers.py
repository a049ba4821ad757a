# Routed-layer check of final databases

import argparse
import collections
import os
import sys

import odb

TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_TYPES = ("POWER", "GROUND")


class CheckError(Exception):
    pass


def say(text):
    print(f"routed layers: {text}", flush=True)


def read_block(level, path):
    if not os.path.isfile(path):
        raise CheckError(f"{level}: database {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CheckError(f"{level}: database {path} holds no block")
    block = db.getChip().getBlock()
    say(f"{level}: read {path}: block {block.getName()}, {len(block.getNets())} nets")
    return db, block


def wire_top(wire):
    """Highest routing level that a net's wire touches, vias' upper layers included."""
    top = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING":
            top = max(top, layer.getRoutingLevel())
        if opcode == odb.dbWireDecoder.TECH_VIA:
            top = max(top, decoder.getTechVia().getTopLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.VIA:
            top = max(top, decoder.getVia().getTopLayer().getRoutingLevel())
        opcode = decoder.next()
    return top


def shape_top(shape):
    if not shape.isVia():
        return shape.getTechLayer()
    via = shape.getTechVia() or shape.getBlockVia()
    return via.getTopLayer()


def check_level(level, path):
    db, block = read_block(level, path)
    routing = {layer.getRoutingLevel(): layer.getName()
               for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
    limit = next((number for number, name in routing.items() if name == TOP_SIGNAL_LAYER), None)
    if limit is None:
        raise CheckError(f"{level}: the technology has no layer {TOP_SIGNAL_LAYER}")
    problems = []

    # Find the top layer of every signal and clock net's routing
    reach = collections.Counter()
    unrouted = 0
    above = []
    for net in block.getNets():
        kind = net.getSigType()
        if kind in SUPPLY_TYPES:
            continue
        top = 0
        if net.getWire() is not None:
            top = wire_top(net.getWire())
        for swire in net.getSWires():
            for shape in swire.getWires():
                top = max(top, shape_top(shape).getRoutingLevel())
        if top == 0:
            unrouted += 1
            continue
        reach[(kind, top)] += 1
        if top > limit:
            above.append(f"{kind.lower()} net {net.getName()} reaches {routing[top]}")
    routed = sum(reach.values())
    if routed == 0:
        raise CheckError(f"{level}: no signal or clock net is routed in {path}")
    highest = max(top for _, top in reach)
    kinds = sorted({kind for kind, _ in reach})
    say(f"{level}: {routed} signal and clock nets routed, {unrouted} without wires")
    for kind in kinds:
        tops = {routing[top]: count for (name, top), count in sorted(reach.items()) if name == kind}
        say(f"{level}: {kind.lower()} nets by top layer: " + ", ".join(f"{name} {count}" for name, count in tops.items()))
    say(f"{level}: highest signal or clock layer {routing[highest]}, limit {TOP_SIGNAL_LAYER}")
    problems += above

    # List the shapes above the limit that are not signal wires
    pins = collections.Counter()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() > limit:
                    pins[(bterm.getSigType().lower(), layer.getName())] += 1
    for (kind, layer), count in sorted(pins.items()):
        say(f"{level}: above {TOP_SIGNAL_LAYER}, not a wire: {count} {kind} port pins on {layer}")
    straps = collections.Counter()
    for net in block.getNets():
        if net.getSigType() not in SUPPLY_TYPES:
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > limit:
                    straps[(net.getName(), shape.getTechLayer().getName())] += 1
    for (name, layer), count in sorted(straps.items()):
        say(f"{level}: above {TOP_SIGNAL_LAYER}, not a wire: {count} {name} supply shapes on {layer}")
    masters = collections.Counter()
    master_layers = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_layers:
            master_layers[master.getName()] = sorted({
                box.getTechLayer().getName()
                for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()
                if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING"
                and box.getTechLayer().getRoutingLevel() > limit})
        if master_layers[master.getName()]:
            masters[master.getName()] += 1
    for name, count in sorted(masters.items()):
        say(f"{level}: above {TOP_SIGNAL_LAYER}, not a wire: pins of {count} {name} on "
            + ", ".join(master_layers[name]))

    for problem in problems[:20]:
        say(f"{level}: FAIL: {problem}")
    if len(problems) > 20:
        say(f"{level}: FAIL: {len(problems) - 20} more nets above {TOP_SIGNAL_LAYER}")
    say(f"{level}: {'FAIL' if problems else 'PASS'}")
    return len(problems)


def main():
    parser = argparse.ArgumentParser(description="Highest routing layer of signal and clock nets")
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DATABASE"), required=True)
    args = parser.parse_args()
    failed = []
    for level, path in args.level:
        if check_level(level, path):
            failed.append(level)
    if failed:
        print(f"ROUTED LAYERS FAIL: signal or clock wires above {TOP_SIGNAL_LAYER} in {', '.join(failed)}")
        sys.exit(1)
    print(f"ROUTED LAYERS PASS: no signal or clock wire above {TOP_SIGNAL_LAYER} in "
          + ", ".join(level for level, _ in args.level))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"ROUTED LAYERS FAIL: {error}")
        sys.exit(1)
    except (AttributeError, IndexError, KeyError, TypeError, ValueError) as error:
        print(f"ROUTED LAYERS FAIL: stopped on {type(error).__name__}: {error}")
        sys.exit(1)
