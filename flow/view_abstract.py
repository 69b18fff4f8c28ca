"""Abstract LEF of the final database: outline, edge pins, supply pins and obstructions."""

import argparse
import sys
from collections import defaultdict

import odb

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"


def microns(value, dbu):
    text = f"{value / dbu:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return None


def notch(box, edge, die, clearance):
    """The pin's box grown by the clearance on its sides and inward, within the outline."""
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if edge in ("north", "south"):
        x0, x1 = x0 - clearance, x1 + clearance
        y0, y1 = (y0 - clearance, y1) if edge == "north" else (y0, y1 + clearance)
    else:
        y0, y1 = y0 - clearance, y1 + clearance
        x0, x1 = (x0 - clearance, x1) if edge == "east" else (x0, x1 + clearance)
    return (max(x0, die.xMin()), max(y0, die.yMin()), min(x1, die.xMax()), min(y1, die.yMax()))


def strip_rects(start, end, cuts, make):
    """Rectangles along one edge strip between the cuts, each (low, high) along the edge."""
    rects = []
    position = start
    for low, high in sorted(cuts):
        if low > position:
            rects.append(make(position, low))
        position = max(position, high)
    if position < end:
        rects.append(make(position, end))
    return rects


def obstruction(die, notches):
    """The outline less the notches of one layer, as rectangles. Each edge with
    notches gets a strip as deep as its deepest notch, cut around them. The
    north and south strips take the corners."""
    x0, y0, x1, y1 = die.xMin(), die.yMin(), die.xMax(), die.yMax()
    by_edge = defaultdict(list)
    for edge, rect in notches:
        by_edge[edge].append(rect)
    depth = {edge: 0 for edge in ("north", "south", "east", "west")}
    for edge, rects in by_edge.items():
        for rx0, ry0, rx1, ry1 in rects:
            extent = {"north": y1 - ry0, "south": ry1 - y0, "east": x1 - rx0, "west": rx1 - x0}[edge]
            depth[edge] = max(depth[edge], extent)
    core = (x0 + depth["west"], y0 + depth["south"], x1 - depth["east"], y1 - depth["north"])
    rects = [core]
    remainders = []
    for edge, cuts in by_edge.items():
        if edge == "north":
            band = (y1 - depth["north"], y1)
            spans = [(rx0, rx1) for rx0, _, rx1, _ in cuts]
            rects += strip_rects(x0, x1, spans, lambda low, high: (low, band[0], high, band[1]))
            remainders += [(rx0, band[0], rx1, ry0) for rx0, ry0, rx1, _ in cuts if ry0 > band[0]]
        elif edge == "south":
            band = (y0, y0 + depth["south"])
            spans = [(rx0, rx1) for rx0, _, rx1, _ in cuts]
            rects += strip_rects(x0, x1, spans, lambda low, high: (low, band[0], high, band[1]))
            remainders += [(rx0, ry1, rx1, band[1]) for rx0, _, rx1, ry1 in cuts if ry1 < band[1]]
        elif edge == "east":
            band = (x1 - depth["east"], x1)
            low_end, high_end = y0 + depth["south"], y1 - depth["north"]
            spans = [(ry0, ry1) for _, ry0, _, ry1 in cuts]
            rects += strip_rects(low_end, high_end, spans, lambda low, high: (band[0], low, band[1], high))
            remainders += [(band[0], ry0, rx0, ry1) for rx0, ry0, _, ry1 in cuts if rx0 > band[0]]
        else:
            band = (x0, x0 + depth["west"])
            low_end, high_end = y0 + depth["south"], y1 - depth["north"]
            spans = [(ry0, ry1) for _, ry0, _, ry1 in cuts]
            rects += strip_rects(low_end, high_end, spans, lambda low, high: (band[0], low, band[1], high))
            remainders += [(rx1, ry0, band[1], ry1) for _, ry0, rx1, ry1 in cuts if rx1 < band[1]]
    return [rect for rect in rects + remainders if rect[2] > rect[0] and rect[3] > rect[1]]


def antenna_areas(bterm):
    """Gate area behind an input and diffusion area at the pin's net, in um2."""
    gate = 0.0
    diffusion = 0.0
    net = bterm.getNet()
    if net is None:
        return gate, diffusion
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            for area, _ in mterm.getDefaultAntennaModel().getGateArea():
                gate += area
        for area, _ in mterm.getDiffArea():
            diffusion += area
    return gate, diffusion


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db")
    parser.add_argument("out")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    name = block.getName()

    lines = ["# Generated by flow/view_abstract.py from the final database", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", f"  DATABASE MICRONS {dbu} ;",
             "END UNITS", "", f"MACRO {name}", "  CLASS BLOCK ;", f"  FOREIGN {name} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {microns(die.dx(), dbu)} BY {microns(die.dy(), dbu)} ;"]
    problems = []
    notches = defaultdict(list)
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        pin_name = bterm.getName()
        use = bterm.getSigType()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{pin_name} has no pin shape")
            continue
        lines += [f"  PIN {pin_name}", f"    DIRECTION {bterm.getIoType()} ;", f"    USE {use} ;"]
        if use not in ("POWER", "GROUND"):
            gate, diffusion = antenna_areas(bterm)
            if gate:
                lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
            if diffusion:
                lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        lines.append("    PORT")
        for box in boxes:
            layer = box.getTechLayer()
            if use in ("POWER", "GROUND"):
                if layer.getName() != SUPPLY_LAYER:
                    problems.append(f"{pin_name} has a shape on {layer.getName()}, not {SUPPLY_LAYER}")
            else:
                edge = edge_of(box, die)
                if edge is None:
                    problems.append(f"{pin_name} does not touch the outline")
                    continue
                if layer.getName() not in OBSTRUCTED:
                    problems.append(f"{pin_name} is on {layer.getName()}")
                notches[layer.getName()].append((edge, notch(box, edge, die, layer.getSpacing())))
            lines += [f"      LAYER {layer.getName()} ;",
                      "        RECT " + " ".join(microns(value, dbu) for value in
                                               (box.xMin(), box.yMin(), box.xMax(), box.yMax())) + " ;"]
        lines += ["    END", f"  END {pin_name}"]

    # obstructions
    lines.append("  OBS")
    for layer_name in OBSTRUCTED:
        if tech.findLayer(layer_name) is None:
            problems.append(f"no layer {layer_name} in the technology")
            continue
        lines.append(f"    LAYER {layer_name} ;")
        for rect in obstruction(die, notches.get(layer_name, [])):
            lines.append("      RECT " + " ".join(microns(value, dbu) for value in rect) + " ;")
    lines += ["  END", f"END {name}", "", "END LIBRARY"]

    for problem in problems:
        print(problem)
    if problems:
        sys.exit(f"view_abstract: {len(problems)} problems, no LEF written")
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(block.getBTerms())} pins, obstructions on {', '.join(OBSTRUCTED)}")


if __name__ == "__main__":
    main()
