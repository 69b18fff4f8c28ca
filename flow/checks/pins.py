"""Port edges and layers, and the layers of the routing, in a placed or routed database."""

import argparse
import sys
from pathlib import Path

import odb

EDGES = {"bin_": ("west", "Metal3"), "llr_": ("east", "Metal3")}
NORTH = ("north", "Metal4")
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PIN_ACCESS_LAYER = "Metal1"
SUPPLY_TOP = "TopMetal1"
SUPPLY_PIN_LAYER = "TopMetal1"


def planned(name):
    return next((plan for prefix, plan in EDGES.items() if name.startswith(prefix)), NORTH)


def edges(die, box):
    found = []
    if box.xMin() <= die.xMin():
        found.append("west")
    if box.xMax() >= die.xMax():
        found.append("east")
    if box.yMin() <= die.yMin():
        found.append("south")
    if box.yMax() >= die.yMax():
        found.append("north")
    return found


def check_ports(block):
    problems = []
    die = block.getDieArea()
    counts = {}
    supply_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            supply_layers |= layers
            if not layers:
                problems.append(f"{name} has no pin")
            elif layers != {SUPPLY_PIN_LAYER}:
                problems.append(f"{name} is on {sorted(layers)}, planned {SUPPLY_PIN_LAYER}")
            continue
        edge, layer = planned(name)
        if not boxes:
            problems.append(f"{name} has no pin")
            continue
        if any(bpin.getPlacementStatus() in ("NONE", "UNPLACED") for bpin in bterm.getBPins()):
            problems.append(f"{name} is not placed")
        for box in boxes:
            found = edges(die, box)
            if found != [edge]:
                problems.append(f"{name} is on {' and '.join(found) or 'no edge'}, planned {edge}")
            if box.getTechLayer().getName() != layer:
                problems.append(f"{name} is on {box.getTechLayer().getName()}, planned {layer}")
            for side in found:
                counts[side] = counts.get(side, 0) + 1
    for edge in ("west", "east", "north"):
        if not counts.get(edge):
            problems.append(f"no port is on the {edge} edge")
    summary = ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in ("west", "east", "north", "south"))
    print(f"ports: {summary}, supply pins on {', '.join(sorted(supply_layers)) or 'nothing'}")
    return problems


def via_layers(decoder, operation):
    if operation == odb.dbWireDecoder.TECH_VIA:
        via = decoder.getTechVia()
    else:
        via = decoder.getVia()
    return [via.getBottomLayer().getName(), via.getTopLayer().getName()], via.getName()


def via_box_layers(box):
    if not box.isVia():
        return [box.getTechLayer().getName()]
    via = box.getTechVia() or box.getBlockVia()
    return [via.getBottomLayer().getName(), via.getTopLayer().getName()]


def check_routing(block):
    problems = []
    lengths = {}
    routed = 0
    patches = 0
    dbu = block.getDbUnitsPerMicron()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = via_box_layers(box)
                outside = [layer for layer in layers if layer not in SIGNAL_LAYERS + [PIN_ACCESS_LAYER]]
                if outside:
                    problems.append(f"{net.getName()} has a special wire on {outside[0]}")
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        previous = None
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            # the decoder gives a branch its junction point again as its first point
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                             odb.dbWireDecoder.VWIRE):
                previous = None
            elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = tuple(decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2])
                layer = decoder.getLayer().getName()
                if previous is not None and point != previous:
                    lengths[layer] = lengths.get(layer, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    if layer not in SIGNAL_LAYERS:
                        problems.append(f"{net.getName()} is routed on {layer}")
                previous = point
            elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                layers, name = via_layers(decoder, operation)
                if any(layer not in SIGNAL_LAYERS + [PIN_ACCESS_LAYER] for layer in layers):
                    problems.append(f"{net.getName()} has the via {name} to {layers[1]}")
            elif operation == odb.dbWireDecoder.RECT:
                layer = decoder.getLayer().getName()
                if layer == PIN_ACCESS_LAYER:
                    patches += 1
                elif layer not in SIGNAL_LAYERS:
                    problems.append(f"{net.getName()} has a patch on {layer}")
            operation = decoder.next()
    if routed == 0:
        problems.append("no signal net is routed")
    summary = ", ".join(f"{layer} {lengths[layer] / dbu / 1000:.1f} mm" for layer in sorted(lengths)) or "no wire"
    print(f"signal routing: {routed} nets, {summary}, {patches} patches on {PIN_ACCESS_LAYER}")
    return list(dict.fromkeys(problems))


def check_supply(block):
    problems = []
    tech = block.getTech()
    top = tech.findLayer(SUPPLY_TOP).getRoutingLevel()
    layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                for layer in via_box_layers(box):
                    layers.add(layer)
                    if tech.findLayer(layer).getRoutingLevel() > top:
                        problems.append(f"{net.getName()} has a shape on {layer}")
    if not layers:
        problems.append("the supply nets have no special wires")
    print(f"supply grid: {', '.join(sorted(layers, key=lambda name: tech.findLayer(name).getRoutingLevel()))}")
    return sorted(set(problems))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path)
    parser.add_argument("--unrouted", action="store_true",
                        help="a placed database, whose signal routing is left unjudged")
    args = parser.parse_args()
    if not args.database.is_file():
        print(f"pins: FAIL, {args.database} is missing")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.database))
    block = database.getChip().getBlock()
    print(f"{args.database}: {block.getName()}")

    problems = check_ports(block)
    problems += check_supply(block)
    if args.unrouted:
        print("signal routing: not judged, the database is taken as unrouted")
    else:
        problems += check_routing(block)

    for problem in problems[:40]:
        print(f"     {problem}")
    if len(problems) > 40:
        print(f"     and {len(problems) - 40} more")
    if problems:
        print(f"pins: FAIL, {len(problems)} problems")
        return 1
    print("pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
