#!/usr/bin/env python3
"""Compare the abstract LEF with the GDS: outline, and every pin's layer and place."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

# layer: (drawing, pin, label) as GDS numbers of the kit's map
LAYERS = {
    "Metal1": (8, 2, 25),
    "Metal2": (10, 2, 25),
    "Metal3": (30, 2, 25),
    "Metal4": (50, 2, 25),
    "Metal5": (67, 2, 25),
    "TopMetal1": (126, 2, 25),
    "TopMetal2": (134, 2, 25),
}
OUTLINE = (189, 4)
CHIP_LAYERS = ["TopMetal2"]


def read_lef(path):
    """SIZE and pin rectangles of the one macro in an abstract LEF."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"view_lef_gds: no SIZE in {path}")
    pins = defaultdict(list)
    obstructed = set()
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins[match.group(1)].append((layer, tuple(float(value) for value in words[1:5])))
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if obs:
        obstructed = set(re.findall(r"LAYER\s+(\S+)", obs.group(1)))
    if not pins:
        sys.exit(f"view_lef_gds: no pins in {path}")
    return (float(size.group(1)), float(size.group(2))), pins, obstructed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--top", default="channel_tracker")
    args = parser.parse_args()

    size, pins, obstructed = read_lef(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"view_lef_gds: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    problems = []

    def box(rect):
        return db.Box(*(round(value / dbu) for value in rect))

    # outline
    outline = db.Region(top.begin_shapes_rec(layout.layer(*OUTLINE)))
    expected = box((0, 0, size[0], size[1]))
    if outline.is_empty():
        problems.append(f"the GDS has no outline on {OUTLINE[0]}/{OUTLINE[1]}")
    elif outline.bbox() != expected:
        problems.append(f"outline {outline.bbox()} in the GDS, {expected} in the LEF")

    # pins
    shapes = {}
    labels = {}
    for name, (number, pin_type, label_type) in LAYERS.items():
        shapes[name] = db.Region(top.shapes(layout.layer(number, pin_type)))
        labels[name] = [(shape.text_string, shape.text.trans.disp) for shape in
                        top.shapes(layout.layer(number, label_type)).each() if shape.is_text()]
    placed = defaultdict(list)
    for name, rects in pins.items():
        for layer, rect in rects:
            if layer not in LAYERS:
                problems.append(f"{name} is on {layer}, which the GDS map does not name")
                continue
            pin_box = db.Region(box(rect))
            if not (pin_box - shapes[layer]).is_empty():
                problems.append(f"{name} on {layer} at {rect} has no pin shape in the GDS")
            placed[layer].append((name, box(rect)))
    for layer, found in labels.items():
        for text, point in found:
            owners = [name for name, pin_box in placed[layer] if pin_box.contains(point)]
            if text not in owners:
                problems.append(f"GDS label {text} on {layer} at {point.x * dbu:.3f}, {point.y * dbu:.3f} lies on "
                                f"{'no LEF pin' if not owners else ' '.join(sorted(set(owners)))}")
    for layer, found in placed.items():
        named = {text for text, _ in labels[layer]}
        for name in sorted({name for name, _ in found} - named):
            problems.append(f"{name} on {layer} has no label in the GDS")
        covered = db.Region([pin_box for _, pin_box in found])
        extra = shapes[layer] - covered
        if not extra.is_empty():
            problems.append(f"{extra.count()} pin shapes on {layer} in the GDS are no LEF pin, first {extra.bbox().to_dtype(dbu)}")

    # layers that the chip keeps
    for layer in CHIP_LAYERS:
        number = LAYERS[layer][0]
        used = [info for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())
                if info.layer == number and not db.Region(top.begin_shapes_rec(index)).is_empty()]
        if used:
            problems.append(f"the GDS draws on {layer} ({', '.join(str(info) for info in used)})")
        if layer in obstructed or any(pin_layer == layer for rects in pins.values() for pin_layer, _ in rects):
            problems.append(f"the LEF uses {layer}")

    for problem in problems:
        print(problem)
    count = sum(len(rects) for rects in pins.values())
    print(f"{len(pins)} pins, {count} shapes, outline {size[0]} x {size[1]} um")
    print(f"view_lef_gds: {'FAIL' if problems else 'PASS'}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
