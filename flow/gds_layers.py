import argparse
import collections
import hashlib
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

# A base layer is any layer but the back end and the text layers: every
# front-end and marker layer, and any layer that the kit does not name. The
# metals, vias, MIM and passivation are made from the first metal up, and the
# label and text layers hold only texts, which make no mask.
BACK_END = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
            "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "MIM", "Vmim", "Passiv"}
TEXT_ONLY = {"label", "text"}
DIGEST_LINE = re.compile(r"(\d+)/(\d+) (\S+) (\d+) ([0-9a-f]{64})")

# The workers find the layouts here, since a forked process shares them.
layouts = []


class GdsError(Exception):
    pass


def read_names(lyp):
    try:
        tree = ElementTree.parse(lyp)
    except (OSError, ElementTree.ParseError) as error:
        raise GdsError(f"cannot read the layer properties {lyp}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        match = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
        name = entry.findtext("name", "")
        if match and name:
            names.setdefault((int(match[1]), int(match[2])), name)
    if not names:
        raise GdsError(f"the layer properties {lyp} name no layer")
    return names


def is_base(name):
    layer, _, purpose = name.partition(".")
    return layer not in BACK_END and layer != "TEXT" and purpose not in TEXT_ONLY


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise GdsError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise GdsError(f"{path} has {len(tops)} top cells, not one")
    return layout


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def flat_region(layout_number, key):
    layout = layouts[layout_number]
    index = layer_indexes(layout).get(key)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def flat_texts(layout_number, key):
    layout = layouts[layout_number]
    index = layer_indexes(layout).get(key)
    if index is None:
        return collections.Counter()
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index))
    return collections.Counter(db.Text.to_s(text) for text in texts.each())


def digest_layer(key):
    merged = flat_region(0, key).merged()
    polygons = sorted(db.Polygon.to_s(polygon) for polygon in merged.each())
    sha = hashlib.sha256()
    for polygon in polygons:
        sha.update(polygon.encode() + b"\n")
    return key, len(polygons), sha.hexdigest()


# Texts count as shapes here, so that the table names the text layers that
# differ as well.
def compare_layer(key):
    first = flat_region(0, key).merged()
    second = flat_region(1, key).merged()
    first_texts = flat_texts(0, key)
    second_texts = flat_texts(1, key)
    only_first = first.not_in(second).count() + sum((first_texts - second_texts).values())
    only_second = second.not_in(first).count() + sum((second_texts - first_texts).values())
    return (key, first.count() + sum(first_texts.values()), second.count() + sum(second_texts.values()),
            only_first, only_second)


# The executor, unlike a pool, raises when a worker dies instead of waiting
# for it, so that a crash on one layer fails the run.
def run_layers(function, keys, threads):
    with ProcessPoolExecutor(threads, mp_context=multiprocessing.get_context("fork")) as executor:
        return sorted(executor.map(function, keys))


def size_order(keys):
    def size(key):
        return sum(flat_region(number, key).count() for number in range(len(layouts)))
    return sorted(keys, key=size, reverse=True)


def layer_name(names, key):
    return names.get(key, "unnamed")


def base_digest(path, names, threads):
    layouts[:] = [load(path)]
    keys = [key for key in layer_indexes(layouts[0]) if is_base(layer_name(names, key))]
    if not keys:
        raise GdsError(f"{path} has no base layer")
    return {key: (count, sha) for key, count, sha in run_layers(digest_layer, size_order(keys), threads)}


def read_digest(path, names):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise GdsError(f"cannot read the digest {path}: {error}")
    digest = {}
    errors = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = DIGEST_LINE.fullmatch(line)
        if not match:
            errors.append(f"FAIL digest line {number} is not understood: {line!r}")
            continue
        key = (int(match[1]), int(match[2]))
        if key in digest:
            errors.append(f"FAIL digest line {number} repeats layer {key[0]}/{key[1]}")
        elif match[3] != layer_name(names, key):
            errors.append(f"FAIL digest line {number} names {key[0]}/{key[1]} {match[3]}, the kit names it {layer_name(names, key)}")
        elif not is_base(match[3]):
            errors.append(f"FAIL digest line {number} holds {match[3]}, which is not a base layer")
        digest[key] = (int(match[4]), match[5])
    if not digest:
        errors.append(f"FAIL the digest {path} holds no layer")
    return digest, errors


def sha256_file(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write_digest(args, names):
    digest = base_digest(args.gds, names, args.threads)
    lines = [f"# generated by make base-layers-digest from {os.path.basename(args.gds)} "
             f"(SHA-256 {sha256_file(args.gds)}), do not edit"]
    for key, (count, sha) in sorted(digest.items()):
        lines.append(f"{key[0]}/{key[1]} {layer_name(names, key)} {count} {sha}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    print(f"{args.out}: {len(digest)} base layers of {args.gds}")
    return True


def check_digest(args, names):
    expected, errors = read_digest(args.digest, names)
    found = base_digest(args.gds, names, args.threads)
    for key in sorted(set(expected) | set(found)):
        label = f"{key[0]}/{key[1]} {layer_name(names, key)}"
        if key not in found:
            errors.append(f"FAIL base layer {label}: missing from {args.gds}")
        elif key not in expected:
            errors.append(f"FAIL base layer {label}: not in {args.digest}")
        elif found[key] != expected[key]:
            errors.append(f"FAIL base layer {label}: the shapes differ from the digest, "
                          f"shape count {found[key][0]} against {expected[key][0]}")
        else:
            print(f"base layer {label}: as in the digest, shape count {found[key][0]}")
    for error in errors:
        print(error)
    if errors:
        print(f"base layers of {args.gds}: FAIL")
        return False
    print(f"base layers of {args.gds}: PASS, {len(found)} layers as in {args.digest}")
    return True


def compare(args, names):
    layouts[:] = [load(args.first), load(args.second)]
    keys = set(layer_indexes(layouts[0])) | set(layer_indexes(layouts[1]))
    rows = run_layers(compare_layer, size_order(keys), args.threads)

    # table
    table = [("layer", "name", "base", "first", "second", "only first", "only second", "changed")]
    for key, first, second, only_first, only_second in rows:
        base = "yes" if is_base(layer_name(names, key)) else "no"
        table.append((f"{key[0]}/{key[1]}", layer_name(names, key), base, first, second,
                      only_first, only_second, only_first + only_second))
    widths = [max(len(str(row[column])) for row in table) for column in range(len(table[0]))]
    text = [f"first {args.first}", f"second {args.second}",
            "shapes are the merged polygons and the texts of each layer, flattened into the top cell", ""]
    for row in table:
        text.append("  ".join(str(cell).ljust(width) if column < 3 else str(cell).rjust(width)
                              for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    text.append("")

    # summary
    changed = [row for row in table[1:] if row[5] or row[6]]
    text.append("layers that differ: " + (", ".join(f"{row[0]} {row[1]}" for row in changed) or "none"))
    base_changed = [row for row in changed if row[2] == "yes"]
    for row in base_changed:
        text.append(f"FAIL base layer {row[0]} {row[1]}: {row[5]} shapes only in the first, {row[6]} only in the second")
    base_count = sum(1 for row in table[1:] if row[2] == "yes")
    if base_changed:
        text.append(f"base layers: FAIL, {len(base_changed)} of {base_count} differ")
    else:
        text.append(f"base layers: PASS, all {base_count} unchanged")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(text) + "\n")
    print("\n".join(text))
    return not base_changed


# The bad case moves the lowest sg13g2_nand2_1 of the top cell by one
# placement site, leaving every other instance where it is.
def move_one_cell(args, names):
    layout = load(args.gds)
    top = layout.top_cell()
    instances = [instance for instance in top.each_inst()
                 if instance.cell.name == args.cell and not instance.is_regular_array()]
    if not instances:
        raise GdsError(f"{args.gds} places no {args.cell}")
    instance = min(instances, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(args.dx, 0))
    layout.write(args.out)
    print(f"{args.out}: {args.cell} at {before.x:.3f},{before.y:.3f} um moved by {args.dx} um in x")
    return True


def main():
    parser = argparse.ArgumentParser(description="Digest, check and compare the layers of a GDS.")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    modes = parser.add_subparsers(dest="mode", required=True)
    digest = modes.add_parser("digest", help="write the digest of the base layers")
    digest.add_argument("gds")
    digest.add_argument("--out", required=True)
    digest.set_defaults(run=write_digest)
    check = modes.add_parser("check", help="compare the base layers with a digest")
    check.add_argument("gds")
    check.add_argument("--digest", required=True)
    check.set_defaults(run=check_digest)
    table = modes.add_parser("compare", help="compare two GDS files layer by layer")
    table.add_argument("first")
    table.add_argument("second")
    table.add_argument("--out")
    table.set_defaults(run=compare)
    move = modes.add_parser("move-one-cell", help="write a copy with one instance moved")
    move.add_argument("gds")
    move.add_argument("--out", required=True)
    move.add_argument("--cell", default="sg13g2_nand2_1")
    move.add_argument("--dx", type=float, default=0.48)
    move.set_defaults(run=move_one_cell)
    args = parser.parse_args()

    try:
        passed = args.run(args, read_names(args.lyp))
    except (GdsError, OSError, RuntimeError, BrokenProcessPool) as error:
        print(f"FAIL {args.mode}: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
